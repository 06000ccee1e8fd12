--- a/tb/valu_tb_tests.svh
+++ b/tb/valu_tb_tests.svh
@@ -512,12 +512,42 @@
     drain("load then operation");
     check_holds("load then operation", 0, 0);
 
-    // a uniform reader must read after the write at L+3, so it issues at L+4
+    // a uniform reader must read after the write at L+3, so it issues at L+4.
+    // The write also takes the uniform SRAM at L+3, but the held cycle is the
+    // scoreboard's, because the reader waits for the entry.
     scenario("directed: case uniform_load_then_operation", base);
     push_load(1'b1, 12, 4'h0, moderate_data(), base, 1'b1);
     push_op(dp4_u(23, 1, 24, 12), base + 1, 1'b1);
     push_op(export_op(23, 42), base + 2, 1'b1, 16);
     drain("uniform load then operation");
+    check_holds("uniform load then operation", 1, 0);
+
+    // a write to another entry holds the reader only by the SRAM's write at L+3
+    scenario("directed: case uniform_load_other_entry", base);
+    push_load(1'b1, 13, 4'h0, moderate_data(), base, 1'b1);
+    push_op(dp4_u(25, 2, 26, 12), base + 1, 1'b1);
+    push_op(export_op(25, 43), base + 2, 1'b1, 16);
+    drain("uniform load of another entry");
+    check_holds("uniform load of another entry", 0, 1);
+
+    // a reader taken at L+2 enters D after the write and issues at once
+    scenario("directed: case uniform_load_two_edges_ahead", base);
+    push_load(1'b1, 14, 4'h0, moderate_data(), base, 1'b1);
+    push_op(dp4_u(27, 0, 28, 14), base + 2, 1'b1);
+    push_op(export_op(27, 44), base + 3, 1'b1, 15);
+    drain("uniform load two edges ahead");
+    check_holds("uniform load two edges ahead", 0, 0);
+
+    // an operation in D delays the load taken at L to dispatch at L+2 and
+    // write at L+4. The reader is held first by the unbooked write, then by
+    // the booked one, and issues at L+5.
+    scenario("directed: case uniform_load_late_dispatch", base);
+    push_op(dp4_u(29, 3, 30, 5), base, 1'b1);
+    push_load(1'b1, 15, 4'h0, moderate_data(), base + 1, 1'b1);
+    push_op(dp4_u(31, 1, 32, 15), base + 2, 1'b1);
+    push_op(export_op(31, 45), base + 3, 1'b1, 17);
+    drain("uniform load with late dispatch");
+    check_holds("uniform load with late dispatch", 2, 0);
 
     // DR-1: X reads r0 and r2 at A+3 and A+4 and writes b1_x at A+14. Z, taken
     // at A+11, would read bank 1 at A+14 and must wait one edge, so its write
@@ -630,7 +660,9 @@
     push_op(export_op(58, 22));
     drain("DR-4");
 
-    // DR-5: u0 is reloaded between two objects at peak rate
+    // DR-5: u0 is reloaded between two objects at peak rate. The load
+    // dispatches once the first object has left D, and the first reader of
+    // the new u0 is held two cycles for its write.
     scenario("directed: case dr5, a matrix row reloaded between two objects", base);
     for (int v = 0; v < 8; v++)
       for (int k = 0; k < 4; k++) begin
@@ -643,6 +675,7 @@
       for (int c = 0; c < 4; c++) push_op(dp4_u(81 + 2 * v, c, 40 + 2 * v, c), v == 0 && c == 0 ? base + 32 : 0, v == 0 && c == 0);
     export_registers(65, 95, 2);
     drain("DR-5");
+    check_holds("DR-5", 2, 0);
 
     // DR-6: a dependent export reads at A+14, 15 edges before ex_valid
     scenario("directed: case dr6_uncontended, an export of a result read at A+14", base);
