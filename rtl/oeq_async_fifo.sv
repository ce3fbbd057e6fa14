// Response FIFO from core to fab, 16 words of 64 bits with Gray pointers.
// The storage is written on the core side and read on the fab side through the synchronized write pointer.
// The fab read pointer counts words taken by the fabric, not words loaded into the output register, so
// the core sees the FIFO empty only after the last word has left the block.

module oeq_async_fifo (
  input  logic        clk_write,
  input  logic        write_clear,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        full,
  output logic        empty,
  output logic        read_idle,
  input  logic        clk_read,
  input  logic        read_down,
  input  logic        read_clear,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        write_idle
);

  logic [63:0] storage [16];
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;

  // Write side
  logic [4:0] read_gray_synced;
  logic [4:0] write_pointer_next;

  oeq_sync #(.WIDTH(5)) u_sync_rptr (
    .clk (clk_write),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign empty = write_gray == read_gray_synced;
  assign read_idle = read_gray_synced == 5'd0;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge clk_write) begin
    if (write_clear) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_write) begin
    if (write_clear) begin
      for (int entry = 0; entry < 16; entry++) begin
        storage[entry] <= 64'd0;
      end
    end else if (push) begin
      storage[write_pointer[3:0]] <= push_data;
    end
  end

  // Read side
  logic [4:0] write_gray_synced;
  logic       taken;
  logic [4:0] read_pointer_next;
  logic [4:0] read_gray_next;
  logic       available;

  oeq_sync #(.WIDTH(5)) u_sync_wptr (
    .clk (clk_read),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign write_idle = write_gray_synced == 5'd0;
  assign taken = out_valid && out_ready;
  assign read_pointer_next = read_pointer + {4'd0, taken};
  assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);
  assign available = read_gray_next != write_gray_synced;

  always_ff @(posedge clk_read) begin
    if (read_clear) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      out_valid <= 1'b0;
    end else if (read_down) begin
      out_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
      out_valid <= available;
    end
  end

  // The word is loaded only once the synchronized write pointer shows it, so it is stable by then
  always_ff @(posedge clk_read) begin
    if (read_clear) begin
      out_data <= 64'd0;
    end else if (!read_down && available && (!out_valid || taken)) begin
      out_data <= storage[read_pointer_next[3:0]];
    end
  end

  // Invariants
  always_ff @(posedge clk_write) begin
    if (!write_clear) begin
      assert (!(push && full));
    end
  end

endmodule
