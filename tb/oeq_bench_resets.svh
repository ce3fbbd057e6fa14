// Directed reset runs: each reset at its minimum length, stepped through the transfers between clocks

  // Probes into the design, compiled only for the directed runs (tests/resets/run.sh)
`ifdef OEQ_RESET_PROBES
  wire       probe_request_toggle = dut.u_capture.request_toggle;
  wire [2:0] probe_request_sync = {dut.u_capture.u_executor.u_sync_req.stage3, dut.u_capture.u_executor.u_sync_req.stage2,
                                   dut.u_capture.u_executor.u_sync_req.stage1};
  wire       probe_acknowledge_toggle = dut.u_capture.acknowledge_toggle;
  wire [2:0] probe_acknowledge_sync = {dut.u_capture.u_decoder.u_sync_ack.stage3, dut.u_capture.u_decoder.u_sync_ack.stage2,
                                       dut.u_capture.u_decoder.u_sync_ack.stage1};
  wire [4:0] probe_fifo_write = dut.u_capture.u_fifo.write_gray;
  wire [4:0] probe_fifo_sync[3] = '{dut.u_capture.u_fifo.u_sync_wptr.stage1, dut.u_capture.u_fifo.u_sync_wptr.stage2,
                                    dut.u_capture.u_fifo.u_sync_wptr.stage3};
  wire [4:0] probe_fifo_read = dut.u_capture.u_fifo.read_gray;
  wire [6:0] probe_pointer_tx = dut.u_ref_tap.wp_gray;
  wire [6:0] probe_pointer_sync[3] = '{dut.u_ref_tap.u_sync_wp.stage1, dut.u_ref_tap.u_sync_wp.stage2,
                                       dut.u_ref_tap.u_sync_wp.stage3};
  wire [6:0] probe_pointer_core = dut.u_ref_tap.wp_core;
  wire       probe_switch_req = dut.switch_req;
  wire [2:0] probe_switch_sync = {dut.u_rate_ctrl.u_sync_switch.stage3, dut.u_rate_ctrl.u_sync_switch.stage2,
                                  dut.u_rate_ctrl.u_sync_switch.stage1};
  wire       probe_restart = dut.u_rate_ctrl.restart;
  wire       probe_rate_pending = dut.u_rate_ctrl.rate_pending;
  wire       probe_source_on = dut.u_rate_ctrl.source_on;
  wire       probe_core_rst = dut.core_rst;
  wire       probe_core_clock = dut.clk_core_mux;
  localparam bit PROBES = 1'b1;
`else
  wire       probe_request_toggle = 1'b0;
  wire [2:0] probe_request_sync = '0;
  wire       probe_acknowledge_toggle = 1'b0;
  wire [2:0] probe_acknowledge_sync = '0;
  wire [4:0] probe_fifo_write = '0;
  wire [4:0] probe_fifo_sync[3] = '{default: '0};
  wire [4:0] probe_fifo_read = '0;
  wire [6:0] probe_pointer_tx = '0;
  wire [6:0] probe_pointer_sync[3] = '{default: '0};
  wire [6:0] probe_pointer_core = '0;
  wire       probe_switch_req = 1'b0;
  wire [2:0] probe_switch_sync = '0;
  wire       probe_restart = 1'b0;
  wire       probe_rate_pending = 1'b0;
  wire       probe_source_on = 1'b0;
  wire       probe_core_rst = 1'b0;
  wire       probe_core_clock = 1'b0;
  localparam bit PROBES = 1'b0;
