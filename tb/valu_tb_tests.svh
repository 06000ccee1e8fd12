// Jadraque-VALU bench runs

  // ---------------------------------------------------------------------
  // Background traffic control

  bit ahb_traffic_running = 1'b0;
  bit core_traffic_running = 1'b0;

  task automatic start_ahb_traffic();
    ahb_traffic_stop = 1'b0;
    ahb_traffic_running = 1'b1;
    fork
      begin
        ahb_random_traffic();
        ahb_traffic_running = 1'b0;
      end
    join_none
  endtask

  task automatic stop_ahb_traffic();
    ahb_traffic_stop = 1'b1;
    while (ahb_traffic_running) @(fabric_cycle_done);
    ahb_results.delete();
  endtask

  task automatic start_core_traffic(input int operations, input int loads_per_hundred);
    core_traffic_running = 1'b1;
    fork
      begin
        random_traffic(operations, loads_per_hundred);
        core_traffic_running = 1'b0;
      end
    join_none
  endtask

  task automatic wait_core_traffic();
    while (core_traffic_running) @(core_cycle_done);
  endtask

  // Close requests that never reached the bus
  function automatic void ahb_flush();
    ahb_result_t result;
    while (ahb_queue.size() > 0) begin
      result.request = ahb_queue.pop_front();
      result.error = 1'b0;
      result.aborted = 1'b1;
      result.rdata = '0;
      result.cycles = 0;
      ahb_results[result.request.id] = result;
    end
  endfunction

  // Wait for the exports without forcing ex_ready high
  task automatic wait_exports(input string what);
    longint limit;
    limit = core_edge + 20000;
    while (op_queue.size() > 0 || load_queue.size() > 0 || expected_exports.size() > 0) begin
      @(core_cycle_done);
      if (core_edge > limit) begin
        fail($sformatf("%s: exports not delivered (%0d left)", what, expected_exports.size()));
        finish_run();
      end
    end
  endtask

  // Compare the hold counters, cleared when the scenario began
  task automatic check_holds(input string what, input int scoreboard, input int bank);
    logic [31:0] value;
    ahb_read(ADDR_SB_HOLD, value);
    if (value !== 32'(scoreboard)) fail($sformatf("%s: SB_HOLD %0d, expected %0d", what, value, scoreboard));
    ahb_read(ADDR_BANK_HOLD, value);
    if (value !== 32'(bank)) fail($sformatf("%s: BANK_HOLD %0d, expected %0d", what, value, bank));
  endtask

  task automatic scenario(input string what, output longint base);
    note(what);
    ahb_write(ADDR_CLEAR, 32'h1);
    @(core_cycle_done);
    base = core_edge + 3;
  endtask

  // ---------------------------------------------------------------------
  // Workload: peak vertex-transform stream, then a mixed stream

  task automatic test_workload();
    longint count;
    longint pushed;
    longint base;
    int loads;
    logic [31:0] value;

    note("workload: loading 16 matrix rows and 64 vertices");
    for (int u = 0; u < 16; u++) push_load(1'b1, u, 4'h0, moderate_data());
    for (int v = 0; v < 64; v++) push_load(1'b0, 2 * v, 4'hF, moderate_data());
    drain("workload set-up");
    counting_on();

    // four matrices over 64 vertices, results over 16 registers of bank 1
    note("workload: 1,024 DP4 operations at peak");
    measuring = 1'b1;
    measure_count = 0;
    for (int i = 0; i < 256; i++)
      for (int c = 0; c < 4; c++) push_op(dp4_u(1 + 2 * (i % 16), c, 2 * (i % 64), 4 * ((i / 64) % 4) + c));
    wait_accepted("peak stream");
    measuring = 1'b0;
    if (measure_count != 1024) fail($sformatf("peak stream counted %0d operations", measure_count));
    $display("FIGURE ops_per_cycle %s", figure(measure_count, measure_first, measure_last));
    note($sformatf("peak stream: %0d operations from edge %0d to %0d", measure_count, measure_first, measure_last));
    export_registers(1, 31, 2);
    drain("peak stream");
    expect_read(ADDR_OPS, 1040, "OPS");
    expect_read(ADDR_LOADS, 0, "LOADS");
    expect_read(ADDR_EXPORTS, 16, "EXPORTS");
    expect_read(ADDR_SB_HOLD, 0, "SB_HOLD");
    expect_read(ADDR_BANK_HOLD, 0, "BANK_HOLD");

    // vertex i+8 is loaded while vertex i is transformed, and vertex i-4 exported
    note("workload: mixed stream of 256 vertices with loads and exports");
    ahb_write(ADDR_CLEAR, 32'h1);
    measuring = 1'b1;
    measure_count = 0;
    base = ops_accepted;
    pushed = 0;
    loads = 0;
    for (int i = 0; i < 256; i++) begin
      if (i + 8 < 256) begin
        push_load(1'b0, 2 * ((i + 8) % 16), 4'hF, moderate_data(), 0, 1'b0, base + pushed);
        loads++;
      end
      for (int c = 0; c < 4; c++) push_op(dp4_u(1 + 2 * (i % 16), c, 2 * (i % 16), c));
      pushed += 4;
      if (i >= 4) begin
        push_op(export_op(1 + 2 * ((i - 4) % 16), i - 4));
        pushed++;
      end
      while (op_queue.size() > 32) @(core_cycle_done);
    end
    wait_accepted("mixed stream");
    measuring = 1'b0;
    count = measure_count;
    $display("FIGURE mixed_ops_per_cycle %s", figure(count, measure_first, measure_last));
    note($sformatf("mixed stream: %0d operations and %0d loads from edge %0d to %0d", count, loads,
                   measure_first, measure_last));
    for (int i = 252; i < 256; i++) push_op(export_op(1 + 2 * (i % 16), i));
    drain("mixed stream");
    expect_read(ADDR_OPS, 32'(count + 4), "OPS");
    expect_read(ADDR_LOADS, 32'(loads), "LOADS");
    expect_read(ADDR_EXPORTS, 256, "EXPORTS");
    ahb_read(ADDR_CYCLES, value);
    note($sformatf("workload done: %0d exports checked, CYCLES %0d", exports_received, value));
  endtask

  // ---------------------------------------------------------------------
  // Random traffic on every port

  task automatic test_random();
    int operations;
    operations = 3000;
    pool.delete();
    for (int r = 0; r < 24; r++) pool.push_back(r);
    uniform_pool = 16;
    case (seed % 3)
      1: begin
        export_ready_percent = 70;
        op_gap_percent = 10;
        export_percent = 25;
      end
      2: begin
        op_gap_percent = 30;
        export_percent = 35;
      end
      default: begin
        op_gap_percent = 0;
        export_percent = 20;
        special_percent = 6;
      end
    endcase
    designed_percent = 30;
    note($sformatf("random: %0d operations over r0 to r23 and u0 to u15, %0d%% of them on designed pairs", operations,
                   designed_percent));
    load_registers(0, 23, 1, special_percent);
    load_uniforms(0, 15, special_percent);
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_template[pair] = designed_template();
      push_pair_load(pair, 0);
    end
    drain("random set-up");
    counting_on();
    start_ahb_traffic();
    export_ready_mode = (seed % 3 == 1) ? EXPORT_READY_RANDOM : ((seed % 3 == 2) ? EXPORT_READY_BURSTS : EXPORT_READY_TOGGLE);
    for (int part = 0; part < 3; part++) begin
      random_traffic(operations / 3, 20);
      note($sformatf("random: %0d operations, %0d loads accepted, %0d exports checked", ops_accepted,
                     loads_accepted, exports_received));
    end
    wait_exports("random traffic");
    stop_ahb_traffic();
    export_registers(0, 23, 1);
    drain("random final exports");
    note($sformatf("random done: %0d operations, %0d loads, %0d exports checked", ops_accepted, loads_accepted,
                   exports_received));
  endtask

  // ---------------------------------------------------------------------
  // Floating-point corner cases through the block

  typedef struct {
    string name;
    logic [1:0] opcode;
    logic [63:0] modifiers;
    logic [127:0] a;
    logic [127:0] b;
    logic [31:0] expected;
    bit checked;
  } float_case_t;

  float_case_t float_cases [$];

  function automatic logic [127:0] vec(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z,
                                       input logic [31:0] w);
    return {w, z, y, x};
  endfunction

  function automatic void add_case(input string name, input logic [1:0] opcode, input logic [127:0] a,
                                   input logic [127:0] b, input logic [31:0] expected,
                                   input logic [63:0] modifiers = 64'h0, input bit checked = 1'b1);
    float_case_t entry;
    entry.name = name;
    entry.opcode = opcode;
    entry.modifiers = modifiers;
    entry.a = a;
    entry.b = b;
    entry.expected = expected;
    entry.checked = checked;
    float_cases.push_back(entry);
  endfunction

  function automatic logic [63:0] case_word(input float_case_t entry);
    operation_t op;
    op = with_modifiers(dp(entry.opcode, 0, 0, 0, 1'b0, 0), IDENTITY, 0, 0, IDENTITY, 0, 0);
    if (entry.modifiers != 0) begin
      operation_t source;
      source = entry.modifiers;
      op.a_swizzle = source.a_swizzle;
      op.a_negate = source.a_negate;
      op.a_absolute = source.a_absolute;
      op.b_swizzle = source.b_swizzle;
      op.b_negate = source.b_negate;
      op.b_absolute = source.b_absolute;
    end
    return op;
  endfunction

  function automatic void build_float_cases();
    localparam logic [31:0] ZERO = 32'h00000000;
    localparam logic [31:0] MINUS_ZERO = 32'h80000000;
    localparam logic [31:0] ONE = 32'h3F800000;
    localparam logic [31:0] MINUS_ONE = 32'hBF800000;
    localparam logic [31:0] TWO = 32'h40000000;
    localparam logic [31:0] THREE = 32'h40400000;
    localparam logic [31:0] FOUR = 32'h40800000;
    localparam logic [31:0] FIVE = 32'h40A00000;
    localparam logic [31:0] INF = 32'h7F800000;
    localparam logic [31:0] MINUS_INF = 32'hFF800000;
    localparam logic [31:0] NAN = 32'h7F800001;
    localparam logic [31:0] LARGEST = 32'h7F7FFFFF;
    logic [63:0] abs_negate;
    logic [63:0] both_on_a;
    logic [63:0] swizzles;

    // zeros and subnormals
    add_case("one times one", OP_DP4, vec(ONE, 0, 0, 0), vec(ONE, 0, 0, 0), ONE);
    add_case("zero terms of both signs", OP_DP4, vec(ZERO, MINUS_ZERO, ZERO, MINUS_ZERO), vec(ONE, ONE, ONE, ONE), ZERO);
    add_case("negative factors with zeros", OP_DP4, vec(MINUS_ONE, MINUS_ONE, MINUS_ONE, MINUS_ONE),
             vec(MINUS_ZERO, ZERO, MINUS_ZERO, ZERO), ZERO);
    add_case("subnormal flushed", OP_DP4, vec(32'h00000001, 0, 0, 0), vec(ONE, 0, 0, 0), ZERO);
    add_case("negative subnormal flushed", OP_DP4, vec(32'h80400000, 0, 0, 0), vec(TWO, 0, 0, 0), ZERO);
    add_case("subnormal beside a normal", OP_DP4, vec(32'h00000001, ONE, 0, 0), vec(ONE, TWO, 0, 0), TWO);
    add_case("infinity", OP_DP4, vec(INF, 0, 0, 0), vec(ONE, 0, 0, 0), INF);
    add_case("minus infinity beside finite terms", OP_DP4, vec(INF, ONE, 0, 0), vec(MINUS_ONE, FIVE, 0, 0), MINUS_INF);

    // infinities and NaN
    add_case("infinity times zero", OP_DP4, vec(INF, ONE, 0, 0), vec(ZERO, ONE, 0, 0), QUIET_NAN);
    add_case("infinity times a subnormal", OP_DP4, vec(INF, 0, 0, 0), vec(32'h00000010, 0, 0, 0), QUIET_NAN);
    add_case("opposite infinities", OP_DP4, vec(INF, INF, 0, 0), vec(ONE, MINUS_ONE, 0, 0), QUIET_NAN);
    add_case("infinities of one sign", OP_DP4, vec(INF, MINUS_INF, 0, 0), vec(ONE, MINUS_ONE, 0, 0), INF);
    add_case("NaN input", OP_DP4, vec(NAN, ONE, 0, 0), vec(ONE, ONE, 0, 0), QUIET_NAN);
    add_case("NaN times zero", OP_DP4, vec(32'hFFFFFFFF, 0, 0, 0), vec(ZERO, 0, 0, 0), QUIET_NAN);
    add_case("NaN beside an infinity", OP_DP4, vec(INF, ONE, 0, 0), vec(ONE, 32'h7FC12345, 0, 0), QUIET_NAN);
    add_case("product overflow", OP_DP4, vec(LARGEST, 0, 0, 0), vec(TWO, 0, 0, 0), INF);

    // overflow, underflow after rounding, ties
    add_case("sum overflow", OP_DP4, vec(LARGEST, LARGEST, 0, 0), vec(ONE, ONE, 0, 0), INF);
    add_case("negative overflow", OP_DP4, vec(LARGEST, 0, 0, 0), vec(32'hBFC00000, 0, 0, 0), MINUS_INF);
    add_case("smallest normal", OP_DP4, vec(32'h20000000, 0, 0, 0), vec(32'h20000000, 0, 0, 0), 32'h00800000);
    add_case("below the smallest normal", OP_DP4, vec(32'h1F800000, 0, 0, 0), vec(32'h20000000, 0, 0, 0), ZERO);
    add_case("negative underflow", OP_DP4, vec(32'h9F800000, 0, 0, 0), vec(32'h20000000, 0, 0, 0), MINUS_ZERO);
    add_case("rounds up to the smallest normal", OP_DP4, vec(32'h20000000, 32'h1A000000, 0, 0),
             vec(32'h20000000, 32'h99800000, 0, 0), 32'h00800000);
    add_case("stays below the smallest normal", OP_DP4, vec(32'h20000000, 32'h1A000000, 0, 0),
             vec(32'h20000000, 32'h9A000000, 0, 0), ZERO);
    add_case("tie rounds down to even", OP_DP4, vec(ONE, 32'h33800000, 0, 0), vec(ONE, ONE, 0, 0), ONE);

    add_case("tie rounds up to even", OP_DP4, vec(32'h3F800001, 32'h33800000, 0, 0), vec(ONE, ONE, 0, 0), 32'h3F800002);
    add_case("above the tie", OP_DP4, vec(ONE, 32'h33800000, 32'h32800000, 0), vec(ONE, ONE, ONE, 0), 32'h3F800001);
    add_case("negative tie", OP_DP4, vec(MINUS_ONE, 32'hB3800000, 0, 0), vec(ONE, ONE, 0, 0), MINUS_ONE);
    add_case("cancellation", OP_DP4, vec(ONE, MINUS_ONE, 0, 0), vec(ONE, ONE, 0, 0), ZERO);
    add_case("cancellation of a negative sum", OP_DP4, vec(MINUS_ONE, ONE, MINUS_ONE, ONE), vec(THREE, THREE, ONE, ONE), ZERO);
    add_case("partial cancellation", OP_DP4, vec(32'h3F800001, MINUS_ONE, 0, 0), vec(ONE, ONE, 0, 0), 32'h34000000);
    add_case("term below the window", OP_DP4, vec(ONE, 32'h0D800000, 0, 0), vec(ONE, ONE, 0, 0), ONE);
    add_case("small negative term rounds back", OP_DP4, vec(ONE, 32'hB0800000, 0, 0), vec(ONE, ONE, 0, 0), ONE);

    // unused components
    add_case("DP3 ignores NaN in w", OP_DP3, vec(ONE, TWO, THREE, NAN), vec(ONE, ONE, ONE, QUIET_NAN), 32'h40C00000);
    add_case("DP3 ignores infinity times zero in w", OP_DP3, vec(ONE, ONE, ONE, INF), vec(ONE, ONE, ONE, ZERO), THREE);
    add_case("DP3 of zeros", OP_DP3, vec(ZERO, MINUS_ZERO, ZERO, ONE), vec(ONE, ONE, ONE, ONE), ZERO);
    add_case("DP3 with NaN in z", OP_DP3, vec(ONE, ONE, NAN, ONE), vec(ONE, ONE, ONE, ONE), QUIET_NAN);
    add_case("DPH ignores NaN in a.w", OP_DPH, vec(ONE, TWO, THREE, NAN), vec(ONE, ONE, ONE, FOUR), 32'h41200000);
    add_case("DPH adds b.w", OP_DPH, vec(ZERO, ZERO, ZERO, ZERO), vec(ONE, ONE, ONE, FOUR), FOUR);
    add_case("DPH with NaN in b.w", OP_DPH, vec(ONE, ONE, ONE, ONE), vec(ONE, ONE, ONE, NAN), QUIET_NAN);
    add_case("DPH with minus infinity in b.w", OP_DPH, vec(ONE, ONE, ONE, ONE), vec(ONE, ONE, ONE, MINUS_INF), MINUS_INF);
    add_case("DPH ignores infinity in a.w", OP_DPH, vec(ONE, ONE, ONE, INF), vec(ONE, ONE, ONE, ZERO), THREE);

    // modifiers: |a| and -b, then -|a|, then swizzles
    abs_negate = with_modifiers(64'h0, IDENTITY, 1'b0, 1'b1, IDENTITY, 1'b1, 1'b0);
    add_case("absolute value then negate", OP_DP4, vec(MINUS_ONE, 0, 0, 0), vec(TWO, 0, 0, 0), 32'hC0000000, abs_negate);
    add_case("absolute value of a NaN", OP_DP4, vec(32'hFFC00001, 0, 0, 0), vec(ONE, 0, 0, 0), QUIET_NAN, abs_negate);
    add_case("absolute minus infinity, negated", OP_DP4, vec(MINUS_INF, 0, 0, 0), vec(ONE, 0, 0, 0), MINUS_INF, abs_negate);
    add_case("negated zero factor", OP_DP4, vec(ONE, 0, 0, 0), vec(ZERO, 0, 0, 0), ZERO, abs_negate);
    both_on_a = with_modifiers(64'h0, IDENTITY, 1'b1, 1'b1, IDENTITY, 1'b0, 1'b0);
    add_case("minus absolute value of a negative", OP_DP4, vec(MINUS_ONE, 0, 0, 0), vec(ONE, 0, 0, 0), MINUS_ONE, both_on_a);
    add_case("minus absolute value of a positive", OP_DP4, vec(TWO, 0, 0, 0), vec(ONE, 0, 0, 0), 32'hC0000000, both_on_a);
    swizzles = with_modifiers(64'h0, 8'h1B, 1'b0, 1'b0, 8'h00, 1'b0, 1'b0);
    add_case("reversed and broadcast swizzles", OP_DP4, vec(ONE, TWO, THREE, FOUR), vec(ONE, NAN, NAN, NAN),
             32'h41200000, swizzles);
    add_case("swizzle selects w", OP_DP4, vec(ZERO, ZERO, ZERO, ONE), vec(TWO, INF, INF, INF), TWO, swizzles);

    // random patterns over the whole exponent range, eight to an operation
    for (int block = 0; block < 96; block++) begin
      logic [1:0] opcode;
      logic [63:0] modifiers;
      opcode = 2'($urandom % 3);
      modifiers = with_modifiers(64'h0, 8'($urandom), 1'($urandom), 1'($urandom), 8'($urandom), 1'($urandom), 1'($urandom));
      if (block % 2 == 0) modifiers = 64'h0;
      for (int i = 0; i < LANES; i++) begin
        logic [127:0] a;
        logic [127:0] b;
        for (int k = 0; k < 4; k++) begin
          a[32*k +: 32] = ($urandom % 4 == 0) ? random_special() : random_float(1 + $urandom % 126);
          b[32*k +: 32] = ($urandom % 4 == 0) ? random_special() : random_float(1 + $urandom % 126);
        end
        if (i % 4 == 1) begin
          b = a;
          b[32*($urandom % 4) + 31] ^= 1'b1;
        end
        if (i % 4 == 2)
          for (int k = 1; k < 4; k++) a[32*k +: 32] = {a[31] ^ 1'($urandom), a[30:23] - 8'($urandom % 40), 23'($urandom)};
        add_case("random pattern", opcode, a, b, 0, modifiers, 1'b0);
      end
    end
  endfunction

  task automatic test_float();
    int groups;
    int first;
    int count;
    int a_reg;
    int b_reg;
    int dst;
    logic [1023:0] a_bus;
    logic [1023:0] b_bus;
    float_case_t entry;
    logic [31:0] result;

    build_float_cases();

    // bench model against the hand-worked results
    for (int i = 0; i < float_cases.size(); i++) begin
      entry = float_cases[i];
      if (!entry.checked) continue;
      result = lane_result(case_word(entry), entry.a, entry.b, align_width);
      if (result !== entry.expected)
        fail($sformatf("bench model: %s gives %h, expected %h", entry.name, result, entry.expected));
    end
    note($sformatf("float: bench model agrees on the worked cases, %0d cases in all", float_cases.size()));

    // eight lanes per operation; odd groups read both sources from bank 0
    groups = 0;
    first = 0;
    while (first < float_cases.size()) begin
      count = 1;
      while (count < LANES && first + count < float_cases.size() &&
             float_cases[first + count].opcode == float_cases[first].opcode &&
             float_cases[first + count].modifiers == float_cases[first].modifiers)
        count++;
      for (int lane = 0; lane < LANES; lane++) begin
        entry = float_cases[first + (lane < count ? lane : 0)];
        a_bus[128*lane +: 128] = entry.a;
        b_bus[128*lane +: 128] = entry.b;
      end
      a_reg = (8 * groups) % 96;
      b_reg = (groups % 2 == 0) ? a_reg + 1 : a_reg + 2;
      dst = 97 + 2 * (groups % 8);
      push_load(1'b0, a_reg, 4'hF, a_bus);
      push_load(1'b0, b_reg, 4'hF, b_bus);
      begin
        operation_t op;
        op = case_word(float_cases[first]);
        op.dst = 7'(dst);
        op.dst_comp = 2'(groups % 4);
        op.a_reg = 7'(a_reg);
        op.b_index = 8'(b_reg);
        push_op(op, 0, 1'b0);
      end
      push_op(export_op(dst, groups));
      first += count;
      groups++;
      while (op_queue.size() > 8 || load_queue.size() > 8) @(core_cycle_done);
    end
    drain("float register cases");
    note($sformatf("float: %0d operations on register sources checked", groups));

    // uniform source B with every opcode and modifier
    for (int u = 0; u < 8; u++) push_load(1'b1, u, 4'h0, random_register_data(25));
    load_registers(0, 15, 1, 25);
    for (int i = 0; i < 96; i++) begin
      operation_t op;
      op = dp(2'($urandom % 3), 17 + 2 * (i % 8), i % 4, $urandom % 16, 1'b1, $urandom % 8);
      op = with_modifiers(op, 8'($urandom), 1'($urandom), 1'($urandom), 8'($urandom), 1'($urandom), 1'($urandom));
      push_op(op);
      if (i % 4 == 3) push_op(export_op(17 + 2 * (i % 8), i));
    end
    drain("float uniform cases");
    note("float: uniform-source operations checked");

    // operand kinds drawn in each lane
    note("float: 320 operations with an operand kind drawn in each lane");
    for (int i = 0; i < 320; i++) push_designed(designed_template());
    drain("float lane kinds");
    note($sformatf("float: %0d operations with lane kinds checked", designed_groups));

    // sweeps in every lane
    note("float: leading one of the sum swept over the window after exact cancellation");
    for (int shift = 0; shift <= 92; shift++) push_designed(sweep_template(), KIND_EXACT, shift);
    for (int shift = 0; shift <= 88; shift++) push_designed(sweep_template(), KIND_SINGLE, shift);
    note("float: a tie with one sticky bit swept from 25 to 88 bits below it");
    for (int shift = 25; shift <= 88; shift++) push_designed(sweep_template(), KIND_STICKY, shift, 0);
    note("float: ties with even and odd q, then with a nudge swept from 25 to 92 bits below");
    for (int i = 0; i < 32; i++) push_designed(sweep_template(), KIND_TIE, 0, i % 2);
    for (int shift = 25; shift <= 92; shift++) push_designed(sweep_template(), KIND_TIE, shift, shift % 2);
    note("float: exponent spreads swept from 40 to 92 bits");
    for (int shift = 40; shift <= 92; shift++) push_designed(sweep_template(), KIND_SPREAD, shift);
    drain("float sweeps");
    note($sformatf("float: %0d designed operations checked", designed_groups));
  endtask

  // Loads a fresh pair of registers for one operation, so that each lane sees
  // its own operands, then exports the result. The loads wait for the
  // operations before them, and the operation for the loads.
  int designed_groups = 0;

  task automatic push_designed(input logic [63:0] template, input int kind = -1, input int shift = -1,
                               input int parity = -1);
    operation_t op;
    logic [1023:0] a_bus;
    logic [1023:0] b_bus;
    longint ops_before;
    op = template;
    op.a_reg = 7'(8 * (designed_groups % 12));
    op.b_uniform = 1'b0;
    op.b_index = 8'(op.a_reg + (designed_groups % 2 == 0 ? 1 : 2));
    op.dst = 7'(97 + 2 * (designed_groups % 8));
    op.dst_comp = 2'(designed_groups % 4);
    designed_buses(op, a_bus, b_bus, kind, shift, parity);
    ops_before = ops_accepted + op_queue.size();
    push_load(1'b0, op.a_reg, 4'hF, a_bus, 0, 1'b0, ops_before);
    push_load(1'b0, op.b_index, 4'hF, b_bus, 0, 1'b0, ops_before);
    while (load_queue.size() > 0) @(core_cycle_done);
    push_op(op);
    push_op(export_op(op.dst, designed_groups));
    designed_groups++;
  endtask

  // ---------------------------------------------------------------------
  // Directed hazard cases

  task automatic test_hazards();
    longint base;
    longint start;

    note("directed: loading r0 to r63, r100 to r111 and u0 to u15");
    for (int r = 0; r < 64; r++) push_load(1'b0, r, 4'hF, moderate_data());
    for (int r = 100; r < 112; r++) push_load(1'b0, r, 4'hF, moderate_data());
    for (int u = 0; u < 16; u++) push_load(1'b1, u, 4'h0, moderate_data());
    drain("hazard set-up");
    ahb_write(ADDR_MODE, 32'h1);

    // an export with nothing in its way reads at A+4 and shows ex_valid after A+5
    scenario("directed: case export_uncontended", base);
    push_op(export_op(30, 40), base, 1'b1, 6);
    drain("uncontended export");

    // a load taken at L writes at L+3, so the next load is taken at L+4, and a
    // reader taken at L+1 issues at L+3 and writes at L+14
    scenario("directed: case load_then_operation", base);
    push_load(1'b0, 20, 4'hF, moderate_data(), base, 1'b1);
    push_op(dp4_u(21, 3, 20, 0), base + 1, 1'b1);
    push_op(export_op(21, 41), base + 2, 1'b1, 15);
    push_load(1'b0, 22, 4'hF, moderate_data(), base + 4, 1'b1);
    drain("load then operation");
    check_holds("load then operation", 0, 0);

    // a uniform reader must read after the write at L+3, so it issues at L+4
    scenario("directed: case uniform_load_then_operation", base);
    push_load(1'b1, 12, 4'h0, moderate_data(), base, 1'b1);
    push_op(dp4_u(23, 1, 24, 12), base + 1, 1'b1);
    push_op(export_op(23, 42), base + 2, 1'b1, 16);
    drain("uniform load then operation");

    // DR-1: X reads r0 and r2 at A+3 and A+4 and writes b1_x at A+14. Z, taken
    // at A+11, would read bank 1 at A+14 and must wait one edge, so its write
    // lands at A+25 and the export of r6 shows ex_valid at A+28.
    scenario("directed: case dr1, a read of bank 1 at a conflicting operation's write edge", base);
    push_op(dp4_r(1, 0, 0, 2), base, 1'b1);
    push_op(dp4_u(6, 2, 5, 2), base + 11, 1'b1);
    push_op(export_op(6, 1), base + 12, 1'b1, 16);
    push_op(export_op(1, 2), base + 13, 1'b1);
    drain("DR-1");
    check_holds("DR-1", 0, 1);

    // reader of the conflicting operation's result reads at A+15
    scenario("directed: case dr1_dependent, a reader of a conflicting operation's result", base);
    push_op(dp4_r(1, 0, 0, 2), base, 1'b1);
    push_op(dp4_u(8, 0, 1, 0), base + 1, 1'b1);
    push_op(export_op(8, 3), base + 2, 1'b1, 26);
    drain("DR-1 dependent");
    check_holds("DR-1 dependent", 11, 0);

    // the operation after a conflict waits one edge
    scenario("directed: case conflict_then_uniform, DP4 r4.y, r3, u0 after a bank conflict", base);
    push_op(dp4_r(1, 0, 0, 2), base, 1'b1);
    push_op(dp4_u(4, 1, 3, 0), base + 1, 1'b1);
    push_op(export_op(1, 4), base + 2, 1'b1, 15);
    push_op(export_op(4, 5), base + 3, 1'b1);
    drain("bank conflict pair");
    check_holds("bank conflict pair", 0, 1);

    // DR-2: an operation that writes its own source, and DP3 r0.w, r0, r0
    scenario("directed: case dr2a, DP4 r5.x, r5, u3", base);
    push_op(dp4_u(5, 0, 5, 3), base, 1'b1);
    push_op(export_op(5, 6), base + 1, 1'b1, 15);
    drain("dr2a");
    check_holds("dr2a", 0, 0);

    scenario("directed: case dr2b, DP3 r0.w, r0, r0", base);
    push_op(dp(OP_DP3, 0, 3, 0, 1'b0, 0), base, 1'b1);
    push_op(export_op(0, 7), base + 1, 1'b1, 15);
    drain("dr2b");
    check_holds("dr2b", 0, 0);

    // DR-3: the second writer of r3.x waits for the first, and the reader
    // taken at A+14 sees the second value
    scenario("directed: case dr3_two_writers, two writers of r3.x and a reader", base);
    push_op(dp4_u(3, 0, 20, 0), base, 1'b1);
    push_op(dp4_u(3, 0, 22, 1), base + 5, 1'b1);
    push_op(dp4_u(24, 0, 3, 2), base + 14, 1'b1);
    push_op(export_op(3, 8), base + 15, 1'b1, 14);
    push_op(export_op(24, 9), base + 16, 1'b1);
    drain("DR-3 writers");
    check_holds("DR-3 writers", 14, 0);

    scenario("directed: case dr3_export_load, operations, an export and a load of r5", base);
    for (int c = 0; c < 4; c++) push_op(dp4_u(5, c, 30, c), base + c, 1'b1);
    push_op(export_op(5, 10), base + 4, 1'b1);
    push_load(1'b0, 5, 4'hF, moderate_data(), base + 5, 1'b1);
    push_op(export_op(5, 11), base + 6, 1'b1);
    drain("DR-3 across ports");

    scenario("directed: case dr3_op_load, an operation, then a load of its source", base);
    push_op(dp4_u(7, 0, 9, 0), base, 1'b1);
    push_load(1'b0, 9, 4'hF, moderate_data(), base + 1, 1'b1);
    push_op(export_op(7, 12), base + 2, 1'b1);
    push_op(export_op(9, 13), base + 3, 1'b1);
    drain("operation then load");

    scenario("directed: case export_and_load_one_edge", base);
    push_op(export_op(11, 14), base, 1'b1);
    push_load(1'b0, 11, 4'hF, moderate_data(), base, 1'b1);
    push_op(export_op(11, 15), base + 1, 1'b1);
    drain("export and load at one edge");

    scenario("directed: case operation_and_load_one_edge", base);
    push_op(dp4_u(13, 1, 15, 0), base, 1'b1);
    push_load(1'b0, 15, 4'hF, moderate_data(), base, 1'b1);
    push_op(export_op(13, 16), base + 1, 1'b1);
    push_op(export_op(15, 17), base + 2, 1'b1);
    drain("operation and load at one edge");

    scenario("directed: case operation_then_load_destination", base);
    push_op(dp4_u(17, 0, 20, 0), base, 1'b1);
    push_load(1'b0, 17, 4'b0001, moderate_data(), base + 1, 1'b1);
    push_op(export_op(17, 18), base + 2, 1'b1);
    drain("operation then load of its destination");

    scenario("directed: case two_loads", base);
    push_load(1'b0, 19, 4'hF, moderate_data(), base, 1'b1);
    push_load(1'b0, 19, 4'b0110, moderate_data());
    push_load(1'b1, 9, 4'h0, moderate_data());
    push_load(1'b1, 9, 4'h0, moderate_data());
    push_op(export_op(19, 19), 0, 1'b0);
    wait_accepted("two loads");
    push_op(dp4_u(21, 2, 19, 9));
    push_op(export_op(21, 20));
    drain("two loads");

    // DR-4: an export and a load inside a peak stream. Dispatch takes up to
    // four edges, each gives way to the operation in D for eight cycles, the
    // writes already booked end within 12 edges, and capture and ex_valid
    // (or ld_ready) take two more, so both finish within 26 edges.
    scenario("directed: case dr4, an export and a load during a peak stream", base);
    start = ops_accepted;
    for (int i = 0; i < 200; i++) begin
      push_op(dp4_u(33 + 2 * ((i / 4) % 16), i % 4, 40 + 2 * ((i / 4) % 8), i % 4));
      if (i == 80) push_op(export_op(33 + 2 * 2, 21), 0, 1'b0, 0, 26);
    end
    push_load(1'b0, 58, 4'hF, moderate_data(), 0, 1'b0, start + 120, 26);
    wait_accepted("DR-4 stream");
    push_op(export_op(58, 22));
    drain("DR-4");

    // DR-5: u0 is reloaded between two objects at peak rate
    scenario("directed: case dr5, a matrix row reloaded between two objects", base);
    for (int v = 0; v < 8; v++)
      for (int k = 0; k < 4; k++) begin
        int c;
        c = (v == 7) ? 3 - k : k;
        push_op(dp4_u(65 + 2 * v, c, 40 + 2 * v, c), base + 4 * v + k, 1'b1);
      end
    push_load(1'b1, 0, 4'h0, moderate_data(), base + 31, 1'b1);
    for (int v = 0; v < 8; v++)
      for (int c = 0; c < 4; c++) push_op(dp4_u(81 + 2 * v, c, 40 + 2 * v, c), v == 0 && c == 0 ? base + 32 : 0, v == 0 && c == 0);
    export_registers(65, 95, 2);
    drain("DR-5");

    // DR-6: a dependent export reads at A+14, 15 edges before ex_valid
    scenario("directed: case dr6_uncontended, an export of a result read at A+14", base);
    push_op(dp4_u(3, 0, 10, 0), base, 1'b1);
    push_op(export_op(3, 23), base + 1, 1'b1, 15);
    drain("DR-6 export reader");
    check_holds("DR-6 export reader", 0, 0);

    // an arithmetic reader issues at A+13 and reads at A+14
    scenario("directed: case dr6_operation, a dependent operation reading at A+14", base);
    push_op(dp4_u(3, 0, 10, 0), base, 1'b1);
    push_op(dp4_u(12, 1, 3, 1), base + 1, 1'b1);
    push_op(export_op(12, 24), base + 2, 1'b1, 25);
    drain("DR-6 operation reader");
    check_holds("DR-6 operation reader", 10, 0);

    // seven writers of u_rf_b1_x after the producer: the reader taken at A+8
    // reads at A+21, its write lands at A+31 and the export sees ex_valid at A+34
    scenario("directed: case dr6_contended, seven writers of u_rf_b1_x, then a reader", base);
    push_op(dp4_u(3, 0, 10, 0), base, 1'b1);
    for (int j = 1; j <= 7; j++) push_op(dp4_u(9 + 2 * j, 0, 10 + 2 * j, 0), base + j, 1'b1);
    push_op(dp4_u(8, 1, 3, 1), base + 8, 1'b1);
    push_op(export_op(8, 25), base + 9, 1'b1, 25);
    drain("DR-6 contended");
    check_holds("DR-6 contended", 3, 7);

    // an operation reading r100, then loads to r0, r2, r4 and on, one a cycle
    scenario("directed: case load_stream, an operation on r100 ahead of a load stream", base);
    push_op(dp4_u(102, 0, 100, 5), base, 1'b1);
    push_op(export_op(102, 26), base + 1, 1'b1, 0, 26);
    for (int k = 0; k < 56; k++) push_load(1'b0, 2 * k, 4'hF, moderate_data(), k == 0 ? base : 0, k == 0);
    wait_accepted("load stream");
    push_op(export_op(100, 27));
    push_op(export_op(102, 28));
    drain("operation ahead of loads");

    // the same with the operation held at the head by a pending write to
    // r100: it reads by A+21, writes by A+32, and the export reads within its
    // eight cycles of giving way after that
    scenario("directed: case load_stream_held, a held operation on r100 ahead of a load stream", base);
    push_op(dp4_u(100, 1, 104, 1), base, 1'b1);
    push_op(dp4_u(103, 0, 100, 5), base + 1, 1'b1);
    push_op(export_op(103, 29), base + 2, 1'b1, 0, 40);
    for (int k = 0; k < 56; k++) push_load(1'b0, 2 * k, 4'hF, moderate_data(), k == 0 ? base + 1 : 0, k == 0);
    wait_accepted("load stream");
    push_op(export_op(100, 30));
    drain("held operation ahead of loads");
    note($sformatf("directed: hazard cases done, %0d exports checked", exports_received));
  endtask

  // ---------------------------------------------------------------------
  // AHB-Lite slave and counters

  task automatic ahb_reset_values();
    note("directed: case ahb_reset_values");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_STATUS, 0, "STATUS");
    expect_read(ADDR_MODE, 0, "MODE");
    for (int i = 0; i < 6; i++) expect_read(ADDR_OPS + 12'(4 * i), 0, $sformatf("counter 0x%03h", ADDR_OPS + 12'(4 * i)));
  endtask

  task automatic test_ahb();
    ahb_result_t result;
    logic [31:0] value;
    logic [11:0] bad [$];
    int last;

    note("directed: case ahb_mode, MODE writes and back-to-back accesses");
    ahb_write(ADDR_MODE, 32'hFFFFFFFF);
    expect_read(ADDR_MODE, 1, "MODE after writing all ones");
    ahb_write(ADDR_MODE, 32'hFFFFFFFE);
    expect_read(ADDR_MODE, 0, "MODE after writing 0xFFFFFFFE");
    void'(ahb_post(1'b1, ADDR_MODE, 32'h1));
    void'(ahb_post(1'b0, ADDR_MODE, '0));
    void'(ahb_post(1'b0, ADDR_ID, '0));
    void'(ahb_post(1'b0, ADDR_OPS, '0));
    void'(ahb_post(1'b0, ADDR_STATUS, '0));
    void'(ahb_post(1'b1, ADDR_MODE, 32'h0));
    last = ahb_post(1'b0, ADDR_MODE, '0);
    ahb_wait(last, result);
    if (result.rdata !== 32'h0) fail("MODE read back to back after a write");

    // ERROR responses: each is checked for its two-cycle form by the monitor
    note("directed: case ahb_errors");
    ahb_write(ADDR_MODE, 32'h1);
    bad = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h410, 12'h810, 12'hFFC};
    foreach (bad[i]) begin
      void'(ahb_post(1'b0, bad[i], '0));
      void'(ahb_post(1'b1, bad[i], '0));
    end
    foreach (bad[i]) void'(ahb_post(1'b0, bad[i], '0, 1));
    for (int i = 0; i < 6; i++) void'(ahb_post(1'b1, ADDR_OPS + 12'(4 * i), '0));
    void'(ahb_post(1'b1, ADDR_ID, '0));
    void'(ahb_post(1'b1, ADDR_STATUS, '0));
    void'(ahb_post(1'b0, ADDR_CLEAR, '0));
    void'(ahb_post(1'b1, ADDR_MODE, '0, 0, 3'd0));
    void'(ahb_post(1'b1, ADDR_MODE, '0, 0, 3'd1));
    void'(ahb_post(1'b1, ADDR_MODE, '0, 0, 3'd3));
    void'(ahb_post(1'b0, ADDR_ID, '0, 0, 3'd1));
    void'(ahb_post(1'b0, ADDR_OPS, '0, 0, 3'd0));
    void'(ahb_post(1'b1, ADDR_MODE + 12'd1, '0));
    void'(ahb_post(1'b1, ADDR_MODE + 12'd2, '0));
    void'(ahb_post(1'b0, ADDR_STATUS + 12'd3, '0));
    void'(ahb_post(1'b1, ADDR_CLEAR + 12'd2, 32'h1));
    last = ahb_post(1'b1, ADDR_MODE, '0, 0, 3'd2, 1'b0);
    ahb_wait(last, result);
    ahb_results.delete();
    expect_read(ADDR_MODE, 1, "MODE after refused writes");

    note("directed: case ahb_idle, idle transfers with ahb_hsel high");
    idle_select_random = 1'b1;
    fabric_cycles(40);
    idle_select_random = 1'b0;

    // counters count exactly while nothing else moves
    note("directed: case counters");
    pool.delete();
    for (int r = 0; r < 16; r++) pool.push_back(r);
    ahb_write(ADDR_CLEAR, 32'h1);
    load_registers(0, 5, 1, 0);
    load_uniforms(0, 3, 0);
    for (int i = 0; i < 10; i++) push_op(dp4_u(7 + 2 * i, i % 4, 2 * (i % 3), i % 4));
    export_registers(7, 13, 2);
    drain("counter traffic");
    expect_read(ADDR_OPS, 14, "OPS");
    expect_read(ADDR_LOADS, 10, "LOADS");
    expect_read(ADDR_EXPORTS, 4, "EXPORTS");
    ahb_read(ADDR_CYCLES, value);
    note($sformatf("directed: CYCLES %0d", value));

    ahb_write(ADDR_MODE, 32'h0);
    load_registers(0, 1, 1, 0);
    push_op(dp4_u(7, 0, 0, 0));
    export_registers(7, 9, 2);
    drain("traffic with counting off");
    expect_read(ADDR_OPS, 14, "OPS with counting off");
    expect_read(ADDR_LOADS, 10, "LOADS with counting off");
    expect_read(ADDR_EXPORTS, 4, "EXPORTS with counting off");

    // a CLEAR that meets increments in every counter
    ahb_write(ADDR_MODE, 32'h1);
    load_registers(0, 15, 1, 0);
    load_uniforms(0, 15, 0);
    drain("counter set-up");
    export_percent = 30;
    start_core_traffic(120, 20);
    export_ready_mode = EXPORT_READY_RANDOM;
    core_cycles(40);
    ahb_write(ADDR_CLEAR, 32'h1);
    for (int i = 0; i < 6; i++) begin
      ahb_read(ADDR_OPS + 12'(4 * i), value);
    end
    wait_core_traffic();
    drain("traffic across a CLEAR");
    for (int i = 0; i < 6; i++) ahb_read(ADDR_OPS + 12'(4 * i), value);

    // core registers refused while the core is in reset
    note("directed: case ahb_core_reset, core registers during a core reset");
    at_random_core_offset();
    core_reset_assert();
    fabric_cycles(6);
    expect_read(ADDR_STATUS, 1, "STATUS in core reset");
    void'(ahb_post(1'b1, ADDR_MODE, 32'h1));
    void'(ahb_post(1'b0, ADDR_MODE, '0));
    void'(ahb_post(1'b0, ADDR_OPS, '0));
    void'(ahb_post(1'b1, ADDR_CLEAR, 32'h1));
    last = ahb_post(1'b0, ADDR_ID, '0);
    ahb_wait(last, result);
    ahb_results.delete();
    core_cycles(8);
    at_random_core_offset();
    core_reset_release();
    fabric_cycles(6);
    expect_read(ADDR_STATUS, 0, "STATUS after core reset");
    expect_read(ADDR_MODE, 0, "MODE after a refused write in core reset");
    note($sformatf("directed: AHB-Lite cases done, %0d exports checked", exports_received));

  endtask

  // ---------------------------------------------------------------------
  // Export back-pressure

  task automatic test_backpressure();
    longint start;
    pool.delete();
    for (int r = 0; r < 16; r++) pool.push_back(r);
    load_registers(0, 15, 1, 0);
    load_uniforms(0, 15, 0);
    drain("back-pressure set-up");

    // two exports wait in the buffer, the third holds D, two operations fill the intake
    note("directed: case dr7_export_held, ex_ready held low");
    export_ready_mode = EXPORT_READY_NEVER;
    core_cycles(2);
    start = ops_accepted;
    push_op(export_op(1, 1));
    push_op(export_op(3, 2));
    push_op(export_op(5, 3));
    for (int i = 0; i < 4; i++) push_op(dp4_u(7 + 2 * i, 0, 2 * i, i));
    core_cycles(60);
    #0.1;
    if (ops_accepted - start != 5) fail($sformatf("%0d operations taken with the export port held, expected 5", ops_accepted - start));
    if (ex_valid !== 1'b1) fail("no export offered with the port held");
    if (op_ready !== 1'b0) fail("op_ready high with the intake full behind a waiting export");

    note("directed: case dr7_export_toggle, ex_ready toggling every cycle");
    export_ready_mode = EXPORT_READY_TOGGLE;
    wait_exports("toggling release");
    export_percent = 40;
    op_gap_percent = 0;
    random_traffic(300, 15);
    wait_exports("toggling ex_ready");

    note("directed: case dr7_export_random, ex_ready 30% high");
    export_ready_mode = EXPORT_READY_RANDOM;
    export_ready_percent = 30;
    random_traffic(300, 15);
    wait_exports("ex_ready 30%");

    note("directed: case dr7_export_random, ex_ready 80% high");
    export_ready_percent = 80;
    random_traffic(300, 15);
    wait_exports("ex_ready 80%");

    note("directed: case dr7_export_bursts");
    export_ready_mode = EXPORT_READY_BURSTS;
    random_traffic(300, 15);
    wait_exports("ex_ready bursts");
    export_registers(0, 15, 1);
    drain("back-pressure");
    note($sformatf("directed: back-pressure cases done, %0d exports checked", exports_received));
  endtask

  // ---------------------------------------------------------------------
  // Resets in mid-traffic

  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;

  function automatic string access_name(input bit write);
    if (write) return "MODE write";
    return "OPS read";
  endfunction

  function automatic string reset_name(input int kind);
    if (kind == RESET_CORE) return "core reset";
    if (kind == RESET_FABRIC) return "fabric reset";
    return "both resets";
  endfunction

  // Retention set r64 to r95 and u16 to u31, never written by the traffic
  task automatic check_retention();
    for (int u = 16; u < 32; u++) push_op(dp4_u(96 + 2 * ((u - 16) / 4), u % 4, 64 + 2 * (u % 8), u));
    export_registers(96, 102, 2);
    export_registers(64, 95, 1);
    export_registers(0, 23, 1);
    drain("retention");
  endtask

  task automatic reload_unknown();
    bit stale;
    for (int r = 0; r < 24; r++) begin
      stale = 1'b0;
      for (int c = 0; c < 4; c++) if (!rf_known[r][c]) stale = 1'b1;
      if (stale) push_load(1'b0, r, 4'hF, random_register_data(special_percent));
    end
    for (int u = 0; u < 16; u++) if (!ub_known[u]) push_load(1'b1, u, 4'h0, random_register_data(special_percent));
    drain("reload");
  endtask

  // DR-15, and the access in the first cycle after a fabric reset
  task automatic first_access();
    ahb_result_t result;
    int last;
    longint count;
    note("reset_fab: case first_access, a fabric reset alone in mid-traffic");
    ahb_write(ADDR_MODE, 32'h1);
    count = exports_received;
    start_core_traffic(300, 20);
    export_ready_mode = EXPORT_READY_RANDOM;
    start_ahb_traffic();
    fabric_cycles(20 + $urandom % 10);
    at_random_fabric_offset();
    fabric_reset_assert();
    ahb_traffic_stop = 1'b1;
    ahb_flush();
    delay_ps(FABRIC_RESET_CYCLES * FABRIC_PERIOD_PS);
    stop_ahb_traffic();
    ahb_flush();
    void'(ahb_post(1'b1, ADDR_MODE, 32'h1));
    void'(ahb_post(1'b0, ADDR_MODE, '0));
    void'(ahb_post(1'b0, ADDR_ID, '0));
    void'(ahb_post(1'b0, ADDR_STATUS, '0));
    last = ahb_post(1'b0, ADDR_OPS, '0);
    fabric_reset_release();
    if (!address_valid) fail("no address phase in the first cycle after the fabric reset");
    ahb_wait(last, result);
    ahb_results.delete();
    expect_read(ADDR_MODE, 1, "MODE written in the first cycle after the fabric reset");

    // read ID in the first cycle after a second fabric reset: exactly two wait states
    fabric_reset_assert();
    delay_ps(FABRIC_RESET_CYCLES * FABRIC_PERIOD_PS);
    last = ahb_post(1'b0, ADDR_ID, '0);
    fabric_reset_release();
    if (!address_valid) fail("no ID read in the first cycle after the fabric reset");
    ahb_wait(last, result);
    ahb_results.delete();
    if (result.cycles != 3)
      fail($sformatf("ID read in the first cycle after a fabric reset took %0d data-phase cycles, expected 3",
                     result.cycles));
    wait_core_traffic();
    drain("traffic across the fabric reset");
    if (exports_received - count < 10) fail("too few exports across the fabric reset");
    note($sformatf("reset_fab: first_access done, %0d exports checked", exports_received));
  endtask

  task automatic resets_in_traffic(input int kind, input int iterations);
    int extra_ps;
    for (int i = 0; i < iterations; i++) begin
      note($sformatf("%s: %s in mid-traffic, %0d of %0d", test_name, reset_name(kind), i + 1, iterations));
      export_percent = 25;
      op_gap_percent = 5;
      start_core_traffic(240, 25);
      start_ahb_traffic();
      export_ready_mode = EXPORT_READY_RANDOM;
      export_ready_percent = 60;
      core_cycles(40 + $urandom % 80);
      if (kind == RESET_FABRIC) at_random_fabric_offset();
      else at_random_core_offset();
      if (kind != RESET_FABRIC) core_reset_assert();
      if (kind != RESET_CORE) fabric_reset_assert();
      extra_ps = $urandom % 5000;
      fork
        begin
          if (kind != RESET_FABRIC) begin
            delay_ps(core_reset_ps() + extra_ps);
            core_reset_release();
          end
        end
        begin
          if (kind != RESET_CORE) begin
            delay_ps(FABRIC_RESET_CYCLES * FABRIC_PERIOD_PS + $urandom % 7500);
            fabric_reset_release();
          end
        end
      join
      core_cycles(150);
      wait_core_traffic();
      stop_ahb_traffic();
      ahb_flush();
      drain("traffic across the reset");
      check_retention();
      reload_unknown();
      ahb_write(ADDR_MODE, 32'h1);
      note($sformatf("%s: %0d exports checked so far", test_name, exports_received));
    end
  endtask

  // Each run takes one kind of reset: in traffic, then at minimum length
  // across every cycle of a register access
  task automatic test_reset(input int kind);
    ahb_result_t result;
    int durations [2];
    pool.delete();
    for (int r = 0; r < 24; r++) pool.push_back(r);
    note($sformatf("%s: loading the traffic registers and the retention set", test_name));
    load_registers(0, 23, 1, special_percent);
    load_registers(64, 95, 1, 0);
    load_uniforms(0, 31, 0);
    drain("reset set-up");
    ahb_write(ADDR_MODE, 32'h1);
    resets_in_traffic(kind, 3);
    if (kind == RESET_FABRIC) first_access();

    // length of each access without a reset
    for (int write = 0; write < 2; write++) begin
      fabric_cycles(4);
      ahb_wait(ahb_post(1'(write), write ? ADDR_MODE : ADDR_OPS, 32'h1), result);
      durations[write] = result.cycles;
      note($sformatf("%s: %s takes %0d data-phase cycles", test_name, access_name(1'(write)), result.cycles));
    end
    for (int write = 0; write < 2; write++) begin
      note($sformatf("%s: %s at minimum length in each cycle of a %s", test_name, reset_name(kind),
                     access_name(1'(write))));
      for (int cycle = 0; cycle <= durations[write] + 4; cycle++) reset_across_access(kind, 1'(write), cycle);
    end
    note($sformatf("%s done: %0d exports checked", test_name, exports_received));
  endtask

  // ---------------------------------------------------------------------
  // Minimum-length resets across a register access

  task automatic reset_across_access(input int kind, input bit write, input int cycle);
    int id;
    ahb_result_t result;

    // the access's address phase is driven in the cycle after this edge
    @(fabric_cycle_done);
    id = ahb_post(write, write ? ADDR_MODE : ADDR_OPS, write ? 32'h0 : 32'h0);
    if (cycle > 0) fabric_cycles(cycle);
    delay_ps(50 + $urandom % (FABRIC_PERIOD_PS - 100));

    // one core operation waits through the reset
    if (kind != RESET_FABRIC) begin
      core_reset_assert();
      push_op(dp4_u(1, cycle % 4, 0, 0));
      push_op(export_op(1, cycle));
    end
    if (kind != RESET_CORE) fabric_reset_assert();
    fork
      begin
        if (kind != RESET_FABRIC) begin
          delay_ps(core_reset_ps());
          core_reset_release();
        end
      end
      begin
        if (kind != RESET_CORE) begin
          delay_ps(FABRIC_RESET_CYCLES * FABRIC_PERIOD_PS);
          void'(ahb_post(1'b1, ADDR_MODE, 32'h1));
          void'(ahb_post(1'b0, ADDR_MODE, '0));
          void'(ahb_post(1'b0, ADDR_STATUS, '0));
          void'(ahb_post(1'b0, ADDR_CYCLES, '0));
          fabric_reset_release();
        end
      end
    join
    ahb_wait(id, result);
    fabric_cycles(12);
    ahb_write(ADDR_MODE, 32'h1);
    expect_read(ADDR_MODE, 1, $sformatf("MODE after %s at cycle %0d", reset_name(kind), cycle));
    expect_read(ADDR_STATUS, 0, "STATUS after the resets");
    ahb_results.delete();
    drain("operation across the reset");
  endtask

  // ---------------------------------------------------------------------
  // Minimum-length resets in every core cycle of a transfer

  // Hold a reset for its minimum length, as a time and as edges of each clock
  task automatic hold_reset(input int picoseconds, input int core_edges, input int fabric_edges);
    longint core_start;
    longint fabric_start;
    core_start = core_edge;
    fabric_start = fabric_edge;
    delay_ps(picoseconds);
    while (core_edge - core_start < core_edges || fabric_edge - fabric_start < fabric_edges)
      @(core_cycle_done or fabric_cycle_done);
  endtask

  // Hold each reset for exactly its minimum length. The fabric reset ends at
  // the master's drive step, because its release is synchronous.
  task automatic minimum_resets(input int kind);
    fork
      begin
        if (kind != RESET_FABRIC) begin
          hold_reset(core_reset_ps(), CORE_RESET_CYCLES, CORE_RESET_FABRIC_CYCLES);
          core_reset_release();
        end
      end
      begin
        if (kind != RESET_CORE) begin
          hold_reset(FABRIC_RESET_CYCLES * FABRIC_PERIOD_PS, 0, FABRIC_RESET_CYCLES);
          void'(ahb_post(1'b1, ADDR_MODE, 32'h1));
          void'(ahb_post(1'b0, ADDR_MODE, '0));
          void'(ahb_post(1'b0, ADDR_STATUS, '0));
          void'(ahb_post(1'b0, ADDR_CYCLES, '0));
          fabric_reset_release();
        end
      end
    join
  endtask

  task automatic assert_resets(input int kind);
    if (kind != RESET_FABRIC) core_reset_assert();
    if (kind != RESET_CORE) fabric_reset_assert();
  endtask

  task automatic reset_in_access_cycle(input int kind, input bit write, input int cycle);
    int id;
    ahb_result_t result;

    // the address phase is driven a skew after this fabric edge
    @(fabric_cycle_done);
    id = ahb_post(write, write ? ADDR_MODE : ADDR_OPS, 32'h0);
    core_cycles(cycle);
    delay_ps(1 + $urandom % (core_period_ps - 2));
    assert_resets(kind);

    // an operation, its export and a load wait to be taken in the first cycle after the core reset
    if (kind != RESET_FABRIC) begin
      push_op(dp4_u(1, cycle % 4, 0, 0));
      push_op(export_op(1, cycle));
      push_load(1'b0, 3, 4'($urandom), random_register_data(special_percent));
    end
    minimum_resets(kind);
    ahb_wait(id, result);
    fabric_cycles(12);
    ahb_write(ADDR_MODE, 32'h1);
    expect_read(ADDR_MODE, 1, $sformatf("MODE after %s in core cycle %0d of a %s", reset_name(kind), cycle,
                                        access_name(write)));
    expect_read(ADDR_STATUS, 0, "STATUS after the resets");
    ahb_results.delete();
    drain("transfers across the reset");
  endtask

  // Eight operations taken just ahead of a load of r2 write bank 0 x at the
  // eight edges from the load's first write slot on, so the load writes r2's
  // y, z and w at once and x eight edges later. The reset falls in the cycle
  // before edge base + cycle, where base is the load's acceptance.
  task automatic reset_in_load_cycle(input int kind, input int cycle);
    logic [1023:0] earlier;
    logic [1023:0] written;
    longint base;
    longint loads_before;

    push_load(1'b0, 2, 4'hF, random_register_data(special_percent));
    drain("load sweep set-up");
    for (int lane = 0; lane < LANES; lane++) earlier[128*lane +: 128] = register_vector(2, lane);
    written = random_register_data(special_percent);
    @(core_cycle_done);
    base = core_edge + 14;
    loads_before = loads_accepted;
    for (int j = 0; j < 8; j++) push_op(dp4_u(4 + 2 * j, 0, 1, j), base - 10 + j);
    push_load(1'b0, 2, 4'hF, written, base);
    while (core_edge < base + cycle - 1) @(core_cycle_done);
    delay_ps(1 + $urandom % (core_period_ps - 2));
    assert_resets(kind);
    if (kind != RESET_FABRIC && loads_accepted > loads_before) model_either(2, 4'hF, written, earlier);
    if (cycle > 0 && loads_accepted - loads_before != 1)
      fail($sformatf("load of r2 not taken by edge %0d", base + cycle - 1));
    minimum_resets(kind);
    fabric_cycles(12);
    ahb_results.delete();
    drain("load across the reset");
    push_op(export_op(2, 64 + cycle));
    drain("export after the load sweep");
  endtask

  task automatic test_reset_sweep();
    ahb_result_t result;
    int kinds [3];
    int cycles;
    kinds = '{RESET_CORE, RESET_FABRIC, RESET_BOTH};
    pool.delete();
    for (int r = 0; r < 24; r++) pool.push_back(r);
    note("reset_sweep: loading r0 to r23 and u0 to u15");
    load_registers(0, 23, 1, special_percent);
    load_uniforms(0, 15, 0);
    drain("reset sweep set-up");
    ahb_write(ADDR_MODE, 32'h1);
    foreach (kinds[k]) begin
      for (int write = 0; write < 2; write++) begin
        fabric_cycles(4);
        ahb_wait(ahb_post(1'(write), write ? ADDR_MODE : ADDR_OPS, 32'h1), result);
        cycles = 4 * (result.cycles + 3);
        note($sformatf("reset_sweep: %s at minimum length in each of %0d core cycles of a %s", reset_name(kinds[k]),
                       cycles, access_name(1'(write))));
        for (int cycle = 0; cycle < cycles; cycle++) reset_in_access_cycle(kinds[k], 1'(write), cycle);
      end
      note($sformatf("reset_sweep: %s at minimum length in each cycle of a register load", reset_name(kinds[k])));
      for (int cycle = 0; cycle <= 14; cycle++) reset_in_load_cycle(kinds[k], cycle);
      note($sformatf("reset_sweep: %0d exports checked so far", exports_received));
    end
    note($sformatf("reset_sweep done: %0d exports checked", exports_received));
  endtask

  // ---------------------------------------------------------------------
  // Directed cases in one run

  task automatic test_directed();
    ahb_reset_values();
    test_hazards();
    test_ahb();
    test_backpressure();
  endtask
