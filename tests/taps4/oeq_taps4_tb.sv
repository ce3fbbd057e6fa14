// Top-level checks at TAPS 4, the largest accepted tap count

module oeq_taps4_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAPS = 4;

  `include "oeq_bench.svh"
  `include "oeq_bench_tests.svh"

  merganser_oeq #(.TAPS(TAPS)) dut (
    `include "oeq_dut_ports.svh"
  );
endmodule
