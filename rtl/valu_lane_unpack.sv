// Term unpack and special cases

module valu_lane_unpack (
  input  logic [127:0]     a_components,
  input  logic [127:0]     b_components,
  input  logic [1:0]       opcode,
  output logic [3:0][22:0] a_fraction,
  output logic [3:0][22:0] b_fraction,
  output logic [3:0][8:0]  exponent_sum,
  output logic [3:0]       term_zero,
  output logic [3:0]       term_negative,
  output logic             result_nan,
  output logic             result_infinite,
  output logic             infinite_negative
);

  localparam logic [1:0]  OPCODE_DP3 = 2'd1;
  localparam logic [1:0]  OPCODE_DPH = 2'd2;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  logic        dp3;
  logic        dph;
  logic [31:0] a_word;
  logic [31:0] b_word;
  logic        used;
  logic        a_zero;
  logic        b_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_nan;
  logic        b_nan;
  logic [3:0]  term_invalid;
  logic [3:0]  term_infinite;

  assign dp3 = opcode == OPCODE_DP3;
  assign dph = opcode == OPCODE_DPH;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      // Form the factors
      a_word = (k == 3 && dph) ? ONE : a_components[32*k +: 32];
      b_word = b_components[32*k +: 32];
      used = !(k == 3 && dp3);

      // Classify the factors
      a_zero = a_word[30:23] == 8'd0;
      b_zero = b_word[30:23] == 8'd0;
      a_infinite = a_word[30:23] == 8'hFF && a_word[22:0] == 23'd0;
      b_infinite = b_word[30:23] == 8'hFF && b_word[22:0] == 23'd0;
      a_nan = a_word[30:23] == 8'hFF && a_word[22:0] != 23'd0;
      b_nan = b_word[30:23] == 8'hFF && b_word[22:0] != 23'd0;

      // Classify the term
      term_zero[k] = a_zero | b_zero | ~used;
      term_negative[k] = used & (a_word[31] ^ b_word[31]);
      term_invalid[k] = used & (a_nan | b_nan | (a_infinite & b_zero) | (b_infinite & a_zero));
      term_infinite[k] = used & (a_infinite | b_infinite);

      // Pass the significands and the product exponent
      a_fraction[k] = a_word[22:0];
      b_fraction[k] = b_word[22:0];
      exponent_sum[k] = term_zero[k] ? 9'd0 : {1'b0, a_word[30:23]} + {1'b0, b_word[30:23]};
    end
  end

  // Infinite terms of both signs also give a NaN
  assign infinite_negative = |(term_infinite & term_negative);
  assign result_infinite = |term_infinite;
  assign result_nan = |term_invalid | (infinite_negative && |(term_infinite & ~term_negative));

endmodule
