// Reset synchronizer: asynchronous assertion, release on the third clock edge

module oeq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [2:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 3'b111;
    end else begin
      stages <= {stages[1:0], 1'b0};
    end
  end

  assign rst = stages[2];

endmodule
