// Test clock mux: clk_func with scan_mode low, clk_scan with it high

`timescale 1ps / 10fs

module tb_oeq_clock_test_mux;

  logic clk_func = 1'b0;
  logic clk_scan = 1'b0;
  logic scan_mode = 1'b0;
  logic clk_out;
  int   errors = 0;
  int   checks = 0;

  oeq_clock_test_mux dut (
    .clk_func  (clk_func),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_out)
  );

  always #452 clk_func = ~clk_func;
  always #5000 clk_scan = ~clk_scan;

  initial begin
    #0.05;
    forever begin
      #37.3;
      check();
    end
  end

  task automatic check();
    if (clk_out !== (scan_mode ? clk_scan : clk_func)) begin
      errors++;
      $display("ERROR: clk_out %b with scan_mode %b", clk_out, scan_mode);
    end
    checks++;
  endtask

  initial begin
    #50000;
    scan_mode = 1'b1;
    #50000;
    scan_mode = 1'b0;
    #50000;
    if (errors == 0 && checks > 3000) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
