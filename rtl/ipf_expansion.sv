// Expansion of footprint hits into line addresses
//
// Every hit is turned into its lines, even lines on lane 0 and odd lines on lane 1, at most one
// line per lane and cycle. In cycle 6 each lane goes to the waiter left from the last cycle, else
// to a new hit's first line, else to the oldest entry with a line of that parity; in cycle 7 the
// slot offset is added to the region and the line is registered. A hit with lines left after its
// first is kept in one of ENTRIES entries, whose next line of each parity is precomputed, so that
// the cycle-6 pick is an age-priority select and a mux.
module ipf_expansion #(
  parameter int ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   hit_valid,
  input  logic [36:0]  hit_region_0,
  input  logic [36:0]  hit_region_1,
  input  logic [35:0]  hit_offsets_0,
  input  logic [35:0]  hit_offsets_1,
  input  logic [127:0] hit_masks_0,
  input  logic [127:0] hit_masks_1,
  input  logic         expansion_enable,
  input  logic [6:0]   q_free_0,
  input  logic [6:0]   q_free_1,
  input  logic [1:0]   flt_busy_0,
  input  logic [1:0]   flt_busy_1,
  output logic [1:0]   exp_valid,
  output logic [41:0]  exp_line_0,
  output logic [41:0]  exp_line_1,
  output logic [1:0]   inc_lines,
  output logic [1:0]   inc_late_drops,
  output logic [1:0]   inc_evictions,
  output logic [1:0]   inc_held
);

  import ipf_pkg::*;

  // Lines of one parity in lane order: bit 16*slot+k is line 2k+parity of the slot
  function automatic logic [63:0] lane_lines(input logic [127:0] masks, input int parity);
    logic [63:0] lines;
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 16; k++) begin
        lines[16*s+k] = masks[MASK_BITS*s+2*k+parity];
      end
    end
    return lines;
  endfunction

  // Some set bit below each position (log-depth prefix)
  function automatic logic [63:0] any_below(input logic [63:0] bits);
    logic [63:0] any;
    any = bits;
    for (int s = 1; s < 64; s = s * 2) begin
      any = any | (any << s);
    end
    return any << 1;
  endfunction

  // Two or more set bits below each position
  function automatic logic [63:0] two_below(input logic [63:0] bits);
    logic [63:0] any;
    logic [63:0] two;
    any = bits;
    two = '0;
    for (int s = 1; s < 64; s = s * 2) begin
      two = two | (two << s) | (any & (any << s));
      any = any | (any << s);
    end
    return two << 1;
  endfunction

  // Two or more set bits (log-depth tree)
  function automatic logic two_or_more(input logic [63:0] bits);
    logic [63:0] any;
    logic [63:0] two;
    any = bits;
    two = '0;
    for (int w = 32; w >= 1; w = w / 2) begin
      for (int i = 0; i < w; i++) begin
        two[i] = two[2*i] | two[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return two[0];
  endfunction

  // Place of the lowest line within a slot (priority tree)
  function automatic logic [3:0] slot_lowest(input logic [15:0] bits);
    logic [15:0] any;
    logic [3:0]  place [16];
    for (int i = 0; i < 16; i++) begin
      any[i] = bits[i];
      place[i] = '0;
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < (8 >> level); i++) begin
        place[i] = any[2*i] ? place[2*i] : (place[2*i+1] | 4'(1 << level));
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return place[0];
  endfunction

  // Place of the lowest line within its slot
  function automatic logic [3:0] lead_pair(input logic [63:0] lines);
    logic [3:0] pair;
    if (|lines[15:0]) begin
      pair = slot_lowest(lines[15:0]);
    end
    else if (|lines[31:16]) begin
      pair = slot_lowest(lines[31:16]);
    end
    else if (|lines[47:32]) begin
      pair = slot_lowest(lines[47:32]);
    end
    else begin
      pair = slot_lowest(lines[63:48]);
    end
    return pair;
  endfunction

  // Place of a one-hot line within its slot
  function automatic logic [3:0] line_pair(input logic [63:0] onehot);
    logic [3:0] pair;
    pair = '0;
    for (int i = 0; i < 64; i++) begin
      pair = pair | ({4{onehot[i]}} & 4'(i % 16));
    end
    return pair;
  endfunction

  // Offset of the first slot that has a line, found without the line's index
  function automatic logic [11:0] lead_offset(input logic [47:0] lines, input logic [35:0] offsets);
    logic [11:0] offset;
    if (|lines[15:0]) begin
      offset = '0;
    end
    else if (|lines[31:16]) begin
      offset = offsets[11:0];
    end
    else if (|lines[47:32]) begin
      offset = offsets[23:12];
    end
    else begin
      offset = offsets[35:24];
    end
    return offset;
  endfunction

  // Offset of the slot that holds a one-hot line
  function automatic logic [11:0] onehot_offset(input logic [63:0] onehot, input logic [35:0] offsets);
    logic [11:0] offset;
    offset = '0;
    for (int s = 1; s < SLOTS; s++) begin
      offset = offset | (offsets[12*s-12 +: 12] & {12{|onehot[16*s +: 16]}});
    end
    return offset;
  endfunction

  // Entry-sized prefix picks for allocation
  function automatic logic [ENTRIES-1:0] entries_below(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] any;
    any = bits;
    for (int s = 1; s < ENTRIES; s = s * 2) begin
      any = any | (any << s);
    end
    return any << 1;
  endfunction

  function automatic logic [ENTRIES-1:0] entries_two_below(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] any;
    logic [ENTRIES-1:0] two;
    any = bits;
    two = '0;
    for (int s = 1; s < ENTRIES; s = s * 2) begin
      two = two | (two << s) | (any & (any << s));
      any = any | (any << s);
    end
    return two << 1;
  endfunction

  // Oldest member of a set; order[e][j] is set when entry j is older than entry e
  function automatic logic [ENTRIES-1:0] pick_oldest(input logic [ENTRIES-1:0] members,
                                                     input logic [ENTRIES-1:0][ENTRIES-1:0] order);
    logic [ENTRIES-1:0] oldest;
    for (int e = 0; e < ENTRIES; e++) begin
      oldest[e] = members[e] & ~|(members & order[e]);
    end
    return oldest;
  endfunction

  // Port arrays
  logic [36:0]  hit_region [2];
  logic [35:0]  hit_offsets [2];
  logic [127:0] hit_masks [2];
  logic [6:0]   q_free [2];
  logic [1:0]   flt_busy [2];

  assign hit_region[0] = hit_region_0;
  assign hit_region[1] = hit_region_1;
  assign hit_offsets[0] = hit_offsets_0;
  assign hit_offsets[1] = hit_offsets_1;
  assign hit_masks[0] = hit_masks_0;
  assign hit_masks[1] = hit_masks_1;
  assign q_free[0] = q_free_0;
  assign q_free[1] = q_free_1;
  assign flt_busy[0] = flt_busy_0;
  assign flt_busy[1] = flt_busy_1;

  // Choice stage and output registers
  logic [1:0]  stage_valid;
  logic [36:0] stage_region [2];
  logic [11:0] stage_offset [2];
  logic [3:0]  stage_pair [2];

  // Waiters, one per lane, each holding a whole hit
  logic [1:0]       waiter_valid;
  logic             waiter_1_older;
  logic [36:0]      waiter_region [2];
  logic [35:0]      waiter_offsets [2];
  logic [11:0]      waiter_first_offset [2];
  logic [3:0]       waiter_first_pair [2];
  logic [1:0]       waiter_next [2];
  logic [1:0]       waiter_more [2];
  logic [1:0][11:0] waiter_offset [2];
  logic [1:0][3:0]  waiter_pair [2];
  logic [1:0][63:0] waiter_rest [2];

  // Entries, read side
  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              entry_next [2];
  logic [36:0]                     entry_region [ENTRIES];
  logic [11:0]                     entry_offset [2][ENTRIES];
  logic [3:0]                      entry_pair [2][ENTRIES];
  logic [ENTRIES-1:0]              entry_only [2];
  logic [ENTRIES-1:0]              entry_only_both;
  logic [ENTRIES-1:0][ENTRIES-1:0] older_than;

  // Back-pressure: every line between this choice and the queue needs its place. The choice stage
  // counts as well, since four lines can be on their way and the queue must hold all of them.
  logic [1:0] held;
  logic [2:0] ahead [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ahead[p] = 3'(flt_busy[p]) + 3'(exp_valid[p]) + 3'(stage_valid[p]);
      held[p] = q_free[p] <= 7'(ahead[p]);
    end
  end

  // New hits: first and second line of each parity
  logic [1:0]  new_valid;
  logic [63:0] hit_lines [2][2];
  logic [63:0] hit_below [2][2];
  logic [63:0] hit_below_two [2][2];
  logic [3:0]  hit_first_pair [2][2];
  logic [3:0]  hit_second_pair [2][2];
  logic        hit_has [2][2];
  logic        hit_more [2][2];
  logic [63:0] hit_rest [2][2];
  logic [63:0] hit_rest_two [2][2];
  logic        hit_more_two [2][2];
  logic [11:0] hit_first_offset [2][2];
  logic [11:0] hit_second_offset [2][2];

  assign new_valid = hit_valid & {2{expansion_enable}};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 2; p++) begin
        hit_lines[h][p] = lane_lines(hit_masks[h], p);
        hit_below[h][p] = any_below(hit_lines[h][p]);
        hit_below_two[h][p] = two_below(hit_lines[h][p]);
        hit_has[h][p] = |hit_lines[h][p];
        hit_rest[h][p] = hit_lines[h][p] & hit_below[h][p];
        hit_more[h][p] = two_or_more(hit_lines[h][p]);
        hit_rest_two[h][p] = hit_lines[h][p] & hit_below_two[h][p];
        hit_more_two[h][p] = |hit_rest_two[h][p];
        hit_first_pair[h][p] = lead_pair(hit_lines[h][p]);
        hit_second_pair[h][p] = line_pair(hit_rest[h][p] & ~hit_below_two[h][p]);
        hit_first_offset[h][p] = lead_offset(hit_lines[h][p][47:0], hit_offsets[h]);
        hit_second_offset[h][p] = onehot_offset(hit_rest[h][p] & ~hit_below_two[h][p], hit_offsets[h]);
      end
    end
  end

  // Lane choice: waiters first, then new hits, then entries
  logic [1:0] waiter_take;
  logic [1:0] waiter_drop;
  logic [1:0] open;
  logic [1:0] want_0;
  logic [1:0] want_1;
  logic       straight;
  logic       crossed;
  logic [1:0] place_0;
  logic [1:0] place_1;
  logic [1:0] entry_lane;
  logic [1:0] lane_used;
  logic [1:0] wait_0;
  logic [1:0] wait_1;
  logic [1:0] new_drop;

  assign waiter_take = waiter_valid & ~held;
  assign waiter_drop = waiter_valid & held;
  assign open = ~held & ~waiter_valid;

  // want_h[p]: hit h has lines for lane p and lane p is open
  assign want_0 = {new_valid[0] & hit_has[0][1], new_valid[0] & hit_has[0][0]} & open;
  assign want_1 = {new_valid[1] & hit_has[1][1], new_valid[1] & hit_has[1][0]} & open;

  // Place as many hits as possible; hit 0 prefers lane 0, then hit 0 before hit 1
  assign straight = want_0[0] & want_1[1];
  assign crossed = want_0[1] & want_1[0];

  always_comb begin
    place_0 = 2'b00;
    place_1 = 2'b00;
    if (straight) begin
      place_0 = 2'b01;
      place_1 = 2'b10;
    end
    else if (crossed) begin
      place_0 = 2'b10;
      place_1 = 2'b01;
    end
    else if (want_0[0]) begin
      place_0 = 2'b01;
    end
    else if (want_0[1]) begin
      place_0 = 2'b10;
    end
    else if (want_1[0]) begin
      place_1 = 2'b01;
    end
    else if (want_1[1]) begin
      place_1 = 2'b10;
    end
  end

  assign entry_lane = open & ~place_0 & ~place_1;

  // Unplaced hits wait a cycle on a lane of their parity, hit 0 choosing first
  always_comb begin
    wait_0 = 2'b00;
    wait_1 = 2'b00;
    new_drop = 2'b00;
    if (new_valid[0] && place_0 == 2'b00) begin
      if (hit_has[0][0]) begin
        wait_0 = 2'b01;
      end
      else if (hit_has[0][1]) begin
        wait_0 = 2'b10;
      end
      else begin
        new_drop[0] = 1'b1;
      end
    end
    if (new_valid[1] && place_1 == 2'b00) begin
      if (hit_has[1][0] && !wait_0[0]) begin
        wait_1 = 2'b01;
      end
      else if (hit_has[1][1] && !wait_0[1]) begin
        wait_1 = 2'b10;
      end
      else begin
        new_drop[1] = 1'b1;
      end
    end
  end

  // Oldest entry with a line of each parity
  logic [ENTRIES-1:0] oldest [2];
  logic [ENTRIES-1:0] emit [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      oldest[p] = pick_oldest(entry_next[p], older_than);
      emit[p] = oldest[p] & {ENTRIES{entry_lane[p]}};
    end
  end

  assign lane_used = waiter_take | place_0 | place_1 | (entry_lane & {|oldest[1], |oldest[0]});

  // Line chosen for each lane
  logic [36:0] pick_region [2];
  logic [11:0] pick_offset [2];
  logic [3:0]  pick_pair [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pick_region[p] = '0;
      pick_offset[p] = '0;
      pick_pair[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        pick_region[p] = pick_region[p] | (entry_region[e] & {37{oldest[p][e]}});
        pick_offset[p] = pick_offset[p] | (entry_offset[p][e] & {12{oldest[p][e]}});
        pick_pair[p] = pick_pair[p] | (entry_pair[p][e] & {4{oldest[p][e]}});
      end
      if (waiter_take[p]) begin
        pick_region[p] = waiter_region[p];
        pick_offset[p] = waiter_first_offset[p];
        pick_pair[p] = waiter_first_pair[p];
      end
      else if (place_0[p]) begin
        pick_region[p] = hit_region[0];
        pick_offset[p] = hit_first_offset[0][p];
        pick_pair[p] = hit_first_pair[0][p];
      end
      else if (place_1[p]) begin
        pick_region[p] = hit_region[1];
        pick_offset[p] = hit_first_offset[1][p];
        pick_pair[p] = hit_first_pair[1][p];
      end
    end
  end

  // Hit after its first line on lane p: the record its entry starts from
  logic [1:0]       advanced_next [2][2];
  logic [1:0]       advanced_more [2][2];
  logic [1:0][11:0] advanced_offset [2][2];
  logic [1:0][3:0]  advanced_pair [2][2];
  logic [1:0][63:0] advanced_rest [2][2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          advanced_next[h][p][q] = hit_has[h][q];
          advanced_more[h][p][q] = hit_more[h][q];
          advanced_offset[h][p][q] = hit_first_offset[h][q];
          advanced_pair[h][p][q] = hit_first_pair[h][q];
          advanced_rest[h][p][q] = hit_rest[h][q];
        end
        advanced_next[h][p][p] = hit_more[h][p];
        advanced_more[h][p][p] = hit_more_two[h][p];
        advanced_offset[h][p][p] = hit_second_offset[h][p];
        advanced_pair[h][p][p] = hit_second_pair[h][p];
        advanced_rest[h][p][p] = hit_rest_two[h][p];
      end
    end
  end

  // Entry record of the hit that left its first line on each lane
  logic [1:0]       record_source;
  logic [1:0]       record_need;
  logic [36:0]      record_region [2];
  logic [35:0]      record_offsets [2];
  logic [1:0]       record_next [2];
  logic [1:0]       record_more [2];
  logic [1:0][11:0] record_offset [2];
  logic [1:0][3:0]  record_pair [2];
  logic [1:0][63:0] record_rest [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      record_source[p] = waiter_take[p] | place_0[p] | place_1[p];
      if (waiter_take[p]) begin
        record_region[p] = waiter_region[p];
        record_offsets[p] = waiter_offsets[p];
        record_next[p] = waiter_next[p];
        record_more[p] = waiter_more[p];
        record_offset[p] = waiter_offset[p];
        record_pair[p] = waiter_pair[p];
        record_rest[p] = waiter_rest[p];
      end
      else if (place_1[p]) begin
        record_region[p] = hit_region[1];
        record_offsets[p] = hit_offsets[1];
        record_next[p] = advanced_next[1][p];
        record_more[p] = advanced_more[1][p];
        record_offset[p] = advanced_offset[1][p];
        record_pair[p] = advanced_pair[1][p];
        record_rest[p] = advanced_rest[1][p];
      end
      else begin
        record_region[p] = hit_region[0];
        record_offsets[p] = hit_offsets[0];
        record_next[p] = advanced_next[0][p];
        record_more[p] = advanced_more[0][p];
        record_offset[p] = advanced_offset[0][p];
        record_pair[p] = advanced_pair[0][p];
        record_rest[p] = advanced_rest[0][p];
      end
      record_need[p] = record_source[p] & |record_next[p];
    end
  end

  // Allocation order: a waiter is older than a new hit, hit 0 older than hit 1
  logic lane_1_first;
  logic need_a;
  logic need_b;
  logic a_from_1;

  assign lane_1_first = (waiter_take[1] & ~waiter_take[0])
                      | (waiter_take[1] & waiter_take[0] & waiter_1_older)
                      | (place_0[1] & place_1[0]);
  assign need_a = |record_need;
  assign need_b = &record_need;
  assign a_from_1 = record_need[1] & (~record_need[0] | lane_1_first);

  // Entry picks for each pair of entry_lane values, so the late lane grant only selects.
  // An entry that leaves its last line in this cycle counts as free.
  logic [ENTRIES-1:0] free [4];
  logic [ENTRIES-1:0] busy [4];
  logic [ENTRIES-1:0] free_below [4];
  logic [ENTRIES-1:0] free_below_two [4];
  logic [ENTRIES-1:0] busy_oldest [4];
  logic [ENTRIES-1:0] busy_second [4];
  logic [ENTRIES-1:0] slot_a [4];
  logic [ENTRIES-1:0] slot_b [4];
  logic [3:0]         evict_a;
  logic [3:0]         evict_b;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      busy[c] = entry_valid;
      if (c[0]) begin
        busy[c] = busy[c] & ~(oldest[0] & entry_only[0]);
      end
      if (c[1]) begin
        busy[c] = busy[c] & ~(oldest[1] & entry_only[1]);
      end
      if (c == 3) begin
        busy[c] = busy[c] & ~(oldest[0] & oldest[1] & entry_only_both);
      end
      free[c] = ~busy[c];
      free_below[c] = entries_below(free[c]);
      free_below_two[c] = entries_two_below(free[c]);
      busy_oldest[c] = pick_oldest(busy[c], older_than);
      busy_second[c] = pick_oldest(busy[c] & ~busy_oldest[c], older_than);
      evict_a[c] = ~|free[c];
      evict_b[c] = ~|(free[c] & free_below[c]);
      if (evict_a[c]) begin
        slot_a[c] = busy_oldest[c];
        slot_b[c] = busy_second[c];
      end
      else if (evict_b[c]) begin
        slot_a[c] = free[c] & ~free_below[c];
        slot_b[c] = busy_oldest[c];
      end
      else begin
        slot_a[c] = free[c] & ~free_below[c];
        slot_b[c] = free[c] & free_below[c] & ~free_below_two[c];
      end
    end
  end

  logic [ENTRIES-1:0] alloc_a;
  logic [ENTRIES-1:0] alloc_b;
  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] load_from_1;
  logic [1:0]         evictions;

  assign alloc_a = slot_a[entry_lane] & {ENTRIES{need_a}};
  assign alloc_b = slot_b[entry_lane] & {ENTRIES{need_b}};
  assign load = alloc_a | alloc_b;
  assign load_from_1 = (alloc_a & {ENTRIES{a_from_1}}) | (alloc_b & {ENTRIES{~a_from_1}});
  assign evictions = 2'(need_a & evict_a[entry_lane]) + 2'(need_b & evict_b[entry_lane]);

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             static_clk;
    logic             lines_clk;
    logic [36:0]      region;
    logic [35:0]      offsets;
    logic [1:0]       next;
    logic [1:0][11:0] offset;
    logic [1:0][3:0]  pair;
    logic [1:0][63:0] rest;
    logic [1:0]       more;
    logic [1:0][63:0] below;
    logic [1:0][3:0]  index;
    logic             source;
    logic [ENTRIES-1:0] order;

    // Next line of each lane after the one leaving now
    always_comb begin
      for (int p = 0; p < 2; p++) begin
        below[p] = any_below(rest[p]);
        index[p] = lead_pair(rest[p]);
      end
    end

    assign source = load_from_1[e];

    ipf_clock_gate u_static_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gclk        (static_clk)
    );

    ipf_clock_gate u_lines_gate (
      .clk         (clk),
      .enable      (load[e] | emit[0][e] | emit[1][e]),
      .test_enable (scan_en),
      .gclk        (lines_clk)
    );

    always_ff @(posedge static_clk) begin
      region <= record_region[source];
      offsets <= record_offsets[source];
    end

    always_ff @(posedge lines_clk) begin
      for (int p = 0; p < 2; p++) begin
        if (load[e]) begin
          offset[p] <= record_offset[source][p];
          pair[p] <= record_pair[source][p];
          rest[p] <= record_rest[source][p];
        end
        else if (emit[p][e]) begin
          offset[p] <= lead_offset(rest[p][47:0], offsets);
          pair[p] <= index[p];
          rest[p] <= rest[p] & below[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        next <= 2'b00;
        more <= 2'b00;
      end
      else begin
        for (int p = 0; p < 2; p++) begin
          if (load[e]) begin
            next[p] <= record_next[source][p];
            more[p] <= record_more[source][p];
          end
          else if (emit[p][e]) begin
            next[p] <= more[p];
            more[p] <= two_or_more(rest[p]);
          end
        end
      end
    end

    // Age order: a new entry is younger than every other, entry b younger than entry a
    always_ff @(posedge clk) begin
      if (rst) begin
        order <= '0;
      end
      else if (alloc_b[e]) begin
        order <= ~(ENTRIES'(1) << e);
      end
      else if (alloc_a[e]) begin
        order <= ~(ENTRIES'(1) << e) & ~alloc_b;
      end
      else begin
        order <= order & ~alloc_a & ~alloc_b;
      end
    end

    assign older_than[e] = order;

    assign entry_valid[e] = next[0] | next[1];
    assign entry_next[0][e] = next[0];
    assign entry_next[1][e] = next[1];
    assign entry_region[e] = region;
    assign entry_offset[0][e] = offset[0];
    assign entry_offset[1][e] = offset[1];
    assign entry_pair[0][e] = pair[0];
    assign entry_pair[1][e] = pair[1];
    assign entry_only[0][e] = next[0] & ~next[1] & ~more[0];
    assign entry_only[1][e] = next[1] & ~next[0] & ~more[1];
    assign entry_only_both[e] = next[0] & next[1] & ~more[0] & ~more[1];
  end

  // Waiters for the next cycle
  logic [1:0] waiter_set;
  logic [1:0] waiter_from_1;

  assign waiter_set = wait_0 | wait_1;
  assign waiter_from_1 = wait_1;

  // A waiter keeps its first line apart and the rest as the record its entry will start from
  for (genvar w = 0; w < 2; w++) begin : g_waiter
    logic             waiter_clk;
    logic             source;
    logic [36:0]      region;
    logic [35:0]      offsets;
    logic [11:0]      first_offset;
    logic [3:0]       first_pair;
    logic [1:0]       next;
    logic [1:0]       more;
    logic [1:0][11:0] offset;
    logic [1:0][3:0]  pair;
    logic [1:0][63:0] rest;

    assign source = waiter_from_1[w];

    ipf_clock_gate u_waiter_gate (
      .clk         (clk),
      .enable      (waiter_set[w]),
      .test_enable (scan_en),
      .gclk        (waiter_clk)
    );

    always_ff @(posedge waiter_clk) begin
      region <= hit_region[source];
      offsets <= hit_offsets[source];
      first_offset <= hit_first_offset[source][w];
      first_pair <= hit_first_pair[source][w];
      next <= advanced_next[source][w];
      more <= advanced_more[source][w];
      offset <= advanced_offset[source][w];
      pair <= advanced_pair[source][w];
      rest <= advanced_rest[source][w];
    end

    assign waiter_region[w] = region;
    assign waiter_offsets[w] = offsets;
    assign waiter_first_offset[w] = first_offset;
    assign waiter_first_pair[w] = first_pair;
    assign waiter_next[w] = next;
    assign waiter_more[w] = more;
    assign waiter_offset[w] = offset;
    assign waiter_pair[w] = pair;
    assign waiter_rest[w] = rest;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiter_valid <= 2'b00;
      waiter_1_older <= 1'b0;
    end
    else begin
      waiter_valid <= waiter_set;
      waiter_1_older <= wait_0[1];
    end
  end

  // Choice stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 2'b00;
    end
    else begin
      stage_valid <= lane_used;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      stage_region[p] <= pick_region[p];
      stage_offset[p] <= pick_offset[p];
      stage_pair[p] <= pick_pair[p];
    end
  end

  // Line address
  always_ff @(posedge clk) begin
    if (rst) begin
      exp_valid <= 2'b00;
    end
    else begin
      exp_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    exp_line_0 <= {stage_region[0] + {{25{stage_offset[0][11]}}, stage_offset[0]}, stage_pair[0], 1'b0};
    exp_line_1 <= {stage_region[1] + {{25{stage_offset[1][11]}}, stage_offset[1]}, stage_pair[1], 1'b1};
  end

  // Event counts
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_late_drops <= 2'd0;
      inc_evictions <= 2'd0;
      inc_held <= 2'd0;
    end
    else begin
      inc_late_drops <= 2'(waiter_drop[0]) + 2'(waiter_drop[1]) + 2'(new_drop[0]) + 2'(new_drop[1]);
      inc_evictions <= evictions;
      inc_held <= {1'b0, |held};
    end
  end

  assign inc_lines = {exp_valid[0] & exp_valid[1], exp_valid[0] ^ exp_valid[1]};

  // At most two distinct entries are written in a cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($onehot0(alloc_a) && $onehot0(alloc_b) && !(|(alloc_a & alloc_b)));
    end
  end

endmodule
