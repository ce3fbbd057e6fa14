// Reference model and link records for the top-level testbench

package oeq_tb_pkg;

  localparam int MAX_TAPS = 4;
  localparam int NEVER = 32'h7fff_ffff;

  function automatic int saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return int'(high);
    if (value < low) return int'(low);
    return int'(value);
  endfunction

  // Transmit component to the 12-bit equalizer sample, truncated toward minus infinity
  function automatic int tx_sample(logic [15:0] component);
    return int'($signed(component[15:4]));
  endfunction

  // Sample idx of a three-word window, counted from twice the newest address
  function automatic void window_sample(logic [63:0] newest, logic [63:0] middle, logic [63:0] oldest,
                                        int idx, output int x_i, output int x_q);
    int word;
    int half;
    logic [63:0] source;
    word = (idx >= 0) ? 0 : -((1 - idx) / 2);
    half = idx - 2 * word;
    case (word)
      0: source = newest;
      -1: source = middle;
      default: source = oldest;
    endcase
    x_i = tx_sample(source[32 * half +: 16]);
    x_q = tx_sample(source[32 * half + 16 +: 16]);
  endfunction

  // Failure count and the bench's own random numbers, kept out of line
  class tb_util;
    static int error_count = 0;
    static longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

    static function void fail(string message);
      error_count++;
      if (error_count <= 25) $display("BENCH FAIL: %0t ps: %s", $time, message);
      if (error_count == 25) $display("BENCH FAIL: further failures are counted only");
    endfunction

    static function void note(string message);
      $display("note: %0t ps: %s", $time, message);
    endfunction

    static function void seed(int value);
      rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(value) * 64'h0000_0100_0000_01b3);
      void'(rand32());
    endfunction

    static function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    static function int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction
  endclass

  // One consistent guess of the engine: live accumulators, updates in flight and the store
  class oeq_model_state;
    int taps;
    int acc_i[MAX_TAPS];
    int acc_q[MAX_TAPS];
    bit acc_known;
    int store_i[32];
    int store_q[32];
    bit store_known[32];
    int pending_word[$];
    int pending_i[$];
    int pending_q[$];
    bit update_on;
    int window_done;
    int last_word;
    int last_i[MAX_TAPS];
    int last_q[MAX_TAPS];

    function new(int tap_count);
      taps = tap_count;
      acc_known = 1'b1;
      update_on = 1'b0;
      window_done = -1;
      last_word = -1;
      foreach (acc_i[k]) begin
        acc_i[k] = 0;
        acc_q[k] = 0;
      end
      for (int s = 0; s < 32; s++) begin
        store_i[s] = 0;
        store_q[s] = 0;
        store_known[s] = 1'b0;
      end
    endfunction

    function oeq_model_state copy();
      oeq_model_state other;
      other = new(taps);
      other.acc_i = acc_i;
      other.acc_q = acc_q;
      other.acc_known = acc_known;
      other.store_i = store_i;
      other.store_q = store_q;
      other.store_known = store_known;
      other.pending_word = pending_word;
      other.pending_i = pending_i;
      other.pending_q = pending_q;
      other.update_on = update_on;
      other.window_done = window_done;
      other.last_word = last_word;
      other.last_i = last_i;
      other.last_q = last_q;
      return other;
    endfunction

    function bit same_as(oeq_model_state other);
      if (acc_known != other.acc_known || update_on != other.update_on) return 1'b0;
      if (window_done != other.window_done) return 1'b0;
      if (acc_known) begin
        if (acc_i != other.acc_i || acc_q != other.acc_q) return 1'b0;
        if (pending_word != other.pending_word) return 1'b0;
        if (pending_i != other.pending_i || pending_q != other.pending_q) return 1'b0;
      end
      for (int s = 0; s < 32; s++) begin
        if (store_known[s] != other.store_known[s]) return 1'b0;
        if (store_known[s] && (store_i[s] != other.store_i[s] || store_q[s] != other.store_q[s])) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Updates of words up to limit land, in word order
    function void apply_through(int limit);
      while (pending_word.size() > 0 && pending_word[0] <= limit) begin
        for (int k = 0; k < taps; k++) begin
          acc_i[k] = saturate(longint'(acc_i[k]) + pending_i[k], 18);
          acc_q[k] = saturate(longint'(acc_q[k]) + pending_q[k], 18);
        end
        void'(pending_word.pop_front());
        repeat (taps) begin
          void'(pending_i.pop_front());
          void'(pending_q.pop_front());
        end
      end
    endfunction

    function void load(int channel);
      pending_word.delete();
      pending_i.delete();
      pending_q.delete();
      acc_known = 1'b1;
      for (int k = 0; k < taps; k++) begin
        acc_i[k] = store_i[4 * channel + k];
        acc_q[k] = store_q[4 * channel + k];
        if (!store_known[4 * channel + k]) acc_known = 1'b0;
      end
    endfunction

    function void save(int channel);
      apply_through(NEVER);
      for (int k = 0; k < MAX_TAPS; k++) begin
        if (k < taps) begin
          store_i[4 * channel + k] = acc_i[k];
          store_q[4 * channel + k] = acc_q[k];
          store_known[4 * channel + k] = acc_known;
        end else begin
          store_known[4 * channel + k] = 1'b0;
        end
      end
    endfunction

    // The update of the newest word follows `value` instead of update_on
    function void last_update(int word, bit value);
      bit queued;
      if (!acc_known || last_word != word) return;
      queued = pending_word.size() > 0 && pending_word[pending_word.size() - 1] == word;
      if (queued && !value) begin
        void'(pending_word.pop_back());
        repeat (taps) begin
          void'(pending_i.pop_back());
          void'(pending_q.pop_back());
        end
      end else if (!queued && value) begin
        pending_word.push_back(word);
        for (int k = 0; k < taps; k++) begin
          pending_i.push_back(last_i[k]);
          pending_q.push_back(last_q[k]);
        end
      end
    endfunction

    function void drop_live();
      pending_word.delete();
      pending_i.delete();
      pending_q.delete();
    endfunction

    function void zero_store();
      for (int s = 0; s < 32; s++) begin
        store_i[s] = 0;
        store_q[s] = 0;
        store_known[s] = 1'b1;
      end
    endfunction

    // Residual of one word, and its update queued when the engine updates
    function logic [63:0] residual(int word, logic [47:0] obs, logic [63:0] newest, logic [63:0] middle,
                                   logic [63:0] oldest, int parity, int step);
      logic [63:0] result;
      int grad_i[MAX_TAPS];
      int grad_q[MAX_TAPS];
      foreach (grad_i[k]) begin
        grad_i[k] = 0;
        grad_q[k] = 0;
      end
      apply_through(word - 6);
      for (int h = 0; h < 2; h++) begin
        longint y_i;
        longint y_q;
        int o_i;
        int o_q;
        int r_i;
        int r_q;
        int s_i;
        int s_q;
        y_i = 0;
        y_q = 0;
        for (int k = 0; k < taps; k++) begin
          int x_i;
          int x_q;
          int w_i;
          int w_q;
          window_sample(newest, middle, oldest, h - parity - k, x_i, x_q);
          w_i = acc_i[k] >>> 4;
          w_q = acc_q[k] >>> 4;
          y_i += longint'(w_i) * x_i - longint'(w_q) * x_q;
          y_q += longint'(w_i) * x_q + longint'(w_q) * x_i;
        end
        o_i = int'($signed(obs[24 * h +: 12]));
        o_q = int'($signed(obs[24 * h + 12 +: 12]));
        r_i = saturate(16 * longint'(o_i) - (y_i >>> 8), 16);
        r_q = saturate(16 * longint'(o_q) - (y_q >>> 8), 16);
        result[32 * h +: 16] = r_i[15:0];
        result[32 * h + 16 +: 16] = r_q[15:0];
        s_i = (r_i < 0) ? -1 : 1;
        s_q = (r_q < 0) ? -1 : 1;
        for (int k = 0; k < taps; k++) begin
          int x_i;
          int x_q;
          window_sample(newest, middle, oldest, h - parity - k, x_i, x_q);
          grad_i[k] += s_i * x_i + s_q * x_q;
          grad_q[k] += s_q * x_i - s_i * x_q;
        end
      end
      last_word = word;
      for (int k = 0; k < taps; k++) begin
        last_i[k] = grad_i[k] >>> step;
        last_q[k] = grad_q[k] >>> step;
      end
      if (update_on) begin
        pending_word.push_back(word);
        for (int k = 0; k < taps; k++) begin
          pending_i.push_back(last_i[k]);
          pending_q.push_back(last_q[k]);
        end
      end
      return result;
    endfunction
  endclass

  localparam int REG_CONTROL = 8'h00;
  localparam int REG_SETTLE = 8'h01;
  localparam int REG_STEP = 8'h02;
  localparam int REG_OFFSET = 8'h10;
  localparam int REG_STATUS = 8'h20;
  localparam int REG_SNAP = 8'h21;
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ = 8'h02;
  localparam logic [7:0] OP_COEF_WRITE = 8'h03;
  localparam logic [7:0] OP_COEF_READ = 8'h04;
  localparam logic [7:0] OP_CAPTURE_START = 8'h05;
  localparam logic [7:0] OP_CAPTURE_READ = 8'h06;
  localparam logic [7:0] OP_RATE_SWITCH = 8'h07;
  localparam logic [7:0] OP_REARM = 8'h08;

  function automatic int register_status(int address, bit write);
    if (address == REG_CONTROL || address == REG_SETTLE || address == REG_STEP) return 0;
    if (address >= REG_OFFSET && address < REG_OFFSET + 8) return 0;
    if (!write && (address == REG_STATUS || address == REG_SNAP)) return 0;
    return 2;
  endfunction

  // One request on the fabric link and what came back
  class link_request;
    int id;
    logic [63:0] words[$];
    logic [7:0] opcode;
    logic [7:0] tag;
    int expect_status;
    int expect_count;
    int taken;
    bit sent;
    bit done;
    bit voided;
    int send_word;
    logic [63:0] header;
    int status;
    logic [63:0] data[$];
    string name;

    static int count = 0;

    // Header with the opcode and a random tag, unnamed bits random
    function new(logic [7:0] op, string label);
      logic [63:0] first;
      count++;
      id = count;
      opcode = op;
      tag = tb_util::rand32() & 8'hff;
      name = label;
      first = {tb_util::rand32(), tb_util::rand32()};
      first[63:56] = op;
      first[55:48] = tag;
      words.push_back(first);
      expect_status = -1;
      expect_count = -1;
      taken = 0;
      sent = 1'b0;
      done = 1'b0;
      voided = 1'b0;
      status = -1;
      send_word = 0;
      header = '0;
    endfunction

    static function link_request simple(logic [7:0] op, string label, int status);
      link_request r;
      r = new(op, label);
      r.expect_status = status;
      r.expect_count = 0;
      return r;
    endfunction

    static function link_request reg_write(int address, logic [31:0] value);
      link_request r;
      r = simple(OP_REG_WRITE, $sformatf("REG_WRITE %h", address[7:0]), register_status(address, 1'b1));
      r.words[0][39:32] = address[7:0];
      r.words.push_back({tb_util::rand32(), value});
      return r;
    endfunction

    static function link_request reg_read(int address);
      link_request r;
      r = simple(OP_REG_READ, $sformatf("REG_READ %h", address[7:0]), register_status(address, 1'b0));
      r.words[0][39:32] = address[7:0];
      r.expect_count = 1;
      return r;
    endfunction

    static function link_request coef_write(int slot, int acc_i, int acc_q, int status);
      link_request r;
      logic [63:0] data;
      r = simple(OP_COEF_WRITE, $sformatf("COEF_WRITE %0d", slot), status);
      r.words[0][36:32] = slot[4:0];
      data = {tb_util::rand32(), tb_util::rand32()};
      data[17:0] = acc_i[17:0];
      data[35:18] = acc_q[17:0];
      r.words.push_back(data);
      return r;
    endfunction

    static function link_request coef_read(int slot);
      link_request r;
      r = simple(OP_COEF_READ, $sformatf("COEF_READ %0d", slot), 0);
      r.words[0][36:32] = slot[4:0];
      r.expect_count = 1;
      return r;
    endfunction

    static function link_request rate_switch(bit rate);
      link_request r;
      r = simple(OP_RATE_SWITCH, rate ? "RATE_SWITCH narrow" : "RATE_SWITCH wide", 0);
      r.words[0][32] = rate;
      return r;
    endfunction

    static function link_request capture_read(int buffer, int start, int count, int status);
      link_request r;
      r = simple(OP_CAPTURE_READ, $sformatf("CAPTURE_READ %0d %0d+%0d", buffer, start, count), status);
      r.words[0][34:32] = buffer[2:0];
      r.words[0][23:16] = start[7:0];
      r.words[0][8:0] = count[8:0];
      r.expect_count = count;
      return r;
    endfunction
  endclass

endpackage
