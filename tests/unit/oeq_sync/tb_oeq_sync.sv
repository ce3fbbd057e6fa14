// Synchronizer test: every input value appears three edges later

`timescale 1ps / 1ps

module tb_oeq_sync;

  logic       clk = 1'b0;
  logic [4:0] d = '0;
  logic [4:0] q;
  logic [4:0] sent [$];
  int         errors = 0;

  oeq_sync #(.WIDTH(5)) dut (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  always #500 clk = ~clk;

  initial begin
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      #100;
      if (i >= 3 && q !== sent[i - 3]) begin
        errors++;
        $display("ERROR: q %h three edges after %h", q, sent[i - 3]);
      end
      d = 5'($urandom);
      sent.push_back(d);
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
