// Glitch-free mux of the two converter clocks.
// Each side's request is synchronized into its own clock by two kit flops and gated into the output by
// a clock gate, so the gated clock starts and stops only while its source is low. A side requests its
// clock only while the other side's enable is off, so the new source starts at least two of its own
// cycles after the old one has stopped. The select must then stay put until the new side is on,
// which the rate sequencer guarantees by holding it for the whole restart.

module oeq_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out,
  output logic enable_a,
  output logic enable_b
);

  // Requests, each blocked while the other side is on
  logic request_a;
  logic request_b;

  assign request_a = !select && !enable_b;
  assign request_b = select && !enable_a;

  // Enable synchronizers, kit flops so that the flow can keep them off the scan chains
  logic enable_a_first_n;
  logic enable_b_first_n;

  DFFHQNx1_ASAP7_75t_L u_en_sync_a1 (
    .CLK (clk_a),
    .D   (request_a),
    .QN  (enable_a_first_n)
  );

  DFFHQNx1_ASAP7_75t_L u_en_sync_a2 (
    .CLK (clk_a),
    .D   (enable_a_first_n),
    .QN  (enable_a)
  );

  DFFHQNx1_ASAP7_75t_L u_en_sync_b1 (
    .CLK (clk_b),
    .D   (request_b),
    .QN  (enable_b_first_n)
  );

  DFFHQNx1_ASAP7_75t_L u_en_sync_b2 (
    .CLK (clk_b),
    .D   (enable_b_first_n),
    .QN  (enable_b)
  );

  // Gates and output
  logic gated_a;
  logic gated_b;

  ICGx2_ASAP7_75t_L u_icg_a (
    .CLK  (clk_a),
    .ENA  (enable_a),
    .SE   (1'b0),
    .GCLK (gated_a)
  );

  ICGx2_ASAP7_75t_L u_icg_b (
    .CLK  (clk_b),
    .ENA  (enable_b),
    .SE   (1'b0),
    .GCLK (gated_b)
  );

  OR2x2_ASAP7_75t_L u_or (
    .A (gated_a),
    .B (gated_b),
    .Y (clk_out)
  );

endmodule
