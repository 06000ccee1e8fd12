// Broadcast launch registers

module valu_broadcast (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         issue,
  input  logic [1:0]   opcode,
  input  logic [7:0]   a_swizzle,
  input  logic         a_negate,
  input  logic         a_absolute,
  input  logic         a_bank,
  input  logic [7:0]   b_swizzle,
  input  logic         b_negate,
  input  logic         b_absolute,
  input  logic         b_bank,
  input  logic         b_uniform,
  input  logic         conflict,
  input  logic [127:0] uniform_data,

  output logic         hold_next,

  output logic         bc_valid,
  output logic         bc_hold,
  output logic [1:0]   bc_opcode,
  output logic [1:0]   bc_a_sel,
  output logic [1:0]   bc_b_sel,
  output logic [7:0]   bc_a_swizzle,
  output logic [7:0]   bc_b_swizzle,
  output logic         bc_a_negate,
  output logic         bc_a_absolute,
  output logic         bc_b_negate,
  output logic         bc_b_absolute,
  output logic [127:0] bc_uniform
);

  logic       issued;
  logic       second_read;
  logic [1:0] stage_opcode;
  logic [7:0] stage_a_swizzle;
  logic       stage_a_negate;
  logic       stage_a_absolute;
  logic       stage_a_bank;
  logic [7:0] stage_b_swizzle;
  logic       stage_b_negate;
  logic       stage_b_absolute;
  logic       stage_b_bank;
  logic       stage_b_uniform;
  logic       stage_conflict;
  logic       launch;

  // Stage the issued operation
  always_ff @(posedge clk) begin
    if (issue) begin
      stage_opcode <= opcode;
      stage_a_swizzle <= a_swizzle;
      stage_a_negate <= a_negate;
      stage_a_absolute <= a_absolute;
      stage_a_bank <= a_bank;
      stage_b_swizzle <= b_swizzle;
      stage_b_negate <= b_negate;
      stage_b_absolute <= b_absolute;
      stage_b_bank <= b_bank;
      stage_b_uniform <= b_uniform;
      stage_conflict <= conflict;
    end
  end

  // Launch the hold cycle of a bank conflict first
  assign hold_next = issued & stage_conflict;
  assign launch = (issued & !stage_conflict) | second_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued <= 1'b0;
      second_read <= 1'b0;
      bc_valid <= 1'b0;
      bc_hold <= 1'b0;
    end else begin
      issued <= issue;
      second_read <= hold_next;
      bc_valid <= launch;
      bc_hold <= hold_next;
    end
  end

  // Launch the operation
  always_ff @(posedge clk) begin
    if (launch) begin
      bc_opcode <= stage_opcode;
      bc_a_swizzle <= stage_a_swizzle;
      bc_a_negate <= stage_a_negate;
      bc_a_absolute <= stage_a_absolute;
      bc_b_swizzle <= stage_b_swizzle;
      bc_b_negate <= stage_b_negate;
      bc_b_absolute <= stage_b_absolute;
    end
    if (launch || hold_next) begin
      bc_a_sel <= second_read ? 2'd2 : {1'b0, stage_a_bank};
      bc_b_sel <= stage_b_uniform ? 2'd2 : {1'b0, stage_b_bank};
    end
    if (issued && stage_b_uniform) begin
      bc_uniform <= uniform_data;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks until the first reset
  // Runs may start from random register values, which mean nothing before the domain has been reset.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the tile entry
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(bc_valid && bc_hold))
        else $error("hold and operation launched in one cycle");
      assert (!(issue && hold_next))
        else $error("issue on the edge after a bank conflict");
    end
  end
`endif

endmodule
