// Carry-save reduction

module valu_lane_reduction #(
  parameter int WIDTH = 76
) (
  input  logic [3:0][WIDTH-1:0] term,
  input  logic [3:0]            negative,
  output logic [WIDTH+2:0]      sum,
  output logic [WIDTH+2:0]      carry
);

  logic [WIDTH+2:0] extended [4];
  logic [WIDTH+2:0] first_sum;
  logic [WIDTH+2:0] first_carry;
  logic [WIDTH+1:0] x;
  logic [WIDTH+1:0] y;
  logic [WIDTH+1:0] z;

  always_comb begin
    // Extend the signs
    for (int k = 0; k < 4; k++) begin
      extended[k] = {{3{negative[k]}}, term[k]};
    end

    // Add the first three terms
    x = extended[0][WIDTH+1:0];
    y = extended[1][WIDTH+1:0];
    z = extended[2][WIDTH+1:0];
    first_sum = extended[0] ^ extended[1] ^ extended[2];
    first_carry = {(x & y) | (x & z) | (y & z), negative[0]};

    // Add the fourth term
    x = first_sum[WIDTH+1:0];
    y = first_carry[WIDTH+1:0];
    z = extended[3][WIDTH+1:0];
    sum = first_sum ^ first_carry ^ extended[3];
    carry = {(x & y) | (x & z) | (y & z), negative[1]};
  end

endmodule
