// Kogge-Stone adder for the end of the carry-save tree, sum modulo 2^WIDTH

module oeq_fir_adder #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // The last level's propagate bits and the carry out of the top bit are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index]
                                                   | (propagate_bits[level][bit_index] & generate_bits[level][bit_index-SPAN]);
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index]
                                                    & propagate_bits[level][bit_index-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][bit_index]  = generate_bits[level][bit_index];
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
