// Shared body of the top-level benches; the including module sets TAPS and instantiates dut

  import oeq_tb_pkg::*;

  // Ports
  logic         clk_obs_a = 1'b0;
  logic         clk_obs_b = 1'b0;
  logic         clk_tx = 1'b0;
  logic         clk_fab = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_obs_n = 1'b0;
  logic         rst_tx_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic [47:0]  obs_data = '0;
  logic         obs_valid = 1'b0;
  logic [511:0] tx_in_data = '0;
  logic         tx_in_valid = 1'b0;
  wire  [511:0] tx_out_data;
  wire          tx_out_valid;
  wire  [63:0]  res_data;
  wire          res_valid;
  logic [63:0]  fab_in_data = '0;
  logic         fab_in_valid = 1'b0;
  wire          fab_in_ready;
  wire  [63:0]  fab_out_data;
  wire          fab_out_valid;
  logic         fab_out_ready = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // Register map and opcodes are in the package
  localparam int RESET_PS = 20000;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.9042;
  string model_dir = "tests/cases/model";
  int watchdog_ns = 120000;

  // Failures and random numbers
  function automatic void fail(string message);
    tb_util::fail(message);
  endfunction

  function automatic void note(string message);
    tb_util::note(message);
  endfunction

  function automatic int unsigned rand32();
    return tb_util::rand32();
  endfunction

  function automatic int rand_range(int low, int high);
    return tb_util::rand_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return tb_util::rand_range(0, 99) < percent;
  endfunction

  // Clocks
  int half_a_ps = 452;
  int half_b_ps = 678;
  int half_fab_ps = 1000;
  int half_tx_ps = 452;
  int tx_phase_ps = 200;
  longint rise_a = 0;
  longint rise_b = 0;
  longint rise_fab = 0;
  longint rise_tx = 0;
  bit tx_stop = 1'b0;
  bit tx_retime = 1'b0;
  bit tx_running = 1'b0;
  bit bench_rate = 1'b0;

  function automatic int core_half_ps();
    return bench_rate ? half_b_ps : half_a_ps;
  endfunction

  // Distance from t to the nearest edge of a clock that rose last at rise
  function automatic longint edge_distance(longint t, longint rise, int half);
    longint phase;
    phase = (t - rise) % half;
    if (phase < 0) phase += half;
    return (phase < half - phase) ? phase : half - phase;
  endfunction

  function automatic longint tx_rise_distance(longint t);
    longint phase;
    int period;
    period = 2 * half_tx_ps;
    phase = (t - rise_tx) % period;
    if (phase < 0) phase += period;
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  function automatic bit clear_of_edges(longint t);
    if (edge_distance(t, rise_a, half_a_ps) < 25) return 1'b0;
    if (edge_distance(t, rise_b, half_b_ps) < 25) return 1'b0;
    if (edge_distance(t, rise_fab, half_fab_ps) < 25) return 1'b0;
    if (tx_running && edge_distance(t, rise_tx, half_tx_ps) < 25) return 1'b0;
    if (tx_running && tx_rise_distance(t) < 110) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_clock_a();
    #(half_a_ps / 3);
    forever begin
      clk_obs_a = 1'b1;
      rise_a = $time;
      #(half_a_ps);
      clk_obs_a = 1'b0;
      #(half_a_ps);
    end
  endtask

  task automatic run_clock_b(int phase);
    #(phase);
    forever begin
      clk_obs_b = 1'b1;
      rise_b = $time;
      #(half_b_ps);
      clk_obs_b = 1'b0;
      #(half_b_ps);
    end
  endtask

  task automatic run_clock_fab(int phase);
    #(phase);
    forever begin
      clk_fab = 1'b1;
      rise_fab = $time;
      #(half_fab_ps);
      clk_fab = 1'b0;
      #(half_fab_ps);
    end
  endtask

  // The transmit clock runs at the core rate with its own phase to the core source
  task automatic run_clock_tx();
    forever begin
      if (bench_rate) @(posedge clk_obs_b);
      else @(posedge clk_obs_a);
      #(tx_phase_ps);
      tx_retime = 1'b0;
      tx_running = 1'b1;
      while (!tx_retime && !tx_stop) begin
        clk_tx = 1'b1;
        rise_tx = $time;
        #(half_tx_ps);
        clk_tx = 1'b0;
        #(half_tx_ps);
      end
      tx_running = 1'b0;
      if (tx_stop) wait (!tx_stop);
    end
  endtask

  // Keep transmit edges at least 60 ps from either core edge
  function automatic int pick_tx_phase(int half);
    int phase;
    do begin
      phase = rand_range(60, 2 * half - 60);
    end while (phase > half - 60 && phase < half + 60);
    return phase;
  endfunction

  function automatic void set_tx_rate(bit rate);
    half_tx_ps = rate ? half_b_ps : half_a_ps;
    tx_phase_ps = pick_tx_phase(half_tx_ps);
    tx_retime = 1'b1;
  endfunction

  // Transmit history: every buffer write in order, G counting over all tx epochs
  logic [511:0] hist_data[$];
  int hist_k[$];
  int hist_epoch[$];
  longint hist_time[$];
  longint hist_land_low[$];
  longint hist_land_high[$];
  int land_pending[2] = '{-1, -1};
  int epoch_first_g[int];
  int tx_epoch = 0;
  int tx_edges = 0;
  int tx_valid_pct = 100;

  // Last two sampled words for the pipeline check
  logic [512:0] tx_seen[2];
  int tx_seen_k[2];
  int tx_seen_count = 0;
  bit tx_checks = 1'b0;

  // Model vectors (reference words, observations, expected residuals)
  logic [31:0] vec_config[4];
  logic [63:0] vec_ref[4096];
  logic [47:0] vec_obs[4096];
  logic [63:0] vec_res[4096];
  int vec_words = 0;
  int vec_parity = 0;
  int vec_step = 0;
  bit vec_tx_active = 1'b0;
  int vec_channel = 5;
  int vec_k0 = 0;
  bit vec_obs_active = 1'b0;
  int vec_first_word = NEVER;
  int vec_mismatches = 0;
  int vec_compared = 0;

  function automatic logic [15:0] random_component();
    int value;
    value = rand_range(-5500, 5500) + rand_range(-5500, 5500) + rand_range(-5500, 5500);
    return value[15:0];
  endfunction

  function automatic int latest_g();
    return hist_data.size() - 1;
  endfunction

  function automatic int g_of(int epoch, int k);
    int g;
    if (k < 1 || !epoch_first_g.exists(epoch)) return -1;
    g = epoch_first_g[epoch] + k - 1;
    if (g >= hist_data.size() || hist_epoch[g] != epoch) return -1;
    return g;
  endfunction

  longint zero_land_low[int];
  longint zero_land_high[int];

  always @(negedge rst_tx_n) tx_epoch++;

  always @(posedge clk_tx) begin
    logic [512:0] expected;
    bit loose;
    if (tx_checks && tx_seen_count >= 2) begin
      loose = 1'b0;
      if (tx_seen_k[0] == 0) expected = '0;
      else if (tx_seen_k[0] >= 4 && tx_seen_k[1] >= 4) expected = tx_seen[1];
      else begin
        expected = tx_seen[1];
        loose = 1'b1;
      end
      if (!rst_tx_n) loose = 1'b1;
      if ({tx_out_valid, tx_out_data} !== expected
          && !(loose && {tx_out_valid, tx_out_data} === '0)) begin
        fail($sformatf("tx_out after %0d edges of the tx epoch: valid %b, expected valid %b, data %s",
                       tx_seen_k[0], tx_out_valid, expected[512],
                       (tx_out_data === expected[511:0]) ? "matches" : "differs"));
      end
    end
    if (rst_tx_n) tx_edges++;
    else tx_edges = 0;

    // Zero at address 0: edge 4 for channels 0 to 3, edges 4 and 5 for channels 4 to 7
    if (tx_edges == 4) zero_land_low[tx_epoch] = $time;
    if (tx_edges == 4 || tx_edges == 5) zero_land_high[tx_epoch] = $time;

    // Channels 0 to 3 land from the first stage, 4 to 7 a cycle later; a reset loses both
    if (tx_edges == 0) land_pending = '{-1, -1};
    else begin
      if (land_pending[0] >= 0) hist_land_low[land_pending[0]] = $time;
      if (land_pending[1] >= 0) hist_land_high[land_pending[1]] = $time;
      land_pending[1] = land_pending[0];
      land_pending[0] = -1;
    end
    tx_seen[1] = tx_seen[0];
    tx_seen_k[1] = tx_seen_k[0];
    tx_seen[0] = {tx_in_valid, tx_in_data};
    tx_seen_k[0] = tx_edges;
    if (tx_seen_count < 2) tx_seen_count++;
    if (tx_edges >= 4) begin
      if (!epoch_first_g.exists(tx_epoch)) epoch_first_g[tx_epoch] = hist_data.size();
      hist_data.push_back(tx_in_valid ? tx_in_data : '0);
      hist_k.push_back(tx_edges - 3);
      hist_epoch.push_back(tx_epoch);
      hist_time.push_back($time);
      hist_land_low.push_back(NEVER);
      hist_land_high.push_back(NEVER);
      land_pending[0] = hist_data.size() - 1;
    end
  end

  always @(negedge clk_tx) begin
    int k_next;
    k_next = rst_tx_n ? tx_edges + 1 - 3 : -100;
    for (int c = 0; c < 8; c++) begin
      for (int s = 0; s < 4; s++) tx_in_data[64 * c + 16 * s +: 16] <= random_component();
    end
    tx_in_valid <= chance(tx_valid_pct);
    if (vec_tx_active && k_next >= vec_k0 && k_next <= vec_k0 + vec_words + 1) begin
      tx_in_data[64 * vec_channel +: 64] <= vec_ref[k_next - vec_k0];
      tx_in_valid <= 1'b1;
    end
  end

  // Observation stream
  int core_edge = 0;
  event core_tick;
  logic [47:0] log_obs[int];
  bit log_valid[int];
  int log_kref[int];
  longint log_time[int];
  int obs_valid_pct = 100;
  int obs_invalid_run = 0;
  int obs_wild_pct = 0;
  int obs_channel = 0;
  int path_delay = 120;
  int path_i[MAX_TAPS] = '{205, 2867, -164, 41};
  int path_q[MAX_TAPS] = '{82, -1229, 123, -20};

  function automatic void tx_sample_at(int epoch, int sample, int channel, output int x_i, output int x_q);
    int g;
    int half;
    logic [63:0] word;
    g = g_of(epoch, sample >>> 1);
    half = sample & 1;
    if (g < 0) begin
      x_i = 0;
      x_q = 0;
      return;
    end
    word = hist_data[g][64 * channel +: 64];
    x_i = tx_sample(word[32 * half +: 16]);
    x_q = tx_sample(word[32 * half + 16 +: 16]);
  endfunction

  // Delay, gain and ripple on the observed channel, relative to the newest transmit word
  function automatic logic [47:0] path_word(int kref_g);
    logic [47:0] word;
    int epoch;
    int k;
    if (kref_g < 0) return '0;
    epoch = hist_epoch[kref_g];
    k = hist_k[kref_g];
    for (int h = 0; h < 2; h++) begin
      longint sum_i;
      longint sum_q;
      int o_i;
      int o_q;
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < TAPS; j++) begin
        int x_i;
        int x_q;
        tx_sample_at(epoch, 2 * k + h - path_delay - j, obs_channel, x_i, x_q);
        sum_i += longint'(path_i[j]) * x_i - longint'(path_q[j]) * x_q;
        sum_q += longint'(path_i[j]) * x_q + longint'(path_q[j]) * x_i;
      end
      o_i = saturate(((sum_i + 2048) >>> 12) + rand_range(-2, 2), 12);
      o_q = saturate(((sum_q + 2048) >>> 12) + rand_range(-2, 2), 12);
      if (chance(obs_wild_pct)) begin
        o_i = chance(50) ? 2047 : -2048;
        o_q = rand_range(-2048, 2047);
      end
      word[24 * h +: 12] = o_i[11:0];
      word[24 * h + 12 +: 12] = o_q[11:0];
    end
    return word;
  endfunction

  function automatic void core_fall();
    int word;
    bit valid;
    logic [47:0] data;
    int kref;
    word = core_edge + 1;
    kref = latest_g();
    if (kref >= 0 && hist_epoch[kref] != tx_epoch) kref = -1;
    valid = chance(obs_valid_pct) || obs_invalid_run >= 3;
    data = path_word(kref);
    if (vec_obs_active) begin
      valid = (word >= vec_first_word && word < vec_first_word + vec_words);
      data = valid ? vec_obs[word - vec_first_word] : '0;
    end
    if (!valid) data = {rand32(), rand32()};
    obs_invalid_run = valid ? 0 : obs_invalid_run + 1;
    log_obs[word] = data;
    log_valid[word] = valid;
    log_kref[word] = kref;
    log_time[word] = $time + core_half_ps();
    obs_data <= data;
    obs_valid <= valid;
  endfunction

  // Bench copy of the core clock; its glitch at a rate change falls while the core is held in reset
  wire core_source = bench_rate ? clk_obs_b : clk_obs_a;

  always @(negedge core_source) core_fall();

  // Residual checker: which words must, may or must not have a residual
  typedef enum int {T_START, T_STOP, T_SNAP} trans_kind_t;
  typedef struct packed {
    trans_kind_t kind;
    int id;
    int channel;
    int offset;
    int step;
    bit adapt;
    bit save;
    int timing;
    int deadline;
    int last_adapt;
    int settle;
  } transition_t;

  transition_t trans_q[$];
  bit checks_on = 1'b0;
  bit seg_active = 1'b0;
  int seg_channel = 0;
  int seg_count = 0;
  bit snap_pending = 1'b1;
  int epoch_count = 0;
  int epoch_first_word[int];
  int epoch_first_kref[int];
  bit core_resetting = 1'b0;
  int core_reset_edge = 0;
  bit core_reset_zero = 1'b0;
  bit core_reset_moves_clock = 1'b0;
  int presented = 0;
  logic [47:0] pres_obs[int];
  logic [63:0] pres_res[int];
  int pres_word[int];

  // Start latency, counted from the core edge at which the core side takes the command (the taking edge),
  // which the bench derives from the ports. From the taking edge to the first word that can carry a
  // residual: one cycle to see the command, 2 + TAPS to drain and save, TAPS + 2 to load and SETTLE + 8
  // to settle, and the word then in the error stage.
  function automatic int start_latency(int settle, bit save);
    return settle + TAPS + 10 + (save ? TAPS + 2 : 0);
  endfunction

  class start_timing;
    string what;
    bit save;
    int latency;
    longint handover;
    int push_delay;
    bit known;
    int reset_taking;
    int taking[$];
    int first_word;

    function new(string what, int settle, bit save);
      this.what = what;
      this.save = save;
      latency = start_latency(settle, save);
      handover = -1;
      push_delay = 0;
      known = 1'b0;
      reset_taking = -1;
      first_word = NEVER;
    endfunction
  endclass

  // The taking edge after rst_obs_n rises, once the store is zeroed
  localparam int RESET_TAKING_EDGE = 49;

  longint core_time[int];
  longint fab_time[int];
  start_timing timing_of[int];
  int timing_count = 0;
  start_timing timing_requests[$];
  start_timing timing_restarts[$];
  start_timing timing_checks[$];
  start_timing response_timing = null;
  link_request response_request = null;
  bit response_offered = 1'b0;
  bit ready_low_seen = 1'b0;
  int store_free_edge = 0;
  int starts_exact = 0;
  int starts_two = 0;
  int starts_unchecked = 0;

  function automatic int add_timing(start_timing timing);
    timing_count++;
    timing_of[timing_count] = timing;
    return timing_count;
  endfunction

  // A request is handed to the core at the second fab edge after its last word is taken, and taken at
  // the sixth core edge after that, or later while the store is busy
  function automatic int request_timing(link_request r, int settle, bit save);
    start_timing timing;
    timing = new($sformatf("%s (request %0d)", r.name, r.id), settle, save);
    timing.handover = $time + 4 * half_fab_ps;
    if (r.opcode == OP_REARM || r.opcode == OP_COEF_WRITE) timing.push_delay = 3;
    else if (r.opcode != OP_COEF_READ && r.opcode != OP_RATE_SWITCH) timing.push_delay = 1;
    timing_requests.push_back(timing);
    response_timing = timing;
    response_request = r;
    response_offered = 1'b0;
    return add_timing(timing);
  endfunction

  // The image resent after a rate switch is handed over inside the block, so its taking edge comes from
  // the rise of fab_in_ready that follows the acknowledge
  function automatic int restart_timing(int settle);
    start_timing timing;
    timing = new("the restart after a rate switch", settle, 1'b0);
    timing_restarts.push_back(timing);
    ready_low_seen = 1'b0;
    return add_timing(timing);
  endfunction

  // Called as rst_obs_n rises: nothing is taken before the fixed edge, and the resent image is taken there.
  // A restart of a rate switch that the reset cut short never comes.
  function automatic void restart_after_reset();
    start_timing timing;
    timing_restarts.delete();
    store_free_edge = core_edge + RESET_TAKING_EDGE;
    if (!core_image.control[0]) return;
    timing = new("the restart after rst_obs_n", int'(core_image.settle[7:0]), 1'b0);
    timing.taking = '{core_edge + RESET_TAKING_EDGE};
    timing.known = 1'b1;
    busy_after(timing);
    timing.reset_taking = core_edge + RESET_TAKING_EDGE;
    timing_restarts.push_back(timing);
    ready_low_seen = 1'b0;
    trans_q.push_back(start_of(core_image, 1'b0, add_timing(timing)));
  endfunction

  function automatic void busy_after(start_timing timing);
    foreach (timing.taking[i]) begin
      int free;
      free = timing.taking[i] + TAPS + 5 + (timing.save ? TAPS + 2 : 0);
      if (free > store_free_edge) store_free_edge = free;
    end
  endfunction

  // Core edge: hand-overs that this edge is the first after
  function automatic void timing_core_edge();
    start_timing waiting[$];
    core_time[core_edge] = $time;
    if (core_time.exists(core_edge - 4000)) core_time.delete(core_edge - 4000);
    foreach (timing_requests[i]) begin
      start_timing timing;
      timing = timing_requests[i];
      if ($time < timing.handover) begin
        waiting.push_back(timing);
        continue;
      end

      // A core edge at the very time of the hand-over may see the toggle or miss it
      if ($time == timing.handover) timing.taking = '{core_edge + 5, core_edge + 6};
      else timing.taking = '{core_edge + 5};
      foreach (timing.taking[j]) if (timing.taking[j] < store_free_edge) timing.taking[j] = store_free_edge;
      if (timing.taking.size() == 2 && timing.taking[0] == timing.taking[1]) void'(timing.taking.pop_back());
      timing.known = 1'b1;
      busy_after(timing);
    end
    timing_requests = waiting;

    // First residuals whose taking edge is known
    waiting.delete();
    foreach (timing_checks[i]) begin
      if (timing_checks[i].known) check_start(timing_checks[i]);
      else if (core_edge > timing_checks[i].first_word + 200) begin
        fail($sformatf("start by %s: no taking edge could be derived for its first residual (word %0d)",
                       timing_checks[i].what, timing_checks[i].first_word));
      end else waiting.push_back(timing_checks[i]);
    end
    timing_checks = waiting;
  endfunction

  function automatic string edge_list(int edges[$]);
    string text;
    text = "";
    foreach (edges[i]) text = {text, (i > 0) ? " " : "", $sformatf("%0d", edges[i])};
    return (edges.size() == 0) ? "none" : text;
  endfunction

  // Taking edges whose next core edge was first seen by the fab edge 'sampled'
  function automatic void edges_seen_at(int sampled, int offset, output int edges[$]);
    edges.delete();
    if (!fab_time.exists(sampled) || !fab_time.exists(sampled - 1)) return;
    for (int c = core_edge; c > core_edge - 60; c--) begin
      if (!core_time.exists(c + offset)) continue;
      if (core_time[c + offset] >= fab_time[sampled - 1] && core_time[c + offset] <= fab_time[sampled]) edges.push_front(c);
    end
  endfunction

  // Fab edge: the response of a request that starts a channel, and the rise of fab_in_ready after a restart
  function automatic void timing_fab_edge();
    fab_time[fab_edge] = $time;
    if (fab_time.exists(fab_edge - 4000)) fab_time.delete(fab_edge - 4000);

    // The response is pushed push_delay core edges after the taking edge, and fab_out_valid is seen
    // four fab edges after the first fab edge that samples the push
    if (response_timing != null && fab_out_valid === 1'b1 && !response_offered) begin
      response_offered = 1'b1;
      if (response_request.voided || response_timing.push_delay == 0) ;
      else if (!response_timing.known) begin
        fail($sformatf("%s: response offered before the core side can have taken the request", response_timing.what));
      end else begin
        int seen[$];
        bit match;
        edges_seen_at(fab_edge - 4, response_timing.push_delay, seen);
        match = 1'b0;
        foreach (response_timing.taking[i]) foreach (seen[j]) if (seen[j] == response_timing.taking[i]) match = 1'b1;
        if (!match) begin
          fail($sformatf("%s: response offered at fab edge %0d, which does not follow taking edge %0d (the offer fits %s)",
                         response_timing.what, fab_edge, response_timing.taking[0], edge_list(seen)));
        end
      end
      response_timing = null;
    end

    // A fab reset takes the link down on its own, so the next rise of fab_in_ready says nothing of a
    // restart in progress. Such a restart keeps no taking edge and is counted as not checked.
    if (rst_fab_n === 1'b0 && timing_restarts.size() > 0) begin
      foreach (timing_restarts[i]) timing_restarts[i].known = 1'b1;
      timing_restarts.delete();
      ready_low_seen = 1'b0;
    end

    // The acknowledge toggles one core edge after the taking edge, and fab_in_ready rises at the fourth fab
    // edge after the first one that samples it, seen one edge later
    if (timing_restarts.size() > 0) begin
      if (fab_in_ready === 1'b0) ready_low_seen = 1'b1;
      else if (fab_in_ready === 1'b1 && ready_low_seen) begin
        start_timing timing;
        int seen[$];
        timing = timing_restarts.pop_front();
        edges_seen_at(fab_edge - 4, 1, seen);
        if (timing.reset_taking >= 0) begin
          bit match;
          match = 1'b0;
          foreach (seen[j]) if (seen[j] == timing.reset_taking) match = 1'b1;
          if (!match) begin
            fail($sformatf("%s: fab_in_ready rose at fab edge %0d, which does not follow taking edge %0d (it fits %s)",
                           timing.what, fab_edge, timing.reset_taking, edge_list(seen)));
          end
        end else begin

          // The resent image is handed over at a fab edge, so the taking edge is the sixth core edge after one
          foreach (seen[j]) begin
            int first;
            first = seen[j] - 5;
            if (!core_time.exists(first - 1)) continue;
            for (int x = fab_edge; x > fab_edge - 20; x--) begin
              if (fab_time.exists(x) && fab_time[x] >= core_time[first - 1] && fab_time[x] <= core_time[first]) begin
                timing.taking.push_back(seen[j]);
                break;
              end
            end
          end
          if (timing.taking.size() == 0) begin
            fail($sformatf("%s: fab_in_ready rose at fab edge %0d, which fits no taking edge", timing.what, fab_edge));
          end
          timing.known = 1'b1;
          busy_after(timing);
        end
        ready_low_seen = 1'b0;
      end
    end
  endfunction

  // The first residual must be that of the first word with obs_valid at or after taking edge + latency
  function automatic void check_start(start_timing timing);
    string expected;
    bit match;
    match = 1'b0;
    expected = "";
    foreach (timing.taking[i]) begin
      int first;
      first = timing.taking[i] + timing.latency;
      while (first < timing.first_word && !obs_ok(first)) first++;
      if (first == timing.first_word) match = 1'b1;
      expected = {expected, (i > 0) ? " or " : "", $sformatf("%0d", first)};
    end
    if (timing.taking.size() == 0) begin
      starts_unchecked++;
      return;
    end
    if (!match) begin
      fail($sformatf("start by %s: first residual at word %0d, %0d words after taking edge %0d; expected word %s (latency %0d words)",
                     timing.what, timing.first_word, timing.first_word - timing.taking[0], timing.taking[0], expected,
                     timing.latency));
    end
    if (timing.taking.size() == 1) starts_exact++;
    else starts_two++;
  endfunction

  function automatic void first_residual(int id, int word);
    if (!timing_of.exists(id)) begin
      fail($sformatf("bench: channel start without a timing record (word %0d)", word));
      return;
    end
    timing_of[id].first_word = word;
    timing_checks.push_back(timing_of[id]);
    timing_of.delete(id);
  endfunction

  // Workload statistics
  longint stat_abs_sum = 0;
  int stat_words = 0;

  function automatic int obs_ok(int word);
    return log_valid.exists(word) ? log_valid[word] : 0;
  endfunction

  function automatic void set_stop_deadline(int id, int deadline);
    foreach (trans_q[i]) if (trans_q[i].kind == T_STOP && trans_q[i].id == id) trans_q[i].deadline = deadline;
  endfunction

  // Reference model queue, consumed in word order once the facts it needs are known
  typedef enum int {M_WORD, M_START, M_END, M_ZERO, M_WRITE, M_CHECK, M_OPEN, M_DISTURB, M_LAST} mkind_t;
  typedef struct packed {
    mkind_t kind;
    int word;
    int a0;
    int a1;
    int a2;
    int a3;
    int a4;
    int a5;
    int a6;
    logic [63:0] data;
    logic [47:0] obs;
    longint t;
  } mitem_t;

  mitem_t model_q[$];

  function automatic mitem_t model_item(mkind_t kind, int word);
    mitem_t item;
    item = '0;
    item.kind = kind;
    item.word = word;
    return item;
  endfunction

  function automatic void segment_end(bit save);
    mitem_t item;
    item = model_item(M_END, 0);
    item.a0 = save;
    model_q.push_back(item);
    seg_active = 1'b0;
  endfunction

  // A write that stops the channel and changes adapt: the last word that the channel can present is in the
  // error stage when the engine sees the command, so its update follows the new adapt bit. That word is the
  // last one presented unless words without obs_valid follow it, and then both cases are kept.
  function automatic void last_word_adapt(int value, bit sure);
    mitem_t item;
    item = model_item(M_LAST, pres_word[presented - 1]);
    item.a0 = value;
    item.a1 = sure && disturb_word == NEVER;
    model_q.push_back(item);
  endfunction

  function automatic void present(int word, logic [63:0] residual);
    mitem_t item;
    pres_obs[presented] = log_obs[word];
    pres_res[presented] = residual;
    pres_word[presented] = word;
    presented++;
    item = model_item(M_WORD, word);
    item.obs = log_obs[word];
    item.data = residual;
    item.a0 = log_kref[word];
    item.a1 = 2 * core_half_ps();
    item.t = log_time[word];
    model_q.push_back(item);
    for (int h = 0; h < 2; h++) begin
      int r_i;
      int r_q;
      r_i = int'($signed(residual[32 * h +: 16]));
      r_q = int'($signed(residual[32 * h + 16 +: 16]));
      stat_abs_sum += (r_i < 0 ? -r_i : r_i) + (r_q < 0 ? -r_q : r_q);
    end
    stat_words++;
    if (vec_obs_active && word >= vec_first_word && word < vec_first_word + vec_words) begin
      vec_compared++;
      if (residual !== vec_res[word - vec_first_word]) begin
        vec_mismatches++;
        if (vec_mismatches <= 5) begin
          fail($sformatf("vector %0d: residual %h, the model vectors give %h", word - vec_first_word, residual,
                         vec_res[word - vec_first_word]));
        end
      end
    end
  endfunction

  function automatic void check_word(int word, bit valid, logic [63:0] residual);
    bit observed;
    observed = obs_ok(word);
    if (!valid && residual !== '0) fail($sformatf("res_data %h while res_valid is 0 (word %0d)", residual, word));
    if (valid && !observed && !(core_resetting && core_reset_moves_clock && core_edge <= core_reset_edge + 2)) begin
      fail($sformatf("residual for word %0d, which had no obs_valid", word));
    end
    if (vec_obs_active && word >= vec_first_word && word < vec_first_word + vec_words && !valid) begin
      fail($sformatf("vector %0d (word %0d) got no residual", word - vec_first_word, word));
    end

    // Core reset: residuals already in the output stage may still appear. From narrow mode the reset also
    // moves the core to clk_obs_a at a point the bench cannot see, so those words are not numbered.
    if (core_resetting) begin
      if (core_edge <= core_reset_edge + 2) begin
        if (valid && seg_active && !core_reset_moves_clock) present(word, residual);
        return;
      end
      core_resetting = 1'b0;
      if (seg_active) segment_end(1'b0);
      if (core_reset_zero) model_q.push_back(model_item(M_ZERO, 0));
      trans_q.delete();
      snap_pending = 1'b1;
    end

    while (!seg_active && trans_q.size() > 0 && trans_q[0].kind == T_SNAP) begin
      snap_pending = 1'b1;
      void'(trans_q.pop_front());
    end

    if (valid) begin
      if (seg_active) begin
        if (trans_q.size() > 0 && trans_q[0].kind == T_STOP && word >= trans_q[0].deadline) begin
          fail($sformatf("residual for word %0d after the stop took effect (response at word %0d)", word,
                         trans_q[0].deadline));
        end
        present(word, residual);
      end else if (trans_q.size() > 0 && trans_q[0].kind == T_START) begin
        transition_t start;
        mitem_t item;
        start = trans_q.pop_front();
        first_residual(start.timing, word);
        seg_active = 1'b1;
        seg_channel = start.channel;
        seg_count++;
        item = model_item(M_START, word);
        item.a0 = start.channel;
        item.a1 = start.offset;
        item.a2 = start.step;
        item.a3 = start.adapt;
        item.a4 = -1;
        item.a5 = log_kref[word];
        item.a6 = start.settle;
        if (snap_pending) begin
          snap_pending = 1'b0;
          epoch_count++;
          epoch_first_word[epoch_count] = word;
          epoch_first_kref[epoch_count] = log_kref[word];
          item.a4 = epoch_count;
        end
        model_q.push_back(item);
        present(word, residual);
      end else begin
        fail($sformatf("residual for word %0d with no channel started", word));
      end
    end else if (seg_active) begin
      if (trans_q.size() > 0 && trans_q[0].kind == T_STOP) begin
        if (observed || word >= trans_q[0].deadline) begin
          if (trans_q[0].last_adapt >= 0) last_word_adapt(trans_q[0].last_adapt, observed && word == pres_word[presented - 1] + 1);
          segment_end(trans_q[0].save);
          void'(trans_q.pop_front());
        end
      end else if (observed) begin
        fail($sformatf("no residual for word %0d on channel %0d", word, seg_channel));
      end
    end else begin
      while (trans_q.size() >= 2 && trans_q[0].kind == T_START && trans_q[1].kind == T_STOP
             && word >= trans_q[1].deadline) begin
        void'(trans_q.pop_front());
        void'(trans_q.pop_front());
      end
      while (trans_q.size() > 0 && trans_q[0].kind == T_STOP) void'(trans_q.pop_front());
    end
  endfunction

  task automatic core_rise();
    int word;
    bit valid;
    logic [63:0] residual;
    core_edge++;
    timing_core_edge();
    word = core_edge - 4;
    valid = res_valid;
    residual = res_data;
    if (checks_on) begin
      if (valid === 1'bx || valid === 1'bz) fail("res_valid is unknown");
      else check_word(word, valid, residual);
      model_run();
    end
    if (log_obs.exists(word - 300)) begin
      log_obs.delete(word - 300);
      log_valid.delete(word - 300);
      log_kref.delete(word - 300);
      log_time.delete(word - 300);
    end
    -> core_tick;
  endtask

  always @(posedge core_source) core_rise();

  // Reference model state
  oeq_model_state hyps[$];
  bit model_broken = 1'b0;
  int snap_value[int];
  int epoch_window[int];
  bit anchor_known = 1'b0;
  int anchor_word = 0;
  int anchor_epoch = 0;
  int anchor_k = 0;
  int model_channel = 0;
  int model_offset = 8;
  int model_step = 8;
  int disturb_word = NEVER;
  int disturb_last = -NEVER;
  bit window_open = 1'b0;
  bit window_closed = 1'b0;
  int window_id = 0;
  int window_lo = 0;
  int window_hi = 0;
  bit window_value = 1'b0;
  int words_checked = 0;
  int words_unchecked = 0;

  function automatic logic [63:0] slice(int g, int channel);
    return hist_data[g][64 * channel +: 64];
  endfunction

  // Content of one buffer address from the write times, for words after a transmit disturbance
  function automatic bit physical_word(int address, longint t, int period, int channel, output logic [63:0] word);
    longint near_low;
    longint near_high;
    longint zero_landed;

    // Word n reads its three buffer words at core edges n-5 to n-3. A write that landed 7 cycles before
    // edge n is therefore read, which keeps every legal offset (D of 4 or more with bp 8 or 9 words behind
    // the newest word) knowable, and anything nearer is left open.
    near_low = t - 7 * period;
    near_high = t + 4 * period;
    word = '0;

    // Address 0 also takes the zero of the first edge out of each tx reset
    zero_landed = -1;
    if (address == 0) begin
      for (int e = tx_epoch; e >= 0; e--) begin
        longint landed;
        if (!zero_land_low.exists(e)) continue;
        landed = (channel < 4) ? zero_land_low[e] : zero_land_high[e];
        if (landed > near_high) continue;
        zero_landed = landed;
        break;
      end
    end

    for (int g = hist_data.size() - 1; g >= 0; g--) begin
      longint landed;
      if ((hist_k[g] & 127) != address) continue;
      landed = (channel < 4) ? hist_land_low[g] : hist_land_high[g];
      if (landed > near_high) continue;
      if (zero_landed > landed) break;
      if (landed >= near_low) return 1'b0;
      word = slice(g, channel);
      return 1'b1;
    end
    if (zero_landed < 0) return 1'b0;
    return zero_landed < near_low;
  endfunction

  // 0: window known, 1: not knowable (skip the value), 2: bench or design fault
  function automatic int window_words(int word, int kref, longint t, int period, output logic [63:0] newest,
                                      output logic [63:0] middle, output logic [63:0] oldest, output string why);
    logic [63:0] words[3];
    int k_bp;
    int k_a;
    int status;
    why = "";
    k_bp = anchor_k + (word - anchor_word);
    k_a = k_bp - (model_offset >> 1);
    status = 0;
    if (word >= disturb_word - 8) begin
      for (int j = 0; j < 3; j++) begin
        if (!physical_word((k_a - j) & 127, t, period, model_channel, words[j])) status = 1;
      end
    end else begin
      for (int j = 0; j < 3; j++) begin
        int g;

        // An address not yet written in this tx epoch keeps what the buffer held, or the zero at address 0
        if (k_a - j < 1 && kref >= 0) begin
          if (!physical_word((k_a - j) & 127, t, period, model_channel, words[j])) status = 1;
          continue;
        end
        g = g_of(anchor_epoch, k_a - j);
        if (g < 0 || kref < 0 || g > kref) begin
          why = $sformatf("window word %0d of the tx epoch is not written when word %0d is sampled", k_a - j, word);
          return 2;
        end
        if (kref - g > 136) begin
          why = $sformatf("window word %0d of the tx epoch is overwritten when word %0d is sampled", k_a - j, word);
          return 2;
        end
        words[j] = slice(g, model_channel);
      end
    end
    newest = words[0];
    middle = words[1];
    oldest = words[2];
    return status;
  endfunction

  function automatic void finish_window();
    oeq_model_state kept[$];
    foreach (hyps[i]) begin
      if (hyps[i].window_done < window_id) begin
        hyps[i].update_on = window_value;
        hyps[i].window_done = window_id;
      end
    end
    foreach (hyps[i]) begin
      bit duplicate;
      duplicate = 1'b0;
      foreach (kept[j]) if (kept[j].same_as(hyps[i])) duplicate = 1'b1;
      if (!duplicate) kept.push_back(hyps[i]);
    end
    hyps = kept;
    window_open = 1'b0;
  endfunction

  function automatic string residual_text(logic [63:0] word);
    return $sformatf("(%0d,%0d) (%0d,%0d)", $signed(word[15:0]), $signed(word[31:16]), $signed(word[47:32]),
                     $signed(word[63:48]));
  endfunction

  function automatic void model_word(mitem_t item);
    logic [63:0] newest;
    logic [63:0] middle;
    logic [63:0] oldest;
    string why;
    int status;
    int parity;
    oeq_model_state kept[$];
    logic [63:0] first_expected;
    bit any_checked;

    if (window_open && item.word >= window_lo && item.word <= window_hi) begin
      int count;
      count = hyps.size();
      for (int i = 0; i < count; i++) begin

        // A guess that already has the window's value is the same whichever word the change lands on
        if (hyps[i].window_done < window_id && hyps[i].update_on == window_value) begin
          hyps[i].window_done = window_id;
          continue;
        end
        if (hyps[i].window_done < window_id) begin
          oeq_model_state other;
          other = hyps[i].copy();
          other.update_on = window_value;
          other.window_done = window_id;
          if (!hyps[i].acc_known) begin
            bit duplicate;
            duplicate = 1'b0;
            foreach (hyps[j]) if (hyps[j].same_as(other)) duplicate = 1'b1;
            if (duplicate) continue;
          end
          hyps.push_back(other);
        end
      end
      if (hyps.size() > 400) begin
        fail("model: too many timing alternatives; the bench window is too wide");
        model_broken = 1'b1;
      end
    end
    if (model_broken) begin
      words_unchecked++;
      return;
    end

    status = window_words(item.word, item.a0, item.t, item.a1, newest, middle, oldest, why);
    if (status == 2) begin
      fail($sformatf("channel %0d offset %0d: %s", model_channel, model_offset, why));
      model_broken = 1'b1;
      words_unchecked++;
      return;
    end

    parity = model_offset & 1;
    any_checked = 1'b0;
    first_expected = 'x;
    foreach (hyps[i]) begin
      logic [63:0] expected;
      if (status == 1 || !hyps[i].acc_known) begin
        if (status == 1 && hyps[i].update_on) hyps[i].acc_known = 1'b0;
        kept.push_back(hyps[i]);
        continue;
      end
      expected = hyps[i].residual(item.word, item.obs, newest, middle, oldest, parity, model_step);
      if (!any_checked) first_expected = expected;
      any_checked = 1'b1;
      if (expected === item.data) kept.push_back(hyps[i]);
    end
    if (!any_checked) begin
      words_unchecked++;
      return;
    end
    if (kept.size() == 0) begin
      fail($sformatf("residual of word %0d on channel %0d offset %0d: got %s, model %s (bp %0d)", item.word,
                     model_channel, model_offset, residual_text(item.data), residual_text(first_expected),
                     (anchor_k + item.word - anchor_word) & 127));
      model_broken = 1'b1;
      return;
    end
    hyps = kept;
    words_checked++;
  endfunction

  function automatic void model_run();
    while (model_q.size() > 0) begin
      mitem_t item;
      item = model_q[0];
      if (window_open && !window_closed && window_end.exists(window_id)) begin
        window_closed = 1'b1;
        window_hi = window_end[window_id];
      end

      // Store accesses and disturbance marks are queued by time and can fall among the window's words, so only a
      // word past the window or a change of the live set ends it
      if (window_open && window_closed && !(item.kind == M_WORD && item.word <= window_hi)
          && !(item.kind inside {M_WRITE, M_CHECK, M_DISTURB})) begin
        finish_window();
      end
      case (item.kind)
        M_WORD: begin
          if (!anchor_known) return;
          if (window_open && !window_closed && item.word >= window_lo) return;
          model_word(item);
        end
        M_START: begin
          if (item.a4 >= 0) begin
            int kref;
            int distance;
            bit moved;
            if (!snap_value.exists(item.a4)) return;
            if (window_open && !window_closed && epoch_window.exists(item.a4)) return;
            if (window_open && epoch_window.exists(item.a4)) finish_window();
            kref = item.a5;

            // The snap is taken at the end of the load, SETTLE + 8 words before the first residual, from a write
            // pointer some 5 core cycles old. A tx reset from 20 ns (22 core cycles) before that on can leave
            // bp on the old or the cleared pointer, and then only the buffer contents at the read times tell
            // what a residual reads.
            moved = kref < 0 || disturb_last >= item.word - item.a6 - 64;
            if (kref < 0 && !moved) begin
              fail($sformatf("model: first residual of epoch %0d (word %0d) before any transmit word was written", item.a4,
                             item.word));
              model_broken = 1'b1;
            end else if (kref < 0) begin
              anchor_known = 1'b1;
              anchor_word = item.word;
              anchor_epoch = tx_epoch;
              anchor_k = snap_value[item.a4];
            end else begin
              distance = (hist_k[kref] - snap_value[item.a4]) & 127;
              if (distance >= 64) distance -= 128;
              anchor_known = 1'b1;
              anchor_word = item.word;
              anchor_epoch = hist_epoch[kref];
              anchor_k = hist_k[kref] - distance;
            end
            if (!moved) disturb_word = NEVER;

            // An epoch that froze before any REARM: its updates stop at some word up to the STATUS read
            if (epoch_window.exists(item.a4)) begin
              window_open = 1'b1;
              window_closed = 1'b0;
              window_id = epoch_window[item.a4];
              window_lo = item.word;
              window_hi = NEVER;
              window_value = 1'b0;
            end
          end
          model_channel = item.a0;
          model_offset = item.a1;
          model_step = item.a2;
          foreach (hyps[i]) begin
            hyps[i].load(item.a0);
            hyps[i].update_on = item.a3;
          end
        end
        M_END: begin
          foreach (hyps[i]) begin
            if (item.a0) hyps[i].save(model_channel);
            else hyps[i].drop_live();
          end
        end
        M_ZERO: begin
          foreach (hyps[i]) begin
            hyps[i].zero_store();
            hyps[i].drop_live();
          end
        end
        M_WRITE: begin
          foreach (hyps[i]) begin
            hyps[i].store_i[item.a0] = item.a1;
            hyps[i].store_q[item.a0] = item.a2;
            hyps[i].store_known[item.a0] = 1'b1;
          end
        end
        M_CHECK: begin
          oeq_model_state kept[$];
          bit known;
          known = 1'b0;
          foreach (hyps[i]) begin
            if (!hyps[i].store_known[item.a0]) kept.push_back(hyps[i]);
            else if (hyps[i].store_i[item.a0] == item.a1 && hyps[i].store_q[item.a0] == item.a2) begin
              kept.push_back(hyps[i]);
              known = 1'b1;
            end
          end
          if (kept.size() == 0) begin
            fail($sformatf("COEF_READ of slot %0d gave (%0d, %0d), the model holds (%0d, %0d)", item.a0, item.a1,
                           item.a2, hyps[0].store_i[item.a0], hyps[0].store_q[item.a0]));
          end else begin
            hyps = kept;
          end
        end
        M_OPEN: begin
          window_open = 1'b1;
          window_closed = 1'b0;
          window_id = item.a0;
          window_lo = item.word;
          window_hi = NEVER;
          window_value = item.a1;
        end
        M_DISTURB: begin
          if (item.word < disturb_word) disturb_word = item.word;
          disturb_last = item.word;
        end
        M_LAST: begin
          int count;
          count = hyps.size();
          for (int i = 0; i < count; i++) begin
            oeq_model_state other;
            other = item.a1 ? hyps[i] : hyps[i].copy();
            other.last_update(item.word, item.a0);
            if (!item.a1 && !other.same_as(hyps[i])) hyps.push_back(other);
          end
          if (hyps.size() > 400) begin
            fail("model: too many timing alternatives; the bench window is too wide");
            model_broken = 1'b1;
          end
        end
        default: ;
      endcase
      void'(model_q.pop_front());
    end
  endfunction

  // Fabric link: driver, monitor and request bookkeeping
  link_request send_q[$];
  link_request wait_q[$];
  link_request offer = null;
  link_request receiving = null;
  int offer_index = 0;
  int offer_gap = 0;
  int in_gap_max = 3;
  int out_ready_pct = 70;
  bit out_ready_hold = 1'b0;
  bit link_checks = 1'b0;
  int receive_left = 0;
  longint void_until = 0;
  longint link_reset_from = 0;
  bit link_in_reset = 1'b0;
  bit last_word_prev = 1'b0;
  bit out_wait_prev = 1'b0;
  logic [63:0] out_data_prev = '0;
  bit out_held_known = 1'b0;
  logic [63:0] out_held = '0;
  int fab_edge = 0;

  // Configuration image as the host wrote it, and as the core last received it
  typedef struct packed {
    logic [31:0] control;
    logic [31:0] settle;
    logic [31:0] step;
    logic [8*32-1:0] offsets;
  } image_t;

  image_t fab_image;
  image_t core_image;
  bit image_loaded = 1'b0;

  function automatic image_t default_image();
    image_t image;
    image.control = 0;
    image.settle = 16;
    image.step = 32'h8888_8888;
    for (int c = 0; c < 8; c++) image.offsets[32 * c +: 32] = 32'h0808;
    return image;
  endfunction

  function automatic int image_offset(image_t image, int channel, bit rate);
    logic [31:0] value;
    value = image.offsets[32 * channel +: 32];
    return rate ? int'(value[15:8]) : int'(value[7:0]);
  endfunction

  function automatic int image_step(image_t image, int channel);
    return int'(image.step[4 * channel +: 4]);
  endfunction

  // Core-side transitions
  int window_count = 0;
  int adapt_window_request = -1;

  function automatic transition_t start_of(image_t image, bit save, int timing);
    transition_t start;
    start = '0;
    start.kind = T_START;
    start.channel = int'(image.control[3:1]);
    start.offset = image_offset(image, start.channel, bench_rate);
    start.step = image_step(image, start.channel);
    start.adapt = image.control[4];
    start.settle = int'(image.settle[7:0]);
    start.save = save;
    start.timing = timing;
    start.deadline = NEVER;
    return start;
  endfunction

  function automatic transition_t stop_of(int id, bit save);
    transition_t stop;
    stop = '0;
    stop.kind = T_STOP;
    stop.id = id;
    stop.save = save;
    stop.deadline = NEVER;
    stop.last_adapt = -1;
    return stop;
  endfunction

  function automatic transition_t snap_marker();
    transition_t marker;
    marker = '0;
    marker.kind = T_SNAP;
    return marker;
  endfunction

  function automatic void open_window(bit value, int lo);
    mitem_t item;
    window_count++;
    item = model_item(M_OPEN, lo);
    item.a0 = window_count;
    item.a1 = value;
    model_q.push_back(item);
  endfunction

  // The close goes straight to the model, because words queued ahead of it wait for it
  int window_end[int];

  function automatic void close_window(int hi);
    window_end[window_count] = hi;
  endfunction

  function automatic void send_image(link_request r);
    image_t old;
    bit was_on;
    bit now_on;
    bit channel_change;
    old = core_image;
    core_image = fab_image;
    was_on = old.control[0];
    now_on = core_image.control[0];
    channel_change = old.control[3:1] != core_image.control[3:1];
    if (was_on && (!now_on || channel_change)) begin
      transition_t stop;
      stop = stop_of(r.id, 1'b1);
      if (old.control[4] != core_image.control[4]) stop.last_adapt = core_image.control[4];
      trans_q.push_back(stop);
    end
    if (now_on && (!was_on || channel_change)) begin
      trans_q.push_back(start_of(core_image, was_on, request_timing(r, int'(core_image.settle[7:0]), was_on)));
    end
    if (was_on && now_on && !channel_change) begin
      int channel;
      channel = int'(core_image.control[3:1]);
      if (old.control[4] != core_image.control[4]) begin
        open_window(core_image.control[4], core_edge - 3);
        adapt_window_request = r.id;
      end
      if (image_step(old, channel) != image_step(core_image, channel)) begin
        fail("bench: STEP of the running channel changed; the sequence must not do that");
      end
    end
  endfunction

  // Capture bookkeeping
  bit capture_known = 1'b0;
  int capture_lo = 0;
  int capture_hi = 0;
  logic [63:0] capture_obs[1024];
  logic [63:0] capture_res[1024];
  bit capture_obs_read[1024];
  bit capture_res_read[1024];

  function automatic bit capture_running_sure();
    return capture_known && presented + 200 < capture_lo + 1024;
  endfunction

  function automatic bit capture_done_sure();
    return !capture_known || presented >= capture_hi + 1024 + 8;
  endfunction

  function automatic void request_sent(link_request r);
    r.sent = 1'b1;
    r.send_word = core_edge;
    if (r.opcode == OP_REG_WRITE && r.expect_status == 0) begin
      int address;
      logic [31:0] value;
      address = int'(r.words[0][39:32]);
      value = r.words[1][31:0];
      if (address == REG_CONTROL) fab_image.control = value & 32'h1f;
      else if (address == REG_SETTLE) fab_image.settle = value & 32'hff;
      else if (address == REG_STEP) fab_image.step = value;
      else fab_image.offsets[32 * (address - REG_OFFSET) +: 32] = value & 32'hffff;
      image_loaded = 1'b1;
    end
    if (image_loaded) send_image(r);
    if (r.opcode == OP_RATE_SWITCH && core_image.control[0]) trans_q.push_back(stop_of(r.id, 1'b1));
    if (r.opcode == OP_REARM) begin
      trans_q.push_back(stop_of(r.id, 1'b1));
      trans_q.push_back(snap_marker());
      if (core_image.control[0]) trans_q.push_back(start_of(core_image, 1'b1, request_timing(r, int'(core_image.settle[7:0]), 1'b1)));
    end
    if (r.opcode == OP_CAPTURE_START && r.expect_status == 0) begin
      capture_known = 1'b1;
      capture_lo = presented;
      capture_hi = NEVER - 2000;
      foreach (capture_obs_read[i]) begin
        capture_obs_read[i] = 1'b0;
        capture_res_read[i] = 1'b0;
      end
    end
  endfunction

  function automatic void response_header(link_request r);
    set_stop_deadline(r.id, core_edge);
    if (adapt_window_request == r.id) begin
      close_window(core_edge + 1);
      adapt_window_request = -1;
    end
    if (r.opcode == OP_CAPTURE_START && r.expect_status == 0) capture_hi = presented + 2;
  endfunction

  bit verbose = 1'b0;

  function automatic void response_done(link_request r);
    mitem_t item;
    r.done = 1'b1;
    if (verbose) note($sformatf("%s sent at word %0d, status %0d at word %0d", r.name, r.send_word, r.status, core_edge));
    if (r.opcode == OP_COEF_WRITE && r.status == 0) begin
      item = model_item(M_WRITE, 0);
      item.a0 = int'(r.words[0][36:32]);
      item.a1 = int'($signed(r.words[1][17:0]));
      item.a2 = int'($signed(r.words[1][35:18]));
      model_q.push_back(item);
    end
    if (r.opcode == OP_COEF_READ && r.status == 0 && r.data.size() == 1) begin
      item = model_item(M_CHECK, 0);
      item.a0 = int'(r.words[0][36:32]);
      item.a1 = int'($signed(r.data[0][17:0]));
      item.a2 = int'($signed(r.data[0][35:18]));
      model_q.push_back(item);
    end
    if (r.opcode == OP_RATE_SWITCH && r.status == 0) begin
      bench_rate = r.words[0][32];
      set_tx_rate(bench_rate);
      capture_known = 1'b0;
      trans_q.push_back(snap_marker());
      if (!image_loaded) core_image = default_image();
      if (core_image.control[0]) trans_q.push_back(start_of(core_image, 1'b0, restart_timing(int'(core_image.settle[7:0]))));
    end
  endfunction

  function automatic void header_check(link_request r, logic [63:0] word);
    int count;
    r.header = word;
    r.status = int'(word[47:40]);
    count = int'(word[15:0]);
    if (word[63:56] !== r.opcode) fail($sformatf("%s: response opcode %h", r.name, word[63:56]));
    if (word[55:48] !== r.tag) fail($sformatf("%s: response tag %h, request tag %h", r.name, word[55:48], r.tag));
    if (word[39:16] !== '0) fail($sformatf("%s: response header bits 39:16 are %h", r.name, word[39:16]));
    if (r.expect_status >= 0 && r.status != r.expect_status) begin
      fail($sformatf("%s: status %0d, expected %0d", r.name, r.status, r.expect_status));
    end
    if (r.status != 0 && count != 0) fail($sformatf("%s: failed request carries %0d data words", r.name, count));
    if (r.status == 0 && r.expect_count >= 0 && count != r.expect_count) begin
      fail($sformatf("%s: %0d data words, expected %0d", r.name, count, r.expect_count));
    end
    receive_left = count;
  endfunction

  function automatic void void_link(longint tolerance);
    foreach (wait_q[i]) wait_q[i].voided = 1'b1;
    foreach (send_q[i]) send_q[i].voided = 1'b1;
    if (offer != null) offer.voided = 1'b1;
    if (receiving != null) receiving.voided = 1'b1;
    out_held_known = 1'b0;
    wait_q.delete();
    send_q.delete();
    offer = null;
    receiving = null;
    receive_left = 0;
    adapt_window_request = -1;
    if ($time + tolerance > void_until) void_until = $time + tolerance;
  endfunction

  always @(posedge clk_fab) begin
    bit in_taken;
    bit out_taken;
    fab_edge++;
    timing_fab_edge();
    in_taken = fab_in_valid && fab_in_ready === 1'b1;
    out_taken = fab_out_valid === 1'b1 && fab_out_ready;
    if (link_checks) begin
      bit in_reset_window;
      in_reset_window = link_in_reset && $time >= link_reset_from;
      if (in_reset_window && fab_in_ready !== 1'b0) fail("fab_in_ready is not 0 while the link is in reset");
      if (!link_in_reset && $time > void_until) begin
        if (fab_in_ready === 1'bx || fab_out_valid === 1'bx) fail("fab_in_ready or fab_out_valid is unknown");
        if (last_word_prev && fab_in_ready !== 1'b0) fail("fab_in_ready did not fall after the last request word");
        if (out_wait_prev && (fab_out_valid !== 1'b1 || fab_out_data !== out_data_prev)) begin
          fail("response word changed or was withdrawn before it was taken");
        end
        // A reset of the link crossing, the restart of a rate switch included, may clear it to 0
        if (out_held_known && fab_out_valid === 1'b0 && fab_out_data !== out_held && fab_out_data !== '0) begin
          fail($sformatf("fab_out_data is %h while idle, neither the last word taken, %h, nor 0", fab_out_data, out_held));
        end
      end
    end
    last_word_prev = 1'b0;

    // Request side
    if (in_taken && offer != null) begin
      if (wait_q.size() > 0 || receiving != null) fail($sformatf("%s: word taken before the previous response ended",
                                                                 offer.name));
      offer.taken++;
      if (offer.taken == offer.words.size()) begin
        request_sent(offer);
        wait_q.push_back(offer);
        offer = null;
        last_word_prev = 1'b1;
        offer_gap = rand_range(0, in_gap_max);
      end
    end

    // Response side
    if (out_taken) begin
      if (receiving == null) begin
        if (wait_q.size() == 0) begin
          if ($time > void_until) fail($sformatf("response word %h with no request outstanding", fab_out_data));
        end else begin
          receiving = wait_q.pop_front();
          header_check(receiving, fab_out_data);
          response_header(receiving);
          if (receive_left == 0) begin
            response_done(receiving);
            receiving = null;
          end
        end
      end else begin
        receiving.data.push_back(fab_out_data);
        receive_left--;
        if (receive_left == 0) begin
          response_done(receiving);
          receiving = null;
        end
      end
    end
    if (out_taken) begin
      out_held = fab_out_data;
      out_held_known = 1'b1;
    end else if (fab_out_valid === 1'b0 && fab_out_data === '0) begin
      out_held = '0;
    end
    out_wait_prev = fab_out_valid === 1'b1 && !fab_out_ready;
    out_data_prev = fab_out_data;
  end

  always @(negedge clk_fab) begin
    if (offer == null && send_q.size() > 0) begin
      if (offer_gap > 0) offer_gap--;
      else begin
        offer = send_q.pop_front();
        offer_index = -1;
      end
    end
    if (offer != null && offer.taken < offer.words.size()) begin
      if (offer_index == offer.taken || offer.taken == 0 || chance(70)) begin
        offer_index = offer.taken;
        fab_in_valid <= 1'b1;
        fab_in_data <= offer.words[offer.taken];
      end else begin
        fab_in_valid <= 1'b0;
        fab_in_data <= {rand32(), rand32()};
      end
    end else begin
      fab_in_valid <= 1'b0;
      fab_in_data <= {rand32(), rand32()};
    end
    fab_out_ready <= out_ready_hold ? 1'b0 : chance(out_ready_pct);
  end

  // Requests
  function automatic link_request new_request(logic [7:0] opcode, string name);
    link_request r;
    r = new(opcode, name);
    return r;
  endfunction

  function automatic void issue(link_request r);
    send_q.push_back(r);
  endfunction

  task automatic finish_request(link_request r);
    int limit;
    limit = fab_edge + 20000;
    while (!r.done && !r.voided && fab_edge < limit) @(posedge clk_fab);
    if (!r.done && !r.voided) stop_run($sformatf("%s: no response after 20000 fab cycles", r.name));
  endtask

  task automatic run_request(link_request r);
    issue(r);
    finish_request(r);
  endtask



  task automatic reg_write(int address, logic [31:0] value);
    run_request(link_request::reg_write(address, value));
  endtask


  function automatic logic [31:0] reg_read_result(link_request r);
    logic [31:0] value;
    int address;
    address = int'(r.words[0][39:32]);
    value = (r.done && r.data.size() > 0) ? r.data[0][31:0] : 'x;
    if (r.done && r.status == 0 && address < REG_STATUS) begin
      logic [31:0] expected;
      if (address == REG_CONTROL) expected = fab_image.control;
      else if (address == REG_SETTLE) expected = fab_image.settle;
      else if (address == REG_STEP) expected = fab_image.step;
      else expected = fab_image.offsets[32 * (address - REG_OFFSET) +: 32];
      if (value !== expected) fail($sformatf("REG_READ %h gave %h, the image holds %h", address[7:0], value, expected));
    end
    return value;
  endfunction

  task automatic reg_read(int address, output logic [31:0] value);
    link_request r;
    r = link_request::reg_read(address);
    run_request(r);
    value = reg_read_result(r);
  endtask

  task automatic set_control(bit enable, int channel, bit adapt);
    reg_write(REG_CONTROL, {27'd0, adapt, channel[2:0], enable});
  endtask

  task automatic set_offset(int channel, int wide, int narrow);
    reg_write(REG_OFFSET + channel, {16'd0, narrow[7:0], wide[7:0]});
  endtask

  function automatic int coef_busy(int slot);
    return (core_image.control[0] && int'(core_image.control[3:1]) == slot / 4) ? 1 : 0;
  endfunction


  task automatic coef_write(int slot, int acc_i, int acc_q);
    run_request(link_request::coef_write(slot, acc_i, acc_q, coef_busy(slot)));
  endtask


  task automatic coef_read(int slot);
    run_request(link_request::coef_read(slot));
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(REG_STATUS, value);
    if (value[31:11] !== '0) fail($sformatf("STATUS unused bits are set: %h", value));
  endtask

  task automatic expect_status(int state, int slip, int running, int done, int channel);
    logic [31:0] value;
    read_status(value);
    check_status(value, state, slip, running, done, channel);
  endtask

  // Check STATUS fields; -1 leaves a field unchecked
  function automatic void check_status(logic [31:0] value, int state, int slip, int running, int done, int channel);
    if (state >= 0 && value[2:0] != state[2:0]) fail($sformatf("STATUS engine state %0d, expected %0d", value[2:0], state));
    if (slip >= 0 && value[3] != slip[0]) fail($sformatf("STATUS slip %0d, expected %0d", value[3], slip));
    if (running >= 0 && value[4] != running[0]) fail($sformatf("STATUS capture running %0d, expected %0d", value[4], running));
    if (done >= 0 && value[5] != done[0]) fail($sformatf("STATUS capture done %0d, expected %0d", value[5], done));
    if (value[6] != bench_rate) fail($sformatf("STATUS rate %0d, expected %0d", value[6], bench_rate));
    if (value[7] != 1'b1) fail("STATUS coefficient store not initialized");
    if (channel >= 0 && value[10:8] != channel[2:0]) fail($sformatf("STATUS channel %0d, expected %0d", value[10:8], channel));
  endfunction

  task automatic wait_words(int count);
    repeat (count) @(core_tick);
  endtask

  // Waits for the first residual of a new segment
  task automatic wait_segment(int previous, int limit_words);
    int limit;
    limit = core_edge + limit_words;
    while (seg_count == previous && core_edge < limit) @(core_tick);
    if (seg_count == previous) stop_run($sformatf("no residual within %0d words of a channel start", limit_words));
  endtask

  // Reads SNAP after the first residual of the newest epoch
  int snap_synced = 0;
  int host_k_bp = 0;
  int host_word = 0;
  int host_lag = 0;

  task automatic sync_snap();
    logic [31:0] value;
    int limit;
    limit = core_edge + 3000;
    while (epoch_count == snap_synced && core_edge < limit) @(core_tick);
    if (epoch_count == snap_synced) stop_run("no residual after the last snap");
    reg_read(REG_SNAP, value);
    record_snap(value);
  endtask

  function automatic void record_snap(logic [31:0] value);
    int kref;
    int distance;
    if (value[31:7] !== '0) fail($sformatf("SNAP unused bits are set: %h", value));
    snap_synced = epoch_count;
    snap_value[epoch_count] = int'(value[6:0]);
    kref = epoch_first_kref[epoch_count];
    if (kref < 0) begin
      note($sformatf("epoch %0d: SNAP %0d at word %0d, before the first transmit word of the tx epoch", epoch_count,
                     value[6:0], epoch_first_word[epoch_count]));
      return;
    end
    distance = (hist_k[kref] - int'(value[6:0])) & 127;
    if (distance >= 64) distance -= 128;
    host_lag = distance;
    host_word = epoch_first_word[epoch_count];
    host_k_bp = hist_k[kref] - distance;
    note($sformatf("epoch %0d: SNAP %0d at word %0d, base pointer %0d words behind the newest transmit word",
                   epoch_count, value[6:0], host_word, distance));
  endfunction

  task automatic wait_residuals(int count);
    int target;
    int limit;
    target = presented + count;
    limit = core_edge + 8 * count + 2000;
    while (presented < target && core_edge < limit) @(core_tick);
    if (presented < target) fail($sformatf("residuals stopped (%0d of %0d)", presented - target + count, count));
  endtask



  task automatic rate_switch(bit rate);
    run_request(link_request::rate_switch(rate));
  endtask

  task automatic rearm();
    run_request(link_request::simple(OP_REARM, "REARM", 0));
  endtask

  task automatic capture_start(int status);
    run_request(link_request::simple(OP_CAPTURE_START, "CAPTURE_START", status));
  endtask


  function automatic void capture_store(link_request r);
    int buffer;
    int start;
    if (!r.done || r.status != 0) return;
    buffer = int'(r.words[0][34:32]);
    start = int'(r.words[0][23:16]);
    foreach (r.data[i]) begin
      int entry;
      entry = 256 * (buffer % 4) + start + i;
      if (buffer < 4) begin
        capture_obs[entry] = r.data[i];
        capture_obs_read[entry] = 1'b1;
      end else begin
        capture_res[entry] = r.data[i];
        capture_res_read[entry] = 1'b1;
      end
    end
  endfunction

  task automatic capture_read(int buffer, int start, int count, int status);
    link_request r;
    r = link_request::capture_read(buffer, start, count, status);
    run_request(r);
    capture_store(r);
  endtask

  // Every read entry must be the presented pair at one start in the allowed range
  function automatic void check_capture();
    int best;
    int best_errors;
    int entries;
    best = -1;
    best_errors = NEVER;
    entries = 0;
    foreach (capture_obs_read[i]) if (capture_obs_read[i] || capture_res_read[i]) entries++;
    if (entries == 0) begin
      fail("capture check with nothing read");
      return;
    end
    for (int start = capture_lo; start <= capture_hi && start < capture_lo + 64; start++) begin
      int errors;
      errors = 0;
      for (int i = 0; i < 1024; i++) begin
        if (capture_obs_read[i] && (!pres_obs.exists(start + i) || capture_obs[i] !== {16'd0, pres_obs[start + i]})) errors++;
        if (capture_res_read[i] && (!pres_res.exists(start + i) || capture_res[i] !== pres_res[start + i])) errors++;
      end
      if (errors < best_errors) begin
        best_errors = errors;
        best = start;
      end
    end
    if (best_errors != 0) begin
      for (int i = 0; i < 1024; i++) begin
        if (capture_res_read[i] && (!pres_res.exists(best + i) || capture_res[i] !== pres_res[best + i])) begin
          fail($sformatf("capture entry %0d: residual buffer word %h, presented %h (%0d entries differ)", i,
                         capture_res[i], pres_res.exists(best + i) ? pres_res[best + i] : 64'hx, best_errors));
          break;
        end
        if (capture_obs_read[i] && (!pres_obs.exists(best + i) || capture_obs[i] !== {16'd0, pres_obs[best + i]})) begin
          fail($sformatf("capture entry %0d: observation buffer word %h, presented %h (%0d entries differ)", i,
                         capture_obs[i], pres_obs.exists(best + i) ? pres_obs[best + i] : 48'hx, best_errors));
          break;
        end
      end
    end else begin
      note($sformatf("capture: %0d entries match, starting at residual %0d of the run", entries, best));
    end
  endfunction

  task automatic wait_capture_done();
    int limit;
    limit = core_edge + 6000;
    while (!capture_done_sure() && core_edge < limit) @(core_tick);
    if (!capture_done_sure()) fail("capture did not complete");
  endtask

  // Resets, held exactly 20 ns, placed clear of every clock edge
  function automatic longint reset_time(int delay_max);
    longint start;
    start = $time + rand_range(0, delay_max);
    while (!clear_of_edges(start) || !clear_of_edges(start + RESET_PS)) start += 7;
    return start;
  endfunction

  task automatic pulse_reset(bit obs, bit tx, bit fab, int delay_max);
    longint start;
    start = reset_time(delay_max);
    #(start - $time);
    assert_resets(obs, tx, fab);
    #(RESET_PS);
    release_resets(obs, tx, fab);
  endtask

  function automatic void assert_resets(bit obs, bit tx, bit fab);
    if (verbose) note($sformatf("resets asserted (obs %0d, tx %0d, fab %0d) after core edge %0d", obs, tx, fab, core_edge));
    if (obs) rst_obs_n = 1'b0;
    if (tx) rst_tx_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    if (obs || fab) begin
      void_link(obs ? 16000 : 4000);
      link_in_reset = 1'b1;
      link_reset_from = $time + (obs ? 16000 : 4000);
    end
    if (fab) begin
      fab_image = default_image();
      image_loaded = 1'b0;
    end
    if (obs) begin
      core_resetting = 1'b1;
      core_reset_edge = core_edge;
      core_reset_zero = 1'b1;
      core_reset_moves_clock = bench_rate;
      capture_known = 1'b0;
      if (bench_rate) begin
        bench_rate = 1'b0;
        set_tx_rate(1'b0);
      end
    end
    if (tx) begin
      mitem_t item;
      if (!obs && seg_active) open_window(1'b0, core_edge - 3);
      item = model_item(M_DISTURB, core_edge - 4);
      model_q.push_back(item);
    end
  endfunction

  function automatic void release_resets(bit obs, bit tx, bit fab);
    if (obs) rst_obs_n = 1'b1;
    if (tx) rst_tx_n = 1'b1;
    if (fab) rst_fab_n = 1'b1;
    link_in_reset = !(rst_obs_n && rst_fab_n);
    if (obs) begin
      core_image = image_loaded ? fab_image : default_image();
      restart_after_reset();
    end
  endfunction

  // Freezes: stop the transmit clock, then expect slip and frozen coefficients
  task automatic expect_frozen(int channel);
    logic [31:0] value;
    wait_words(40);
    read_status(value);
    check_frozen(value, channel);
  endtask

  function automatic void check_frozen(logic [31:0] value, int channel);
    if (value[3] !== 1'b1 || value[2:0] !== 3'd4) begin
      fail($sformatf("after a transmit disturbance STATUS is %h; slip and the frozen state are expected", value));
    end
    close_window(core_edge);
    if (value[10:8] != channel[2:0]) fail($sformatf("STATUS channel %0d while frozen, expected %0d", value[10:8], channel));
  endfunction

  function automatic void begin_disturbance();
    mitem_t item;
    open_window(1'b0, core_edge - 3);
    item = model_item(M_DISTURB, core_edge - 3);
    model_q.push_back(item);
  endfunction

  // Run end: every residual presented must have been checked by the model
  bit run_over = 1'b0;
  int checked_floor_pct = 0;

  function automatic void stop_run(string message);
    fail(message);
    run_over = 1'b1;
  endfunction

  task automatic finish_run();
    int limit;
    limit = core_edge + 200;
    while (core_edge < limit && model_q.size() > 0) begin
      model_run();
      @(core_tick);
    end
    if (window_open) begin
      if (window_closed) finish_window();
    end
    model_run();
    if (model_q.size() > 0) begin
      int unchecked;
      unchecked = 0;
      foreach (model_q[i]) if (model_q[i].kind == M_WORD) unchecked++;
      if (unchecked > 0) fail($sformatf("%0d residuals were never checked by the model (missing SNAP read or open window)",
                                        unchecked));
    end
    foreach (timing_checks[i]) begin
      fail($sformatf("start by %s: first residual at word %0d never checked against its taking edge", timing_checks[i].what,
                     timing_checks[i].first_word));
    end
    note($sformatf("start latency: %0d starts checked against one taking edge, %0d against two, %0d not checked (taking edge hidden by a fab reset)",
                   starts_exact, starts_two, starts_unchecked));
    if (send_q.size() > 0 || wait_q.size() > 0 || offer != null || receiving != null) begin
      fail("requests still outstanding at the end of the run");
    end
    $display("summary: test %s, seed %0d, %0d core cycles, %0d residuals, %0d checked by the model, %0d not knowable, %0d requests",
             test_name, seed, core_edge, presented, words_checked, words_unchecked, link_request::count);
    if (checked_floor_pct > 0) begin
      $display("RESET_CHECKED %0d of %0d residuals checked, floor %0d%%", words_checked, presented, checked_floor_pct);
      if (words_checked * 100 < checked_floor_pct * presented) begin
        fail($sformatf("the model checked %0d of %0d residuals, under the floor of %0d%%", words_checked, presented,
                       checked_floor_pct));
      end
    end
    $display("FIGURE cycles %0d", core_edge);
    if (tb_util::error_count > 0) $display("BENCH FAIL: %0d failures", tb_util::error_count);
    else $display("BENCH PASS");
    $finish;
  endtask
