--- a/tb/lemon_ipf_tb_pkg.sv
+++ b/tb/lemon_ipf_tb_pkg.sv
@@ -220,6 +220,29 @@
       return spec;
     endfunction
 
+    // Lines in slots `first` to 3 alone, `least` to `most` of them a slot (parity 0 even, 1 odd, 2 both)
+    function spec_t slot_spec(int first, int parity, int least, int most);
+      spec_t spec;
+      spec = '0;
+      for (int s = 1; s < 4; s++) begin
+        int distance;
+        distance = $urandom_range(1, 4094) - 2047;
+        spec.off[s] = {distance[11:3], 3'(s)};
+      end
+      for (int s = first; s < 4; s++) begin
+        int count;
+        count = $urandom_range(least, most);
+        for (int n = 0; n < count; n++) begin
+          int b;
+          do begin
+            b = parity == 2 ? $urandom_range(0, 31) : 2 * $urandom_range(0, 15) + parity;
+          end while (spec.mask[s][b]);
+          spec.mask[s][b] = 1'b1;
+        end
+      end
+      return spec;
+    endfunction
+
     // One footprint through the retire stream: the target, then its lines, one a cycle.
     // Shuffled lines open the slots in another order and come back to used slots later.
     function void train(logic [31:0] key, spec_t spec, bit shuffle = 0);
--- a/tb/lemon_ipf_tests.sv
+++ b/tb/lemon_ipf_tests.sv
@@ -657,7 +657,11 @@
     logic [31:0] keys[3];
     logic [13:0] top;
     int lines_of_key;
-    max_cycles = 14000;
+    logic [31:0] slot_keys[8];
+    logic [31:0] empty_keys[4];
+    logic [31:0] even_keys[3];
+    longint lines_before;
+    max_cycles = 30000;
     bring_up();
 
     // Identity and control defaults, then every control register written and read back
@@ -666,11 +670,26 @@
       ring_read(s, 8'h00, value);
       ring_write(s, 8'h00, 32'hffff_ffff);
       ring_read(s, 8'h00, value);
+      if (s == 1 && value != 32'h7) board.fail($sformatf("ring_regs: station 1 CTRL reads %h after a write of all ones, expected 7", value));
       ring_write(s, 8'h00, 32'h0);
       ring_read(s, 8'h00, value);
       ring_write(s, 8'h00, ctrl_default(s));
     end
 
+    // Write acknowledge of station 1
+    for (int bits = 0; bits < 8; bits++) begin
+      logic [47:0] answer;
+      logic [31:0] data;
+      data = ({$urandom} & 32'hffff_fff8) | 32'(bits);
+      ring_access(ipf_ring_agent::packet(OP_WRITE, 1, 8'h00, data), answer);
+      if (answer[47:44] != OP_WRITE_ACK || answer[31:0] != 32'(bits)) begin
+        board.fail($sformatf("ring_regs: write of %h to station 1 CTRL answered %h, expected a WRITE_ACK of %0d", data, answer, bits));
+      end
+      ring_read(1, 8'h00, value);
+      if (value != 32'(bits)) board.fail($sformatf("ring_regs: station 1 CTRL reads %h after a write of %h", value, data));
+    end
+    ring_write(1, 8'h00, 32'h1);
+
     // Read-only and unknown addresses, and packets that are not for a station
     for (int s = 0; s < 4; s++) begin
       ring_write(s, 8'h01, 32'h1);
@@ -752,6 +771,77 @@
     ctrl_settle();
     model.expansion_on = 1;
 
+    // Each value of skipped_slots
+    for (int i = 0; i < 8; i++) begin
+      slot_keys[i] = stim.random_key(i % 4);
+      stim.train(slot_keys[i], stim.slot_spec(0, 2, 1, 4));
+    end
+    for (int i = 0; i < 4; i++) begin
+      empty_keys[i] = stim.random_key(i);
+      stim.train(empty_keys[i], stim.slot_spec(1, 2, 1, 3));
+    end
+    for (int i = 0; i < 3; i++) begin
+      even_keys[i] = stim.random_key(i == 2 ? 3 : i);
+      stim.train(even_keys[i], stim.slot_spec(0, 0, 1, 2));
+    end
+    stim.train_flush();
+    settle_and_read("ring_regs slot training");
+    counters.expect_training("ring_regs slot training", model);
+    for (int skipped = 0; skipped < 4; skipped++) begin
+      string label;
+      label = $sformatf("ring_regs skipped_slots %0d", skipped);
+      ring_write(1, 8'h00, {29'b0, 2'(skipped), 1'b1});
+      ctrl_settle();
+      model.skipped_slots = 2'(skipped);
+      strict_on();
+      for (int i = 0; i < 8; i += 2) begin
+        stim.pred_keys(2'b11, slot_keys[i], slot_keys[i + 1]);
+        stim.pred_idle(30);
+      end
+      stim.pred_keys(2'b01, empty_keys[skipped], '0);
+      stim.pred_idle(30);
+      settle_and_read(label);
+      counters.expect_lookups(label, model);
+      counters.expect_lines(label, model);
+      finish_phase(label);
+    end
+
+    // At skipped_slots 3 a hit whose slot 0 is empty has no line. It counts as a hit but takes no
+    // lane and is no late drop, also beside a hit that waits for its lane.
+    counters.mark_base();
+    stim.pred_keys(2'b01, empty_keys[0], '0);
+    stim.pred_idle(20);
+    stim.pred_keys(2'b11, empty_keys[1], empty_keys[2]);
+    stim.pred_idle(20);
+    settle_and_read("ring_regs empty hits");
+    counters.expect_lookups("ring_regs empty hits", model);
+    counters.expect_delta("ring_regs empty hits", C_HITS, 3);
+    counters.expect_delta("ring_regs empty hits", C_LINES, 0);
+    counters.expect_delta("ring_regs empty hits", C_LATE_DROPS, 0);
+    counters.mark_base();
+    lines_before = model.lines;
+    strict_on();
+    stim.pred_keys(2'b11, empty_keys[3], slot_keys[0]);
+    stim.pred_idle(20);
+    stim.pred_keys(2'b11, slot_keys[1], empty_keys[0]);
+    stim.pred_idle(20);
+    stim.pred_keys(2'b11, even_keys[0], even_keys[1]);
+    stim.pred_keys(2'b11, empty_keys[2], even_keys[2]);
+    stim.pred_idle(20);
+    settle_and_read("ring_regs empty hits beside others");
+    counters.expect_lookups("ring_regs empty hits beside others", model);
+    counters.expect_delta("ring_regs empty hits beside others", C_HITS, 8);
+    counters.expect_delta("ring_regs empty hits beside others", C_LINES, model.lines - lines_before);
+    counters.expect_delta("ring_regs empty hits beside others", C_LATE_DROPS, 0);
+    finish_phase("ring_regs empty hits beside others");
+    ring_write(1, 8'h00, 32'h1);
+    ctrl_settle();
+    model.skipped_slots = 2'd0;
+
+    // Writes in mid-traffic
+    slot_change("ring_regs slots 0 to 3", 2'd0, 2'd3, 0);
+    slot_change("ring_regs slots 3 to 0", 2'd3, 2'd0, 0);
+
     // The same target twice: filtered, then with the filter off issued again
     top = stim.fresh_top();
     for (int pass = 0; pass < 4; pass++) begin
@@ -836,6 +926,95 @@
     counters.expect_lookups("ring_regs under traffic", model);
   endtask
 
+  // A new slot limit reaches the clk domain in mid-traffic, from a WRITE of station 1 or, with
+  // by_reset set, from a reset of the ring domain alone. Dense odd hits hold entries on lane 1
+  // across the change, and pairs of even hits put their second hit in the lane 0 waiter.
+  task automatic slot_change(string label, logic [1:0] skipped_old, logic [1:0] skipped_new, bit by_reset);
+    logic [31:0] dense_keys[5];
+    logic [31:0] pair_keys[48];
+    logic [31:0] late_keys[4];
+    ipf_hit dense[5];
+    logic [31:0] value;
+    int start;
+    int held_lines;
+    int mark;
+
+    for (int i = 0; i < 5; i++) begin
+      dense_keys[i] = stim.random_key(i % 4);
+      stim.train(dense_keys[i], stim.slot_spec(0, 1, 16, 16));
+    end
+    for (int i = 0; i < 48; i++) begin
+      pair_keys[i] = stim.random_key(i % 4);
+      stim.train(pair_keys[i], stim.slot_spec(0, 0, 1, 1));
+    end
+    for (int i = 0; i < 4; i++) begin
+      late_keys[i] = stim.random_key(i);
+      stim.train(late_keys[i], stim.slot_spec(0, 2, 1, 2));
+    end
+    stim.train_flush();
+    settle_and_read({label, " training"});
+    counters.expect_training({label, " training"}, model);
+    counters.mark_base();
+
+    // Dense hits, then a pair every ten cycles, then single hits
+    mark = 20 + int'(by_reset) * 2 + int'(skipped_new);
+    strict_on();
+    for (int i = 0; i < 5; i++) stim.pred_keys(2'b01, dense_keys[i], '0, i == 0 ? mark : 0);
+    stim.pred_idle(5);
+    for (int i = 0; i < 48; i += 2) begin
+      stim.pred_keys(2'b11, pair_keys[i], pair_keys[i + 1]);
+      stim.pred_idle(9);
+    end
+    stim.pred_idle(20);
+    for (int i = 0; i < 4; i++) begin
+      stim.pred_keys(2'b01, late_keys[i], '0);
+      stim.pred_idle(20);
+    end
+
+    // The first two pairs are granted before the change starts. The clk domain keeps its copy
+    // through a ring reset, so the change starts at e5 there.
+    wait_mark(mark);
+    start = marks[mark];
+    if (by_reset) begin
+      wait_cycle(start + 30);
+      fork
+        ring_reset_pulse(19.0);
+      join_none
+      wait (!ring_rst_n);
+      wait (ring_rst_n);
+      wait (ring_accept_from != 1 << 30);
+      model.change_slots(skipped_new);
+      ring_read(1, 8'h00, value);
+      if (value != 32'h1) board.fail($sformatf("%s: station 1 CTRL reads %h in the first cycle after the ring reset", label, value));
+      while (rcyc <= ring_accept_from + 16) @(negedge ring_clk);
+    end
+    else begin
+      wait_cycle(start + 26);
+      model.change_slots(skipped_new);
+      wait_cycle(start + 30);
+      ring_write(1, 8'h00, {29'b0, skipped_new, 1'b1});
+      ring_idle(16);
+    end
+    model.slots_in_use();
+
+    // With at most one slot skipped the dense hits outlast the crossing
+    held_lines = 0;
+    for (int i = 0; i < 5; i++) begin
+      dense[i] = find_hit(dense_keys[i], start);
+      if (dense[i] == null) board.fail($sformatf("%s: no hit for dense target %0d", label, i));
+      else held_lines += dense[i].size(1) - dense[i].ptr[1];
+    end
+    if (skipped_old <= 1 && held_lines == 0) board.fail($sformatf("%s: no line of a dense hit was left when the new limit was due", label));
+
+    settle_and_read(label);
+    model.settle_slots(label);
+    counters.expect_lookups(label, model);
+    counters.expect_lines(label, model);
+    finish_phase(label);
+    $display("%s: %0d dense lines held at the deadline, %0d pair hits with the old limit, %0d with the new",
+             label, held_lines, model.slots_old_hits, model.slots_new_hits);
+  endtask
+
   // ---------------------------------------------------------------------------
   task automatic test_training_loop();
     target_t target_a;
@@ -1074,14 +1253,18 @@
     logic [31:0] value;
     logic [31:0] key_low;
     logic [31:0] key_high;
+    logic [31:0] key_slots;
+    int first;
     int cycles;
     max_cycles = 9000;
     bring_up();
 
-    // Minimum confidence 2 stays programmed through every clk reset
+    // Minimum confidence 2 and skipped_slots 2 stay programmed through every clk reset
     ring_write(0, 8'h00, 32'h5);
+    ring_write(1, 8'h00, 32'h5);
     ctrl_settle();
     model.min_confidence = 2'd2;
+    model.skipped_slots = 2'd2;
     key_low = stim.random_key(0);
     key_high = stim.random_key(1);
     stim.train(key_low, stim.random_spec(2, 1, 3));
@@ -1113,7 +1296,12 @@
     ring_read(0, 8'h00, value);
     wait (rst_n);
     @(posedge ring_clk);
-    ring_read(0, 8'h00, value);
+    first = agent.send(ipf_ring_agent::packet(OP_READ, 0, 8'h00, 32'h0));
+    void'(agent.send(ipf_ring_agent::packet(OP_READ, 1, 8'h00, 32'h0)));
+    while (!agent.answered(first + 1)) @(negedge ring_clk);
+    void'(agent.take(first));
+    value = agent.take(first + 1);
+    if (value != 32'h5) board.fail($sformatf("reset_clk: station 1 CTRL reads %h after the clk reset, expected 5", value));
     after_clk_reset();
     settle_and_read("reset_clk after reset");
     counters.expect_count("reset_clk after reset", C_HITS, 0);
@@ -1128,20 +1316,26 @@
     stim.pred_sync();
     key_low = stim.random_key(2);
     key_high = stim.random_key(3);
+    key_slots = stim.random_key(0);
     stim.train(key_low, stim.random_spec(2, 1, 3));
     stim.train(key_high, stim.random_spec(2, 1, 3));
+    stim.train(key_slots, stim.slot_spec(0, 2, 1, 3));
     stim.train_flush();
     stim.train(key_high, stim.random_spec(2, 1, 3));
+    stim.train(key_slots, stim.slot_spec(0, 2, 1, 3));
     stim.train_flush();
     stim.retire_idle(40);
     wait_streams();
     stim.pred_keys(2'b01, key_low, '0);
     stim.pred_keys(2'b01, key_high, '0);
     stim.pred_idle(20);
+    stim.pred_keys(2'b01, key_slots, '0);
+    stim.pred_idle(20);
     settle_and_read("reset_clk programmed");
     counters.expect_lookups("reset_clk programmed", model);
     counters.expect_training("reset_clk programmed", model);
-    if (model.hits != 1) board.fail("reset_clk: model expects one hit");
+    counters.expect_lines("reset_clk programmed", model);
+    if (model.hits != 2) board.fail("reset_clk: model expects two hits");
     finish_phase("reset_clk programmed");
 
     // Pulses of two clk periods, the second between two ring_clk edges
@@ -1215,6 +1409,12 @@
     end
     settle_and_read("reset_ring transfers");
     counters.expect_lookups("reset_ring transfers", model);
+
+    // With skipped_slots 1 programmed, a ring reset alone in mid-traffic brings back the default
+    ring_write(1, 8'h00, 32'h3);
+    ctrl_settle();
+    model.skipped_slots = 2'd1;
+    slot_change("reset_ring slots 1 to default", 2'd1, 2'd0, 1);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1228,12 +1428,14 @@
 
     // Programmed values that both resets must undo
     ring_write(0, 8'h00, 32'h5);
+    ring_write(1, 8'h00, 32'h7);
     ring_write(2, 8'h00, 32'h0);
     ctrl_settle();
     model.min_confidence = 2'd2;
+    model.skipped_slots = 2'd3;
     board.filter_on = 0;
     key = stim.random_key(0);
-    stim.train(key, stim.random_spec(2, 1, 3));
+    stim.train(key, stim.slot_spec(0, 2, 1, 3));
     stim.train_flush();
     settle_and_read("reset_both training");
     for (int c = 0; c < 200; c++) stim.pred_keys(2'b11, key, stim.random_key(1));
@@ -1254,19 +1456,22 @@
     wait (ring_rst_n);
     ring_idle(5);
     ring_read(0, 8'h00, value);
+    ring_read(1, 8'h00, value);
+    if (value != 32'h1) board.fail($sformatf("reset_both: station 1 CTRL reads %h after both resets, expected 1", value));
     ring_read(2, 8'h00, value);
     model.min_confidence = 2'd1;
+    model.skipped_slots = 2'd0;
     board.filter_on = 1;
     after_clk_reset();
     settle_and_read("reset_both after reset");
     for (int i = 1; i < 16; i++) counters.expect_count("reset_both after reset", i, 0);
     check_first_accepted("reset_both", marks[7], cycles, counters.now[C_LOOKUPS]);
 
-    // Defaults in use: confidence one hits, and the filter drops a repeat
+    // Defaults in use: confidence one hits, every slot is expanded, and the filter drops a repeat
     strict_on();
     stim.retire_sync();
     key = stim.random_key(2);
-    stim.train(key, stim.random_spec(2, 2, 4));
+    stim.train(key, stim.slot_spec(0, 2, 1, 2));
     stim.train_flush();
     stim.retire_idle(40);
     wait_streams();
