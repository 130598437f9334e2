--- a/tb/llc_tag_tb.sv
+++ b/tb/llc_tag_tb.sv
@@ -219,7 +219,7 @@
   longint          commands_taken = 0;
   longint          ops_dropped = 0;
   longint          dirty_evictions = 0;
-  longint          dirty_bypasses = 0;
+  longint          dirty_draws = 0;
   longint          bypass_outcomes = 0;
   longint          back_to_back_same_set = 0;
   longint          victim_responses = 0;
@@ -246,6 +246,7 @@
   bit              result_control_new [int];
   bit [3:0]        result_control [int];
   longint          result_command_first [int];
+  bit [23:0]       result_command [int];
 
   // control as seen by ops, and as read back
   bit [3:0]        control_value = CONTROL_RESET[3:0];
@@ -444,6 +445,7 @@
           fail($sformatf("%s\n      seen     %s\n      expected %s", describe_op(op), describe_command(seen.command),
                          describe_command(step.command)));
         result_command_first[op.label] = seen.first_seen;
+        result_command[op.label] = seen.command;
       end else begin
         command_expect_t wanted;
         wanted.command = step.command;
@@ -458,9 +460,11 @@
         dirty_evictions++;
       if (data[2:1] == OUTCOME_BYPASSED) begin
         bypass_outcomes++;
-        if (data[3])
-          dirty_bypasses++;
+        if (op.data[37])
+          fail($sformatf("dirty victim bypassed: %s", describe_response(data)));
       end
+      if (op.data[37] && step.bypass_drawn)
+        dirty_draws++;
     end
 
     result_response[op.label] = data;
@@ -481,12 +485,15 @@
   endfunction
 
   function automatic void take_command(bit [23:0] data, longint first);
+    if (data[16:14] == CMD_BYPASS)
+      fail($sformatf("%s sent", describe_command(data)));
     if (commands_expected.size() > 0) begin
       command_expect_t wanted;
       wanted = commands_expected.pop_front();
       if (wanted.command != data)
         fail($sformatf("command seen %s, expected %s", describe_command(data), describe_command(wanted.command)));
       result_command_first[wanted.label] = first;
+      result_command[wanted.label] = data;
     end else if (outstanding.size() == 0) begin
       fail($sformatf("%s with no op outstanding", describe_command(data)));
     end else begin
@@ -1678,7 +1685,9 @@
       line = model.line_in_way(set, 5);
       case (kind)
         0: first = offer_victim(make_line(set, 1990), 1'b1, 1'b0, 0, OUTCOME_INSERTED, -1, 1);
-        1: first = offer_victim(make_line(set, 1990), 1'b1, 1'b0, 0, OUTCOME_BYPASSED, 0, 1);
+        // a dirty victim that draws a bypass is inserted, so the memory write that holds the lookup is its
+        // EVICT_FILL
+        1: first = offer_victim(make_line(set, 1990), 1'b1, 1'b0, 0, OUTCOME_INSERTED, -1, 1);
         2: first = offer_request(OP_CLEAN_INVALID, line, 0, 1, 5, 3);
         3: first = offer_request(OP_RD_SHARED, line, 0, 1, 5, 3);
         default: first = offer_victim(line, 1'b1, 1'b0, 0, OUTCOME_UPDATED, 5);
@@ -2120,9 +2129,8 @@
     write_register(ADDR_COUNTERS + 4 * CNT_BYPASS_EFFECTIVE, 0);
     write_register(ADDR_COUNTERS + 4 * CNT_BYPASS_INEFFECTIVE, 0);
 
