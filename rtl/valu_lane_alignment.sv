// Product alignment

module valu_lane_alignment #(
  parameter int WIDTH = 76
) (
  input  logic [47:0]      product,
  input  logic [6:0]       shift,
  input  logic             discard,
  input  logic             negative,
  output logic [WIDTH-1:0] term
);

  logic [WIDTH-1:0] placed;
  logic [WIDTH-1:0] shifted;

  // Shift into the window
  assign placed = {product, (WIDTH-48)'(0)};
  assign shifted = placed >> shift;

  // Invert negative terms
  // The matching increments are added in the reduction, the adder and the
  // magnitude stage.
  assign term = (discard ? '0 : shifted) ^ {WIDTH{negative}};

endmodule
