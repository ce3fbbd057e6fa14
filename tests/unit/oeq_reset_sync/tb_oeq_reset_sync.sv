// Reset synchronizer test: immediate assertion, release on the third edge

`timescale 1ps / 1ps

module tb_oeq_reset_sync;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst;
  int   errors = 0;

  oeq_reset_sync dut (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  always #500 clk = ~clk;

  initial begin
    for (int trial = 0; trial < 20; trial++) begin
      int edges;
      // Assert at a random point of the cycle
      #($urandom_range(1, 999));
      rst_n = 1'b0;
      #1;
      if (rst !== 1'b1) begin
        errors++;
        $display("ERROR: rst not asserted at once");
      end
      repeat ($urandom_range(2, 6)) @(posedge clk);
      #($urandom_range(100, 900));
      rst_n = 1'b1;
      edges = 0;
      while (rst === 1'b1 && edges < 10) begin
        @(posedge clk);
        edges++;
        #1;
      end
      if (edges != 3) begin
        errors++;
        $display("ERROR: rst released on edge %0d after rst_n rose", edges);
      end
      repeat ($urandom_range(0, 5)) @(posedge clk);
      if (rst !== 1'b0) begin
        errors++;
        $display("ERROR: rst asserted again without rst_n");
      end
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
