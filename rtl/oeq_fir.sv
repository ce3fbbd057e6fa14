// Two-phase complex FIR. Every core cycle it filters the five-sample window of one word with TAPS
// complex coefficients and gives the exact sums for both samples of the word, two cycles after the
// window. The coefficients are Booth-encoded here and registered once per phase (B), each phase
// forms its partial products and the first carry-save levels (F1), then the remaining levels and
// the final adder (F2). The whole unit runs on a gated clock that stops while no channel is active.

module oeq_fir #(
  parameter int TAPS    = 3,
  parameter int F1_ROWS = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 enable,
  // Window samples below 4 - TAPS are left unused at fewer than four taps
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [119:0]         window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAPS*28-1:0]   coef,
  output logic [4*32-1:0]      fir_out
);

  localparam int DIGITS    = 7;
  localparam int SUM_WIDTH = 28;

  // Sign-extension constant of all rows: each product's seven rows give -2^12 * 5461
  localparam logic [SUM_WIDTH-1:0] ROW_CONSTANT = SUM_WIDTH'(-(2 * TAPS) * 4096 * 5461);

  // Correction words of all-zero coefficients, the B reset values, so that fir_out stays 0 after reset
  localparam logic [SUM_WIDTH-1:0] ZERO_CORRECTION_I = ROW_CONSTANT + SUM_WIDTH'(TAPS * 'h1555);
  localparam logic [SUM_WIDTH-1:0] ZERO_CORRECTION_Q = ROW_CONSTANT;

  // Gated clock, also running during reset so that every register clears
  logic gated_clk;

  oeq_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable | rst),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Radix-4 Booth digits of every coefficient, indexed (2 * tap + part) * 7 + digit
  logic [TAPS*14-1:0] booth_one;
  logic [TAPS*14-1:0] booth_two;
  logic [TAPS*14-1:0] booth_neg;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int part = 0; part < 2; part++) begin
        logic [14:0] bits;

        bits = {coef[28*tap+14*part +: 14], 1'b0};
        for (int digit = 0; digit < DIGITS; digit++) begin
          logic [2:0] triplet;

          triplet = bits[2*digit +: 3];
          booth_one[(2*tap+part)*DIGITS+digit] = triplet[1] ^ triplet[0];
          booth_two[(2*tap+part)*DIGITS+digit] = (triplet == 3'b100) || (triplet == 3'b011);
          booth_neg[(2*tap+part)*DIGITS+digit] = triplet[2];
        end
      end
    end
  end

  // Correction words: row constant plus the +1 of every negated row. The I sum negates the
  // w_Q x_Q rows, so their negate flags are inverted.
  logic [SUM_WIDTH-1:0] correction_i;
  logic [SUM_WIDTH-1:0] correction_q;

  always_comb begin
    correction_i = ROW_CONSTANT;
    correction_q = ROW_CONSTANT;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic                 neg_w_i;
        logic                 neg_w_q;
        logic [SUM_WIDTH-1:0] weight;

        neg_w_i = booth_neg[(2*tap)*DIGITS+digit];
        neg_w_q = booth_neg[(2*tap+1)*DIGITS+digit];
        weight = SUM_WIDTH'(1) << (2 * digit);
        correction_i = correction_i + (neg_w_i ? weight : '0) + (neg_w_q ? '0 : weight);
        correction_q = correction_q + (neg_w_i ? weight : '0) + (neg_w_q ? weight : '0);
      end
    end
  end

  // Phase 0 gives y(2n) from window samples 4 - TAPS to 3, phase 1 gives y(2n+1) from one later
  logic [SUM_WIDTH-1:0] sum_i [2];
  logic [SUM_WIDTH-1:0] sum_q [2];

  for (genvar phase = 0; phase < 2; phase++) begin : g_phase
    oeq_fir_phase #(
      .TAPS               (TAPS),
      .F1_ROWS            (F1_ROWS),
      .RESET_CORRECTION_I (ZERO_CORRECTION_I),
      .RESET_CORRECTION_Q (ZERO_CORRECTION_Q)
    ) u_phase (
      .clk           (gated_clk),
      .rst           (rst),
      .booth_one     (booth_one),
      .booth_two     (booth_two),
      .booth_neg     (booth_neg),
      .correction_i  (correction_i),
      .correction_q  (correction_q),
      .samples       (window[24*(4+phase-TAPS) +: 24*TAPS]),
      .sum_i         (sum_i[phase]),
      .sum_q         (sum_q[phase])
    );

    assign fir_out[64*phase +: 32]      = 32'(signed'(sum_i[phase]));
    assign fir_out[64*phase+32 +: 32]   = 32'(signed'(sum_q[phase]));
  end

endmodule
