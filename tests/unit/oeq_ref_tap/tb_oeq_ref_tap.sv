// Reference tap test: tx pipeline, buffer addressing after rst_tx_n, read mux and write pointer into core

`timescale 1ps / 10fs

module tb_oeq_ref_tap;

  realtime period = 904.2;
  realtime core_offset = 300.0;

  logic         clk_tx = 1'b0;
  logic         clk_core = 1'b0;
  logic         rst_tx_n = 1'b0;
  logic         core_rst = 1'b1;
  logic [511:0] tx_in_data = '0;
  logic         tx_in_valid = 1'b0;
  logic [511:0] tx_out_data;
  logic         tx_out_valid;
  logic         rd_en = 1'b0;
  logic [2:0]   rd_channel = '0;
  logic [6:0]   rd_addr = '0;
  logic [63:0]  rd_word;
  logic [6:0]   wp_core;

  oeq_ref_tap dut (
    .clk_tx       (clk_tx),
    .rst_tx_n     (rst_tx_n),
    .tx_in_data   (tx_in_data),
    .tx_in_valid  (tx_in_valid),
    .tx_out_data  (tx_out_data),
    .tx_out_valid (tx_out_valid),
    .clk_core     (clk_core),
    .core_rst     (core_rst),
    .rd_en        (rd_en),
    .rd_channel   (rd_channel),
    .rd_addr      (rd_addr),
    .rd_word      (rd_word),
    .wp_core      (wp_core)
  );

  initial begin
    void'($value$plusargs("period_ps=%f", period));
    void'($value$plusargs("core_offset_ps=%f", core_offset));
  end

  always #(period / 2) clk_tx = ~clk_tx;

  initial begin
    #(core_offset + 0.01);
    forever #(period / 2) clk_core = ~clk_core;
  end

  int errors = 0;

  // tx side: word k is the one sampled at the k-th edge after rst_tx_n rises
  localparam int WORDS = 4000;

  logic [511:0] sent_data [WORDS];
  logic         sent_valid [WORDS];
  int           tx_edge = -1;
  int           out_checked = 0;

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int i = 0; i < 16; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  always @(posedge clk_tx) begin
    if (tx_edge >= 0) begin
      tx_edge++;
    end
    // Outputs seen here were registered at the previous edge
    if (tx_edge >= 2 && tx_edge < WORDS) begin
      if (tx_edge - 2 >= 4) begin
        if (tx_out_data !== sent_data[tx_edge - 2] || tx_out_valid !== sent_valid[tx_edge - 2]) begin
          errors++;
          $display("ERROR: tx_out after edge %0d is not word %0d", tx_edge - 1, tx_edge - 2);
        end
        out_checked++;
      end else if (tx_out_data !== '0 || tx_out_valid !== 1'b0) begin
        errors++;
        $display("ERROR: tx_out not zero after edge %0d", tx_edge - 1);
      end
    end
    if (!rst_tx_n && (tx_out_data !== '0 || tx_out_valid !== 1'b0) && tx_edge < 0 && $realtime > 5000) begin
      errors++;
      $display("ERROR: tx_out not zero in reset");
    end
    if (tx_edge >= 0 && tx_edge + 1 < WORDS) begin
      sent_data[tx_edge + 1] = random_word();
      sent_valid[tx_edge + 1] = 1'($urandom_range(0, 3) != 0);
      tx_in_data <= sent_data[tx_edge + 1];
      tx_in_valid <= sent_valid[tx_edge + 1];
    end else begin
      tx_in_data <= random_word();
      tx_in_valid <= 1'b1;
    end
  end

  // Release rst_tx_n a quarter period after a tx edge
  initial begin
    repeat (30) @(posedge clk_tx);
    #(period / 4);
    rst_tx_n = 1'b1;
    tx_edge = 0;
  end

  // Core side: read a word of every channel well inside the written range
  int reads = 0;
  int pending_channel [2];
  int pending_word [2];
  bit pending [2];
  int wp_checked = 0;

  function automatic logic [63:0] stored(input int k, input int channel);
    return sent_valid[k] ? sent_data[k][64*channel +: 64] : 64'd0;
  endfunction

  always @(posedge clk_core) begin
    int newest;
    int k;
    int channel;

    // Data of the read issued two edges ago
    if (pending[1]) begin
      if (rd_word !== stored(pending_word[1], pending_channel[1])) begin
        errors++;
        $display("ERROR: channel %0d word %0d read %h, expected %h", pending_channel[1], pending_word[1],
                 rd_word, stored(pending_word[1], pending_channel[1]));
      end
      reads++;
    end
    pending[1] = pending[0];
    pending_word[1] = pending_word[0];
    pending_channel[1] = pending_channel[0];
    pending[0] = 1'b0;

    // Words up to tx_edge - 2 are in every buffer
    newest = tx_edge - 2;
    if (!core_rst && newest > 140 && newest < WORDS) begin
      k = newest - $urandom_range(2, 120);
      channel = $urandom_range(0, 7);
      rd_en <= 1'b1;
      rd_channel <= 3'(channel);
      rd_addr <= 7'(k - 3);
      pending[0] = 1'b1;
      pending_word[0] = k;
      pending_channel[0] = channel;
    end else begin
      rd_en <= 1'b0;
    end

    // The write pointer lags wp_west (tx_edge - 3) by its synchronizer
    if (!core_rst && tx_edge > 20 && tx_edge < WORDS) begin
      int lag;
      lag = int'(7'(7'(tx_edge - 3) - wp_core));
      if (lag < 3 || lag > 6) begin
        errors++;
        $display("ERROR: wp_core %0d lags wp_west %0d by %0d", wp_core, 7'(tx_edge - 3), lag);
      end
      wp_checked++;
    end
  end

  initial begin
    repeat (10) @(posedge clk_core);
    core_rst = 1'b0;
    wait (tx_edge >= WORDS - 10);
    $display("period %0.1f ps, core offset %0.1f ps: %0d tx words, %0d reads, %0d pointer checks", period,
             core_offset, out_checked, reads, wp_checked);
    if (out_checked < WORDS - 20 || reads < 3000 || wp_checked < 3000) begin
      errors++;
      $display("ERROR: too few checks");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
