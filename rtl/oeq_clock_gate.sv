// Integrated clock gate, test enable from scan_en

module oeq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
