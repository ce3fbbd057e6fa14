// Reference buffer test: writes on wclk, reads one rclk later, data held while read_enable is low

`timescale 1ps / 1ps

module tb_oeq_ref_buffer;

  logic        wclk = 1'b0;
  logic        rclk = 1'b0;
  logic        write_enable = 1'b0;
  logic [6:0]  write_addr = '0;
  logic [63:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_addr = '0;
  logic [63:0] read_data;
  logic [63:0] contents [128];
  int          errors = 0;
  int          reads = 0;

  oeq_ref_buffer dut (
    .wclk         (wclk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .rclk         (rclk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  always #452 wclk = ~wclk;

  initial begin
    #211;
    forever #452 rclk = ~rclk;
  end

  // Fill every address, then keep writing at random while reading addresses not being written
  initial begin
    for (int i = 0; i < 128; i++) begin
      @(posedge wclk);
      #10;
      write_enable = 1'b1;
      write_addr = 7'(i);
      write_data = {$urandom, $urandom};
      contents[i] = write_data;
    end
    @(posedge wclk);
    #10;
    write_enable = 1'b0;
  end

  initial begin
    logic [63:0] expected;
    logic [63:0] held;
    repeat (140) @(posedge rclk);
    for (int i = 0; i < 500; i++) begin
      #10;
      read_enable = 1'($urandom_range(0, 3) != 0);
      read_addr = 7'($urandom);
      expected = read_enable ? contents[read_addr] : read_data;
      held = read_data;
      @(posedge rclk);
      #10;
      if (read_data !== expected) begin
        errors++;
        $display("ERROR: read %h, expected %h (read_enable %b)", read_data, expected, read_enable);
      end
      reads++;
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
