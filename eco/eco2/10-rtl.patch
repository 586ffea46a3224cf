diff -ruN a/rtl/cgeq.sv b/rtl/cgeq.sv
--- a/rtl/cgeq.sv
+++ b/rtl/cgeq.sv
@@ -340,6 +340,7 @@
     .result_gram_diagonal (result_gram_diagonal),
     .result_a_diagonal    (result_a_diagonal),
     .slot_tag             (slot_tag),
+    .slot_mask            (slot_mask),
     .drop_count           (drop_count),
     .abort_valid          (abort_valid),
     .abort_ready          (abort_ready),
diff -ruN a/rtl/cgeq_output.sv b/rtl/cgeq_output.sv
--- a/rtl/cgeq_output.sv
+++ b/rtl/cgeq_output.sv
@@ -16,6 +16,7 @@
   input  logic [7:0][15:0] result_a_diagonal,
 
   input  logic [1:0][7:0]  slot_tag,
+  input  logic [1:0][7:0]  slot_mask,
   input  logic [7:0]       drop_count,
 
   input  logic             abort_valid,
@@ -164,7 +165,8 @@
   // Header of the result
   assign result_slot   = result_id[6];
   assign result_tag    = slot_tag[result_slot];
-  assign result_header = {4'h8, 1'b0, 2'b00, result_slot, result_tag, result_id[8:7], result_id[5:0], drop_count, 32'd0};
+  assign result_header = {4'h8, 1'b0, 2'b00, result_slot, result_tag, result_id[8:7], result_id[5:0], drop_count,
+                          result_mask, 24'd0};
 
   for (genvar u = 0; u < 8; u++) begin : g_mask
     assign masked_z[u] = result_mask[u] ? result_z[u] : 32'd0;
@@ -214,7 +216,8 @@
   assign abort_entry.slot       = abort_slot;
   assign abort_entry.final_beat = 1'b1;
   assign abort_entry.last       = 1'b1;
-  assign abort_entry.data       = {4'h8, 1'b1, abort_cause, abort_slot, slot_tag[abort_slot], abort_pass, 6'd0, drop_count, 32'd0};
+  assign abort_entry.data       = {4'h8, 1'b1, abort_cause, abort_slot, slot_tag[abort_slot], abort_pass, 6'd0, drop_count,
+                                   slot_mask[abort_slot], 24'd0};
 
   // Buffer write port
   always_comb begin
