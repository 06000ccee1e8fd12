// Carry-propagate adder

module valu_lane_adder #(
  parameter int WIDTH = 79
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  assign sum = augend + addend + WIDTH'(carry_in);

endmodule
