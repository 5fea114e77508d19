--- a/model/ipf_ref_model.sv
+++ b/model/ipf_ref_model.sv
@@ -152,6 +152,10 @@
     line_t       lines1[$];
     int          ptr[2];
     int          issued;
+    int          slot_end[2][4];
+    bit          unsure;
+    logic [1:0]  skipped_old;
+    logic [1:0]  skipped_new;
 
     function new(int id, int cycle, int grant_cycle, logic [31:0] key, logic [36:0] region, entry_t entry);
       this.id = id;
@@ -170,9 +174,21 @@
             else lines0.push_back(line);
           end
         end
+        slot_end[0][s] = lines0.size();
+        slot_end[1][s] = lines1.size();
       end
     endfunction
 
+    // A lane lists slot 0 first, so the lines that a slot limit leaves are a prefix of it
+    function int allowed(int lane, logic [1:0] skipped);
+      return slot_end[lane][3 - skipped];
+    endfunction
+
+    function void limit(logic [1:0] skipped);
+      while (lines0.size() > allowed(0, skipped)) void'(lines0.pop_back());
+      while (lines1.size() > allowed(1, skipped)) void'(lines1.pop_back());
+    endfunction
+
     function int size(int lane);
       return lane ? lines1.size() : lines0.size();
     endfunction
@@ -414,6 +430,13 @@
     bit            training_on;
     bit            expansion_on;
     logic [1:0]    min_confidence;
+    logic [1:0]    skipped_slots;
+    logic [1:0]    skipped_next;
+    bit            slots_unsure;
+    ipf_hit        unsure_hits[$];
+    int            slots_old_hits;
+    int            slots_new_hits;
+    int            slots_old_cycle;
     lookup_t       skid;
     ipf_scoreboard board;
     int            skid_cycle;
@@ -432,6 +455,8 @@
       training_on = 1;
       expansion_on = 1;
       min_confidence = 2'd1;
+      skipped_slots = 2'd0;
+      skipped_next = 2'd0;
       reset();
     endfunction
 
@@ -448,6 +473,7 @@
       skid_drops = 0;
       lines = 0;
       closed = 0;
+      unsure_hits.delete();
     endfunction
 
     function entry_t entry_of(logic [31:0] key);
@@ -501,10 +527,78 @@
       if (!expansion_on) return;
       hit = new(0, cycle, grant_cycle, lookup.key, lookup.region, entry_of(lookup.key));
       hit.conflict = conflict;
+
+      // While a new slot limit crosses into the clk domain a hit may take either value, so it
+      // expects the wider set and is judged by settle_slots
+      if (slots_unsure && skipped_next != skipped_slots) begin
+        hit.unsure = 1;
+        hit.skipped_old = skipped_slots;
+        hit.skipped_new = skipped_next;
+        hit.limit(skipped_slots < skipped_next ? skipped_slots : skipped_next);
+        if (hit.total() == 0) return;
+        board.add(hit);
+        hit.mandatory = 0;
+        unsure_hits.push_back(hit);
+        return;
+      end
+
+      // A hit left without lines takes no part in expansion
+      hit.limit(skipped_slots);
       lines += hit.total();
       if (hit.total() > 0) board.add(hit);
     endfunction
 
+    // Change of the slot limit: hits granted from now on may see either value
+    function void change_slots(logic [1:0] skipped);
+      skipped_next = skipped;
+      slots_unsure = 1;
+      slots_old_hits = 0;
+      slots_new_hits = 0;
+    endfunction
+
+    // The new value is in use for hits granted from now on
+    function void slots_in_use();
+      slots_unsure = 0;
+      skipped_slots = skipped_next;
+    endfunction
+
+    // Once their lines have left: every hit of the change took the old or the new limit whole,
+    // hits of one cycle took the same, and after the first hit with the new limit no hit took
+    // the old one
+    function void settle_slots(string label);
+      slots_old_cycle = -1;
+      foreach (unsure_hits[i]) begin
+        ipf_hit hit;
+        bit whole;
+        bit as_old;
+        bit as_new;
+        hit = unsure_hits[i];
+        whole = hit.issued == hit.ptr[0] + hit.ptr[1];
+        as_old = whole && hit.ptr[0] == hit.allowed(0, hit.skipped_old) && hit.ptr[1] == hit.allowed(1, hit.skipped_old);
+        as_new = whole && hit.ptr[0] == hit.allowed(0, hit.skipped_new) && hit.ptr[1] == hit.allowed(1, hit.skipped_new);
+        lines += hit.issued;
+        if (!as_old && !as_new) begin
+          board.fail($sformatf("%s: hit %0d (cycle %0d) issued %0d and %0d lines, neither the old nor the new slot limit",
+                               label, hit.id, hit.cycle, hit.ptr[0], hit.ptr[1]));
+        end
+        else if (as_old && !as_new) begin
+          if (slots_new_hits > 0) begin
+            board.fail($sformatf("%s: hit %0d (cycle %0d) took the old slot limit after an earlier hit took the new one",
+                                 label, hit.id, hit.cycle));
+          end
+          slots_old_hits++;
+          slots_old_cycle = hit.grant_cycle;
+        end
+        else if (as_new && !as_old) begin
+          if (hit.grant_cycle == slots_old_cycle) begin
+            board.fail($sformatf("%s: two hits of cycle %0d took different slot limits", label, hit.cycle));
+          end
+          slots_new_hits++;
+        end
+      end
+      unsure_hits.delete();
+    endfunction
+
     function void pred_cycle(int cycle, bit [1:0] valid, target_t target0, target_t target1);
       lookup_t new0;
       lookup_t new1;
@@ -576,7 +670,7 @@
   localparam logic [3:0] OP_ERROR = 4'd15;
 
   function automatic logic [31:0] ctrl_mask(int station);
-    return station == 0 ? 32'h7 : 32'h1;
+    return station <= 1 ? 32'h7 : 32'h1;
   endfunction
 
   function automatic logic [31:0] ctrl_default(int station);
