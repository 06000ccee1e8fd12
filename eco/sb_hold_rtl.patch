--- a/rtl/valu_issue.sv
+++ b/rtl/valu_issue.sv
@@ -218,6 +218,8 @@
   logic rule_export;
   logic rule_slots;
   logic rule_aged;
+  logic uniform_hit_b;
+  logic scoreboard_class;
   logic [7:0] busy_first;
   logic [7:0] busy_second;
   logic [7:0] schedule_first;
@@ -278,9 +280,14 @@
   assign rule_aged = (load_aged & ((load_unbooked != 4'd0) | load_unbooked_uniform))
                    | (export_aged & (export_unbooked != 4'd0));
 
+  // Class a booked uniform write to the entry read under rule 1
+  // Rule 4 holds such an operation too, so issue needs no change.
+  assign uniform_hit_b = d_b_uniform & ub_write_q & (ub_row == d_b_index);
+  assign scoreboard_class = rule_read | rule_write | rule_export | uniform_hit_b;
+
   assign issue = arithmetic & !rule_read & !rule_write & !rule_export & !rule_slots & !rule_aged;
-  assign scoreboard_hold = arithmetic & (rule_read | rule_write | rule_export);
-  assign bank_hold = arithmetic & !(rule_read | rule_write | rule_export) & (rule_slots | rule_aged);
+  assign scoreboard_hold = arithmetic & scoreboard_class;
+  assign bank_hold = arithmetic & !scoreboard_class & (rule_slots | rule_aged);
 
   // Dispatch exports and loads
   logic load_write_booked;
