// Test programs of the Lemon-IPF testbench, included into lemon_ipf_tb

  function automatic ipf_hit find_hit(logic [31:0] key, int from_cycle);
    foreach (board.hits[i]) begin
      if (board.hits[i].key == key && board.hits[i].cycle >= from_cycle) return board.hits[i];
    end
    return null;
  endfunction

  // The first accepted predict cycle after a clk reset, from a stream of one lookup a cycle
  task automatic check_first_accepted(string label, int first_cycle, int cycles, longint lookups);
    int accepted;
    accepted = first_cycle + cycles - int'(lookups);
    if (accepted != accept_from) begin
      board.fail($sformatf("%s: first target taken in cycle %0d, expected the cycle ending at e261, %0d", label, accepted, accept_from));
    end
    model.lookups = lookups;
  endtask

  // ---------------------------------------------------------------------------
  task automatic test_workload();
    int window;
    max_cycles = 8000;
    bring_up();
    stim.train_banks(4, 2, 1, 3);
    stim.train_flush();
    settle_and_read("workload training");
    counters.expect_training("workload training", model);
    counters.expect_count("workload training", C_LOOKUPS, 0);
    counters.mark_base();

    board.latency_on = 1;
    window = 1000;
    for (int c = 0; c < window; c++) begin
      stim.pred_pair(c == 0 ? 1 : 0);
      // Lines far from every open footprint keep the marking logic busy
      stim.retire_noise();
    end
    wait_mark(1);
    window_lo = marks[1] + 11;
    window_hi = marks[1] + 11 + window;
    settle_and_read("workload");
    counters.expect_lookups("workload", model);
    counters.expect_delta("workload", C_LATE_DROPS, 0);
    counters.expect_delta("workload", C_FILTER_DROPS, 0);
    counters.expect_delta("workload", C_HELD, 0);
    $display("FIGURE lookups_per_100_cycles %0d", counters.delta(C_LOOKUPS) * 100 / window);
    $display("FIGURE prefetches_per_100_cycles %0d", window_transfers * 100 / window);
  endtask

  // ---------------------------------------------------------------------------
  task automatic test_latency_pairs();
    logic [31:0] even_keys[4];
    ipf_hit hit;
    int start;
    int expected[3];
    logic [31:0] crossed_keys[8];
    logic [31:0] tree_keys[$];
    longint lines_before;
    max_cycles = 12000;
    bring_up();
    stim.train_banks(6, 2, 1, 4);
    for (int i = 0; i < 4; i++) begin
      even_keys[i] = stim.random_key(i);
      stim.train(even_keys[i], stim.random_spec(0, 2, 4));
    end
    for (int i = 0; i < 8; i++) begin
      logic [31:0] key;
      key = stim.random_key(i % 4);
      stim.bank_keys[i % 4].push_back(key);
      stim.train(key, stim.random_spec(i % 2, 1, 3));
    end
    stim.train_flush();
    settle_and_read("latency_pairs training");
    counters.expect_training("latency_pairs training", model);
    counters.mark_base();

    // Two hits a cycle for 100 cycles
    board.latency_on = 1;
    for (int c = 0; c < 100; c++) stim.pred_pair(c == 0 ? 1 : 0);
    wait_mark(1);
    start = marks[1];
    settle_and_read("latency_pairs stream");
    counters.expect_lookups("latency_pairs stream", model);
    counters.expect_delta("latency_pairs stream", C_LATE_DROPS, board.unissued_hits(start));
    $display("latency_pairs: %0d late drops, %0d entry evictions", counters.delta(C_LATE_DROPS), counters.delta(C_EVICTIONS));
    board.retire_all();
    counters.mark_base();

    // A and B in one cycle, C and D in the next, even lines only
    stim.pred_keys(2'b11, even_keys[0], even_keys[1], 2);
    stim.pred_keys(2'b11, even_keys[2], even_keys[3]);
    wait_mark(2);
    start = marks[2];
    settle_and_read("latency_pairs A B C D");
    counters.expect_lookups("latency_pairs A B C D", model);
    counters.expect_delta("latency_pairs A B C D", C_LATE_DROPS, 1);
    expected = '{11, 12, 12};
    for (int i = 0; i < 4; i++) begin
      hit = find_hit(even_keys[i], start);
      if (hit == null) board.fail($sformatf("latency_pairs: no hit for target %0d", i));
      else if (i == 3 && hit.issued != 0) board.fail("latency_pairs: target D was expanded, expected it dropped");
      else if (i < 3 && hit.latency != expected[i]) begin
        board.fail($sformatf("latency_pairs: target %0d reached the port after %0d cycles, expected %0d", i, hit.latency, expected[i]));
      end
    end
    board.retire_all();

    // Crossed pairs: hit 0 has odd lines only and hit 1 even lines only, so both are placed at once
    for (int i = 0; i < 4; i++) begin
      crossed_keys[2 * i] = stim.random_key(i);
      crossed_keys[2 * i + 1] = stim.random_key((i + 1) % 4);
      stim.train(crossed_keys[2 * i], stim.random_spec(1, 1, 3));
      stim.train(crossed_keys[2 * i + 1], stim.random_spec(0, 1, 3));
    end

    // Two lines on the other lane of a hit, one pair for every node of the 64-line tree that
    // counts them, so the entry of each hit knows it has a second line there
    for (int level = 1; level <= 6; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        int leaf;
        leaf = node << level;
        // Straight pairs count the second lane of both hits, crossed pairs the first lane of one
        for (int kind = 0; kind < 6; kind++) begin
          logic [31:0] key;
          spec_t spec;
          key = stim.random_key((tree_keys.size() + kind % 2) % 4);
          tree_keys.push_back(key);
          case (kind)
            0: spec = two_line_spec(0, leaf, leaf + (1 << (level - 1)));
            1: spec = two_line_spec(1, leaf, leaf + (1 << (level - 1)));
            2: spec = two_line_spec(1, leaf, leaf + (1 << (level - 1)));
            3: spec = stim.random_spec(0, 1, 1);
            4: spec = stim.random_spec(1, 1, 1);
            default: spec = two_line_spec(0, leaf, leaf + (1 << (level - 1)));
          endcase
          stim.train(key, spec);
        end
      end
    end
    stim.train_flush();
    settle_and_read("latency_pairs crossed training");
    counters.expect_training("latency_pairs crossed training", model);
    counters.mark_base();
    lines_before = model.lines;
    strict_on();
    stim.pred_push(2'b00, '0, '0, 3);
    for (int i = 0; i < 4; i++) begin
      stim.pred_keys(2'b11, crossed_keys[2 * i], crossed_keys[2 * i + 1]);
      stim.pred_idle(20);
    end
    wait_streams();
    wait_clk(30);
    for (int i = 0; i < 8; i++) begin
      hit = find_hit(crossed_keys[i], marks[3]);
      if (hit == null) board.fail($sformatf("latency_pairs: no hit for crossed target %0d", i));
      else if (hit.latency != 11) begin
        board.fail($sformatf("latency_pairs: crossed target %0d reached the port after %0d cycles, expected 11", i, hit.latency));
      end
    end
    for (int i = 0; i < tree_keys.size(); i += 2) begin
      stim.pred_keys(2'b11, tree_keys[i], tree_keys[i + 1]);
      stim.pred_idle(6);
    end
    settle_and_read("latency_pairs crossed");
    counters.expect_lookups("latency_pairs crossed", model);
    counters.expect_delta("latency_pairs crossed", C_LATE_DROPS, 0);
    counters.expect_delta("latency_pairs crossed", C_EVICTIONS, 0);
    counters.expect_delta("latency_pairs crossed", C_LINES, model.lines - lines_before);
    finish_phase("latency_pairs crossed");
  endtask

  // Hit whose first line is on lane `first`, with one line of that lane in each used slot and
  // exactly two lines on the other lane, at lane positions a and b (16 a slot)
  function automatic spec_t two_line_spec(int first, int a, int b);
    spec_t spec;
    spec = '0;
    for (int s = 0; s <= b / 16; s++) begin
      if (s != 0) spec.off[s] = {9'($urandom_range(1, 511)), 3'(s)};
      spec.mask[s][14 + first] = 1'b1;
    end
    spec.mask[a / 16][2 * (a % 16) + 1 - first] = 1'b1;
    spec.mask[b / 16][2 * (b % 16) + 1 - first] = 1'b1;
    return spec;
  endfunction

  // ---------------------------------------------------------------------------
  task automatic test_same_line();
    target_t targets[$];
    logic [31:0] sig;
    int distinct;
    longint issued_before;
    line_t seen[line_t];
    target_t window_targets[$];
    line_t window_x[5];
    line_t window_y;
    max_cycles = 8000;
    bring_up();

    // Both targets of a cycle share a region, so equal footprints give equal lines
    sig = stim.plan_psig;
    for (int i = 0; i < 8; i++) begin
      target_t target0;
      target_t target1;
      logic [31:0] key0;
      logic [31:0] key1;
      spec_t spec0;
      spec_t spec1;
      do begin
        target0 = {stim.fresh_top(), 32'($urandom), 2'b0};
        target1 = target0;
        target1[2] = ~target1[2];
        key0 = ipf_math::sig_next(sig, target0);
        key1 = ipf_math::sig_next(key0, target1);
      end while (stim.slot_taken[key0[9:0]] || stim.slot_taken[key1[9:0]] || key0[9:0] == key1[9:0]);
      stim.slot_taken[key0[9:0]] = 1;
      stim.slot_taken[key1[9:0]] = 1;
      sig = key1;
      targets.push_back(target0);
      targets.push_back(target1);
      spec0 = stim.random_spec(i % 3, 1, 4);
      spec1 = spec0;
      // Every fourth pair shares only its first lines: slot 0 starts both lanes
      if (i % 4 == 3) begin
        spec0 = stim.random_spec(2, 1, 4);
        spec0.mask[0][1:0] = 2'b11;
        spec1 = spec0;
        spec1.mask[0] = spec0.mask[0] | ({$urandom} & 32'hffff_fffc);
      end
      stim.train(key0, spec0);
      stim.train(key1, spec1);
    end
    stim.train_flush();
    settle_and_read("same_line training");
    counters.expect_training("same_line training", model);
    counters.mark_base();

    strict_on();
    issued_before = board.issued;
    for (int i = 0; i < targets.size(); i += 2) begin
      stim.pred_push(2'b11, targets[i], targets[i + 1]);
      stim.pred_idle(30);
    end
    settle_and_read("same_line");
    counters.expect_lookups("same_line", model);
    counters.expect_lines("same_line", model);
    distinct = 0;
    foreach (board.hits[i]) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int j = 0; j < board.hits[i].size(lane); j++) begin
          if (!seen.exists(board.hits[i].line_at(lane, j))) begin
            seen[board.hits[i].line_at(lane, j)] = '0;
            distinct++;
          end
        end
      end
    end
    if (board.issued - issued_before != distinct) begin
      board.fail($sformatf("same_line: %0d requests for %0d distinct lines", board.issued - issued_before, distinct));
    end
    counters.expect_delta("same_line", C_FILTER_DROPS, model.lines - distinct);
    finish_phase("same_line");

    // Filter window on lane 0: hit A and then hit B both start with line X of A's region. B follows
    // one to four cycles later and its X is dropped. In the last case A emits Y, on X's index with
    // another tag, between the two, and the second X passes.
    settle_and_read("same_line window start");
    counters.mark_base();
    sig = stim.plan_psig;
    window_targets.delete();
    for (int i = 0; i < 5; i++) begin
      target_t target0;
      target_t target1;
      logic [31:0] key0;
      logic [31:0] key1;
      spec_t spec;
      int bit_x;
      do begin
        target0 = {stim.fresh_top(), 32'($urandom), 2'b0};
        target1 = target0;
        target1[2] = ~target1[2];
        key0 = ipf_math::sig_next(sig, target0);
        key1 = ipf_math::sig_next(key0, target1);
      end while (stim.slot_taken[key0[9:0]] || stim.slot_taken[key1[9:0]] || key0[9:0] == key1[9:0]);
      stim.slot_taken[key0[9:0]] = 1;
      stim.slot_taken[key1[9:0]] = 1;
      sig = key1;
      window_targets.push_back(target0);
      window_targets.push_back(target1);
      bit_x = 2 * $urandom_range(0, 15);
      spec = '0;
      spec.mask[0][bit_x] = 1'b1;
      stim.train(key1, spec);
      window_x[i] = {target0[47:11], 5'(bit_x)};
      if (i == 4) begin
        spec.off[1] = 12'h8 << $urandom_range(0, 7);
        spec.mask[1][bit_x] = 1'b1;
        window_y = {ipf_math::slot_region(target0[47:11], spec.off[1]), 5'(bit_x)};
      end
      stim.train(key0, spec);
    end
    stim.train_flush();
    settle_and_read("same_line window training");
    counters.mark_base();
    lane_log[0].delete();
    lane_log[1].delete();
    lane_log_on = 1;
    strict_on();
    for (int i = 0; i < 5; i++) begin
      stim.pred_push(2'b01, window_targets[2 * i], '0);
      stim.pred_idle(i == 4 ? 1 : i);
      stim.pred_push(2'b01, window_targets[2 * i + 1], '0);
      stim.pred_idle(30);
    end
    settle_and_read("same_line window");
    lane_log_on = 0;
    begin
      line_t expected[$];
      for (int i = 0; i < 4; i++) expected.push_back(window_x[i]);
      expected.push_back(window_x[4]);
      expected.push_back(window_y);
      expected.push_back(window_x[4]);
      if (lane_log[0] != expected || lane_log[1].size() != 0) begin
        board.fail($sformatf("same_line window: lane 0 issued %0d lines, expected X once for gaps of 1 to 4 cycles, then X, Y, X",
                             lane_log[0].size()));
        foreach (lane_log[0][i]) $display("same_line window: lane 0 issued %h", lane_log[0][i]);
      end
    end
    counters.expect_delta("same_line window", C_FILTER_DROPS, 4);
    counters.expect_lookups("same_line window", model);
    finish_phase("same_line window");
  endtask

  // ---------------------------------------------------------------------------
  task automatic test_queue_burst();
    logic [31:0] burst_keys[4];
    ipf_hit burst[4];
    logic [31:0] evict_keys[9];
    logic [31:0] tail_keys[$];
    logic [31:0] single_keys[8];
    max_cycles = 20000;
    bring_up();
    stim.train_banks(3, 2, 3, 6);
    stim.train_flush();
    settle_and_read("queue_burst training");
    counters.expect_training("queue_burst training", model);
    counters.mark_base();

    strict_on();
    gap_check = 1;

    // Single hits: every line of a lane follows the one before it
    board.latency_on = 1;
    board.line_limit_on = 1;
    for (int i = 0; i < 6; i++) begin
      stim.pred_keys(2'b01, stim.any_key(i % 4), '0);
      stim.pred_idle(24);
    end
    wait_streams();
    wait_clk(30);
    board.line_limit_on = 0;

    // Four hits in two cycles: new hits take the lanes first, then entries drain oldest first
    for (int i = 0; i < 4; i++) burst_keys[i] = stim.any_key(i);
    lane_log[0].delete();
    lane_log[1].delete();
    lane_log_on = 1;
    stim.pred_keys(2'b11, burst_keys[0], burst_keys[1], 4);
    stim.pred_keys(2'b11, burst_keys[2], burst_keys[3]);
    stim.pred_idle(40);
    wait_streams();
    wait_clk(20);
    lane_log_on = 0;
    for (int i = 0; i < 4; i++) burst[i] = find_hit(burst_keys[i], marks[4]);
    if (burst[0] == null || burst[1] == null || burst[2] == null || burst[3] == null) begin
      board.fail("queue_burst: a hit of the burst is missing");
    end
    else begin
      line_t expected[2][$];
      expected[0].push_back(burst[0].lines0[0]);
      expected[0].push_back(burst[2].lines0[0]);
      expected[1].push_back(burst[1].lines1[0]);
      expected[1].push_back(burst[3].lines1[0]);
      for (int h = 0; h < 4; h++) begin
        for (int j = (h % 2 == 0) ? 1 : 0; j < burst[h].lines0.size(); j++) expected[0].push_back(burst[h].lines0[j]);
        for (int j = (h % 2 == 1) ? 1 : 0; j < burst[h].lines1.size(); j++) expected[1].push_back(burst[h].lines1[j]);
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_log[lane] != expected[lane]) begin
          board.fail($sformatf("queue_burst: lane %0d issued the burst's %0d lines in another order than new hits first, then entries oldest first",
                               lane, expected[lane].size()));
        end
      end
    end

    // Ready toggling
    board.latency_on = 0;
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 12; i++) begin
      stim.pred_keys(2'b01, stim.any_key(i % 4), '0);
      stim.pred_idle(11);
    end
    wait_streams();
    wait_clk(60);

    // A stall with hits arriving, then ready high again
    ready_mode = READY_LOW;
    for (int i = 0; i < 6; i++) begin
      stim.pred_keys(2'b01, stim.any_key(i % 4), '0);
      stim.pred_idle(4);
    end
    wait_streams();
    wait_clk(40);
    ready_mode = READY_HIGH;
    wait_clk(100);

    settle_and_read("queue_burst");
    gap_check = 0;
    counters.expect_lookups("queue_burst", model);
    counters.expect_lines("queue_burst", model);
    counters.expect_delta("queue_burst", C_FILTER_DROPS, 0);
    counters.expect_delta("queue_burst", C_HELD, 0);
    if (counters.delta(C_FIFO_WRITES) == 0) board.fail("queue_burst: the stall put no line into the FIFO");
    finish_phase("queue_burst");

    // Long-lived entries: seven dense hits keep every entry busy, each lane drains them oldest
    // first, and every hit's lines leave in slot order and bit order
    for (int round = 0; round < 3; round++) begin
      logic [31:0] dense_keys[7];
      string label;
      label = $sformatf("queue_burst dense round %0d", round);
      for (int i = 0; i < 7; i++) begin
        dense_keys[i] = stim.random_key(i % 4);
        stim.train(dense_keys[i], stim.dense_spec(), round == 2);
      end
      stim.train_flush();
      settle_and_read($sformatf("%s training", label));
      counters.expect_training($sformatf("%s training", label), model);

      strict_on();
      gap_check = 1;
      board.latency_on = 1;
      // Two hits a cycle, then one a cycle, then one every third cycle
      if (round == 0) begin
        for (int i = 0; i < 6; i += 2) stim.pred_keys(2'b11, dense_keys[i], dense_keys[i + 1]);
        stim.pred_keys(2'b01, dense_keys[6], '0);
      end
      else begin
        for (int i = 0; i < 7; i++) begin
          stim.pred_keys(2'b01, dense_keys[i], '0);
          stim.pred_idle(round == 1 ? 0 : 2);
        end
      end
      settle_and_read(label, 300);
      gap_check = 0;
      board.latency_on = 0;
      counters.expect_lookups(label, model);
      counters.expect_lines(label, model);
      finish_phase(label);
    end

    // Tail hits: both lanes end in two adjacent lines that split at one node of the tree that
    // counts an entry's remaining lines. Position 0 always leaves before the entry takes the hit,
    // so the node of positions 0 and 1 is left out.
    for (int level = 1; level <= 6; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        int low;
        logic [31:0] key;
        low = (node << level) + (1 << (level - 1)) - 1;
        if (low > 0) begin
          key = stim.random_key(tail_keys.size() % 4);
          tail_keys.push_back(key);
          stim.train(key, tail_spec(low));
        end
      end
    end

    // One-line hits, even lines on banks 0 to 3, then odd
    for (int i = 0; i < 8; i++) begin
      spec_t spec;
      spec = '0;
      spec.mask[0][i / 4] = 1'b1;
      single_keys[i] = stim.random_key(i % 4);
      stim.train(single_keys[i], spec);
    end
    stim.train_flush();
    settle_and_read("queue_burst tails training");
    counters.expect_training("queue_burst tails training", model);

    // Each round fills the seven entries in order, a tail hit on one lane beside a one-line hit on
    // the other, so no entry gets a lane until the round ends. Every tail hit visits every entry
    // with lane 0 first and again with lane 1 first, because the pair at positions 1 and 2 can
    // only be held on the lane that did not give the first line.
    strict_on();
    gap_check = 1;
    board.latency_on = 1;
    for (int first = 0; first < 2; first++) begin
      for (int round = 0; round < tail_keys.size(); round++) begin
        for (int entry = 0; entry < EXPANSION_ENTRIES; entry++) begin
          logic [31:0] key;
          key = tail_keys[(round + entry) % tail_keys.size()];
          stim.pred_keys(2'b11, key, single_keys[4 * (1 - first) + (int'(key[1:0]) + 1) % 4]);
        end
        // Seven entries of at most six lines a lane drain before the next round
        stim.pred_idle(50);
      end
    end
    settle_and_read("queue_burst tails");
    gap_check = 0;
    board.latency_on = 0;
    counters.expect_lookups("queue_burst tails", model);
    counters.expect_lines("queue_burst tails", model);
    finish_phase("queue_burst tails");

    // Seven dense hits, one a cycle, fill every entry. A pair in the next cycle takes both lanes and
    // replaces the two oldest entries.
    for (int i = 0; i < 9; i++) begin
      evict_keys[i] = stim.random_key(i % 4);
      stim.train(evict_keys[i], stim.dense_spec());
    end
    stim.train_flush();
    settle_and_read("queue_burst evictions training");
    counters.mark_base();
    for (int i = 0; i < 7; i++) stim.pred_keys(2'b01, evict_keys[i], '0);
    stim.pred_keys(2'b11, evict_keys[7], evict_keys[8]);
    settle_and_read("queue_burst evictions", 300);
    counters.expect_delta("queue_burst evictions", C_EVICTIONS, 2);
    counters.expect_delta("queue_burst evictions", C_LATE_DROPS, 0);
    counters.expect_delta("queue_burst evictions", C_HITS, 9);
    board.retire_all();
  endtask

  // Tail hit: on both lanes, positions 0 and 1, the first position of each slot below `low`, then
  // low and low + 1 (16 lane positions a slot)
  function automatic spec_t tail_spec(int low);
    spec_t spec;
    spec = '0;
    for (int s = 1; s <= (low + 1) / 16; s++) spec.off[s] = {9'($urandom_range(1, 511)), 3'(s)};
    for (int position = 0; position <= low + 1; position++) begin
      if (position < 2 || position % 16 == 0 || position >= low) begin
        spec.mask[position / 16][2 * (position % 16) +: 2] = 2'b11;
      end
    end
    return spec;
  endfunction

  // ---------------------------------------------------------------------------
  task automatic test_backpressure();
    int start;
    max_cycles = 8000;
    bring_up();
    stim.train_banks(4, 2, 6, 10);
    stim.train_flush();
    settle_and_read("backpressure training");
    counters.expect_training("backpressure training", model);
    counters.mark_base();

    ready_mode = READY_LOW;
    start = cyc;
    for (int i = 0; i < 150; i++) begin
      stim.pred_keys(2'b01, stim.any_key(i % 4), '0);
      stim.pred_idle(1);
    end
    wait_cycle(start + 1000);
    longest_run = '{0, 0};
    ready_mode = READY_HIGH;
    wait_clk(QUEUE_CAPACITY + 20);
    for (int p = 0; p < 2; p++) begin
      if (longest_run[p] < QUEUE_CAPACITY) begin
        board.fail($sformatf("backpressure: lane %0d issued %0d lines in a row after the stall, expected at least %0d",
                             p, longest_run[p], QUEUE_CAPACITY));
      end
    end
    settle_and_read("backpressure");
    counters.expect_lookups("backpressure", model);
    if (counters.delta(C_HELD) == 0) board.fail("backpressure: expansion was never held");
    if (counters.delta(C_FIFO_WRITES) < 2 * (QUEUE_CAPACITY - 3)) board.fail("backpressure: the FIFOs were not filled");
    $display("backpressure: %0d lines, %0d late drops, %0d held cycles, %0d fifo writes",
             counters.delta(C_LINES), counters.delta(C_LATE_DROPS), counters.delta(C_HELD), counters.delta(C_FIFO_WRITES));
  endtask

  // ---------------------------------------------------------------------------
  task automatic test_conflicts();
    max_cycles = 6000;
    bring_up();
    stim.train_banks(4, 2, 1, 3);
    stim.train_flush();
    settle_and_read("conflicts training");
    counters.expect_training("conflicts training", model);
    counters.mark_base();

    strict_on();

    // One conflict, the skid entry leaves in the next cycle
    for (int bank = 0; bank < 4; bank++) begin
      stim.pred_keys(2'b11, stim.bank_keys[bank][0], stim.bank_keys[bank][1]);
      stim.pred_idle(20);
    end

    // Skid entry leaves beside a new conflict on another bank
    stim.pred_keys(2'b11, stim.bank_keys[0][2], stim.bank_keys[0][3]);
    stim.pred_keys(2'b11, stim.bank_keys[1][2], stim.bank_keys[1][3]);
    stim.pred_idle(20);

    // Skid entry displaced by a second conflict on its bank
    stim.pred_keys(2'b11, stim.bank_keys[2][0], stim.bank_keys[2][1]);
    stim.pred_keys(2'b11, stim.bank_keys[2][2], stim.bank_keys[2][3]);
    stim.pred_idle(20);

    // Skid entry waits while both lanes are busy
    stim.pred_keys(2'b11, stim.bank_keys[3][0], stim.bank_keys[3][1]);
    stim.pred_keys(2'b11, stim.bank_keys[3][2], stim.bank_keys[0][0]);
    stim.pred_keys(2'b11, stim.bank_keys[1][0], stim.bank_keys[1][1]);
    stim.pred_idle(20);

    settle_and_read("conflicts isolated");
    counters.expect_lookups("conflicts isolated", model);
    counters.expect_lines("conflicts isolated", model);
    if (model.skid_drops == 0) board.fail("conflicts: no skid drop was provoked");
    finish_phase("conflicts isolated");
    counters.mark_base();

    // A conflict, then 200 cycles of two conflict-free hits: nothing waits behind the skid entry
    board.latency_on = 1;
    stim.pred_keys(2'b11, stim.bank_keys[0][0], stim.bank_keys[0][1]);
    for (int c = 0; c < 200; c++) stim.pred_pair();
    stim.pred_idle(10);
    settle_and_read("conflicts then full traffic");
    counters.expect_lookups("conflicts then full traffic", model);
    counters.expect_delta("conflicts then full traffic", C_CONFLICTS, 1);

    // Slot 0 reads bank 1 and slot 1 reads bank 2 in every cycle, so a write-back to bank 1 waits
    // until it is forced. The forced read and its write each reject slot 0 alone. The second
    // rejected lookup stays in the skid buffer until the stream stops, then reads bank 1 and hits.
    // Expansion is off because the reference model does not arbitrate training against lookups.
    ring_write(1, 8'h00, 32'h0);
    ctrl_settle();
    model.expansion_on = 0;
    board.latency_on = 0;
    counters.mark_base();
    stim.train(stim.random_key(1), stim.random_spec(2, 1, 3));
    stim.train_flush();
    for (int c = 0; c < 200; c++) stim.pred_keys(2'b11, stim.bank_keys[1][0], stim.bank_keys[2][0]);
    settle_and_read("conflicts forced read");
    counters.expect_delta("conflicts forced read", C_FORCED, 1);
    counters.expect_delta("conflicts forced read", C_WRITEBACKS, 1);
    counters.expect_delta("conflicts forced read", C_CONFLICTS, 2);
    counters.expect_delta("conflicts forced read", C_SKID_DROPS, 1);
    counters.expect_delta("conflicts forced read", C_LOOKUPS, 2 * 200 - 1);
    counters.expect_delta("conflicts forced read", C_HITS, 2 * 200 - 1);
  endtask

  // ---------------------------------------------------------------------------
  task automatic test_ring_regs();
    logic [31:0] value;
    logic [31:0] last;
    logic [31:0] keys[3];
    logic [13:0] top;
    int lines_of_key;
    max_cycles = 14000;
    bring_up();

    // Identity and control defaults, then every control register written and read back
    for (int s = 0; s < 4; s++) begin
      ring_read(s, 8'h01, value);
      ring_read(s, 8'h00, value);
      ring_write(s, 8'h00, 32'hffff_ffff);
      ring_read(s, 8'h00, value);
      ring_write(s, 8'h00, 32'h0);
      ring_read(s, 8'h00, value);
      ring_write(s, 8'h00, ctrl_default(s));
    end

    // Read-only and unknown addresses, and packets that are not for a station
    for (int s = 0; s < 4; s++) begin
      ring_write(s, 8'h01, 32'h1);
      for (int c = 0; c < 4; c++) ring_write(s, 8'h10 + 8'(c), 32'h1);
      ring_read(s, 8'h02, value);
      ring_read(s, 8'h14, value);
      ring_read(s, 8'hff, value);
      ring_write(s, 8'h0f, 32'h1);
    end
    for (int s = 4; s < 16; s++) begin
      ring_read(s, 8'h00, value);
      ring_write(s, 8'h00, 32'h0);
    end
    for (int op = 0; op < 16; op++) begin
      if (op != 1 && op != 2) ring_read_op(4'(op), op % 4);
    end

    // Errors, foreign packets and gaps in one back-to-back stream
    agent.send_mixture(300);
    ring_drain();
    ring_idle(8);

    // Entries of confidence one, two and three
    for (int i = 0; i < 3; i++) keys[i] = stim.random_key(i);
    stim.bank_keys[3].push_back(stim.random_key(3));
    for (int round = 0; round < 3; round++) begin
      for (int i = round; i < 3; i++) stim.train(keys[i], stim.random_spec(2, 1, 3));
      stim.train_flush();
    end
    settle_and_read("ring_regs training");
    counters.expect_training("ring_regs training", model);
    strict_on();

    // Minimum confidence 2, 3 and 0
    for (int level = 0; level < 3; level++) begin
      logic [1:0] confidence;
      confidence = level == 0 ? 2'd2 : level == 1 ? 2'd3 : 2'd0;
      ring_write(0, 8'h00, {29'b0, confidence, 1'b1});
      ctrl_settle();
      model.min_confidence = confidence;
      for (int i = 0; i < 3; i++) begin
        stim.pred_keys(2'b01, keys[i], '0);
        stim.pred_idle(20);
      end
      stim.pred_keys(2'b01, stim.random_key(3), '0);
      stim.pred_idle(20);
      settle_and_read($sformatf("ring_regs min_confidence %0d", confidence));
      counters.expect_lookups($sformatf("ring_regs min_confidence %0d", confidence), model);
    end
    ring_write(0, 8'h00, 32'h3);
    ctrl_settle();
    model.min_confidence = 2'd1;

    // Lookups off: the predict signature still folds
    ring_write(0, 8'h00, 32'h2);
    ctrl_settle();
    model.lookup_on = 0;
    for (int i = 0; i < 3; i++) stim.pred_keys(2'b01, keys[i], '0);
    stim.pred_idle(20);
    wait_streams();
    ring_write(0, 8'h00, 32'h3);
    ctrl_settle();
    model.lookup_on = 1;
    for (int i = 0; i < 3; i++) stim.pred_keys(2'b01, keys[i], '0);
    stim.pred_idle(20);
    settle_and_read("ring_regs lookup_enable");
    counters.expect_lookups("ring_regs lookup_enable", model);

    // Expansion off: hits count, no lines
    ring_write(1, 8'h00, 32'h0);
    ctrl_settle();
    model.expansion_on = 0;
    for (int i = 0; i < 3; i++) stim.pred_keys(2'b01, keys[i], '0);
    stim.pred_idle(20);
    settle_and_read("ring_regs expansion_enable");
    counters.expect_lookups("ring_regs expansion_enable", model);
    counters.expect_lines("ring_regs expansion_enable", model);
    ring_write(1, 8'h00, 32'h1);
    ctrl_settle();
    model.expansion_on = 1;

    // The same target twice: filtered, then with the filter off issued again
    top = stim.fresh_top();
    for (int pass = 0; pass < 4; pass++) begin
      if (pass == 2) begin
        ring_write(2, 8'h00, 32'h0);
        ctrl_settle();
        board.filter_on = 0;
        counters.mark_base();
      end
      if (pass == 0) counters.mark_base();
      stim.plan_psig = '0;
      repeat (6) stim.pred_push(2'b01, stim.sync_target(0), '0);
      stim.pred_push(2'b01, ipf_math::target_for_fold(keys[0], top, 2'b0), '0);
      stim.pred_idle(30);
      wait_streams();
      if (pass == 1 || pass == 3) begin
        settle_and_read($sformatf("ring_regs filter pass %0d", pass));
        lines_of_key = int'(model.lines) - int'(counters.base[C_LINES]);
        counters.expect_delta("ring_regs filter", C_FILTER_DROPS, pass == 1 ? lines_of_key / 2 : 0);
        counters.expect_delta("ring_regs filter", C_PREFETCHES, pass == 1 ? lines_of_key / 2 : lines_of_key);
      end
    end

    // Lines that pass with the filter off are still inserted, so after it is on again a repeat is
    // dropped whole
    top = stim.fresh_top();
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        ring_write(2, 8'h00, 32'h1);
        ctrl_settle();
        board.filter_on = 1;
      end
      counters.mark_base();
      stim.plan_psig = '0;
      repeat (6) stim.pred_push(2'b01, stim.sync_target(0), '0);
      stim.pred_push(2'b01, ipf_math::target_for_fold(keys[0], top, 2'b0), '0);
      stim.pred_idle(30);
      settle_and_read($sformatf("ring_regs filter re-enabled pass %0d", pass));
      lines_of_key = int'(model.lines) - int'(counters.base[C_LINES]);
      counters.expect_delta("ring_regs filter re-enabled", C_FILTER_DROPS, pass == 1 ? lines_of_key : 0);
      counters.expect_delta("ring_regs filter re-enabled", C_PREFETCHES, pass == 1 ? 0 : lines_of_key);
    end
    ring_write(2, 8'h00, 32'h1);
    ctrl_settle();
    board.filter_on = 1;
    board.retire_all();

    // Training off: targets open nothing
    ring_write(3, 8'h00, 32'h0);
    ctrl_settle();
    model.training_on = 0;
    counters.mark_base();
    stim.train(stim.random_key(0), stim.random_spec(2, 1, 3));
    stim.train_flush();
    settle_and_read("ring_regs training_enable");
    counters.expect_delta("ring_regs training_enable", C_CLOSED, 0);
    ring_write(3, 8'h00, 32'h1);
    ctrl_settle();
    model.training_on = 1;

    // Counter reads under traffic: a consistent count, never a mix of two
    stim.bank_keys[0].push_back(keys[0]);
    stim.bank_keys[1].push_back(keys[1]);
    stim.bank_keys[2].push_back(keys[2]);
    counters.mark_base();
    for (int c = 0; c < 400; c++) stim.pred_pair();
    wait_clk(20);
    last = 32'(counters.base[C_LOOKUPS]);
    for (int i = 0; i < 12; i++) begin
      longint low;
      longint high;
      low = model.lookups - 2 * longint'(16.0 * 8.0 / period_ns + 10.0);
      ring_read(0, 8'h10, value);
      high = model.lookups;
      if (value[0] != last[0] || longint'(value) < low || longint'(value) > high || value < last) begin
        board.fail($sformatf("ring_regs: lookups read %0d under traffic, expected an even count from %0d to %0d, not below %0d",
                             value, low, high, last));
      end
      last = value;
    end
    settle_and_read("ring_regs under traffic");
    counters.expect_lookups("ring_regs under traffic", model);
  endtask

  // ---------------------------------------------------------------------------
  task automatic test_training_loop();
    target_t target_a;
    target_t target_b;
    logic [31:0] sig;
    logic [31:0] keys[$];
    logic [31:0] key_a;
    logic [31:0] key_b;
    logic [31:0] key_first;
    logic [31:0] key_second;
    line_t loop_line;
    bit clash;
    logic [31:0] alias_keys[$];
    logic [31:0] merge_keys[4];
    logic [11:0] merge_offsets[4];
    max_cycles = 12000;
    bring_up();

    // Two branches a few regions apart, with keys on two banks. The first five footprints share
    // entries with the loop's own, but close before them, so the loop's footprints win.
    do begin
      target_a = {stim.fresh_top(), 32'($urandom), 2'b0};
      target_b = target_a + 48'($urandom_range(2048, 65535));
      sig = stim.plan_rsig;
      keys.delete();
      for (int i = 0; i < 10; i++) begin
        sig = ipf_math::sig_next(sig, i % 2 ? target_b : target_a);
        keys.push_back(sig);
      end
      key_a = keys[8];
      key_b = keys[9];
      clash = key_a[1:0] == key_b[1:0];
    end while (clash);
    foreach (keys[i]) stim.slot_taken[keys[i][9:0]] = 1;
    loop_line = {target_a[47:11], 5'd9};

    // The loop retires two taken branches a cycle and a line now and then, so that few footprints
    // are kept; the lookups keep both banks busy, and a kept footprint is written only when forced.
    for (int c = 0; c < 256; c++) begin
      stim.retire_push(2'b11, target_a, target_b, c % 32 == 0, loop_line);
      stim.pred_keys(2'b11, stim.miss_key(key_a[1:0]), stim.miss_key(key_b[1:0]));
    end
    wait_streams();
    wait_clk(100);
    settle_and_read("training_loop");
    counters.expect_count("training_loop", C_CLOSED, model.closed);
    if (counters.now[C_WB_DROPS] == 0) board.fail("training_loop: the loop dropped no write-back");
    if (counters.now[C_FORCED] == 0) board.fail("training_loop: no forced grant");
    $display("training_loop: %0d closed, %0d written, %0d dropped, %0d forced",
             counters.now[C_CLOSED], counters.now[C_WRITEBACKS], counters.now[C_WB_DROPS], counters.now[C_FORCED]);

    // The loop's entries hold the loop's lines
    strict_on();
    stim.pred_keys(2'b01, key_a, '0);
    stim.pred_idle(20);
    stim.pred_keys(2'b01, key_b, '0);
    stim.pred_idle(20);
    settle_and_read("training_loop lookups");
    if (!model.is_hit(key_a) || !model.is_hit(key_b)) board.fail("training_loop: the model holds no entry of the loop");
    finish_phase("training_loop lookups");

    // Write A, then B with another tag to the same entry: B replaces A
    key_first = stim.random_key(1);
    key_second = {~key_first[31:10], key_first[9:0]};
    stim.train(key_first, stim.random_spec(2, 2, 4));
    stim.train_flush();
    stim.retire_idle(40);
    stim.train(key_second, stim.random_spec(2, 2, 4));
    stim.train_flush();
    settle_and_read("training_loop write A then B", 80);
    strict_on();
    stim.pred_keys(2'b01, key_second, '0);
    stim.pred_idle(20);
    stim.pred_keys(2'b01, key_first, '0);
    stim.pred_idle(20);
    settle_and_read("training_loop read B");
    if (!model.is_hit(key_second) || model.is_hit(key_first)) board.fail("training_loop: model does not hold B alone");
    finish_phase("training_loop read B");

    // Keys whose indexes differ in one bit, on every bank, each keep their own three words
    alias_keys.delete();
    for (int bank = 0; bank < 4; bank++) begin
      logic [31:0] base;
      do begin
        base = stim.miss_key(bank);
        clash = base[31:16] == '0;
        for (int k = 0; k <= 8; k++) clash |= stim.slot_taken[10'(base ^ alias_bit(k))];
      end while (clash);
      for (int k = 0; k <= 8; k++) begin
        stim.slot_taken[10'(base ^ alias_bit(k))] = 1;
        alias_keys.push_back(base ^ alias_bit(k));
      end
    end
    foreach (alias_keys[i]) stim.train(alias_keys[i], stim.random_spec(2, 1, 3));
    stim.train_flush();
    settle_and_read("training_loop aliases training");
    counters.mark_base();
    strict_on();
    foreach (alias_keys[i]) begin
      stim.pred_keys(2'b01, alias_keys[i], '0);
      stim.pred_idle(8);
    end
    settle_and_read("training_loop aliases");
    counters.expect_delta("training_loop aliases", C_HITS, alias_keys.size());
    finish_phase("training_loop aliases");

    // Merges that send every footprint slot into every entry slot it can reach, each slot with
    // line 4: matched slots in three rotations, and new slots placed above zero, one and two
    for (int i = 0; i < 4; i++) merge_keys[i] = stim.random_key(i);
    for (int s = 1; s <= 3; s++) merge_offsets[s] = {9'($urandom_range(1, 511)), 3'(s)};
    stim.train(merge_keys[0], merge_spec(merge_offsets, 1, 2, 3));
    stim.train(merge_keys[1], merge_spec(merge_offsets, 0, 0, 0));
    stim.train(merge_keys[2], merge_spec(merge_offsets, 1, 0, 0));
    stim.train(merge_keys[3], merge_spec(merge_offsets, 1, 2, 0));
    stim.train_flush();
    stim.train(merge_keys[0], merge_spec(merge_offsets, 1, 2, 3));
    stim.train(merge_keys[1], merge_spec(merge_offsets, 1, 2, 3));
    stim.train(merge_keys[2], merge_spec(merge_offsets, 2, 3, 1));
    stim.train(merge_keys[3], merge_spec(merge_offsets, 3, 1, 2));
    stim.train_flush();
    stim.train(merge_keys[0], merge_spec(merge_offsets, 3, 1, 2));
    stim.train_flush();
    stim.train(merge_keys[0], merge_spec(merge_offsets, 2, 3, 1));
    stim.train_flush();
    settle_and_read("training_loop merges training");
    counters.expect_count("training_loop merges training", C_CLOSED, model.closed);
    counters.mark_base();
    strict_on();
    for (int i = 0; i < 4; i++) begin
      stim.pred_keys(2'b01, merge_keys[i], '0);
      stim.pred_idle(30);
    end
    settle_and_read("training_loop merges");
    counters.expect_delta("training_loop merges", C_HITS, 4);
    finish_phase("training_loop merges");
  endtask

  function automatic logic [31:0] alias_bit(int k);
    return k == 0 ? 32'h0 : 32'h1 << (k + 1);
  endfunction

  // Slots 1 to 3 take the offsets named by first, second and third, and 0 leaves a slot unused.
  // Masks are random, with line 4 in every used slot.
  function automatic spec_t merge_spec(logic [11:0] offsets[4], int first, int second, int third);
    spec_t spec;
    int pick[4];
    pick = '{0, first, second, third};
    spec = '0;
    for (int s = 0; s < 4; s++) begin
      if (s == 0 || pick[s] != 0) begin
        spec.mask[s] = ($urandom & $urandom & $urandom) | 32'h10;
        if (s != 0) spec.off[s] = offsets[pick[s]];
      end
    end
    return spec;
  endfunction

  // ---------------------------------------------------------------------------
  task automatic test_sweep_miss();
    logic [31:0] key;
    logic [31:0] key_sweep;
    spec_t spec;
    spec_t spec_first;
    logic [13:0] top;
    int cycles;
    max_cycles = 6000;
    bring_up();
    key = stim.random_key(0);
    spec_first = stim.random_spec(2, 2, 4);
    stim.train(key, spec_first);
    stim.train_flush();
    settle_and_read("sweep_miss training");

    // Hit before the reset
    strict_on();
    top = stim.fresh_top();
    stim.plan_psig = '0;
    stim.pred_pattern(key, top, 7, 0);
    stim.pred_idle(20);
    settle_and_read("sweep_miss before reset");
    if (!model.is_hit(key)) board.fail("sweep_miss: the model holds no entry");
    finish_phase("sweep_miss before reset");

    // Reset; lookups of the old entry and a footprint trained during the sweep
    key_sweep = stim.random_key(1);
    spec = stim.random_spec(2, 2, 4);
    @(negedge clk);
    #(0.2);
    fork
      clk_reset_pulse(4.5 * period_ns);
    join_none
    wait (!rst_n);
    cycles = 330;
    stim.pred_pattern(32'h0, TOP_SYNC, cycles, 3);
    stim.plan_rsig = '0;
    stim.retire_idle(12);
    stim.train(key_sweep, spec);
    stim.train_flush();

    // The old entry's target goes into the first cycle that is taken
    wait (!clk_in_reset);
    @(posedge clk);
    stim.pred_q[accept_from - (cyc + 1)] = '{valid: 2'b01, target0: ipf_math::target_for_fold(key, top, 2'b0), target1: '0, mark: 0};
    after_clk_reset();
    wait_mark(3);
    settle_and_read("sweep_miss after sweep");
    counters.expect_count("sweep_miss after sweep", C_HITS, 0);
    counters.expect_count("sweep_miss after sweep", C_CLOSED, 0);
    check_first_accepted("sweep_miss", marks[3], cycles, counters.now[C_LOOKUPS]);

    // The footprint of the sweep was not trained
    stim.pred_sync();
    stim.pred_keys(2'b01, key_sweep, '0);
    stim.pred_idle(20);
    settle_and_read("sweep_miss sweep footprint");
    counters.expect_count("sweep_miss sweep footprint", C_HITS, 0);

    // Training works again after the sweep. The footprint and target of the first hit come back,
    // and its lines, issued before the reset, must pass a filter that the sweep has cleared.
    strict_on();
    stim.retire_sync();
    stim.train(key, spec_first);
    stim.train_flush();
    stim.retire_idle(40);
    wait_streams();
    stim.plan_psig = '0;
    stim.pred_pattern(key, top, 7, 0);
    stim.pred_idle(20);
    settle_and_read("sweep_miss retrained");
    counters.expect_count("sweep_miss retrained", C_HITS, 1);
    finish_phase("sweep_miss retrained");
  endtask

  // ---------------------------------------------------------------------------
  task automatic test_reset_clk();
    logic [31:0] value;
    logic [31:0] key_low;
    logic [31:0] key_high;
    int cycles;
    max_cycles = 9000;
    bring_up();

    // Minimum confidence 2 stays programmed through every clk reset
    ring_write(0, 8'h00, 32'h5);
    ctrl_settle();
    model.min_confidence = 2'd2;
    key_low = stim.random_key(0);
    key_high = stim.random_key(1);
    stim.train(key_low, stim.random_spec(2, 1, 3));
    stim.train(key_high, stim.random_spec(2, 1, 3));
    stim.train_flush();
    stim.train(key_high, stim.random_spec(2, 1, 3));
    stim.train_flush();
    settle_and_read("reset_clk training");
    counters.expect_training("reset_clk training", model);

    // Traffic with pf_valid and pf_ready high, reset at an odd point of a cycle
    for (int c = 0; c < 300; c++) begin
      stim.pred_keys(2'b11, key_high, key_low);
      stim.retire_noise();
    end
    wait_clk(120);
    if (pf_valid == 2'b00) board.fail("reset_clk: no request at the port when the reset came");
    #(period_ns * 0.3);
    fork
      clk_reset_pulse(5.3 * period_ns);
    join_none
    wait (!rst_n);
    stim.pred_q.delete();
    stim.retire_q.delete();
    cycles = 300;
    stim.pred_pattern(32'h0, TOP_SYNC, cycles, 5);

    // The ring runs on, and is read in the first ring cycle after the clk reset ends
    ring_read(0, 8'h00, value);
    wait (rst_n);
    @(posedge ring_clk);
    ring_read(0, 8'h00, value);
    after_clk_reset();
    settle_and_read("reset_clk after reset");
    counters.expect_count("reset_clk after reset", C_HITS, 0);
    counters.expect_count("reset_clk after reset", C_LINES, 0);
    counters.expect_count("reset_clk after reset", C_CLOSED, 0);
    check_first_accepted("reset_clk", marks[5], cycles, counters.now[C_LOOKUPS]);

    // Read-back and behaviour agree: confidence one misses, two hits
    ring_read(0, 8'h00, value);
    strict_on();
    stim.retire_sync();
    stim.pred_sync();
    key_low = stim.random_key(2);
    key_high = stim.random_key(3);
    stim.train(key_low, stim.random_spec(2, 1, 3));
    stim.train(key_high, stim.random_spec(2, 1, 3));
    stim.train_flush();
    stim.train(key_high, stim.random_spec(2, 1, 3));
    stim.train_flush();
    stim.retire_idle(40);
    wait_streams();
    stim.pred_keys(2'b01, key_low, '0);
    stim.pred_keys(2'b01, key_high, '0);
    stim.pred_idle(20);
    settle_and_read("reset_clk programmed");
    counters.expect_lookups("reset_clk programmed", model);
    counters.expect_training("reset_clk programmed", model);
    if (model.hits != 1) board.fail("reset_clk: model expects one hit");
    finish_phase("reset_clk programmed");

    // Pulses of two clk periods, the second between two ring_clk edges
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (pulse == 0) begin
        @(negedge clk);
        #(0.15);
      end
      else begin
        @(posedge ring_clk);
        #(1.5);
      end
      clk_reset_pulse(2.0 * period_ns);
      after_clk_reset();
      settle_and_read($sformatf("reset_clk pulse %0d", pulse));
      for (int i = 0; i < 16; i++) counters.expect_count($sformatf("reset_clk pulse %0d", pulse), i, 0);
      stim.pred_keys(2'b01, key_high, '0);
      stim.pred_idle(20);
      settle_and_read($sformatf("reset_clk pulse %0d lookup", pulse));
      counters.expect_lookups($sformatf("reset_clk pulse %0d lookup", pulse), model);
    end
  endtask

  // ---------------------------------------------------------------------------
  task automatic test_reset_ring();
    logic [31:0] value;
    logic [31:0] keys[4];
    max_cycles = 12000;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      keys[i] = stim.random_key(i);
      stim.train(keys[i], stim.random_spec(2, 1, 3));
    end
    stim.train_flush();
    settle_and_read("reset_ring training");
    counters.mark_base();

    // Ring reset in the middle of ring and clk traffic; the clk domain keeps every hit
    strict_on();
    for (int c = 0; c < 100; c++) begin
      stim.pred_keys(2'b01, keys[c % 4], '0);
      stim.pred_idle(3);
    end
    for (int i = 0; i < 80; i++) begin
      agent.send_unwatched(1'b1, ipf_ring_agent::packet(OP_READ, i % 4, 8'(i % 2), 32'h0));
    end
    ring_idle(20);
    #(2.7);
    ring_reset_pulse(19.0);
    ring_drain();
    settle_and_read("reset_ring mid traffic");
    counters.expect_lookups("reset_ring mid traffic", model);
    counters.expect_lines("reset_ring mid traffic", model);
    finish_phase("reset_ring mid traffic");

    // A reset on each cycle of a control transfer; the default comes back and is in use
    for (int k = 0; k < 10; k++) begin
      agent.send_unwatched(1'b1, ipf_ring_agent::packet(OP_WRITE, 0, 8'h00, 32'h0));
      ring_idle(k + 1);
      #(1.3);
      ring_reset_pulse(16.0);
      ring_idle(6);
      ring_read(0, 8'h00, value);
      ctrl_settle();
      strict_on();
      stim.pred_keys(2'b01, keys[k % 4], '0);
      stim.pred_idle(20);
      wait_streams();
      wait_clk(20);
      finish_phase($sformatf("reset_ring transfer cycle %0d", k));
    end
    settle_and_read("reset_ring transfers");
    counters.expect_lookups("reset_ring transfers", model);
  endtask

  // ---------------------------------------------------------------------------
  task automatic test_reset_both();
    logic [31:0] value;
    logic [31:0] key;
    logic [13:0] top;
    int cycles;
    max_cycles = 14000;
    bring_up();

    // Programmed values that both resets must undo
    ring_write(0, 8'h00, 32'h5);
    ring_write(2, 8'h00, 32'h0);
    ctrl_settle();
    model.min_confidence = 2'd2;
    board.filter_on = 0;
    key = stim.random_key(0);
    stim.train(key, stim.random_spec(2, 1, 3));
    stim.train_flush();
    settle_and_read("reset_both training");
    for (int c = 0; c < 200; c++) stim.pred_keys(2'b11, key, stim.random_key(1));
    for (int i = 0; i < 60; i++) agent.send_unwatched(1'b1, ipf_ring_agent::packet(OP_READ, i % 4, 8'h00, 32'h0));
    wait_clk(100);

    // Both resets at once, the ring released first
    #(0.4);
    fork
      ring_reset_pulse(17.0);
      clk_reset_pulse(30.3);
    join_none
    wait (!rst_n);
    stim.pred_q.delete();
    stim.retire_q.delete();
    cycles = 300;
    stim.pred_pattern(32'h0, TOP_SYNC, cycles, 7);
    wait (ring_rst_n);
    ring_idle(5);
    ring_read(0, 8'h00, value);
    ring_read(2, 8'h00, value);
    model.min_confidence = 2'd1;
    board.filter_on = 1;
    after_clk_reset();
    settle_and_read("reset_both after reset");
    for (int i = 1; i < 16; i++) counters.expect_count("reset_both after reset", i, 0);
    check_first_accepted("reset_both", marks[7], cycles, counters.now[C_LOOKUPS]);

    // Defaults in use: confidence one hits, and the filter drops a repeat
    strict_on();
    stim.retire_sync();
    key = stim.random_key(2);
    stim.train(key, stim.random_spec(2, 2, 4));
    stim.train_flush();
    stim.retire_idle(40);
    wait_streams();
    top = stim.fresh_top();
    for (int pass = 0; pass < 2; pass++) begin
      stim.plan_psig = '0;
      repeat (6) stim.pred_push(2'b01, stim.sync_target(0), '0);
      stim.pred_push(2'b01, ipf_math::target_for_fold(key, top, 2'b0), '0);
      stim.pred_idle(30);
    end
    settle_and_read("reset_both defaults");
    counters.expect_lookups("reset_both defaults", model);
    counters.expect_count("reset_both defaults", C_FILTER_DROPS, model.lines / 2);
    finish_phase("reset_both defaults");

    // rst_n released first and ring_rst_n held past the sweep: lookups wait for the ring's copies.
    // Then the ring released first and rst_n held: the first target taken is the one at e261.
    for (int order = 0; order < 2; order++) begin
      string label;
      int ring_release;
      int accepted;
      int latest;
      label = order == 0 ? "reset_both clk first" : "reset_both ring first";
      for (int c = 0; c < 100; c++) stim.pred_keys(2'b11, key, stim.random_key(1));
      wait_clk(60);
      #(0.4);
      fork
        ring_reset_pulse(order == 0 ? 700.0 : 20.0);
        clk_reset_pulse(order == 0 ? 20.0 : 400.0);
      join_none
      wait (!rst_n);
      stim.pred_q.delete();
      stim.retire_q.delete();
      cycles = 1000;
      stim.pred_pattern(32'h0, TOP_SYNC, cycles, 9 + order);
      wait (ring_rst_n);
      ring_release = cyc;

      // First ring packet taken after the release
      wait (ring_accept_from != 1 << 30);
      ring_read(0, 8'h00, value);
      ring_read(2, 8'h00, value);
      after_clk_reset();
      wait_mark(9 + order);
      settle_and_read(label);
      for (int i = 1; i < 16; i++) counters.expect_count(label, i, 0);
      if (order == 1) check_first_accepted(label, marks[10], cycles, counters.now[C_LOOKUPS]);
      else begin
        // The copies land 2 to 6 ring cycles after the ring domain's e4
        accepted = marks[9] + cycles - int'(counters.now[C_LOOKUPS]);
        latest = ring_release + int'(12.0 * 8.0 / period_ns) + 3;
        if (accepted <= ring_release || accepted > latest) begin
          board.fail($sformatf("%s: first lookup from cycle %0d, expected after the ring release in cycle %0d and by cycle %0d",
                               label, accepted, ring_release, latest));
        end
        model.lookups = counters.now[C_LOOKUPS];
      end
      stim.restart();
    end
  endtask
