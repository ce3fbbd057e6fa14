// Clock gate test: whole pulses only, enable from a register of the same clock, scan_en opens the gate

`timescale 1ps / 1ps

module tb_oeq_clock_gate;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int   errors = 0;
  int   gated_edges = 0;

  oeq_clock_gate dut (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always #500 clk = ~clk;

  always @(posedge gclk) begin
    gated_edges++;
  end

  // Every gated pulse is a whole high phase of clk
  realtime rise_time;

  always @(posedge gclk) begin
    rise_time = $realtime;
    if (clk !== 1'b1) begin
      errors++;
      $display("ERROR: gclk rose with clk low");
    end
  end

  always @(negedge gclk) begin
    if ($realtime - rise_time != 500.0) begin
      errors++;
      $display("ERROR: gated pulse of %0.1f ps", $realtime - rise_time);
    end
  end

  initial begin
    logic enable_previous;
    logic scan_previous;
    enable_previous = 1'b0;
    scan_previous = 1'b0;
    repeat (2) @(posedge clk);
    for (int i = 0; i < 400; i++) begin
      int count_before;
      count_before = gated_edges;
      // Enable and scan_en change just after the edge, as from a register
      #10;
      enable_previous = enable;
      scan_previous = scan_en;
      enable = 1'($urandom_range(0, 1));
      scan_en = 1'($urandom_range(0, 7) == 0);
      // A mid-cycle glitch on enable while clk is high must not reach gclk
      #100;
      enable = ~enable;
      #100;
      enable = ~enable;
      @(posedge clk);
      #1;
      if ((gated_edges - count_before == 1) != (enable || scan_en)) begin
        errors++;
        $display("ERROR: edge %0d: %0d gated edges with enable %b scan_en %b", i, gated_edges - count_before, enable,
                 scan_en);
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
