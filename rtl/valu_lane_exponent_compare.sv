// Product exponent compare

module valu_lane_exponent_compare (
  input  logic [3:0][8:0] exponent_sum,
  output logic [8:0]      exponent_max,
  output logic [3:0][8:0] shift
);

  logic [3:0][3:0] not_less;
  logic [3:0]      largest;

  always_comb begin
    // Compare every pair
    not_less = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = j + 1; k < 4; k++) begin
        not_less[j][k] = exponent_sum[j] >= exponent_sum[k];
      end
    end

    // Find the first largest
    for (int j = 0; j < 4; j++) begin
      largest[j] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (k > j) begin
          largest[j] = largest[j] & not_less[j][k];
        end
        if (k < j) begin
          largest[j] = largest[j] & ~not_less[k][j];
        end
      end
    end

    // Select the largest
    exponent_max = '0;
    for (int j = 0; j < 4; j++) begin
      exponent_max = exponent_max | ({9{largest[j]}} & exponent_sum[j]);
    end

    // Measure each distance
    for (int k = 0; k < 4; k++) begin
      shift[k] = exponent_max - exponent_sum[k];
    end
  end

endmodule
