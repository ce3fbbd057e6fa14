// Bench rate-switch run with a watch on the core clock inside the design

module oeq_rate_switch_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAPS = 2;

  `include "oeq_bench.svh"
  `include "oeq_bench_tests.svh"

  merganser_oeq #(.TAPS(TAPS)) dut (
    `include "oeq_dut_ports.svh"
  );

  // Half the clk_obs_a period of the specification, 904.2 ps, rounded down to the bench's 1 ps step
  localparam longint MIN_PULSE_PS = 452;

  // Core clock pulses, at the mux output and at the tree root behind the test mux
  wire clk_mux = dut.u_rate_ctrl.clk_core_mux;
  wire clk_root = dut.clk_core_root;

  longint mux_last = -1;
  longint root_last = -1;
  longint shortest_high = 0;
  longint shortest_low = 0;
  int mux_edges = 0;
  int short_pulses = 0;

  // The mux settles while rst_obs_n is low, so pulses count from its first release
  bit watching = 1'b0;
  always @(posedge rst_obs_n) watching = 1'b1;

  function automatic void pulse_end(string where, bit level, longint start);
    longint width;
    string kind;
    width = $time - start;
    kind = level ? "high" : "low";
    if (level && (shortest_high == 0 || width < shortest_high)) shortest_high = width;
    if (!level && (shortest_low == 0 || width < shortest_low)) shortest_low = width;
    if (width < MIN_PULSE_PS) begin
      short_pulses++;
      fail($sformatf("%s: %s pulse of %0d ps, shorter than %0d ps", where, kind, width, MIN_PULSE_PS));
    end
  endfunction

  always @(clk_mux) begin
    if (watching && mux_last >= 0) pulse_end("clk_core_mux", !clk_mux, mux_last);
    mux_last = watching ? $time : -1;
    if (watching) mux_edges++;
  end

  always @(clk_root) begin
    if (watching && root_last >= 0) pulse_end("clk_core_root", !clk_root, root_last);
    root_last = watching ? $time : -1;
  end

  // Restarts and source changes seen during the run
  int restarts = 0;
  int source_changes = 0;
  always @(posedge dut.u_rate_ctrl.restart) if (watching) restarts++;
  always @(dut.u_rate_ctrl.rate_select) if (watching) source_changes++;

  // Offset between the converter clocks. Their edges repeat every 226 ps (the greatest common
  // divisor of the 452 ps and 678 ps half periods), so the offset is taken modulo that.
  longint first_rise_a = -1;
  longint first_rise_b = -1;
  always @(posedge clk_obs_a) if (first_rise_a < 0) first_rise_a = $time;
  always @(posedge clk_obs_b) if (first_rise_b < 0) first_rise_b = $time;

  final begin
    longint offset;
    offset = ((first_rise_b - first_rise_a) % 226 + 226) % 226;
    $display("RATE_SWITCH offset_ps %0d restarts %0d source_changes %0d mux_edges %0d shortest_high_ps %0d shortest_low_ps %0d short_pulses %0d",
             offset, restarts, source_changes, mux_edges, shortest_high, shortest_low, short_pulses);
    if (first_rise_a < 0 || first_rise_b < 0) $display("BENCH FAIL: a converter clock never rose");
    if (restarts < 3 || source_changes < 2) $display("BENCH FAIL: the run made %0d restarts and %0d source changes, expected at least 3 and 2",
                                                     restarts, source_changes);
    if (mux_edges == 0) $display("BENCH FAIL: no core clock edge was watched");
  end
endmodule
