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

  // ---------------------------------------------------------------------
  // Operand kinds of the lane tile's own vectors
  //
  // A kind gives up to four factor pairs, as the terms should see them after
  // the swizzle and modifiers. Pair k holds x in bits [64*k +: 32] and y in
  // bits [64*k+32 +: 32].

  typedef enum int {
    KIND_BITS,
    KIND_NORMALS,
    KIND_NEAR,
    KIND_CANCEL,
    KIND_EXACT,
    KIND_SINGLE,
    KIND_SPREAD,
    KIND_TIE,
    KIND_STICKY,
    KIND_OVERFLOW,
    KIND_UNDERFLOW,
    KIND_SPECIAL
  } kind_t;

  localparam int KINDS = 12;

  typedef struct packed {
    logic [255:0] pairs;
    int count;
  } terms_t;

  typedef struct packed {
    logic [127:0] a;
    logic [127:0] b;
  } operands_t;

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [31:0] pattern(input bit sign, input int exponent, input logic [22:0] fraction);
    return {sign, 8'(exponent), fraction};
  endfunction

  function automatic logic [31:0] random_normal(input int low, input int high);
    return pattern(1'($urandom), random_range(low, high), 23'($urandom));
  endfunction

  // Two normal factors whose biased exponents add up to sum
  function automatic logic [63:0] factor_pair(input int sum);
    int first;
    sum = clamp(sum, 2, 508);
    first = random_range(sum - 254 > 1 ? sum - 254 : 1, sum - 1 < 254 ? sum - 1 : 254);
    return {random_normal(sum - first, sum - first), random_normal(first, first)};
  endfunction

  // Two powers of two whose exponents add up to sum, so the product is one bit
  function automatic logic [63:0] power_pair(input int sum, input bit negative);
    int first;
    sum = clamp(sum, 2, 508);
    first = random_range(sum - 254 > 1 ? sum - 254 : 1, sum - 1 < 254 ? sum - 1 : 254);
    return {pattern(negative, sum - first, 23'd0), pattern(1'b0, first, 23'd0)};
  endfunction

  function automatic logic [63:0] zero_pair();
    return {random_normal(1, 254), 1'($urandom), 31'd0};
  endfunction

  function automatic void add_pair(inout terms_t terms, input logic [63:0] pair);
    terms.pairs[64*terms.count +: 64] = pair;
    terms.count++;
  endfunction

  function automatic logic [31:0] special_pattern();
    logic [31:0] specials [13];
    specials = '{32'h00000000, 32'h80000000, 32'h00000001, 32'h807FFFFF, 32'h00800000, 32'h3F800000,
                 32'hBF800000, 32'h7F7FFFFF, 32'h7F800000, 32'hFF800000, 32'h7FC00000, 32'h7F800001,
                 32'hFFFFFFFF};
    return specials[$urandom % 13];
  endfunction

  // A tie at the rounding point. One factor of x*y is a power of two, so the
  // product ends 24 bits below its leading one, and the half term sits on the
  // bit below that. The sum's q is x's significand when the half term has the
  // product's sign and one less otherwise, and parity (0 or 1) fixes its last
  // bit.
  function automatic void tie_terms(inout terms_t terms, output int base, input int parity);
    int exponent;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] half;
    base = random_range(160, 340);
    exponent = random_range(base - 254 > 1 ? base - 254 : 1, base - 127);
    x = pattern(1'($urandom), exponent, 23'($urandom));
    y = pattern(1'($urandom), base - exponent, 23'd0);
    half = pattern(1'($urandom), base - 151, 23'd0);
    if (parity >= 0) x[0] = 1'(parity) ^ (half[31] != (x[31] ^ y[31]));
    add_pair(terms, {y, x});
    add_pair(terms, {PLUS_ONE, half});
  endfunction

  // Factor pairs of one kind. A shift of -1 draws the distance of the small
  // terms, and a tie takes no nudge at shift 0.
  function automatic terms_t kind_terms(input kind_t kind, input int shift = -1, input int parity = -1);
    /* verilator no_inline_task */
    terms_t terms;
    int sum;
    int base;
    int bits;
    logic [63:0] pair;
    logic [63:0] other;
    terms = '0;
    case (kind)
      KIND_BITS:
        for (int k = 0; k < 4; k++) add_pair(terms, {$urandom, $urandom});
      KIND_NORMALS:
        for (int k = 0; k < 4; k++) add_pair(terms, {random_normal(64, 190), random_normal(64, 190)});
      KIND_NEAR: begin
        sum = random_range(80, 430);
        for (int k = 0; k < 4; k++) add_pair(terms, factor_pair(sum + random_range(-3, 3)));
      end

      // the two largest terms cancel to a few bits, and a third lies 20 to 90 below
      KIND_CANCEL: begin
        sum = random_range(120, 390);
        pair = factor_pair(sum);
        bits = random_range(1, 23);
        other = pair;
        other[22:0] = other[22:0] ^ (23'($urandom) & 23'((1 << bits) - 1));
        other[63] = ~other[63];
        add_pair(terms, pair);
        add_pair(terms, other);
        add_pair(terms, factor_pair(sum - random_range(20, 90)));
        add_pair(terms, zero_pair());
      end

      // exact cancellation, leaving one term at the shift or an exact zero
      KIND_EXACT: begin
        sum = random_range(230, 360);
        pair = factor_pair(sum);
        other = pair;
        other[31] = ~other[31];
        add_pair(terms, pair);
        add_pair(terms, other);
        if (shift < 0 && $urandom % 4 == 0) begin
          pair = factor_pair(sum - random_range(0, 40));
          other = pair;
          other[63] = ~other[63];
          add_pair(terms, pair);
          add_pair(terms, other);
        end else begin
          add_pair(terms, factor_pair(sum - (shift < 0 ? random_range(0, 92) : shift)));
        end
      end

      // exact cancellation, leaving one bit at the shift below the top product
      KIND_SINGLE: begin
        sum = random_range(230, 360);
        pair = factor_pair(sum);
        other = pair;
        other[31] = ~other[31];
        add_pair(terms, pair);
        add_pair(terms, other);
        add_pair(terms, power_pair(sum - (shift < 0 ? random_range(0, 88) : shift), 1'($urandom)));
      end

      // exponent spreads of 40 to 92 bits, across the bottom of the window
      KIND_SPREAD: begin
        sum = random_range(100, 500);
        add_pair(terms, factor_pair(sum));
        for (int k = 1; k < 4; k++) add_pair(terms, factor_pair(sum - (shift < 0 ? random_range(40, 92) : shift)));
      end

      // a tie, and half the time a nudge 40 to 80 bits below
      KIND_TIE: begin
        tie_terms(terms, base, parity);
        if (shift > 0) add_pair(terms, factor_pair(base - shift));
        else if (shift < 0 && $urandom % 2) add_pair(terms, factor_pair(base - 40 - 10 * int'($urandom % 5)));
      end

      // a tie and one bit 25 to 88 bits below it, of the product's sign when
      // the parity is given, so that the sum rounds up
      KIND_STICKY: begin
        tie_terms(terms, base, parity);
        add_pair(terms, power_pair(base - (shift < 0 ? random_range(25, 88) : shift),
                                   parity >= 0 ? terms.pairs[31] ^ terms.pairs[63] : 1'($urandom)));
      end
      KIND_OVERFLOW:
        for (int k = 0; k < 4; k++) add_pair(terms, factor_pair(random_range(378, 383)));
      KIND_UNDERFLOW:
        for (int k = 0; k < 4; k++) add_pair(terms, factor_pair(random_range(124, 132)));
      default:
        for (int k = 0; k < 4; k++)
          add_pair(terms, {$urandom % 2 ? special_pattern() : random_normal(100, 150),
                           $urandom % 2 ? special_pattern() : random_normal(100, 150)});
    endcase
    return terms;
  endfunction

  // Source vectors that give the pairs as terms after the operation's
  // swizzles and modifiers, which must be permutations. DPH takes a pair with
  // a factor of 1.0 as its fourth term. A term keeps its sign unless the
  // absolute values of both sources fix it.
  function automatic operands_t place_terms(input logic [63:0] word, input terms_t terms);
    /* verilator no_inline_task */
    operation_t op;
    operands_t result;
    logic [31:0] x [4];
    logic [31:0] y [4];
    logic [63:0] pair;
    logic [3:0] taken;
    int slot [4];
    int used;
    int next;
    int swap;
    bit wanted;
    bit a_sign;
    bit b_sign;
    op = word;
    used = (op.opcode == OP_DP4) ? 4 : 3;
    for (int k = 0; k < 4; k++) begin
      x[k] = $urandom;
      y[k] = $urandom;
      slot[k] = k;
    end

    // shuffle the term positions
    for (int k = used - 1; k > 0; k--) begin
      swap = $urandom % (k + 1);
      next = slot[k];
      slot[k] = slot[swap];
      slot[swap] = next;
    end

    // choose the DPH term
    taken = '0;
    if (op.opcode == OP_DPH) begin
      y[3] = {1'($urandom), 31'd0};
      for (int p = terms.count - 1; p >= 0; p--)
        if (terms.pairs[64*p+32 +: 32] == PLUS_ONE) taken = 4'(1 << p);
      if (taken == '0 && terms.count == 4) taken = 4'b1000;
      for (int p = 0; p < 4; p++)
        if (taken[p]) y[3] = terms.pairs[64*p +: 32];
    end

    // fill the positions, then pad with zero terms
    next = 0;
    for (int p = 0; p < terms.count && next < used; p++) begin
      if (taken[p]) continue;
      pair = terms.pairs[64*p +: 64];
      if ($urandom % 2) pair = {pair[31:0], pair[63:32]};
      x[slot[next]] = pair[31:0];
      y[slot[next]] = pair[63:32];
      next++;
    end
    for (; next < used; next++) begin
      pair = zero_pair();
      x[slot[next]] = pair[31:0];
      y[slot[next]] = pair[63:32];
    end

    // move a term's sign to the source that the modifiers leave free
    for (int k = 0; k < used; k++) begin
      wanted = x[k][31] ^ y[k][31];
      a_sign = op.a_absolute ? op.a_negate : x[k][31];
      b_sign = op.b_absolute ? op.b_negate : y[k][31];
      if ((a_sign ^ b_sign) != wanted) begin
        if (!op.b_absolute) y[k][31] = ~y[k][31];
        else x[k][31] = ~x[k][31];
      end
    end

    // undo the modifiers and the swizzles
    for (int k = 0; k < 4; k++) begin
      result.a[32*op.a_swizzle[2*k +: 2] +: 32] = {op.a_absolute ? 1'($urandom) : x[k][31] ^ op.a_negate, x[k][30:0]};
      result.b[32*op.b_swizzle[2*k +: 2] +: 32] = {op.b_absolute ? 1'($urandom) : y[k][31] ^ op.b_negate, y[k][30:0]};
    end
    return result;
  endfunction

  function automatic logic [7:0] random_permutation();
    int order [4];
    int swap;
    int held;
    for (int k = 0; k < 4; k++) order[k] = k;
    for (int k = 3; k > 0; k--) begin
      swap = $urandom % (k + 1);
      held = order[k];
      order[k] = order[swap];
      order[swap] = held;
    end
    return {2'(order[3]), 2'(order[2]), 2'(order[1]), 2'(order[0])};
  endfunction

  // An arithmetic operation whose swizzles are permutations
  function automatic logic [63:0] designed_template();
    operation_t op;
    int pick;
    op = '0;
    pick = $urandom % 4;
    op.opcode = pick == 0 ? OP_DP3 : (pick == 1 ? OP_DPH : OP_DP4);
    op.a_swizzle = $urandom % 2 ? IDENTITY : random_permutation();
    op.b_swizzle = $urandom % 2 ? IDENTITY : random_permutation();
    op.a_negate = $urandom % 4 == 0;
    op.a_absolute = $urandom % 4 == 0;
    op.b_negate = $urandom % 4 == 0;
    op.b_absolute = $urandom % 4 == 0;
    return op;
  endfunction

  // The sweeps keep every term's sign free, so b takes no absolute value
  function automatic logic [63:0] sweep_template();
    operation_t op;
    op = designed_template();
    op.b_absolute = 1'b0;
    return op;
  endfunction

  // Register data for one operation, a kind drawn in each lane unless one is given
  function automatic void designed_buses(input logic [63:0] word, output logic [1023:0] a_bus,
                                         output logic [1023:0] b_bus, input int kind = -1,
                                         input int shift = -1, input int parity = -1);
    /* verilator no_inline_task */
    operands_t operands;
    kind_t drawn;
    for (int lane = 0; lane < LANES; lane++) begin
      drawn = kind_t'(kind < 0 ? int'($urandom % KINDS) : kind);
      operands = place_terms(word, kind_terms(drawn, shift, parity));
      a_bus[128*lane +: 128] = operands.a;
      b_bus[128*lane +: 128] = operands.b;
    end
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

  // Checks that are bound into the bench from outside it close when the run
  // ends, before the bench judges the run, and add their errors here.
  event run_closing;
  int closing_errors = 0;

endpackage
