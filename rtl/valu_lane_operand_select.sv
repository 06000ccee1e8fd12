// Lane operand select

module valu_lane_operand_select (
  input  logic         capture_clk,
  input  logic         hold_clk,
  input  logic [1:0]   a_select,
  input  logic [1:0]   b_select,
  input  logic [255:0] register_data,
  input  logic [127:0] uniform,
  output logic [127:0] a_operand,
  output logic [127:0] b_operand
);

  logic [127:0] bank_a;
  logic [127:0] bank_b;
  logic [127:0] hold;

  // Pick banks
  assign bank_a = a_select[0] ? register_data[255:128] : register_data[127:0];
  assign bank_b = b_select[0] ? register_data[255:128] : register_data[127:0];

  // Hold register
  always_ff @(posedge hold_clk) begin
    hold <= bank_a;
  end

  // Input registers
  always_ff @(posedge capture_clk) begin
    a_operand <= a_select[1] ? hold : bank_a;
    b_operand <= b_select[1] ? uniform : bank_b;
  end

endmodule
