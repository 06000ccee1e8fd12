// Bench arithmetic and encodings
`timescale 1ns/1ps

package valu_tb_pkg;

  localparam int LANES = 8;
  localparam int REGISTERS = 128;
  localparam int UNIFORMS = 256;
  localparam int DEFAULT_ALIGN_WIDTH = 90;

  localparam logic [1:0] OP_DP4 = 2'd0;
  localparam logic [1:0] OP_DP3 = 2'd1;
  localparam logic [1:0] OP_DPH = 2'd2;
  localparam logic [1:0] OP_EXPORT = 2'd3;

  localparam logic [7:0] IDENTITY = 8'hE4;
  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;
  localparam logic [31:0] PLUS_ONE = 32'h3F800000;
  localparam logic [31:0] PLUS_INFINITY = 32'h7F800000;
  localparam logic [31:0] MINUS_INFINITY = 32'hFF800000;

  // AHB-Lite register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_MODE = 12'h010;
  localparam logic [11:0] ADDR_CLEAR = 12'h014;
  localparam logic [11:0] ADDR_OPS = 12'h020;
  localparam logic [11:0] ADDR_LOADS = 12'h024;
  localparam logic [11:0] ADDR_EXPORTS = 12'h028;
  localparam logic [11:0] ADDR_CYCLES = 12'h02C;
  localparam logic [11:0] ADDR_SB_HOLD = 12'h030;
  localparam logic [11:0] ADDR_BANK_HOLD = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h56414C55;

  localparam int COUNTER_OPS = 0;
  localparam int COUNTER_LOADS = 1;
  localparam int COUNTER_EXPORTS = 2;
  localparam int COUNTER_CYCLES = 3;
  localparam int COUNTER_SB_HOLD = 4;
  localparam int COUNTER_BANK_HOLD = 5;

  typedef struct packed {
    logic [1:0] opcode;
    logic [6:0] dst;
    logic [1:0] dst_comp;
    logic [6:0] a_reg;
    logic [7:0] a_swizzle;
    logic a_negate;
    logic a_absolute;
    logic b_uniform;
    logic [7:0] b_index;
    logic [7:0] b_swizzle;
    logic b_negate;
    logic b_absolute;
    logic [8:0] reserved;
    logic [7:0] tag;
  } operation_t;

  // Build operation words
  function automatic logic [63:0] dp(input logic [1:0] opcode, input int dst, input int dst_comp,
                                     input int a_reg, input bit b_uniform, input int b_index);
    operation_t op;
    op = '0;
    op.opcode = opcode;
    op.dst = 7'(dst);
    op.dst_comp = 2'(dst_comp);
    op.a_reg = 7'(a_reg);
    op.a_swizzle = IDENTITY;
    op.b_uniform = b_uniform;
    op.b_index = 8'(b_index);
    op.b_swizzle = IDENTITY;
    return op;
  endfunction

  function automatic logic [63:0] dp4_u(input int dst, input int dst_comp, input int a_reg, input int uniform);
    return dp(OP_DP4, dst, dst_comp, a_reg, 1'b1, uniform);
  endfunction

  function automatic logic [63:0] dp4_r(input int dst, input int dst_comp, input int a_reg, input int b_reg);
    return dp(OP_DP4, dst, dst_comp, a_reg, 1'b0, b_reg);
  endfunction

  function automatic logic [63:0] export_op(input int register, input int tag);
    operation_t op;
    op = '0;
    op.opcode = OP_EXPORT;
    op.a_reg = 7'(register);
    op.tag = 8'(tag);
    return op;
  endfunction

  function automatic logic [63:0] with_modifiers(input logic [63:0] word, input logic [7:0] a_swizzle,
                                                 input bit a_negate, input bit a_absolute,
                                                 input logic [7:0] b_swizzle, input bit b_negate,
                                                 input bit b_absolute);
    operation_t op;
    op = word;
    op.a_swizzle = a_swizzle;
    op.a_negate = a_negate;
    op.a_absolute = a_absolute;
    op.b_swizzle = b_swizzle;
    op.b_negate = b_negate;
    op.b_absolute = b_absolute;
    return op;
  endfunction

  // Read sets
  function automatic int terms_of(input logic [1:0] opcode);
    return (opcode == OP_DP3) ? 3 : 4;
  endfunction

  function automatic logic [3:0] read_set(input logic [1:0] opcode, input logic [7:0] swizzle, input bit source_a);
    logic [3:0] set;
    int used;
    set = '0;
    used = (opcode == OP_DP3 || (opcode == OP_DPH && source_a)) ? 3 : 4;
    for (int k = 0; k < used; k++) set[swizzle[2*k +: 2]] = 1'b1;
    return set;
  endfunction

  // Floating-point classes
  function automatic bit is_zero(input logic [31:0] x);
    return x[30:23] == 8'd0;
  endfunction

  function automatic bit is_infinity(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 23'd0;
  endfunction

  function automatic bit is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 23'd0;
  endfunction

  // Helpers that loop over vectors carry a pragma that keeps them out of
  // line, because the simulator otherwise expands them at every call site
  // and the compiled bench grows tenfold.

  // Apply swizzle, then absolute value, then negate
  function automatic logic [127:0] modify(input logic [127:0] vector, input logic [7:0] swizzle,
                                          input bit negate, input bit absolute);
    /* verilator no_inline_task */
    logic [127:0] result;
    logic [31:0] component;
    for (int k = 0; k < 4; k++) begin
      component = vector[32*swizzle[2*k +: 2] +: 32];
      if (absolute) component[31] = 1'b0;
      if (negate) component[31] = ~component[31];
      result[32*k +: 32] = component;
    end
    return result;
  endfunction

  // One lane's dot product of modified sources
  function automatic logic [31:0] dot_product(input logic [1:0] opcode, input logic [127:0] a,
                                              input logic [127:0] b, input int width);
    /* verilator no_inline_task */
    logic [31:0] fa [4];
    logic [31:0] fb [4];
    logic [47:0] product [4];
    int exponent [4];
    bit negative [4];
    bit nonzero [4];
    int terms;
    int largest;
    bit any_term;
    bit infinite_plus;
    bit infinite_minus;
    logic [127:0] aligned;
    logic [127:0] sum;
    logic [127:0] magnitude;
    logic [127:0] quotient;
    logic [127:0] remainder;
    logic [127:0] half;
    bit sign;
    int bits;
    int shift;
    int biased;

    terms = terms_of(opcode);
    for (int k = 0; k < 4; k++) begin
      fa[k] = a[32*k +: 32];
      fb[k] = b[32*k +: 32];
    end
    if (opcode == OP_DPH) fa[3] = PLUS_ONE;

    // special results in order
    for (int k = 0; k < terms; k++)
      if (is_nan(fa[k]) || is_nan(fb[k])) return QUIET_NAN;
    for (int k = 0; k < terms; k++)
      if ((is_infinity(fa[k]) && is_zero(fb[k])) || (is_zero(fa[k]) && is_infinity(fb[k]))) return QUIET_NAN;
    infinite_plus = 1'b0;
    infinite_minus = 1'b0;
    for (int k = 0; k < terms; k++)
      if (is_infinity(fa[k]) || is_infinity(fb[k])) begin
        if (fa[k][31] ^ fb[k][31]) infinite_minus = 1'b1;
        else infinite_plus = 1'b1;
      end
    if (infinite_plus && infinite_minus) return QUIET_NAN;
    if (infinite_plus) return PLUS_INFINITY;
    if (infinite_minus) return MINUS_INFINITY;

    // exact products
    any_term = 1'b0;
    largest = 0;
    for (int k = 0; k < 4; k++) begin
      nonzero[k] = (k < terms) && !is_zero(fa[k]) && !is_zero(fb[k]);
      product[k] = '0;
      exponent[k] = 0;
      negative[k] = 1'b0;
      if (nonzero[k]) begin
        product[k] = 48'({1'b1, fa[k][22:0]}) * 48'({1'b1, fb[k][22:0]});
        exponent[k] = int'(fa[k][30:23]) + int'(fb[k][30:23]);
        negative[k] = fa[k][31] ^ fb[k][31];
        if (!any_term || exponent[k] > largest) largest = exponent[k];
        any_term = 1'b1;
      end
    end
    if (!any_term) return 32'h0;

    // align into the window and add
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      if (nonzero[k]) begin
        shift = largest - exponent[k];
        if (shift < width) begin
          aligned = (128'(product[k]) << (width - 48)) >> shift;
          if (negative[k]) sum = sum - aligned;
          else sum = sum + aligned;
        end
      end
    end
    if (sum == '0) return 32'h0;

    // normalize and round to nearest even
    sign = sum[127];
    magnitude = sign ? -sum : sum;
    bits = 0;
    for (int i = 127; i >= 0; i--)
      if (magnitude[i] && bits == 0) bits = i + 1;
    if (bits <= 24) begin
      quotient = magnitude << (24 - bits);
    end else begin
      quotient = magnitude >> (bits - 24);
      remainder = magnitude & ((128'd1 << (bits - 24)) - 128'd1);
      half = 128'd1 << (bits - 25);
      if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 128'd1;
      if (quotient == (128'd1 << 24)) begin
        quotient = 128'd1 << 23;
        bits = bits + 1;
      end
    end
    biased = bits + largest - width - 126;
    if (biased >= 255) return {sign, 8'hFF, 23'd0};
    if (biased <= 0) return {sign, 31'd0};
    return {sign, biased[7:0], quotient[22:0]};
  endfunction

  function automatic logic [31:0] lane_result(input logic [63:0] word, input logic [127:0] a_raw,
                                              input logic [127:0] b_raw, input int width);
    /* verilator no_inline_task */
    operation_t op;
    op = word;
    return dot_product(op.opcode, modify(a_raw, op.a_swizzle, op.a_negate, op.a_absolute),
                       modify(b_raw, op.b_swizzle, op.b_negate, op.b_absolute), width);
  endfunction

  // Random values
  function automatic logic [31:0] random_float(input int spread);
    /* verilator no_inline_task */
    logic [31:0] value;
    value = $urandom;
    value[30:23] = 8'(127 - spread + int'($urandom % (2 * spread + 1)));
    return value;
  endfunction

  function automatic logic [31:0] random_special();
    /* verilator no_inline_task */
    logic [31:0] value;
    value = $urandom;
    case ($urandom % 6)
      0: value[30:0] = '0;
      1: value[30:23] = '0;
      2: value[30:0] = {8'hFF, 23'd0};
      3: value[30:23] = 8'hFF;
      4: value[30:23] = 8'(1 + $urandom % 8);
      default: value[30:23] = 8'(246 + $urandom % 9);
    endcase
    return value;
  endfunction

  function automatic logic [31:0] random_value(input int special_percent);
    /* verilator no_inline_task */
    if (int'($urandom % 100) < special_percent) return random_special();
    if ($urandom % 8 == 0) return random_float(60);
    return random_float(12);
  endfunction

  function automatic logic [1023:0] random_register_data(input int special_percent);
    /* verilator no_inline_task */
    logic [1023:0] bus;
    for (int i = 0; i < 32; i++) bus[32*i +: 32] = random_value(special_percent);
    return bus;
  endfunction

  function automatic logic [1023:0] moderate_data();
    /* verilator no_inline_task */
    logic [1023:0] bus;
    for (int i = 0; i < 32; i++) bus[32*i +: 32] = random_float(4);
    return bus;
  endfunction

  function automatic logic [1023:0] random_bus();
    /* verilator no_inline_task */
    logic [1023:0] bus;
    for (int i = 0; i < 32; i++) bus[32*i +: 32] = $urandom;
    return bus;
  endfunction

  function automatic string figure(input longint count, input longint first, input longint last);
    return $sformatf("%0.3f", real'(count) / real'(last - first + 1));
  endfunction

  function automatic string op_text(input logic [63:0] word);
    /* verilator no_inline_task */
    operation_t op;
    string names [4];
    names = '{"DP4", "DP3", "DPH", "EXPORT"};
    op = word;
    if (op.opcode == OP_EXPORT) return $sformatf("EXPORT r%0d tag %0d", op.a_reg, op.tag);
    return $sformatf("%s r%0d.%0d, r%0d, %s%0d", names[op.opcode], op.dst, op.dst_comp, op.a_reg,
                     op.b_uniform ? "u" : "r", op.b_uniform ? op.b_index : {1'b0, op.b_index[6:0]});
  endfunction

endpackage
