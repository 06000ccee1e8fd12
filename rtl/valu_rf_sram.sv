// Register file SRAM

module valu_rf_sram (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [5:0]   row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
