// One output phase of the FIR: Booth register copy, partial products and the split carry-save tree.
// Each product is a 12-bit sample times a Booth-encoded 14-bit coefficient, seven rows per product.
// We drop the sign extension of every row by inverting its top bit, and the constant that this
// leaves, together with the +1 of every negated row, arrives precomputed as the correction word.
// The correction bits ride in empty corners of the rows, so the tree sees exactly 14 * TAPS rows.

module oeq_fir_phase #(
  parameter int          TAPS               = 3,
  parameter int          F1_ROWS            = 6,
  parameter logic [27:0] RESET_CORRECTION_I = '0,
  parameter logic [27:0] RESET_CORRECTION_Q = '0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [TAPS*14-1:0]    booth_one,
  input  logic [TAPS*14-1:0]    booth_two,
  input  logic [TAPS*14-1:0]    booth_neg,
  input  logic [27:0]           correction_i,
  input  logic [27:0]           correction_q,
  input  logic [TAPS*24-1:0]    samples,
  output logic [27:0]           sum_i,
  output logic [27:0]           sum_q
);

  localparam int DIGITS    = 7;
  localparam int SUM_WIDTH = 28;
  localparam int ROWS      = 2 * TAPS * DIGITS;

  // Booth digit index of a coefficient part (0 for w_I, 1 for w_Q)
  function automatic int digit_index(input int tap, input int part, input int digit);
    return (2 * tap + part) * DIGITS + digit;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] booth_row(
    input logic [11:0] sample,
    input logic        one,
    input logic        two,
    input logic        negate,
    input int          digit
  );
    logic [12:0] selected;
    logic [12:0] value;

    selected = one ? {sample[11], sample} : (two ? {sample, 1'b0} : 13'd0);
    value = negate ? ~selected : selected;
    return SUM_WIDTH'({~value[12], value[11:0]}) << (2 * digit);
  endfunction

  // B: one copy per phase. The keep stops synthesis from merging the two copies, so that each
  // coefficient bit drives the multipliers of one phase only.
  logic [TAPS*14-1:0] b_one;
  logic [TAPS*14-1:0] b_two;
  logic [TAPS*14-1:0] b_neg;
  logic [27:0]        b_correction_i;
  logic [27:0]        b_correction_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      b_one          <= '0;
      b_two          <= '0;
      b_neg          <= '0;
      b_correction_i <= RESET_CORRECTION_I;
      b_correction_q <= RESET_CORRECTION_Q;
    end else begin
      b_one          <= booth_one;
      b_two          <= booth_two;
      b_neg          <= booth_neg;
      b_correction_i <= correction_i;
      b_correction_q <= correction_q;
    end
  end

  // Sample of each tap, the newest for tap 0
  logic [11:0] sample_i [TAPS];
  logic [11:0] sample_q [TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_sample
    assign sample_i[tap] = samples[24*(TAPS-1-tap) +: 12];
    assign sample_q[tap] = samples[24*(TAPS-1-tap)+12 +: 12];
  end

  // Partial products: I = w_I x_I - w_Q x_Q, Q = w_I x_Q + w_Q x_I
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_i;
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows_q;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        rows_i[(2*tap)*DIGITS+digit] = booth_row(sample_i[tap],
                                                 b_one[digit_index(tap, 0, digit)],
                                                 b_two[digit_index(tap, 0, digit)],
                                                 b_neg[digit_index(tap, 0, digit)],
                                                 digit);
        rows_i[(2*tap+1)*DIGITS+digit] = booth_row(sample_q[tap],
                                                   b_one[digit_index(tap, 1, digit)],
                                                   b_two[digit_index(tap, 1, digit)],
                                                   ~b_neg[digit_index(tap, 1, digit)],
                                                   digit);
        rows_q[(2*tap)*DIGITS+digit] = booth_row(sample_q[tap],
                                                 b_one[digit_index(tap, 0, digit)],
                                                 b_two[digit_index(tap, 0, digit)],
                                                 b_neg[digit_index(tap, 0, digit)],
                                                 digit);
        rows_q[(2*tap+1)*DIGITS+digit] = booth_row(sample_i[tap],
                                                   b_one[digit_index(tap, 1, digit)],
                                                   b_two[digit_index(tap, 1, digit)],
                                                   b_neg[digit_index(tap, 1, digit)],
                                                   digit);
      end
    end

    // Correction bits in free row positions. Column 12 is full in every row, so bit 12 goes in
    // twice at column 11.
    rows_i[DIGITS-1][11:0]       = b_correction_i[11:0];
    rows_i[2*DIGITS-1][11]       = b_correction_i[12];
    rows_i[3*DIGITS-1][11]       = b_correction_i[12];
    rows_i[0][27:13]             = b_correction_i[27:13];
    rows_q[DIGITS-1][11:0]       = b_correction_q[11:0];
    rows_q[2*DIGITS-1][11]       = b_correction_q[12];
    rows_q[3*DIGITS-1][11]       = b_correction_q[12];
    rows_q[0][27:13]             = b_correction_q[27:13];
  end

  // F1 levels
  logic [F1_ROWS-1:0][SUM_WIDTH-1:0] f1_next_i;
  logic [F1_ROWS-1:0][SUM_WIDTH-1:0] f1_next_q;

  oeq_fir_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (ROWS),
    .OUT_ROWS (F1_ROWS)
  ) u_f1_tree_i (
    .rows_in  (rows_i),
    .rows_out (f1_next_i)
  );

  oeq_fir_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (ROWS),
    .OUT_ROWS (F1_ROWS)
  ) u_f1_tree_q (
    .rows_in  (rows_q),
    .rows_out (f1_next_q)
  );

  logic [F1_ROWS-1:0][SUM_WIDTH-1:0] f1_rows_i;
  logic [F1_ROWS-1:0][SUM_WIDTH-1:0] f1_rows_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_rows_i <= '0;
      f1_rows_q <= '0;
    end else begin
      f1_rows_i <= f1_next_i;
      f1_rows_q <= f1_next_q;
    end
  end

  // F2 levels and final adder
  logic [1:0][SUM_WIDTH-1:0] f2_rows_i;
  logic [1:0][SUM_WIDTH-1:0] f2_rows_q;

  oeq_fir_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (F1_ROWS),
    .OUT_ROWS (2)
  ) u_f2_tree_i (
    .rows_in  (f1_rows_i),
    .rows_out (f2_rows_i)
  );

  oeq_fir_csa_tree #(
    .WIDTH    (SUM_WIDTH),
    .ROWS     (F1_ROWS),
    .OUT_ROWS (2)
  ) u_f2_tree_q (
    .rows_in  (f1_rows_q),
    .rows_out (f2_rows_q)
  );

  logic [SUM_WIDTH-1:0] f2_sum_i;
  logic [SUM_WIDTH-1:0] f2_sum_q;

  oeq_fir_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_adder_i (
    .a   (f2_rows_i[0]),
    .b   (f2_rows_i[1]),
    .sum (f2_sum_i)
  );

  oeq_fir_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_adder_q (
    .a   (f2_rows_q[0]),
    .b   (f2_rows_q[1]),
    .sum (f2_sum_q)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= f2_sum_i;
      sum_q <= f2_sum_q;
    end
  end

endmodule
