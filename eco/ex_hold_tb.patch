--- a/tb/valu_tb.sv
+++ b/tb/valu_tb.sv
@@ -330,19 +330,20 @@
   //
   // Each counter is held as a range. A count is certain while MODE is known
   // and uncertain while a MODE write crosses to the core, where only the
-  // upper end moves.
+  // upper end moves. The bench cannot see the hold conditions of SB_HOLD and
+  // BANK_HOLD, so only the upper ends of those two move.
 
   localparam int ENABLE_OFF = 0;
   localparam int ENABLE_ON = 1;
   localparam int ENABLE_UNKNOWN = 2;
 
-  longint counter_low [6];
-  longint counter_high [6];
+  longint counter_low [COUNTERS];
+  longint counter_high [COUNTERS];
   int mode_state = 0;
   int count_enable = ENABLE_OFF;
 
   function automatic void counters_reset();
-    for (int i = 0; i < 6; i++) begin
+    for (int i = 0; i < COUNTERS; i++) begin
       counter_low[i] = 0;
       counter_high[i] = 0;
     end
@@ -350,19 +351,21 @@
     count_enable = ENABLE_OFF;
   endfunction
 
-  function automatic void counters_step(input bit op_event, input bit load_event, input bit export_event);
-    bit events [6];
+  function automatic void counters_step(input bit op_event, input bit load_event, input bit export_event,
+                                        input bit hold_event);
+    bit events [COUNTERS];
     events[COUNTER_OPS] = op_event;
     events[COUNTER_LOADS] = load_event;
     events[COUNTER_EXPORTS] = export_event;
     events[COUNTER_CYCLES] = 1'b1;
     events[COUNTER_SB_HOLD] = 1'b1;
     events[COUNTER_BANK_HOLD] = 1'b1;
+    events[COUNTER_EX_HOLD] = hold_event;
     if (count_enable == ENABLE_OFF) return;
-    for (int i = 0; i < 6; i++) begin
+    for (int i = 0; i < COUNTERS; i++) begin
       if (!events[i]) continue;
       counter_high[i]++;
-      if (count_enable == ENABLE_ON && i < 4) counter_low[i]++;
+      if (count_enable == ENABLE_ON && i != COUNTER_SB_HOLD && i != COUNTER_BANK_HOLD) counter_low[i]++;
     end
   endfunction
 
@@ -561,7 +564,7 @@
     end
     if (export_fire) check_export(ex_tag, ex_data);
 
-    counters_step(op_fire, load_fire, export_fire);
+    counters_step(op_fire, load_fire, export_fire, ex_valid === 1'b1 && !ex_ready);
 
     export_hold = ex_valid === 1'b1 && !ex_ready;
     held_tag = ex_tag;
@@ -669,8 +672,8 @@
   realtime data_start_time = 0;
   bit data_core_low = 1'b0;
   int data_core_asserts = 0;
-  longint data_counter_low [6];
-  longint data_counter_high [6];
+  longint data_counter_low [COUNTERS];
+  longint data_counter_high [COUNTERS];
   longint fabric_release_edge = -100;
   bit fabric_reset_seen = 1'b0;
   bit fabric_release_pending = 1'b0;
@@ -680,7 +683,7 @@
 
   function automatic bit core_register(input ahb_request_t request);
     if (request.write) return request.address == ADDR_MODE || request.address == ADDR_CLEAR;
-    return request.address == ADDR_MODE || (request.address >= ADDR_OPS && request.address <= ADDR_BANK_HOLD);
+    return request.address == ADDR_MODE || (request.address >= ADDR_OPS && request.address <= ADDR_EX_HOLD);
   endfunction
 
   function automatic bit legal_access(input ahb_request_t request);
@@ -706,7 +709,7 @@
     data_start_time = $realtime;
     data_core_low = !core_rst_n;
     data_core_asserts = core_reset_asserts;
-    for (int i = 0; i < 6; i++) begin
+    for (int i = 0; i < COUNTERS; i++) begin
       data_counter_low[i] = counter_low[i];
       data_counter_high[i] = counter_high[i];
     end
@@ -736,7 +739,7 @@
       end
       if (request.select && legal_access(request) && request.write && request.address == ADDR_CLEAR &&
           request.wdata[0])
-        for (int i = 0; i < 6; i++) counter_low[i] = 0;
+        for (int i = 0; i < COUNTERS; i++) counter_low[i] = 0;
       return;
     end
     if (!request.select) return;
@@ -794,7 +797,7 @@
     if (!update) return;
 
     if (request.write && request.address == ADDR_CLEAR && request.wdata[0]) begin
-      for (int i = 0; i < 6; i++) begin
+      for (int i = 0; i < COUNTERS; i++) begin
         counter_low[i] = 0;
         counter_high[i] = counter_high[i] - data_counter_high[i];
       end
@@ -1274,9 +1277,9 @@
   function automatic void post_random_access();
     int pick;
     logic [11:0] bad [$];
-    bad = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h410, 12'h820, 12'hFFC};
+    bad = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h410, 12'h820, 12'hFFC};
     pick = $urandom % 100;
