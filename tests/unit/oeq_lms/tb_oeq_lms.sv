// Unit test of oeq_lms: residuals, coefficient updates, engine states and the command port,
// against a word-by-word model of the interface formulas

module tb_oeq_lms;

  parameter int TAPS = 3;

  localparam int WORDS = 1 << 16;

  // Engine state codes
  localparam int IDLE    = 0;
  localparam int INIT    = 1;
  localparam int START   = 2;
  localparam int ADAPT   = 3;
  localparam int FROZEN  = 4;
  localparam int DRAINED = 5;

  logic                clk;
  logic                rst;
  logic                por_rst;
  logic                core_rate;
  logic                cfg_enable;
  logic [2:0]          cfg_channel;
  logic                cfg_adapt;
  logic [7:0]          cfg_settle;
  logic [31:0]         cfg_step;
  logic [127:0]        cfg_offset;
  logic                cmd_valid;
  logic                cmd_ready;
  logic [1:0]          cmd_op;
  logic [4:0]          cmd_slot;
  logic [35:0]         cmd_wdata;
  logic                cmd_done;
  logic [1:0]          cmd_status;
  logic [35:0]         cmd_rdata;
  logic [2:0]          engine_state;
  logic                engine_slip;
  logic                store_ready;
  logic [2:0]          active_channel;
  logic [6:0]          snap_base;
  logic [7:0]          align_offset;
  logic [2:0]          align_channel;
  logic                align_snap;
  logic [119:0]        window;
  logic                offset_parity;
  logic [47:0]         obs_aligned;
  logic                obs_aligned_valid;
  logic [6:0]          word_base;
  logic                slip;
  logic                fir_enable;
  logic [TAPS*28-1:0]  coef;
  logic [127:0]        fir_out;
  logic [63:0]         res_data;
  logic                res_valid;
  logic                cap_valid;
  logic [47:0]         cap_obs;
  logic [63:0]         cap_res;

  oeq_lms #(.TAPS(TAPS)) dut (
    .clk               (clk),
    .rst               (rst),
    .por_rst           (por_rst),
    .scan_en           (1'b0),
    .core_rate         (core_rate),
    .cfg_enable        (cfg_enable),
    .cfg_channel       (cfg_channel),
    .cfg_adapt         (cfg_adapt),
    .cfg_settle        (cfg_settle),
    .cfg_step          (cfg_step),
    .cfg_offset        (cfg_offset),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_slot          (cmd_slot),
    .cmd_wdata         (cmd_wdata),
    .cmd_done          (cmd_done),
    .cmd_status        (cmd_status),
    .cmd_rdata         (cmd_rdata),
    .engine_state      (engine_state),
    .engine_slip       (engine_slip),
    .store_ready       (store_ready),
    .active_channel    (active_channel),
    .snap_base         (snap_base),
    .align_offset      (align_offset),
    .align_channel     (align_channel),
    .align_snap        (align_snap),
    .window            (window),
    .obs_aligned       (obs_aligned),
    .obs_aligned_valid (obs_aligned_valid),
    .word_base         (word_base),
    .slip              (slip),
    .fir_enable        (fir_enable),
    .coef              (coef),
    .fir_out           (fir_out),
    .res_data          (res_data),
    .res_valid         (res_valid),
    .cap_valid         (cap_valid),
    .cap_obs           (cap_obs),
    .cap_res           (cap_res)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int edge_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("edge %0d: %s", edge_count, message);
    end
  endtask

  // Stimulus of each word n: samples x(2a - 4) to x(2a + 1) with x(s) at index s - (2a - 4) and the
  // offset parity, from which the window registered at n-1 is built, observation and FIR sums (at n+1)
  logic [143:0] word_samples [WORDS];
  logic         word_parity  [WORDS];
  logic [47:0]  word_obs    [WORDS];
  logic         word_valid  [WORDS];
  logic [127:0] word_fir    [WORDS];

  // 0 random, 1 residuals and samples positive, 2 residuals negative and samples positive
  int stimulus = 0;

  function automatic logic [31:0] random_sum();
    case ($urandom_range(3))
      0: return 32'($signed($urandom_range(1 << 21)) - (1 << 20));
      1: return 32'($signed($urandom_range(1 << 28)) - (1 << 27));
      2: return $urandom_range(1) ? 32'h07ff_ffff : 32'hf800_0000;
      default: return 32'($signed($urandom_range(1 << 16)) - (1 << 15));
    endcase
  endfunction

  task automatic make_word(input int n);
    for (int j = 0; j < 12; j++) begin
      word_samples[n][12*j +: 12] = (stimulus == 0) ? 12'($urandom) : 12'(1024 + $urandom_range(1023));
    end
    for (int j = 0; j < 4; j++) begin
      case (stimulus)
        0: word_obs[n][12*j +: 12] = ($urandom_range(7) == 0) ? 12'h800 : 12'($urandom);
        1: word_obs[n][12*j +: 12] = 12'h7ff;
        default: word_obs[n][12*j +: 12] = 12'h800;
      endcase
      word_fir[n][32*j +: 32] = (stimulus == 0) ? random_sum() : 32'd0;
    end
    word_valid[n] = (stimulus != 0) || ($urandom_range(9) != 0);
    word_parity[n] = offset_parity;
  endtask

  // Model of the interface: r = sat16(16 o - floor(y / 256))
  function automatic logic [15:0] residual_model(input logic [11:0] observed, input logic [31:0] filtered);
    longint o;
    longint y;
    longint floor_y;
    longint r;

    o = longint'($signed(observed));
    y = longint'($signed(filtered));
    floor_y = (y >= 0) ? (y / 256) : -((-y + 255) / 256);
    r = 16 * o - floor_y;
    if (r > 32767) begin
      r = 32767;
    end
    if (r < -32768) begin
      r = -32768;
    end
    return 16'(r);
  endfunction

  function automatic logic [63:0] residual_word(input int n);
    logic [63:0] result;

    for (int j = 0; j < 4; j++) begin
      result[16*j +: 16] = residual_model(word_obs[n][12*j +: 12], word_fir[n][32*j +: 32]);
    end
    return result;
  endfunction

  // The engine state in the cycle after each edge, and the inputs that the DUT took at each edge
  int         state_history [WORDS];
  logic       adapt_seen    [WORDS];
  logic [3:0] step_seen     [WORDS];

  // Model accumulators, the store and the parity the window was made with
  longint model_acc_i [TAPS];
  longint model_acc_q [TAPS];
  logic [35:0] store_model [32];
  int   save_at = -1;
  int   save_channel;
  int   settle_expected = -1;
  int   snap_word = -1;
  logic snap_waiting = 1'b0;
  int   updates = 0;
  int   presented = 0;
  int   saturations = 0;

  function automatic longint saturate18(input longint value);
    if (value > 131071) begin
      saturations++;
      return 131071;
    end
    if (value < -131072) begin
      saturations++;
      return -131072;
    end
    return value;
  endfunction

  // G = sum over h of (s_I x_I + s_Q x_Q) + j (s_Q x_I - s_I x_Q), x = x(2a + h - p - k)
  task automatic apply_update(input int n, input int step);
    logic [63:0] r;

    r = residual_word(n);
    for (int k = 0; k < TAPS; k++) begin
      longint gradient_i;
      longint gradient_q;

      gradient_i = 0;
      gradient_q = 0;
      for (int h = 0; h < 2; h++) begin
        int j;
        longint x_i;
        longint x_q;
        longint s_i;
        longint s_q;

        j = 4 + h - int'(word_parity[n]) - k;
        x_i = longint'($signed(word_samples[n][24*j +: 12]));
        x_q = longint'($signed(word_samples[n][24*j+12 +: 12]));
        s_i = r[32*h+15] ? -1 : 1;
        s_q = r[32*h+31] ? -1 : 1;
        gradient_i += s_i * x_i + s_q * x_q;
        gradient_q += s_q * x_i - s_i * x_q;
      end
      model_acc_i[k] = saturate18(model_acc_i[k] + (gradient_i >>> step));
      model_acc_q[k] = saturate18(model_acc_q[k] + (gradient_q >>> step));
    end
    updates++;
  endtask

  // Drive the inputs that come from registers of other units, just after each edge
  task automatic drive_stream();
    int n;

    n = edge_count + 1;
    make_word(n);

    // Window sample m = x(2a - 3 - p + m)
    for (int m = 0; m < 5; m++) begin
      window[24*m +: 24] = word_samples[n][24*(m + 1 - int'(word_parity[n])) +: 24];
    end
    n = edge_count - 1;
    if (n >= 0) begin
      obs_aligned = word_obs[n];
      obs_aligned_valid = word_valid[n];
      fir_out = word_fir[n];
      word_base = 7'(n);
    end
  endtask

  // Checks after edge e
  task automatic check_edge();
    int e;
    int n;
    logic expect_valid;
    logic [63:0] expect_data;

    e = edge_count;
    record_edge();

    // O: word e-3 was presented if the engine adapted or was frozen before edge e-1
    n = e - 3;
    if (n >= 0) begin
      expect_valid = word_valid[n] && (state_history[e-2] == ADAPT || state_history[e-2] == FROZEN);
      expect_data = expect_valid ? residual_word(n) : 64'd0;
      checks++;
      if (res_valid !== expect_valid || res_data !== expect_data) begin
        fail($sformatf("word %0d residual %h/%b, expected %h/%b", n, res_data, res_valid, expect_data, expect_valid));
      end
      if (cap_valid !== res_valid || cap_res !== res_data || (res_valid && cap_obs !== word_obs[n])) begin
        fail("capture copy differs from the residual port");
      end
      if (expect_valid) begin
        presented++;
        if (snap_waiting) begin
          snap_word = n;
          snap_waiting = 1'b0;
        end
      end
    end

    // U: word e-4 lands at edge e if it was presented while adapting with adapt set. Its E register
    // took the engine state and CONTROL.adapt at edge e-2, and the step was registered at edge e-1.
    n = e - 4;
    if (n >= 0 && word_valid[n] && state_history[e-3] == ADAPT && adapt_seen[e-2]) begin
      apply_update(n, int'(step_seen[e-1]));
    end

    // Saves: three edges after the engine leaves adapt or frozen, every update has landed
    if (e >= 1 && (state_history[e-1] == ADAPT || state_history[e-1] == FROZEN)
        && !(state_history[e] == ADAPT || state_history[e] == FROZEN)) begin
      save_at = e + 3;
      save_channel = int'(active_channel);
    end
    if (e == save_at) begin
      for (int k = 0; k < TAPS; k++) begin
        store_model[4*save_channel+k] = {18'(model_acc_q[k]), 18'(model_acc_i[k])};
      end
    end

    // Loads: adaptation starts from the store
    if (e >= 1 && state_history[e] == ADAPT && state_history[e-1] == START) begin
      for (int k = 0; k < TAPS; k++) begin
        model_acc_i[k] = longint'($signed(store_model[4*int'(active_channel)+k][17:0]));
        model_acc_q[k] = longint'($signed(store_model[4*int'(active_channel)+k][35:18]));
      end
      if (settle_expected >= 0 && settle_expected != e) begin
        fail($sformatf("adaptation started at edge %0d, expected %0d", e, settle_expected));
      end
      settle_expected = -1;
    end

    // Coefficients seen by the FIR
    if (state_history[e] == ADAPT || state_history[e] == FROZEN) begin
      checks++;
      for (int k = 0; k < TAPS; k++) begin
        if (coef[28*k +: 14] !== 14'(model_acc_i[k] >>> 4) || coef[28*k+14 +: 14] !== 14'(model_acc_q[k] >>> 4)) begin
          fail($sformatf("tap %0d coefficient %h, expected I %0d Q %0d", k, coef[28*k +: 28], model_acc_i[k], model_acc_q[k]));
        end
      end
      if (!fir_enable) begin
        fail("FIR clock stopped while residuals flow");
      end
    end

    // Snap: offset of the channel at the current rate, settle of SETTLE + 8 cycles
    if (align_snap) begin
      logic [7:0] offset;

      offset = core_rate ? cfg_offset[16*int'(cfg_channel)+8 +: 8] : cfg_offset[16*int'(cfg_channel) +: 8];
      if (align_offset !== offset || align_channel !== cfg_channel) begin
        fail($sformatf("snap with offset %0d channel %0d, expected %0d %0d", align_offset, align_channel,
                       offset, cfg_channel));
      end
      settle_expected = e + int'(cfg_settle) + 8;
      snap_waiting = 1'b1;
    end
    if (snap_word >= 0 && !snap_waiting && snap_base !== 7'(snap_word) && state_history[e] == ADAPT) begin
      fail($sformatf("SNAP %0d, expected %0d", snap_base, 7'(snap_word)));
    end

    if (cmd_ready && (engine_state == INIT || !store_ready)) begin
      fail("command port ready while the store is initialized");
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Inputs change 3 time units after an edge and are read here at 2, so they are the values
  // that the DUT took at this edge
  task automatic record_edge();
    state_history[edge_count] = int'(engine_state);
    adapt_seen[edge_count] = cfg_adapt;
    step_seen[edge_count] = cfg_step[4*int'(active_channel) +: 4];
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #1;
      drive_stream();
      #1;
      if (!rst) begin
        check_edge();
      end else begin
        record_edge();
      end
    end
  end

  // Command port
  task automatic command(input logic [1:0] op, input int slot, input logic [35:0] data,
                         output logic [1:0] status, output logic [35:0] read_data);
    int waited;

    @(posedge clk);
    #3;
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_slot = 5'(slot);
    cmd_wdata = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!cmd_ready && waited < 2000);
    #3;
    cmd_valid = 1'b0;
    waited = 0;
    while (!cmd_done && waited < 2000) begin
      @(posedge clk);
      #3;
      waited++;
    end
    if (!cmd_done) begin
      fail($sformatf("command %0d got no answer", op));
    end
    status = cmd_status;
    read_data = cmd_rdata;
  endtask

  task automatic coef_write(input int slot, input logic [35:0] data, input logic [1:0] expect_status);
    logic [1:0] status;
    logic [35:0] unused;

    command(2'd0, slot, data, status, unused);
    checks++;
    if (status !== expect_status) begin
      fail($sformatf("COEF_WRITE slot %0d status %0d, expected %0d", slot, status, expect_status));
    end
    if (status == 2'd0) begin
      store_model[slot] = data;
    end
  endtask

  task automatic coef_read(input int slot);
    logic [1:0] status;
    logic [35:0] data;

    command(2'd1, slot, 36'd0, status, data);
    checks++;
    if (status !== 2'd0 || data !== store_model[slot]) begin
      fail($sformatf("COEF_READ slot %0d gave %h status %0d, expected %h", slot, data, status, store_model[slot]));
    end
  endtask

  task automatic simple_command(input logic [1:0] op);
    logic [1:0] status;
    logic [35:0] unused;

    command(op, 0, 36'd0, status, unused);
    checks++;
    if (status !== 2'd0) begin
      fail($sformatf("command %0d status %0d", op, status));
    end
  endtask

  task automatic wait_state(input int code, input int limit);
    int waited;

    waited = 0;
    while (int'(engine_state) != code && waited < limit) begin
      @(posedge clk);
      #3;
      waited++;
    end
    checks++;
    if (int'(engine_state) != code) begin
      fail($sformatf("engine state %0d, expected %0d", engine_state, code));
    end
  endtask

  // Inputs change 3 time units after an edge, never at the edge itself
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
    #3;
  endtask

  task automatic read_channel(input int channel);
    for (int k = 0; k < 4; k++) begin
      coef_read(4 * channel + k);
    end
  endtask

  task automatic core_reset(input logic power_on);
    @(posedge clk);
    #3;
    rst = 1'b1;
    por_rst = power_on;
    cfg_enable = 1'b0;
    repeat (5) @(posedge clk);
    #3;
    rst = 1'b0;
    por_rst = 1'b0;
    if (power_on) begin
      for (int slot = 0; slot < 32; slot++) begin
        store_model[slot] = '0;
      end
    end
  endtask

  initial begin
    logic [35:0] value;

    rst = 1'b1;
    por_rst = 1'b1;
    core_rate = 1'b0;
    cfg_enable = 1'b0;
    cfg_channel = 3'd0;
    cfg_adapt = 1'b0;
    cfg_settle = 8'd16;
    cfg_step = 32'h8888_8888;
    cfg_offset = {8{16'h0808}};
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_slot = '0;
    cmd_wdata = '0;
    offset_parity = 1'b0;
    slip = 1'b0;
    obs_aligned = '0;
    obs_aligned_valid = 1'b0;
    fir_out = '0;
    word_base = '0;
    for (int slot = 0; slot < 32; slot++) begin
      store_model[slot] = '0;
    end
    for (int k = 0; k < TAPS; k++) begin
      model_acc_i[k] = 0;
      model_acc_q[k] = 0;
    end

    wait_cycles(5);
    rst = 1'b0;
    por_rst = 1'b0;

    // Store initialization after power-on reset
    #20;
    if (int'(engine_state) != INIT || store_ready || cmd_ready) begin
      fail("no store initialization after power-on reset");
    end
    wait_state(IDLE, 100);
    read_channel(2);

    // Preset a set, then adapt channel 2 with random data
    for (int k = 0; k < TAPS; k++) begin
      value = {18'($signed($urandom_range(60000)) - 30000), 18'($signed($urandom_range(60000)) - 30000)};
      coef_write(8 + k, value, 2'd0);
    end
    read_channel(2);
    cfg_offset[16*2 +: 16] = 16'h3125;
    cfg_step[4*2 +: 4] = 4'd3;
    cfg_adapt = 1'b1;
    cfg_channel = 3'd2;
    cfg_enable = 1'b1;
    wait_state(ADAPT, 200);
    wait_cycles(400);

    // Requests that meet the active channel
    coef_write(9, 36'h123456789, 2'd1);
    coef_read(9);
    coef_write(13, 36'h0_1234_5678, 2'd0);
    coef_read(13);

    // Adapt off, then a new step
    cfg_adapt = 1'b0;
    wait_cycles(100);
    cfg_step[4*2 +: 4] = 4'd0;
    wait_cycles(10);
    cfg_adapt = 1'b1;
    wait_cycles(300);

    // Switch to channel 5 at an odd offset in narrow mode, and check the saved set
    cfg_channel = 3'd5;
    offset_parity = 1'b1;
    cfg_settle = 8'd3;
    wait_state(START, 10);
    wait_state(ADAPT, 200);
    read_channel(2);
    wait_cycles(300);

    // Slip freezes, re-arm restarts from the live set
    slip = 1'b1;
    wait_state(FROZEN, 10);
    slip = 1'b0;
    if (!engine_slip) begin
      fail("slip not sticky");
    end
    wait_cycles(100);
    simple_command(2'd2);
    if (engine_slip) begin
      fail("slip kept after a re-arm");
    end
    wait_state(ADAPT, 200);
    wait_cycles(200);

    // Saturation both ways at step 0
    cfg_step[4*5 +: 4] = 4'd0;
    stimulus = 1;
    wait_cycles(200);
    stimulus = 2;
    wait_cycles(200);
    stimulus = 0;
    wait_cycles(100);

    // Disable, then drain, then a core restart keeps the store
    cfg_enable = 1'b0;
    wait_state(IDLE, 200);
    read_channel(5);
    cfg_enable = 1'b1;
    wait_state(ADAPT, 200);
    wait_cycles(200);
    simple_command(2'd3);
    wait_state(DRAINED, 1);
    wait_cycles(20);
    read_channel(5);
    simple_command(2'd3);
    core_reset(1'b0);
    #20;
    if (!store_ready || int'(engine_state) != IDLE) begin
      fail("core restart cleared the store");
    end
    read_channel(5);
    read_channel(2);
    core_rate = 1'b1;
    cfg_enable = 1'b1;
    wait_state(ADAPT, 200);
    wait_cycles(300);

    // Power-on reset zeroes the store
    core_reset(1'b1);
    wait_state(IDLE, 100);
    read_channel(5);

    wait_cycles(10);
    $display("oeq_lms TAPS=%0d: %0d checks, %0d residuals, %0d updates, %0d saturations, %0d errors",
             TAPS, checks, presented, updates, saturations, errors);
    if (errors != 0 || updates < 1000 || saturations == 0) begin
      $fatal(1, "oeq_lms unit test failed");
    end
    $display("%0d passed, 0 failed", checks);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "oeq_lms unit test timed out");
  end

endmodule
