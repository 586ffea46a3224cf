diff -ruN a/tb/cgeq_reset_window_tb.sv b/tb/cgeq_reset_window_tb.sv
--- a/tb/cgeq_reset_window_tb.sv
+++ b/tb/cgeq_reset_window_tb.sv
@@ -90,6 +90,7 @@
   event  sampled;
 
   // Case vectors
+  string       case_dir;
   string       case_name;
   logic [67:0] gram_beats [MAX_BEATS];
   logic [67:0] prior_beats [MAX_BEATS];
@@ -171,7 +172,7 @@
     case_name = name;
     gram_running = 1'b0;
     prior_running = 1'b0;
-    path = $sformatf("tests/cases/%s/", name);
+    path = $sformatf("%s/%s/", case_dir, name);
     for (int i = 0; i < 4; i++) begin
       case_counts[i] = '0;
     end
@@ -703,6 +704,10 @@
     second_config = 0;
     phase = "power-up";
 
+    // Read the cases from +case_dir=FOLDER, else from the sources
+    case_dir = "tests/cases";
+    void'($value$plusargs("case_dir=%s", case_dir));
+
     // Choose one pass or offset with +pass=N or +offset=N, else run both windows
     pass_first = 0;
     pass_last = 1;
diff -ruN a/tb/cgeq_tb.sv b/tb/cgeq_tb.sv
--- a/tb/cgeq_tb.sv
+++ b/tb/cgeq_tb.sv
@@ -441,6 +441,16 @@
       report_error($sformatf("packet %s: CAUSE %0d (%s), expected %0d (%s)", label, header[58:57],
                              cause_name(int'(header[58:57])), wanted[58:57], cause_name(int'(wanted[58:57]))));
     end
