// Lane tile testbench
`timescale 1ns / 1ps

module valu_lane_tb;

  localparam int MaxCases = 8192;
  localparam int Latency = 8;
  localparam int WatchdogCycles = 100000;
  localparam int ResetCases = 1600;
  localparam int MaxReports = 20;

  // Clock
  real period_ns = 0.9375;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0) core_clk = ~core_clk;
    /* verilator lint_on ZERODLY */
  end

  // Tile ports
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic bc_in_valid = 1'b0;
  logic bc_in_hold = 1'b0;
  logic [1:0] bc_in_opcode = '0;
  logic [1:0] bc_in_a_sel = '0;
  logic [1:0] bc_in_b_sel = '0;
  logic [7:0] bc_in_a_swizzle = '0;
  logic [7:0] bc_in_b_swizzle = '0;
  logic bc_in_a_negate = 1'b0;
  logic bc_in_a_absolute = 1'b0;
  logic bc_in_b_negate = 1'b0;
  logic bc_in_b_absolute = 1'b0;
  logic [127:0] bc_in_uniform = '0;
  logic [255:0] rf_rdata = '0;

  wire [3:0] scan_out;
  wire bc_out_valid;
  wire bc_out_hold;
  wire [1:0] bc_out_opcode;
  wire [1:0] bc_out_a_sel;
  wire [1:0] bc_out_b_sel;
  wire [7:0] bc_out_a_swizzle;
  wire [7:0] bc_out_b_swizzle;
  wire bc_out_a_negate;
  wire bc_out_a_absolute;
  wire bc_out_b_negate;
  wire bc_out_b_absolute;
  wire [127:0] bc_out_uniform;
  wire [31:0] res_data;

  valu_lane dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .bc_in_valid      (bc_in_valid),
    .bc_in_hold       (bc_in_hold),
    .bc_in_opcode     (bc_in_opcode),
    .bc_in_a_sel      (bc_in_a_sel),
    .bc_in_b_sel      (bc_in_b_sel),
    .bc_in_a_swizzle  (bc_in_a_swizzle),
    .bc_in_b_swizzle  (bc_in_b_swizzle),
    .bc_in_a_negate   (bc_in_a_negate),
    .bc_in_a_absolute (bc_in_a_absolute),
    .bc_in_b_negate   (bc_in_b_negate),
    .bc_in_b_absolute (bc_in_b_absolute),
    .bc_in_uniform    (bc_in_uniform),
    .bc_out_valid     (bc_out_valid),
    .bc_out_hold      (bc_out_hold),
    .bc_out_opcode    (bc_out_opcode),
    .bc_out_a_sel     (bc_out_a_sel),
    .bc_out_b_sel     (bc_out_b_sel),
    .bc_out_a_swizzle (bc_out_a_swizzle),
    .bc_out_b_swizzle (bc_out_b_swizzle),
    .bc_out_a_negate  (bc_out_a_negate),
    .bc_out_a_absolute(bc_out_a_absolute),
    .bc_out_b_negate  (bc_out_b_negate),
    .bc_out_b_absolute(bc_out_b_absolute),
    .bc_out_uniform   (bc_out_uniform),
    .rf_rdata         (rf_rdata),
    .res_data         (res_data)
  );

  wire [155:0] broadcast_in = {
    bc_in_valid, bc_in_hold, bc_in_opcode, bc_in_a_sel, bc_in_b_sel, bc_in_a_swizzle,
    bc_in_b_swizzle, bc_in_a_negate, bc_in_a_absolute, bc_in_b_negate, bc_in_b_absolute,
    bc_in_uniform
  };
  wire [155:0] broadcast_out = {
    bc_out_valid, bc_out_hold, bc_out_opcode, bc_out_a_sel, bc_out_b_sel, bc_out_a_swizzle,
    bc_out_b_swizzle, bc_out_a_negate, bc_out_a_absolute, bc_out_b_negate, bc_out_b_absolute,
    bc_out_uniform
  };

  // Vectors and bookkeeping
  logic [319:0] vectors [MaxCases];
  int case_count = 0;
  int unsigned edge_count = 0;
  int errors = 0;
  int checked = 0;
  int unsigned due_edge [$];
  logic [31:0] due_value [$];
  int due_case [$];
  logic result_known = 1'b0;
  logic [31:0] last_result = '0;
  int unsigned resample_from = 0;
  int unsigned resample_to = 2;
  logic [127:0] held_value = '0;

  function automatic logic [1:0] vector_opcode(int index);
    return vectors[index][317:316];
  endfunction

  function automatic logic [1:0] vector_a_sel(int index);
    return vectors[index][313:312];
  endfunction

  function automatic logic [1:0] vector_b_sel(int index);
    return vectors[index][309:308];
  endfunction

  function automatic logic [127:0] vector_a(int index);
    return vectors[index][287:160];
  endfunction

  function automatic logic [127:0] vector_b(int index);
    return vectors[index][159:32];
  endfunction

  function automatic logic [127:0] random_vec4();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Return a random vec4 that differs from the one given
  function automatic logic [127:0] other_vec4(logic [127:0] avoid);
    logic [127:0] value;
    value = random_vec4();
    if (value == avoid) value[0] = ~value[0];
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= MaxReports) $display("ERROR at %0.3f ns (edge %0d): %s", $realtime, edge_count, message);
  endtask

  // Result and feed-through checks
  always @(negedge core_clk) begin
    if (broadcast_out !== broadcast_in) begin
      fail($sformatf("bc_out %h differs from bc_in %h", broadcast_out, broadcast_in));
    end
    if (due_edge.size() != 0 && due_edge[0] < edge_count) begin
      fail($sformatf("result of case %0d was never checked", due_case[0]));
      void'(due_edge.pop_front());
      void'(due_value.pop_front());
      void'(due_case.pop_front());
    end
    if (due_edge.size() != 0 && due_edge[0] == edge_count) begin
      checked++;
      if (res_data !== due_value[0]) begin
        fail($sformatf("case %0d (line %0d) res_data %h, expected %h, vector %h", due_case[0],
                       due_case[0] + 2, res_data, due_value[0], vectors[due_case[0]]));
      end
      last_result = res_data;
      result_known = 1'b1;
      void'(due_edge.pop_front());
      void'(due_value.pop_front());
      void'(due_case.pop_front());
    end else if (edge_count >= resample_from && edge_count <= resample_to) begin
      last_result = res_data;
      result_known = 1'b1;
    end else if (result_known && res_data !== last_result) begin
      fail($sformatf("res_data changed to %h with no result due", res_data));
      last_result = res_data;
    end
  end

  // Watchdog
  initial begin
    repeat (WatchdogCycles) @(posedge core_clk);
    $display("BENCH FAIL");
    $error("watchdog: no end after %0d cycles", WatchdogCycles);
    $finish;
  end

  // Drivers

  // Change the inputs a quarter period after the edge. Assignments made at the
  // edge itself would race the tile's registers.
  task automatic next_cycle();
    @(posedge core_clk);
    edge_count++;
    /* verilator lint_off ZERODLY */
    #(period_ns / 4.0);
    /* verilator lint_on ZERODLY */
  endtask

  task automatic drive_junk(bit allow_valid = 1'b0);
    logic [1:0] strobe;
    strobe = allow_valid ? 2'($urandom_range(0, 2)) : 2'b00;
    bc_in_valid = strobe[0];
    bc_in_hold = strobe[1];
    bc_in_opcode = 2'($urandom);
    bc_in_a_sel = 2'($urandom);
    bc_in_b_sel = 2'($urandom);
    bc_in_a_swizzle = 8'($urandom);
    bc_in_b_swizzle = 8'($urandom);
    {bc_in_a_negate, bc_in_a_absolute, bc_in_b_negate, bc_in_b_absolute} = 4'($urandom);
    bc_in_uniform = random_vec4();
    rf_rdata = {random_vec4(), random_vec4()};
  endtask

  task automatic drive_hold(logic [127:0] value, bit bank);
    logic [127:0] banks [2];
    drive_junk();
    banks[bank] = value;
    banks[!bank] = random_vec4();
    bc_in_hold = 1'b1;
    bc_in_a_sel = {1'($urandom), bank};
    rf_rdata = {banks[1], banks[0]};
    held_value = value;
  endtask

  // Drive one case with source A from a_sel, which may differ from the vector's own
  task automatic drive_case(int index, logic [1:0] a_sel);
    logic [319:0] vector;
    logic [1:0] b_sel;
    logic [127:0] banks [2];
    logic [127:0] uniform;
    vector = vectors[index];
    b_sel = vector_b_sel(index);
    uniform = random_vec4();
    banks[0] = random_vec4();
    banks[1] = random_vec4();
    if (a_sel == 2'd2) begin
      banks[0] = other_vec4(held_value);
      banks[1] = other_vec4(held_value);
    end else begin
      banks[a_sel[0]] = vector_a(index);
    end
    if (b_sel == 2'd2) uniform = vector_b(index);
    else banks[b_sel[0]] = vector_b(index);

    bc_in_valid = 1'b1;
    bc_in_hold = 1'b0;
    bc_in_opcode = vector_opcode(index);
    bc_in_a_sel = a_sel;
    bc_in_b_sel = b_sel;
    bc_in_a_swizzle = vector[307:300];
    bc_in_b_swizzle = vector[299:292];
    {bc_in_a_negate, bc_in_a_absolute, bc_in_b_negate, bc_in_b_absolute} = vector[291:288];
    bc_in_uniform = uniform;
    rf_rdata = {banks[1], banks[0]};

    due_edge.push_back(edge_count + 1 + Latency);
    due_value.push_back(vector[31:0]);
    due_case.push_back(index);
  endtask

  // Pick a bank for source A that keeps the case's own source B intact
  function automatic logic [1:0] bank_for(int index);
    logic [1:0] a_sel;
    logic [1:0] b_sel;
    a_sel = vector_a_sel(index);
    b_sel = vector_b_sel(index);
    if (a_sel != 2'd2) return a_sel;
    if (b_sel != 2'd2) return {1'b0, !b_sel[0]};
    return {1'b0, 1'($urandom)};
  endfunction

  // Send a case as its vector routes it, through the hold register if a_sel is 2
  task automatic send_case(int index, int hold_gap = 0);
    if (vector_a_sel(index) == 2'd2) begin
      next_cycle();
      drive_hold(vector_a(index), 1'($urandom));
      repeat (hold_gap) begin
        next_cycle();
        drive_junk();
      end
    end
    next_cycle();
    drive_case(index, vector_a_sel(index));
  endtask

  task automatic drain();
    repeat (Latency + 4) begin
      next_cycle();
      drive_junk();
    end
  endtask

  task automatic progress(string run, int sent);
    if (sent % 1000 == 0) $display("%s: %0d cases sent, %0d results checked", run, sent, checked);
  endtask

  // Runs
  task automatic run_arith();
    for (int index = 0; index < case_count; index++) begin
      send_case(index);
      progress("arith", index + 1);
    end
    drain();
  endtask

  task automatic run_hold();
    int index;
    int held;
    index = 0;
    while (index < case_count) begin
      held = index++;
      next_cycle();
      drive_hold(vector_a(held), 1'($urandom));

      // other cases and idle cycles between the hold and its use
      repeat ($urandom_range(0, 3)) begin
        next_cycle();
        if ($urandom_range(0, 1) == 1 && index < case_count) begin
          drive_case(index, bank_for(index));
          index++;
        end else begin
          drive_junk();
        end
      end

      next_cycle();
      drive_case(held, 2'd2);
      progress("hold", index);
    end
    drain();
  endtask

  task automatic run_gaps();
    for (int index = 0; index < case_count; index++) begin
      send_case(index, $urandom_range(0, 2));
      if ($urandom_range(0, 1) == 1) begin
        repeat ($urandom_range(1, 4)) begin
          next_cycle();
          drive_junk();
        end
      end
      progress("gaps", index + 1);
    end
    drain();
  endtask

  // Assert the reset in the cycle of a case, so that case and those in flight are dropped
  task automatic apply_reset(int length, int inflight, int first, int first_kind);
    int unsigned reset_edge;
    next_cycle();
    reset_edge = edge_count + 1;
    if (inflight >= 0) drive_case(inflight, bank_for(inflight));
    else drive_junk(1'b1);
    core_rst_n = 1'b0;
    while (due_edge.size() != 0 && due_edge[$] >= reset_edge) begin
      void'(due_edge.pop_back());
      void'(due_value.pop_back());
      void'(due_case.pop_back());
    end
    resample_from = reset_edge;
    resample_to = reset_edge + 1;

    repeat (length - 1) begin
      next_cycle();
      drive_junk(1'b1);
    end

    // release, with an access in the first cycle after the reset
    next_cycle();
    core_rst_n = 1'b1;
    case (first_kind)
      0: drive_junk();
      1: drive_case(first, bank_for(first));
      default: begin
        drive_hold(vector_a(first), 1'($urandom));
        next_cycle();
        drive_case(first, 2'd2);
      end
    endcase
  endtask

  task automatic run_reset();
    int count;
    int resets;
    int index;
    int lengths [4];
    count = case_count < ResetCases ? case_count : ResetCases;
    resets = 0;
    index = 0;
    lengths = '{1, 2, 3, 5};
    while (index < count) begin
      send_case(index++);
      if (index % 31 == 0 && index + 2 <= count) begin
        apply_reset(lengths[resets % 4], index, index + 1, resets % 3);
        index += 2;
        resets++;
      end
      progress("reset", index);
    end
    drain();
    $display("reset: %0d resets applied", resets);
  endtask

  // Main sequence
  initial begin
    string test;
    int seed;
    int checked_at_start;
    test = "all";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // load the vectors; an opcode of 15 marks an unused entry
    for (int index = 0; index < MaxCases; index++) vectors[index] = '1;
    $readmemh("tests/cases/lane_vectors.hex", vectors);
    while (case_count < MaxCases && vectors[case_count][319:316] != 4'hF) begin
      if (vectors[case_count][319:316] > 4'd2 || vectors[case_count][315:312] > 4'd2 ||
          vectors[case_count][311:308] > 4'd2) begin
        fail($sformatf("vector %0d is malformed: %h", case_count, vectors[case_count]));
      end
      case_count++;
    end
    $display("lane tb: %0d vectors, test %s, seed %0d, period %0.4f ns", case_count, test, seed, period_ns);
    if (case_count == 0) fail("no vectors were read");

    // reset from power-up
    repeat (3) begin
      drive_junk(1'b1);
      next_cycle();
    end
    core_rst_n = 1'b1;
    drive_junk();

    checked_at_start = checked;
    if (test == "arith" || test == "all") run_arith();
    if (test == "hold" || test == "all") run_hold();
    if (test == "gaps" || test == "all") run_gaps();
    if (test == "reset" || test == "all") run_reset();
    if (!(test inside {"arith", "hold", "gaps", "reset", "all"})) fail($sformatf("unknown test %s", test));
    if (due_edge.size() != 0) fail($sformatf("%0d results were never checked", due_edge.size()));
    if (checked == checked_at_start) fail("no results were checked");

    $display("lane tb: %0d results checked, %0d errors, %0d cycles", checked, errors, edge_count);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("lane tb: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
