--- a/rtl/ipf_expansion.sv
+++ b/rtl/ipf_expansion.sv
@@ -20,6 +20,7 @@
   input  logic [127:0] hit_masks_0,
   input  logic [127:0] hit_masks_1,
   input  logic         expansion_enable,
+  input  logic [1:0]   skipped_slots,
   input  logic [6:0]   q_free_0,
   input  logic [6:0]   q_free_1,
   input  logic [1:0]   flt_busy_0,
@@ -200,13 +201,29 @@
   assign hit_region[1] = hit_region_1;
   assign hit_offsets[0] = hit_offsets_0;
   assign hit_offsets[1] = hit_offsets_1;
-  assign hit_masks[0] = hit_masks_0;
-  assign hit_masks[1] = hit_masks_1;
   assign q_free[0] = q_free_0;
   assign q_free[1] = q_free_1;
   assign flt_busy[0] = flt_busy_0;
   assign flt_busy[1] = flt_busy_1;
 
+  // Slot limit: slots above 3 - skipped_slots lose their lines where the hits enter
+  logic [SLOTS-1:0]           slot_allowed;
+  logic [SLOTS*MASK_BITS-1:0] allowed_lines;
+  logic [1:0]                 hit_any;
+
+  assign slot_allowed = {skipped_slots == 2'd0, !skipped_slots[1], skipped_slots != 2'd3, 1'b1};
+
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      allowed_lines[MASK_BITS*s +: MASK_BITS] = {MASK_BITS{slot_allowed[s]}};
+    end
+  end
+
+  assign hit_masks[0] = hit_masks_0 & allowed_lines;
+  assign hit_masks[1] = hit_masks_1 & allowed_lines;
+  assign hit_any[0] = |hit_masks[0];
+  assign hit_any[1] = |hit_masks[1];
+
   // Choice stage and output registers
   logic [1:0]  stage_valid;
   logic [36:0] stage_region [2];
@@ -263,7 +280,8 @@
   logic [11:0] hit_first_offset [2][2];
   logic [11:0] hit_second_offset [2][2];
 
-  assign new_valid = hit_valid & {2{expansion_enable}};
+  // A hit left with no line takes no entry, waiter or lane, and is no late drop
+  assign new_valid = hit_valid & hit_any & {2{expansion_enable}};
 
   always_comb begin
     for (int h = 0; h < 2; h++) begin
--- a/rtl/lemon_ipf.sv
+++ b/rtl/lemon_ipf.sv
@@ -38,6 +38,7 @@
   logic                   lookup_enable;
   logic [CONF_BITS-1:0]   min_confidence;
   logic                   expansion_enable;
+  logic [1:0]             skipped_slots;
   logic                   filter_enable;
   logic                   training_enable;
   logic [3:0]             ctrl_valid;
@@ -190,6 +191,7 @@
     .hit_masks_0      (hit_masks_0),
     .hit_masks_1      (hit_masks_1),
     .expansion_enable (expansion_enable),
+    .skipped_slots    (skipped_slots),
     .q_free_0         (q_free_0),
     .q_free_1         (q_free_1),
     .flt_busy_0       (flt_busy_0),
@@ -290,8 +292,8 @@
 
   ipf_ring_station #(
     .STATION      (4'd1),
-    .CTRL_BITS    (1),
-    .CTRL_DEFAULT (1'b1)
+    .CTRL_BITS    (3),
+    .CTRL_DEFAULT (3'b001)
   ) u_station1 (
     .ring_clk   (ring_clk),
     .ring_rst   (ring_rst),
@@ -303,7 +305,7 @@
     .rst        (rst),
     .scan_en    (scan_en),
     .inc        ({inc_held, inc_evictions, inc_late_drops, inc_lines}),
-    .ctrl       (expansion_enable),
+    .ctrl       ({skipped_slots, expansion_enable}),
     .ctrl_valid (ctrl_valid[1])
   );
 