+
+    // Check MASK and the reserved bits below it
+    if (header[31:24] != wanted[31:24]) begin
+      report_error($sformatf("packet %s: MASK %02h, expected %02h", label, header[31:24], wanted[31:24]));
+    end
+    if (header[23:0] != 24'd0) begin
+      report_error($sformatf("packet %s: reserved header bits 23:0 are %h", label, header[23:0]));
+    end
+
+    // Compare the length and the data beats
     if (packet_length != expect_length[match]) begin
       report_error($sformatf("packet %s: %0d beats, expected %0d", label, packet_length, expect_length[match]));
     end
@@ -484,8 +494,8 @@
     // Record pass progress and timing
     if (header[59]) begin
       check_abort_timing(tag, pass);
-      $display("tb: %s: abort packet checked, slot %0d tag %02h pass %0d, CAUSE %0d (%s)", run_label(), header[56], tag,
-               pass, header[58:57], cause_name(int'(header[58:57])));
+      $display("tb: %s: abort packet checked, slot %0d tag %02h pass %0d, CAUSE %0d (%s), MASK %02h", run_label(),
+               header[56], tag, pass, header[58:57], cause_name(int'(header[58:57])), header[31:24]);
       return;
     end
     pass_end_cycle[tag][pass] = cycle;
@@ -509,8 +519,8 @@
       last_pair_iterations = tag_iterations[tag];
     end
     if (received_by_pass[tag][pass] == expected_by_pass[tag][pass]) begin
-      $display("tb: %s: slot %0d tag %02h pass %0d done, %0d packets checked", run_label(), header[56], tag, pass,
-               packets_checked);
+      $display("tb: %s: slot %0d tag %02h pass %0d done with MASK %02h, %0d packets checked", run_label(), header[56],
+               tag, pass, header[31:24], packets_checked);
     end
   endtask
 
@@ -1106,6 +1116,23 @@
       wait (!restart_pending);
       wait_case();
     end
+
+    // Reset with a mask in each slot, then give each slot the complement of its mask
+    start_case("mask_reset_pre");
+    trigger_type = TYPE_OUT;
+    trigger_beat = 3;
+    trigger_stream = 3;
+    while (!reset_started) begin
+      @(sampled);
+      if (case_done()) begin
+        report_error("mask_reset_pre ended before beat 3 of an output packet moved");
+        finish_run();
+      end
+    end
+    load_case("mask_reset_post");
+    restart_pending = 1'b1;
+    wait (!restart_pending);
+    wait_case();
   endtask
 
   // Run a further case in the same run
@@ -1242,6 +1269,8 @@
   int          drops_ceiling;
   int          next_tag;
   int          tag_slot [256];
+  logic [7:0]  tag_mask [256];
+  logic [7:0]  slot_last_mask [2];
   int          result_count [256][4];
   int          result_end [256][4];
   int          result_header_cycle [256][4][64];
@@ -1307,11 +1336,13 @@
     drops = int'(header[39:32]);
     label = $sformatf("slot %0d tag %02h pass %0d subcarrier %0d%s", header[56], tag, pass, subcarrier,
                       header[59] ? " abort" : "");
-    if (header[63:60] != TYPE_OUT || header[31:0] != 32'd0) begin
+    if (header[63:60] != TYPE_OUT || header[23:0] != 24'd0) begin
       report_error($sformatf("packet %s: header %h is not an output header", label, header));
     end
     if (tag_slot[tag] != int'(header[56])) begin
       report_error($sformatf("unexpected output packet %s, header %h", label, header));
+    end else if (header[31:24] != tag_mask[tag]) begin
+      report_error($sformatf("packet %s: MASK %02h, expected %02h", label, header[31:24], tag_mask[tag]));
     end
     if (drops < directed_last_drops || drops > drops_ceiling) begin
       report_error($sformatf("packet %s: DROPS %0d outside %0d to %0d", label, drops, directed_last_drops,
@@ -1329,8 +1360,9 @@
       if (abort_count[tag] > 1) begin
         report_error($sformatf("abort packet %s came twice", label));
       end
-      $display("tb: %s: abort packet at cycle %0d, slot %0d tag %02h pass %0d, CAUSE %0d (%s), DROPS %0d", test_name,
-               cycle, header[56], tag, pass, header[58:57], cause_name(int'(header[58:57])), drops);
+      $display("tb: %s: abort packet at cycle %0d, slot %0d tag %02h pass %0d, CAUSE %0d (%s), DROPS %0d, MASK %02h",
+               test_name, cycle, header[56], tag, pass, header[58:57], cause_name(int'(header[58:57])), drops,
+               header[31:24]);
       return;
     end
     if (directed_length != 7) begin
@@ -1440,6 +1472,8 @@
       end
     end
     next_tag = 1;
+    slot_last_mask[0] = 8'h3c;
+    slot_last_mask[1] = 8'ha5;
     busy_included = 0;
     busy_excluded = 0;
     reset_sent = 0;
@@ -1491,12 +1525,16 @@
   endtask
 
   // Take a fresh tag for a batch in a slot
+  // Each batch gets the complement of the mask of the slot's batch before it, also across a reset, so that a bit
+  // left from that batch shows in any header.
   function automatic int new_tag(int slot);
     int tag;
 
     tag = next_tag;
     next_tag = next_tag == 255 ? 1 : next_tag + 1;
     tag_slot[tag] = slot;
+    tag_mask[tag] = ~slot_last_mask[slot];
+    slot_last_mask[slot] = tag_mask[tag];
     abort_count[tag] = 0;
     result_drops_low[tag] = -1;
     result_drops_high[tag] = -1;
@@ -1536,11 +1574,11 @@
     return index;
   endfunction
 
-  // Configuration with N0 1/16 and every user active; returns the index of its last beat
+  // Configuration with N0 1/16 and the tag's mask; returns the index of its last beat
   function automatic int add_config(int slot, int tag, int timeout, int rbs, int iterations, int passes, bit gate);
     void'(add_gram({TYPE_CFG, 3'b000, 1'(slot), 56'd0}, 1'b0, 1'b0));
-    return add_gram({8'd0, 8'(timeout), 6'd0, 2'(passes), 1'b0, 3'(rbs), 1'b0, 3'(iterations), 8'hff, 16'h0100, 8'(tag)},
-                    1'b1, gate);
+    return add_gram({8'd0, 8'(timeout), 6'd0, 2'(passes), 1'b0, 3'(rbs), 1'b0, 3'(iterations), tag_mask[tag], 16'h0100,
+                     8'(tag)}, 1'b1, gate);
   endfunction
 
   // Gram packet of the identity matrix, or matched-filter packet of a constant y
@@ -2394,6 +2432,7 @@
         run_next("drops", 1'b0);
         run_next("load_abort", 1'b0);
         run_next("abort_causes", 1'b0);
+        run_next("mask_aborts", 1'b0);
       end
       "limits": begin
         junk_remaining = 300;
@@ -2401,6 +2440,7 @@
         run_free(test_name, 1'b0);
         run_next("gapless", 1'b1);
         run_next("mask_change", 1'b1);
+        run_next("mask_slots", 1'b0);
       end
       "timeout": begin
         abort_timing_check = 1'b1;