`endif

  // The fab half must be down this long after rst_obs_n falls: four fab and four core cycles of
  // synchronizers at the narrow rate, plus one cycle of each for the phase of the edge
  localparam int OBS_DOWN_PS = 5 * 2000 + 5 * 1356;

  // Step state, shared by the monitors below
  bit rs_active = 1'b0;
  bit rs_obs = 1'b0;
  bit rs_tx = 1'b0;
  bit rs_fab = 1'b0;
  longint rs_assert_at = 0;
  longint rs_release_at = 0;
  link_request rs_inflight = null;
  link_request rs_first = null;
  logic [63:0] rs_out_words[$];
  longint rs_out_times[$];
  bit rs_out_first[$];
  longint rs_ready_at = -1;
  longint rs_first_taken_at = -1;
  longint rs_down_seen_at = -1;
  int rs_fab_edges = 0;
  longint rs_fab_first_edge = 0;
  int rs_stage = -1;
  int rs_stage_hits[string][int];
  int rs_steps = 0;

  // Link ports around a reset: nothing taken while the fab half is down, and the first request after the
  // reset taken at the first edge where fab_in_ready is high
  always @(posedge clk_fab) begin
    if (rs_active) begin
      bit down;
      bit in_taken;
      rs_fab_edges++;
      if (rs_fab_edges == 1) rs_fab_first_edge = $time;
      down = (rs_fab && !rst_fab_n && rs_fab_edges >= 2) || (rs_obs && !rst_obs_n && $time >= rs_assert_at + OBS_DOWN_PS);
      if (down && fab_in_ready !== 1'b0) fail($sformatf("fab_in_ready is %b %0d ps after the reset fell", fab_in_ready,
                                                        $time - rs_assert_at));
      if (down && fab_out_valid !== 1'b0) fail($sformatf("fab_out_valid is %b %0d ps after the reset fell", fab_out_valid,
                                                         $time - rs_assert_at));
      if ((rs_obs || rs_fab) && rs_down_seen_at < 0 && $time >= rs_assert_at && fab_in_ready === 1'b0
          && fab_out_valid === 1'b0) begin
        rs_down_seen_at = $time;
      end
      in_taken = fab_in_valid === 1'b1 && fab_in_ready === 1'b1;
      if (rs_first != null && rs_first_taken_at < 0 && rs_ready_at < 0 && fab_in_ready === 1'b1
          && (rs_obs || rs_fab ? $time > rs_release_at : fab_in_valid === 1'b1 && fab_in_data === rs_first.words[0])) begin
        rs_ready_at = $time;
        if (!in_taken || fab_in_data !== rs_first.words[0]) fail("the first request after the reset was not taken when fab_in_ready rose");
      end
      if (in_taken && rs_first != null && rs_first_taken_at < 0) begin
        if (fab_in_data !== rs_first.words[0]) fail("a word other than the first request's header was taken after the reset");
        rs_first_taken_at = $time;
      end
      if ($time >= rs_assert_at && fab_out_valid === 1'b1 && fab_out_ready) begin
        rs_out_words.push_back(fab_out_data);
        rs_out_times.push_back($time);
        rs_out_first.push_back(rs_first != null && rs_first.sent);
      end
    end
  end

  // The core clock keeps its pulse width through every reset step
  longint core_clock_edge = 0;

  always @(probe_core_clock) begin
    if (rs_active && PROBES && core_clock_edge > 0 && $time - core_clock_edge < half_a_ps - 2) begin
      fail($sformatf("core clock pulse of %0d ps", $time - core_clock_edge));
    end
    core_clock_edge = $time;
  end

  // Which cycle of the transfer the reset met, from the probes
  logic       stage_toggle = 1'b0;
  logic [4:0] stage_fifo = '0;
  logic [6:0] stage_pointer = '0;
  bit         stage_restart_seen = 1'b0;

  always @(posedge probe_restart) stage_restart_seen = 1'b1;

  function automatic int transfer_stage(string transfer);
    case (transfer)
      "request": begin
        if (probe_request_toggle != stage_toggle) return 0;
        if (probe_request_sync[0] != stage_toggle) return 1;
        if (probe_request_sync[1] != stage_toggle) return 2;
        if (probe_request_sync[2] != stage_toggle) return 3;
        if (probe_acknowledge_toggle != stage_toggle) return 4;
        if (probe_acknowledge_sync[0] != stage_toggle) return 5;
        if (probe_acknowledge_sync[1] != stage_toggle) return 6;
        if (probe_acknowledge_sync[2] != stage_toggle) return 7;
        if (!rs_inflight.done) return 8;
        return 9;
      end
      "response": begin
        if (rs_inflight.done) return 4;
        if (probe_fifo_sync[0] != probe_fifo_write) return 0;
        if (probe_fifo_sync[1] != probe_fifo_write) return 1;
        if (probe_fifo_sync[2] != probe_fifo_write) return 2;
        return 3;
      end
      "pointer": begin
        if (probe_pointer_core == gray_to_binary(stage_pointer)) return 4;
        if (probe_pointer_sync[2] == stage_pointer) return 3;
        if (probe_pointer_sync[1] == stage_pointer) return 2;
        if (probe_pointer_sync[0] == stage_pointer) return 1;
        if (probe_pointer_tx == stage_pointer) return 0;
        return 5;
      end
      "rate": begin
        if (fab_in_ready === 1'b1) return 9;
        if (stage_restart_seen && !probe_restart) return probe_core_rst ? 7 : 8;
        if (probe_restart && probe_rate_pending) return 4;
        if (probe_restart) return probe_source_on ? 6 : 5;
        if (probe_switch_sync[2]) return 3;
        if (probe_switch_sync[1]) return 2;
        if (probe_switch_sync[0]) return 1;
        return 0;
      end
      default: return -1;
    endcase
  endfunction

  function automatic logic [6:0] gray_to_binary(logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // Last stage of each transfer, reached when the transfer has ended
  function automatic int last_stage(string transfer);
    case (transfer)
      "request": return 9;
      "response": return 4;
      "pointer": return 5;
      default: return 9;
    endcase
  endfunction

  // Random start state: traffic, configuration, channel and rate
  logic [31:0] directed_steps = 32'h8888_8888;
  bit directed_steps_set = 1'b0;
  int directed_channel = 0;

  task automatic directed_start(bit random_rate);
    int channel;
    obs_valid_pct = rand_range(85, 100);
    tx_valid_pct = rand_range(85, 100);
    out_ready_pct = rand_range(50, 100);
    in_gap_max = 0;
    if (!directed_steps_set) begin
      directed_steps = random_steps();
      directed_steps_set = 1'b1;
    end

    // STEP first and unchanged: a new STEP in the image that stops a channel would act on the updates in flight
    if (!image_loaded || !fab_image.control[0]) begin
      reg_write(REG_STEP, directed_steps);
      reg_write(REG_SETTLE, rand_range(0, 30));
    end
    if (random_rate && chance(50)) begin
      rate_switch(!bench_rate);
      if (snap_pending && fab_image.control[0]) sync_snap();
    end
    channel = (fab_image.control[0] && chance(40)) ? directed_channel : rand_range(0, 7);
    if (channel != directed_channel || !fab_image.control[0]) begin
      wide_offset[channel] = rand_range(20, 200);
      narrow_offset[channel] = rand_range(10, 160);
      set_offset(channel, wide_offset[channel], narrow_offset[channel]);
    end
    obs_channel = channel;
    if (channel == directed_channel && fab_image.control[0] && core_image.control[0]) set_control(1'b1, channel, chance(80));
    else switch_channel(1'b1, channel, chance(80));
    directed_channel = channel;
    if (snap_synced != epoch_count) sync_snap();
    wait_words(rand_range(10, 80));
  endtask

  // A request for the transfer, of a kind whose effect the bench knows even if the reset drops it
  function automatic link_request directed_request(string transfer);
    case (transfer)
      "request": begin
        case (rand_range(0, 3))
          0: return link_request::reg_read(REG_STATUS);
          1: return link_request::reg_read(REG_CONTROL);
          2: return link_request::reg_write(REG_SETTLE, fab_image.settle);
          default: return link_request::coef_read(rand_range(0, 31));
        endcase
      end
      "response": begin
        if (chance(50)) return link_request::capture_read(rand_range(0, 7), rand_range(0, 128), rand_range(1, 6), 0);
        return link_request::reg_read(chance(50) ? REG_SNAP : REG_OFFSET + rand_range(0, 7));
      end
      "rate": return link_request::rate_switch(chance(70) ? !bench_rate : bench_rate);
      default: return null;
    endcase
  endfunction

  // The first access after the reset, with what its response must show
  function automatic link_request first_request(output int kind);
    kind = rand_range(0, 2);
    case (kind)
      0: return link_request::reg_read(REG_STATUS);
      1: return link_request::reg_read(REG_CONTROL);
      default: return link_request::coef_read(rand_range(0, 31));
    endcase
  endfunction

  // Launches the transfer and returns at its first cycle
  task automatic transfer_begin(string transfer);
    rs_inflight = directed_request(transfer);
    stage_restart_seen = 1'b0;
    case (transfer)
      "request": begin
        stage_toggle = !probe_request_toggle;
        issue(rs_inflight);
        wait (rs_inflight.sent);
      end
      "response": begin
        logic [4:0] fifo_before;
        fifo_before = probe_fifo_write;
        issue(rs_inflight);
        wait (probe_fifo_write != fifo_before);
      end
      "pointer": begin
        @(posedge clk_tx);
        #1;
        stage_pointer = probe_pointer_tx;
      end
      "rate": begin
        issue(rs_inflight);
        wait (rs_inflight.done);
      end
      default: ;
    endcase
  endtask

  // One step: the reset placed `delay` after the first cycle of the transfer, held the minimum length
  task automatic reset_step(string transfer, bit obs, bit tx, bit fab, int delay, output int stage);
    longint start;
    int kind;
    bit early;
    link_request first;
    transfer_begin(transfer);
    #(delay);
    start = reset_time(0);
    #(start - $time);

    stage = (transfer == "pointer" || rs_inflight != null) ? transfer_stage(transfer) : -1;
    rs_stage = stage;
    rs_obs = obs;
    rs_tx = tx;
    rs_fab = fab;
    rs_assert_at = $time;
    rs_release_at = 0;
    rs_ready_at = -1;
    rs_first_taken_at = -1;
    rs_down_seen_at = -1;
    rs_fab_edges = 0;
    rs_out_words.delete();
    rs_out_times.delete();
    rs_out_first.delete();
    rs_first = null;
    rs_active = 1'b1;
    assert_resets(obs, tx, fab);

    // The first request is offered during the reset or at its release, and held until taken
    first = first_request(kind);
    early = chance(50);
    if (early) begin
      if (fab) begin
        @(posedge clk_fab);
        #1;
      end else if (obs) begin
        #(OBS_DOWN_PS);
      end
      rs_first = first;
      issue(first);
      offer_gap = 0;
      #(rs_assert_at + RESET_PS - $time);
    end else begin
      #(RESET_PS);
    end
    release_resets(obs, tx, fab);
    rs_release_at = $time;
    if (!early) begin
      rs_first = first;
      issue(first);
      offer_gap = 0;
    end

    if (rs_inflight != null && !rs_inflight.voided) finish_request(rs_inflight);
    finish_request(first);
    rs_active = 1'b0;
    check_step(transfer, first, kind);
    recover(transfer);
  endtask

  // What the interface specification requires of the step
  function automatic void check_step(string transfer, link_request first, int kind);
    int inflight_words;
    int inflight_length;
    bit link_reset;
    longint window;
    string where;
    where = $sformatf("%s step %0d (stage %0d, resets obs %0d tx %0d fab %0d)", transfer, rs_steps, rs_stage, rs_obs, rs_tx,
                      rs_fab);
    link_reset = rs_obs || rs_fab;
    window = rs_fab ? rs_fab_first_edge - rs_assert_at : OBS_DOWN_PS;

    // The request in flight: answered in full when the link is not reset, else at most the rest of its
    // response up to the moment the reset reaches the fab half, and nothing after that
    if (rs_inflight != null) begin
      if (!link_reset && !rs_inflight.done) fail($sformatf("%s: the request in flight got no response", where));
      inflight_words = 0;
      if (rs_inflight.status >= 0) inflight_words = 1 + rs_inflight.data.size();
      inflight_length = (rs_inflight.status >= 0) ? 1 + int'(rs_inflight.header[15:0])
                                                  : 1 + (rs_inflight.expect_count > 0 ? rs_inflight.expect_count : 0);
      foreach (rs_out_words[i]) begin
        if (rs_out_first[i]) break;
        if (!link_reset) continue;
        if (rs_out_times[i] - rs_assert_at > window) begin
          fail($sformatf("%s: response word %h taken %0d ps after the reset fell", where, rs_out_words[i],
                         rs_out_times[i] - rs_assert_at));
        end
        if (inflight_words >= inflight_length) fail($sformatf("%s: response word %h replayed or stale", where, rs_out_words[i]));
        else if (inflight_words == 0 && (rs_out_words[i][63:56] !== rs_inflight.opcode || rs_out_words[i][55:48] !== rs_inflight.tag)) begin
          fail($sformatf("%s: response header %h is not the request in flight's", where, rs_out_words[i]));
        end
        inflight_words++;
      end
    end else if (rs_out_words.size() > 0 && !rs_out_first[0]) begin
      fail($sformatf("%s: response word %h with no request in flight", where, rs_out_words[0]));
    end

    // The first request after the reset: taken when fab_in_ready rose, answered
    if (rs_ready_at < 0 || rs_first_taken_at != rs_ready_at) begin
      fail($sformatf("%s: first request taken at %0d ps, fab_in_ready rose at %0d ps", where, rs_first_taken_at, rs_ready_at));
    end
    if (!first.done) fail($sformatf("%s: the first request after the reset got no response", where));
    if (link_reset && rs_down_seen_at < 0) fail($sformatf("%s: the link never went down", where));
    if (first.done && first.status == 0) begin
      if (kind == 0) begin
        logic [31:0] value;
        value = first.data[0][31:0];
        check_status(value, -1, (rs_obs || rs_tx) ? -1 : 0, 0, -1, -1);
        if (rs_obs && value[3]) fail($sformatf("%s: STATUS slip set after rst_obs_n", where));
        if (rs_fab && !rs_obs && transfer != "rate" && value[2:0] != 3'd3 && value[2:0] != 3'd4) begin
          fail($sformatf("%s: STATUS engine state %0d after rst_fab_n, the channel must run on", where, value[2:0]));
        end
      end else if (kind == 1) begin
        void'(reg_read_result(first));
      end
    end
    rs_steps++;
    if (rs_stage >= 0) rs_stage_hits[transfer][rs_stage] = rs_stage_hits[transfer].exists(rs_stage)
                                                         ? rs_stage_hits[transfer][rs_stage] + 1 : 1;
    if (verbose) note($sformatf("%s: link down after %0d ps, ready %0d ps after the release", where,
                                rs_down_seen_at - rs_assert_at, rs_ready_at - rs_release_at));
  endfunction

  // Back to a known state: slip re-armed, new snap read, a channel that the reset stopped ends here
  task automatic recover(string transfer);
    logic [31:0] value;
    wait_words(60);
    read_status(value);
    if (rs_tx && !rs_obs) begin
      if (value[3]) begin
        int channel;
        channel = int'(value[10:8]);
        expect_frozen(channel);

        // A restart that the reset met began an epoch of its own, which froze after its first residual. Its
        // SNAP is read before the re-arm replaces it, and its updates may stop at any word up to here.
        if (snap_synced != epoch_count) begin
          window_count++;
          window_end[window_count] = core_edge;
          epoch_window[epoch_count] = window_count;
          sync_snap();
        end
        rearm();
        sync_snap();

        // The frozen set was trained on words that the bench cannot know, so known values replace it
        set_control(1'b0, channel, 1'b0);
        wait_words(20);
        for (int k = 0; k < 4; k++) coef_write(4 * channel + k, rand_range(-30000, 30000), rand_range(-30000, 30000));
      end else begin
        if (transfer != "rate") fail($sformatf("%s: no slip after rst_tx_n on a running channel (STATUS %h)", transfer, value));
        close_window(core_edge);
      end
    end

    // After a rate switch that rst_fab_n met, the channel restarts only if the image reached the core first
    if (value[2:0] == 3'd0 && !seg_active && core_image.control[0]) begin
      trans_q.delete();
      core_image = default_image();
    end
    if (core_image.control[0] && snap_synced != epoch_count) sync_snap();
    else if (core_image.control[0] && snap_pending) sync_snap();
  endtask

  // One transfer with one reset combination, stepped until the reset lands after the transfer
  task automatic test_reset_steps(string transfer);
    string which;
    bit obs;
    bit tx;
    bit fab;
    int step_ps;
    int limit;
    int stage;
    int missing;
    if (!PROBES) begin
      stop_run("the directed reset runs need the probes (+define+OEQ_RESET_PROBES, see tests/resets/run.sh)");
      return;
    end
    which = "all";
    void'($value$plusargs("reset=%s", which));
    obs = which == "obs" || which == "all";
    tx = which == "tx" || which == "all";
    fab = which == "fab" || which == "all";
    if (!(obs || tx || fab)) begin
      stop_run($sformatf("unknown reset %s", which));
      return;
    end
    configure_offsets();

    // Floor on the residuals that the model checks. After rst_tx_n alone, a step whose new write pointer
    // comes near the read address leaves its residuals up to the coefficients written after the re-arm
    // (some 250 words) not knowable, and these runs check 92 to 99.6 percent. Every other reset leaves
    // only the odd word that meets a buffer write.
    checked_floor_pct = (tx && !obs) ? 85 : 98;

    // A quarter of a core cycle per step meets every cycle of both clocks of the crossing at least twice,
    // but each transfer runs at its own pace, so a sweep is repeated until every stage has been met.
    // The pointer moves every cycle, so its steps run a fixed seven cycles past the tx edge.
    step_ps = half_a_ps / 2;
    limit = (transfer == "rate") ? 320 : ((transfer == "pointer") ? 28 : 160);
    for (int sweep = 0; sweep < 3; sweep++) begin
      for (int step = 0; step < limit; step++) begin
        directed_start(transfer == "rate" || transfer == "pointer");
        reset_step(transfer, obs, tx, fab, step * step_ps + rand_range(0, step_ps / 4), stage);
        if (run_over) return;
        if (transfer != "pointer" && stage >= last_stage(transfer)) break;
      end
      missing = 0;
      for (int s = 0; s < last_stage(transfer); s++) if (!rs_stage_hits[transfer].exists(s)) missing++;
      if (missing == 0) break;
    end

    missing = 0;
    for (int s = 0; s < last_stage(transfer); s++) begin
      if (!rs_stage_hits[transfer].exists(s)) begin
        fail($sformatf("%s: no reset step met stage %0d of the transfer", transfer, s));
        missing++;
      end
    end
    begin
      string hits;
      hits = "";
      foreach (rs_stage_hits[transfer][s]) hits = {hits, $sformatf(" %0d:%0d", s, rs_stage_hits[transfer][s])};
      $display("RESET_STEPS transfer %s reset %s steps %0d stages%s", transfer, which, rs_steps, hits);
    end
  endtask
