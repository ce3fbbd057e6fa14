// Observation alignment test with the reference tap: window contents against the addressing rule,
// base pointer, observation path and slip monitor

`timescale 1ps / 10fs

module tb_oeq_obs_align;

  realtime period = 904.2;
  realtime tx_half = 452.1;
  realtime core_offset = 300.0;
  bit      tx_running = 1'b1;

  logic         clk_tx = 1'b0;
  logic         clk_core = 1'b0;
  logic         rst_tx_n = 1'b0;
  logic         core_rst = 1'b1;
  logic [511:0] tx_in_data = '0;
  logic         tx_in_valid = 1'b0;
  logic [511:0] tx_out_data;
  logic         tx_out_valid;
  logic [47:0]  obs_data = '0;
  logic         obs_valid = 1'b0;
  logic [7:0]   align_offset = 8'd8;
  logic [2:0]   align_channel = '0;
  logic         align_snap = 1'b0;
  logic         ref_rd_en;
  logic [2:0]   ref_rd_channel;
  logic [6:0]   ref_rd_addr;
  logic [63:0]  ref_rd_word;
  logic [6:0]   ref_wp_core;
  logic [119:0] window;
  logic [47:0]  obs_aligned;
  logic         obs_aligned_valid;
  logic [6:0]   word_base;
  logic         slip;

  oeq_ref_tap u_ref_tap (
    .clk_tx       (clk_tx),
    .rst_tx_n     (rst_tx_n),
    .tx_in_data   (tx_in_data),
    .tx_in_valid  (tx_in_valid),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .rd_en        (ref_rd_en),
    .rd_channel   (ref_rd_channel),
    .rd_addr      (ref_rd_addr),
    .rd_word      (ref_rd_word),
    .wp_core      (ref_wp_core)
  );

  oeq_obs_align dut (
    .clk               (clk_core),
    .rst               (core_rst),
    .obs_data          (obs_data),
    .obs_valid         (obs_valid),
    .align_offset      (align_offset),
    .align_channel     (align_channel),
    .align_snap        (align_snap),
    .ref_rd_en         (ref_rd_en),
    .ref_rd_channel    (ref_rd_channel),
    .ref_rd_addr       (ref_rd_addr),
    .ref_rd_word       (ref_rd_word),
    .ref_wp_core       (ref_wp_core),
    .window            (window),
    .obs_aligned       (obs_aligned),
    .obs_aligned_valid (obs_aligned_valid),
    .word_base         (word_base),
    .slip              (slip)
  );

  initial begin
    void'($value$plusargs("period_ps=%f", period));
    void'($value$plusargs("core_offset_ps=%f", core_offset));
    tx_half = period / 2;
  end

  always begin
    #(tx_half);
    if (tx_running) begin
      clk_tx = ~clk_tx;
    end
  end

  initial begin
    #(core_offset + 0.01);
    forever #(period / 2) clk_core = ~clk_core;
  end

  int errors = 0;

  // tx words: word k is sampled at the k-th tx edge after rst_tx_n rises
  localparam int DEPTH = 40000;

  logic [511:0] sent_data [DEPTH];
  logic         sent_valid [DEPTH];
  int           tx_edge = -1;

  always @(posedge clk_tx) begin
    logic [511:0] word;
    if (tx_edge >= 0) begin
      tx_edge++;
    end
    for (int i = 0; i < 16; i++) begin
      word[32*i +: 32] = $urandom;
    end
    if (tx_edge >= 0 && tx_edge + 1 < DEPTH) begin
      sent_data[tx_edge + 1] = word;
      sent_valid[tx_edge + 1] = 1'($urandom_range(0, 3) != 0);
      tx_in_data <= word;
      tx_in_valid <= sent_valid[tx_edge + 1];
    end
  end

  // Core edges, with the tx words complete in every buffer at each edge
  int           core_edge = 0;
  int           complete [DEPTH];
  logic [119:0] seen_window [DEPTH];
  logic [47:0]  obs_word [DEPTH];
  logic         obs_word_valid [DEPTH];

  // Checking state, set by the sequence below
  int   check_from = DEPTH;
  int   base_word = -1;
  int   base_value = 0;
  int   checked = 0;
  int   newest_margin = 1000;
  int   oldest_margin = 1000;
  int   offset_now = 8;
  int   channel_now = 0;

  function automatic logic [47:0] truncated(input logic [63:0] word);
    return {word[63:52], word[47:36], word[31:20], word[15:4]};
  endfunction

  // Expected word at an address, read at a given core edge
  function automatic logic [47:0] expected_word(input int address, input int read_edge, input int channel);
    int newest;
    int k;
    newest = complete[read_edge];
    k = newest - ((newest - (address + 3)) & 127);
    if (newest - k < newest_margin) begin
      newest_margin = newest - k;
    end
    if (k - (newest - 126) < oldest_margin) begin
      oldest_margin = k - (newest - 126);
    end
    if (k < 4 || newest - k < 1 || k - (newest - 126) < 1) begin
      errors++;
      $display("ERROR: address %0d at edge %0d holds word %0d, too close to the write pointer (newest %0d)",
               address, read_edge, k, newest);
    end
    return truncated(sent_valid[k] ? sent_data[k][64*channel +: 64] : 64'd0);
  endfunction

  always @(posedge clk_core) begin
    int n;
    int a;
    logic [47:0]  words [3];
    logic [119:0] expected;
    core_edge++;
    complete[core_edge] = tx_edge - 2;
    seen_window[core_edge] = window;

    // Word n is in the alignment register, its window was seen at edge n
    n = core_edge - 2;
    if (n >= check_from) begin
      if (obs_aligned !== obs_word[n] || obs_aligned_valid !== obs_word_valid[n]) begin
        errors++;
        $display("ERROR: word %0d: obs_aligned %h/%b, expected %h/%b", n, obs_aligned, obs_aligned_valid,
                 obs_word[n], obs_word_valid[n]);
      end
      if (base_word < 0) begin
        base_word = n;
        base_value = int'(word_base);
      end else if (word_base !== 7'(base_value + n - base_word)) begin
        errors++;
        $display("ERROR: word %0d: word_base %0d, expected %0d", n, word_base, 7'(base_value + n - base_word));
      end
      a = int'(word_base) - (offset_now >> 1);
      for (int back = 0; back < 3; back++) begin
        words[back] = expected_word((a - back) & 127, n - 3 - back, channel_now);
      end

      // Sample m is x(2a - 3 - p + m), sample s of a word being x(2 * address + s)
      for (int m = 0; m < 5; m++) begin
        int sample;
        sample = 2 * a - 3 - (offset_now & 1) + m;
        expected[24*m +: 24] = words[a - (sample >>> 1)][24*(sample & 1) +: 24];
      end
      if (seen_window[n] !== expected) begin
        errors++;
        $display("ERROR: word %0d offset %0d channel %0d: window %h, expected %h", n, offset_now, channel_now,
                 seen_window[n], expected);
      end
      checked++;
    end

    // Next observation word
    obs_word[core_edge + 1] = {$urandom, $urandom};
    obs_word_valid[core_edge + 1] = 1'($urandom_range(0, 1));
    obs_data <= obs_word[core_edge + 1];
    obs_valid <= obs_word_valid[core_edge + 1];
  end

  // Sequence
  // Inputs from the sequence change just after an edge, clear of the design's sampling
  task automatic snap();
    @(posedge clk_core);
    #1;
    align_snap = 1'b1;
    @(posedge clk_core);
    #1;
    align_snap = 1'b0;
    base_word = -1;
    check_from = core_edge + 6;
    // The slip level restarts one cycle after the snap
    repeat (2) @(posedge clk_core);
  endtask

  task automatic set_channel(input int offset, input int channel);
    @(posedge clk_core);
    #1;
    check_from = DEPTH;
    align_offset = 8'(offset);
    align_channel = 3'(channel);
    offset_now = offset;
    channel_now = channel;
    repeat (2) @(posedge clk_core);
    check_from = core_edge + 6;
  endtask

  task automatic expect_no_slip(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
      if (slip !== 1'b0) begin
        errors++;
        $display("ERROR: slip at core edge %0d with the pointers steady", core_edge);
        break;
      end
    end
  endtask

  task automatic expect_slip(input string cause, input int limit);
    int cycles;
    cycles = 0;
    while (slip !== 1'b1 && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (slip !== 1'b1) begin
      errors++;
      $display("ERROR: no slip within %0d cycles after %s", limit, cause);
    end else begin
      $display("slip %0d cycles after %s", cycles, cause);
    end
  endtask

  int offsets [9] = '{4, 5, 6, 17, 100, 201, 238, 239, 240};
  int slips = 0;

  initial begin
    repeat (20) @(posedge clk_tx);
    #(tx_half / 2);
    rst_tx_n = 1'b1;
    tx_edge = 0;
    repeat (150) @(posedge clk_core);
    core_rst = 1'b0;
    repeat (10) @(posedge clk_core);

    // Every offset on a channel of each group, one snap for all of them
    set_channel(8, 0);
    snap();
    for (int i = 0; i < 9; i++) begin
      set_channel(offsets[i], (3 * i + 1) % 8);
      repeat (150) @(posedge clk_core);
      if (slip !== 1'b0) begin
        errors++;
        $display("ERROR: slip with the pointers steady");
      end
    end

    // Re-snaps at other moments keep every offset valid
    for (int i = 0; i < 4; i++) begin
      repeat ($urandom_range(1, 30)) @(posedge clk_core);
      snap();
      set_channel(i % 2 == 0 ? 4 : 240, 7 - i);
      expect_no_slip(200);
    end
    check_from = DEPTH;

    // tx reset
    repeat (7) @(posedge clk_tx);
    #(tx_half / 2);
    rst_tx_n = 1'b0;
    tx_edge = -1;
    expect_slip("rst_tx_n", 40);
    #20000;
    rst_tx_n = 1'b1;
    tx_edge = 0;
    repeat (150) @(posedge clk_core);
    snap();
    set_channel(240, 3);
    expect_no_slip(300);

    // A tx pause of one word stays inside the window, a second one leaves it
    check_from = DEPTH;
    @(posedge clk_core);
    #1;
    tx_running = 1'b0;
    #(period);
    tx_running = 1'b1;
    expect_no_slip(100);
    tx_running = 1'b0;
    #(period);
    tx_running = 1'b1;
    expect_slip("a pause of two tx words", 20);
    snap();
    expect_no_slip(100);

    // Stopped tx clock
    tx_running = 1'b0;
    expect_slip("stopping clk_tx", 20);
    repeat (20) @(posedge clk_core);
    tx_running = 1'b1;
    repeat (20) @(posedge clk_core);
    snap();
    check_from = DEPTH;
    expect_no_slip(300);

    // tx one percent fast: two words of drift take 200 cycles
    tx_half = period / 2 * 0.99;
    expect_no_slip(60);
    expect_slip("a one percent frequency error", 400);

    $display("period %0.1f ps, core offset %0.1f ps: %0d windows checked, margins %0d to the newest word and %0d to the oldest",
             period, core_offset, checked, newest_margin, oldest_margin);
    if (checked < 2000) begin
      errors++;
      $display("ERROR: too few checks");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