-    if (pick < 25) void'(ahb_post(1'b0, ADDR_OPS + 12'(4 * ($urandom % 6)), '0, $urandom % 3));
+    if (pick < 25) void'(ahb_post(1'b0, ADDR_OPS + 12'(4 * ($urandom % COUNTERS)), '0, $urandom % 3));
     else if (pick < 35) void'(ahb_post(1'b0, ADDR_ID, '0, $urandom % 3));
     else if (pick < 45) void'(ahb_post(1'b0, ADDR_STATUS, '0, $urandom % 3));
     else if (pick < 60) void'(ahb_post(1'b0, ADDR_MODE, '0, $urandom % 3));
@@ -1284,7 +1287,8 @@
     else if (pick < 72) void'(ahb_post(1'b1, ADDR_CLEAR, $urandom, $urandom % 3));
     else if (pick < 78) void'(ahb_post(1'($urandom), bad[$urandom % bad.size()], $urandom, $urandom % 3));
     else if (pick < 82) void'(ahb_post(1'b0, ADDR_CLEAR, '0, $urandom % 3));
-    else if (pick < 86) void'(ahb_post(1'b1, ($urandom % 2) ? ADDR_ID : ADDR_CYCLES, $urandom, $urandom % 3));
+    else if (pick < 84) void'(ahb_post(1'b1, ($urandom % 2) ? ADDR_ID : ADDR_CYCLES, $urandom, $urandom % 3));
+    else if (pick < 86) void'(ahb_post(1'b1, ADDR_EX_HOLD, $urandom, $urandom % 3));
     else if (pick < 90) void'(ahb_post(1'($urandom), ADDR_MODE, $urandom, $urandom % 3, 3'($urandom % 2)));
     else if (pick < 94) void'(ahb_post(1'($urandom), ADDR_MODE + 12'(1 + $urandom % 3), $urandom, $urandom % 3));
     else void'(ahb_post(1'($urandom), ADDR_MODE, $urandom, $urandom % 3, 3'd2, 1'b0));
@@ -1350,6 +1354,7 @@
       "reset_fab": test_reset(RESET_FABRIC);
       "reset_both": test_reset(RESET_BOTH);
       "reset_sweep": test_reset_sweep();
+      "export_hold": test_export_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/valu_tb_pkg.sv
+++ b/tb/valu_tb_pkg.sv
@@ -30,6 +30,7 @@
   localparam logic [11:0] ADDR_CYCLES = 12'h02C;
   localparam logic [11:0] ADDR_SB_HOLD = 12'h030;
   localparam logic [11:0] ADDR_BANK_HOLD = 12'h034;
+  localparam logic [11:0] ADDR_EX_HOLD = 12'h038;
   localparam logic [31:0] ID_VALUE = 32'h56414C55;
 
   localparam int COUNTER_OPS = 0;
@@ -38,6 +39,8 @@
   localparam int COUNTER_CYCLES = 3;
   localparam int COUNTER_SB_HOLD = 4;
   localparam int COUNTER_BANK_HOLD = 5;
