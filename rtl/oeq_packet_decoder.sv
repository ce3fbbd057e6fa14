// Fab side of the packet port.
// It takes one request packet at a time from fab_in, keeps the configuration image, and hands the
// request to the core by toggling request_toggle with the image and the request fields held still until
// the core toggles acknowledge back. fab_in_ready rises again only when the acknowledge is seen and the
// last word of the response has been taken from fab_out. After a link reset the image is sent once more,
// as a request without a response, if the host has written it since the last fab reset.

module oeq_packet_decoder (
  input  logic         clk,
  input  logic         fab_rst,
  input  logic         link_down,
  input  logic         link_clear,

  input  logic [63:0]  fab_in_data,
  input  logic         fab_in_valid,
  output logic         fab_in_ready,

  input  logic [63:0]  out_data,
  input  logic         out_valid,
  input  logic         out_ready,

  output logic         request_toggle,
  input  logic         acknowledge_toggle,
  output logic         acknowledge_idle,

  output logic [4:0]   image_control,
  output logic [7:0]   image_settle,
  output logic [31:0]  image_step,
  output logic [127:0] image_offset,
  output logic         image_loaded,

  output logic [7:0]   request_opcode,
  output logic [7:0]   request_tag,
  output logic [7:0]   request_address,
  output logic [7:0]   request_start,
  output logic [8:0]   request_count,
  output logic [35:0]  request_data,
  output logic         request_resend
);

  localparam logic [7:0] OP_REG_WRITE   = 8'h01;
  localparam logic [7:0] OP_COEF_WRITE  = 8'h03;
  localparam logic [7:0] OP_RATE_SWITCH = 8'h07;

  typedef enum logic [2:0] {
    DOWN,
    IDLE,
    DATA,
    COMMIT,
    ISSUE,
    WAIT,
    SWITCH
  } state_t;

  state_t state;

  // Acknowledge from the core
  logic acknowledge_synced;

  oeq_sync u_sync_ack (
    .clk (clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_synced)
  );

  assign acknowledge_idle = !acknowledge_synced;

  // Response tracking
  logic       out_taken;
  logic       expect_header;
  logic [8:0] words_left;
  logic       response_done;

  assign out_taken = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (link_down) begin
      expect_header <= 1'b1;
      words_left <= 9'd0;
      response_done <= 1'b0;
    end else if (state == ISSUE) begin
      response_done <= 1'b0;
    end else if (out_taken && expect_header) begin
      if (out_data[8:0] == 9'd0) begin
        response_done <= 1'b1;
      end else begin
        words_left <= out_data[8:0];
        expect_header <= 1'b0;
      end
    end else if (out_taken) begin
      words_left <= words_left - 9'd1;
      if (words_left == 9'd1) begin
        response_done <= 1'b1;
        expect_header <= 1'b1;
      end
    end
  end

  // Request words
  logic take;
  logic two_words;
  logic request_done;
  logic partial;

  assign take = fab_in_valid && fab_in_ready;
  assign two_words = fab_in_data[63:56] == OP_REG_WRITE || fab_in_data[63:56] == OP_COEF_WRITE;
  assign request_done = acknowledge_synced == request_toggle && (request_resend || response_done);

  always_ff @(posedge clk) begin
    if (link_down) begin
      state <= DOWN;
      fab_in_ready <= 1'b0;
    end else begin
      case (state)
        DOWN: begin
          if (image_loaded) begin
            state <= ISSUE;
          end else if (partial) begin
            fab_in_ready <= 1'b1;
            state <= DATA;
          end else begin
            fab_in_ready <= 1'b1;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (take && two_words) begin
            state <= DATA;
          end else if (take) begin
            fab_in_ready <= 1'b0;
            state <= COMMIT;
          end
        end
        DATA: begin
          if (take) begin
            fab_in_ready <= 1'b0;
            state <= COMMIT;
          end
        end
        COMMIT: begin
          state <= ISSUE;
        end
        ISSUE: begin
          state <= WAIT;
        end
        WAIT: begin
          if (request_done && !request_resend && request_opcode == OP_RATE_SWITCH) begin
            state <= SWITCH;
          end else if (request_done && partial) begin
            fab_in_ready <= 1'b1;
            state <= DATA;
          end else if (request_done) begin
            fab_in_ready <= 1'b1;
            state <= IDLE;
          end
        end
        SWITCH: begin
          // Left only by the link reset that the rate switch causes
        end
        default: begin
          state <= DOWN;
        end
      endcase
    end
  end

  // Toggle and resend flag are seen by the core, so they change only while the core half is frozen
  always_ff @(posedge clk) begin
    if (link_clear) begin
      request_toggle <= 1'b0;
      request_resend <= 1'b0;
    end else if (state == DOWN && !link_down && image_loaded) begin
      request_resend <= 1'b1;
    end else if (state == ISSUE) begin
      request_toggle <= !request_toggle;
    end else if (take) begin
      request_resend <= 1'b0;
    end
  end

  // After a fab reset the held request and the image return to their reset values once the core half
  // is frozen, so the core never copies a half-cleared image
  logic fab_reset_pending;
  logic held_clear;

  always_ff @(posedge clk) begin
    if (fab_rst) begin
      fab_reset_pending <= 1'b1;
    end else if (link_clear) begin
      fab_reset_pending <= 1'b0;
    end
  end

  assign held_clear = fab_reset_pending && link_clear;

  // Request fields, held until the core acknowledges. A packet whose header is in when the link
  // resets is kept and completed afterwards, because the host cannot see a reset of the core side.
  always_ff @(posedge clk) begin
    if (held_clear) begin
      partial <= 1'b0;
      request_opcode <= 8'd0;
      request_tag <= 8'd0;
      request_address <= 8'd0;
      request_start <= 8'd0;
      request_count <= 9'd0;
      request_data <= 36'd0;
    end else if (take && state == IDLE) begin
      partial <= two_words;
      request_opcode <= fab_in_data[63:56];
      request_tag <= fab_in_data[55:48];
      request_address <= fab_in_data[39:32];
      request_start <= fab_in_data[23:16];
      request_count <= fab_in_data[8:0];
      request_data <= 36'd0;
    end else if (take && state == DATA) begin
      partial <= 1'b0;
      request_data <= fab_in_data[35:0];
    end
  end

  // Configuration image, cleared only after a fab reset
  logic image_write;

  assign image_write = state == COMMIT && request_opcode == OP_REG_WRITE;

  always_ff @(posedge clk) begin
    if (held_clear) begin
      image_control <= 5'd0;
      image_settle <= 8'd16;
      image_step <= 32'h8888_8888;
      image_offset <= {8{16'h0808}};
      image_loaded <= 1'b0;
    end else if (image_write) begin
      casez (request_address)
        8'h00: begin
          image_control <= request_data[4:0];
          image_loaded <= 1'b1;
        end
        8'h01: begin
          image_settle <= request_data[7:0];
          image_loaded <= 1'b1;
        end
        8'h02: begin
          image_step <= request_data[31:0];
          image_loaded <= 1'b1;
        end
        8'b0001_0???: begin
          // One decode per channel: a variable part-select on the left is read back wrongly
          // by Verilator from the netlist that Yosys writes, which the mutant runs use.
          for (int channel = 0; channel < 8; channel++) begin
            if (request_address[2:0] == 3'(channel)) begin
              image_offset[16*channel +: 16] <= request_data[15:0];
            end
          end
          image_loaded <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
