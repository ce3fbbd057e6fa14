// Scan shift through every chain of the final netlist

`timescale 1ps / 1ps

module oeq_scan_tb;

  logic         clk_scan = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire  [511:0] tx_out_data;
  wire          tx_out_valid;
  wire  [63:0]  res_data;
  wire          res_valid;
  wire          fab_in_ready;
  wire  [63:0]  fab_out_data;
  wire          fab_out_valid;

  // Shift: the functional clocks are stopped and the resets released, so every test mux passes clk_scan
  merganser_oeq dut (
    .clk_obs_a     (1'b0),
    .clk_obs_b     (1'b0),
    .clk_tx        (1'b0),
    .clk_fab       (1'b0),
    .clk_scan      (clk_scan),
    .rst_obs_n     (1'b1),
    .rst_tx_n      (1'b1),
    .rst_fab_n     (1'b1),
    .obs_data      (48'd0),
    .obs_valid     (1'b0),
    .tx_in_data    (512'd0),
    .tx_in_valid   (1'b0),
    .tx_out_data   (tx_out_data),
    .tx_out_valid  (tx_out_valid),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .fab_in_data   (64'd0),
    .fab_in_valid  (1'b0),
    .fab_in_ready  (fab_in_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (1'b0),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths and inversions, traced from the netlist by trace_chains.tcl
  int chain_count;
  int chain_length [16];
  bit chain_inverts [16];

  // Bits checked on each chain after its first output
  localparam int CHECKED_BITS = 200;

  // The specification's scan period
  localparam int HALF_PERIOD_PS = 5000;

  bit pattern [16][0:1023];
  int longest = 0;
  int failures = 0;
  int checked = 0;
  int unsigned random_state = 32'h2545_f491;

  function automatic bit next_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[7];
  endfunction

  initial begin
    `include "chains.svh"
    for (int chain = 0; chain < chain_count; chain++) begin
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    if (longest + CHECKED_BITS > 1024) begin
      $display("SCAN FAIL: chains of %0d flops are longer than the bench's pattern", longest);
      $finish;
    end
    for (int chain = 0; chain < 16; chain++) begin
      for (int bit_index = 0; bit_index < 1024; bit_index++) pattern[chain][bit_index] = next_bit();
    end

    // Bit k goes in before rising edge k + 1. After edge k, the last flop of a chain of length L
    // holds bit k - L + 1, inverted once per flop and inverter on the way.
    for (int edge_count = 0; edge_count < longest + CHECKED_BITS; edge_count++) begin
      for (int chain = 0; chain < 16; chain++) scan_in[chain] = pattern[chain][edge_count];
      #(HALF_PERIOD_PS);
      clk_scan = 1'b1;
      #(HALF_PERIOD_PS);
      clk_scan = 1'b0;
      for (int chain = 0; chain < chain_count; chain++) begin
        int source;
        source = edge_count - chain_length[chain] + 1;
        if (source >= 0 && source < CHECKED_BITS) begin
          checked++;
          if (scan_out[chain] !== (pattern[chain][source] ^ chain_inverts[chain])) begin
            failures++;
            if (failures <= 20) begin
              $display("SCAN FAIL: scan_out[%0d] is %b after edge %0d, expected bit %0d of the pattern, %b",
                       chain, scan_out[chain], edge_count + 1, source, pattern[chain][source] ^ chain_inverts[chain]);
            end
          end
        end
      end
    end

    $display("scan: %0d chains, longest %0d flops, %0d bits checked, %0d wrong", chain_count, longest, checked, failures);
    if (failures == 0 && checked == chain_count * CHECKED_BITS && chain_count == 16) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d wrong bits, %0d of %0d checked", failures, checked, chain_count * CHECKED_BITS);
    $finish;
  end
endmodule
