// Rate control: the core clock mux, the rate select and the restart of the core domain.
// The select and the switch sequencer run on clk_obs_a and only rst_obs_n clears them. A rising
// switch_req asserts the restart, which holds the core domain in reset, and moves the select to
// switch_rate. Once the new source is seen running the sequencer waits a fixed count and releases
// the restart, and core_rst follows three core edges later.

module oeq_rate_ctrl (
  input  logic clk_obs_a,
  input  logic clk_obs_b,
  input  logic rst_obs_n,

  input  logic clk_core,
  output logic clk_core_mux,
  output logic core_rst,
  output logic core_por_rst,
  output logic core_rate,

  input  logic switch_req,
  input  logic switch_rate
);

  // Converter side reset
  logic rst_a;

  oeq_reset_sync u_rst_sync_a (
    .clk   (clk_obs_a),
    .rst_n (rst_obs_n),
    .rst   (rst_a)
  );

  // Clock mux
  logic rate_select;
  logic enable_a;
  logic enable_b;

  oeq_clock_mux u_core_mux (
    .clk_a    (clk_obs_a),
    .clk_b    (clk_obs_b),
    .select   (rate_select),
    .clk_out  (clk_core_mux),
    .enable_a (enable_a),
    .enable_b (enable_b)
  );

  // Both gates open at once would merge the two clocks. The enables have no reset, so this holds
  // once they have settled during rst_obs_n. The pin is checked too, because from a random start
  // rst_a is only valid after its first clock edge.
  always @(posedge clk_obs_a) begin
    if (rst_obs_n && !rst_a) begin
      assert (!(enable_a && enable_b));
    end
  end

  always @(posedge clk_obs_b) begin
    if (rst_obs_n && !rst_a) begin
      assert (!(enable_a && enable_b));
    end
  end

  // Switch request and obs_b enable into clk_obs_a
  logic switch_req_a;
  logic enable_b_seen;

  oeq_sync u_sync_switch (
    .clk (clk_obs_a),
    .d   (switch_req),
    .q   (switch_req_a)
  );

  oeq_sync u_sync_enable_b (
    .clk (clk_obs_a),
    .d   (enable_b),
    .q   (enable_b_seen)
  );

  // Switch sequencer. The restart is set out of reset, so that core_rst also waits for the mux to
  // settle on obs_a after rst_obs_n. switch_rate is held with switch_req, so it is taken without a
  // synchronizer at the synchronized rising edge, and it reaches the select one cycle after the
  // restart so that core_rate moves only while core_rst is asserted.
  localparam logic [2:0] SETTLE_LAST = 3'd7;

  logic       restart;
  logic       switch_seen;
  logic       rate_pending;
  logic       rate_request;
  logic       source_on;
  logic [2:0] settle_count;

  assign source_on = rate_select ? enable_b_seen : enable_a;

  always_ff @(posedge clk_obs_a) begin
    if (rst_a) begin
      rate_select  <= 1'b0;
      restart      <= 1'b1;
      switch_seen  <= 1'b0;
      rate_pending <= 1'b0;
      rate_request <= 1'b0;
      settle_count <= '0;
    end else begin
      switch_seen <= switch_req_a;
      if (restart) begin
        if (rate_pending) begin
          rate_select  <= rate_request;
          rate_pending <= 1'b0;
        end else if (!source_on) begin
          settle_count <= '0;
        end else if (settle_count == SETTLE_LAST) begin
          restart <= 1'b0;
        end else begin
          settle_count <= settle_count + 3'd1;
        end
      end else if (switch_req_a && !switch_seen) begin
        restart      <= 1'b1;
        rate_pending <= 1'b1;
        rate_request <= switch_rate;
        settle_count <= '0;
      end
    end
  end

  assign core_rate = rate_select;

  // Core resets
  logic core_rst_n;

  assign core_rst_n = rst_obs_n && !restart;

  oeq_reset_sync u_rst_sync_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  oeq_reset_sync u_rst_sync_por (
    .clk   (clk_core),
    .rst_n (rst_obs_n),
    .rst   (core_por_rst)
  );

endmodule
