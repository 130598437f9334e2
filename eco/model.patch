--- a/model/llc_ref.sv
+++ b/model/llc_ref.sv
@@ -4,7 +4,7 @@
   localparam int WAYS = 16;
   localparam int COUNTERS = 12;
 
-  localparam bit [31:0] ID_VALUE = 32'h4C54_0100;
+  localparam bit [31:0] ID_VALUE = 32'h4C54_0102;
   localparam bit [31:0] CONTROL_RESET = 32'h0000_000C;
   localparam bit [31:0] LFSR_RESET = 32'h1D87_2B41;
 
@@ -116,6 +116,7 @@
     int        events [COUNTERS];
     bit        hit;
     bit [1:0]  outcome;
+    bit        bypass_drawn;
     int        failed_ways;
   endclass
 
@@ -349,6 +350,7 @@
         step.events[n] = 0;
       step.command_valid = 1'b0;
       step.command = 24'h0;
+      step.bypass_drawn = 1'b0;
 
       // parity check and hit search
       parity_check = control[3];
@@ -498,7 +500,10 @@
           follower = !static_leader(set) && !bimodal_leader(set);
           draw_mask = 15'((32'h1 << step.exponent) - 1);
           drawn = control[2] && (step.lfsr[14:0] & draw_mask) == 15'h0;
-          if (follower && !any_invalid && drawn) begin
+          step.bypass_drawn = follower && !any_invalid && drawn;
+
+          // a dirty victim is inserted whatever the draw, so only a clean one is bypassed
+          if (step.bypass_drawn && !dirty) begin
             way = 4'h0;
             step.outcome = OUTCOME_BYPASSED;
             step.events[CNT_VIC_BYPASSES] = 1;
@@ -506,12 +511,6 @@
             step.tracker_way = 4'(victim_way);
             step.tracker_armed = 1'b1;
             step.tracker_kept = 1'b1;
-            if (dirty) begin
-              writeback = 1'b1;
-              writeback_line = line;
-              step.command_valid = 1'b1;
-              step.command = {buffer, CMD_BYPASS, 4'h0, set};
-            end
           end else begin
             way = 4'(victim_way);
             step.outcome = OUTCOME_INSERTED;
