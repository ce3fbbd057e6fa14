// Reference tap: two tx pipeline stages and the eight reference buffers.
// Every tx cycle out of reset writes one word per channel at the write pointer, channels 0-3 from
// stage 1 at wp_west and channels 4-7 from stage 2 at wp_east, one cycle later, so a word sampled at
// edge k lands at address k-3 in every buffer. The core reads one channel per cycle, and the write
// pointer reaches the core as Gray code through a synchronizer for the snap and the slip monitor.

module oeq_ref_tap (
  input  logic         clk_tx,
  input  logic         rst_tx_n,
  input  logic [511:0] tx_in_data,
  input  logic         tx_in_valid,
  output logic [511:0] tx_out_data,
  output logic         tx_out_valid,

  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         rd_en,
  input  logic [2:0]   rd_channel,
  input  logic [6:0]   rd_addr,
  output logic [63:0]  rd_word,
  output logic [6:0]   wp_core
);

  // tx reset
  logic rst_tx;

  oeq_reset_sync u_rst_sync_tx (
    .clk   (clk_tx),
    .rst_n (rst_tx_n),
    .rst   (rst_tx)
  );

  // tx pipeline
  logic [511:0] tx_stage1_data;
  logic         tx_stage1_valid;
  logic [511:0] tx_stage2_data;
  logic         tx_stage2_valid;

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      tx_stage1_data  <= '0;
      tx_stage1_valid <= 1'b0;
      tx_stage2_data  <= '0;
      tx_stage2_valid <= 1'b0;
    end else begin
      tx_stage1_data  <= tx_in_data;
      tx_stage1_valid <= tx_in_valid;
      tx_stage2_data  <= tx_stage1_data;
      tx_stage2_valid <= tx_stage1_valid;
    end
  end

  assign tx_out_data  = tx_stage2_data;
  assign tx_out_valid = tx_stage2_valid;

  // Write pointers
  logic [6:0] wp_west;
  logic [6:0] wp_west_next;
  logic [6:0] wp_east;
  logic [6:0] wp_gray;

  assign wp_west_next = wp_west + 7'd1;

  always_ff @(posedge clk_tx) begin
    if (rst_tx) begin
      wp_west <= '0;
      wp_east <= '0;
      wp_gray <= '0;
    end else begin
      wp_west <= wp_west_next;
      wp_east <= wp_west;
      wp_gray <= wp_west_next ^ (wp_west_next >> 1);
    end
  end

  // Write words, zero without valid
  logic [255:0] west_word;
  logic [255:0] east_word;

  assign west_word = tx_stage1_valid ? tx_stage1_data[255:0] : '0;
  assign east_word = tx_stage2_valid ? tx_stage2_data[511:256] : '0;

  // Every tx cycle out of reset writes
  logic buffer_write;

  assign buffer_write = !rst_tx;

  // Read channel, registered with the address
  logic [2:0] rd_channel_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      rd_channel_q <= '0;
    end else begin
      rd_channel_q <= rd_channel;
    end
  end

  // Buffers
  logic [63:0] read_data [8];

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic [6:0]  write_addr;
    logic [63:0] write_data;

    if (c < 4) begin : g_west
      assign write_addr = wp_west;
      assign write_data = west_word[64*c +: 64];
    end else begin : g_east
      assign write_addr = wp_east;
      assign write_data = east_word[64*(c-4) +: 64];
    end

    oeq_ref_buffer u_ref_buf (
      .wclk         (clk_tx),
      .write_enable (buffer_write),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .rclk         (clk_core),
      .read_enable  (rd_en && (rd_channel == 3'(c))),
      .read_addr    (rd_addr),
      .read_data    (read_data[c])
    );
  end

  // Read mux, 4:1 next to each group and 2:1 at the datapath
  logic [63:0] west_read;
  logic [63:0] east_read;

  assign west_read = read_data[{1'b0, rd_channel_q[1:0]}];
  assign east_read = read_data[{1'b1, rd_channel_q[1:0]}];
  assign rd_word   = rd_channel_q[2] ? east_read : west_read;

  // Write pointer into core
  logic [6:0] wp_gray_core;
  logic [6:0] wp_binary;

  oeq_sync #(.WIDTH(7)) u_sync_wp (
    .clk (clk_core),
    .d   (wp_gray),
    .q   (wp_gray_core)
  );

  for (genvar i = 0; i < 7; i++) begin : g_gray_to_binary
    assign wp_binary[i] = ^wp_gray_core[6:i];
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      wp_core <= '0;
    end else begin
      wp_core <= wp_binary;
    end
  end

endmodule
