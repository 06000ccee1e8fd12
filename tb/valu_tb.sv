// Jadraque-VALU top testbench
`timescale 1ns/1ps

module valu_tb;
  import valu_tb_pkg::*;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.9375;
  int align_width = DEFAULT_ALIGN_WIDTH;
  int core_period_ps = 938;
  int core_skew_ps = 234;
  localparam int FABRIC_PERIOD_PS = 3750;
  localparam int FABRIC_SKEW_PS = 900;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int CORE_RESET_FABRIC_CYCLES = 6;
  localparam int FABRIC_RESET_CYCLES = 4;

  // Ports
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic op_valid = 1'b0;
  logic op_ready;
  logic [63:0] op_data = '0;
  logic ld_valid = 1'b0;
  logic ld_ready;
  logic ld_uniform = 1'b0;
  logic [7:0] ld_index = '0;
  logic [3:0] ld_mask = '0;
  logic [1023:0] ld_data = '0;
  logic ex_valid;
  logic ex_ready = 1'b0;
  logic [7:0] ex_tag;
  logic [1023:0] ex_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  valu dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_uniform(ld_uniform),
    .ld_index(ld_index),
    .ld_mask(ld_mask),
    .ld_data(ld_data),
    .ex_valid(ex_valid),
    .ex_ready(ex_ready),
    .ex_tag(ex_tag),
    .ex_data(ex_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------
  // Reporting

  int error_count = 0;
  bit run_finished = 1'b0;

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $error("bench stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (run_finished) return;
    run_finished = 1'b1;
    -> run_closing;
    #1ps;
    if (closing_errors != 0) fail($sformatf("%0d errors from the checks bound into the bench", closing_errors));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Clocks

  realtime core_edge_time = 0;
  realtime fabric_edge_time = 0;
  longint core_next_rise_ps = 0;
  longint fabric_last_rise_ps = -1000;
  longint fabric_next_rise_ps = 0;

  // Edge k falls at k half periods, so the mean period is exact at 1 ps resolution
  task automatic run_core_clock();
    longint half_fs;
    longint count;
    longint target_ps;
    longint elapsed_ps;
    half_fs = longint'(core_period * 1.0e6 / 2.0);
    count = 0;
    elapsed_ps = 0;
    forever begin
      count++;
      target_ps = (count * half_fs + 500) / 1000;
      if (!core_clk) core_next_rise_ps = target_ps;
      #(real'(target_ps - elapsed_ps) / 1000.0);
      elapsed_ps = target_ps;
      if (!core_clk) core_edge_time = $realtime;
      core_clk = ~core_clk;
    end
  endtask

  // The fabric clock starts at a random phase and each period moves by up
  // to 15 ps, so the two clocks meet at every phase over a run.
  task automatic run_fabric_clock();
    int period_ps;
    int high_ps;
    fabric_next_rise_ps = 200 + $urandom % 3500;
    #(real'(fabric_next_rise_ps) / 1000.0);
    forever begin
      period_ps = FABRIC_PERIOD_PS + int'($urandom % 31) - 15;
      high_ps = period_ps / 2;
      fabric_edge_time = $realtime;
      fabric_last_rise_ps = fabric_next_rise_ps;
      fabric_next_rise_ps += period_ps;
      fab_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      fab_clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  endtask

  task automatic delay_ps(input int picoseconds);
    #(real'(picoseconds) / 1000.0);
  endtask

  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0 + 0.5);
  endfunction

  // A reset edge on a clock edge is a race in the simulator, so it is moved
  // a few picoseconds off the edge.
  task automatic clear_of_core_edge();
    longint time_ps;
    time_ps = now_ps();
    if (time_ps - longint'(core_edge_time * 1000.0 + 0.5) < 3 || core_next_rise_ps - time_ps < 3) delay_ps(5);
  endtask

  task automatic clear_of_fabric_edge();
    longint time_ps;
    time_ps = now_ps();
    if (time_ps - fabric_last_rise_ps < 3 || fabric_next_rise_ps - time_ps < 3) delay_ps(5);
  endtask

  // ---------------------------------------------------------------------
  // Sequential model of the block

  logic [31:0] rf [REGISTERS][4][LANES];
  bit rf_known [REGISTERS][4];
  bit rf_dirty [REGISTERS][4];
  logic [31:0] rf_other [REGISTERS][4][LANES];
  bit rf_either [REGISTERS][4];
  logic [127:0] ub [UNIFORMS];
  bit ub_known [UNIFORMS];
  bit ub_dirty [UNIFORMS];

  typedef struct {
    logic [7:0] tag;
    logic [1023:0] data;
    logic [3:0] known;
    logic [1023:0] other;
    logic [3:0] either;
    longint valid_edge;
    longint valid_deadline;
    longint first_valid;
    string text;
  } export_t;

  export_t expected_exports [$];

  function automatic logic [127:0] register_vector(input int register, input int lane);
    logic [127:0] vector;
    for (int c = 0; c < 4; c++) vector[32*c +: 32] = rf[register][c][lane];
    return vector;
  endfunction

  function automatic void model_operation(input logic [63:0] word, input longint edge_number,
                                          input int valid_after, input int valid_within);
    operation_t op;
    export_t entry;
    logic [3:0] a_set;
    logic [3:0] b_set;
    logic [127:0] b_vector;
    bit known;
    int b_reg;
    op = word;

    // export snapshot
    if (op.opcode == OP_EXPORT) begin
      entry.tag = op.tag;
      for (int lane = 0; lane < LANES; lane++) entry.data[128*lane +: 128] = register_vector(op.a_reg, lane);
      for (int c = 0; c < 4; c++) begin
        entry.known[c] = rf_known[op.a_reg][c];
        entry.either[c] = rf_either[op.a_reg][c];
        for (int lane = 0; lane < LANES; lane++) entry.other[128*lane + 32*c +: 32] = rf_other[op.a_reg][c][lane];
      end
      entry.valid_edge = (valid_after > 0) ? edge_number + valid_after : 0;
      entry.valid_deadline = (valid_within > 0) ? edge_number + valid_within : 0;
      entry.first_valid = 0;
      entry.text = $sformatf("%s accepted at edge %0d", op_text(word), edge_number);
      expected_exports.push_back(entry);
      return;
    end

    // arithmetic in acceptance order
    a_set = read_set(op.opcode, op.a_swizzle, 1'b1);
    b_set = read_set(op.opcode, op.b_swizzle, 1'b0);
    b_reg = op.b_index[6:0];
    known = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (a_set[c] && !rf_known[op.a_reg][c]) known = 1'b0;
      if (!op.b_uniform && b_set[c] && !rf_known[b_reg][c]) known = 1'b0;
    end
    if (op.b_uniform && !ub_known[op.b_index]) known = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      b_vector = op.b_uniform ? ub[op.b_index] : register_vector(b_reg, lane);
      rf[op.dst][op.dst_comp][lane] = lane_result(word, register_vector(op.a_reg, lane), b_vector, align_width);
    end
    rf_known[op.dst][op.dst_comp] = known;
    rf_dirty[op.dst][op.dst_comp] = 1'b1;
    rf_either[op.dst][op.dst_comp] = 1'b0;
  endfunction

  function automatic void model_load(input bit uniform, input logic [7:0] index, input logic [3:0] mask,
                                     input logic [1023:0] data);
    if (uniform) begin
      ub[index] = data[127:0];
      ub_known[index] = 1'b1;
      ub_dirty[index] = 1'b1;
      return;
    end
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        for (int lane = 0; lane < LANES; lane++) rf[index[6:0]][c][lane] = data[128*lane + 32*c +: 32];
        rf_known[index[6:0]][c] = 1'b1;
        rf_dirty[index[6:0]][c] = 1'b1;
        rf_either[index[6:0]][c] = 1'b0;
      end
    end
  endfunction

  // Writes accepted since the last drain may or may not land when the core
  // reset cuts them off, so those values become unknown.
  function automatic void model_forget_dirty();
    for (int r = 0; r < REGISTERS; r++)
      for (int c = 0; c < 4; c++) begin
        if (rf_dirty[r][c]) begin
          rf_known[r][c] = 1'b0;
          rf_either[r][c] = 1'b0;
        end
        rf_dirty[r][c] = 1'b0;
      end
    for (int u = 0; u < UNIFORMS; u++) begin
      if (ub_dirty[u]) ub_known[u] = 1'b0;
      ub_dirty[u] = 1'b0;
    end
  endfunction

  function automatic void model_mark_drained();
    for (int r = 0; r < REGISTERS; r++)
      for (int c = 0; c < 4; c++) rf_dirty[r][c] = 1'b0;
    for (int u = 0; u < UNIFORMS; u++) ub_dirty[u] = 1'b0;
  endfunction

  // A load cut off by the core reset leaves each component either written
  // or unchanged, so each may hold one of two values.
  function automatic void model_either(input int register, input logic [3:0] mask, input logic [1023:0] written,
                                       input logic [1023:0] earlier);
    for (int c = 0; c < 4; c++) begin
      if (!mask[c]) continue;
      for (int lane = 0; lane < LANES; lane++) begin
        rf[register][c][lane] = written[128*lane + 32*c +: 32];
        rf_other[register][c][lane] = earlier[128*lane + 32*c +: 32];
      end
      rf_known[register][c] = 1'b1;
      rf_either[register][c] = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Counter and MODE model
  //
  // Each counter is held as a range. A count is certain while MODE is known
  // and uncertain while a MODE write crosses to the core, where only the
  // upper end moves.

  localparam int ENABLE_OFF = 0;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_UNKNOWN = 2;

  longint counter_low [6];
  longint counter_high [6];
  int mode_state = 0;
  int count_enable = ENABLE_OFF;

  function automatic void counters_reset();
    for (int i = 0; i < 6; i++) begin
      counter_low[i] = 0;
      counter_high[i] = 0;
    end
    mode_state = 0;
    count_enable = ENABLE_OFF;
  endfunction

  function automatic void counters_step(input bit op_event, input bit load_event, input bit export_event);
    bit events [6];
    events[COUNTER_OPS] = op_event;
    events[COUNTER_LOADS] = load_event;
    events[COUNTER_EXPORTS] = export_event;
    events[COUNTER_CYCLES] = 1'b1;
    events[COUNTER_SB_HOLD] = 1'b1;
    events[COUNTER_BANK_HOLD] = 1'b1;
    if (count_enable == ENABLE_OFF) return;
    for (int i = 0; i < 6; i++) begin
      if (!events[i]) continue;
      counter_high[i]++;
      if (count_enable == ENABLE_ON && i < 4) counter_low[i]++;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Core-side drivers and monitor

  typedef struct {
    logic [63:0] word;
    longint at;
    bit exact;
    int valid_after;
    int valid_within;
  } op_item_t;

  typedef struct {
    bit uniform;
    logic [7:0] index;
    logic [3:0] mask;
    logic [1023:0] data;
    longint at;
    bit exact;
    longint after_ops;
    int done_within;
  } load_item_t;

  localparam int EXPORT_READY_ALWAYS = 0;
  localparam int EXPORT_READY_NEVER = 1;
  localparam int EXPORT_READY_TOGGLE = 2;
  localparam int EXPORT_READY_RANDOM = 3;
  localparam int EXPORT_READY_BURSTS = 4;

  op_item_t op_queue [$];
  load_item_t load_queue [$];
  bit op_offering = 1'b0;
  bit load_offering = 1'b0;
  int export_ready_mode = EXPORT_READY_ALWAYS;
  int export_ready_percent = 50;
  int burst_count = 0;

  longint core_edge = 0;
  event core_cycle_done;
  bit core_checks = 1'b0;
  longint ops_accepted = 0;
  longint loads_accepted = 0;
  longint exports_received = 0;

  // throughput window
  bit measuring = 1'b0;
  longint measure_count = 0;
  longint measure_first = 0;
  longint measure_last = 0;

  // load completion deadline
  longint load_deadline = 0;
  longint load_accepted_edge = 0;

  // offered export
  bit export_hold = 1'b0;
  logic [7:0] held_tag;
  logic [1023:0] held_data;

  realtime core_reset_change_time = -1000;
  realtime core_reset_release_time = -1000;
  int core_reset_asserts = 0;
  int core_reset_asserts_seen = 0;

  function automatic void check_export(input logic [7:0] tag, input logic [1023:0] data);
    export_t entry;
    int mismatches;
    if (expected_exports.size() == 0) begin
      fail($sformatf("export with tag %0d at edge %0d, none expected", tag, core_edge));
      return;
    end
    entry = expected_exports.pop_front();
    if (tag !== entry.tag) fail($sformatf("export tag %0d at edge %0d, expected %0d (%s)", tag, core_edge, entry.tag, entry.text));
    mismatches = 0;
    for (int c = 0; c < 4; c++) begin
      bit written;
      bit unchanged;
      if (!entry.known[c]) continue;

      // whole component, all lanes, as written or as before
      if (entry.either[c]) begin
        written = 1'b1;
        unchanged = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (data[128*lane + 32*c +: 32] !== entry.data[128*lane + 32*c +: 32]) written = 1'b0;
          if (data[128*lane + 32*c +: 32] !== entry.other[128*lane + 32*c +: 32]) unchanged = 1'b0;
        end
        if (!written && !unchanged)
          fail($sformatf("export of %s at edge %0d: component %0d is neither the loaded nor the earlier value",
                         entry.text, core_edge, c));
        continue;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (data[128*lane + 32*c +: 32] !== entry.data[128*lane + 32*c +: 32]) begin
          if (mismatches < 4)
            fail($sformatf("export of %s at edge %0d: lane %0d component %0d is %h, expected %h",
                           entry.text, core_edge, lane, c, data[128*lane + 32*c +: 32],
                           entry.data[128*lane + 32*c +: 32]));
          mismatches++;
        end
      end
    end
    exports_received++;
  endfunction

  function automatic void core_sample();
    bit op_fire;
    bit load_fire;
    bit export_fire;
    op_item_t op_item;
    load_item_t load_item;

    // reset gating of the handshakes
    if (core_checks && !core_rst_n && (op_ready !== 1'b0 || ld_ready !== 1'b0 || ex_valid !== 1'b0))
      fail($sformatf("handshake high during core reset at edge %0d (op_ready %b ld_ready %b ex_valid %b)",
                     core_edge, op_ready, ld_ready, ex_valid));

    // offered export held until taken
    if (core_checks && export_hold && core_reset_asserts == core_reset_asserts_seen) begin
      if (ex_valid !== 1'b1) fail($sformatf("ex_valid dropped without a transfer at edge %0d", core_edge));
      else if (ex_tag !== held_tag || ex_data !== held_data) fail($sformatf("offered export changed at edge %0d", core_edge));
    end
    core_reset_asserts_seen = core_reset_asserts;

    if (!core_checks) return;
    op_fire = op_valid && op_ready === 1'b1;
    load_fire = ld_valid && ld_ready === 1'b1;
    export_fire = ex_valid === 1'b1 && ex_ready;

    // operation first, then a load taken at the same edge
    if (op_fire) begin
      if (!op_offering || op_queue.size() == 0) begin
        fail("operation taken with none offered");
      end else begin
        op_item = op_queue.pop_front();
        op_offering = 1'b0;
        if (op_item.exact && op_item.at != core_edge)
          fail($sformatf("%s accepted at edge %0d, planned for %0d", op_text(op_item.word), core_edge, op_item.at));
        model_operation(op_item.word, core_edge, op_item.valid_after, op_item.valid_within);
        ops_accepted++;
        if (measuring) begin
          if (measure_count == 0) measure_first = core_edge;
          measure_last = core_edge;
          measure_count++;
        end
      end
    end
    if (load_fire) begin
      if (!load_offering || load_queue.size() == 0) begin
        fail("load taken with none offered");
      end else begin
        load_item = load_queue.pop_front();
        load_offering = 1'b0;
        if (load_item.exact && load_item.at != core_edge)
          fail($sformatf("load of %s%0d accepted at edge %0d, planned for %0d", load_item.uniform ? "u" : "r",
                         load_item.uniform ? load_item.index : {1'b0, load_item.index[6:0]}, core_edge, load_item.at));
        model_load(load_item.uniform, load_item.index, load_item.mask, load_item.data);
        loads_accepted++;
        if (load_item.done_within > 0) begin
          load_deadline = core_edge + load_item.done_within;
          load_accepted_edge = core_edge;
        end
      end
    end

    // load finished when ld_ready returns
    if (load_deadline != 0) begin
      if (ld_ready === 1'b1 && core_edge > load_accepted_edge) load_deadline = 0;
      else if (core_edge > load_deadline) begin
        fail($sformatf("load accepted at edge %0d not finished by edge %0d", load_accepted_edge, load_deadline));
        load_deadline = 0;
      end
    end

    // export timing
    if (expected_exports.size() > 0) begin
      if (ex_valid === 1'b1 && expected_exports[0].first_valid == 0) begin
        expected_exports[0].first_valid = core_edge;
        if (expected_exports[0].valid_edge != 0 && core_edge != expected_exports[0].valid_edge)
          fail($sformatf("%s: ex_valid first seen at edge %0d, expected at %0d", expected_exports[0].text,
                         core_edge, expected_exports[0].valid_edge));
        if (expected_exports[0].valid_deadline != 0 && core_edge > expected_exports[0].valid_deadline)
          fail($sformatf("%s: ex_valid first seen at edge %0d, bound %0d", expected_exports[0].text,
                         core_edge, expected_exports[0].valid_deadline));
      end
      if (expected_exports[0].first_valid == 0 && expected_exports[0].valid_deadline != 0 &&
          core_edge == expected_exports[0].valid_deadline + 1)
        fail($sformatf("%s: no ex_valid by edge %0d", expected_exports[0].text, expected_exports[0].valid_deadline));
      if (expected_exports[0].first_valid == 0 && expected_exports[0].valid_edge != 0 &&
          core_edge == expected_exports[0].valid_edge + 1)
        fail($sformatf("%s: no ex_valid at edge %0d", expected_exports[0].text, expected_exports[0].valid_edge));
    end else if (ex_valid === 1'b1) begin
      fail($sformatf("ex_valid at edge %0d with no export expected", core_edge));
    end
    if (export_fire) check_export(ex_tag, ex_data);

    counters_step(op_fire, load_fire, export_fire);

    export_hold = ex_valid === 1'b1 && !ex_ready;
    held_tag = ex_tag;
    held_data = ex_data;
  endfunction

  always @(posedge core_clk) begin
    core_edge++;
    core_sample();
    -> core_cycle_done;
  end

  function automatic void core_drive();
    // operations
    if (!op_offering && op_queue.size() > 0 && op_queue[0].at <= core_edge + 1) op_offering = 1'b1;
    op_valid = op_offering;
    if (op_offering) op_data = op_queue[0].word;
    else op_data = {$urandom, $urandom};

    // loads
    if (!load_offering && load_queue.size() > 0 && load_queue[0].at <= core_edge + 1 &&
        load_queue[0].after_ops <= ops_accepted) load_offering = 1'b1;
    ld_valid = load_offering;
    if (load_offering) begin
      ld_uniform = load_queue[0].uniform;
      ld_index = load_queue[0].index;
      ld_mask = load_queue[0].mask;
      ld_data = load_queue[0].data;
    end else begin
      ld_uniform = 1'($urandom);
      ld_index = 8'($urandom);
      ld_mask = 4'($urandom);
      ld_data = random_bus();
    end

    // export receiver
    case (export_ready_mode)
      EXPORT_READY_ALWAYS: ex_ready = 1'b1;
      EXPORT_READY_NEVER: ex_ready = 1'b0;
      EXPORT_READY_TOGGLE: ex_ready = ~ex_ready;
      EXPORT_READY_RANDOM: ex_ready = ($urandom % 100) < export_ready_percent;
      default: begin
        if (burst_count == 0) begin
          ex_ready = ~ex_ready;
          burst_count = ex_ready ? 1 + $urandom % 4 : 1 + $urandom % 24;
        end
        burst_count--;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    delay_ps(core_skew_ps);
    core_drive();
  end

  // Handshake outputs change only at a clock edge or with the reset
  always @(op_ready or ld_ready or ex_valid or ex_tag or ex_data) begin
    realtime now;
    now = $realtime;
    if (core_checks && now != core_edge_time && now != core_reset_change_time)
      fail($sformatf("core output changed between edges (op_ready %b ld_ready %b ex_valid %b)", op_ready, ld_ready, ex_valid));
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master and monitor

  typedef struct {
    int id;
    bit select;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    int idle_before;
  } ahb_request_t;

  typedef struct {
    ahb_request_t request;
    bit error;
    bit aborted;
    logic [31:0] rdata;
    int cycles;
  } ahb_result_t;

  ahb_request_t ahb_queue [$];
  ahb_result_t ahb_results [int];
  int ahb_next_id = 1;
  longint fabric_edge = 0;
  event fabric_cycle_done;
  bit fabric_checks = 1'b0;
  bit idle_select_random = 1'b0;

  // bus state
  bit address_valid = 1'b0;
  ahb_request_t address_phase;
  bit data_valid = 1'b0;
  bit data_selected = 1'b0;
  bit data_to_dut = 1'b0;
  ahb_request_t data_phase;
  int data_cycles = 0;
  bit error_first = 1'b0;
  bit driven_select = 1'b0;
  longint data_start_edge = 0;
  realtime data_start_time = 0;
  bit data_core_low = 1'b0;
  int data_core_asserts = 0;
  longint data_counter_low [6];
  longint data_counter_high [6];
  longint fabric_release_edge = -100;
  bit fabric_reset_seen = 1'b0;
  bit fabric_release_pending = 1'b0;
  realtime fabric_reset_change_time = -1000;

  assign ahb_hready = data_to_dut ? ahb_hreadyout : 1'b1;

  function automatic bit core_register(input ahb_request_t request);
    if (request.write) return request.address == ADDR_MODE || request.address == ADDR_CLEAR;
    return request.address == ADDR_MODE || (request.address >= ADDR_OPS && request.address <= ADDR_BANK_HOLD);
  endfunction

  function automatic bit legal_access(input ahb_request_t request);
    if (request.size != 3'd2 || request.address[1:0] != 2'b00) return 1'b0;
    if (core_register(request)) return 1'b1;
    return !request.write && (request.address == ADDR_ID || request.address == ADDR_STATUS);
  endfunction

  function automatic string direction(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic int counter_index(input logic [11:0] address);
    return (int'(address) - int'(ADDR_OPS)) / 4;
  endfunction

  // Start of a data phase
  function automatic void ahb_data_start();
    data_cycles = 0;
    error_first = 1'b0;
    data_start_edge = fabric_edge;
    data_start_time = $realtime;
    data_core_low = !core_rst_n;
    data_core_asserts = core_reset_asserts;
    for (int i = 0; i < 6; i++) begin
      data_counter_low[i] = counter_low[i];
      data_counter_high[i] = counter_high[i];
    end
    if (data_selected && legal_access(data_phase) && data_phase.write && data_phase.address == ADDR_MODE &&
        core_rst_n && int'(data_phase.wdata[0]) != mode_state)
      count_enable = ENABLE_UNKNOWN;
  endfunction

  function automatic void ahb_check(input ahb_result_t result);
    ahb_request_t request;
    bit after_release;
    bit required_okay;
    bit required_error;
    bit update;
    bit status_stable;
    int limit;
    realtime window;
    request = result.request;
    window = 4.0 * FABRIC_PERIOD_PS / 1000.0;
    after_release = data_start_edge - fabric_release_edge < 4;

    // cut off by the fabric reset
    if (result.aborted) begin
      if (request.select && legal_access(request) && request.write && request.address == ADDR_MODE) begin
        mode_state = ENABLE_UNKNOWN;
        count_enable = ENABLE_UNKNOWN;
      end
      if (request.select && legal_access(request) && request.write && request.address == ADDR_CLEAR &&
          request.wdata[0])
        for (int i = 0; i < 6; i++) counter_low[i] = 0;
      return;
    end
    if (!request.select) return;

    // decode errors and fabric registers
    if (!legal_access(request)) begin
      if (!result.error)
        fail($sformatf("access %s 0x%03h size %0d answered OKAY, expected ERROR", direction(request.write),
                       request.address, request.size));
      else if (result.cycles != 2 && !(after_release && result.cycles <= 5))
        fail($sformatf("ERROR response to 0x%03h took %0d cycles, expected 2", request.address, result.cycles));
      return;
    end
    if (!core_register(request)) begin
      if (result.error) begin
        fail($sformatf("read of 0x%03h answered ERROR", request.address));
        return;
      end
      if (result.cycles != 1 && !(after_release && result.cycles <= 4))
        fail($sformatf("read of 0x%03h took %0d cycles, expected no wait state", request.address, result.cycles));
      if (request.address == ADDR_ID && result.rdata !== ID_VALUE)
        fail($sformatf("ID read %h", result.rdata));
      if (request.address == ADDR_STATUS) begin
        status_stable = core_reset_change_time < data_start_time - window;
        if (result.rdata[31:1] !== '0 || (status_stable && result.rdata[0] !== !core_rst_n))
          fail($sformatf("STATUS read %h with core reset %s", result.rdata, core_rst_n ? "released" : "asserted"));
      end
      return;
    end

    // core registers: the outcome depends on the core reset
    required_error = data_core_low;
    required_okay = !data_core_low && data_core_asserts == core_reset_asserts &&
                    core_reset_release_time < data_start_time - window;
    update = !data_core_low && data_core_asserts == core_reset_asserts && !result.error;
    if (required_error && !result.error)
      fail($sformatf("access to 0x%03h during core reset answered OKAY", request.address));
    if (required_okay && result.error)
      fail($sformatf("access %s 0x%03h answered ERROR", direction(request.write), request.address));
    limit = after_release ? 13 : 10;
    if (!required_error && data_core_asserts == core_reset_asserts && result.cycles > limit)
      fail($sformatf("access to 0x%03h took %0d cycles, bound %0d", request.address, result.cycles, limit));
    if (required_okay && result.error)
      return;

    // MODE write resolves the enable
    if (request.write && request.address == ADDR_MODE && data_core_asserts == core_reset_asserts && !data_core_low) begin
      if (update) begin
        mode_state = request.wdata[0];
        count_enable = mode_state;
      end else begin
        count_enable = mode_state;
      end
    end
    if (!update) return;

    if (request.write && request.address == ADDR_CLEAR && request.wdata[0]) begin
      for (int i = 0; i < 6; i++) begin
        counter_low[i] = 0;
        counter_high[i] = counter_high[i] - data_counter_high[i];
      end
    end
    if (!request.write && request.address == ADDR_MODE) begin
      if (result.rdata[31:1] !== '0) fail($sformatf("MODE read %h, upper bits set", result.rdata));
      if (mode_state == ENABLE_UNKNOWN) begin
        mode_state = result.rdata[0];
        count_enable = mode_state;
      end else if (result.rdata[0] !== 1'(mode_state)) begin
        fail($sformatf("MODE read %h, expected %0d", result.rdata, mode_state));
      end
    end
    if (!request.write && request.address >= ADDR_OPS) begin
      int index;
      index = counter_index(request.address);
      if (longint'(result.rdata) < data_counter_low[index] || longint'(result.rdata) > counter_high[index])
        fail($sformatf("counter 0x%03h read %0d, expected %0d to %0d", request.address, result.rdata,
                       data_counter_low[index], counter_high[index]));
    end
  endfunction

  function automatic void ahb_finish(input ahb_request_t request, input bit error, input bit aborted,
                                     input logic [31:0] rdata, input int cycles);
    ahb_result_t result;
    result.request = request;
    result.error = error;
    result.aborted = aborted;
    result.rdata = rdata;
    result.cycles = cycles;
    if (fabric_checks) ahb_check(result);
    ahb_results[request.id] = result;
  endfunction

  function automatic void fabric_sample();
    bit ready;

    // master and slave in reset
    if (!fab_rst_n) begin
      if (fabric_checks && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low during fabric reset");
      if (fabric_checks && ahb_hresp !== 1'b0) fail("ahb_hresp high during fabric reset");
      if (data_valid) ahb_finish(data_phase, 1'b0, 1'b1, '0, data_cycles);
      if (address_valid) ahb_finish(address_phase, 1'b0, 1'b1, '0, 0);
      data_valid = 1'b0;
      data_selected = 1'b0;
      address_valid = 1'b0;
      error_first = 1'b0;
      fabric_reset_seen = 1'b1;
      return;
    end
    if (fabric_reset_seen) fabric_release_edge = fabric_edge;
    fabric_reset_seen = 1'b0;
    ready = ahb_hready;

    // response rules
    if (fabric_checks && data_to_dut) begin
      if (!ready) begin
        if (ahb_hresp) begin
          if (error_first) fail("ERROR response held low for more than one cycle");
          error_first = 1'b1;
        end else if (error_first) begin
          fail("ERROR response not completed");
        end
      end else begin
        if (ahb_hresp && !error_first) fail("one-cycle ERROR response");
        if (!ahb_hresp && error_first) fail("ERROR response without its second cycle");
      end
      if (!(data_valid && data_selected) && (!ready || ahb_hresp))
        fail("IDLE transfer not answered with a zero-wait OKAY");
    end

    if (data_valid) data_cycles++;
    if (ready) begin
      if (data_valid) ahb_finish(data_phase, ahb_hresp && data_to_dut, 1'b0, ahb_hrdata, data_cycles);
      data_valid = 1'b0;
      error_first = 1'b0;
      data_selected = driven_select;
      if (address_valid) begin
        data_phase = address_phase;
        data_valid = 1'b1;
        address_valid = 1'b0;
        ahb_data_start();
      end
    end
  endfunction

  always @(posedge fab_clk) begin
    fabric_edge++;
    fabric_sample();
    -> fabric_cycle_done;
  end

  function automatic void fabric_drive();
    if (fabric_release_pending) begin
      fabric_release_pending = 1'b0;
      fabric_reset_change_time = $realtime;
      fab_rst_n = 1'b1;
    end
    if (!fab_rst_n) begin
      data_to_dut = 1'b0;
      driven_select = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      return;
    end
    data_to_dut = data_selected && data_valid ? 1'b1 : data_selected;
    if (!address_valid && ahb_queue.size() > 0) begin
      if (ahb_queue[0].idle_before > 0) begin
        ahb_queue[0].idle_before--;
      end else begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1'b1;
      end
    end
    if (address_valid) begin
      ahb_hsel = address_phase.select;
      ahb_htrans = 2'b10;
      ahb_haddr = address_phase.address;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
    end else begin
      ahb_hsel = idle_select_random ? 1'($urandom) : 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
    end
    driven_select = ahb_hsel;
    ahb_hwdata = (data_valid && data_phase.write) ? data_phase.wdata : $urandom;
  endfunction

  always @(posedge fab_clk) begin
    delay_ps(FABRIC_SKEW_PS);
    fabric_drive();
  end

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) begin
    realtime now;
    now = $realtime;
    if (fabric_checks && now != fabric_edge_time && now != fabric_reset_change_time)
      fail("AHB-Lite output changed between fabric edges");
  end

  // Master entry points
  function automatic int ahb_post(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input int idle_before = 0, input logic [2:0] size = 3'd2, input bit select = 1'b1);
    ahb_request_t request;
    request.id = ahb_next_id++;
    request.select = select;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    request.idle_before = idle_before;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(input int id, output ahb_result_t result);
    longint limit;
    limit = fabric_edge + 400;
    while (!ahb_results.exists(id)) begin
      @(fabric_cycle_done);
      if (fabric_edge > limit) begin
        fail($sformatf("AHB-Lite access %0d never completed", id));
        result.error = 1'b1;
        result.aborted = 1'b1;
        return;
      end
    end
    result = ahb_results[id];
    ahb_results.delete(id);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    ahb_result_t result;
    ahb_wait(ahb_post(1'b1, address, wdata), result);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    ahb_result_t result;
    ahb_wait(ahb_post(1'b0, address, '0), result);
    rdata = result.rdata;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) fail($sformatf("%s read %0d, expected %0d", what, value, expected));
  endtask

  // ---------------------------------------------------------------------
  // Resets

  task automatic core_reset_assert();
    clear_of_core_edge();
    core_reset_change_time = $realtime;
    core_rst_n = 1'b0;
    core_reset_asserts++;
    model_forget_dirty();
    expected_exports.delete();
    export_hold = 1'b0;
    load_deadline = 0;
    counters_reset();
    #0.001;
    if (core_checks && (op_ready !== 1'b0 || ld_ready !== 1'b0 || ex_valid !== 1'b0))
      fail("handshake not forced low when the core reset was asserted");
  endtask

  // op_ready and ld_ready must each be seen high within three cycles
  task automatic core_reset_release();
    int asserts;
    clear_of_core_edge();
    core_reset_change_time = $realtime;
    core_reset_release_time = $realtime;
    core_rst_n = 1'b1;
    asserts = core_reset_asserts;
    fork
      begin
        bit op_seen;
        bit load_seen;
        op_seen = 1'b0;
        load_seen = 1'b0;
        for (int elapsed = 0; elapsed < 3 * core_period_ps; elapsed += 10) begin
          delay_ps(3 * core_period_ps - elapsed < 10 ? 3 * core_period_ps - elapsed : 10);
          if (op_ready === 1'b1) op_seen = 1'b1;
          if (ld_ready === 1'b1) load_seen = 1'b1;
        end
        if (core_reset_asserts == asserts && !(op_seen && load_seen))
          fail("op_ready or ld_ready not up within three cycles of the core reset");
      end
    join_none
  endtask

  task automatic fabric_reset_assert();
    clear_of_fabric_edge();
    fabric_reset_change_time = $realtime;
    fab_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #0.001;
    if (fabric_checks && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("ahb_hreadyout not high or ahb_hresp not low when the fabric reset was asserted");
  endtask

  // The master's own drive step releases the reset, a skew after the next edge
  task automatic fabric_reset_release();
    fabric_release_pending = 1'b1;
    while (fabric_release_pending) #0.1;
  endtask

  function automatic int core_reset_ps();
    int by_core;
    int by_fabric;
    by_core = CORE_RESET_CYCLES * core_period_ps;
    by_fabric = CORE_RESET_FABRIC_CYCLES * FABRIC_PERIOD_PS;
    return by_core > by_fabric ? by_core : by_fabric;
  endfunction

  task automatic at_random_core_offset();
    @(core_cycle_done);
    delay_ps(1 + $urandom % (core_period_ps - 2));
  endtask

  task automatic at_random_fabric_offset();
    @(fabric_cycle_done);
    delay_ps(50 + $urandom % (FABRIC_PERIOD_PS - 100));
  endtask

  // Both resets from power-up, then release
  task automatic bench_start();
    delay_ps(300 + $urandom % 2000);
    core_checks = 1'b1;
    fabric_checks = 1'b1;
    core_reset_assert();
    fabric_reset_assert();
    repeat (CORE_RESET_CYCLES + 8) @(core_cycle_done);
    fabric_reset_release();
    at_random_core_offset();
    core_reset_release();
    repeat (4) @(core_cycle_done);
    model_mark_drained();
    note("resets released");
  endtask

  // ---------------------------------------------------------------------
  // Test helpers

  task automatic core_cycles(input int count);
    repeat (count) @(core_cycle_done);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(fabric_cycle_done);
  endtask

  function automatic void push_op(input logic [63:0] word, input longint at = 0, input bit exact = 1'b0,
                                  input int valid_after = 0, input int valid_within = 0);
    op_item_t item;
    item.word = word;
    item.at = at;
    item.exact = exact;
    item.valid_after = valid_after;
    item.valid_within = valid_within;
    op_queue.push_back(item);
  endfunction

  function automatic void push_load(input bit uniform, input int index, input logic [3:0] mask,
                                    input logic [1023:0] data, input longint at = 0, input bit exact = 1'b0,
                                    input longint after_ops = 0, input int done_within = 0);
    load_item_t item;
    item.uniform = uniform;
    item.index = 8'(index);
    item.mask = mask;
    item.data = data;
    item.at = at;
    item.exact = exact;
    item.after_ops = after_ops;
    item.done_within = done_within;
    load_queue.push_back(item);
  endfunction

  // Waits for every queued request and export, then for the writes in flight
  task automatic drain(input string what);
    longint limit;
    export_ready_mode = EXPORT_READY_ALWAYS;
    limit = core_edge + 20000;
    while (op_queue.size() > 0 || load_queue.size() > 0 || expected_exports.size() > 0) begin
      @(core_cycle_done);
      if (core_edge > limit) begin
        fail($sformatf("%s: not drained (%0d operations, %0d loads, %0d exports left)", what,
                       op_queue.size(), load_queue.size(), expected_exports.size()));
        if (expected_exports.size() > 0) note($sformatf("oldest export: %s", expected_exports[0].text));
        finish_run();
      end
    end
    core_cycles(40);
    model_mark_drained();
  endtask

  task automatic load_registers(input int first, input int last, input int step, input int special_percent);
    for (int r = first; r <= last; r += step) push_load(1'b0, r, 4'hF, random_register_data(special_percent));
  endtask

  task automatic load_uniforms(input int first, input int last, input int special_percent);
    for (int u = first; u <= last; u++) push_load(1'b1, u, 4'h0, random_register_data(special_percent));
  endtask

  task automatic export_registers(input int first, input int last, input int step);
    for (int r = first; r <= last; r += step) push_op(export_op(r, r));
  endtask

  task automatic wait_accepted(input string what);
    longint limit;
    limit = core_edge + 20000;
    while (op_queue.size() > 0 || load_queue.size() > 0) begin
      @(core_cycle_done);
      if (core_edge > limit) begin
        fail($sformatf("%s: requests not accepted", what));
        finish_run();
      end
    end
  endtask

  task automatic counting_on();
    ahb_write(ADDR_MODE, 32'h1);
    ahb_write(ADDR_CLEAR, 32'h1);
  endtask

  // ---------------------------------------------------------------------
  // Random traffic

  int pool [$];
  int uniform_pool = 16;
  int op_gap_percent = 10;
  int export_percent = 25;
  int special_percent = 3;

  function automatic int pool_register();
    return pool[$urandom % pool.size()];
  endfunction

  function automatic logic [63:0] random_operation();
    operation_t op;
    int pick;
    op = {$urandom, $urandom};
    pick = $urandom % 100;
    if (pick < export_percent) begin
      op.opcode = OP_EXPORT;
      op.a_reg = 7'(pool_register());
      return op;
    end
    op.opcode = pick % 3 == 0 ? OP_DP3 : (pick % 3 == 1 ? OP_DPH : OP_DP4);
    op.dst = 7'(pool_register());
    op.a_reg = 7'(pool_register());
    op.b_uniform = ($urandom % 100) < 40;
    if (op.b_uniform) op.b_index = 8'($urandom % uniform_pool);
    else op.b_index = {1'($urandom), 7'(pool_register())};
    if ($urandom % 2) op.a_swizzle = IDENTITY;
    if ($urandom % 2) op.b_swizzle = IDENTITY;
    op.a_negate = ($urandom % 4) == 0;
    op.a_absolute = ($urandom % 4) == 0;
    op.b_negate = ($urandom % 4) == 0;
    op.b_absolute = ($urandom % 4) == 0;
    return op;
  endfunction

  function automatic void push_random_load(input longint after_ops);
    int pick;
    logic [3:0] mask;
    pick = $urandom % 100;
    if (pick < 30) begin
      push_load(1'b1, $urandom % uniform_pool, 4'($urandom), random_register_data(special_percent), 0, 0, after_ops);
      return;
    end
    mask = pick < 35 ? 4'h0 : (pick < 65 ? 4'hF : 4'($urandom));
    push_load(1'b0, {$urandom % 2, 7'(pool_register())}, mask, random_register_data(special_percent), 0, 0, after_ops);
  endfunction

  // Designed pairs: r32 to r47 as source A and r48 to r63 as source B, loaded
  // for one operation template each with a lane kind drawn in every lane. Only
  // their own reloads write them, and pairs 0, 1, 4, 5 and so on read both
  // sources from one bank.
  localparam int PAIRS = 16;
  int designed_percent = 0;
  logic [63:0] pair_template [PAIRS];

  function automatic int pair_a(input int pair);
    return 32 + pair;
  endfunction

  function automatic int pair_b(input int pair);
    return 48 + (pair ^ ((pair >> 1) & 1));
  endfunction

  function automatic void push_pair_load(input int pair, input longint after_ops);
    logic [1023:0] a_bus;
    logic [1023:0] b_bus;
    designed_buses(pair_template[pair], a_bus, b_bus);
    push_load(1'b0, pair_a(pair), 4'hF, a_bus, 0, 1'b0, after_ops);
    push_load(1'b0, pair_b(pair), 4'hF, b_bus, 0, 1'b0, after_ops);
  endfunction

  // Reads one pair into a pool register, exports it at once, and reloads the
  // pair after the read half the time
  function automatic void push_pair_operation();
    operation_t op;
    int pair;
    pair = $urandom % PAIRS;
    op = pair_template[pair];
    op.dst = 7'(pool_register());
    op.dst_comp = 2'($urandom);
    op.a_reg = 7'(pair_a(pair));
    op.b_index = {1'($urandom), 7'(pair_b(pair))};
    op.reserved = 9'($urandom);
    op.tag = 8'($urandom);
    push_op(op);
    push_op(export_op(op.dst, op.tag));
    if ($urandom % 2) push_pair_load(pair, ops_accepted + op_queue.size());
  endfunction

  // Operations with gaps, and loads paced against them
  task automatic random_traffic(input int operations, input int loads_per_hundred);
    longint base;
    base = ops_accepted;
    for (int i = 0; i < operations; i++) begin
      if (designed_percent > 0 && int'($urandom % 100) < designed_percent) push_pair_operation();
      else if (int'($urandom % 100) < op_gap_percent) push_op(random_operation(), core_edge + 1 + $urandom % 6);
      else push_op(random_operation());
      if (int'($urandom % 100) < loads_per_hundred) push_random_load(base + i);
      while (op_queue.size() > 8) @(core_cycle_done);
    end
  endtask

  bit ahb_traffic_stop = 1'b0;

  function automatic void post_random_access();
    int pick;
    logic [11:0] bad [$];
    bad = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h410, 12'h820, 12'hFFC};
    pick = $urandom % 100;
    if (pick < 25) void'(ahb_post(1'b0, ADDR_OPS + 12'(4 * ($urandom % 6)), '0, $urandom % 3));
    else if (pick < 35) void'(ahb_post(1'b0, ADDR_ID, '0, $urandom % 3));
    else if (pick < 45) void'(ahb_post(1'b0, ADDR_STATUS, '0, $urandom % 3));
    else if (pick < 60) void'(ahb_post(1'b0, ADDR_MODE, '0, $urandom % 3));
    else if (pick < 68) void'(ahb_post(1'b1, ADDR_MODE, $urandom, $urandom % 3));
    else if (pick < 72) void'(ahb_post(1'b1, ADDR_CLEAR, $urandom, $urandom % 3));
    else if (pick < 78) void'(ahb_post(1'($urandom), bad[$urandom % bad.size()], $urandom, $urandom % 3));
    else if (pick < 82) void'(ahb_post(1'b0, ADDR_CLEAR, '0, $urandom % 3));
    else if (pick < 86) void'(ahb_post(1'b1, ($urandom % 2) ? ADDR_ID : ADDR_CYCLES, $urandom, $urandom % 3));
    else if (pick < 90) void'(ahb_post(1'($urandom), ADDR_MODE, $urandom, $urandom % 3, 3'($urandom % 2)));
    else if (pick < 94) void'(ahb_post(1'($urandom), ADDR_MODE + 12'(1 + $urandom % 3), $urandom, $urandom % 3));
    else void'(ahb_post(1'($urandom), ADDR_MODE, $urandom, $urandom % 3, 3'd2, 1'b0));
  endfunction

  task automatic ahb_random_traffic();
    ahb_result_t result;
    int last;
    idle_select_random = 1'b1;
    while (!ahb_traffic_stop) begin
      repeat (1 + $urandom % 3) begin
        post_random_access();
        last = ahb_next_id - 1;
      end
      ahb_wait(last, result);
      ahb_results.delete();
    end
    idle_select_random = 1'b0;
  endtask

  `include "valu_tb_tests.svh"

  // ---------------------------------------------------------------------
  // Run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("align_width=%d", align_width));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    core_period_ps = int'(core_period * 1000.0 + 0.5);
    core_skew_ps = core_period_ps / 4;
    for (int r = 0; r < REGISTERS; r++)
      for (int c = 0; c < 4; c++) begin
        rf_known[r][c] = 1'b0;
        rf_dirty[r][c] = 1'b0;
        rf_either[r][c] = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          rf[r][c][lane] = '0;
          rf_other[r][c][lane] = '0;
        end
      end
    for (int u = 0; u < UNIFORMS; u++) begin
      ub[u] = '0;
      ub_known[u] = 1'b0;
      ub_dirty[u] = 1'b0;
    end
    counters_reset();
    note($sformatf("test %s, seed %0d, core period %0.4f ns, alignment window %0d bits", test_name, seed,
                   core_period, align_width));
    fork
      run_core_clock();
      run_fabric_clock();
    join_none
    bench_start();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "float": test_float();
      "directed": test_directed();
      "reset_core": test_reset(RESET_CORE);
      "reset_fab": test_reset(RESET_FABRIC);
      "reset_both": test_reset(RESET_BOTH);
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

endmodule
