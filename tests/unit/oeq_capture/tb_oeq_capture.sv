// oeq_capture unit test: packet port, captures, rate switch and resets, against a stand-in LMS

`timescale 1ps / 1ps

module tb_oeq_capture;

  // Settings
  realtime core_half = 452.1;
  realtime fab_half = 1000.0;
  realtime fab_phase = 137.0;
  int      iterations = 40;
  int      out_stall_percent = 30;
  int      in_gap_max = 3;
  int      errors = 0;
  bit      verbose = 1'b0;

  initial begin
    void'($value$plusargs("core_half_ps=%f", core_half));
    void'($value$plusargs("fab_phase_ps=%f", fab_phase));
    void'($value$plusargs("iterations=%d", iterations));
    void'($value$plusargs("out_stall=%d", out_stall_percent));
    verbose = $test$plusargs("verbose");
  end

  // Clocks
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  bit   core_running = 1'b1;

  initial begin
    forever begin
      #(core_half);
      clk_core = core_running ? !clk_core : 1'b0;
    end
  end

  initial begin
    #(fab_phase);
    forever #(fab_half) clk_fab = !clk_fab;
  end

  // Resets
  logic por_n = 1'b0;
  logic restart = 1'b0;
  logic rst_fab_n = 1'b0;
  logic core_rst;
  logic core_por_rst;

  oeq_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (por_n && !restart),
    .rst   (core_rst)
  );

  oeq_reset_sync u_por_reset (
    .clk   (clk_core),
    .rst_n (por_n),
    .rst   (core_por_rst)
  );

  // Device
  logic [63:0]  fab_in_data = '0;
  logic         fab_in_valid = 1'b0;
  logic         fab_in_ready;
  logic [63:0]  fab_out_data;
  logic         fab_out_valid;
  logic         fab_out_ready = 1'b0;
  logic         core_rate = 1'b0;
  logic         cap_valid = 1'b0;
  logic [47:0]  cap_obs = '0;
  logic [63:0]  cap_res = '0;
  logic         cfg_enable;
  logic [2:0]   cfg_channel;
  logic         cfg_adapt;
  logic [7:0]   cfg_settle;
  logic [31:0]  cfg_step;
  logic [127:0] cfg_offset;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_op;
  logic [4:0]   cmd_slot;
  logic [35:0]  cmd_wdata;
  logic         cmd_done;
  logic [1:0]   cmd_status;
  logic [35:0]  cmd_rdata;
  logic [2:0]   engine_state;
  logic         engine_slip = 1'b0;
  logic         store_ready;
  logic [2:0]   active_channel;
  logic [6:0]   snap_base = 7'h35;
  logic         switch_req;
  logic         switch_rate;

  oeq_capture dut (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .scan_en        (1'b0),
    .core_rate      (core_rate),
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .fab_in_data    (fab_in_data),
    .fab_in_valid   (fab_in_valid),
    .fab_in_ready   (fab_in_ready),
    .fab_out_data   (fab_out_data),
    .fab_out_valid  (fab_out_valid),
    .fab_out_ready  (fab_out_ready),
    .cap_valid      (cap_valid),
    .cap_obs        (cap_obs),
    .cap_res        (cap_res),
    .cfg_enable     (cfg_enable),
    .cfg_channel    (cfg_channel),
    .cfg_adapt      (cfg_adapt),
    .cfg_settle     (cfg_settle),
    .cfg_step       (cfg_step),
    .cfg_offset     (cfg_offset),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_slot       (cmd_slot),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_status     (cmd_status),
    .cmd_rdata      (cmd_rdata),
    .engine_state   (engine_state),
    .engine_slip    (engine_slip),
    .store_ready    (store_ready),
    .active_channel (active_channel),
    .snap_base      (snap_base),
    .switch_req     (switch_req),
    .switch_rate    (switch_rate)
  );

  lms_standin u_lms (
    .clk            (clk_core),
    .rst            (core_rst),
    .por_rst        (core_por_rst),
    .cfg_enable     (cfg_enable),
    .cfg_channel    (cfg_channel),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_slot       (cmd_slot),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_status     (cmd_status),
    .cmd_rdata      (cmd_rdata),
    .engine_state   (engine_state),
    .store_ready    (store_ready),
    .active_channel (active_channel)
  );

  task automatic fail(string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
    if (errors > 20) begin
      $display("TEST FAIL: too many errors");
      $finish;
    end
  endtask

  // Opcodes and register map of the interface specification
  localparam logic [7:0] REG_WRITE = 8'h01;
  localparam logic [7:0] REG_READ = 8'h02;
  localparam logic [7:0] COEF_WRITE = 8'h03;
  localparam logic [7:0] COEF_READ = 8'h04;
  localparam logic [7:0] CAPTURE_START = 8'h05;
  localparam logic [7:0] CAPTURE_READ = 8'h06;
  localparam logic [7:0] RATE_SWITCH = 8'h07;
  localparam logic [7:0] REARM = 8'h08;

  function automatic bit writable(logic [7:0] address);
    return address inside {8'h00, 8'h01, 8'h02, [8'h10:8'h17]};
  endfunction

  function automatic bit readable(logic [7:0] address);
    return writable(address) || address inside {8'h20, 8'h21};
  endfunction

  // Host's view of the image, and the configuration that the core should hold
  logic [4:0]  image_control;
  logic [7:0]  image_settle;
  logic [31:0] image_step;
  logic [15:0] image_offset [8];
  bit          image_loaded;
  bit          image_uncertain = 1'b0;

  logic [4:0]  core_control;
  logic [7:0]  core_settle;
  logic [31:0] core_step;
  logic [15:0] core_offset [8];

  task automatic image_defaults();
    image_control = 5'd0;
    image_settle = 8'd16;
    image_step = 32'h8888_8888;
    for (int c = 0; c < 8; c++) begin
      image_offset[c] = 16'h0808;
    end
    image_loaded = 1'b0;
  endtask

  task automatic core_defaults();
    core_control = 5'd0;
    core_settle = 8'd16;
    core_step = 32'h8888_8888;
    for (int c = 0; c < 8; c++) begin
      core_offset[c] = 16'h0808;
    end
  endtask

  task automatic core_from_image();
    if (image_loaded) begin
      core_control = image_control;
      core_settle = image_settle;
      core_step = image_step;
      core_offset = image_offset;
    end
  endtask

  function automatic logic [31:0] image_value(logic [7:0] address);
    case (address) inside
      8'h00: return {27'd0, image_control};
      8'h01: return {24'd0, image_settle};
      8'h02: return image_step;
      [8'h10:8'h17]: return {16'd0, image_offset[address[2:0]]};
      default: return 32'd0;
    endcase
  endfunction

  task automatic check_cfg(string where);
    logic [127:0] offsets;
    for (int c = 0; c < 8; c++) begin
      offsets[16*c +: 16] = core_offset[c];
    end
    if ({cfg_adapt, cfg_channel, cfg_enable} != core_control || cfg_settle != core_settle ||
        cfg_step != core_step || cfg_offset != offsets) begin
      fail($sformatf("%s: cfg outputs %h %h %h %h, expected %h %h %h %h", where,
                     {cfg_adapt, cfg_channel, cfg_enable}, cfg_settle, cfg_step, cfg_offset,
                     core_control, core_settle, core_step, offsets));
    end
  endtask

  // Coefficient slots as the host has written them (two values while a write's outcome is unknown)
  logic [35:0] coef_value [32];
  logic [35:0] coef_other [32];
  logic [35:0] next_coef = 36'h1_2345_6789;

  task automatic coef_defaults();
    for (int s = 0; s < 32; s++) begin
      coef_value[s] = 36'd0;
      coef_other[s] = 36'd0;
    end
  endtask

  // Capture source
  bit          capture_feed = 1'b0;
  int unsigned capture_sequence = 0;

  function automatic logic [47:0] observation_of(int unsigned n);
    return {n[23:0] * 24'd7 + 24'd3, n[23:0] ^ 24'h5A_C3E1};
  endfunction

  function automatic logic [63:0] residual_of(int unsigned n);
    return {n * 32'h9E37_79B1, n};
  endfunction

  always @(posedge clk_core) begin
    if (capture_feed && $urandom_range(99) < 60) begin
      cap_valid <= 1'b1;
      cap_obs <= observation_of(capture_sequence);
      cap_res <= residual_of(capture_sequence);
      capture_sequence <= capture_sequence + 1;
    end else begin
      cap_valid <= 1'b0;
      cap_obs <= 48'hDEAD_0000_BEEF;
      cap_res <= 64'hBAD0_BAD0_BAD0_BAD0;
    end
  end

  // Contents of the last finished capture
  bit          capture_running = 1'b0;
  bit          capture_done = 1'b0;
  bit          capture_known = 1'b0;
  int unsigned capture_first;

  function automatic logic [63:0] buffer_word(int buffer, int address);
    int unsigned n;
    n = capture_first + (buffer % 4) * 256 + address;
    return buffer < 4 ? {16'd0, observation_of(n)} : residual_of(n);
  endfunction

  // Reset bookkeeping
  int reset_epoch = 0;
  int core_epoch = 0;
  realtime last_reset = 0.0;
  int fab_epoch = 0;
  bit link_disturbed = 1'b0;
  bit resend_due = 1'b0;
  bit switch_taken = 1'b0;
  int switch_fab_epoch = 0;

  // Requests and responses
  typedef struct {
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [7:0]  address;
    logic [7:0]  start;
    logic [8:0]  count;
    logic [35:0] data;
    int          expect_status;
  } request_t;

  request_t    current;
  request_t    retry;
  bit          current_open = 1'b0;
  bit          response_complete = 1'b0;
  bit          in_response = 1'b0;
  int          words_left;
  logic [63:0] expected_words [$];
  logic [7:0]  next_tag = 8'd1;
  int          responses = 0;
  bit          header_taken = 1'b0;
  bit          pause_data = 1'b0;
  int          lost = 0;
  int          response_words = 0;

  function automatic request_t make_request(logic [7:0] opcode, logic [7:0] address, logic [7:0] start,
                                            logic [8:0] count, logic [35:0] data, int expect_status);
    request_t r;
    r.opcode = opcode;
    r.tag = 8'd0;
    r.address = address;
    r.start = start;
    r.count = count;
    r.data = data;
    r.expect_status = expect_status;
    return r;
  endfunction

  // Header with random bits where the format says they are ignored
  function automatic logic [63:0] header_of(request_t r);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[63:56] = r.opcode;
    word[55:48] = r.tag;
    case (r.opcode)
      REG_WRITE, REG_READ: word[39:32] = r.address;
      COEF_WRITE, COEF_READ: word[36:32] = r.address[4:0];
      CAPTURE_READ: begin
        word[34:32] = r.address[2:0];
        word[23:16] = r.start;
        word[8:0] = r.count;
      end
      RATE_SWITCH: word[32] = r.address[0];
      default: begin
      end
    endcase
    return word;
  endfunction

  function automatic logic [63:0] data_of(request_t r);
    logic [63:0] word;
    word = {$urandom, $urandom};
    if (r.opcode == REG_WRITE) begin
      word[31:0] = r.data[31:0];
    end else begin
      word[35:0] = r.data;
    end
    return word;
  endfunction

  function automatic logic [63:0] response_header(request_t r, logic [7:0] status, logic [15:0] count);
    return {r.opcode, r.tag, status, 24'd0, count};
  endfunction

  function automatic logic [31:0] status_word();
    return {21'd0, active_channel, store_ready, core_rate, capture_done, capture_running, engine_slip,
            engine_state};
  endfunction

  // Expected response, worked out from the request when its header arrives
  task automatic expect_response(request_t r, logic [63:0] header);
    logic [7:0] status;
    expected_words.delete();
    case (r.opcode)
      REG_WRITE: begin
        status = writable(r.address) ? 8'd0 : 8'd2;
        expected_words.push_back(response_header(r, status, 16'd0));
      end
      REG_READ: begin
        if (!readable(r.address)) begin
          expected_words.push_back(response_header(r, 8'd2, 16'd0));
        end else begin
          expected_words.push_back(response_header(r, 8'd0, 16'd1));
          if (r.address == 8'h20) begin
            expected_words.push_back({32'd0, status_word()});
          end else if (r.address == 8'h21) begin
            expected_words.push_back({57'd0, snap_base});
          end else begin
            expected_words.push_back({32'd0, image_value(r.address)});
          end
        end
      end
      COEF_WRITE: begin
        status = {6'd0, u_lms.last_status};
        if (!image_uncertain && reset_epoch == current_epoch) begin
          if (status != ((core_control[0] && r.address[4:2] == core_control[3:1]) ? 8'd1 : 8'd0)) begin
            fail($sformatf("COEF_WRITE slot %0d: stand-in status %0d against the configuration", r.address,
                           status));
          end
        end
        if (u_lms.writes_of.exists(r.data) != (status == 8'd0)) begin
          fail($sformatf("COEF_WRITE %h executed %0d times with status %0d", r.data,
                         u_lms.writes_of.exists(r.data) ? u_lms.writes_of[r.data] : 0, status));
        end
        // A store reset during the request may have come before or after the write
        if (status == 8'd0 && core_epoch != current_core_epoch) begin
          coef_value[r.address[4:0]] = r.data;
          coef_other[r.address[4:0]] = 36'd0;
        end else if (status == 8'd0) begin
          coef_value[r.address[4:0]] = r.data;
          coef_other[r.address[4:0]] = r.data;
        end
        expected_words.push_back(response_header(r, status, 16'd0));
      end
      COEF_READ: begin
        expected_words.push_back(response_header(r, 8'd0, 16'd1));
        if (core_epoch != current_core_epoch) begin
          // Read before a store reset that came during the request: nothing to compare
        end else if (u_lms.last_rdata != coef_value[r.address[4:0]] && u_lms.last_rdata != coef_other[r.address[4:0]]) begin
          fail($sformatf("slot %0d holds %h, expected %h", r.address[4:0], u_lms.last_rdata,
                         coef_value[r.address[4:0]]));
        end
        if (core_epoch == current_core_epoch) begin
          coef_value[r.address[4:0]] = u_lms.last_rdata;
          coef_other[r.address[4:0]] = u_lms.last_rdata;
        end
        expected_words.push_back({28'd0, u_lms.last_rdata});
      end
      CAPTURE_START: begin
        expected_words.push_back(response_header(r, r.expect_status[7:0], 16'd0));
        if (r.expect_status == 0) begin
          capture_running = 1'b1;
          capture_done = 1'b0;
        end
      end
      CAPTURE_READ: begin
        // busy outranks out of range
        if (r.expect_status != 0) begin
          expected_words.push_back(response_header(r, r.expect_status[7:0], 16'd0));
        end else if (r.count == 9'd0 || r.count > 9'd256 || {2'd0, r.start} + {1'd0, r.count} > 10'd256) begin
          expected_words.push_back(response_header(r, 8'd3, 16'd0));
        end else begin
          expected_words.push_back(response_header(r, 8'd0, {7'd0, r.count}));
          for (int k = 0; k < r.count; k++) begin
            expected_words.push_back(buffer_word(r.address[2:0], r.start + k));
          end
        end
      end
      RATE_SWITCH, REARM: begin
        expected_words.push_back(response_header(r, 8'd0, 16'd0));
      end
      default: begin
        expected_words.push_back(response_header(r, 8'd2, 16'd0));
      end
    endcase
    if (header[15:0] != expected_words[0][15:0] || header[47:40] != expected_words[0][47:40]) begin
      fail($sformatf("request %h tag %h: response header %h, expected %h", r.opcode, r.tag, header,
                     expected_words[0]));
      expected_words[0] = header;
    end
  endtask

  // Fabric output: random back-pressure, and every word checked
  bit   hold_out = 1'b0;
  bit   status_unknown = 1'b0;
  int   current_epoch;
  int   current_core_epoch;
  bit   last_offered = 1'b0;
  logic [63:0] last_data;

  always @(negedge clk_fab) begin
    fab_out_ready = !hold_out && $urandom_range(99) >= out_stall_percent;
    if (last_offered && !link_disturbed && (!fab_out_valid || fab_out_data != last_data)) begin
      fail("response word withdrawn or changed before it was taken");
    end
    last_offered = fab_out_valid && !fab_out_ready;
    last_data = fab_out_data;
    if (fab_out_valid && fab_out_ready) begin
      response_words++;
      if (!current_open || response_complete) begin
        fail($sformatf("response word %h with no request waiting", fab_out_data));
      end else if (!in_response) begin
        if (fab_out_data[63:48] != {current.opcode, current.tag}) begin
          fail($sformatf("response header %h for request %h tag %h", fab_out_data, current.opcode,
                         current.tag));
        end
        expect_response(current, fab_out_data);
        if (current.opcode == REG_READ && current.address == 8'h20 && u_lms.cycle - u_lms.changed_at < 400) begin
          expected_words[1][2:0] = engine_state;
          expected_words[1][10:8] = active_channel;
        end
        status_unknown = current.opcode == REG_READ && current.address == 8'h20 && reset_epoch != current_epoch;
        if (fab_out_data != expected_words[0]) begin
          fail($sformatf("response header %h, expected %h", fab_out_data, expected_words[0]));
        end
        void'(expected_words.pop_front());
        words_left = fab_out_data[15:0];
        if (words_left == 0) begin
          response_complete = 1'b1;
        end else begin
          in_response = 1'b1;
        end
      end else begin
        // A status read that met a reset may show the state from either side of it
        if (fab_out_data != expected_words[0] && !status_unknown) begin
          fail($sformatf("request %h tag %h: response word %h, expected %h", current.opcode, current.tag,
                         fab_out_data, expected_words[0]));
        end
        void'(expected_words.pop_front());
        words_left--;
        if (words_left == 0) begin
          in_response = 1'b0;
          response_complete = 1'b1;
        end
      end
    end
  end

  // No port takes a transfer while the logic behind it is in reset
  int fab_reset_cycles = 0;
  int core_reset_cycles = 0;

  always @(negedge clk_fab) begin
    fab_reset_cycles = rst_fab_n ? 0 : fab_reset_cycles + 1;
    core_reset_cycles = (por_n && !restart) ? 0 : core_reset_cycles + 1;
    if (fab_reset_cycles > 1 && (fab_in_ready || fab_out_valid)) begin
      fail("fab link active during rst_fab_n");
    end
    if (core_reset_cycles > 8 && (fab_in_ready || fab_out_valid)) begin
      fail("fab link active during a core reset");
    end
    if (switch_taken && fab_in_ready) begin
      fail("fab_in_ready rose after RATE_SWITCH before the restart");
    end
  end

  // Link back up after a reset: the image must have been sent again
  always @(negedge clk_fab) begin
    if (link_disturbed && fab_in_ready && rst_fab_n && por_n && !restart) begin
      link_disturbed = 1'b0;
      if (resend_due) begin
        resend_due = 1'b0;
        core_from_image();
        if (!image_uncertain) begin
          check_cfg("after the link came back");
        end
      end
    end
  end

  // Host side of fab_in
  task automatic drive_word(logic [63:0] word, int epoch, output bit aborted);
    aborted = 1'b0;
    repeat ($urandom_range(0, in_gap_max)) begin
      @(negedge clk_fab);
      fab_in_valid = 1'b0;
      fab_in_data = {$urandom, $urandom};
    end
    @(negedge clk_fab);
    fab_in_valid = 1'b1;
    fab_in_data = word;
    forever begin
      if (fab_epoch != epoch) begin
        aborted = 1'b1;
        break;
      end
      if (fab_in_ready) begin
        @(posedge clk_fab);
        break;
      end
      @(negedge clk_fab);
    end
    #1;
    fab_in_valid = 1'b0;
  endtask

  // One request: answered, or lost to a reset that came after its last word was taken
  task automatic run_request(request_t r, output bit answered);
    bit aborted;
    int epoch;
    int start_epoch;
    realtime start_time;
    r.tag = next_tag;
    next_tag++;
    current = r;
    if (verbose) begin
      $display("%0t request %h tag %h address %h count %0d", $time, r.opcode, r.tag, r.address, r.count);
    end
    current_open = 1'b1;
    response_complete = 1'b0;
    in_response = 1'b0;
    start_epoch = reset_epoch;
    start_time = $realtime;
    current_epoch = reset_epoch;
    current_core_epoch = core_epoch;
    forever begin
      epoch = fab_epoch;
      drive_word(header_of(r), epoch, aborted);
      if (aborted) begin
        continue;
      end
      if (r.opcode == REG_WRITE || r.opcode == COEF_WRITE) begin
        header_taken = 1'b1;
        while (pause_data) begin
          @(negedge clk_fab);
        end
        header_taken = 1'b0;
        drive_word(data_of(r), epoch, aborted);
        if (aborted) begin
          continue;
        end
      end
      break;
    end
    if (r.opcode == REG_WRITE && writable(r.address)) begin
      case (r.address) inside
        8'h00: image_control = r.data[4:0];
        8'h01: image_settle = r.data[7:0];
        8'h02: image_step = r.data[31:0];
        default: image_offset[r.address[2:0]] = r.data[15:0];
      endcase
      image_loaded = 1'b1;
    end
    core_from_image();
    if (r.opcode == RATE_SWITCH) begin
      switch_taken = 1'b1;
      switch_fab_epoch = fab_epoch;
    end
    forever begin
      @(negedge clk_fab);
      if (response_complete) begin
        answered = 1'b1;
        break;
      end
      if (fab_in_ready) begin
        answered = 1'b0;
        if (reset_epoch == start_epoch && start_time - last_reset > 30000.0) begin
          fail($sformatf("request %h tag %h lost with no reset near it", r.opcode, r.tag));
        end
        break;
      end
    end
    current_open = 1'b0;
    in_response = 1'b0;
    if (answered) begin
      responses++;
      if (r.opcode == REG_WRITE) begin
        image_uncertain = 1'b0;
      end
      @(posedge clk_core);
      if (!image_uncertain && !link_disturbed && reset_epoch == start_epoch) begin
        check_cfg($sformatf("after request %h tag %h", r.opcode, r.tag));
      end
    end else begin
      lost++;
      if (r.opcode == REG_WRITE && writable(r.address)) begin
        image_uncertain = 1'b1;
        retry = r;
      end
      if (r.opcode == COEF_WRITE) begin
        coef_other[r.address[4:0]] = r.data;
      end
    end
  endtask

  task automatic request(request_t r);
    bit answered;
    run_request(r, answered);
    if (!answered) begin
      fail($sformatf("request %h got no response", r.opcode));
    end
  endtask

  // Random request, never one that starts a capture or a rate switch
  task automatic random_request(output request_t r);
    int pick;
    logic [7:0] address;
    pick = $urandom_range(99);
    address = $urandom_range(0, 3) == 0 ? 8'($urandom) : 8'($urandom_range(0, 2));
    if ($urandom_range(0, 2) == 0) begin
      address = 8'h10 + 8'($urandom_range(0, 7));
    end
    if (pick < 20) begin
      r = make_request(REG_WRITE, address, 0, 0, {4'd0, $urandom}, 0);
    end else if (pick < 40) begin
      r = make_request(REG_READ, $urandom_range(0, 4) == 0 ? 8'h20 + 8'($urandom_range(0, 2)) : address, 0, 0,
                       0, 0);
    end else if (pick < 55) begin
      r = make_request(COEF_WRITE, 8'($urandom_range(0, 31)), 0, 0, next_coef, 0);
      next_coef = next_coef + 36'h0_0100_0001;
    end else if (pick < 68) begin
      r = make_request(COEF_READ, 8'($urandom_range(0, 31)), 0, 0, 0, 0);
    end else if (pick < 85 && capture_known) begin
      r = make_request(CAPTURE_READ, 8'($urandom_range(0, 7)), 8'($urandom), 9'($urandom_range(1, 40)), 0, 0);
      if ($urandom_range(0, 3) == 0) begin
        r.count = 9'($urandom);
      end
    end else if (pick < 92) begin
      r = make_request(REARM, 0, 0, 0, 0, 0);
    end else begin
      r = make_request(8'($urandom_range(9, 255)), 0, 0, 0, 0, 0);
    end
  endtask

  // Reset drivers, each at least 20 ns as the specification asks
  task automatic reset_fab(realtime length);
    if (verbose) begin
      $display("%0t fab reset", $time);
    end
    rst_fab_n = 1'b0;
    fab_epoch++;
    reset_epoch++;
    last_reset = $realtime;
    link_disturbed = 1'b1;
    image_defaults();
    image_uncertain = 1'b0;
    switch_taken = 1'b0;
    #(length);
    rst_fab_n = 1'b1;
  endtask

  task automatic reset_core(realtime length);
    if (verbose) begin
      $display("%0t core reset", $time);
    end
    por_n = 1'b0;
    reset_epoch++;
    core_epoch++;
    last_reset = $realtime;
    link_disturbed = 1'b1;
    resend_due = 1'b1;
    core_defaults();
    coef_defaults();
    capture_running = 1'b0;
    capture_done = 1'b0;
    core_rate = 1'b0;
    #(length);
    por_n = 1'b1;
  endtask

  task automatic wait_link();
    while (!fab_in_ready || link_disturbed) begin
      @(negedge clk_fab);
    end
  endtask

  // Rate control stand-in: restart on a rising switch_req
  int switches = 0;

  logic new_rate;

  always @(posedge clk_core) begin
    if (switch_req && !restart && !core_rst) begin
      new_rate = switch_rate;
      if (current_open && !response_complete && fab_epoch == switch_fab_epoch) begin
        fail("switch_req before the RATE_SWITCH response left the block");
      end
      switches++;
      if (verbose) begin
        $display("%0t restart to rate %b", $time, new_rate);
      end
      restart = 1'b1;
      reset_epoch++;
      last_reset = $realtime;
      link_disturbed = 1'b1;
      resend_due = 1'b1;
      core_defaults();
      capture_running = 1'b0;
      capture_done = 1'b0;
      repeat (3) @(posedge clk_core);
      core_running = 1'b0;
      #(5000);
      core_rate = new_rate;
      core_half = new_rate ? 678.15 : 452.1;
      core_running = 1'b1;
      repeat (6) @(posedge clk_core);
      restart = 1'b0;
      switch_taken = 1'b0;
    end
  end

  // Test sequence
  request_t r;
  bit       answered;
  int       lost_before;

  initial begin
    image_defaults();
    core_defaults();
    coef_defaults();
    #(30000);
    por_n = 1'b1;
    #(3000);
    rst_fab_n = 1'b1;
    link_disturbed = 1'b1;
    wait_link();

    // Registers at their reset values, then written and read back
    $display("registers");
    for (int a = 0; a < 3; a++) begin
      request(make_request(REG_READ, 8'(a), 0, 0, 0, 0));
    end
    request(make_request(REG_READ, 8'h17, 0, 0, 0, 0));
    request(make_request(REG_READ, 8'h21, 0, 0, 0, 0));
    request(make_request(REG_READ, 8'h03, 0, 0, 0, 0));
    request(make_request(REG_WRITE, 8'h20, 0, 0, 36'h1, 0));
    request(make_request(REG_WRITE, 8'h18, 0, 0, 36'h1, 0));
    if (image_loaded) begin
      fail("model: image marked loaded by a refused write");
    end
    request(make_request(REG_WRITE, 8'h01, 0, 0, 36'h7_0000_0042, 0));
    request(make_request(REG_WRITE, 8'h02, 0, 0, 36'hC_1234_5678, 0));
    for (int c = 0; c < 8; c++) begin
      request(make_request(REG_WRITE, 8'h10 + 8'(c), 0, 0, 36'h0_0000_3000 + 36'(c * 257), 0));
    end
    request(make_request(REG_WRITE, 8'h00, 0, 0, 36'h0_FFFF_FFE5, 0));
    for (int a = 0; a < 3; a++) begin
      request(make_request(REG_READ, 8'(a), 0, 0, 0, 0));
    end
    request(make_request(REG_READ, 8'h13, 0, 0, 0, 0));
    repeat (200) @(posedge clk_core);
    request(make_request(REG_READ, 8'h20, 0, 0, 0, 0));
    request(make_request(8'h00, 0, 0, 0, 0, 0));
    request(make_request(8'hFF, 0, 0, 0, 0, 0));

    // Coefficients, including a write to the active channel
    $display("coefficients");
    request(make_request(COEF_WRITE, 8'd9, 0, 0, 36'hA_5A5A_5A5A, 0));
    request(make_request(COEF_WRITE, 8'd31, 0, 0, 36'h5_A5A5_A5A5, 0));
    request(make_request(COEF_READ, 8'd9, 0, 0, 0, 0));
    request(make_request(COEF_READ, 8'd31, 0, 0, 0, 0));
    request(make_request(REG_WRITE, 8'h00, 0, 0, 36'h5, 0));
    request(make_request(COEF_WRITE, 8'd9, 0, 0, 36'h1_1111_1111, 0));
    request(make_request(COEF_READ, 8'd9, 0, 0, 0, 0));
    request(make_request(REARM, 0, 0, 0, 0, 0));

    // Capture: start, contention while it runs, then readback of every buffer
    $display("capture");
    repeat (20) @(posedge clk_core);
    capture_first = capture_sequence;
    request(make_request(CAPTURE_START, 0, 0, 0, 0, 0));
    request(make_request(REG_READ, 8'h20, 0, 0, 0, 0));
    request(make_request(CAPTURE_START, 0, 0, 0, 0, 1));
    request(make_request(CAPTURE_READ, 8'd0, 8'd0, 9'd4, 0, 1));
    request(make_request(CAPTURE_READ, 8'd0, 8'd250, 9'd10, 0, 1));
    request(make_request(REG_WRITE, 8'h00, 0, 0, 36'h1B, 0));
    capture_feed = 1'b1;
    while (capture_sequence < capture_first + 1024 + 40) begin
      @(posedge clk_core);
    end
    capture_running = 1'b0;
    capture_done = 1'b1;
    request(make_request(REG_READ, 8'h20, 0, 0, 0, 0));
    capture_known = 1'b1;
    for (int b = 0; b < 8; b++) begin
      request(make_request(CAPTURE_READ, 8'(b), 8'd0, 9'd256, 0, 0));
    end
    request(make_request(CAPTURE_READ, 8'd5, 8'd17, 9'd3, 0, 0));
    request(make_request(CAPTURE_READ, 8'd3, 8'd255, 9'd1, 0, 0));
    request(make_request(CAPTURE_READ, 8'd6, 8'd200, 9'd56, 0, 0));
    request(make_request(CAPTURE_READ, 8'd6, 8'd200, 9'd57, 0, 0));
    request(make_request(CAPTURE_READ, 8'd1, 8'd0, 9'd0, 0, 0));
    request(make_request(CAPTURE_READ, 8'd1, 8'd0, 9'd257, 0, 0));
    hold_out = 1'b1;
    fork
      request(make_request(CAPTURE_READ, 8'd7, 8'd0, 9'd256, 0, 0));
      begin
        #(400000);
        hold_out = 1'b0;
      end
    join

    // Random traffic, with one reset of either side or both at a random moment in each round
    $display("random traffic with resets");
    for (int round = 0; round < iterations; round++) begin
      int kind;
      kind = $urandom_range(0, 2);
      fork
        begin
          repeat (8) begin
            random_request(r);
            run_request(r, answered);
            while (image_uncertain) begin
              run_request(retry, answered);
            end
          end
        end
        begin
          #($urandom_range(0, 60000));
          if (kind == 0) begin
            reset_fab(20000.0 + $urandom_range(0, 10000));
          end else if (kind == 1) begin
            reset_core(20000.0 + $urandom_range(0, 10000));
          end else begin
            fork
              reset_fab(20000.0 + $urandom_range(0, 10000));
              begin
                #($urandom_range(0, 8000));
                reset_core(20000.0 + $urandom_range(0, 10000));
              end
            join
          end
        end
      join
      wait_link();
    end

    // A request offered during each reset is taken when the link comes back
    $display("first request after a reset");
    wait_link();
    request(make_request(REG_WRITE, 8'h00, 0, 0, 36'h0B, 0));
    repeat (50) @(posedge clk_core);
    fork
      reset_fab(20000.0);
      begin
        #(2000);
        request(make_request(REG_READ, 8'h02, 0, 0, 0, 0));
      end
    join
    request(make_request(REG_WRITE, 8'h00, 0, 0, 36'h0B, 0));
    fork
      reset_core(20000.0);
      begin
        #(16000);
        request(make_request(REG_READ, 8'h00, 0, 0, 0, 0));
      end
    join

    // Header in, core reset, then the data word: the packet completes
    pause_data = 1'b1;
    fork
      begin
        request(make_request(REG_WRITE, 8'h01, 0, 0, 36'h77, 0));
      end
      begin
        while (!header_taken) begin
          @(posedge clk_fab);
        end
        fork
          reset_core(20000.0);
          begin
            #(16000);
            pause_data = 1'b0;
          end
        join
      end
    join
    wait_link();
    request(make_request(REG_READ, 8'h01, 0, 0, 0, 0));

    // Rate switch with the response held back by the fabric, then to the same rate
    $display("rate switch");
    wait_link();
    request(make_request(REG_WRITE, 8'h00, 0, 0, 36'h07, 0));
    repeat (100) @(posedge clk_core);
    hold_out = 1'b1;
    fork
      request(make_request(RATE_SWITCH, 8'h01, 0, 0, 0, 0));
      begin
        #(200000);
        if (switch_req) begin
          fail("switch_req while the response is held");
        end
        hold_out = 1'b0;
      end
    join
    wait_link();
    if (switches != 1 || !core_rate) begin
      fail($sformatf("no restart into narrow mode (%0d restarts, rate %b)", switches, core_rate));
    end
    check_cfg("after the rate switch");
    request(make_request(REG_READ, 8'h20, 0, 0, 0, 0));
    request(make_request(RATE_SWITCH, 8'hFF, 0, 0, 0, 0));
    wait_link();
    if (switches != 2 || !core_rate) begin
      fail("no restart for a switch to the same rate");
    end
    request(make_request(REG_READ, 8'h20, 0, 0, 0, 0));

    // Rate switch whose response is lost to a fab reset still restarts the core
    $display("rate switch and fab reset");
    hold_out = 1'b1;
    fork
      begin
        run_request(make_request(RATE_SWITCH, 8'h00, 0, 0, 0, 0), answered);
      end
      begin
        while (engine_state != 3'd5) begin
          @(posedge clk_core);
        end
        #(10000);
        reset_fab(25000.0);
      end
    join
    hold_out = 1'b0;
    while (switches != 3) begin
      @(posedge clk_core);
    end
    wait_link();
    if (core_rate) begin
      fail("not back in wide mode");
    end
    request(make_request(REG_READ, 8'h20, 0, 0, 0, 0));

    // A core reset ends a running capture
    $display("core reset during a capture");
    capture_feed = 1'b0;
    request(make_request(CAPTURE_START, 0, 0, 0, 0, 0));
    capture_feed = 1'b1;
    repeat (300) @(posedge clk_core);
    reset_core(20000.0);
    wait_link();
    capture_feed = 1'b0;
    request(make_request(REG_READ, 8'h20, 0, 0, 0, 0));

    foreach (u_lms.writes_of[value]) begin
      if (u_lms.writes_of[value] > 1) begin
        fail($sformatf("COEF_WRITE %h carried out %0d times", value, u_lms.writes_of[value]));
      end
    end
    $display("responses %0d, lost to resets %0d, response words %0d, commands %0d, restarts %0d",
             responses, lost, response_words, u_lms.commands, switches);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000_000);
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
