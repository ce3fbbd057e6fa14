// Coefficient store: one fakeram_32x46, upper ten bits of every word written as zero

module oeq_coef_store (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [4:0]  addr,
  input  logic [35:0] write_data,
  output logic [35:0] read_data
);

  // The upper ten bits are always zero and go unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   ({10'd0, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[35:0];

endmodule
