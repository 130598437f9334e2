diff -ru a/rtl/llc_bank.v b/rtl/llc_bank.v
--- a/rtl/llc_bank.v
+++ b/rtl/llc_bank.v
@@ -138,6 +138,7 @@
   wire [2:0]   new_state;
   wire [31:0]  target_entry;
   wire         evict_dirty;
+  wire         bypass_allowed;
   reg  [26:0]  evict_tag;
   wire [2:0]   command;
   integer      k;
@@ -249,6 +250,9 @@
     end
   endgenerate
 
+  // a dirty victim is always inserted, so only clean victims are bypassed
+  assign bypass_allowed = bypass_ok & ~u_dirty_q;
+
   llc_repl_update u_repl_update (
     .macro_values      (read_word[31:0]),
     .macro_first_max   (macro_first_max),
@@ -269,7 +273,7 @@
     .victim            (u_victim_q),
     .op_class          (u_class_q),
     .tag_low           (u_tag_q[15:0]),
-    .bypass_ok         (bypass_ok),
+    .bypass_ok         (bypass_allowed),
     .insert_value      (insert_value),
     .values            (values),
     .tracker           (tracker),
@@ -323,7 +327,7 @@
 
   assign command = u_victim_q ? (hit ? (u_dirty_q ? 3'd2 : 3'd0) :
                                  insert ? (evict_dirty ? 3'd3 : 3'd2) :
-                                 (u_dirty_q ? 3'd4 : 3'd0)) :
+                                 3'd0) :
                    (hit & demand) ? 3'd1 :
                    (hit & (u_class_q == 3'd2) & hit_state[1]) ? 3'd5 :
                    3'd0;
@@ -348,7 +352,7 @@
     result_parity <= |new_fail;
     result_fail_count <= count_ones(new_fail);
     result_outcome <= {bypass, insert};
-    result_writeback <= evict_dirty | (bypass & u_dirty_q);
+    result_writeback <= evict_dirty;
     result_tag <= evict_tag;
     result_command <= command;
     result_effective <= effective;
diff -ru a/rtl/llc_cfg.v b/rtl/llc_cfg.v
--- a/rtl/llc_cfg.v
+++ b/rtl/llc_cfg.v
@@ -182,7 +182,7 @@
   always @(*) begin
     read_known = 1'b1;
     case (cfg_araddr)
-      12'h000: read_value = 32'h4C54_0100;
+      12'h000: read_value = 32'h4C54_0102;
       12'h004: read_value = {28'd0, control_q};
       12'h008: read_value = {31'd0, init_done};
       12'h010: read_value = {22'd0, selector};
