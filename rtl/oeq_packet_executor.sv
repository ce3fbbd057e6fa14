// Core side of the packet port.
// A request is seen when the synchronized request toggle differs from the acknowledge toggle. It then
// waits until the coefficient store is free, applies the held configuration image to the cfg outputs,
// carries out the request (registers, the LMS command port, captures, rate switch) and writes its response
// into the response FIFO before toggling the acknowledge. A command given to the LMS engine is always
// seen through to its cmd_done, even across a link reset, so that a late cmd_done is never taken as the
// answer to a later request.

module oeq_packet_executor (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         link_down,
  input  logic         link_clear,

  input  logic         request_toggle,
  output logic         acknowledge_toggle,
  output logic         request_idle,

  input  logic [4:0]   image_control,
  input  logic [7:0]   image_settle,
  input  logic [31:0]  image_step,
  input  logic [127:0] image_offset,
  input  logic         image_loaded,

  input  logic [7:0]   request_opcode,
  input  logic [7:0]   request_tag,
  input  logic [7:0]   request_address,
  input  logic [7:0]   request_start,
  input  logic [8:0]   request_count,
  input  logic [35:0]  request_data,
  input  logic         request_resend,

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
  input  logic         core_rate,

  input  logic         capture_running,
  input  logic         capture_done,
  output logic         capture_start,
  output logic         read_issue,
  output logic [2:0]   read_buffer,
  output logic [7:0]   read_address,
  input  logic [63:0]  read_data,

  output logic         push,
  output logic [63:0]  push_data,
  input  logic         full,
  input  logic         empty,

  output logic         switch_req,
  output logic         switch_rate
);

  localparam logic [7:0] OP_REG_WRITE     = 8'h01;
  localparam logic [7:0] OP_REG_READ      = 8'h02;
  localparam logic [7:0] OP_COEF_WRITE    = 8'h03;
  localparam logic [7:0] OP_COEF_READ     = 8'h04;
  localparam logic [7:0] OP_CAPTURE_START = 8'h05;
  localparam logic [7:0] OP_CAPTURE_READ  = 8'h06;
  localparam logic [7:0] OP_RATE_SWITCH   = 8'h07;
  localparam logic [7:0] OP_REARM         = 8'h08;

  localparam logic [1:0] CMD_COEF_WRITE = 2'd0;
  localparam logic [1:0] CMD_COEF_READ  = 2'd1;
  localparam logic [1:0] CMD_REARM      = 2'd2;
  localparam logic [1:0] CMD_DRAIN      = 2'd3;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_BUSY    = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;
  localparam logic [1:0] STATUS_RANGE   = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    RUN,
    COMMAND,
    COMMAND_WAIT,
    HEADER,
    DATA,
    READ_ISSUE,
    READ_WAIT,
    READ_PUSH,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // Request toggle from the fab side
  logic request_synced;
  logic pending;

  oeq_sync u_sync_req (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_synced)
  );

  assign request_idle = !request_synced;
  assign pending = request_synced != acknowledge_toggle;

  // Request fields, copied once the toggle shows them held
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [7:0]  address;
  logic [7:0]  start;
  logic [8:0]  count;
  logic [35:0] data;
  logic        resend;

  always_ff @(posedge clk) begin
    if (link_down) begin
      opcode <= 8'd0;
      tag <= 8'd0;
      address <= 8'd0;
      start <= 8'd0;
      count <= 9'd0;
      data <= 36'd0;
      resend <= 1'b0;
    end else if (state == IDLE && pending) begin
      opcode <= request_opcode;
      tag <= request_tag;
      address <= request_address;
      start <= request_start;
      count <= request_count;
      data <= request_data;
      resend <= request_resend;
    end
  end

  // Register map
  logic        register_writable;
  logic        register_readable;
  logic [31:0] register_value;
  logic [31:0] status_word;

  assign status_word = {21'd0, active_channel, store_ready, core_rate, capture_done, capture_running,
                        engine_slip, engine_state};

  always_comb begin
    register_writable = 1'b0;
    register_readable = 1'b1;
    register_value = 32'd0;
    casez (address)
      8'h00: begin
        register_writable = 1'b1;
        register_value = {27'd0, image_control};
      end
      8'h01: begin
        register_writable = 1'b1;
        register_value = {24'd0, image_settle};
      end
      8'h02: begin
        register_writable = 1'b1;
        register_value = image_step;
      end
      8'b0001_0???: begin
        register_writable = 1'b1;
        register_value = {16'd0, image_offset[16*address[2:0] +: 16]};
      end
      8'h20: begin
        register_value = status_word;
      end
      8'h21: begin
        register_value = {25'd0, snap_base};
      end
      default: begin
        register_readable = 1'b0;
      end
    endcase
  end

  // Capture read arguments
  logic       read_range_bad;
  logic [9:0] read_end;

  assign read_end = {2'd0, start} + {1'd0, count};
  assign read_range_bad = count == 9'd0 || count > 9'd256 || read_end > 10'd256;

  // Request sequence
  logic [1:0]  response_status;
  logic [8:0]  response_count;
  logic [35:0] response_value;
  logic [8:0]  read_left;
  logic        command_pending;
  logic        command_accepted;

  assign command_accepted = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (link_down) begin
      state <= IDLE;
      response_status <= STATUS_DONE;
      response_count <= 9'd0;
      response_value <= 36'd0;
      read_buffer <= 3'd0;
      read_address <= 8'd0;
      read_left <= 9'd0;
      cmd_valid <= 1'b0;
      cmd_op <= CMD_COEF_WRITE;
      cmd_slot <= 5'd0;
      cmd_wdata <= 36'd0;
    end else begin
      case (state)
        IDLE: begin
          if (pending) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (cmd_ready && !command_pending) begin
            state <= RUN;
          end
        end
        RUN: begin
          response_status <= STATUS_DONE;
          response_count <= 9'd0;
          cmd_slot <= address[4:0];
          cmd_wdata <= data;
          if (resend) begin
            state <= ACKNOWLEDGE;
          end else begin
            case (opcode)
              OP_REG_WRITE: begin
                if (!register_writable) begin
                  response_status <= STATUS_UNKNOWN;
                end
                state <= HEADER;
              end
              OP_REG_READ: begin
                if (register_readable) begin
                  response_count <= 9'd1;
                  response_value <= {4'd0, register_value};
                end else begin
                  response_status <= STATUS_UNKNOWN;
                end
                state <= HEADER;
              end
              OP_COEF_WRITE: begin
                cmd_valid <= 1'b1;
                cmd_op <= CMD_COEF_WRITE;
                state <= COMMAND;
              end
              OP_COEF_READ: begin
                cmd_valid <= 1'b1;
                cmd_op <= CMD_COEF_READ;
                state <= COMMAND;
              end
              OP_CAPTURE_START: begin
                if (capture_running) begin
                  response_status <= STATUS_BUSY;
                end
                state <= HEADER;
              end
              OP_CAPTURE_READ: begin
                if (capture_running) begin
                  response_status <= STATUS_BUSY;
                end else if (read_range_bad) begin
                  response_status <= STATUS_RANGE;
                end else begin
                  response_count <= count;
                end
                read_buffer <= address[2:0];
                read_address <= start;
                read_left <= count;
                state <= HEADER;
              end
              OP_RATE_SWITCH: begin
                cmd_valid <= 1'b1;
                cmd_op <= CMD_DRAIN;
                state <= COMMAND;
              end
              OP_REARM: begin
                cmd_valid <= 1'b1;
                cmd_op <= CMD_REARM;
                state <= COMMAND;
              end
              default: begin
                response_status <= STATUS_UNKNOWN;
                state <= HEADER;
              end
            endcase
          end
        end
        COMMAND: begin
          if (cmd_ready) begin
            cmd_valid <= 1'b0;
            state <= COMMAND_WAIT;
          end
        end
        COMMAND_WAIT: begin
          if (cmd_done) begin
            response_status <= cmd_status;
            response_value <= cmd_rdata;
            if (cmd_op == CMD_COEF_READ && cmd_status == STATUS_DONE) begin
              response_count <= 9'd1;
            end
            state <= HEADER;
          end
        end
        HEADER: begin
          if (!full && response_count == 9'd0) begin
            state <= ACKNOWLEDGE;
          end else if (!full && opcode == OP_CAPTURE_READ) begin
            state <= READ_ISSUE;
          end else if (!full) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (!full) begin
            state <= ACKNOWLEDGE;
          end
        end
        READ_ISSUE: begin
          if (!full) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          state <= READ_PUSH;
        end
        READ_PUSH: begin
          read_address <= read_address + 8'd1;
          read_left <= read_left - 9'd1;
          if (read_left == 9'd1) begin
            state <= ACKNOWLEDGE;
          end else begin
            state <= READ_ISSUE;
          end
        end
        ACKNOWLEDGE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Acknowledge, seen by the fab side, so it changes only while the fab half is frozen
  always_ff @(posedge clk) begin
    if (link_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (state == ACKNOWLEDGE && !link_down) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Response words
  logic [63:0] header_word;

  assign header_word = {opcode, tag, 6'd0, response_status, 24'd0, 7'd0, response_count};
  assign capture_start = state == RUN && !resend && opcode == OP_CAPTURE_START && !capture_running;
  assign read_issue = state == READ_ISSUE && !full;
  assign push = ((state == HEADER || state == DATA) && !full) || state == READ_PUSH;

  always_comb begin
    case (state)
      HEADER: push_data = header_word;
      DATA: push_data = {28'd0, response_value};
      default: push_data = read_data;
    endcase
  end

  // Configuration outputs, applied from the image with every request once the host has written it
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_enable <= 1'b0;
      cfg_channel <= 3'd0;
      cfg_adapt <= 1'b0;
      cfg_settle <= 8'd16;
      cfg_step <= 32'h8888_8888;
      cfg_offset <= {8{16'h0808}};
    end else if (state == RUN && image_loaded) begin
      cfg_enable <= image_control[0];
      cfg_channel <= image_control[3:1];
      cfg_adapt <= image_control[4];
      cfg_settle <= image_settle;
      cfg_step <= image_step;
      cfg_offset <= image_offset;
    end
  end

  // Command tracking, kept through a link reset
  logic drain_pending;
  logic switch_armed;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      command_pending <= 1'b0;
      drain_pending <= 1'b0;
      switch_armed <= 1'b0;
    end else begin
      if (command_accepted) begin
        command_pending <= 1'b1;
        drain_pending <= cmd_op == CMD_DRAIN;
      end else if (cmd_done) begin
        command_pending <= 1'b0;
      end
      if (cmd_done && drain_pending) begin
        switch_armed <= 1'b1;
      end
    end
  end

  // Rate switch once the drain is done and the response has left the block
  always_ff @(posedge clk) begin
    if (core_rst) begin
      switch_rate <= 1'b0;
      switch_req <= 1'b0;
    end else begin
      if (state == RUN && !resend && opcode == OP_RATE_SWITCH) begin
        switch_rate <= address[0];
      end
      if (switch_armed && empty && state == IDLE) begin
        switch_req <= 1'b1;
      end
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(cmd_done && !command_pending));
      assert (!(command_accepted && command_pending));
      assert (!(state == READ_PUSH && full));
    end
  end

endmodule
