// Source swizzle and modifiers

module valu_lane_swizzle (
  input  logic [127:0] operand,
  input  logic [7:0]   swizzle,
  input  logic         negate,
  input  logic         absolute,
  output logic [127:0] components
);

  logic [1:0]  source;
  logic [31:0] word;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      // Select the source component
      source = swizzle[2*k +: 2];
      word = operand[32*source +: 32];

      // Apply absolute value, then negate
      components[32*k +: 31] = word[30:0];
      components[32*k + 31] = (word[31] & ~absolute) ^ negate;
    end
  end

endmodule
