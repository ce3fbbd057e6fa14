// Four-state run from an all-X start: no control output may be unknown once the resets end

`timescale 1ps / 1ps

module oeq_xprop_tb;

  // Ports
  logic         clk_obs_a = 1'b0;
  logic         clk_obs_b = 1'b0;
  logic         clk_tx = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_obs_n = 1'b0;
  logic         rst_tx_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic [47:0]  obs_data = '0;
  logic         obs_valid = 1'b0;
  logic [511:0] tx_in_data = '0;
  logic         tx_in_valid = 1'b0;
  wire  [511:0] tx_out_data;
  wire          tx_out_valid;
  wire  [63:0]  res_data;
  wire          res_valid;
  logic [63:0]  fab_in_data = '0;
  logic         fab_in_valid = 1'b0;
  wire          fab_in_ready;
  wire  [63:0]  fab_out_data;
  wire          fab_out_valid;
  logic         fab_out_ready = 1'b1;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  merganser_oeq dut (
    `include "oeq_dut_ports.svh"
  );

  // The specification's shortest reset
  localparam longint RESET_PS = 20000;

  // Core cycles of the whole run, and the tx cycles after which every reference word has been written
  localparam int RUN_CYCLES = 3000;
  localparam int BUFFER_FILL_CYCLES = 200;

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("XPROP FAIL: %0t ps: %s", $time, message);
  endtask

  // Clocks at the specification's periods, started so that no edge falls within 100 ps of the release
  initial begin
    #226;
    forever begin
      clk_obs_a = 1'b1;
      #452;
      clk_obs_a = 1'b0;
      #452;
    end
  end

  initial begin
    #500;
    forever begin
      clk_obs_b = 1'b1;
      #678;
      clk_obs_b = 1'b0;
      #678;
    end
  end

  initial begin
    #300;
    forever begin
      clk_tx = 1'b1;
      #452;
      clk_tx = 1'b0;
      #452;
    end
  end

  initial begin
    #250;
    forever begin
      clk_fab = 1'b1;
      #1000;
      clk_fab = 1'b0;
      #1000;
    end
  end

  // Known random streams on both inputs, changed away from the sampling edges
  int unsigned random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  always @(negedge clk_obs_a) begin
    obs_data <= {next_random(), next_random()};
    obs_valid <= 1'b1;
  end

  always @(negedge clk_tx) begin
    for (int word = 0; word < 16; word++) tx_in_data[32 * word +: 32] <= next_random();
    tx_in_valid <= 1'b1;
  end

  // Control outputs are watched at every change once the resets end. The data outputs are watched
  // where the specification defines them: res_data is 0 without res_valid and, once every reference
  // word has been written, known with it; fab_out_data is known while offered; tx_out_data carries the
  // known input stream.
  bit checking = 1'b0;
  bit residuals_known = 1'b0;
  int core_cycles = 0;
  int tx_cycles = 0;
  int residuals = 0;

  always @(posedge clk_obs_a) if (checking) core_cycles++;
  always @(posedge clk_tx) begin
    if (checking) tx_cycles++;
    if (tx_cycles == BUFFER_FILL_CYCLES) residuals_known = 1'b1;
  end

  task automatic check_outputs(input string when);
    if ($isunknown(res_valid)) fail({"res_valid unknown ", when});
    if ($isunknown(tx_out_valid)) fail({"tx_out_valid unknown ", when});
    if ($isunknown(fab_in_ready)) fail({"fab_in_ready unknown ", when});
    if ($isunknown(fab_out_valid)) fail({"fab_out_valid unknown ", when});
    if ($isunknown(scan_out)) fail({"scan_out unknown ", when});
    if (res_valid === 1'b0 && res_data !== '0) fail({"res_data not 0 without res_valid ", when});
    if (res_valid === 1'b1 && residuals_known && $isunknown(res_data)) fail({"res_data unknown with res_valid ", when});
    if (fab_out_valid === 1'b1 && $isunknown(fab_out_data)) fail({"fab_out_data unknown while offered ", when});
    if ($isunknown(tx_out_data)) fail({"tx_out_data unknown ", when});
  endtask

  always @(res_valid or res_data or tx_out_valid or tx_out_data or fab_in_ready or fab_out_valid or fab_out_data or
           scan_out or residuals_known) begin
    if (checking) check_outputs("");
  end

  always @(posedge res_valid) if (checking) residuals++;

  // Fabric link: one request at a time, and each response header checked for its opcode, tag and status
  int responses = 0;
  int response_words_left = 0;
  int response_words = 0;
  logic [63:0] response_header;

  always @(posedge clk_fab) begin
    if (fab_out_valid === 1'b1 && fab_out_ready) begin
      if (response_words_left > 0) begin
        response_words_left--;
      end else begin
        responses++;
        response_header = fab_out_data;
        response_words_left = fab_out_data[15:0];
      end
      response_words++;
    end
  end

  task automatic send_word(input logic [63:0] word);
    @(negedge clk_fab);
    fab_in_data = word;
    fab_in_valid = 1'b1;
    do @(posedge clk_fab); while (fab_in_ready !== 1'b1);
    @(negedge clk_fab);
    fab_in_valid = 1'b0;
  endtask

  task automatic request(input logic [7:0] opcode, input logic [7:0] tag, input logic [39:32] argument,
                         input bit with_data, input logic [31:0] value, input int data_words);
    int expected;
    longint deadline;
    expected = responses + 1;
    response_words = 0;
    send_word({opcode, tag, 8'h00, argument, 32'h0});
    if (with_data) send_word({32'h0, value});
    deadline = $time + 2000000;
    while ((responses < expected || response_words_left > 0) && $time < deadline) @(posedge clk_fab);
    if (responses < expected || response_words_left > 0) begin
      fail($sformatf("no complete response to opcode %0d tag %0d", opcode, tag));
    end else if (response_header[63:56] !== opcode || response_header[55:48] !== tag ||
                 response_header[47:40] !== 8'd0 || response_words != 1 + data_words) begin
      fail($sformatf("response %h to opcode %0d tag %0d, expected status 0 and %0d data words",
                     response_header, opcode, tag, data_words));
    end
  endtask

  // Run
  initial begin
    #(RESET_PS);
    rst_obs_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_fab_n = 1'b1;
    checking = 1'b1;
    check_outputs("at the end of the resets");

    // Offsets, then channel 3 adapting, then status, a coefficient and the base pointer
    request(8'h01, 8'd1, 8'h13, 1'b1, 32'h0000_1214, 0);
    request(8'h01, 8'd2, 8'h01, 1'b1, 32'd4, 0);
    request(8'h01, 8'd3, 8'h00, 1'b1, 32'h17, 0);
    request(8'h02, 8'd4, 8'h20, 1'b0, 0, 1);
    request(8'h04, 8'd5, 8'h0c, 1'b0, 0, 1);
    request(8'h02, 8'd6, 8'h21, 1'b0, 0, 1);

    while (core_cycles < RUN_CYCLES) @(posedge clk_obs_a);
    request(8'h02, 8'd7, 8'h20, 1'b0, 0, 1);
    if (residuals == 0) fail("no residual was presented, so the FIR path was never watched");
    $display("xprop: %0d core cycles, %0d tx cycles after the resets, %0d responses, %0d residual bursts, %0d failures",
             core_cycles, tx_cycles, responses, residuals, failures);
    if (failures == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d failures", failures);
    $finish;
  end
endmodule
