--- a/rtl/valu.sv
+++ b/rtl/valu.sv
@@ -704,6 +704,7 @@
     .export_transfer (export_transfer),
     .scoreboard_hold (scoreboard_hold),
     .bank_hold       (bank_hold),
+    .export_hold     (ex_valid & !ex_ready),
     .request         (request),
     .request_index   (request_index),
     .request_write   (request_write),
--- a/rtl/valu_ahb_slave.sv
+++ b/rtl/valu_ahb_slave.sv
@@ -95,7 +95,7 @@
         end
         4'h4:       phase_error = 1'b0;
         4'h5:       phase_error = !ahb_hwrite;
-        4'h8, 4'h9, 4'ha, 4'hb, 4'hc, 4'hd:
+        4'h8, 4'h9, 4'ha, 4'hb, 4'hc, 4'hd, 4'he:
                     phase_error = ahb_hwrite;
         default:    phase_error = 1'b1;
       endcase
--- a/rtl/valu_counters.sv
+++ b/rtl/valu_counters.sv
@@ -10,6 +10,7 @@
   input  logic        export_transfer,
   input  logic        scoreboard_hold,
   input  logic        bank_hold,
+  input  logic        export_hold,
 
   // Register requests from the fabric side
   input  logic        request,
@@ -27,18 +28,20 @@
   localparam logic [3:0] EXPORTS = 4'ha;
   localparam logic [3:0] CYCLES = 4'hb;
   localparam logic [3:0] SB_HOLD = 4'hc;
+  localparam logic [3:0] EX_HOLD = 4'he;
 
   logic        request_sync;
   logic        count_enable;
   logic        take;
   logic        clear;
-  logic [4:0]  events;
+  logic [5:0]  events;
   logic [31:0] ops;
   logic [31:0] loads;
   logic [31:0] exports;
   logic [31:0] cycles;
   logic [31:0] scoreboard_cycles;
   logic [31:0] bank_cycles;
+  logic [31:0] export_hold_cycles;
 
   valu_sync u_request_sync (
     .clk      (clk),
@@ -71,6 +74,7 @@
         EXPORTS:   response <= exports;
         CYCLES:    response <= cycles;
         SB_HOLD:   response <= scoreboard_cycles;
+        EX_HOLD:   response <= export_hold_cycles;
         default:   response <= bank_cycles;
       endcase
     end
@@ -79,9 +83,9 @@
   // Register the events, which arrive late in the cycle
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      events <= 5'd0;
+      events <= 6'd0;
     end else begin
-      events <= {5{count_enable}} & {bank_hold, scoreboard_hold, export_transfer, load_accept, op_accept};
+      events <= {6{count_enable}} & {export_hold, bank_hold, scoreboard_hold, export_transfer, load_accept, op_accept};
     end
   end
 
@@ -94,6 +98,7 @@
       cycles <= 32'd0;
       scoreboard_cycles <= 32'd0;
       bank_cycles <= 32'd0;
+      export_hold_cycles <= 32'd0;
     end else begin
       ops <= ops + {31'd0, events[0]};
       loads <= loads + {31'd0, events[1]};
@@ -101,6 +106,7 @@
       cycles <= cycles + {31'd0, count_enable};
       scoreboard_cycles <= scoreboard_cycles + {31'd0, events[3]};
       bank_cycles <= bank_cycles + {31'd0, events[4]};
+      export_hold_cycles <= export_hold_cycles + {31'd0, events[5]};
     end
   end
 
