// Significand multiplier

module valu_lane_multiplier (
  input  logic        recode_clk,
  input  logic        compress_clk,
  input  logic [22:0] multiplicand_fraction,
  input  logic [22:0] multiplier_fraction,
  output logic [47:0] product
);

  logic [24:0] recoded;
  logic [11:0] one;
  logic [11:0] two;
  logic [10:0] negative;
  logic [22:0] fraction;
  logic [11:0] held_one;
  logic [11:0] held_two;
  logic [10:0] held_negative;
  logic [12:0] digit_one;
  logic [12:0] digit_two;
  logic [12:0] digit_negative;
  logic [24:0] single;
  logic [24:0] double;
  logic [24:0] selected [13];
  logic [47:0] row [13];
  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] level4 [3];
  logic [47:0] level5 [2];
  logic [7:0]  low_total;
  logic [47:7] partial_sum;
  logic [47:7] partial_carry;
  logic [6:0]  product_low;
  logic        low_carry;

  function automatic logic [47:0] carries(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Recode the multiplier in radix 4
  assign recoded = {1'b1, multiplier_fraction, 1'b0};

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      one[i] = recoded[2*i+1] ^ recoded[2*i];
      two[i] = (recoded[2*i+2] & ~recoded[2*i+1] & ~recoded[2*i]) | (~recoded[2*i+2] & recoded[2*i+1] & recoded[2*i]);
    end
    for (int i = 0; i < 11; i++) begin
      negative[i] = recoded[2*i+2];
    end
  end

  // Digit register
  always_ff @(posedge recode_clk) begin
    fraction <= multiplicand_fraction;
    held_one <= one;
    held_two <= two;
    held_negative <= negative;
  end

  // Complete the digits
  // The hidden bit makes digit 11 always negative and digit 12 always +1,
  // so neither is registered.
  assign digit_one = {1'b1, held_one};
  assign digit_two = {1'b0, held_two};
  assign digit_negative = {2'b01, held_negative};

  // Restore the hidden bit
  assign single = {2'b01, fraction};
  assign double = {1'b1, fraction, 1'b0};

  always_comb begin
    // Select the partial products
    for (int i = 0; i < 13; i++) begin
      selected[i] = (({25{digit_one[i]}} & single) | ({25{digit_two[i]}} & double)) ^ {25{digit_negative[i]}};
    end

    // Place the partial products
    // The leading ones and inverted signs replace sign extension, and each
    // row carries the increment of the negated row below it.
    row[0] = {20'd0, ~digit_negative[0], digit_negative[0], digit_negative[0], selected[0]};
    for (int i = 1; i < 13; i++) begin
      row[i] = 48'({1'b1, ~digit_negative[i], selected[i], 1'b0, digit_negative[i-1]}) << (2*i - 2);
    end

    // Compress thirteen rows to nine
    for (int g = 0; g < 4; g++) begin
      level1[2*g] = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
      level1[2*g+1] = carries(row[3*g], row[3*g+1], row[3*g+2]);
    end
    level1[8] = row[12];

    // Compress nine rows to six
    for (int g = 0; g < 3; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = carries(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    // Compress six rows to four
    for (int g = 0; g < 2; g++) begin
      level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      level3[2*g+1] = carries(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    // Compress four rows to three, then two
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = carries(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = carries(level4[0], level4[1], level4[2]);
  end

  // Add the low columns
  // The seven lowest columns settle early and most of their carry bits are
  // constant, so they are added here rather than registered in carry-save form.
  assign low_total = {1'b0, level5[0][6:0]} + {1'b0, level5[1][6:0]};

  // Carry-save register
  always_ff @(posedge compress_clk) begin
    partial_sum <= level5[0][47:7];
    partial_carry <= level5[1][47:7];
    product_low <= low_total[6:0];
    low_carry <= low_total[7];
  end

  // Final addition in the next stage
  assign product = {partial_sum + partial_carry + 41'(low_carry), product_low};

endmodule