+  localparam int COUNTER_EX_HOLD = 6;
+  localparam int COUNTERS = 7;
 
   typedef struct packed {
     logic [1:0] opcode;
--- a/tb/valu_tb_tests.svh
+++ b/tb/valu_tb_tests.svh
@@ -113,6 +113,7 @@
     expect_read(ADDR_EXPORTS, 16, "EXPORTS");
     expect_read(ADDR_SB_HOLD, 0, "SB_HOLD");
     expect_read(ADDR_BANK_HOLD, 0, "BANK_HOLD");
+    expect_read(ADDR_EX_HOLD, 0, "EX_HOLD");
 
     // vertex i+8 is loaded while vertex i is transformed, and vertex i-4 exported
     note("workload: mixed stream of 256 vertices with loads and exports");
@@ -146,6 +147,7 @@
     expect_read(ADDR_OPS, 32'(count + 4), "OPS");
     expect_read(ADDR_LOADS, 32'(loads), "LOADS");
     expect_read(ADDR_EXPORTS, 256, "EXPORTS");
+    expect_read(ADDR_EX_HOLD, 0, "EX_HOLD");
     ahb_read(ADDR_CYCLES, value);
     note($sformatf("workload done: %0d exports checked, CYCLES %0d", exports_received, value));
   endtask
@@ -699,7 +701,7 @@
     expect_read(ADDR_ID, ID_VALUE, "ID");
     expect_read(ADDR_STATUS, 0, "STATUS");
     expect_read(ADDR_MODE, 0, "MODE");
-    for (int i = 0; i < 6; i++) expect_read(ADDR_OPS + 12'(4 * i), 0, $sformatf("counter 0x%03h", ADDR_OPS + 12'(4 * i)));
+    for (int i = 0; i < COUNTERS; i++) expect_read(ADDR_OPS + 12'(4 * i), 0, $sformatf("counter 0x%03h", ADDR_OPS + 12'(4 * i)));
   endtask
 
   task automatic test_ahb();
@@ -726,13 +728,13 @@
     // ERROR responses: each is checked for its two-cycle form by the monitor
     note("directed: case ahb_errors");
     ahb_write(ADDR_MODE, 32'h1);
-    bad = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h410, 12'h810, 12'hFFC};
+    bad = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h410, 12'h810, 12'hFFC};
     foreach (bad[i]) begin
       void'(ahb_post(1'b0, bad[i], '0));
       void'(ahb_post(1'b1, bad[i], '0));
     end
     foreach (bad[i]) void'(ahb_post(1'b0, bad[i], '0, 1));
-    for (int i = 0; i < 6; i++) void'(ahb_post(1'b1, ADDR_OPS + 12'(4 * i), '0));
+    for (int i = 0; i < COUNTERS; i++) void'(ahb_post(1'b1, ADDR_OPS + 12'(4 * i), '0));
     void'(ahb_post(1'b1, ADDR_ID, '0));
     void'(ahb_post(1'b1, ADDR_STATUS, '0));
     void'(ahb_post(1'b0, ADDR_CLEAR, '0));
