// Reset synchronizer

module valu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first <= 1'b0;
      reset_n_out <= 1'b0;
    end else begin
      first <= 1'b1;
      reset_n_out <= first;
    end
  end

endmodule
