diff -ruN a/tb/cgeq_tb.sv b/tb/cgeq_tb.sv
--- a/tb/cgeq_tb.sv
+++ b/tb/cgeq_tb.sv
@@ -59,6 +59,8 @@
   string test_name;
   string case_name;
   string start_case_name;
+  string case_dir;
+  string next_test;
   int    seed;
   real   period_ns;
   int    errors;
@@ -225,7 +227,7 @@
     case_name = name;
     gram_running = 1'b0;
     prior_running = 1'b0;
-    path = $sformatf("tests/cases/%s/", name);
+    path = $sformatf("%s/%s/", case_dir, name);
     for (int i = 0; i < 4; i++) begin
       case_counts[i] = '0;
     end
@@ -430,6 +432,15 @@
     if ((header & ~DROPS_MASK) != (wanted & ~DROPS_MASK)) begin
       report_error($sformatf("packet %s: header %h, expected %h", label, header, wanted));
     end
+
+    // Check CAUSE, which only an abort packet carries
+    if (!header[59] && header[58:57] != 2'd0) begin
+      report_error($sformatf("packet %s: CAUSE %0d in a result packet", label, header[58:57]));
+    end
+    if (header[59] && header[58:57] != wanted[58:57]) begin
+      report_error($sformatf("packet %s: CAUSE %0d (%s), expected %0d (%s)", label, header[58:57],
+                             cause_name(int'(header[58:57])), wanted[58:57], cause_name(int'(wanted[58:57]))));
+    end
     if (packet_length != expect_length[match]) begin
       report_error($sformatf("packet %s: %0d beats, expected %0d", label, packet_length, expect_length[match]));
     end
@@ -473,7 +484,8 @@
     // Record pass progress and timing
     if (header[59]) begin
       check_abort_timing(tag, pass);
-      $display("tb: %s: abort packet checked, slot %0d tag %02h pass %0d", run_label(), header[56], tag, pass);
+      $display("tb: %s: abort packet checked, slot %0d tag %02h pass %0d, CAUSE %0d (%s)", run_label(), header[56], tag,
+               pass, header[58:57], cause_name(int'(header[58:57])));
       return;
     end
     pass_end_cycle[tag][pass] = cycle;
@@ -598,6 +610,11 @@
         end
       end
 
+      // Follow the directed tests
+      if (directed_active) begin
+        follow_directed();
+      end
+
       // Watchdogs
       if (cycle > MAX_CYCLES) begin
         report_error($sformatf("watchdog: run exceeded %0d cycles", MAX_CYCLES));
@@ -1199,6 +1216,1078 @@
     wait_case();
   endtask
 
+  // Abort tests with directed traffic
+  // These tests build their own packets and time single beats against the abort rules. They check headers only,
+  // because the data of every result is checked bit for bit in the runs that the model drives.
+  localparam int KIND_WELL = 0;
+  localparam int KIND_HEADER = 1;
+  localparam int KIND_LONG = 2;
+  localparam int KIND_BEYOND_RBS = 3;
+  localparam int KIND_HEADER_RACE = 4;
+  localparam int KIND_TIMEOUT = 5;
+  localparam int STATE_LOAD = 0;
+  localparam int STATE_WAIT = 1;
+  localparam int HOLD_NONE = 0;
+  localparam int HOLD_PORT = 1;
+  localparam int HOLD_BUFFER = 2;
+  localparam int TIMEOUT_CYCLES = 1024;
+
+  // Directed monitor
+  bit          directed_active;
+  logic [63:0] directed_beats [8];
+  int          directed_length;
+  int          directed_header_cycle;
+  int          directed_last_drops;
+  int          drops_total;
+  int          drops_ceiling;
+  int          next_tag;
+  int          tag_slot [256];
+  int          result_count [256][4];
+  int          result_end [256][4];
+  int          result_header_cycle [256][4][64];
+  int          result_drops_low [256];
+  int          result_drops_high [256];
+  int          abort_count [256];
+  logic [63:0] abort_header [256];
+  int          abort_cycle [256];
+  bit          pulse_low;
+  int          pulse_first;
+  int          pulse_last;
+
+  // Stream builders
+  int          gram_build_offset;
+  int          prior_build_offset;
+
+  // Figures of the sweeps
+  int          busy_included;
+  int          busy_excluded;
+  int          reset_sent;
+  int          reset_lost;
+
+  function automatic string cause_name(int cause);
+    case (cause)
+      0: return "load timeout";
+      1: return "malformed load";
+      2: return "priors timeout";
+      default: return "malformed priors";
+    endcase
+  endfunction
+
+  function automatic string kind_name(int kind);
+    case (kind)
+      KIND_WELL: return "well-formed";
+      KIND_HEADER: return "header-only";
+      KIND_LONG: return "one beat long";
+      KIND_BEYOND_RBS: return "RB at RBS";
+      KIND_HEADER_RACE: return "well-formed, header timed";
+      default: return "timeout";
+    endcase
+  endfunction
+
+  function automatic string offset_name(int offset);
+    if (offset == 0) begin
+      return "X";
+    end
+    return offset < 0 ? $sformatf("X - %0d", -offset) : $sformatf("X + %0d", offset);
+  endfunction
+
+  // Collect and check output packets of the directed tests
+  task automatic check_directed_packet();
+    logic [63:0] header;
+    int tag;
+    int pass;
+    int subcarrier;
+    int drops;
+    string label;
+
+    header = directed_beats[0];
+    tag = int'(header[55:48]);
+    pass = int'(header[47:46]);
+    subcarrier = int'(header[45:40]);
+    drops = int'(header[39:32]);
+    label = $sformatf("slot %0d tag %02h pass %0d subcarrier %0d%s", header[56], tag, pass, subcarrier,
+                      header[59] ? " abort" : "");
+    if (header[63:60] != TYPE_OUT || header[31:0] != 32'd0) begin
+      report_error($sformatf("packet %s: header %h is not an output header", label, header));
+    end
+    if (tag_slot[tag] != int'(header[56])) begin
+      report_error($sformatf("unexpected output packet %s, header %h", label, header));
+    end
+    if (drops < directed_last_drops || drops > drops_ceiling) begin
+      report_error($sformatf("packet %s: DROPS %0d outside %0d to %0d", label, drops, directed_last_drops,
+                             drops_ceiling));
+    end
+    directed_last_drops = drops;
+
+    if (header[59]) begin
+      if (directed_length != 1 || subcarrier != 0) begin
+        report_error($sformatf("abort packet %s: %0d beats, subcarrier %0d", label, directed_length, subcarrier));
+      end
+      abort_count[tag]++;
+      abort_header[tag] = header;
+      abort_cycle[tag] = cycle;
+      if (abort_count[tag] > 1) begin
+        report_error($sformatf("abort packet %s came twice", label));
+      end
+      $display("tb: %s: abort packet at cycle %0d, slot %0d tag %02h pass %0d, CAUSE %0d (%s), DROPS %0d", test_name,
+               cycle, header[56], tag, pass, header[58:57], cause_name(int'(header[58:57])), drops);
+      return;
+    end
+    if (directed_length != 7) begin
+      report_error($sformatf("packet %s: %0d beats", label, directed_length));
+    end
+    if (header[58:57] != 2'd0) begin
+      report_error($sformatf("packet %s: CAUSE %0d in a result packet", label, header[58:57]));
+    end
+    if (subcarrier != result_count[tag][pass]) begin
+      report_error($sformatf("packet %s arrived after %0d packets of its pass", label, result_count[tag][pass]));
+    end
+    if (abort_count[tag] != 0) begin
+      report_error($sformatf("packet %s arrived after the abort packet of its batch", label));
+    end
+    result_header_cycle[tag][pass][subcarrier] = directed_header_cycle;
+    result_count[tag][pass]++;
+    result_end[tag][pass] = cycle;
+    if (result_drops_low[tag] < 0) begin
+      result_drops_low[tag] = drops;
+    end
+    result_drops_high[tag] = drops;
+  endtask
+
+  // Follow the ports at each rising edge, from the main monitor so that the cycle count is current
+  task automatic follow_directed();
+
+    // Number the cycles of the reset pulse
+    if (!rst_n) begin
+      if (!pulse_low) begin
+        pulse_first = cycle;
+      end
+      pulse_low = 1'b1;
+      pulse_last = cycle;
+      if (cycle - pulse_first >= 3 && dmap_tvalid) begin
+        report_error($sformatf("dmap_tvalid high in cycle %0d of the reset pulse", cycle - pulse_first + 1));
+      end
+      if (cycle - pulse_first >= 4 && dmap_tlast) begin
+        report_error($sformatf("dmap_tlast high in cycle %0d of the reset pulse", cycle - pulse_first + 1));
+      end
+    end else begin
+      pulse_low = 1'b0;
+    end
+
+    // Check that the input ports stay closed from cycle 4 of the pulse to cycle 3 after it
+    if (pulse_first >= 0 && ((!rst_n && cycle - pulse_first >= 3) || (rst_n && cycle - pulse_last <= 3))
+        && (gram_tready || prior_tready)) begin
+      report_error($sformatf("gram_tready %b prior_tready %b %0d cycles after the reset pulse began", gram_tready,
+                             prior_tready, cycle - pulse_first + 1));
+    end
+
+    // Drop an output packet that a reset cut
+    if (rst_n && cycle == pulse_last + 1 && directed_length != 0) begin
+      $display("tb: %s: output packet with header %h cut by the reset after %0d beats", test_name,
+               directed_beats[0], directed_length);
+      directed_length = 0;
+    end
+
+    // Check for unknown output bits
+    if ($isunknown({gram_tready, prior_tready, dmap_tvalid, dmap_tlast}) || (dmap_tvalid && $isunknown(dmap_tdata))) begin
+      report_error($sformatf("unknown output bit: gram_tready %b prior_tready %b dmap_tvalid %b dmap_tlast %b",
+                             gram_tready, prior_tready, dmap_tvalid, dmap_tlast));
+    end
+
+    // Collect output beats
+    if (dmap_tvalid && dmap_tready) begin
+      if (directed_length == 0) begin
+        directed_header_cycle = cycle;
+      end
+      directed_beats[directed_length] = dmap_tdata;
+      directed_length++;
+      if (dmap_tlast) begin
+        check_directed_packet();
+        directed_length = 0;
+      end else if (directed_length >= 7) begin
+        report_error($sformatf("output packet with header %h has no tlast by beat 7", directed_beats[0]));
+        directed_length = 0;
+      end
+    end
+  endtask
+
+  // Start a directed test from a reset
+  task automatic start_directed();
+    case_name = test_name;
+    abort_timing_check = 1'b0;
+    prior_cut_beats = 0;
+    hold_round_beats = 1'b0;
+    pair_spacing_check = 1'b0;
+    window_armed = 1'b0;
+    scramble_reserved = 1'b0;
+    gram_gap_percent = 0;
+    prior_gap_percent = 0;
+    dmap_stall_percent = 0;
+    gram_pause_index = -1;
+    reset_requested = 1'b1;
+    wait (reset_started);
+    wait (!reset_started);
+    for (int t = 0; t < 256; t++) begin
+      tag_slot[t] = -1;
+      abort_count[t] = 0;
+      result_drops_low[t] = -1;
+      result_drops_high[t] = -1;
+      for (int p = 0; p < 4; p++) begin
+        result_count[t][p] = 0;
+        result_end[t][p] = -1;
+        listed_by_pass[t][p] = 0;
+        expected_by_pass[t][p] = 0;
+      end
+    end
+    next_tag = 1;
+    busy_included = 0;
+    busy_excluded = 0;
+    reset_sent = 0;
+    reset_lost = 0;
+    pulse_low = 1'b0;
+    pulse_first = -1;
+    pulse_last = -1;
+    directed_length = 0;
+    directed_active = 1'b1;
+    restart_directed();
+    wait_cycles(4);
+  endtask
+
+  // Empty the streams and the drop tally, after a reset
+  task automatic restart_directed();
+    gram_count = 0;
+    gram_next = 0;
+    prior_count = 0;
+    prior_next = 0;
+    gram_build_offset = 0;
+    prior_build_offset = 0;
+    gram_running = 1'b1;
+    prior_running = 1'b1;
+    prior_paused = 1'b0;
+    drops_total = 0;
+    drops_ceiling = 0;
+    directed_last_drops = 0;
+  endtask
+
+  // Wait until both drivers are idle, then reuse the stream arrays from the start
+  task automatic clear_streams();
+    int deadline;
+
+    deadline = cycle + 4000;
+    while ((gram_next < gram_count || prior_next < prior_count || gram_tvalid || prior_tvalid) && cycle < deadline) begin
+      @(sampled);
+    end
+    if (cycle >= deadline) begin
+      report_error($sformatf("streams still busy at gram beat %0d of %0d and prior beat %0d of %0d", gram_next,
+                             gram_count, prior_next, prior_count));
+      finish_run();
+    end
+    gram_count = 0;
+    gram_next = 0;
+    prior_count = 0;
+    prior_next = 0;
+    gram_build_offset = 0;
+    prior_build_offset = 0;
+  endtask
+
+  // Take a fresh tag for a batch in a slot
+  function automatic int new_tag(int slot);
+    int tag;
+
+    tag = next_tag;
+    next_tag = next_tag == 255 ? 1 : next_tag + 1;
+    tag_slot[tag] = slot;
+    abort_count[tag] = 0;
+    result_drops_low[tag] = -1;
+    result_drops_high[tag] = -1;
+    for (int p = 0; p < 4; p++) begin
+      result_count[tag][p] = 0;
+      result_end[tag][p] = -1;
+    end
+    return tag;
+  endfunction
+
+  // Append beats to the streams, each with its gate
+  function automatic int add_gram(logic [63:0] word, bit last, bit gate);
+    int index;
+
+    index = gram_count;
+    gram_beats[index] = {3'b000, last, word};
+    gram_offset[index] = gram_build_offset;
+    gram_type[index] = gram_build_offset == 0 ? word[63:60] : gram_type[index - 1];
+    gram_gate[index] = gate;
+    gram_moved_at[index] = -1;
+    gram_build_offset = last ? 0 : gram_build_offset + 1;
+    gram_count++;
+    return index;
+  endfunction
+
+  function automatic int add_prior(logic [63:0] word, bit last, bit gate);
+    int index;
+
+    index = prior_count;
+    prior_beats[index] = {3'b000, last, word};
+    prior_offset[index] = prior_build_offset;
+    prior_gate[index] = gate;
+    prior_cut[index] = 1'b0;
+    prior_moved_at[index] = -1;
+    prior_build_offset = last ? 0 : prior_build_offset + 1;
+    prior_count++;
+    return index;
+  endfunction
+
+  // Configuration with N0 1/16 and every user active; returns the index of its last beat
+  function automatic int add_config(int slot, int tag, int timeout, int rbs, int iterations, int passes, bit gate);
+    void'(add_gram({TYPE_CFG, 3'b000, 1'(slot), 56'd0}, 1'b0, 1'b0));
+    return add_gram({8'd0, 8'(timeout), 6'd0, 2'(passes), 1'b0, 3'(rbs), 1'b0, 3'(iterations), 8'hff, 16'h0100, 8'(tag)},
+                    1'b1, gate);
+  endfunction
+
+  // Gram packet of the identity matrix, or matched-filter packet of a constant y
+  function automatic logic [63:0] load_word(logic [3:0] packet_type, int beat);
+    int row;
+
+    if (packet_type == TYPE_MF) begin
+      return 64'h0000_0100_0000_0100;
+    end
+    row = (beat % 32) / 4;
+    if (row / 2 != beat % 4) begin
+      return 64'd0;
+    end
+    return row % 2 == 0 ? 64'h0000_0000_0000_1000 : 64'h0000_1000_0000_0000;
+  endfunction
+
+  // Load packet of the given number of data beats, with the gate on its last beat; returns the index of that beat
+  function automatic int add_load_packet(logic [3:0] packet_type, int slot, int rb, int beats, bit gate);
+    int index;
+
+    index = add_gram({packet_type, 3'b000, 1'(slot), 6'd0, 2'(rb), 48'd0}, beats == 0, beats == 0 && gate);
+    for (int b = 0; b < beats; b++) begin
+      index = add_gram(load_word(packet_type, b), b == beats - 1, b == beats - 1 && gate);
+    end
+    return index;
+  endfunction
+
+  // Whole load of a batch with RBS resource blocks, Gram packets last
+  function automatic int add_load(int slot, int rbs);
+    int index;
+
+    for (int rb = 0; rb < rbs; rb++) begin
+      index = add_load_packet(TYPE_MF, slot, rb, 48, 1'b0);
+    end
+    for (int rb = 0; rb < rbs; rb++) begin
+      index = add_load_packet(TYPE_GRAM, slot, rb, 32, 1'b0);
+    end
+    return index;
+  endfunction
+
+  // Prior packet with no information (m = 0, v = 1.0), gated at its header and at its last beat as asked
+  function automatic int add_prior_packet(int tag, int pass, int beats, bit gate_header, bit gate_last);
+    int index;
+
+    index = add_prior({TYPE_PRIOR, 4'd0, 8'(tag), 2'(pass), 46'd0}, beats == 0, gate_header || (beats == 0 && gate_last));
+    for (int b = 0; b < beats; b++) begin
+      index = add_prior(b % 3 == 2 ? 64'h8080_8080_8080_8080 : 64'd0, b == beats - 1, b == beats - 1 && gate_last);
+    end
+    return index;
+  endfunction
+
+  // Wait for a cycle, or fail when it has passed
+  task automatic wait_until(int target, string what);
+    if (cycle >= target) begin
+      report_error($sformatf("%s: cycle %0d has passed", what, target));
+      return;
+    end
+    while (cycle < target) begin
+      @(sampled);
+    end
+  endtask
+
+  // Open a gate, which lets the driver offer the beat at the next falling edge, so that it is taken at the next
+  // rising edge
+  task automatic open_gate(bit prior_stream, int index);
+    if (prior_stream) begin
+      if (prior_next != index || prior_tvalid) begin
+        report_error($sformatf("prior stream at beat %0d, not at gated beat %0d", prior_next, index));
+      end
+      prior_gate[index] = 1'b0;
+    end else begin
+      if (gram_next != index || gram_tvalid) begin
+        report_error($sformatf("gram stream at beat %0d, not at gated beat %0d", gram_next, index));
+      end
+      gram_gate[index] = 1'b0;
+    end
+  endtask
+
+  // Wait until a stream stands at its gated beat
+  task automatic reach_gate(bit prior_stream, int index);
+    int deadline;
+
+    deadline = cycle + 2000;
+    while ((prior_stream ? (prior_next != index || prior_tvalid) : (gram_next != index || gram_tvalid))
+           && cycle < deadline) begin
+      @(sampled);
+    end
+  endtask
+
+  task automatic send_at(bit prior_stream, int index, int target, string what);
+    reach_gate(prior_stream, index);
+    wait_until(target - 1, what);
+    open_gate(prior_stream, index);
+  endtask
+
+  // Check the cycle in which a timed beat was taken
+  task automatic check_taken(bit prior_stream, int index, int target, string what);
+    int moved;
+
+    while ((prior_stream ? prior_moved_at[index] : gram_moved_at[index]) < 0 && cycle < target + 8) begin
+      @(sampled);
+    end
+    moved = prior_stream ? prior_moved_at[index] : gram_moved_at[index];
+    if (moved != target) begin
+      report_error($sformatf("%s: beat taken in cycle %0d, planned for %0d", what, moved, target));
+    end
+  endtask
+
+  // Wait for a number of results of a pass; returns the cycle of the last beat of the last one
+  task automatic wait_results(int tag, int pass, int count, int limit, output int last_beat);
+    int deadline;
+
+    deadline = cycle + limit;
+    while (result_count[tag][pass] < count && cycle < deadline) begin
+      @(sampled);
+    end
+    if (result_count[tag][pass] < count) begin
+      report_error($sformatf("tag %02h pass %0d: %0d of %0d results by cycle %0d", tag, pass, result_count[tag][pass],
+                             count, cycle));
+      finish_run();
+    end
+    last_beat = result_end[tag][pass];
+  endtask
+
+  // Wait for an abort packet and check CAUSE, pass and DROPS
+  task automatic check_abort(int tag, int pass, int cause, int drops_low, int drops_high, int deadline, string what);
+    logic [63:0] header;
+    int drops;
+
+    while (abort_count[tag] == 0 && cycle < deadline) begin
+      @(sampled);
+    end
+    if (abort_count[tag] == 0) begin
+      report_error($sformatf("%s: no abort packet for tag %02h by cycle %0d", what, tag, deadline));
+      return;
+    end
+    header = abort_header[tag];
+    drops = int'(header[39:32]);
+    if (int'(header[58:57]) != cause) begin
+      report_error($sformatf("%s: CAUSE %0d (%s), expected %0d (%s)", what, header[58:57],
+                             cause_name(int'(header[58:57])), cause, cause_name(cause)));
+    end
+    if (int'(header[47:46]) != pass) begin
+      report_error($sformatf("%s: abort packet with pass %0d, expected %0d", what, header[47:46], pass));
+    end
+    if (drops < drops_low || drops > drops_high) begin
+      report_error($sformatf("%s: DROPS %0d, expected %0d to %0d", what, drops, drops_low, drops_high));
+    end
+  endtask
+
+  // Let the slots of a trial free, then check that no further packet came for its tags
+  task automatic end_trial(int tag, int aborts, int results);
+    wait_cycles(16);
+    if (abort_count[tag] != aborts) begin
+      report_error($sformatf("tag %02h: %0d abort packets, expected %0d", tag, abort_count[tag], aborts));
+    end
+    if (result_count[tag][0] + result_count[tag][1] + result_count[tag][2] != results) begin
+      report_error($sformatf("tag %02h: %0d result packets, expected %0d", tag,
+                             result_count[tag][0] + result_count[tag][1] + result_count[tag][2], results));
+    end
+  endtask
+
+  // Load a batch of RBS 1, K 1 and PASSES 2, and return the cycle in which its pass 0 ends at the port
+  task automatic run_pass_zero(int slot, int tag, int timeout, output int pass_end);
+    void'(add_config(slot, tag, timeout, 1, 1, 2, 1'b0));
+    void'(add_load(slot, 1));
+    wait_results(tag, 0, 12, 4000, pass_end);
+  endtask
+
+  // Race a load against its timeout, with the last beat of the packet that ends it taken at X + offset. X is the
+  // timer's expiry, (TIMEOUT + 1) * 1024 + 2 cycles after the configuration's last beat.
+  task automatic race_load(int slot, int kind, int offset);
+    int tag;
+    int configured;
+    int timed;
+    int expiry;
+    int base;
+    int last_beat;
+    string what;
+
+    clear_streams();
+    tag = new_tag(slot);
+    base = drops_total;
+    configured = add_config(slot, tag, 0, 1, 1, 1, 1'b0);
+    case (kind)
+      KIND_WELL: begin
+        void'(add_load_packet(TYPE_MF, slot, 0, 48, 1'b0));
+        timed = add_load_packet(TYPE_GRAM, slot, 0, 32, 1'b1);
+      end
+      KIND_HEADER: timed = add_load_packet(TYPE_GRAM, slot, 0, 0, 1'b1);
+      KIND_LONG: timed = add_load_packet(TYPE_GRAM, slot, 0, 33, 1'b1);
+      KIND_BEYOND_RBS: timed = add_load_packet(TYPE_MF, slot, 1, 48, 1'b1);
+      default: begin
+        timed = add_load_packet(TYPE_GRAM, slot, 0, 32, 1'b0);
+        timed -= 32;
+        gram_gate[timed] = 1'b1;
+      end
+    endcase
+    while (gram_moved_at[configured] < 0) begin
+      @(sampled);
+    end
+    expiry = gram_moved_at[configured] + TIMEOUT_CYCLES + 2;
+    what = $sformatf("load race, slot %0d tag %02h, %s packet at %s", slot, tag, kind_name(kind),
+                     offset_name(offset));
+    $display("tb: %s: %s, X is cycle %0d", test_name, what, expiry);
+    if (kind != KIND_WELL) begin
+      drops_ceiling = base + 1;
+    end
+    send_at(1'b0, timed, expiry + offset, what);
+    check_taken(1'b0, timed, expiry + offset, what);
+
+    // Judge the outcome by the Timeout races table
+    if (kind == KIND_WELL && offset <= -3) begin
+      wait_results(tag, 0, 12, 4000, last_beat);
+      if (result_drops_low[tag] != base || result_drops_high[tag] != base) begin
+        report_error($sformatf("%s: results with DROPS %0d to %0d, expected %0d", what, result_drops_low[tag],
+                               result_drops_high[tag], base));
+      end
+      end_trial(tag, 0, 12);
+    end else if (kind == KIND_WELL) begin
+      check_abort(tag, 0, 0, base, base, expiry + 200, what);
+      end_trial(tag, 1, 0);
+    end else if (kind == KIND_HEADER_RACE) begin
+      check_abort(tag, 0, 0, base, base, expiry + 200, what);
+      end_trial(tag, 1, 0);
+      wait_cycles(40);
+      drops_total += offset >= 0 ? 1 : 0;
+    end else if (offset <= -2) begin
+      check_abort(tag, 0, 1, base + 1, base + 1, expiry + 200, what);
+      end_trial(tag, 1, 0);
+      drops_total++;
+    end else begin
+      // The output is idle, so the abort packet enters the buffer before the drop is counted
+      check_abort(tag, 0, 0, base, base, expiry + 200, what);
+      end_trial(tag, 1, 0);
+      drops_total++;
+    end
+    drops_ceiling = drops_total;
+  endtask
+
+  // Race the priors of pass 1 against the timeout of WAIT, which began in the cycle before the last output beat of
+  // pass 0 was taken, so X is (TIMEOUT + 1) * 1024 - 2 cycles after that beat
+  task automatic race_wait(int slot, int kind, int offset);
+    int tag;
+    int pass_end;
+    int header;
+    int timed;
+    int expiry;
+    int base;
+    int last_beat;
+    string what;
+
+    clear_streams();
+    tag = new_tag(slot);
+    base = drops_total;
+    case (kind)
+      KIND_WELL: timed = add_prior_packet(tag, 1, 36, 1'b1, 1'b1);
+      KIND_HEADER: timed = add_prior_packet(tag, 1, 0, 1'b1, 1'b1);
+      KIND_LONG: timed = add_prior_packet(tag, 1, 37, 1'b1, 1'b1);
+      default: timed = add_prior_packet(tag, 1, 36, 1'b1, 1'b0);
+    endcase
+    header = prior_count - 1 - (kind == KIND_HEADER ? 0 : kind == KIND_LONG ? 37 : 36);
+    if (kind == KIND_HEADER_RACE) begin
+      timed = header;
+    end
+    run_pass_zero(slot, tag, 0, pass_end);
+    expiry = pass_end + TIMEOUT_CYCLES - 2;
+    what = $sformatf("priors race, slot %0d tag %02h, %s packet at %s", slot, tag, kind_name(kind),
+                     offset_name(offset));
+    $display("tb: %s: %s, X is cycle %0d", test_name, what, expiry);
+    if (kind != KIND_WELL) begin
+      drops_ceiling = base + 1;
+    end
+
+    // Start the packet at once, unless its header is the timed beat
+    if (timed != header) begin
+      wait_cycles(1);
+      open_gate(1'b1, header);
+    end
+    send_at(1'b1, timed, expiry + offset, what);
+    check_taken(1'b1, timed, expiry + offset, what);
+
+    // Judge the outcome by the Timeout races table
+    if (kind == KIND_WELL && offset <= -3) begin
+      wait_results(tag, 1, 12, 4000, last_beat);
+      end_trial(tag, 0, 24);
+    end else if (kind == KIND_WELL) begin
+      check_abort(tag, 1, 2, base, base, expiry + 200, what);
+      end_trial(tag, 1, 12);
+    end else if (kind == KIND_HEADER_RACE) begin
+      check_abort(tag, 1, 2, base, base, expiry + 200, what);
+      end_trial(tag, 1, 12);
+      wait_cycles(40);
+      drops_total += offset >= 0 ? 1 : 0;
+    end else if (offset <= -2) begin
+      check_abort(tag, 1, 3, base + 1, base + 1, expiry + 200, what);
+      end_trial(tag, 1, 12);
+      drops_total++;
+    end else begin
+      check_abort(tag, 1, 2, base, base, expiry + 200, what);
+      end_trial(tag, 1, 12);
+      drops_total++;
+    end
+    drops_ceiling = drops_total;
+  endtask
+
+  // Abort both slots in one cycle, one on its timeout and the other on a header-only packet whose last beat is
+  // taken in X - 2, or both on header-only packets taken in the same cycle. Slot 0's abort packet must come first.
+  task automatic race_both(int packet_slot, int packet_state, int timer_state, bit two_packets);
+    int timer_slot;
+    int packet_tag;
+    int timer_tag;
+    int configured;
+    int timed;
+    int second;
+    int pass_end;
+    int expiry;
+    int base;
+    int packet_pass;
+    int timer_pass;
+    int drops;
+    string what;
+
+    clear_streams();
+    timer_slot = 1 - packet_slot;
+    packet_tag = new_tag(packet_slot);
+    timer_tag = new_tag(timer_slot);
+    base = drops_total;
+    packet_pass = packet_state == STATE_WAIT ? 1 : 0;
+    timer_pass = timer_state == STATE_WAIT ? 1 : 0;
+    what = two_packets
+      ? $sformatf("both slots on packets, slot %0d in %s and slot %0d in %s", packet_slot,
+                  packet_state == STATE_WAIT ? "WAIT" : "LOAD", timer_slot, timer_state == STATE_WAIT ? "WAIT" : "LOAD")
+      : $sformatf("both slots in one cycle, slot %0d on a packet in %s, slot %0d on its timeout in %s", packet_slot,
+                  packet_state == STATE_WAIT ? "WAIT" : "LOAD", timer_slot, timer_state == STATE_WAIT ? "WAIT" : "LOAD");
+    $display("tb: %s: %s, tags %02h and %02h", test_name, what, packet_tag, timer_tag);
+
+    // Build the streams: batches that wait run their pass 0 first, the packet slot's first
+    if (packet_state == STATE_WAIT) begin
+      void'(add_config(packet_slot, packet_tag, 3, 1, 1, 2, 1'b0));
+      void'(add_load(packet_slot, 1));
+      timed = add_prior_packet(packet_tag, 1, 0, 1'b1, 1'b1);
+    end
+    if (timer_state == STATE_WAIT) begin
+      void'(add_config(timer_slot, timer_tag, two_packets ? 3 : 0, 1, 1, 2, 1'b0));
+      void'(add_load(timer_slot, 1));
+      if (two_packets) begin
+        second = add_prior_packet(timer_tag, 1, 0, 1'b1, 1'b1);
+      end
+    end
+    if (packet_state == STATE_LOAD) begin
+      void'(add_config(packet_slot, packet_tag, 3, 1, 1, 1, 1'b0));
+    end
+    if (timer_state == STATE_LOAD) begin
+      configured = add_config(timer_slot, timer_tag, two_packets ? 3 : 0, 1, 1, 1, 1'b1);
+    end
+    if (packet_state == STATE_LOAD) begin
+      timed = add_load_packet(TYPE_GRAM, packet_slot, 0, 0, 1'b1);
+    end
+    if (timer_state == STATE_LOAD && two_packets) begin
+      second = add_load_packet(TYPE_GRAM, timer_slot, 0, 0, 1'b1);
+    end
+
+    // Find X of the timer slot
+    if (packet_state == STATE_WAIT) begin
+      wait_results(packet_tag, 0, 12, 4000, pass_end);
+    end
+    if (timer_state == STATE_WAIT) begin
+      wait_results(timer_tag, 0, 12, 4000, pass_end);
+      expiry = pass_end + TIMEOUT_CYCLES - 2;
+    end else begin
+      reach_gate(1'b0, configured);
+      open_gate(1'b0, configured);
+      check_taken(1'b0, configured, cycle + 1, what);
+      expiry = gram_moved_at[configured] + TIMEOUT_CYCLES + 2;
+    end
+    if (two_packets) begin
+      expiry = cycle + 40;
+    end
+
+    // Take the packets' last beats in X - 2, where they end their slots together with the timer
+    drops_ceiling = base + (two_packets ? 2 : 1);
+    wait_until(expiry - 3, what);
+    open_gate(packet_state == STATE_WAIT, timed);
+    if (two_packets) begin
+      open_gate(timer_state == STATE_WAIT, second);
+    end
+    check_taken(packet_state == STATE_WAIT, timed, expiry - 2, what);
+    if (two_packets) begin
+      check_taken(timer_state == STATE_WAIT, second, expiry - 2, what);
+    end
+    drops = base + (two_packets ? 2 : 1);
+    check_abort(packet_tag, packet_pass, packet_state == STATE_WAIT ? 3 : 1, drops, drops, expiry + 200, what);
+    check_abort(timer_tag, timer_pass, timer_state == STATE_WAIT ? (two_packets ? 3 : 2) : (two_packets ? 1 : 0),
+                drops, drops, expiry + 200, what);
+    if (abort_cycle[timer_slot == 0 ? timer_tag : packet_tag] >= abort_cycle[timer_slot == 0 ? packet_tag : timer_tag]) begin
+      report_error($sformatf("%s: slot 1's abort packet came first", what));
+    end
+    end_trial(packet_tag, 1, packet_pass * 12);
+    end_trial(timer_tag, 1, timer_pass * 12);
+    drops_total = drops;
+    drops_ceiling = drops_total;
+  endtask
+
+  // Abort one slot on its load timeout while the other slot's pass writes results, with a header-only packet taken
+  // in X - 1. Each abort is placed a few cycles from the header of a result, so that some meet its write and enter
+  // the output buffer after the drop is counted.
+  task automatic race_busy(int runner_slot, int first_offset);
+    int runner;
+    int pass_end;
+    int period;
+    int offset;
+    int loader_slot;
+    int tag;
+    int configured;
+    int timed;
+    int latest;
+    int expiry;
+    int base;
+    int drops;
+    string what;
+
+    clear_streams();
+    runner = new_tag(runner_slot);
+    loader_slot = 1 - runner_slot;
+    period = 64 * (4 + 1);
+    void'(add_config(runner_slot, runner, 3, 4, 4, 1, 1'b0));
+    void'(add_load(runner_slot, 4));
+    wait_results(runner, 0, 1, 4000, pass_end);
+    $display("tb: %s: tag %02h runs 48 subcarriers in slot %0d, one pair each %0d cycles", test_name, runner,
+             runner_slot, period);
+
+    for (int trial = 0; trial < 4; trial++) begin
+      offset = first_offset + 2 * trial;
+      base = drops_total;
+      tag = new_tag(loader_slot);
+      configured = add_config(loader_slot, tag, 0, 1, 1, 1, 1'b1);
+      timed = add_load_packet(TYPE_GRAM, loader_slot, 0, 0, 1'b1);
+
+      // Place X on a pair's header, from the latest pair seen at the port
+      latest = result_count[runner][0] - 1;
+      latest -= latest % 2;
+      expiry = result_header_cycle[runner][0][latest] + offset;
+      while (expiry - TIMEOUT_CYCLES - 2 < cycle + 4) begin
+        expiry += period;
+      end
+      what = $sformatf("busy output, slot %0d tag %02h on its timeout %0d cycles from a result header", loader_slot,
+                       tag, offset);
+      $display("tb: %s: %s, X is cycle %0d", test_name, what, expiry);
+      send_at(1'b0, configured, expiry - TIMEOUT_CYCLES - 2, what);
+      check_taken(1'b0, configured, expiry - TIMEOUT_CYCLES - 2, what);
+      drops_ceiling = base + 1;
+      send_at(1'b0, timed, expiry - 1, what);
+      check_taken(1'b0, timed, expiry - 1, what);
+      check_abort(tag, 0, 0, base, base + 1, expiry + 200, what);
+      drops = int'(abort_header[tag][39:32]);
+      if (drops == base) begin
+        busy_excluded++;
+      end else begin
+        busy_included++;
+      end
+      end_trial(tag, 1, 0);
+      drops_total++;
+      drops_ceiling = drops_total;
+    end
+
+    // Check the other slot's pass, around which the aborts came
+    wait_results(runner, 0, 48, 8000, pass_end);
+    end_trial(runner, 0, 48);
+  endtask
+
+  // Hold a prior header while its batch runs pass 0, so that the other slot's priors behind it wait and time out
+  task automatic held_prior_timeout(int waiting_slot);
+    int runner;
+    int waiting;
+    int pass_end;
+    int expiry;
+    int held;
+    int behind;
+    int base;
+    int last_beat;
+    string what;
+
+    clear_streams();
+    waiting = new_tag(waiting_slot);
+    runner = new_tag(1 - waiting_slot);
+    base = drops_total;
+    void'(add_config(waiting_slot, waiting, 0, 1, 1, 2, 1'b0));
+    void'(add_load(waiting_slot, 1));
+    void'(add_config(1 - waiting_slot, runner, 3, 3, 1, 2, 1'b0));
+    void'(add_load(1 - waiting_slot, 3));
+    held = add_prior_packet(runner, 1, 0, 1'b1, 1'b1);
+    behind = add_prior_packet(waiting, 1, 36, 1'b0, 1'b0) - 36;
+    what = $sformatf("held prior header, slot %0d tag %02h behind tag %02h", waiting_slot, waiting, runner);
+
+    wait_results(waiting, 0, 12, 4000, pass_end);
+    expiry = pass_end + TIMEOUT_CYCLES - 2;
+    wait_results(runner, 0, 1, 4000, last_beat);
+    reach_gate(1'b1, held);
+    open_gate(1'b1, held);
+    $display("tb: %s: %s, X is cycle %0d", test_name, what, expiry);
+    drops_ceiling = base + 2;
+    check_abort(waiting, 1, 2, base, base, expiry + 200, what);
+    if (abort_cycle[waiting] <= expiry || result_count[runner][0] == 36) begin
+      report_error($sformatf("%s: abort packet at cycle %0d, with %0d results of tag %02h", what, abort_cycle[waiting],
+                             result_count[runner][0], runner));
+    end
+    wait_results(runner, 0, 36, 5000, last_beat);
+    check_abort(runner, 1, 3, base + 1, base + 1, last_beat + 200, what);
+    end_trial(waiting, 1, 12);
+    end_trial(runner, 1, 36);
+    wait_cycles(60);
+    if (prior_moved_at[behind + 1] <= expiry) begin
+      report_error($sformatf("%s: the waiting slot's priors moved on in cycle %0d, before X", what,
+                             prior_moved_at[behind + 1]));
+    end
+    drops_total += 2;
+    drops_ceiling = drops_total;
+  endtask
+
+  task automatic run_abort_race();
+    int first;
+    int trial;
+
+    first = cycle;
+    start_directed();
+    $display("tb: %s: races of each packet kind in LOAD and WAIT, last beats in X - 3 to X + 1", test_name);
+    trial = 0;
+    for (int kind = KIND_WELL; kind <= KIND_HEADER_RACE; kind++) begin
+      for (int offset = kind == KIND_HEADER_RACE ? -2 : -3; offset <= 1; offset++) begin
+        race_load(trial % 2, kind, offset);
+        trial++;
+      end
+    end
+    for (int kind = KIND_WELL; kind <= KIND_HEADER_RACE; kind++) begin
+      if (kind == KIND_BEYOND_RBS) begin
+        continue;
+      end
+      for (int offset = kind == KIND_HEADER_RACE ? -2 : -3; offset <= 1; offset++) begin
+        race_wait(trial % 2, kind, offset);
+        trial++;
+      end
+    end
+
+    // Both slots in one cycle, with every pair of states
+    race_both(0, STATE_LOAD, STATE_LOAD, 1'b0);
+    race_both(1, STATE_LOAD, STATE_LOAD, 1'b0);
+    race_both(0, STATE_WAIT, STATE_LOAD, 1'b0);
+    race_both(1, STATE_LOAD, STATE_WAIT, 1'b0);
+    race_both(1, STATE_WAIT, STATE_WAIT, 1'b0);
+    race_both(0, STATE_WAIT, STATE_WAIT, 1'b0);
+    race_both(0, STATE_LOAD, STATE_WAIT, 1'b1);
+    race_both(1, STATE_LOAD, STATE_WAIT, 1'b1);
+
+    // Aborts while the other slot runs
+    race_busy(1, -6);
+    race_busy(0, -5);
+    $display("tb: %s: busy output, %0d abort packets counted the late drop and %0d did not", test_name,
+             busy_included, busy_excluded);
+    if (busy_included == 0 || busy_excluded == 0) begin
+      report_error("busy output: the aborts did not both meet and miss a result's write");
+    end
+    held_prior_timeout(0);
+    held_prior_timeout(1);
+    $display("tb: %s: %0d races, 8 double aborts, 8 busy and 2 held in %0d cycles, DROPS %0d", test_name, trial,
+             cycle - first, drops_total);
+  endtask
+
+  // Abort a slot near a reset pulse. The abort comes in cycle X of a timeout, or in the second cycle after the last
+  // beat of a header-only packet, and the pulse is placed so that this is its cycle "place" (cycle 1 is the first
+  // edge that samples rst_n low). The packet is held on the port, or in the buffer behind the other slot's abort
+  // packet, by dmap_tready low.
+  task automatic reset_trial(int slot, int state, int kind, int place, int hold);
+    int tag;
+    int other;
+    int configured;
+    int timed;
+    int other_timed;
+    int pass_end;
+    int abort_at;
+    int first_edge;
+    int base;
+    string what;
+
+    clear_streams();
+    tag = new_tag(slot);
+    other = hold == HOLD_BUFFER ? new_tag(1 - slot) : 0;
+    base = drops_total;
+
+    // Build the streams; the other slot's packet goes ahead of the timed one
+    configured = add_config(slot, tag, 0, 1, 1, state == STATE_WAIT ? 2 : 1, 1'b0);
+    if (state == STATE_WAIT) begin
+      void'(add_load(slot, 1));
+    end
+    if (hold == HOLD_BUFFER) begin
+      void'(add_config(1 - slot, other, 3, 1, 1, 1, 1'b0));
+      other_timed = add_load_packet(TYPE_GRAM, 1 - slot, 0, 0, 1'b1);
+    end
+    if (kind == KIND_HEADER) begin
+      timed = state == STATE_WAIT ? add_prior_packet(tag, 1, 0, 1'b1, 1'b1) : add_load_packet(TYPE_GRAM, slot, 0, 0, 1'b1);
+    end
+
+    // Find the abort cycle
+    if (state == STATE_WAIT) begin
+      wait_results(tag, 0, 12, 4000, pass_end);
+      abort_at = kind == KIND_HEADER ? pass_end + 50 : pass_end + TIMEOUT_CYCLES - 2;
+    end else begin
+      while (gram_moved_at[configured] < 0) begin
+        @(sampled);
+      end
+      abort_at = kind == KIND_HEADER ? cycle + 50 : gram_moved_at[configured] + TIMEOUT_CYCLES + 2;
+    end
+    first_edge = abort_at - place + 1;
+    what = $sformatf("slot %0d tag %02h in %s aborts in cycle %0d of the reset pulse", slot, tag,
+                     state == STATE_WAIT ? "WAIT" : "LOAD", place);
+    what = {what, kind == KIND_HEADER ? " on a header-only packet" : " on its timer"};
+    if (hold == HOLD_PORT) begin
+      what = {what, ", held on the port"};
+    end
+    if (hold == HOLD_BUFFER) begin
+      what = {what, ", held in the buffer"};
+    end
+    $display("tb: %s: %s", test_name, what);
+    drops_ceiling = base + (kind == KIND_HEADER ? 1 : 0) + (hold == HOLD_BUFFER ? 1 : 0);
+
+    // Hold dmap_tready low from before the aborts to after the pulse
+    if (hold != HOLD_NONE) begin
+      wait_until(abort_at - 30, what);
+      dmap_hold = first_edge + RESET_CYCLES + 8 - cycle;
+    end
+    if (hold == HOLD_BUFFER) begin
+      reach_gate(1'b0, other_timed);
+      wait_until(abort_at - 24, what);
+      open_gate(1'b0, other_timed);
+    end
+
+    // Take the last beat and start the pulse at their cycles; at place 3 both come at one falling edge
+    for (int step = 0; step < 2; step++) begin
+      if (kind == KIND_HEADER && (step == 0) == (abort_at - 3 <= first_edge - 1)) begin
+        reach_gate(state == STATE_WAIT, timed);
+        wait_until(abort_at - 3, what);
+        open_gate(state == STATE_WAIT, timed);
+      end
+      if ((step == 1) == (abort_at - 3 <= first_edge - 1)) begin
+        if (cycle < first_edge - 1) begin
+          wait_until(first_edge - 1, what);
+        end
+        reset_requested = 1'b1;
+      end
+    end
+    if (kind == KIND_HEADER) begin
+      check_taken(state == STATE_WAIT, timed, abort_at - 2, what);
+    end
+    wait (reset_started);
+    wait (!reset_started);
+    if (pulse_first != first_edge) begin
+      report_error($sformatf("%s: reset pulse began in cycle %0d, planned for %0d", what, pulse_first, first_edge));
+    end
+
+    // Judge the abort packet by the Reset section
+    wait_cycles(8);
+    if (hold == HOLD_BUFFER && abort_count[other] != 0) begin
+      report_error($sformatf("%s: the abort packet held on the port came after the reset", what));
+    end
+    if (abort_count[tag] == 0) begin
+      reset_lost++;
+      $display("tb: %s: abort packet of tag %02h lost", test_name, tag);
+    end else if (place >= 1 || hold != HOLD_NONE) begin
+      report_error($sformatf("%s: abort packet sent in cycle %0d", what, abort_cycle[tag]));
+    end else begin
+      reset_sent++;
+      check_abort(tag, state == STATE_WAIT ? 1 : 0, state == STATE_WAIT ? (kind == KIND_HEADER ? 3 : 2) :
+                  (kind == KIND_HEADER ? 1 : 0), base + (kind == KIND_HEADER ? 1 : 0), base + (kind == KIND_HEADER ? 1 : 0),
+                  cycle, what);
+      if (abort_cycle[tag] > first_edge + 2) begin
+        report_error($sformatf("%s: abort packet taken in cycle %0d of the pulse", what, abort_cycle[tag] - first_edge + 1));
+      end
+    end
+    restart_directed();
+  endtask
+
+  // Abort each slot after the last reset, with a cause that its register did not hold before it
+  task automatic abort_after_reset(int slot, int state);
+    int tag;
+    int timed;
+    int pass_end;
+    string what;
+
+    clear_streams();
+    tag = new_tag(slot);
+    what = $sformatf("slot %0d tag %02h after the reset", slot, tag);
+    if (state == STATE_WAIT) begin
+      timed = add_prior_packet(tag, 1, 0, 1'b1, 1'b1);
+      run_pass_zero(slot, tag, 0, pass_end);
+      drops_ceiling = drops_total + 1;
+      open_gate(1'b1, timed);
+      check_abort(tag, 1, 3, drops_total + 1, drops_total + 1, cycle + 200, what);
+      end_trial(tag, 1, 12);
+    end else begin
+      void'(add_config(slot, tag, 0, 1, 1, 1, 1'b0));
+      drops_ceiling = drops_total + 1;
+      void'(add_load_packet(TYPE_GRAM, slot, 0, 0, 1'b0));
+      check_abort(tag, 0, 1, drops_total + 1, drops_total + 1, cycle + 200, what);
+      end_trial(tag, 1, 0);
+    end
+    drops_total++;
+  endtask
+
+  task automatic run_abort_reset();
+    int first;
+    int trial;
+    int hold;
+
+    first = cycle;
+    start_directed();
+    $display("tb: %s: aborts in cycles -2 to 5 of a reset pulse, in LOAD and WAIT", test_name);
+    trial = 0;
+
+    // Header-only packets end the slot at once, so they serve the places where their last beat comes before the
+    // pulse or in its first cycle. Timeouts serve the rest.
+    for (int place = -2; place <= 3; place++) begin
+      for (int state = STATE_LOAD; state <= STATE_WAIT; state++) begin
+        reset_trial((place + state + 2) % 2, state, KIND_HEADER, place, HOLD_NONE);
+        trial++;
+        if (place <= 0) begin
+          reset_trial((place + state + 3) % 2, state, KIND_HEADER, place,
+                      (place + state) % 2 == 0 ? HOLD_PORT : HOLD_BUFFER);
+          trial++;
+        end
+      end
+    end
+    for (int place = -1; place <= 5; place++) begin
+      for (int state = STATE_LOAD; state <= STATE_WAIT; state++) begin
+        if (place >= 4 || (place + state) % 2 != 0) begin
+          reset_trial(trial % 2, state, KIND_TIMEOUT, place, (place + 1) % 3);
+          trial++;
+        end
+      end
+    end
+    abort_after_reset(0, STATE_WAIT);
+    abort_after_reset(1, STATE_LOAD);
+    abort_after_reset(0, STATE_LOAD);
+    abort_after_reset(1, STATE_WAIT);
+    $display("tb: %s: %0d trials in %0d cycles, %0d abort packets sent and %0d lost", test_name, trial, cycle - first,
+             reset_sent, reset_lost);
+  endtask
+
   // Main sequence
   initial begin
     rst_n = 1'b0;
@@ -1274,6 +2363,7 @@
     cuts_made = 0;
     beats_taken = 0;
     unknown_cycles = 0;
+    directed_active = 1'b0;
 
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
@@ -1281,6 +2371,8 @@
     void'($value$plusargs("seed=%d", seed));
     start_case_name = "sigma";
     void'($value$plusargs("case=%s", start_case_name));
+    case_dir = "tests/cases";
+    void'($value$plusargs("case_dir=%s", case_dir));
     random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0dcd);
     if (random_state == '0) begin
       random_state = 32'h1;
@@ -1301,6 +2393,7 @@
         run_free(test_name, 1'b0);
         run_next("drops", 1'b0);
         run_next("load_abort", 1'b0);
+        run_next("abort_causes", 1'b0);
       end
       "limits": begin
         junk_remaining = 300;
@@ -1323,8 +2416,20 @@
       "reset": run_reset();
       "reset_offsets": run_reset_offsets();
       "random_start": run_free(start_case_name, 1'b0);
+      "abort_race": run_abort_race();
+      "abort_reset": run_abort_reset();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
+
+    // Run a directed test after the first one, so that the bench keeps to its number of runs
+    if ($value$plusargs("then=%s", next_test)) begin
+      test_name = next_test;
+      case (next_test)
+        "abort_race": run_abort_race();
+        "abort_reset": run_abort_reset();
+        default: report_error($sformatf("unknown test %s after +then", next_test));
+      endcase
+    end
     finish_run();
   end
 
