// Carry-save reduction of equal-width rows, one 3:2 level per recursion step

module oeq_fir_csa_tree #(
  parameter int WIDTH    = 28,
  parameter int ROWS     = 42,
  parameter int OUT_ROWS = 6
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS    = ROWS / 3;
  localparam int LEFTOVER  = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFTOVER;
  localparam int OUT_BITS  = OUT_ROWS * WIDTH;

  if (ROWS <= OUT_ROWS) begin : g_done

    assign rows_out = OUT_BITS'(rows_in);

  end else begin : g_level

    logic [NEXT_ROWS-1:0][WIDTH-1:0] level_rows;

    // Full adders on every bit; the carry row drops its top bit, so sums are modulo 2^WIDTH
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows_in[3*group];
      assign b = rows_in[3*group+1];
      assign c = rows_in[3*group+2];
      assign level_rows[2*group]   = a ^ b ^ c;
      assign level_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 0; row < LEFTOVER; row++) begin : g_pass
      assign level_rows[2*GROUPS+row] = rows_in[3*GROUPS+row];
    end

    oeq_fir_csa_tree #(
      .WIDTH    (WIDTH),
      .ROWS     (NEXT_ROWS),
      .OUT_ROWS (OUT_ROWS)
    ) u_next (
      .rows_in  (level_rows),
      .rows_out (rows_out)
    );

  end

endmodule
