diff -ru a/rtl/cgeq.sv b/rtl/cgeq.sv
--- a/rtl/cgeq.sv
+++ b/rtl/cgeq.sv
@@ -135,6 +135,7 @@
   logic         abort_ready;
   logic         abort_slot;
   logic [1:0]   abort_pass;
+  logic [1:0]   abort_cause;
   logic [1:0]   pass_written;
   logic [1:0]   slot_drained;
   logic         beat_released;
@@ -228,7 +229,8 @@
     .abort_valid      (abort_valid),
     .abort_ready      (abort_ready),
     .abort_slot       (abort_slot),
-    .abort_pass       (abort_pass)
+    .abort_pass       (abort_pass),
+    .abort_cause      (abort_cause)
   );
 
   cgeq_prior u_prior (
@@ -343,6 +345,7 @@
     .abort_ready          (abort_ready),
     .abort_slot           (abort_slot),
     .abort_pass           (abort_pass),
+    .abort_cause          (abort_cause),
     .pass_written         (pass_written),
     .slot_drained         (slot_drained),
     .beat_released        (beat_released),
diff -ru a/rtl/cgeq_output.sv b/rtl/cgeq_output.sv
--- a/rtl/cgeq_output.sv
+++ b/rtl/cgeq_output.sv
@@ -22,6 +22,7 @@
   output logic             abort_ready,
   input  logic             abort_slot,
   input  logic [1:0]       abort_pass,
+  input  logic [1:0]       abort_cause,
 
   output logic [1:0]       pass_written,
   output logic [1:0]       slot_drained,
@@ -213,7 +214,7 @@
   assign abort_entry.slot       = abort_slot;
   assign abort_entry.final_beat = 1'b1;
   assign abort_entry.last       = 1'b1;
-  assign abort_entry.data       = {4'h8, 1'b1, 2'b00, abort_slot, slot_tag[abort_slot], abort_pass, 6'd0, drop_count, 32'd0};
+  assign abort_entry.data       = {4'h8, 1'b1, abort_cause, abort_slot, slot_tag[abort_slot], abort_pass, 6'd0, drop_count, 32'd0};
 
   // Buffer write port
   always_comb begin
diff -ru a/rtl/cgeq_sequencer.sv b/rtl/cgeq_sequencer.sv
--- a/rtl/cgeq_sequencer.sv
+++ b/rtl/cgeq_sequencer.sv
@@ -46,7 +46,8 @@
   output logic             abort_valid,
   input  logic             abort_ready,
   output logic             abort_slot,
-  output logic [1:0]       abort_pass
+  output logic [1:0]       abort_pass,
+  output logic [1:0]       abort_cause
 );
 
   typedef enum logic [2:0] {
@@ -69,6 +70,7 @@
   logic [1:0]       timer_expired;
   logic [1:0]       abort_event;
   logic [1:0]       abort_pending;
+  logic [1:0][1:0]  slot_cause;
   logic [1:0][4:0]  next_pair;
   logic [1:0][4:0]  pair_total;
   logic [1:0]       candidate;
@@ -213,6 +215,19 @@
       end
     end
 
+    // Abort cause
+    // Written in every cycle of LOAD and WAIT, so it holds the cause of the abort through DRAIN. A hold
+    // multiplexer on the unit clock is used because the ECO that added it adds no clock net.
+    logic [1:0] cause;
+
+    always_ff @(posedge unit_clk) begin
+      if (slot_loading[s] || slot_waiting[s]) begin
+        cause <= {slot_waiting[s], slot_waiting[s] ? prior_abort[s] : ingress_abort[s]};
+      end
+    end
+
+    assign slot_cause[s] = cause;
+
     assign slot_free[s]    = (state[s] == FREE);
     assign slot_loading[s] = (state[s] == LOAD);
     assign slot_running[s] = (state[s] == RUN);
@@ -299,6 +314,7 @@
   assign abort_valid = (abort_pending != 2'b00) & (credit != 6'd0);
   assign abort_slot  = ~abort_pending[0];
   assign abort_pass  = slot_pass[abort_slot];
+  assign abort_cause = slot_cause[abort_slot];
   assign abort_fire  = abort_valid & abort_ready;
   assign pair_start  = prefetch_busy & operands_valid & pair_ready & (credit >= PAIR_BEATS) & ~abort_fire;
 
