// Observation alignment: reads the reference words that meet each observation word in the error stage.
// The read pointer a0_ptr runs four words ahead of the observation input register and is snapped
// from the synchronized write pointer on align_snap. The reference word comes back two cycles later and
// goes into a five-sample window that already has the offset parity applied, so the FIR and the LMS
// take a fixed sample per tap. The slip monitor watches the pointer distance.

module oeq_obs_align (
  input  logic         clk,
  input  logic         rst,

  input  logic [47:0]  obs_data,
  input  logic         obs_valid,

  input  logic [7:0]   align_offset,
  input  logic [2:0]   align_channel,
  input  logic         align_snap,

  output logic         ref_rd_en,
  output logic [2:0]   ref_rd_channel,
  output logic [6:0]   ref_rd_addr,
  // The low four bits of each component fall away in the truncation to 12 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ref_rd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]   ref_wp_core,

  output logic [119:0] window,
  output logic [47:0]  obs_aligned,
  output logic         obs_aligned_valid,
  output logic [6:0]   word_base,
  output logic         slip
);

  // Observation input and alignment registers
  logic [47:0] obs_input;
  logic        obs_input_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      obs_input         <= '0;
      obs_input_valid   <= 1'b0;
      obs_aligned       <= '0;
      obs_aligned_valid <= 1'b0;
    end else begin
      obs_input         <= obs_data;
      obs_input_valid   <= obs_valid;
      obs_aligned       <= obs_input;
      obs_aligned_valid <= obs_input_valid;
    end
  end

  // A0: read pointer and buffer address
  logic [6:0] a0_ptr;
  logic [6:0] a0_ptr_next;
  logic       a0_parity;

  assign a0_ptr_next = align_snap ? ref_wp_core - 7'd1 : a0_ptr + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      a0_ptr         <= '0;
      ref_rd_addr    <= '0;
      ref_rd_channel <= '0;
      ref_rd_en      <= 1'b0;
      a0_parity      <= 1'b0;
    end else begin
      a0_ptr         <= a0_ptr_next;
      ref_rd_addr    <= a0_ptr_next - 7'(align_offset >> 1);
      ref_rd_channel <= align_channel;
      ref_rd_en      <= 1'b1;
      a0_parity      <= align_offset[0];
    end
  end

  // Base pointer of the word in the alignment register. It is rebuilt from a0_ptr and is wrong for the
  // four words from a snap on. No residual carries such a word, because the engine settles for at least
  // eight cycles after a snap.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_base <= '0;
    end else begin
      word_base <= a0_ptr - 7'd4;
    end
  end

  // A1: reference word, truncated to 12-bit components
  logic [47:0] a1_word;
  logic        a1_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_word   <= '0;
      a1_parity <= 1'b0;
    end else begin
      a1_word   <= {ref_rd_word[63:52], ref_rd_word[47:36], ref_rd_word[31:20], ref_rd_word[15:4]};
      a1_parity <= a0_parity;
    end
  end

  // A2: window sample m is x(2a - 3 - p + m), so samples 0 to 2 are samples 2 to 4 of the previous
  // word's window at either parity. At an odd offset sample 3 is the late sample of word a - 1, which
  // the previous window does not hold, so previous_late keeps it for one cycle.
  logic [23:0] previous_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      window         <= '0;
      previous_late  <= '0;
    end else begin
      window[71:0]   <= window[119:48];
      window[119:72] <= a1_parity ? {a1_word[23:0], previous_late} : a1_word;
      previous_late  <= a1_word[47:24];
    end
  end

  // Slip monitor. The write pointer can be sampled one word early or late across the crossing, so the
  // distance may move by one word either way.
  logic [6:0] distance;
  logic [6:0] distance_at_snap;
  logic [6:0] distance_change;
  logic       snap_follow;
  logic       tracking;

  assign distance        = ref_wp_core - a0_ptr;
  assign distance_change = distance - distance_at_snap;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_follow      <= 1'b0;
      tracking         <= 1'b0;
      distance_at_snap <= '0;
      slip             <= 1'b0;
    end else begin
      snap_follow <= align_snap;
      if (snap_follow) begin
        tracking         <= 1'b1;
        distance_at_snap <= distance;
        slip             <= 1'b0;
      end else begin
        slip <= tracking && distance_change != 7'd127 && distance_change != 7'd0 && distance_change != 7'd1;
      end
    end
  end

endmodule
