// SRAM access monitor
`timescale 1ns/1ps

package valu_sram_access_pkg;

  localparam int SRAMS = 9;
  localparam int UNIFORM_SRAM = 8;

  // Set by the probes at a clock edge, taken and cleared by the monitor
  bit read_seen [SRAMS];
  bit write_seen [SRAMS];
  bit unknown_seen [SRAMS];
  int row_seen [SRAMS];
  int probes_found = 0;

  function automatic string sram_name(input int sram);
    string components;
    components = "xyzw";
    if (sram == UNIFORM_SRAM) return "u_ub";
    return $sformatf("u_rf_b%0d_%s", sram / 4, components.substr(sram % 4, sram % 4));
  endfunction

  // Register SRAMs are numbered 4 * bank + component, as on the tiles' read bus
  function automatic int sram_of_path(input string path);
    string name;
    for (int sram = 0; sram < SRAMS; sram++) begin
      name = {".", sram_name(sram), "."};
      for (int start = 0; start + name.len() <= path.len(); start++)
        if (path.substr(start, start + name.len() - 1) == name) return sram;
    end
    return -1;
  endfunction

endpackage

module valu_sram_probe #(
  parameter int ROW_BITS = 6
) (
  input logic                clk,
  input logic                ce_in,
  input logic                we_in,
  input logic [ROW_BITS-1:0] addr_in
);
  import valu_sram_access_pkg::*;

  int sram = -1;

  initial begin
    sram = sram_of_path($sformatf("%m"));
    if (sram < 0) $error("SRAM probe at %m matches no SRAM instance");
    else probes_found++;
  end

  // Record the access that this edge carries out
  always @(posedge clk) begin
    if (sram >= 0) begin
      if ($isunknown({ce_in, we_in}) || (ce_in === 1'b1 && $isunknown(addr_in))) begin
        unknown_seen[sram] = 1'b1;
      end else if (ce_in) begin
        if (we_in) write_seen[sram] = 1'b1;
        else read_seen[sram] = 1'b1;
        row_seen[sram] = int'(addr_in);
      end
    end
  end

endmodule

// Operations issue in acceptance order at fixed offsets, so the write edge of
// each one gives its issue edge, and its reads are claimed when it writes.
// A read that no operation has claimed 13 edges later belongs to the active
// export. A write belongs to the oldest operation still to write or to the
// active load, whichever was accepted first.
module valu_sram_monitor (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        op_valid,
  input logic        op_ready,
  input logic [63:0] op_data,
  input logic        ld_valid,
  input logic        ld_ready,
  input logic        ld_uniform,
  input logic [7:0]  ld_index,
  input logic [3:0]  ld_mask
);
  import valu_tb_pkg::*;
  import valu_sram_access_pkg::*;

  localparam int LOG_DEPTH = 32;
  localparam int OPERATION_LOOKBACK = 13;
  localparam int RESET_EDGES = 3;
  localparam int ERRORS_SHOWN = 5;

  typedef struct {
    logic [63:0] word;
    longint accepted;
    longint issue;
  } operation_entry_t;

  typedef struct {
    int bank;
    int row;
    logic [3:0] pending;
    longint accepted;
    string text;
  } export_entry_t;

  typedef struct {
    bit uniform;
    int index;
    logic [3:0] pending;
    bit uniform_pending;
    longint accepted;
  } load_entry_t;

  operation_entry_t operations [$];
  operation_entry_t issued [$];
  export_entry_t exports [$];
  load_entry_t loads [$];

  // Accesses of the last LOG_DEPTH edges, by edge modulo LOG_DEPTH
  longint log_edge [LOG_DEPTH];
  bit log_read [LOG_DEPTH][SRAMS];
  bit log_claimed [LOG_DEPTH][SRAMS];
  int log_row [LOG_DEPTH][SRAMS];

  longint edge_number = 0;
  bit armed = 1'b0;
  bit reset_low = 1'b0;
  longint reset_edge = 0;
  longint last_issue = -100;
  bit last_conflict = 1'b0;
  longint load_done_edge = -1;

  // Port events of the latest edge
  bit sample_reset_low;
  bit sample_op_fire;
  bit sample_load_fire;
  bit sample_load_ready;
  logic [63:0] sample_op_data;
  bit sample_load_uniform;
  logic [7:0] sample_load_index;
  logic [3:0] sample_load_mask;

  // Totals for the closing line
  longint reads_seen = 0;
  longint writes_seen = 0;
  longint reads_needed = 0;
  longint writes_needed = 0;
  longint operation_reads = 0;
  longint export_reads = 0;
  longint operation_writes = 0;
  longint load_writes = 0;
  longint reset_accesses = 0;
  longint waiting_reads = 0;
  longint dropped_reads = 0;
  int error_count = 0;
  int errors_by_kind [string];

  // Show the first few of each kind, and count the rest
  function automatic void report(input string kind, input string message);
    error_count++;
    if (!errors_by_kind.exists(kind)) errors_by_kind[kind] = 0;
    errors_by_kind[kind]++;
    if (errors_by_kind[kind] <= ERRORS_SHOWN) $error("sram monitor: %s", message);
  endfunction

  function automatic bit bank_conflict(input operation_t op);
    logic [3:0] a_set;
    logic [3:0] b_set;
    if (op.b_uniform) return 1'b0;
    a_set = read_set(op.opcode, op.a_swizzle, 1'b1);
    b_set = read_set(op.opcode, op.b_swizzle, 1'b0);
    return op.a_reg[0] == op.b_index[0] && op.a_reg[6:1] != op.b_index[6:1] && (a_set & b_set) != 4'b0;
  endfunction

  function automatic int reads_of(input operation_t op);
    logic [3:0] a_set;
    logic [3:0] b_set;
    a_set = read_set(op.opcode, op.a_swizzle, 1'b1);
    b_set = read_set(op.opcode, op.b_swizzle, 1'b0);
    if (op.b_uniform) return $countones(a_set) + 1;
    if (op.a_reg == op.b_index[6:0]) return $countones(a_set | b_set);
    return $countones(a_set) + $countones(b_set);
  endfunction

  // Claim one read that the operation needs from the log
  function automatic void claim_read(input logic [63:0] word, input int sram, input int row, input longint at,
                                     input longint issue, input string source);
    int slot;
    slot = int'(at % LOG_DEPTH);
    if (log_edge[slot] == at && log_read[slot][sram] && !log_claimed[slot][sram] && log_row[slot][sram] == row) begin
      log_claimed[slot][sram] = 1'b1;
      operation_reads++;
      return;
    end
    report("missing read", $sformatf("%s: no read of %s row %0d for source %s at edge %0d (issue at %0d)",
                                     op_text(word), sram_name(sram), row, source, at, issue));
  endfunction

  // An operation's write fixes its issue edge, and with it every read it made
  function automatic void operation_written(input operation_entry_t entry, input longint at);
    operation_t op;
    bit conflict;
    longint issue;
    logic [3:0] a_set;
    logic [3:0] b_set;
    op = entry.word;
    conflict = bank_conflict(op);
    issue = at - (conflict ? 12 : 11);
    operation_writes++;

    // issue order and spacing
    if (issue < entry.accepted + 2)
      report("early write", $sformatf("%s accepted at edge %0d writes at %0d, before its earliest issue",
                                      op_text(entry.word), entry.accepted, at));
    if (issue <= last_issue || (last_conflict && issue == last_issue + 1))
      report("issue spacing", $sformatf("%s writes at edge %0d, so it issued at %0d, too close to the issue at %0d",
                                        op_text(entry.word), at, issue, last_issue));
    last_issue = issue;
    last_conflict = conflict;
    issued.push_back(entry);
    issued[issued.size() - 1].issue = issue;
    while (issued.size() > 0 && issued[0].issue < at - 2 * LOG_DEPTH) void'(issued.pop_front());

    // reads at the edges that the issue edge gives
    a_set = read_set(op.opcode, op.a_swizzle, 1'b1);
    b_set = read_set(op.opcode, op.b_swizzle, 1'b0);
    if (!op.b_uniform && op.a_reg == op.b_index[6:0]) begin
      a_set = a_set | b_set;
      b_set = 4'b0;
    end
    for (int c = 0; c < 4; c++) begin
      if (a_set[c]) claim_read(entry.word, 4 * op.a_reg[0] + c, op.a_reg[6:1], issue + 1, issue, "A");
      if (!op.b_uniform && b_set[c])
        claim_read(entry.word, 4 * op.b_index[0] + c, op.b_index[6:1], issue + (conflict ? 2 : 1), issue, "B");
    end
    if (op.b_uniform) claim_read(entry.word, UNIFORM_SRAM, op.b_index, issue, issue, "B");
  endfunction

  // A write goes to the oldest operation still to write, or to the active load
  function automatic void take_write(input int sram, input int row);
    operation_t op;
    bit operation_match;
    bit load_match;
    operation_match = 1'b0;
    load_match = 1'b0;
    if (operations.size() > 0) begin
      op = operations[0].word;
      operation_match = sram == 4 * op.dst[0] + op.dst_comp && row == op.dst[6:1];
    end
    if (loads.size() > 0) begin
      if (loads[0].uniform) load_match = sram == UNIFORM_SRAM && loads[0].uniform_pending && row == loads[0].index;
      else load_match = sram < UNIFORM_SRAM && sram / 4 == loads[0].index % 2 && loads[0].pending[sram % 4] &&
                        row == (loads[0].index % 128) / 2;
    end
    if (operation_match && load_match) begin
      if (loads[0].accepted < operations[0].accepted) operation_match = 1'b0;
      else load_match = 1'b0;
    end

    if (operation_match) begin
      operation_written(operations[0], edge_number);
      void'(operations.pop_front());
    end else if (load_match) begin
      if (edge_number < loads[0].accepted + 3)
        report("early write", $sformatf("load accepted at edge %0d writes %s at %0d, before its earliest write",
                                        loads[0].accepted, sram_name(sram), edge_number));
      if (loads[0].uniform) loads[0].uniform_pending = 1'b0;
      else loads[0].pending[sram % 4] = 1'b0;
      load_writes++;
      if (!loads[0].uniform_pending && loads[0].pending == 4'b0) begin
        void'(loads.pop_front());
        load_done_edge = edge_number;
      end
    end else begin
      report("unbooked write", $sformatf("unbooked write of %s row %0d at edge %0d", sram_name(sram), row,
                                         edge_number));
    end
  endfunction

  // The uniform SRAM is also read in the cycles in which an operation with a
  // uniform source waits in D, which the specification neither asks for nor
  // rules out. Such a read is counted apart: its row must be the source of
  // the oldest operation not issued before that edge.
  function automatic bit waiting_read(input longint at, input int row);
    operation_t op;
    operation_entry_t entry;
    bit found;
    found = 1'b0;
    foreach (issued[i]) begin
      if (issued[i].issue >= at) begin
        entry = issued[i];
        found = 1'b1;
        break;
      end
    end
    if (!found && operations.size() > 0) begin
      entry = operations[0];
      found = 1'b1;
    end
    if (!found) return 1'b0;
    op = entry.word;
    return op.b_uniform && op.b_index == row && entry.accepted <= at - 2;
  endfunction

  // A read that no operation claimed belongs to the active export
  function automatic void take_unclaimed_reads(input int slot);
    for (int sram = 0; sram < SRAMS; sram++) begin
      if (!log_read[slot][sram] || log_claimed[slot][sram]) continue;
      log_claimed[slot][sram] = 1'b1;
      if (sram == UNIFORM_SRAM && waiting_read(log_edge[slot], log_row[slot][sram])) begin
        waiting_reads++;
      end else if (exports.size() > 0 && sram != UNIFORM_SRAM && sram / 4 == exports[0].bank &&
          exports[0].pending[sram % 4] && log_row[slot][sram] == exports[0].row &&
          log_edge[slot] >= exports[0].accepted + 4) begin
        exports[0].pending[sram % 4] = 1'b0;
        export_reads++;
        if (exports[0].pending == 4'b0) void'(exports.pop_front());
      end else begin
        report("unbooked read", $sformatf("unbooked read of %s row %0d at edge %0d", sram_name(sram),
                                          log_row[slot][sram], log_edge[slot]));
      end
    end
  endfunction

  function automatic void forget_requests();
    operations.delete();
    issued.delete();
    exports.delete();
    loads.delete();
    load_done_edge = -1;
    last_issue = -100;
    last_conflict = 1'b0;
    for (int slot = 0; slot < LOG_DEPTH; slot++)
      for (int sram = 0; sram < SRAMS; sram++) begin
        if (log_read[slot][sram] && !log_claimed[slot][sram]) dropped_reads++;
        log_claimed[slot][sram] = 1'b1;
      end
  endfunction

  function automatic void accept_requests();
    operation_t op;
    operation_entry_t operation;
    export_entry_t export_entry;
    load_entry_t load;
    if (sample_op_fire) begin
      op = sample_op_data;
      if (op.opcode == OP_EXPORT) begin
        export_entry.bank = op.a_reg[0];
        export_entry.row = op.a_reg[6:1];
        export_entry.pending = 4'hF;
        export_entry.accepted = edge_number;
        export_entry.text = op_text(sample_op_data);
        exports.push_back(export_entry);
        reads_needed += 4;
      end else begin
        operation.word = sample_op_data;
        operation.accepted = edge_number;
        operation.issue = -1;
        operations.push_back(operation);
        reads_needed += reads_of(op);
        writes_needed++;
      end
    end
    if (sample_load_fire) begin
      load.uniform = sample_load_uniform;
      load.index = sample_load_index;
      load.pending = sample_load_uniform ? 4'b0 : sample_load_mask;
      load.uniform_pending = sample_load_uniform;
      load.accepted = edge_number;
      loads.push_back(load);
      writes_needed += sample_load_uniform ? 1 : $countones(sample_load_mask);
    end
  endfunction

  // Sample the ports at the edge
  always @(posedge core_clk) begin
    edge_number++;
    sample_reset_low = core_rst_n !== 1'b1;
    sample_op_fire = op_valid === 1'b1 && op_ready === 1'b1;
    sample_load_fire = ld_valid === 1'b1 && ld_ready === 1'b1;
    sample_load_ready = ld_ready === 1'b1;
    sample_op_data = op_data;
    sample_load_uniform = ld_uniform;
    sample_load_index = ld_index;
    sample_load_mask = ld_mask;
  end

  // Judge the edge once every probe has recorded it
  always @(negedge core_clk) begin
    int slot;
    bit tolerated;
    bit any_access;

    // Drop every request at a core reset. Accesses booked before it may still
    // land in its first edges, so those edges are not judged.
    if (sample_reset_low && !reset_low) begin
      reset_edge = edge_number;
      armed = 1'b1;
      forget_requests();
    end
    reset_low = sample_reset_low;
    tolerated = !armed || edge_number < reset_edge + RESET_EDGES;

    slot = int'(edge_number % LOG_DEPTH);
    log_edge[slot] = edge_number;
    any_access = 1'b0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      log_read[slot][sram] = read_seen[sram];
      log_claimed[slot][sram] = tolerated;
      log_row[slot][sram] = row_seen[sram];
      if (read_seen[sram] || write_seen[sram]) any_access = 1'b1;
      if (!tolerated && unknown_seen[sram])
        report("unknown enable", $sformatf("unknown enable or row of %s at edge %0d", sram_name(sram), edge_number));
    end

    if (tolerated) begin
      if (armed && any_access) reset_accesses++;
    end else if (reset_low) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        if (read_seen[sram] || write_seen[sram])
          report("access in reset", $sformatf("%s accessed at edge %0d during the core reset", sram_name(sram),
                                              edge_number));
        log_claimed[slot][sram] = 1'b1;
      end
    end else begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        if (read_seen[sram]) reads_seen++;
        if (write_seen[sram]) begin
          writes_seen++;
          take_write(sram, row_seen[sram]);
        end
      end

      // load buffer state against ld_ready
      if (loads.size() > 0 && loads[0].accepted < edge_number && sample_load_ready) begin
        if (loads[0].pending != 4'b0 || loads[0].uniform_pending)
          report("load port", $sformatf("ld_ready high at edge %0d with writes of the load accepted at %0d to make",
                                        edge_number, loads[0].accepted));
        void'(loads.pop_front());
      end
      if (load_done_edge >= 0 && load_done_edge == edge_number - 1 && !sample_load_ready)
        report("load port", $sformatf("ld_ready low in the cycle after the last load write at edge %0d",
                                      load_done_edge));
      if (load_done_edge >= 0 && load_done_edge < edge_number - 1) load_done_edge = -1;

      accept_requests();
    end

    // reads old enough that no operation can claim them
    if (edge_number > OPERATION_LOOKBACK) take_unclaimed_reads(int'((edge_number - OPERATION_LOOKBACK) % LOG_DEPTH));

    for (int sram = 0; sram < SRAMS; sram++) begin
      read_seen[sram] = 1'b0;
      write_seen[sram] = 1'b0;
      unknown_seen[sram] = 1'b0;
    end
  end

  initial begin
    for (int slot = 0; slot < LOG_DEPTH; slot++) begin
      log_edge[slot] = -1;
      for (int sram = 0; sram < SRAMS; sram++) begin
        log_read[slot][sram] = 1'b0;
        log_claimed[slot][sram] = 1'b1;
        log_row[slot][sram] = 0;
      end
    end
  end

  // Close the run: the last reads, then whatever was never carried out. The
  // bench calls this before it judges the run, and counts the errors.
  bit closed = 1'b0;

  always @(run_closing) closing_errors += close();

  function automatic int close();
    if (closed) return error_count;
    closed = 1'b1;
    for (longint at = edge_number - OPERATION_LOOKBACK + 1; at <= edge_number; at++)
      if (at > 0) take_unclaimed_reads(int'(at % LOG_DEPTH));
    if (probes_found != SRAMS)
      report("probes", $sformatf("%0d SRAM probes found, expected %0d", probes_found, SRAMS));
    if (operations.size() > 0)
      report("not carried out", $sformatf("%0d operations never wrote, the first %s accepted at edge %0d",
                                          operations.size(), op_text(operations[0].word), operations[0].accepted));
    if (exports.size() > 0)
      report("not carried out", $sformatf("%0d exports never read all components, the first %s", exports.size(),
                                          exports[0].text));
    if (loads.size() > 0 && (loads[0].pending != 4'b0 || loads[0].uniform_pending))
      report("not carried out", $sformatf("the load accepted at edge %0d never finished its writes",
                                          loads[0].accepted));
    $display("sram monitor: %0d reads and %0d writes outside resets, %0d edges with accesses in reset windows",
             reads_seen, writes_seen, reset_accesses);
    $display("sram monitor: reads by operations %0d and by exports %0d, writes by operations %0d and by loads %0d",
             operation_reads, export_reads, operation_writes, load_writes);
    $display("sram monitor: requests accepted need %0d reads and %0d writes", reads_needed, writes_needed);
    $display("sram monitor: %0d uniform reads while a uniform-source operation waited in D", waiting_reads);
    $display("sram monitor: %0d reads dropped by a core reset", dropped_reads);
    foreach (errors_by_kind[kind]) $display("sram monitor: %0d errors of kind '%s'", errors_by_kind[kind], kind);
    if (error_count == 0) $display("sram monitor: PASS");
    else $display("sram monitor: FAIL, %0d errors", error_count);
    return error_count;
  endfunction

endmodule

bind fakeram7_64x256 valu_sram_probe #(.ROW_BITS(6)) u_access_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

bind fakeram_256x128 valu_sram_probe #(.ROW_BITS(8)) u_access_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

bind valu_tb valu_sram_monitor u_sram_monitor (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .op_valid   (op_valid),
  .op_ready   (op_ready),
  .op_data    (op_data),
  .ld_valid   (ld_valid),
  .ld_ready   (ld_ready),
  .ld_uniform (ld_uniform),
  .ld_index   (ld_index),
  .ld_mask    (ld_mask)
);
