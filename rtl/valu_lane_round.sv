// Round and pack

module valu_lane_round (
  input  logic [22:0]       fraction,
  input  logic              guard,
  input  logic              sticky,
  input  logic signed [9:0] exponent,
  input  logic              negative,
  input  logic              zero,
  input  logic              nan,
  input  logic              infinite,
  input  logic              infinite_negative,
  output logic [31:0]       result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  logic              round_up;
  logic [22:0]       rounded;
  logic              carry;
  logic signed [9:0] final_exponent;

  // Round to nearest even
  assign round_up = guard & (sticky | fraction[0]);
  assign {carry, rounded} = {1'b0, fraction} + 24'(round_up);
  assign final_exponent = exponent + 10'(carry);

  // Select the result
  always_comb begin
    if (nan) begin
      result = QUIET_NAN;
    end else if (infinite) begin
      result = {infinite_negative, 8'hFF, 23'd0};
    end else if (zero) begin
      result = '0;
    end else if (final_exponent >= 10'sd255) begin
      result = {negative, 8'hFF, 23'd0};
    end else if (final_exponent <= 10'sd0) begin
      result = {negative, 31'd0};
    end else begin
      result = {negative, final_exponent[7:0], rounded};
    end
  end

endmodule
