// Sum normalize

module valu_lane_normalize #(
  parameter int WIDTH = 76
) (
  input  logic [WIDTH+1:0]  magnitude,
  input  logic [6:0]        leading_zeros,
  input  logic [8:0]        exponent_max,
  output logic [22:0]       fraction,
  output logic              guard,
  output logic              sticky,
  output logic signed [9:0] exponent
);

  logic [WIDTH+1:0] normalized;

  // Shift the leading one to the top
  assign normalized = magnitude << leading_zeros;

  // Split at the rounding point
  assign fraction = normalized[WIDTH:WIDTH-22];
  assign guard = normalized[WIDTH-23];
  assign sticky = |normalized[WIDTH-24:0];

  // Form the biased exponent
  // The window width cancels, because the sum stands for
  // magnitude * 2^(exponent_max - 252 - WIDTH).
  assign exponent = 10'(exponent_max) - 10'sd124 - 10'(leading_zeros);

endmodule
