// Sign-error LMS engine. Each word's FIR sums meet the aligned observation in the error stage
// (E), the residual goes out one cycle later (O), and the residual signs times the delayed window
// give each tap's gradient (G), which the update stage (U) shifts by the channel's step and adds to
// the 18-bit accumulators that feed the FIR, six cycles around the loop. The engine state machine
// zeroes the coefficient store after power-on reset, saves and loads the active channel's set around
// every channel switch, snaps the read pointer, and serves the command port from the packet side.

module oeq_lms #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 por_rst,
  input  logic                 scan_en,
  input  logic                 core_rate,

  input  logic                 cfg_enable,
  input  logic [2:0]           cfg_channel,
  input  logic                 cfg_adapt,
  input  logic [7:0]           cfg_settle,
  input  logic [31:0]          cfg_step,
  input  logic [127:0]         cfg_offset,

  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [1:0]           cmd_op,
  input  logic [4:0]           cmd_slot,
  input  logic [35:0]          cmd_wdata,
  output logic                 cmd_done,
  output logic [1:0]           cmd_status,
  output logic [35:0]          cmd_rdata,

  output logic [2:0]           engine_state,
  output logic                 engine_slip,
  output logic                 store_ready,
  output logic [2:0]           active_channel,
  output logic [6:0]           snap_base,

  output logic [7:0]           align_offset,
  output logic [2:0]           align_channel,
  output logic                 align_snap,
  // Window samples below 4 - TAPS are left unused at fewer than four taps
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [119:0]         window,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0]          obs_aligned,
  input  logic                 obs_aligned_valid,
  input  logic [6:0]           word_base,
  input  logic                 slip,

  output logic                 fir_enable,
  output logic [TAPS*28-1:0]   coef,
  input  logic [4*32-1:0]      fir_out,

  output logic [63:0]          res_data,
  output logic                 res_valid,
  output logic                 cap_valid,
  output logic [47:0]          cap_obs,
  output logic [63:0]          cap_res
);

  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_INIT,
    ENGINE_FLUSH,
    ENGINE_SAVE,
    ENGINE_LOAD,
    ENGINE_SETTLE,
    ENGINE_ADAPT,
    ENGINE_FROZEN,
    ENGINE_DRAINED
  } engine_t;

  localparam logic [1:0] OP_COEF_WRITE = 2'd0;
  localparam logic [1:0] OP_COEF_READ  = 2'd1;
  localparam logic [1:0] OP_REARM      = 2'd2;
  localparam logic [1:0] OP_DRAIN      = 2'd3;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;

  localparam logic [8:0] SETTLE_EXTRA = 9'd8;

  engine_t     state;
  logic [8:0]  count;
  logic        draining;
  logic        snapped;
  logic        cmd_busy;

  // Coefficient accumulators, on the update clock
  logic [17:0] acc_i [TAPS];
  logic [17:0] acc_q [TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_coef
    assign coef[28*tap +: 14]    = acc_i[tap][17:4];
    assign coef[28*tap+14 +: 14] = acc_q[tap][17:4];
  end

  // Coefficient store
  logic        ram_ce;
  logic        ram_we;
  logic [4:0]  ram_addr;
  logic [35:0] ram_wdata;
  logic [35:0] ram_rdata;
  logic        ram_load;
  logic [1:0]  ram_tap;

  oeq_coef_store u_coef_ram (
    .clk          (clk),
    .chip_enable  (ram_ce),
    .write_enable (ram_we),
    .addr         (ram_addr),
    .write_data   (ram_wdata),
    .read_data    (ram_rdata)
  );

  // Read data is valid in the cycle after the macro takes the address
  logic        read_valid_load;
  logic        read_valid_command;
  logic [1:0]  read_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_load    <= 1'b0;
      read_valid_command <= 1'b0;
      read_tap           <= '0;
    end else begin
      read_valid_load    <= ram_ce && !ram_we && ram_load;
      read_valid_command <= ram_ce && !ram_we && !ram_load;
      read_tap           <= ram_tap;
    end
  end

  // Word of the tap being saved
  logic [35:0] save_word;

  always_comb begin
    save_word = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (count[1:0] == 2'(tap)) begin
        save_word = {acc_q[tap], acc_i[tap]};
      end
    end
  end

  // Engine conditions
  logic channel_active;
  logic channel_change;
  logic slot_active;
  logic cmd_accept;

  assign channel_active = (state == ENGINE_SETTLE) || (state == ENGINE_ADAPT) || (state == ENGINE_FROZEN);
  assign channel_change = !cfg_enable || (cfg_channel != active_channel);
  assign slot_active    = channel_active && (cmd_slot[4:2] == active_channel);
  assign cmd_accept     = cmd_valid && cmd_ready;

  assign cmd_ready = ((state == ENGINE_IDLE) && store_ready || channel_active || (state == ENGINE_DRAINED))
                     && !cmd_busy && !cmd_done;

  // Engine and command port
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= ENGINE_IDLE;
      count          <= '0;
      draining       <= 1'b0;
      snapped        <= 1'b0;
      engine_slip    <= 1'b0;
      active_channel <= '0;
      align_offset   <= '0;
      align_snap     <= 1'b0;
      cmd_busy       <= 1'b0;
      cmd_done       <= 1'b0;
      cmd_status     <= STATUS_DONE;
      cmd_rdata      <= '0;
      ram_ce         <= 1'b0;
      ram_we         <= 1'b0;
      ram_addr       <= '0;
      ram_wdata      <= '0;
      ram_load       <= 1'b0;
      ram_tap        <= '0;
    end else begin
      ram_ce     <= 1'b0;
      ram_we     <= 1'b0;
      ram_load   <= 1'b0;
      align_snap <= 1'b0;
      cmd_done   <= 1'b0;

      if (read_valid_command) begin
        cmd_rdata  <= ram_rdata;
        cmd_status <= STATUS_DONE;
        cmd_done   <= 1'b1;
        cmd_busy   <= 1'b0;
      end

      case (state)
        ENGINE_IDLE: begin
          if (!store_ready) begin
            state <= ENGINE_INIT;
            count <= '0;
          end else if (!cmd_accept && !cmd_busy && cfg_enable) begin
            state          <= ENGINE_LOAD;
            count          <= '0;
            active_channel <= cfg_channel;
          end
        end

        ENGINE_INIT: begin
          ram_ce    <= 1'b1;
          ram_we    <= 1'b1;
          ram_addr  <= count[4:0];
          ram_wdata <= '0;
          count     <= count + 9'd1;
          if (count == 9'd31) begin
            state <= ENGINE_IDLE;
          end
        end

        // Two cycles for the updates of the last residuals presented to land
        ENGINE_FLUSH: begin
          count <= count + 9'd1;
          if (count == 9'd1) begin
            state <= ENGINE_SAVE;
            count <= '0;
          end
        end

        ENGINE_SAVE: begin
          ram_ce    <= 1'b1;
          ram_we    <= 1'b1;
          ram_addr  <= {active_channel, count[1:0]};
          ram_wdata <= save_word;
          count     <= count + 9'd1;
          if (count == 9'(TAPS - 1)) begin
            count <= '0;
            if (draining) begin
              state      <= ENGINE_DRAINED;
              cmd_status <= STATUS_DONE;
              cmd_done   <= 1'b1;
              cmd_busy   <= 1'b0;
            end else if (cfg_enable) begin
              state          <= ENGINE_LOAD;
              active_channel <= cfg_channel;
            end else begin
              state <= ENGINE_IDLE;
            end
          end
        end

        // Issue one read per tap, then wait for the last word to reach its accumulator
        ENGINE_LOAD: begin
          if (count < 9'(TAPS)) begin
            ram_ce   <= 1'b1;
            ram_addr <= {active_channel, count[1:0]};
            ram_load <= 1'b1;
            ram_tap  <= count[1:0];
          end
          count <= count + 9'd1;
          if (count == 9'(TAPS + 1)) begin
            state        <= ENGINE_SETTLE;
            count        <= {1'b0, cfg_settle} + SETTLE_EXTRA - 9'd1;
            align_offset <= core_rate ? cfg_offset[16*active_channel+8 +: 8] : cfg_offset[16*active_channel +: 8];
            if (!snapped) begin
              align_snap <= 1'b1;
              snapped    <= 1'b1;
            end
          end
        end

        ENGINE_SETTLE: begin
          count <= count - 9'd1;
          if (count == '0) begin
            state <= ENGINE_ADAPT;
          end
          if (!cmd_accept && !cmd_busy && channel_change) begin
            state <= ENGINE_FLUSH;
            count <= '0;
          end
        end

        ENGINE_ADAPT: begin
          if (slip) begin
            state       <= ENGINE_FROZEN;
            engine_slip <= 1'b1;
          end
          if (!cmd_accept && !cmd_busy && channel_change) begin
            state <= ENGINE_FLUSH;
            count <= '0;
          end
        end

        ENGINE_FROZEN: begin
          if (!cmd_accept && !cmd_busy && channel_change) begin
            state <= ENGINE_FLUSH;
            count <= '0;
          end
        end

        default: begin
        end
      endcase

      // Commands, taken only in the states that leave the store free
      if (cmd_accept) begin
        case (cmd_op)
          OP_COEF_WRITE: begin
            cmd_done <= 1'b1;
            if (slot_active) begin
              cmd_status <= STATUS_BUSY;
            end else begin
              cmd_status <= STATUS_DONE;
              ram_ce     <= 1'b1;
              ram_we     <= 1'b1;
              ram_addr   <= cmd_slot;
              ram_wdata  <= cmd_wdata;
            end
          end

          OP_COEF_READ: begin
            cmd_busy <= 1'b1;
            ram_ce   <= 1'b1;
            ram_addr <= cmd_slot;
          end

          // A re-arm saves the live set and loads it back, so that only the snap and settle are new
          OP_REARM: begin
            cmd_done    <= 1'b1;
            cmd_status  <= STATUS_DONE;
            engine_slip <= 1'b0;
            snapped     <= 1'b0;
            if (channel_active) begin
              state <= ENGINE_FLUSH;
              count <= '0;
            end
          end

          OP_DRAIN: begin
            cmd_status <= STATUS_DONE;
            if (channel_active) begin
              state    <= ENGINE_FLUSH;
              count    <= '0;
              draining <= 1'b1;
              cmd_busy <= 1'b1;
            end else begin
              state    <= ENGINE_DRAINED;
              cmd_done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Store initialized, cleared only by power-on reset
  always_ff @(posedge clk) begin
    if (por_rst) begin
      store_ready <= 1'b0;
    end else if ((state == ENGINE_INIT) && (count == 9'd31)) begin
      store_ready <= 1'b1;
    end
  end

  always_comb begin
    case (state)
      ENGINE_IDLE:    engine_state = store_ready ? 3'd0 : 3'd1;
      ENGINE_INIT:    engine_state = 3'd1;
      ENGINE_FLUSH:   engine_state = draining ? 3'd5 : 3'd2;
      ENGINE_SAVE:    engine_state = draining ? 3'd5 : 3'd2;
      ENGINE_ADAPT:   engine_state = 3'd3;
      ENGINE_FROZEN:  engine_state = 3'd4;
      ENGINE_DRAINED: engine_state = 3'd5;
      default:        engine_state = 3'd2;
    endcase
  end

  assign align_channel = active_channel;

  // FIR clock runs while a channel is started, adapting or frozen
  always_ff @(posedge clk) begin
    if (rst) begin
      fir_enable <= 1'b0;
    end else begin
      fir_enable <= (state == ENGINE_LOAD) || channel_active;
    end
  end

  // E: residual per sample, r = sat16(16 o - floor(y / 256))
  logic [63:0] residual;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [11:0] observed;
        logic signed [31:0] filtered;
        logic signed [24:0] difference;

        observed = signed'(obs_aligned[24*h+12*part +: 12]);
        filtered = signed'(fir_out[64*h+32*part +: 32]);
        difference = (25'(observed) <<< 4) - 25'(filtered >>> 8);
        if (difference > 25'sd32767) begin
          residual[32*h+16*part +: 16] = 16'h7fff;
        end else if (difference < -25'sd32768) begin
          residual[32*h+16*part +: 16] = 16'h8000;
        end else begin
          residual[32*h+16*part +: 16] = difference[15:0];
        end
      end
    end
  end

  logic        residual_on;
  logic        e_valid;
  logic        e_update;
  logic [63:0] e_residual;
  logic [47:0] e_obs;
  logic [6:0]  e_word_base;

  assign residual_on = (state == ENGINE_ADAPT) || (state == ENGINE_FROZEN);

  // Residual signs, one copy per tap for the gradient
  logic [3:0] e_sign [TAPS];

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        e_sign[tap] <= '0;
      end
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        e_sign[tap] <= {residual[63], residual[47], residual[31], residual[15]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid     <= 1'b0;
      e_update    <= 1'b0;
      e_residual  <= '0;
      e_obs       <= '0;
      e_word_base <= '0;
    end else begin
      e_valid     <= obs_aligned_valid && residual_on;
      e_update    <= obs_aligned_valid && cfg_adapt && (state == ENGINE_ADAPT);
      e_residual  <= residual;
      e_obs       <= obs_aligned;
      e_word_base <= word_base;
    end
  end

  // O: residual port and capture copy
  logic snap_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid    <= 1'b0;
      res_data     <= '0;
      cap_obs      <= '0;
      snap_pending <= 1'b0;
      snap_base    <= '0;
    end else begin
      res_valid <= e_valid;
      res_data  <= e_valid ? e_residual : '0;
      cap_obs   <= e_obs;
      if (align_snap) begin
        snap_pending <= 1'b1;
      end else if (e_valid && snap_pending) begin
        snap_pending <= 1'b0;
        snap_base    <= e_word_base;
      end
    end
  end

  assign cap_valid = res_valid;
  assign cap_res   = res_data;

  // Step of the active channel, one copy per accumulator to split its fanout over the shifters
  logic [3:0] update_step [2*TAPS];

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int copy = 0; copy < 2 * TAPS; copy++) begin
        update_step[copy] <= '0;
      end
    end else begin
      for (int copy = 0; copy < 2 * TAPS; copy++) begin
        update_step[copy] <= cfg_step[4*active_channel +: 4];
      end
    end
  end

  // Update clock, open while a set is loaded or adapting and until the last update has landed
  logic update_clk;
  logic g_update;

  oeq_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (rst || (state == ENGINE_LOAD) || (state == ENGINE_SETTLE) || (state == ENGINE_ADAPT)
              || e_update || g_update),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  // G: gradient of each tap over both samples, from the residual signs and the window of the same
  // word. The delay line keeps only the TAPS + 1 newest samples, so that sample m serves tap k of
  // phase h where m = TAPS - 1 + h - k.
  logic [TAPS*24+23:0] window_used;
  logic [TAPS*24+23:0] window_delay [3];
  logic [14:0]         gradient_i [TAPS];
  logic [14:0]         gradient_q [TAPS];

  assign window_used = window[24*(4-TAPS) +: 24*(TAPS+1)];

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      gradient_i[tap] = '0;
      gradient_q[tap] = '0;
      for (int h = 0; h < 2; h++) begin
        logic        sign_i;
        logic        sign_q;
        logic [14:0] x_i;
        logic [14:0] x_q;

        x_i = 15'(signed'(window_delay[2][24*(TAPS-1+h-tap) +: 12]));
        x_q = 15'(signed'(window_delay[2][24*(TAPS-1+h-tap)+12 +: 12]));
        sign_i = e_sign[tap][2*h];
        sign_q = e_sign[tap][2*h+1];
        gradient_i[tap] = gradient_i[tap] + (sign_i ? -x_i : x_i) + (sign_q ? -x_q : x_q);
        gradient_q[tap] = gradient_q[tap] + (sign_q ? -x_i : x_i) - (sign_i ? -x_q : x_q);
      end
    end
  end

  logic [14:0] g_gradient_i [TAPS];
  logic [14:0] g_gradient_q [TAPS];

  // U: acc = sat18(acc + (G >>> step))
  function automatic logic [17:0] accumulate(input logic [17:0] acc, input logic [14:0] gradient,
                                             input logic [3:0] step);
    logic signed [18:0] sum;

    sum = 19'(signed'(acc)) + 19'(signed'(gradient) >>> step);
    if (sum > 19'sd131071) begin
      return 18'h1ffff;
    end else if (sum < -19'sd131072) begin
      return 18'h20000;
    end
    return sum[17:0];
  endfunction

  always_ff @(posedge update_clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++) begin
        window_delay[stage] <= '0;
      end
      g_update <= 1'b0;
      for (int tap = 0; tap < TAPS; tap++) begin
        g_gradient_i[tap] <= '0;
        g_gradient_q[tap] <= '0;
        acc_i[tap]        <= '0;
        acc_q[tap]        <= '0;
      end
    end else begin
      window_delay[0] <= window_used;
      window_delay[1] <= window_delay[0];
      window_delay[2] <= window_delay[1];
      g_update        <= e_update;
      for (int tap = 0; tap < TAPS; tap++) begin
        g_gradient_i[tap] <= gradient_i[tap];
        g_gradient_q[tap] <= gradient_q[tap];
        if (read_valid_load && (read_tap == 2'(tap))) begin
          acc_i[tap] <= ram_rdata[17:0];
          acc_q[tap] <= ram_rdata[35:18];
        end else if (g_update) begin
          acc_i[tap] <= accumulate(acc_i[tap], g_gradient_i[tap], update_step[2*tap]);
          acc_q[tap] <= accumulate(acc_q[tap], g_gradient_q[tap], update_step[2*tap+1]);
        end
      end
    end
  end

  // A loaded word and an update never meet, because no residual is presented while loading
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_valid_load && g_update));
    end
  end

endmodule
