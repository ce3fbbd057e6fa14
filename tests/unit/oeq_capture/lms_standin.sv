// Stand-in for the command port and status outputs of oeq_lms, for the oeq_capture unit test

module lms_standin (
  input  logic         clk,
  input  logic         rst,
  input  logic         por_rst,
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_channel,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [4:0]   cmd_slot,
  input  logic [35:0]  cmd_wdata,
  output logic         cmd_done,
  output logic [1:0]   cmd_status,
  output logic [35:0]  cmd_rdata,
  output logic [2:0]   engine_state,
  output logic         store_ready,
  output logic [2:0]   active_channel
);

  // Store and engine state
  logic [35:0] store [32];
  int          init_left;
  int          switch_left;
  int          busy_left;
  int          done_delay;
  logic        drained;
  logic        last_enable;
  logic [2:0]  last_channel;
  logic [1:0]  held_op;
  logic [4:0]  held_slot;
  logic [35:0] held_wdata;
  bit          executing;

  // Record of executed commands, read by the testbench
  int          writes_of [logic [35:0]];
  logic [1:0]  last_status;
  logic [35:0] last_rdata;
  int          commands = 0;
  int          stall_percent = 5;
  int          changed_at = 0;
  int          cycle = 0;

  assign cmd_ready = init_left == 0 && switch_left == 0 && busy_left == 0 && !executing;
  assign store_ready = init_left == 0;

  always_comb begin
    if (init_left != 0) begin
      engine_state = 3'd1;
    end else if (drained) begin
      engine_state = 3'd5;
    end else if (!cfg_enable) begin
      engine_state = 3'd0;
    end else if (switch_left != 0) begin
      engine_state = 3'd2;
    end else begin
      engine_state = 3'd3;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cmd_done <= 1'b0;
    if (por_rst) begin
      init_left <= 40;
      for (int slot = 0; slot < 32; slot++) begin
        store[slot] <= 36'd0;
      end
    end else if (init_left != 0) begin
      init_left <= init_left - 1;
    end
    if (rst) begin
      switch_left <= 0;
      busy_left <= 0;
      drained <= 1'b0;
      executing <= 1'b0;
      last_enable <= 1'b0;
      last_channel <= 3'd0;
      active_channel <= 3'd0;
      changed_at <= cycle;
    end else begin
      // Save and load after a change of channel or enable
      if (cfg_enable != last_enable || cfg_channel != last_channel) begin
        last_enable <= cfg_enable;
        last_channel <= cfg_channel;
        active_channel <= cfg_channel;
        switch_left <= 12;
        changed_at <= cycle;
      end else if (switch_left != 0) begin
        switch_left <= switch_left - 1;
        changed_at <= cycle;
      end
      if (busy_left != 0) begin
        busy_left <= busy_left - 1;
      end else if ($urandom_range(99) < stall_percent) begin
        busy_left <= $urandom_range(1, 6);
      end

      // Command execution
      if (cmd_valid && cmd_ready) begin
        held_op <= cmd_op;
        held_slot <= cmd_slot;
        held_wdata <= cmd_wdata;
        executing <= 1'b1;
        done_delay <= cmd_op == 2'd3 ? 10 : $urandom_range(1, 5);
      end else if (executing && done_delay > 1) begin
        done_delay <= done_delay - 1;
      end else if (executing) begin
        executing <= 1'b0;
        cmd_done <= 1'b1;
        commands <= commands + 1;
        cmd_status <= 2'd0;
        cmd_rdata <= 36'd0;
        last_status <= 2'd0;
        case (held_op)
          2'd0: begin
            if (cfg_enable && held_slot[4:2] == active_channel && engine_state inside {3'd2, 3'd3, 3'd4}) begin
              cmd_status <= 2'd1;
              last_status <= 2'd1;
            end else begin
              store[held_slot] <= held_wdata;
              writes_of[held_wdata] = writes_of.exists(held_wdata) ? writes_of[held_wdata] + 1 : 1;
            end
          end
          2'd1: begin
            cmd_rdata <= store[held_slot];
            last_rdata <= store[held_slot];
          end
          2'd3: begin
            drained <= 1'b1;
            changed_at <= cycle;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Command port rules
  logic        was_waiting;
  logic [42:0] waiting_fields;

  always @(posedge clk) begin
    if (!rst && was_waiting && cmd_valid) begin
      assert ({cmd_op, cmd_slot, cmd_wdata} == waiting_fields)
        else $error("command fields changed while waiting for cmd_ready");
    end
    was_waiting <= cmd_valid && !cmd_ready;
    waiting_fields <= {cmd_op, cmd_slot, cmd_wdata};
    if (!rst && !por_rst) begin
      assert (!(cmd_valid && executing)) else $error("command issued before the previous cmd_done");
    end
  end

endmodule