-    bypass_once(set, 600, 1'b1, way);
-    if (response_of(label_count - 1)[45:9] != make_line(set, 600))
-      fail("dirty bypass does not carry its own address");
+    // only a clean victim can be bypassed and arm the tracker
+    bypass_once(set, 600, 1'b0, way);
     expect_register(ADDR_EXPONENT, 6, "exponent after a bypass");
     demand(OP_RD_SHARED, set, model.line_in_way(set, way), forward, 1, way);
     expect_register(ADDR_EXPONENT, 5, "effective bypass");
@@ -2133,7 +2141,7 @@
     expect_register(ADDR_EXPONENT, 6, "ineffective bypass");
     expect_register(ADDR_COUNTERS + 4 * CNT_BYPASS_INEFFECTIVE, 1, "ineffective bypass count");
 
-    bypass_once(set, 602, 1'b1, way);
+    bypass_once(set, 602, 1'b0, way);
     demand(OP_RD_UNIQUE, set, make_line(set, 602 + (1 << 20)), forward, 0);
     expect_register(ADDR_EXPONENT, 7, "ineffective bypass on the partial tag");
     demand(OP_RD_SHARED, set, make_line(set, 602), forward, 0);
@@ -2233,8 +2241,9 @@
     // a set with an invalid way never bypasses
     write_register(ADDR_LFSR, 32'h0);
     expect_register(ADDR_LFSR, 32'h1, "LFSR write of zero");
+    // clean, since a dirty victim is inserted whatever the draw
     write_register(ADDR_LFSR, 32'h5678_0000);
-    void'(offer_victim(make_line(set, 607), 1'b1, 1'b0, 0, OUTCOME_INSERTED, way, 0));
+    void'(offer_victim(make_line(set, 607), 1'b0, 1'b0, 0, OUTCOME_INSERTED, way, 0));
     settle();
 
     // an insert into the competitor way clears kept
@@ -2281,8 +2290,9 @@
     write_register(ADDR_LFSR, 32'hFFFF_0020);
     void'(offer_victim(make_line(set, 615), 1'b0, 1'b0, 0, OUTCOME_INSERTED));
     settle();
+    // clean, since a dirty victim is inserted whatever the draw
     write_register(ADDR_LFSR, 32'hFFFF_0040);
-    void'(offer_victim(make_line(set, 616), 1'b1, 1'b0, 0, OUTCOME_BYPASSED, 0, 1));
+    void'(offer_victim(make_line(set, 616), 1'b0, 1'b0, 0, OUTCOME_BYPASSED, 0, 0));
     settle();
 
     // enable bit, leaders
@@ -2326,6 +2336,113 @@
     $display("FIGURE bypasses %0d", bypass_outcomes);
   endtask
 
+  // the data-array command of an inserted victim, against its response
+  function automatic void check_insert_command(int label, bit [9:0] set, bit [6:0] buffer);
+    bit [63:0] response;
+    bit [23:0] command;
+    response = response_of(label);
+    if (!result_command.exists(label)) begin
+      fail($sformatf("inserted victim sent no command: %s", describe_response(response)));
+      return;
+    end
+    command = result_command[label];
+    if (command != {buffer, response[3] ? CMD_EVICT_FILL : CMD_FILL, response[7:4], set})
+      fail($sformatf("inserted victim sent %s: %s", describe_command(command), describe_response(response)));
+  endfunction
+
+  // dirty and clean victims missing in full follower sets while the draw often bypasses
+  task automatic test_dirty_victims();
+    bit [9:0]  sets [4];
+    bit [31:0] lfsr;
+    int        labels [$];
+    bit [6:0]  buffers [$];
+    bit        dirty [$];
+    bit        drawn [$];
+    int        inserts;
+    int        bypasses;
+    int        writebacks;
+    int        dirty_fills;
+    int        dirty_evict_fills;
+
+    expect_register(ADDR_ID, 32'h4C54_0102, "ID of release 1.2");
+    write_register(ADDR_CONTROL, 32'hC);
+    write_register(ADDR_EXPONENT, 1);
+    for (int bank = 0; bank < 4; bank++) begin
+      sets[bank] = empty_follower(bank, 20);
+      fill_set(sets[bank], 2500, 16, 2);
+    end
+    lfsr = 32'h6A09_E667;
+    write_register(ADDR_LFSR, lfsr);
+    write_register(ADDR_COUNTERS + 4 * CNT_VIC_INSERTS, 0);
+    write_register(ADDR_COUNTERS + 4 * CNT_VIC_BYPASSES, 0);
+    write_register(ADDR_COUNTERS + 4 * CNT_WRITEBACKS, 0);
+    write_register(ADDR_COUNTERS + 4 * CNT_BYPASS_INEFFECTIVE, 0);
+
+    // the first 48 one at a time, the rest back to back, and with e at 1 the draw bypasses when LFSR bit 0 is 0
+    for (int i = 0; i < 160; i++) begin
+      bit [9:0] set;
+      bit       bypass;
+      item_t    item;
+      set = sets[i % 4];
+      dirty.push_back($urandom_range(1) == 1);
+      drawn.push_back(lfsr[0] == 1'b0);
+      bypass = drawn[i] && !dirty[i];
+      item = victim_item(make_line(set, 2600 + i), dirty[i], $urandom_range(3) == 0, 0,
+                         bypass ? OUTCOME_BYPASSED : OUTCOME_INSERTED, bypass ? 0 : -1, bypass ? 0 : -1, -1);
+      vic_items.push_back(item);
+      labels.push_back(item.label);
+      buffers.push_back(item.data[45:39]);
+      lfsr = lfsr_advance(lfsr);
+      if (i < 48) begin
+        settle();
+
+        // a miss on the partial tag would count as ineffective had the dirty victim armed the tracker
+        if (dirty[i] && drawn[i])
+          void'(offer_request(OP_RD_SHARED, make_line(set, 2600 + i + (1 << 16)), 0, 0));
+      end
+    end
+    settle();
+
+    inserts = 0;
+    bypasses = 0;
+    writebacks = 0;
+    dirty_fills = 0;
+    dirty_evict_fills = 0;
+    foreach (labels[i]) begin
+      bit [63:0] response;
+      response = response_of(labels[i]);
+      if (response[2:1] == OUTCOME_BYPASSED) begin
+        bypasses++;
+        if (result_command.exists(labels[i]))
+          fail($sformatf("clean bypass sent %s", describe_command(result_command[labels[i]])));
+      end else begin
+        inserts++;
+        check_insert_command(labels[i], sets[i % 4], buffers[i]);
+      end
+      writebacks += response[3];
+      if (dirty[i] && drawn[i]) begin
+        if (response[3])
+          dirty_evict_fills++;
+        else
+          dirty_fills++;
+      end
+    end
+    $display("FIGURE dirty_victims_filled_on_drawn_bypass %0d", dirty_fills);
+    $display("FIGURE dirty_victims_evict_filled_on_drawn_bypass %0d", dirty_evict_fills);
+    $display("FIGURE clean_victims_bypassed %0d", bypasses);
+    if (dirty_fills < 4 || dirty_evict_fills < 4 || bypasses < 8)
+      fail($sformatf("bench: too few cases (FILL %0d, EVICT_FILL %0d, clean bypasses %0d)", dirty_fills,
+                     dirty_evict_fills, bypasses));
+
+    expect_register(ADDR_COUNTERS + 4 * CNT_VIC_INSERTS, inserts, "VIC_INSERTS");
+    expect_register(ADDR_COUNTERS + 4 * CNT_VIC_BYPASSES, bypasses, "VIC_BYPASSES");
+    expect_register(ADDR_COUNTERS + 4 * CNT_WRITEBACKS, writebacks, "WRITEBACKS");
+    expect_register(ADDR_LFSR, lfsr, "LFSR after one step for every victim that missed");
+    expect_register(ADDR_EXPONENT, 1, "exponent after dirty victims on a drawn bypass");
+    expect_register(ADDR_COUNTERS + 4 * CNT_BYPASS_INEFFECTIVE, 0, "no tracker armed by a dirty victim");
+    write_register(ADDR_EXPONENT, 6);
+  endtask
+
   // toggles CONTROL.parity between two back-to-back ops of one set, over a range of offsets
   task automatic parity_sweep(bit victim_second, int first_set, output bit covered);
     longint latency;
@@ -2548,10 +2665,12 @@
     dac_mode = 0;
     settle();
     $display("FIGURE dirty_evictions %0d", dirty_evictions);
-    $display("FIGURE dirty_bypasses %0d", dirty_bypasses);
-    if (dirty_evictions < 10 || dirty_bypasses < 5)
-      fail($sformatf("too few dirty evictions (%0d) or dirty bypasses (%0d) under backpressure", dirty_evictions,
-                     dirty_bypasses));
+    $display("FIGURE dirty_draws %0d", dirty_draws);
+    $display("FIGURE bypasses %0d", bypass_outcomes);
+    // dirty victims are never bypassed, so the floor of five is on dirty victims inserted against a drawn bypass
+    if (dirty_evictions < 10 || dirty_draws < 5)
+      fail($sformatf("too few dirty evictions (%0d) or dirty victims on a drawn bypass (%0d) under backpressure",
+                     dirty_evictions, dirty_draws));
     if (requests_accepted + victims_accepted != responses_taken + ops_dropped)
       fail($sformatf("%0d ops accepted, %0d answered", requests_accepted + victims_accepted, responses_taken));
 
@@ -2785,8 +2904,9 @@
 
   // one op of every counted kind, in a full follower set of dirty lines
   task automatic counter_events(bit [9:0] set, int round);
+    // the bypass is clean, since a dirty victim is never bypassed
     write_register(ADDR_LFSR, 32'h1234_0000);
-    void'(offer_victim(make_line(set, 3000 + round), 1'b1, 1'b0, 0, OUTCOME_BYPASSED, 0, 1));
+    void'(offer_victim(make_line(set, 3000 + round), 1'b0, 1'b0, 0, OUTCOME_BYPASSED, 0, 0));
     settle();
     void'(offer_request(OP_RD_SHARED, make_line(set, 3000 + round), 0, 0));
     write_register(ADDR_LFSR, 32'h1234_0000);
@@ -2815,7 +2935,7 @@
     bit [11:0] unmapped [14] = '{12'h00C, 12'h020, 12'h0FC, 12'h130, 12'h200, 12'hFFC, 12'h005, 12'h006, 12'h007,
                                  12'h011, 12'h016, 12'h01B, 12'h101, 12'h12E};
 
-    expect_register(ADDR_ID, ID_VALUE, "ID");
+    expect_register(ADDR_ID, 32'h4C54_0102, "ID");
     expect_register(ADDR_CONTROL, 32'hC, "CONTROL reset value");
     expect_register(ADDR_STATUS, 1, "STATUS");
     expect_register(ADDR_SELECTOR, 512, "SELECTOR reset value");
@@ -3118,6 +3238,7 @@
 
   initial begin : run_bypass
     wait (test_number == 6);
+    test_dirty_victims();
     test_bypass();
     test_done = 1'b1;
   end
