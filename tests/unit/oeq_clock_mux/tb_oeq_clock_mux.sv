// Clock mux test: switches both ways at many phase offsets and measures every output pulse

`timescale 1ps / 10fs

module tb_oeq_clock_mux;

  // Half the clk_obs_a period, the shortest pulse allowed on the core clock
  localparam realtime MIN_PULSE = 452.0;

  realtime half_a = 452.1;
  realtime half_b = 678.15;
  realtime offset_b = 0.0;
  int      switches = 200;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic select = 1'b0;
  logic clk_out;
  logic enable_a;
  logic enable_b;

  oeq_clock_mux dut (
    .clk_a    (clk_a),
    .clk_b    (clk_b),
    .select   (select),
    .clk_out  (clk_out),
    .enable_a (enable_a),
    .enable_b (enable_b)
  );

  // Clocks
  initial begin
    void'($value$plusargs("half_b_ps=%f", half_b));
    void'($value$plusargs("offset_b_ps=%f", offset_b));
    void'($value$plusargs("switches=%d", switches));
  end

  always #(half_a) clk_a = ~clk_a;

  initial begin
    #(offset_b + 0.01);
    forever #(half_b) clk_b = ~clk_b;
  end

  // Pulse monitor
  int      errors = 0;
  int      pulses = 0;
  bit      monitor_on = 1'b0;
  realtime last_edge = 0.0;
  realtime shortest = 1.0e9;

  always @(clk_out) begin
    if (monitor_on) begin
      if ($realtime - last_edge < MIN_PULSE) begin
        errors++;
        $display("ERROR: %s pulse of %0.2f ps ending at %0.2f ps", clk_out ? "low" : "high",
                 $realtime - last_edge, $realtime);
      end
      if ($realtime - last_edge < shortest) begin
        shortest = $realtime - last_edge;
      end
      pulses++;
    end
    last_edge = $realtime;
  end

  // Output follows the selected source once its gate has been open for a whole cycle
  logic settled_a = 1'b0;
  logic settled_b = 1'b0;

  always @(posedge clk_a) begin
    settled_a <= enable_a && !enable_b && !select;
  end

  always @(posedge clk_b) begin
    settled_b <= enable_b && !enable_a && select;
  end

  always @(posedge clk_a or negedge clk_a) begin
    #1;
    if (monitor_on && settled_a && enable_a && !enable_b && clk_out !== clk_a) begin
      errors++;
      $display("ERROR: clk_out %b differs from clk_a at %0.2f ps", clk_out, $realtime);
    end
  end

  always @(posedge clk_b or negedge clk_b) begin
    #1;
    if (monitor_on && settled_b && enable_b && !enable_a && clk_out !== clk_b) begin
      errors++;
      $display("ERROR: clk_out %b differs from clk_b at %0.2f ps", clk_out, $realtime);
    end
  end

  // Select moves in the clk_obs_a domain, and only after the previous switch has finished
  int to_b = 0;
  int to_a = 0;

  task automatic wait_settled(input logic target_b);
    int cycles;
    cycles = 0;
    while (target_b ? !(enable_b && !enable_a) : !(enable_a && !enable_b)) begin
      @(posedge clk_a);
      cycles++;
      if (cycles > 12) begin
        errors++;
        $display("ERROR: switch to %s not finished after 12 cycles at %0.2f ps", target_b ? "b" : "a",
                 $realtime);
        break;
      end
    end
  endtask

  initial begin
    repeat (20) @(posedge clk_a);
    if (!(enable_a && !enable_b)) begin
      errors++;
      $display("ERROR: mux not on clk_a after start");
    end
    monitor_on = 1'b1;
    for (int i = 0; i < switches; i++) begin
      repeat ($urandom_range(0, 9)) @(posedge clk_a);
      select <= ~select;
      @(posedge clk_a);
      wait_settled(select);
      if (select) begin
        to_b++;
      end else begin
        to_a++;
      end
    end
    repeat (10) @(posedge clk_a);
    $display("offset %0.2f ps, clk_b half period %0.2f ps: %0d switches to b, %0d to a, %0d pulses, shortest %0.2f ps",
             offset_b, half_b, to_b, to_a, pulses, shortest);
    if (to_b < switches / 2 || pulses < switches * 4) begin
      errors++;
      $display("ERROR: too few switches or pulses");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
