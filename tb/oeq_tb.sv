// Top-level testbench of merganser_oeq

module oeq_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAPS = 2;

  `include "oeq_bench.svh"
  `include "oeq_bench_tests.svh"

  merganser_oeq dut (
    `include "oeq_dut_ports.svh"
  );
endmodule
