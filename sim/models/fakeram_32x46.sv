// Simulation model of fakeram_32x46 with the pins of its Liberty view

module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] memory [0:31];

  // Read returns the old word when the same address is written
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
