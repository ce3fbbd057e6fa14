// Capture buffers and packet port.
// The fab half decodes request packets and keeps the configuration image, the core half carries the
// requests out and returns responses through a 16-word asynchronous FIFO, and both halves share one link
// reset. Captures write every presented residual with its own observation word into the eight
// single-port buffers (observation words into 0 to 3, residual words into 4 to 7), and the packet port
// reads them back only while no capture runs.

module oeq_capture (
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         core_rate,

  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic [63:0]  fab_in_data,
  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  output logic [63:0]  fab_out_data,
  output logic         fab_out_valid,
  input  logic         fab_out_ready,

  input  logic         cap_valid,
  input  logic [47:0]  cap_obs,
  input  logic [63:0]  cap_res,

  output logic         cfg_enable,
  output logic [2:0]   cfg_channel,
  output logic         cfg_adapt,
  output logic [7:0]   cfg_settle,
  output logic [31:0]  cfg_step,
  output logic [127:0] cfg_offset,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_op,
  output logic [4:0]   cmd_slot,
  output logic [35:0]  cmd_wdata,
  input  logic         cmd_done,
  input  logic [1:0]   cmd_status,
  input  logic [35:0]  cmd_rdata,

  input  logic [2:0]   engine_state,
  input  logic         engine_slip,
  input  logic         store_ready,
  input  logic [2:0]   active_channel,
  input  logic [6:0]   snap_base,

  output logic         switch_req,
  output logic         switch_rate
);

  // Fab reset
  logic fab_rst;

  oeq_reset_sync u_rst_sync_fab (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .rst   (fab_rst)
  );

  // Link reset shared by both halves
  logic link_down_fab;
  logic link_clear_fab;
  logic link_down_core;
  logic link_clear_core;
  logic fab_down;
  logic acknowledge_idle;
  logic write_idle;
  logic request_idle;
  logic read_idle;

  oeq_link_reset u_link_reset (
    .clk_fab         (clk_fab),
    .fab_rst         (fab_rst),
    .fab_quiet       (acknowledge_idle && write_idle),
    .link_down_fab   (link_down_fab),
    .link_clear_fab  (link_clear_fab),
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .core_quiet      (request_idle && read_idle),
    .link_down_core  (link_down_core),
    .link_clear_core (link_clear_core)
  );

  // The fab ports go quiet with the fab reset itself, a cycle before link_down_fab follows it
  assign fab_down = link_down_fab || fab_rst;

  // Fab half
  logic         request_toggle;
  logic         acknowledge_toggle;
  logic [4:0]   image_control;
  logic [7:0]   image_settle;
  logic [31:0]  image_step;
  logic [127:0] image_offset;
  logic         image_loaded;
  logic [7:0]   request_opcode;
  logic [7:0]   request_tag;
  logic [7:0]   request_address;
  logic [7:0]   request_start;
  logic [8:0]   request_count;
  logic [35:0]  request_data;
  logic         request_resend;

  oeq_packet_decoder u_decoder (
    .clk                (clk_fab),
    .fab_rst            (fab_rst),
    .link_down          (fab_down),
    .link_clear         (link_clear_fab),
    .fab_in_data        (fab_in_data),
    .fab_in_valid       (fab_in_valid),
    .fab_in_ready       (fab_in_ready),
    .out_data           (fab_out_data),
    .out_valid          (fab_out_valid),
    .out_ready          (fab_out_ready),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_idle   (acknowledge_idle),
    .image_control      (image_control),
    .image_settle       (image_settle),
    .image_step         (image_step),
    .image_offset       (image_offset),
    .image_loaded       (image_loaded),
    .request_opcode     (request_opcode),
    .request_tag        (request_tag),
    .request_address    (request_address),
    .request_start      (request_start),
    .request_count      (request_count),
    .request_data       (request_data),
    .request_resend     (request_resend)
  );

  // Core half
  logic        capture_running;
  logic        capture_done;
  logic        capture_start;
  logic        read_issue;
  logic [2:0]  read_buffer;
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic        push;
  logic [63:0] push_data;
  logic        full;
  logic        empty;

  oeq_packet_executor u_executor (
    .clk                (clk_core),
    .core_rst           (core_rst),
    .link_down          (link_down_core),
    .link_clear         (link_clear_core),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .request_idle       (request_idle),
    .image_control      (image_control),
    .image_settle       (image_settle),
    .image_step         (image_step),
    .image_offset       (image_offset),
    .image_loaded       (image_loaded),
    .request_opcode     (request_opcode),
    .request_tag        (request_tag),
    .request_address    (request_address),
    .request_start      (request_start),
    .request_count      (request_count),
    .request_data       (request_data),
    .request_resend     (request_resend),
    .cfg_enable         (cfg_enable),
    .cfg_channel        (cfg_channel),
    .cfg_adapt          (cfg_adapt),
    .cfg_settle         (cfg_settle),
    .cfg_step           (cfg_step),
    .cfg_offset         (cfg_offset),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_op             (cmd_op),
    .cmd_slot           (cmd_slot),
    .cmd_wdata          (cmd_wdata),
    .cmd_done           (cmd_done),
    .cmd_status         (cmd_status),
    .cmd_rdata          (cmd_rdata),
    .engine_state       (engine_state),
    .engine_slip        (engine_slip),
    .store_ready        (store_ready),
    .active_channel     (active_channel),
    .snap_base          (snap_base),
    .core_rate          (core_rate),
    .capture_running    (capture_running),
    .capture_done       (capture_done),
    .capture_start      (capture_start),
    .read_issue         (read_issue),
    .read_buffer        (read_buffer),
    .read_address       (read_address),
    .read_data          (read_data),
    .push               (push),
    .push_data          (push_data),
    .full               (full),
    .empty              (empty),
    .switch_req         (switch_req),
    .switch_rate        (switch_rate)
  );

  // Response FIFO
  oeq_async_fifo u_fifo (
    .clk_write   (clk_core),
    .write_clear (link_clear_core),
    .push        (push),
    .push_data   (push_data),
    .full        (full),
    .empty       (empty),
    .read_idle   (read_idle),
    .clk_read    (clk_fab),
    .read_down   (fab_down),
    .read_clear  (link_clear_fab),
    .out_data    (fab_out_data),
    .out_valid   (fab_out_valid),
    .out_ready   (fab_out_ready),
    .write_idle  (write_idle)
  );

  // Capture control
  logic [9:0] capture_index;
  logic       capture_write;

  assign capture_write = capture_running && cap_valid;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      capture_running <= 1'b0;
      capture_done <= 1'b0;
      capture_index <= 10'd0;
    end else if (capture_start) begin
      capture_running <= 1'b1;
      capture_done <= 1'b0;
      capture_index <= 10'd0;
    end else if (capture_write) begin
      capture_index <= capture_index + 10'd1;
      if (capture_index == 10'd1023) begin
        capture_running <= 1'b0;
        capture_done <= 1'b1;
      end
    end
  end

  // Buffer address and enables, shared by capture writes and readout
  logic [7:0] ram_enable;
  logic       ram_write;
  logic [7:0] ram_address;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ram_enable <= 8'd0;
      ram_write <= 1'b0;
      ram_address <= 8'd0;
    end else if (capture_write) begin
      ram_enable <= {4'd1 << capture_index[9:8], 4'd1 << capture_index[9:8]};
      ram_write <= 1'b1;
      ram_address <= capture_index[7:0];
    end else if (read_issue) begin
      ram_enable <= 8'd1 << read_buffer;
      ram_write <= 1'b0;
      ram_address <= read_address;
    end else begin
      ram_enable <= 8'd0;
      ram_write <= 1'b0;
    end
  end

  // Write data on a gated clock, open while a capture runs and during reset
  logic        write_clk;
  logic [47:0] write_observation;
  logic [63:0] write_residual;

  oeq_clock_gate u_clock_gate (
    .clk     (clk_core),
    .enable  (capture_running || core_rst),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (core_rst) begin
      write_observation <= 48'd0;
      write_residual <= 64'd0;
    end else if (cap_valid) begin
      write_observation <= cap_obs;
      write_residual <= cap_res;
    end
  end

  // Capture buffers
  logic [511:0] buffer_data;

  genvar buffer_index;

  for (buffer_index = 0; buffer_index < 8; buffer_index++) begin : g_capture
    logic [63:0] rdata;

    oeq_cap_buffer u_cap_ram (
      .clk   (clk_core),
      .ce    (ram_enable[buffer_index]),
      .we    (ram_write),
      .addr  (ram_address),
      .wdata (buffer_index < 4 ? {16'd0, write_observation} : write_residual),
      .rdata (rdata)
    );

    assign buffer_data[64*buffer_index +: 64] = rdata;
  end

  assign read_data = buffer_data[64*read_buffer +: 64];

  // Invariants
  always_ff @(posedge clk_core) begin
    if (!core_rst) begin
      assert (!(capture_write && read_issue));
      assert (!(capture_start && capture_running));
    end
  end

endmodule
