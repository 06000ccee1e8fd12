// Lane tile

module valu_lane #(
  parameter int ALIGN_WIDTH = 90
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         bc_in_valid,
  input  logic         bc_in_hold,
  input  logic [1:0]   bc_in_opcode,
  input  logic [1:0]   bc_in_a_sel,
  input  logic [1:0]   bc_in_b_sel,
  input  logic [7:0]   bc_in_a_swizzle,
  input  logic [7:0]   bc_in_b_swizzle,
  input  logic         bc_in_a_negate,
  input  logic         bc_in_a_absolute,
  input  logic         bc_in_b_negate,
  input  logic         bc_in_b_absolute,
  input  logic [127:0] bc_in_uniform,

  output logic         bc_out_valid,
  output logic         bc_out_hold,
  output logic [1:0]   bc_out_opcode,
  output logic [1:0]   bc_out_a_sel,
  output logic [1:0]   bc_out_b_sel,
  output logic [7:0]   bc_out_a_swizzle,
  output logic [7:0]   bc_out_b_swizzle,
  output logic         bc_out_a_negate,
  output logic         bc_out_a_absolute,
  output logic         bc_out_b_negate,
  output logic         bc_out_b_absolute,
  output logic [127:0] bc_out_uniform,

  input  logic [255:0] rf_rdata,
  output logic [31:0]  res_data
);

  localparam int W = ALIGN_WIDTH;
  localparam int STAGES = 8;

  // Check the window width
  initial begin
    assert (ALIGN_WIDTH >= 60 && ALIGN_WIDTH <= 90);
  end

  // Broadcast feed-through
  assign bc_out_valid = bc_in_valid;
  assign bc_out_hold = bc_in_hold;
  assign bc_out_opcode = bc_in_opcode;
  assign bc_out_a_sel = bc_in_a_sel;
  assign bc_out_b_sel = bc_in_b_sel;
  assign bc_out_a_swizzle = bc_in_a_swizzle;
  assign bc_out_b_swizzle = bc_in_b_swizzle;
  assign bc_out_a_negate = bc_in_a_negate;
  assign bc_out_a_absolute = bc_in_a_absolute;
  assign bc_out_b_negate = bc_in_b_negate;
  assign bc_out_b_absolute = bc_in_b_absolute;
  assign bc_out_uniform = bc_in_uniform;

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Valid bits
  logic [STAGES-1:0] valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], bc_in_valid};
    end
  end

  // Stage clocks
  // Each stage's registers take the gate enabled by the valid bit of the data
  // they capture. The valid bits themselves run on the free clock.
  logic             hold_clk;
  logic [STAGES:0]  stage_clk;
  logic [STAGES:0]  stage_enable;

  assign stage_enable = {valid, bc_in_valid};

  valu_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (bc_in_hold),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  for (genvar s = 0; s <= STAGES; s++) begin : g_stage_gate
    valu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // Input stage
  logic [127:0] a_operand_0;
  logic [127:0] b_operand_0;
  logic [1:0]   opcode_0;
  logic [7:0]   a_swizzle_0;
  logic [7:0]   b_swizzle_0;
  logic         a_negate_0;
  logic         a_absolute_0;
  logic         b_negate_0;
  logic         b_absolute_0;

  valu_lane_operand_select u_operand_select (
    .capture_clk   (stage_clk[0]),
    .hold_clk      (hold_clk),
    .a_select      (bc_in_a_sel),
    .b_select      (bc_in_b_sel),
    .register_data (rf_rdata),
    .uniform       (bc_in_uniform),
    .a_operand     (a_operand_0),
    .b_operand     (b_operand_0)
  );

  always_ff @(posedge stage_clk[0]) begin
    opcode_0 <= bc_in_opcode;
    a_swizzle_0 <= bc_in_a_swizzle;
    b_swizzle_0 <= bc_in_b_swizzle;
    a_negate_0 <= bc_in_a_negate;
    a_absolute_0 <= bc_in_a_absolute;
    b_negate_0 <= bc_in_b_negate;
    b_absolute_0 <= bc_in_b_absolute;
  end

  // Swizzle and unpack stage
  logic [127:0]     a_components;
  logic [127:0]     b_components;
  logic [3:0][22:0] a_fraction;
  logic [3:0][22:0] b_fraction;
  logic [3:0][8:0]  exponent_sum;
  logic [3:0]       term_zero;
  logic [3:0]       term_negative;
  logic             nan;
  logic             infinite;
  logic             infinite_negative;

  valu_lane_swizzle u_a_swizzle (
    .operand    (a_operand_0),
    .swizzle    (a_swizzle_0),
    .negate     (a_negate_0),
    .absolute   (a_absolute_0),
    .components (a_components)
  );

  valu_lane_swizzle u_b_swizzle (
    .operand    (b_operand_0),
    .swizzle    (b_swizzle_0),
    .negate     (b_negate_0),
    .absolute   (b_absolute_0),
    .components (b_components)
  );

  valu_lane_unpack u_unpack (
    .a_components      (a_components),
    .b_components      (b_components),
    .opcode            (opcode_0),
    .a_fraction        (a_fraction),
    .b_fraction        (b_fraction),
    .exponent_sum      (exponent_sum),
    .term_zero         (term_zero),
    .term_negative     (term_negative),
    .result_nan        (nan),
    .result_infinite   (infinite),
    .infinite_negative (infinite_negative)
  );

  logic [3:0][8:0]  exponent_sum_1;
  logic [3:0]       term_zero_1;
  logic [3:0]       term_negative_1;
  logic [2:0]       special_1;

  always_ff @(posedge stage_clk[1]) begin
    exponent_sum_1 <= exponent_sum;
    term_zero_1 <= term_zero;
    term_negative_1 <= term_negative;
    special_1 <= {nan, infinite, infinite_negative};
  end

  // Significand products, stages 1 to 3
  logic [3:0][47:0] product;

  for (genvar k = 0; k < 4; k++) begin : g_term
    valu_lane_multiplier u_multiplier (
      .recode_clk            (stage_clk[1]),
      .compress_clk          (stage_clk[2]),
      .multiplicand_fraction (a_fraction[k]),
      .multiplier_fraction   (b_fraction[k]),
      .product               (product[k])
    );
  end

  // Exponent compare stage
  logic [8:0]      exponent_max;
  logic [3:0][8:0] shift;

  valu_lane_exponent_compare u_exponent_compare (
    .exponent_sum (exponent_sum_1),
    .exponent_max (exponent_max),
    .shift        (shift)
  );

  logic [8:0]      exponent_max_2;
  logic [3:0][8:0] shift_2;
  logic [3:0]      term_zero_2;
  logic [3:0]      term_negative_2;
  logic [2:0]      special_2;

  always_ff @(posedge stage_clk[2]) begin
    exponent_max_2 <= exponent_max;
    shift_2 <= shift;
    term_zero_2 <= term_zero_1;
    term_negative_2 <= term_negative_1;
    special_2 <= special_1;
  end

  // Product add and window limit stage
  logic [3:0] discard;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      discard[k] = term_zero_2[k] || shift_2[k] >= 9'(W);
    end
  end

  logic [3:0][47:0] product_3;
  logic [3:0][6:0]  shift_3;
  logic [3:0]       discard_3;
  logic [8:0]       exponent_max_3;
  logic [3:0]       term_negative_3;
  logic [2:0]       special_3;

  always_ff @(posedge stage_clk[3]) begin
    product_3 <= product;
    for (int k = 0; k < 4; k++) begin
      shift_3[k] <= shift_2[k][6:0];
    end
    discard_3 <= discard;
    exponent_max_3 <= exponent_max_2;
    term_negative_3 <= term_negative_2;
    special_3 <= special_2;
  end

  // Alignment stage
  logic [3:0][W-1:0] term;

  for (genvar k = 0; k < 4; k++) begin : g_align
    valu_lane_alignment #(
      .WIDTH (W)
    ) u_alignment (
      .product  (product_3[k]),
      .shift    (shift_3[k]),
      .discard  (discard_3[k]),
      .negative (term_negative_3[k]),
      .term     (term[k])
    );
  end

  logic [3:0][W-1:0] term_4;
  logic [3:0]        term_negative_4;
  logic [8:0]        exponent_max_4;
  logic [2:0]        special_4;

  always_ff @(posedge stage_clk[4]) begin
    term_4 <= term;
    term_negative_4 <= term_negative_3;
    exponent_max_4 <= exponent_max_3;
    special_4 <= special_3;
  end

  // Reduction and sum stage
  logic [W+2:0] reduced_sum;
  logic [W+2:0] reduced_carry;
  logic [W+2:0] sum;

  valu_lane_reduction #(
    .WIDTH (W)
  ) u_reduction (
    .term     (term_4),
    .negative (term_negative_4),
    .sum      (reduced_sum),
    .carry    (reduced_carry)
  );

  valu_lane_adder #(
    .WIDTH (W + 3)
  ) u_adder (
    .augend   (reduced_sum),
    .addend   (reduced_carry),
    .carry_in (term_negative_4[2]),
    .sum      (sum)
  );

  logic [W+2:0] sum_5;
  logic         last_negative_5;
  logic [8:0]   exponent_max_5;
  logic [2:0]   special_5;

  always_ff @(posedge stage_clk[5]) begin
    sum_5 <= sum;
    last_negative_5 <= term_negative_4[3];
    exponent_max_5 <= exponent_max_4;
    special_5 <= special_4;
  end

  // Magnitude stage
  logic [W+1:0] magnitude;
  logic         negative;
  logic [6:0]   leading_zeros;
  logic         zero;

  valu_lane_magnitude #(
    .WIDTH (W)
  ) u_magnitude (
    .sum           (sum_5),
    .last_negative (last_negative_5),
    .magnitude     (magnitude),
    .negative      (negative),
    .leading_zeros (leading_zeros),
    .zero          (zero)
  );

  logic [W+1:0] magnitude_6;
  logic         negative_6;
  logic [6:0]   leading_zeros_6;
  logic         zero_6;
  logic [8:0]   exponent_max_6;
  logic [2:0]   special_6;

  always_ff @(posedge stage_clk[6]) begin
    magnitude_6 <= magnitude;
    negative_6 <= negative;
    leading_zeros_6 <= leading_zeros;
    zero_6 <= zero;
    exponent_max_6 <= exponent_max_5;
    special_6 <= special_5;
  end

  // Normalize stage
  logic [22:0]       fraction;
  logic              guard;
  logic              sticky;
  logic signed [9:0] exponent;

  valu_lane_normalize #(
    .WIDTH (W)
  ) u_normalize (
    .magnitude     (magnitude_6),
    .leading_zeros (leading_zeros_6),
    .exponent_max  (exponent_max_6),
    .fraction      (fraction),
    .guard         (guard),
    .sticky        (sticky),
    .exponent      (exponent)
  );

  logic [22:0]       fraction_7;
  logic              guard_7;
  logic              sticky_7;
  logic signed [9:0] exponent_7;
  logic              negative_7;
  logic              zero_7;
  logic [2:0]        special_7;

  always_ff @(posedge stage_clk[7]) begin
    fraction_7 <= fraction;
    guard_7 <= guard;
    sticky_7 <= sticky;
    exponent_7 <= exponent;
    negative_7 <= negative_6;
    zero_7 <= zero_6;
    special_7 <= special_6;
  end

  // Round and result stage
  logic [31:0] result;

  valu_lane_round u_round (
    .fraction          (fraction_7),
    .guard             (guard_7),
    .sticky            (sticky_7),
    .exponent          (exponent_7),
    .negative          (negative_7),
    .zero              (zero_7),
    .nan               (special_7[2]),
    .infinite          (special_7[1]),
    .infinite_negative (special_7[0]),
    .result            (result)
  );

  always_ff @(posedge stage_clk[8]) begin
    res_data <= result;
  end

endmodule
