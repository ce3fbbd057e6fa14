// Rate control test: rate switches and rst_obs_n with both converter clocks running

`timescale 1ps / 10fs

module tb_oeq_rate_ctrl;

  localparam realtime MIN_PULSE = 452.0;
  localparam realtime PERIOD_A = 904.2;
  localparam realtime PERIOD_B = 1356.3;

  realtime offset_b = 0.0;
  int      switches = 60;

  logic clk_obs_a = 1'b0;
  logic clk_obs_b = 1'b0;
  logic rst_obs_n = 1'b0;
  logic clk_core_mux;
  logic core_rst;
  logic core_por_rst;
  logic core_rate;
  logic switch_req = 1'b0;
  logic switch_rate = 1'b0;

  // The core tree root is the mux output here
  oeq_rate_ctrl dut (
    .clk_obs_a    (clk_obs_a),
    .clk_obs_b    (clk_obs_b),
    .rst_obs_n    (rst_obs_n),
    .clk_core     (clk_core_mux),
    .clk_core_mux (clk_core_mux),
    .core_rst     (core_rst),
    .core_por_rst (core_por_rst),
    .core_rate    (core_rate),
    .switch_req   (switch_req),
    .switch_rate  (switch_rate)
  );

  initial begin
    void'($value$plusargs("offset_b_ps=%f", offset_b));
    void'($value$plusargs("switches=%d", switches));
  end

  always #(PERIOD_A / 2) clk_obs_a = ~clk_obs_a;

  initial begin
    #(offset_b + 0.01);
    forever #(PERIOD_B / 2) clk_obs_b = ~clk_obs_b;
  end

  int errors = 0;

  // Every pulse of the core clock after the first reset
  bit      monitor_on = 1'b0;
  int      pulses = 0;
  realtime last_edge = 0.0;
  realtime shortest = 1.0e9;

  always @(clk_core_mux) begin
    if (monitor_on) begin
      if ($realtime - last_edge < MIN_PULSE) begin
        errors++;
        $display("ERROR: %s pulse of %0.2f ps ending at %0.2f ps", clk_core_mux ? "low" : "high",
                 $realtime - last_edge, $realtime);
      end
      if ($realtime - last_edge < shortest) begin
        shortest = $realtime - last_edge;
      end
      pulses++;
    end
    last_edge = $realtime;
  end

  // core_rate is static to the core: it may move only while core_rst is held
  always @(core_rate) begin
    if (monitor_on && core_rst !== 1'b1) begin
      errors++;
      $display("ERROR: core_rate changed outside core reset at %0.2f ps", $realtime);
    end
  end

  // Core side of the request, cleared by core_rst like the packet port's register
  logic request = 1'b0;

  always @(posedge clk_core_mux) begin
    if (core_rst) begin
      switch_req <= 1'b0;
    end else if (request) begin
      switch_req <= 1'b1;
    end
  end

  // Core edges from the release of the restart to the release of core_rst
  int release_edges = -1;

  always @(posedge clk_core_mux) begin
    if (core_rst && !dut.restart && rst_obs_n) begin
      release_edges++;
    end
  end

  task automatic check_period(input logic narrow);
    realtime first;
    realtime period;
    @(posedge clk_core_mux);
    first = $realtime;
    @(posedge clk_core_mux);
    period = $realtime - first;
    if (period < (narrow ? PERIOD_B : PERIOD_A) - 0.1 || period > (narrow ? PERIOD_B : PERIOD_A) + 0.1) begin
      errors++;
      $display("ERROR: core period %0.2f ps in %s mode at %0.2f ps", period, narrow ? "narrow" : "wide",
               $realtime);
    end
  endtask

  task automatic wait_release(input realtime limit);
    realtime start;
    start = $realtime;
    while (core_rst !== 1'b0) begin
      #100;
      if ($realtime - start > limit) begin
        errors++;
        $display("ERROR: core_rst not released within %0.0f ps", limit);
        break;
      end
    end
  endtask

  int to_narrow = 0;
  int to_wide = 0;
  int same_rate = 0;
  int obs_resets = 0;

  initial begin
    #20000;
    if (core_rst !== 1'b1 || core_por_rst !== 1'b1) begin
      errors++;
      $display("ERROR: core resets not asserted during rst_obs_n");
    end
    monitor_on = 1'b1;
    rst_obs_n = 1'b1;
    wait_release(40000);
    if (core_rate !== 1'b0 || core_por_rst !== 1'b0) begin
      errors++;
      $display("ERROR: not in wide mode with core_por_rst released after rst_obs_n");
    end
    check_period(1'b0);

    for (int i = 0; i < switches; i++) begin
      logic rate;
      logic old_rate;
      rate = 1'($urandom_range(0, 1));
      old_rate = core_rate;
      repeat ($urandom_range(1, 20)) @(posedge clk_core_mux);

      if (i % 10 == 9) begin
        // rst_obs_n alone, which must assert both core resets at once and return to wide
        #($urandom_range(0, 1500));
        rst_obs_n = 1'b0;
        #1;
        if (core_rst !== 1'b1 || core_por_rst !== 1'b1) begin
          errors++;
          $display("ERROR: core resets not asserted at once by rst_obs_n at %0.2f ps", $realtime);
        end
        #20000;
        rst_obs_n = 1'b1;
        wait_release(40000);
        if (core_rate !== 1'b0) begin
          errors++;
          $display("ERROR: rst_obs_n did not return to wide");
        end
        check_period(1'b0);
        obs_resets++;
        continue;
      end

      switch_rate <= rate;
      request <= 1'b1;
      @(posedge clk_core_mux);
      request <= 1'b0;
      fork
        begin
          wait (core_rst === 1'b1);
        end
        begin
          #10000;
        end
      join_any
      disable fork;
      if (core_rst !== 1'b1) begin
        errors++;
        $display("ERROR: switch %0d did not assert core_rst", i);
      end
      release_edges = -1;
      wait_release(60000);
      if (core_rate !== rate) begin
        errors++;
        $display("ERROR: switch %0d: core_rate %b, requested %b", i, core_rate, rate);
      end
      if (release_edges != 2) begin
        errors++;
        $display("ERROR: switch %0d: core_rst released %0d core edges after the restart", i, release_edges + 1);
      end
      if (core_por_rst !== 1'b0) begin
        errors++;
        $display("ERROR: core_por_rst asserted by a rate switch");
      end
      check_period(rate);
      if (rate == old_rate) begin
        same_rate++;
      end else if (rate) begin
        to_narrow++;
      end else begin
        to_wide++;
      end
    end

    $display("offset %0.2f ps: %0d to narrow, %0d to wide, %0d to the same rate, %0d rst_obs_n, %0d pulses, shortest %0.2f ps",
             offset_b, to_narrow, to_wide, same_rate, obs_resets, pulses, shortest);
    if (to_narrow < 5 || to_wide < 5 || same_rate < 2) begin
      errors++;
      $display("ERROR: too few switches of each kind");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
