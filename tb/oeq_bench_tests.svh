// Test sequences of the top-level benches

  int wide_offset[8];
  int narrow_offset[8];

  task automatic power_up();
    longint release_time;
    repeat (3) @(posedge clk_tx);
    tx_checks = 1'b1;
    link_in_reset = 1'b1;
    link_reset_from = 8000;
    link_checks = 1'b1;
    release_time = RESET_PS;
    while (!clear_of_edges(release_time)) release_time += 7;
    #(release_time - $time);
    release_resets(1'b1, 1'b1, 1'b1);
    checks_on = 1'b1;
  endtask

  task automatic configure_offsets();
    for (int c = 0; c < 8; c++) begin
      wide_offset[c] = rand_range(20, 200);
      narrow_offset[c] = rand_range(10, 160);
      if (narrow_offset[c] == wide_offset[c]) narrow_offset[c]++;
      set_offset(c, wide_offset[c], narrow_offset[c]);
    end
  endtask

  function automatic logic [31:0] random_steps();
    logic [31:0] steps;
    for (int c = 0; c < 8; c++) steps[4 * c +: 4] = rand_range(2, 9);
    return steps;
  endfunction

  function automatic int other_channel(int channel);
    return (channel + rand_range(1, 7)) % 8;
  endfunction

  task automatic switch_channel(bit enable, int channel, bit adapt);
    int previous;
    previous = seg_count;
    obs_channel = channel;
    set_control(enable, channel, adapt);
    if (enable) wait_segment(previous, 1500);
  endtask

  task automatic read_coefficients(int channel);
    for (int k = 0; k < 4; k++) coef_read(4 * channel + k);
  endtask

  // Sustained wide traffic on a path with delay, gain and ripple
  task automatic test_workload();
    int channel;
    int offset;
    int start_presented;
    int start_edge;
    longint start_time;
    longint early;
    longint late;
    int samples;
    channel = 2;
    obs_channel = channel;
    path_delay = 120;
    out_ready_pct = 90;
    in_gap_max = 1;
    reg_write(REG_STEP, 32'h8888_8488);
    set_offset(channel, 100, 90);
    set_control(1'b1, channel, 1'b0);
    sync_snap();

    // Place the path inside the filter span from the measured base pointer
    offset = path_delay - 2 * host_lag;
    if (offset < 4 || offset > 240) begin
      fail($sformatf("base pointer lag %0d leaves no legal offset for the path", host_lag));
      offset = 100;
    end
    set_offset(channel, offset, 90);
    set_control(1'b0, channel, 1'b0);
    switch_channel(1'b1, channel, 1'b1);

    stat_abs_sum = 0;
    stat_words = 0;
    wait_residuals(200);
    early = stat_abs_sum / stat_words;
    wait_words(1300);

    // Steady state
    stat_abs_sum = 0;
    stat_words = 0;
    start_presented = presented;
    start_edge = core_edge;
    start_time = $time;
    wait_words(2500);
    late = stat_abs_sum / stat_words;
    samples = 2 * (presented - start_presented) * 1000 / (core_edge - start_edge);
    $display("FIGURE samples_per_kcycle %0d", samples);
    $display("FIGURE steady_start_ns %0d", start_time / 1000);
    $display("FIGURE steady_end_ns %0d", $time / 1000);
    note($sformatf("mean residual magnitude %0d before convergence, %0d in steady state", early, late));
    if (late * 8 > early) fail($sformatf("adaptation did not converge (%0d, then %0d)", early, late));
    expect_status(3, 0, 0, 0, channel);
  endtask

  // Narrow mode from the start, with gaps on both streams
  task automatic test_narrow();
    int first;
    int second;
    obs_valid_pct = 88;
    tx_valid_pct = 95;
    obs_wild_pct = 2;
    out_ready_pct = 60;
    configure_offsets();
    reg_write(REG_SETTLE, rand_range(0, 30));
    reg_write(REG_STEP, random_steps());
    rate_switch(1'b1);
    expect_status(0, 0, 0, 0, -1);
    first = rand_range(0, 7);
    second = other_channel(first);
    switch_channel(1'b1, first, 1'b1);
    sync_snap();
    wait_words(800);
    read_coefficients(second);
    switch_channel(1'b1, second, 1'b1);
    wait_words(500);
    expect_status(3, 0, 0, 0, second);
    switch_channel(1'b0, second, 1'b1);
    wait_words(30);
    expect_status(0, 0, 0, 0, -1);
    read_coefficients(first);
    read_coefficients(second);
  endtask

  // Rate switches with both converter clocks running
  task automatic test_rate();
    int first;
    int second;
    link_request read;
    link_request switch_request;
    out_ready_pct = 60;
    configure_offsets();
    reg_write(REG_SETTLE, rand_range(0, 20));
    reg_write(REG_STEP, random_steps());
    first = rand_range(0, 7);
    second = other_channel(first);
    switch_channel(1'b1, first, 1'b1);
    sync_snap();
    capture_start(0);
    wait_capture_done();
    expect_status(3, 0, 0, 1, first);

    // A held capture response ahead of the switch: no word may be lost
    out_ready_hold = 1'b1;
    read = link_request::capture_read(5, 0, 256, 0);
    switch_request = link_request::rate_switch(1'b1);
    issue(read);
    issue(switch_request);
    repeat (150) @(posedge clk_fab);
    if (switch_request.taken != 0) fail("RATE_SWITCH was taken while a response was held");
    if (read.done) fail("held capture response completed with fab_out_ready low");
    out_ready_hold = 1'b0;
    finish_request(read);
    capture_store(read);
    if (read.data.size() != 256) fail($sformatf("capture response carried %0d of 256 words", read.data.size()));
    check_capture();
    finish_request(switch_request);
    sync_snap();
    wait_words(600);
    expect_status(3, 0, 0, 0, first);

    // Narrow offsets of another channel, then back
    switch_channel(1'b1, second, 1'b1);
    wait_words(300);
    switch_channel(1'b1, first, 1'b1);
    wait_words(300);

    // Back to wide while adapting, then the same rate again
    rate_switch(1'b0);
    sync_snap();
    wait_words(400);
    expect_status(3, 0, 0, 0, first);
    rate_switch(1'b0);
    sync_snap();
    wait_words(300);
    switch_channel(1'b0, first, 1'b1);
    wait_words(20);
    read_coefficients(first);
    read_coefficients(second);
  endtask

  // Channel switches, saved sets and coefficient access
  task automatic test_channel();
    int first;
    int second;
    int third;
    logic [31:0] snap_before;
    logic [31:0] snap_after;
    obs_valid_pct = 95;
    out_ready_pct = 70;
    configure_offsets();
    reg_write(REG_SETTLE, rand_range(0, 40));
    reg_write(REG_STEP, random_steps());
    first = rand_range(0, 7);
    second = other_channel(first);
    do third = rand_range(0, 7); while (third == first || third == second);
    switch_channel(1'b1, first, 1'b1);
    sync_snap();
    reg_read(REG_SNAP, snap_before);
    wait_words(500);

    // The active channel's slots are busy to writes and read back the saved set
    coef_write(4 * first, 1000, -1000);
    coef_read(4 * first);
    coef_write(4 * second, 131071, -131072);
    coef_write(4 * second + 1, -100000, 90000);
    coef_write(4 * second + 2, 5000, -7000);
    coef_write(4 * second + 3, 1234, -4321);
    read_coefficients(second);

    // Away and back: same base pointer, saved set restored
    switch_channel(1'b1, second, 1'b1);
    wait_words(400);
    reg_read(REG_SNAP, snap_after);
    if (snap_after !== snap_before) fail($sformatf("SNAP moved at a channel switch (%0d, then %0d)", snap_before, snap_after));
    read_coefficients(first);
    coef_write(4 * third + 1, -77777, 66666);
    switch_channel(1'b1, first, 1'b1);
    wait_words(400);
    reg_read(REG_SNAP, snap_after);
    if (snap_after !== snap_before) fail($sformatf("SNAP moved at a channel switch (%0d, then %0d)", snap_before, snap_after));

    // Adaptation off and on again while running
    set_control(1'b1, first, 1'b0);
    wait_words(200);
    set_control(1'b1, first, 1'b1);
    wait_words(200);

    switch_channel(1'b1, third, 1'b1);
    wait_words(300);
    switch_channel(1'b0, third, 1'b1);
    wait_words(20);
    expect_status(0, 0, 0, 0, -1);
    coef_write(4 * first + 3, -5, 5);
    read_coefficients(first);
    read_coefficients(second);
    read_coefficients(third);
  endtask

  // Smallest, largest, odd and even offsets in both rates
  task automatic test_offsets();
    int offsets[6];
    int channel;
    obs_valid_pct = 96;
    configure_offsets();
    reg_write(REG_STEP, random_steps());
    reg_write(REG_SETTLE, rand_range(0, 10));
    offsets[0] = 4;
    offsets[1] = 240;
    offsets[2] = 5;
    offsets[3] = 239;
    offsets[4] = 2 * rand_range(3, 119);
    offsets[5] = 2 * rand_range(3, 118) + 1;
    channel = rand_range(0, 7);
    for (int rate = 0; rate < 2; rate++) begin
      if (rate == 1) rate_switch(1'b1);
      for (int i = 0; i < 6; i++) begin
        if (rate == 1 && i >= 4) break;
        channel = other_channel(channel);
        if (rate == 0) set_offset(channel, offsets[i], narrow_offset[channel]);
        else set_offset(channel, wide_offset[channel], offsets[i]);
        switch_channel(1'b1, channel, 1'b1);
        if (i == 0) sync_snap();
        wait_words(250);
      end
    end
  endtask

  // Captures, readout and requests that meet
  task automatic test_capture();
    int first;
    int second;
    link_request r;
    obs_valid_pct = 92;
    out_ready_pct = 75;
    configure_offsets();
    reg_write(REG_STEP, random_steps());
    first = rand_range(0, 7);
    second = other_channel(first);
    switch_channel(1'b1, first, 1'b1);
    sync_snap();
    wait_words(50);
    capture_start(0);

    // Contention while the capture runs
    capture_start(1);
    capture_read(0, 0, 16, 1);
    coef_write(4 * first + 1, 7, 7);
    for (int i = 0; i < 3; i++) begin
      logic [7:0] opcode;
      opcode = (i == 0) ? 8'h00 : ((i == 1) ? 8'h09 : 8'hff);
      r = link_request::simple(opcode, $sformatf("opcode %h", opcode), 2);
      run_request(r);
    end
    begin
      logic [31:0] value;
      reg_read(8'h30, value);
      reg_read(8'h18, value);
      reg_write(REG_STATUS, 32'h1);
      reg_write(REG_SNAP, 32'h1);
      reg_write(8'h7f, 32'h1);
    end
    if (!capture_running_sure()) fail("bench: capture finished before the contention requests");
    expect_status(3, 0, 1, 0, first);
    switch_channel(1'b1, second, 1'b1);
    wait_capture_done();
    expect_status(3, 0, 0, 1, second);

    // Readout in random pieces under back-pressure
    out_ready_pct = 50;
    for (int buffer = 0; buffer < 8; buffer++) begin
      int start;
      start = 0;
      while (start < 256) begin
        int count;
        count = chance(30) ? 256 - start : rand_range(1, 256 - start);
        capture_read(buffer, start, count, 0);
        start += count;
      end
    end
    capture_read(2, 0, 0, 3);
    capture_read(2, 0, 257, 3);
    capture_read(2, 200, 57, 3);
    capture_read(7, 0, 511, 3);
    capture_read(6, 255, 1, 0);
    check_capture();

    // A second capture that pauses while no channel runs
    out_ready_pct = 75;
    capture_start(0);
    expect_status(3, 0, 1, 0, second);
    switch_channel(1'b0, second, 1'b1);
    wait_words(300);
    expect_status(0, 0, 1, 0, -1);
    capture_read(4, 0, 8, 1);
    switch_channel(1'b1, first, 1'b1);
    wait_capture_done();
    expect_status(3, 0, 0, 1, first);
    capture_read(4, 0, 256, 0);
    capture_read(3, 128, 128, 0);
    capture_read(7, 17, 200, 0);
    check_capture();
  endtask

  // Slip from a stopped transmit clock on every channel and from a transmit reset
  task automatic test_slip();
    int channel;
    obs_valid_pct = 94;
    channel = rand_range(0, 7);
    configure_offsets();
    for (int c = 0; c < 8; c++) set_offset(c, 2 * rand_range(25, 45) + rand_range(0, 1), 61);
    reg_write(REG_STEP, random_steps());
    switch_channel(1'b1, channel, 1'b1);
    sync_snap();
    wait_words(300);

    // Stopped clock: frozen engine, residuals go on. Each stop outlasts the offset, so the
    // channel's buffer is read where the last sampled word is still waiting for a clock edge.
    for (int i = 0; i < 8; i++) begin
      if (i > 0) begin
        channel = (channel + 1) % 8;
        switch_channel(1'b1, channel, 1'b1);
        wait_words(60);
      end
      begin_disturbance();
      tx_stop = 1'b1;
      expect_frozen(channel);
      wait_words(150);
      tx_phase_ps = pick_tx_phase(half_tx_ps);
      tx_stop = 1'b0;
      wait_words(30);
      expect_status(4, 1, 0, 0, channel);
      rearm();
      sync_snap();
      wait_words((i == 7) ? 300 : 60);
    end
    expect_status(3, 0, 0, 0, channel);

    // Transmit reset during adaptation
    pulse_reset(1'b0, 1'b1, 1'b0, 3000);
    expect_frozen(channel);
    wait_words(100);
    rearm();
    sync_snap();
    wait_words(300);
    expect_status(3, 0, 0, 0, channel);
  endtask

  // One reset placed somewhere in a transfer, then a request in the first cycle after it
  task automatic reset_in_transfer(bit obs, bit tx, bit fab, output link_request pending);
    link_request r;
    if (capture_done_sure() && capture_known) r = link_request::capture_read(rand_range(0, 7), 0, 64, 0);
    else begin
      r = link_request::reg_read(REG_STATUS);
    end
    issue(r);
    pulse_reset(obs, tx, fab, rand_range(0, 200000));
    pending = r;
    offer_gap = 0;
  endtask

  task automatic test_resets();
    int channel;
    int segments_before;
    link_request r;
    logic [31:0] value;
    obs_valid_pct = 95;
    out_ready_pct = 60;
    channel = rand_range(0, 7);
    configure_offsets();
    switch_channel(1'b1, channel, 1'b1);
    sync_snap();
    capture_start(0);
    wait_capture_done();

    // Transmit reset alone: slip, then re-arm
    reset_in_transfer(1'b0, 1'b1, 1'b0, r);
    reg_read(REG_CONTROL, value);
    finish_request(r);
    expect_frozen(channel);
    rearm();
    sync_snap();
    wait_words(200);

    // Fabric reset alone during narrow traffic: the residuals go on unchanged
    rate_switch(1'b1);
    sync_snap();
    wait_words(200);
    reset_in_transfer(1'b0, 1'b0, 1'b1, r);
    reg_read(REG_CONTROL, value);
    expect_status(3, 0, 0, 0, channel);
    wait_words(200);

    // A re-arm with the image not loaded restarts the channel on the offsets that the core holds
    pulse_reset(1'b0, 1'b1, 1'b0, 3000);
    expect_frozen(channel);
    rearm();
    sync_snap();
    wait_words(200);
    set_control(1'b1, channel, 1'b1);
    set_offset(channel, wide_offset[channel], narrow_offset[channel]);
    wait_words(200);

    // Observation reset alone: back to wide, store zeroed, channel restarted from the image
    segments_before = seg_count;
    reset_in_transfer(1'b1, 1'b0, 1'b0, r);
    expect_status(-1, 0, 0, 0, -1);
    wait_segment(segments_before, 1500);
    sync_snap();
    expect_status(3, 0, 0, 0, channel);
    read_coefficients(channel);
    wait_words(200);

    // All together: image back to reset values and not loaded
    reset_in_transfer(1'b1, 1'b1, 1'b1, r);
    expect_status(0, 0, 0, 0, -1);
    reg_read(REG_CONTROL, value);
    wait_words(150);
    configure_offsets();
    switch_channel(1'b1, channel, 1'b1);
    sync_snap();
    wait_words(200);
  endtask

  // Replay of the Python model's vectors
  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic test_model();
    int helper;
    int half_offset;
    int offset;
    int k_next;
    logic [31:0] steps;
    for (int i = 0; i < 4; i++) begin
      string name;
      name = {model_dir, "/", (i == 0) ? "config" : ((i == 1) ? "ref" : ((i == 2) ? "obs" : "res")), ".hex"};
      if (!file_exists(name)) begin
        stop_run($sformatf("model vectors missing: %s (written by model/gen_vectors.py)", name));
        return;
      end
    end
    foreach (vec_config[i]) vec_config[i] = 'x;
    $readmemh({model_dir, "/config.hex"}, vec_config);
    vec_words = int'(vec_config[0]);
    vec_parity = int'(vec_config[1]);
    vec_step = int'(vec_config[2]);
    if ($isunknown(vec_config[3]) || int'(vec_config[3]) != TAPS || vec_words < 10 || vec_words > 4094 || vec_parity > 1
        || vec_step > 15) begin
      stop_run($sformatf("model vectors do not fit this bench: %0d words, parity %0d, step %0d, %0d taps (bench %0d)",
                         vec_words, vec_parity, vec_step, vec_config[3], TAPS));
      return;
    end
    foreach (vec_res[i]) vec_res[i] = 'x;
    $readmemh({model_dir, "/ref.hex"}, vec_ref, 0, vec_words + 1);
    $readmemh({model_dir, "/obs.hex"}, vec_obs, 0, vec_words - 1);
    $readmemh({model_dir, "/res.hex"}, vec_res, 0, vec_words - 1);
    if ($isunknown(vec_res[vec_words - 1])) begin
      stop_run("model vectors: res.hex is shorter than config.hex says");
      return;
    end

    // Base pointer from a helper channel without adaptation
    helper = 1;
    steps = 32'h8888_8888;
    steps[4 * vec_channel +: 4] = vec_step[3:0];
    reg_write(REG_STEP, steps);
    set_offset(helper, 60, 60);
    switch_channel(1'b1, helper, 1'b0);
    sync_snap();
    wait_words(20);
    set_control(1'b0, helper, 1'b0);

    // Offset with the vectors' parity; the reference lands where a(n) reads R[n + 2]
    half_offset = 20;
    offset = 2 * half_offset + vec_parity;
    set_offset(vec_channel, offset, offset);
    vec_obs_active = 1'b1;
    vec_first_word = NEVER;
    obs_channel = vec_channel;
    set_control(1'b1, vec_channel, 1'b1);
    vec_first_word = core_edge + 250;
    vec_k0 = host_k_bp + (vec_first_word - host_word) - half_offset - 2;
    k_next = tx_edges + 1 - 3;
    if (vec_k0 <= k_next + 2) fail($sformatf("bench: reference start %0d is not ahead of the transmit pointer %0d", vec_k0, k_next));
    vec_tx_active = 1'b1;
    while (core_edge < vec_first_word + vec_words + 10) @(core_tick);
    note($sformatf("model vectors: %0d words compared, %0d differ", vec_compared, vec_mismatches));
    if (vec_compared != vec_words) fail($sformatf("model vectors: %0d of %0d residuals compared", vec_compared, vec_words));
  endtask

  `include "oeq_bench_resets.svh"

  // Run
  initial begin
    oeq_model_state first_state;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("model_dir=%s", model_dir));
    verbose = $test$plusargs("verbose");
    tb_util::seed(seed);
    half_a_ps = int'(period_ns * 500.0);
    half_b_ps = 678;
    half_tx_ps = half_a_ps;
    tx_phase_ps = pick_tx_phase(half_tx_ps);
    fab_image = default_image();
    core_image = default_image();
    first_state = new(TAPS);
    first_state.zero_store();
    hyps.push_back(first_state);
    for (int c = 0; c < 8; c++) begin
      wide_offset[c] = 8;
      narrow_offset[c] = 8;
    end
    fork
      run_clock_a();
      run_clock_b(rand_range(50, 1300));
      run_clock_fab(rand_range(50, 1950));
      run_clock_tx();
    join_none
    fork
      begin
        #(longint'(watchdog_ns) * 1000);
        $display("BENCH FAIL: watchdog after %0d ns in test %s", watchdog_ns, test_name);
        $finish;
      end
    join_none
    note($sformatf("test %s, seed %0d, obs_a period %0d ps, tx phase %0d ps", test_name, seed, 2 * half_a_ps, tx_phase_ps));
    fork
      begin
        wait (run_over);
        finish_run();
      end
    join_none
    power_up();
    case (test_name)
      "workload": test_workload();
      "narrow": test_narrow();
      "rate": test_rate();
      "channel": test_channel();
      "offsets": test_offsets();
      "capture": test_capture();
      "slip": test_slip();
      "resets": test_resets();
      "model": test_model();
      "reset_request": test_reset_steps("request");
      "reset_response": test_reset_steps("response");
      "reset_pointer": test_reset_steps("pointer");
      "reset_rate": test_reset_steps("rate");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run_over = 1'b1;
  end
