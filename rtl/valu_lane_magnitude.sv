// Sum magnitude and leading zeros

module valu_lane_magnitude #(
  parameter int WIDTH = 76
) (
  input  logic [WIDTH+2:0] sum,
  input  logic             last_negative,
  output logic [WIDTH+1:0] magnitude,
  output logic             negative,
  output logic [6:0]       leading_zeros,
  output logic             zero
);

  localparam int PADDED = 128;

  logic             increment;
  logic [PADDED-1:0] found [8];
  logic [6:0]        count [8][PADDED];

  // Take the absolute value
  // The sum still lacks the increment of the last term when that term is
  // negative. A negative sum needs the same increment as its complement,
  // so the two cancel.
  assign negative = sum[WIDTH+2];
  assign increment = negative ^ last_negative;
  assign magnitude = (sum[WIDTH+1:0] ^ {(WIDTH+2){negative}}) + (WIDTH+2)'(increment);
  assign zero = magnitude == '0;

  always_comb begin
    // Pad below the magnitude with ones
    found[0] = {magnitude, {(PADDED-WIDTH-2){1'b1}}};
    for (int i = 0; i < PADDED; i++) begin
      count[0][i] = '0;
    end

    // Count leading zeros in a tree
    for (int level = 1; level < 8; level++) begin
      found[level] = '0;
      for (int i = 0; i < PADDED; i++) begin
        count[level][i] = '0;
      end
      for (int i = 0; i < (PADDED >> level); i++) begin
        found[level][i] = found[level-1][2*i+1] | found[level-1][2*i];
        count[level][i] = found[level-1][2*i+1] ? count[level-1][2*i+1] : (count[level-1][2*i] | 7'(1 << (level - 1)));
      end
    end
  end

  assign leading_zeros = count[7][0];

endmodule
