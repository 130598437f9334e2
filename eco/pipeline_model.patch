diff -u a/model/llc_pipeline.m b/model/llc_pipeline.m
--- a/model/llc_pipeline.m
+++ b/model/llc_pipeline.m
@@ -11,6 +11,10 @@
   -- must make the order check fail
   WEAK_REQUEST_ORDER: false;
 
+  -- true lets a dirty victim be bypassed, as release 1.1 did, which must make
+  -- the dirty insert check fail
+  WEAK_DIRTY_BYPASS: false;
+
 type
   set_id: scalarset(2);
   way_id: 0..1;
@@ -66,6 +70,8 @@
     word: repl_word;
     repaired: way_mask;
     command: boolean;
+    full_miss: boolean;
+    inserted: boolean;
     uses_check: boolean;
     uses_bypass: boolean;
     uses_inject: boolean;
@@ -232,6 +238,15 @@
   return update_stage.word;
 end;
 
+function misses_full_set(): boolean;
+var row: tag_row;
+begin
+  row := forwarded_row();
+  return forall w: way_id do
+           row[w].valid & !row[w].bad & row[w].tag != update_stage.op.tag
+         end;
+end;
+
 function update(row: tag_row; word: repl_word;
                 check: boolean; bypass: boolean; inject: boolean): update_result;
 var
@@ -250,6 +265,8 @@
   out.row := row;
   out.word := word;
   out.command := false;
+  out.full_miss := false;
+  out.inserted := false;
   out.uses_check := false;
   out.uses_bypass := false;
   out.uses_inject := false;
@@ -308,10 +325,12 @@
       target := hit_way;
       out.command := op.dirty;
     else
-      if !free then
+      -- only a clean victim can be bypassed
+      out.full_miss := !free;
+      if !free & (!op.dirty | WEAK_DIRTY_BYPASS) then
         out.uses_bypass := true;
       end;
-      if !free & bypass then
+      if out.uses_bypass & bypass then
         out.command := op.dirty;
       else
         if free then
@@ -339,6 +358,7 @@
         out.word[target] := INSERT_VALUE;
         writes_target := true;
         out.command := true;
+        out.inserted := true;
       end;
     end;
   end;
@@ -520,6 +540,7 @@
       expected := update(tag_macro[update_stage.op.set], repl_macro[update_stage.op.set],
                          check, bypass, inject);
       assert out.row = expected.row & out.word = expected.word "stale row written back";
+      assert !(update_stage.op.dirty & out.full_miss & !out.inserted) "dirty victim bypassed";
       tag_macro[update_stage.op.set] := out.row;
       repl_macro[update_stage.op.set] := out.word;
       if out.uses_inject & inject then
@@ -716,5 +737,9 @@
       & !may_command(request_queue[s].op.kind)
       & request_queue[r].op.set != request_queue[s].op.set
     end end;
+cover "dirty victim missing a full set"
+  update_stage.busy & update_stage.op.kind = VICTIM & update_stage.op.dirty & misses_full_set();
+cover "clean victim missing a full set"
+  update_stage.busy & update_stage.op.kind = VICTIM & !update_stage.op.dirty & misses_full_set();
 cover "victim queue full with a request waiting"
   victim_count() = VICTIM_SLOTS & exists r: request_slot do request_queue[r].busy end;