@@ -790,12 +792,12 @@
     export_ready_mode = EXPORT_READY_RANDOM;
     core_cycles(40);
     ahb_write(ADDR_CLEAR, 32'h1);
-    for (int i = 0; i < 6; i++) begin
+    for (int i = 0; i < COUNTERS; i++) begin
       ahb_read(ADDR_OPS + 12'(4 * i), value);
     end
     wait_core_traffic();
     drain("traffic across a CLEAR");
-    for (int i = 0; i < 6; i++) ahb_read(ADDR_OPS + 12'(4 * i), value);
+    for (int i = 0; i < COUNTERS; i++) ahb_read(ADDR_OPS + 12'(4 * i), value);
 
     // core registers refused while the core is in reset
     note("directed: case ahb_core_reset, core registers during a core reset");
@@ -1219,3 +1221,221 @@
     test_ahb();
     test_backpressure();
   endtask
+
+  // ---------------------------------------------------------------------
+  // Export port held by its consumer
+
+  // Offer one export with nothing in its way and keep ex_ready low for the
+  // given number of edges at which ex_valid is seen high
+  task automatic hold_one_export(input int register, input int tag, input int edges);
+    longint base;
+    export_ready_mode = EXPORT_READY_NEVER;
+    @(core_cycle_done);
+    base = core_edge + 3;
+    push_op(export_op(register, tag), base, 1'b1, 6);
+    while (core_edge < base + 5 + edges) @(core_cycle_done);
+    drain("held export");
+  endtask
+
+  // Release the port at an edge, and return the edges held since ex_valid rose
+  task automatic release_port(output longint held);
+    @(core_cycle_done);
+    held = expected_exports.size() > 0 && expected_exports[0].first_valid != 0 ?
+           core_edge - expected_exports[0].first_valid + 1 : 0;
+    export_ready_mode = EXPORT_READY_ALWAYS;
+  endtask
+
+  task automatic test_export_hold();
+    ahb_result_t result;
+    logic [31:0] value;
+    logic [31:0] first;
+    longint total;
+    longint held;
+    longint stop;
+    int lengths [6];
+    int last;
+    int pick;
+
+    pool.delete();
+    for (int r = 0; r < 16; r++) pool.push_back(r);
+    note("export_hold: loading r0 to r15 and u0 to u15");
+    load_registers(0, 15, 1, 0);
+    load_uniforms(0, 15, 0);
+    drain("export_hold set-up");
+    expect_read(ADDR_EX_HOLD, 0, "EX_HOLD after reset");
+
+    // exact counts of single holds, then an idle port and free transfers
+    note("export_hold: case exact, exports held for 0, 1, 2, 3, 37 and 300 edges");
+    counting_on();
+    lengths = '{0, 1, 2, 3, 37, 300};
+    total = 0;
+    foreach (lengths[i]) begin
+      hold_one_export(2 * i + 1, i, lengths[i]);
+      total += lengths[i];
+      expect_read(ADDR_EX_HOLD, 32'(total), $sformatf("EX_HOLD after a hold of %0d edges", lengths[i]));
+    end
+    expect_read(ADDR_EXPORTS, 6, "EXPORTS after the held exports");
+    note("export_hold: case idle_port, ex_ready low for 200 edges with no export");
+    export_ready_mode = EXPORT_READY_NEVER;
+    core_cycles(200);
+    export_ready_mode = EXPORT_READY_ALWAYS;
+    expect_read(ADDR_EX_HOLD, 32'(total), "EX_HOLD after ex_ready low on an idle port");
+    note("export_hold: case free_transfers, 24 exports taken at once");
+    export_registers(0, 15, 1);
+    export_registers(0, 15, 2);
+    drain("free transfers");
+    expect_read(ADDR_EX_HOLD, 32'(total), "EX_HOLD after exports taken at once");
+
+    // decode of 0x038 and its neighbours
+    note("export_hold: case decode, EX_HOLD read-only and 0x03C unlisted");
+    void'(ahb_post(1'b1, ADDR_EX_HOLD, 32'hFFFFFFFF));
+    void'(ahb_post(1'b0, ADDR_EX_HOLD, '0));
+    void'(ahb_post(1'b1, ADDR_EX_HOLD, 32'h0));
+    void'(ahb_post(1'b1, ADDR_EX_HOLD, 32'h1));
+    void'(ahb_post(1'b0, ADDR_BANK_HOLD, '0));
+    void'(ahb_post(1'b0, ADDR_EX_HOLD, '0));
+    void'(ahb_post(1'b0, ADDR_EX_HOLD + 12'h004, '0));
+    void'(ahb_post(1'b1, ADDR_EX_HOLD + 12'h004, 32'h1));
+    void'(ahb_post(1'b0, ADDR_EX_HOLD, '0, 1));
+    void'(ahb_post(1'b1, ADDR_EX_HOLD + 12'h004, 32'h0, 1));
+    void'(ahb_post(1'b0, ADDR_EX_HOLD + 12'h004, '0, 2));
+    for (int offset = 1; offset < 4; offset++) begin
+      void'(ahb_post(1'b0, ADDR_EX_HOLD + 12'(offset), '0));
+      void'(ahb_post(1'b1, ADDR_EX_HOLD + 12'(offset), 32'h1));
+    end
+    void'(ahb_post(1'b0, ADDR_EX_HOLD, '0, 0, 3'd0));
+    void'(ahb_post(1'b0, ADDR_EX_HOLD, '0, 0, 3'd1));
+    void'(ahb_post(1'b0, ADDR_EX_HOLD, '0, 0, 3'd3));
+    void'(ahb_post(1'b1, ADDR_EX_HOLD, 32'h1, 0, 3'd1));
+    for (int bit_index = 6; bit_index < 12; bit_index++) begin
+      void'(ahb_post(1'b0, ADDR_EX_HOLD | 12'(1 << bit_index), '0));
+      void'(ahb_post(1'b1, ADDR_EX_HOLD | 12'(1 << bit_index), 32'h1));
+    end
+    void'(ahb_post(1'b1, ADDR_EX_HOLD, 32'h1, 0, 3'd2, 1'b0));
+    last = ahb_post(1'b0, ADDR_EX_HOLD, '0);
+    ahb_wait(last, result);
+    ahb_results.delete();
+    if (result.error || result.rdata !== 32'(total))
+      fail($sformatf("EX_HOLD read %0d (%s) after the refused accesses, expected %0d", result.rdata,
+                     result.error ? "ERROR" : "OKAY", total));
+    expect_read(ADDR_MODE, 1, "MODE after refused writes to EX_HOLD");
+    for (int i = 0; i < COUNTERS; i++) ahb_read(ADDR_OPS + 12'(4 * i), value);
+
+    // a long hold behind a full buffer, read all along
+    note("export_hold: case long, three exports and four operations held for 600 edges");
+    ahb_write(ADDR_CLEAR, 32'h1);
+    export_ready_mode = EXPORT_READY_NEVER;
+    push_op(export_op(1, 20));
+    push_op(export_op(3, 21));
+    push_op(export_op(5, 22));
+    for (int i = 0; i < 4; i++) push_op(dp4_u(7 + 2 * i, 0, 2 * i, i));
+    stop = core_edge + 600;
+    first = 0;
+    while (core_edge < stop) begin
+      ahb_read(ADDR_EX_HOLD, value);
+      if (value < first) fail($sformatf("EX_HOLD fell from %0d to %0d during a hold", first, value));
+      first = value;
+    end
+    release_port(held);
+    if (held < 500) fail($sformatf("long hold lasted %0d edges", held));
+    drain("long hold");
+    expect_read(ADDR_EX_HOLD, 32'(held), "EX_HOLD after the long hold");
+    note($sformatf("export_hold: long hold of %0d edges counted", held));
+
+    // CLEAR writes that meet a hold
+    note("export_hold: case clear, CLEAR written during a hold of 400 edges");
+    export_ready_mode = EXPORT_READY_NEVER;
+    push_op(export_op(9, 23));
+    core_cycles(150);
+    ahb_write(ADDR_CLEAR, 32'h1);
+    ahb_read(ADDR_EX_HOLD, value);
+    core_cycles(150);
+    ahb_read(ADDR_EX_HOLD, first);
+    if (first < 150) fail($sformatf("EX_HOLD read %0d 150 edges into a hold after a CLEAR", first));
+    void'(ahb_post(1'b1, ADDR_CLEAR, 32'h1));
+    last = ahb_post(1'b0, ADDR_EX_HOLD, '0);
+    ahb_wait(last, result);
+    ahb_results.delete();
+    if (result.rdata >= first) fail($sformatf("EX_HOLD read %0d after a CLEAR, %0d before it", result.rdata, first));
+    core_cycles(100);
+    release_port(held);
+    drain("hold across a CLEAR");
+    ahb_read(ADDR_EX_HOLD, value);
+
+    // COUNT_EN cleared and set while the port is held
+    note("export_hold: case count_enable, COUNT_EN cleared and set during a hold");
+    ahb_write(ADDR_CLEAR, 32'h1);
+    export_ready_mode = EXPORT_READY_NEVER;
+    push_op(export_op(11, 24));
+    core_cycles(120);
+    ahb_write(ADDR_MODE, 32'h0);
+    ahb_read(ADDR_EX_HOLD, first);
+    core_cycles(200);
+    expect_read(ADDR_EX_HOLD, first, "EX_HOLD with COUNT_EN clear during a hold");
+    ahb_write(ADDR_MODE, 32'h1);
+    core_cycles(150);
+    ahb_read(ADDR_EX_HOLD, value);
+    if (value < first + 150) fail($sformatf("EX_HOLD read %0d after 150 held edges with COUNT_EN set, %0d before", value, first));
+    void'(ahb_post(1'b1, ADDR_MODE, 32'h0));
+    void'(ahb_post(1'b0, ADDR_EX_HOLD, '0));
+    void'(ahb_post(1'b1, ADDR_MODE, 32'h1));
+    void'(ahb_post(1'b0, ADDR_EX_HOLD, '0));
+    void'(ahb_post(1'b1, ADDR_MODE, 32'h0));
+    last = ahb_post(1'b0, ADDR_EX_HOLD, '0);
+    ahb_wait(last, result);
+    ahb_results.delete();
+    release_port(held);
+    drain("hold across COUNT_EN");
+    ahb_read(ADDR_EX_HOLD, first);
+    ahb_write(ADDR_MODE, 32'h1);
+    expect_read(ADDR_EX_HOLD, first, "EX_HOLD after a transfer with COUNT_EN clear");
+
+    // a core reset cuts a hold off and clears the count
+    note("export_hold: case core_reset, a core reset during a hold");
+    export_ready_mode = EXPORT_READY_NEVER;
+    push_op(export_op(13, 25));
+    push_op(export_op(15, 26));
+    core_cycles(100);
+    at_random_core_offset();
+    core_reset_assert();
+    delay_ps(core_reset_ps());
+    at_random_core_offset();
+    core_reset_release();
+    core_cycles(8);
+    fabric_cycles(12);
+    expect_read(ADDR_EX_HOLD, 0, "EX_HOLD after a core reset during a hold");
+    expect_read(ADDR_MODE, 0, "MODE after a core reset during a hold");
+    hold_one_export(13, 27, 150);
+    expect_read(ADDR_EX_HOLD, 0, "EX_HOLD after a hold with COUNT_EN clear");
+    ahb_write(ADDR_MODE, 32'h1);
+    hold_one_export(15, 28, 40);
+    expect_read(ADDR_EX_HOLD, 40, "EX_HOLD after a hold once counting again");
+
+    // random traffic with the port throttled, EX_HOLD read throughout
+    note("export_hold: case random, throttled traffic with EX_HOLD, MODE and CLEAR accesses");
+    export_percent = 30;
+    op_gap_percent = 0;
+    special_percent = 6;
+    start_core_traffic(900, 15);
+    while (core_traffic_running) begin
+      if ($urandom % 5 == 0) begin
+        pick = $urandom % 6;
+        export_ready_percent = 20 + 30 * int'($urandom % 3);
+        export_ready_mode = pick == 0 ? EXPORT_READY_NEVER :
+                            (pick == 1 ? EXPORT_READY_TOGGLE :
+                            (pick == 2 ? EXPORT_READY_BURSTS : EXPORT_READY_RANDOM));
+      end
+      pick = $urandom % 20;
+      if (pick == 0) ahb_write(ADDR_CLEAR, 32'h1);
+      else if (pick == 1) ahb_write(ADDR_MODE, 32'($urandom % 4 != 0));
+      else if (pick < 4) ahb_read(ADDR_OPS + 12'(4 * ($urandom % COUNTERS)), value);
+      else ahb_read(ADDR_EX_HOLD, value);
+    end
+    ahb_write(ADDR_MODE, 32'h1);
+    export_ready_mode = EXPORT_READY_BURSTS;
+    wait_exports("throttled traffic");
+    export_registers(0, 15, 1);
+    drain("throttled traffic");
+    for (int i = 0; i < COUNTERS; i++) ahb_read(ADDR_OPS + 12'(4 * i), value);
+    note($sformatf("export_hold done: %0d operations, %0d exports checked", ops_accepted, exports_received));
+  endtask
