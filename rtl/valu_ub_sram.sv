// Uniform buffer SRAM

module valu_ub_sram (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   row,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
