// Top-level testbench of merganser_oeq

module oeq_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAPS = 2;

  `include "oeq_bench.svh"
  `include "oeq_bench_tests.svh"

  merganser_oeq dut (
    .clk_obs_a     (clk_obs_a),
    .clk_obs_b     (clk_obs_b),
    .clk_tx        (clk_tx),
    .clk_fab       (clk_fab),
    .clk_scan      (clk_scan),
    .rst_obs_n     (rst_obs_n),
    .rst_tx_n      (rst_tx_n),
    .rst_fab_n     (rst_fab_n),
    .obs_data      (obs_data),
    .obs_valid     (obs_valid),
    .tx_in_data    (tx_in_data),
    .tx_in_valid   (tx_in_valid),
    .tx_out_data   (tx_out_data),
    .tx_out_valid  (tx_out_valid),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .fab_in_data   (fab_in_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
endmodule
