// Retire-side training: footprints built from the retire stream and merged into the table
//
// Each retired taken target folds into the retire signature and opens a footprint under that key,
// closing the oldest of the eight open ones. Each retired line marks every open footprint whose
// trigger region is near: region differences are formed in the cycle after the pin registers and
// the masks change in the next, so the events of a cycle act in the order target 0, target 1, line.
// Closed footprints wait in a four-entry buffer and go into the table by read-merge-write, oldest
// first and at most one in flight per bank.
module ipf_training
  import ipf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [1:0]             retire_valid,
  input  logic [TARGET_BITS-1:0] retire_target_0,
  input  logic [TARGET_BITS-1:0] retire_target_1,
  input  logic                   retire_line_valid,
  input  logic [LINE_BITS-1:0]   retire_line,

  input  logic                   sweeping,
  input  logic                   training_on,

  input  logic                   trn_grant,
  input  logic [ENTRY_BITS-1:0]  trn_rdata,
  input  logic                   trn_rdata_valid,
  output logic                   trn_req,
  output logic                   trn_force,
  output logic [BANK_BITS-1:0]   trn_bank,
  output logic [INDEX_BITS-1:0]  trn_index,
  output logic [ENTRY_BITS-1:0]  trn_wdata,

  output logic [1:0]             inc_closed,
  output logic [1:0]             inc_writebacks,
  output logic [1:0]             inc_wb_drops,
  output logic [1:0]             inc_forced
);

  localparam int OPEN = 8;
  localparam int BUFFER = 4;
  localparam int FORCE_WAIT = 16;
  localparam int SPAN_BITS = REGION_BITS - OFFSET_BITS;
  localparam int ADDRESS_BITS = BANK_BITS + INDEX_BITS;

  // Line position against one region: upper bits equal, one above or one below, and the low difference
  typedef struct packed {
    logic                   same;
    logic                   above;
    logic                   below;
    logic                   borrow;
    logic [OFFSET_BITS-1:0] delta;
  } distance_t;

  // Closed footprint as buffered; offsets of absent slots are zero
  typedef struct packed {
    logic [SIG_BITS-1:0]              key;
    logic [3:1]                       present;
    logic [3:1][OFFSET_BITS-1:0]      offset;
    logic [SLOTS-1:0][MASK_BITS-1:0]  mask;
  } footprint_t;

  // Difference of a line region and a footprint region, without a 37-bit subtractor. The low
  // twelve bits are subtracted per footprint; the upper bits only need to equal the region's,
  // or differ by one, which is compared against the line's upper bits plus and minus one.
  // Whether the difference fits in an offset is settled in the next cycle.
  function automatic distance_t measure(input logic [REGION_BITS-1:0] line_region,
                                        input logic [SPAN_BITS-1:0]   upper_plus,
                                        input logic [SPAN_BITS-1:0]   upper_minus,
                                        input logic [REGION_BITS-1:0] region);
    logic [OFFSET_BITS:0] low;
    distance_t            result;
    low = {1'b0, line_region[OFFSET_BITS-1:0]} - {1'b0, region[OFFSET_BITS-1:0]};
    result.same = line_region[REGION_BITS-1:OFFSET_BITS] == region[REGION_BITS-1:OFFSET_BITS];
    result.above = upper_minus == region[REGION_BITS-1:OFFSET_BITS];
    result.below = upper_plus == region[REGION_BITS-1:OFFSET_BITS];
    result.borrow = low[OFFSET_BITS];
    result.delta = low[OFFSET_BITS-1:0];
    return result;
  endfunction

  // Read-merge-write of one closed footprint into the stored entry
  function automatic logic [ENTRY_BITS-1:0] merge(input logic [ENTRY_BITS-1:0] stored,
                                                  input footprint_t             footprint);
    logic [TAG_BITS-1:0]             tag;
    logic                            hit;
    logic [CONF_BITS-1:0]            conf;
    logic [3:1][OFFSET_BITS-1:0]     stored_offset;
    logic [SLOTS-1:0][MASK_BITS-1:0] stored_mask;
    logic [3:1]                      stored_present;
    logic [3:1][3:1]                 match;
    logic [3:1][3:1]                 place;
    logic [3:1]                      taken;
    logic [3:1]                      found;
    logic [3:1][OFFSET_BITS-1:0]     offset;
    logic [SLOTS-1:0][MASK_BITS-1:0] mask;
    logic [ENTRY_BITS-1:0]           result;

    tag = footprint.key[SIG_BITS-1:SIG_BITS-TAG_BITS];
    hit = stored[W0_VALID] & (stored[W0_TAG_LSB +: TAG_BITS] == tag);
    conf = (stored[W0_CONF_LSB +: CONF_BITS] == 2'd3) ? 2'd3 : stored[W0_CONF_LSB +: CONF_BITS] + 2'd1;
    stored_offset[1] = stored[W0_OFF1_LSB +: OFFSET_BITS];
    stored_offset[2] = stored[W0_OFF2_LSB +: OFFSET_BITS];
    stored_offset[3] = stored[W0_OFF3_LSB +: OFFSET_BITS];
    stored_mask = stored[ENTRY_BITS-1:64];
    for (int j = 1; j <= 3; j++) begin
      stored_present[j] = |stored_mask[j];
    end

    // Slots already in the entry; offsets in use differ, so at most one matches
    for (int s = 1; s <= 3; s++) begin
      for (int j = 1; j <= 3; j++) begin
        match[s][j] = footprint.present[s] & stored_present[j] & (stored_offset[j] == footprint.offset[s]);
      end
      found[s] = |match[s];
    end

    // New slots into the lowest empty ones, in slot order
    taken = stored_present;
    for (int s = 1; s <= 3; s++) begin
      for (int j = 1; j <= 3; j++) begin
        place[s][j] = footprint.present[s] & !found[s] & !taken[j];
        for (int k = 1; k < j; k++) begin
          place[s][j] = place[s][j] & taken[k];
        end
      end
      taken = taken | place[s];
    end

    // Empty stored slots already hold offset 0, because the sweep writes zeros and no write
    // leaves an offset under an empty mask, so only placed slots take a new offset.
    mask[0] = stored_mask[0] | footprint.mask[0];
    for (int j = 1; j <= 3; j++) begin
      mask[j] = stored_mask[j];
      offset[j] = stored_offset[j];
      for (int s = 1; s <= 3; s++) begin
        if (match[s][j] | place[s][j]) begin
          mask[j] = mask[j] | footprint.mask[s];
        end
        if (place[s][j]) begin
          offset[j] = footprint.offset[s];
        end
      end
    end

    if (hit) begin
      result = {mask, 3'b0, offset, conf, tag, 1'b1};
    end
    else begin
      result = {footprint.mask, 3'b0, footprint.offset, 2'd1, tag, 1'b1};
    end
    return result;
  endfunction

  // Pin registers
  logic [1:0]             pin_valid;
  logic                   pin_train;
  logic                   pin_line_valid;
  logic [TARGET_BITS-1:0] pin_target_0;
  logic [TARGET_BITS-1:0] pin_target_1;
  logic [LINE_BITS-1:0]   pin_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= '0;
      pin_train <= 1'b0;
      pin_line_valid <= 1'b0;
    end
    else begin
      pin_valid <= retire_valid & {2{!sweeping}};
      pin_train <= training_on;
      pin_line_valid <= retire_line_valid & training_on;
    end
  end

  always_ff @(posedge clk) begin
    pin_target_0 <= retire_target_0;
    pin_target_1 <= retire_target_1;
    pin_line <= retire_line;
  end

  // Retire signature
  logic [SIG_BITS-1:0] rsig;
  logic [SIG_BITS-1:0] key_0;
  logic [SIG_BITS-1:0] key_1;

  assign key_0 = pin_valid[0] ? next_signature(rsig, pin_target_0) : rsig;
  assign key_1 = pin_valid[1] ? next_signature(key_0, pin_target_1) : key_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsig <= '0;
    end
    else begin
      rsig <= key_1;
    end
  end

  // Footprint allocation, oldest replaced
  logic [2:0]      open_pointer;
  logic [OPEN-1:0] open_used;
  logic            open_0;
  logic            open_1;
  logic [2:0]      slot_0;
  logic [2:0]      slot_1;
  logic [OPEN-1:0] opening_0;
  logic [OPEN-1:0] opening_1;

  assign open_0 = pin_valid[0] & pin_train;
  assign open_1 = pin_valid[1] & pin_train;
  assign slot_0 = open_pointer;
  assign slot_1 = open_pointer + {2'b0, open_0};
  assign opening_0 = {7'b0, open_0} << slot_0;
  assign opening_1 = {7'b0, open_1} << slot_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_pointer <= '0;
      open_used <= '0;
    end
    else begin
      open_pointer <= open_pointer + {2'b0, open_0} + {2'b0, open_1};
      open_used <= open_used | opening_0 | opening_1;
    end
  end

  // Trigger regions
  logic [OPEN-1:0]                  region_clk;
  logic [OPEN-1:0][REGION_BITS-1:0] region;

  for (genvar i = 0; i < OPEN; i++) begin : g_region
    ipf_clock_gate u_gate (
      .clk         (clk),
      .enable      (opening_0[i] | opening_1[i]),
      .test_enable (scan_en),
      .gclk        (region_clk[i])
    );

    logic [REGION_BITS-1:0] value;

    always_ff @(posedge region_clk[i]) begin
      value <= opening_1[i] ? pin_target_1[47:11] : pin_target_0[47:11];
    end

    assign region[i] = value;
  end

  // Line distances, regions opened this cycle included
  logic [REGION_BITS-1:0]      line_region;
  logic [SPAN_BITS-1:0]        upper_plus;
  logic [SPAN_BITS-1:0]        upper_minus;
  distance_t                   new_distance_0;
  distance_t                   new_distance_1;
  distance_t [OPEN-1:0]        distance;

  assign line_region = pin_line[LINE_BITS-1:5];
  assign upper_plus = line_region[REGION_BITS-1:OFFSET_BITS] + SPAN_BITS'(1);
  assign upper_minus = line_region[REGION_BITS-1:OFFSET_BITS] - SPAN_BITS'(1);
  assign new_distance_0 = measure(line_region, upper_plus, upper_minus, pin_target_0[47:11]);
  assign new_distance_1 = measure(line_region, upper_plus, upper_minus, pin_target_1[47:11]);

  always_comb begin
    for (int i = 0; i < OPEN; i++) begin
      if (opening_1[i]) begin
        distance[i] = new_distance_1;
      end
      else if (opening_0[i]) begin
        distance[i] = new_distance_0;
      end
      else begin
        distance[i] = measure(line_region, upper_plus, upper_minus, region[i]);
      end
    end
  end

  // Marking stage registers
  logic [OPEN-1:0]           mark_live;
  logic [OPEN-1:0]           mark_fresh;
  logic [4:0]                mark_bit;
  distance_t [OPEN-1:0]      mark_distance;
  logic [OPEN-1:0]           mark_open_0;
  logic [OPEN-1:0]           mark_open_1;
  logic [SIG_BITS-1:0]       mark_key_0;
  logic [SIG_BITS-1:0]       mark_key_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_live <= '0;
      mark_fresh <= '0;
      mark_open_0 <= '0;
      mark_open_1 <= '0;
    end
    else begin
      mark_live <= {OPEN{pin_line_valid}} & (open_used | opening_0 | opening_1);
      mark_fresh <= opening_0 | opening_1;
      mark_open_0 <= opening_0;
      mark_open_1 <= opening_1;
    end
  end

  always_ff @(posedge clk) begin
    mark_bit <= pin_line[4:0];
    mark_distance <= distance;
    mark_key_0 <= key_0;
    mark_key_1 <= key_1;
  end

  // Open footprints: key, used slots, offsets, masks
  logic [OPEN-1:0]                               key_clk;
  logic [OPEN-1:0]                               state_clk;
  logic [OPEN-1:0][SIG_BITS-1:0]                 key;
  logic [OPEN-1:0][3:1]                          used;
  logic [OPEN-1:0]                               marked;
  logic [OPEN-1:0][3:1][OFFSET_BITS-1:0]         offset;
  logic [OPEN-1:0][SLOTS-1:0][MASK_BITS-1:0]     mask;
  logic [OPEN-1:0][SLOTS-1:0]                    hit_slot;
  logic [OPEN-1:0][3:1]                          used_next;
  logic [OPEN-1:0][3:1][OFFSET_BITS-1:0]         offset_next;
  logic [OPEN-1:0][SLOTS-1:0][MASK_BITS-1:0]     mask_next;
  logic [MASK_BITS-1:0]                          line_bit;

  assign line_bit = MASK_BITS'(1) << mark_bit;

  always_comb begin
    for (int i = 0; i < OPEN; i++) begin
      logic       zero;
      logic       reach;
      logic [3:1] base;
      logic [3:1] match;
      logic [3:1] added;
      logic       other;
      base = mark_fresh[i] ? 3'b0 : used[i];

      // Same region, or within an offset: the upper bits minus the borrow are all zeros or all ones
      zero = mark_distance[i].same & (mark_distance[i].delta == '0);
      if (mark_distance[i].delta[OFFSET_BITS-1]) begin
        reach = mark_distance[i].borrow ? mark_distance[i].same : mark_distance[i].below;
      end
      else begin
        reach = mark_distance[i].borrow ? mark_distance[i].above : mark_distance[i].same;
      end

      // Used slot at this offset, else the lowest unused slot. Slots fill in order and used
      // offsets differ from each other, so at most one matches.
      for (int s = 1; s <= 3; s++) begin
        match[s] = used[i][s] & (offset[i][s] == mark_distance[i].delta);
      end
      added[1] = !used[i][1];
      added[2] = used[i][1] & !used[i][2];
      added[3] = used[i][2] & !used[i][3];
      other = mark_live[i] & reach & !zero;

      // A footprint opened this cycle has no slot in use yet
      hit_slot[i][0] = mark_live[i] & zero;
      if (mark_fresh[i]) begin
        hit_slot[i][3:1] = {2'b0, other};
      end
      else if (|match) begin
        hit_slot[i][3:1] = {3{other}} & match;
      end
      else begin
        hit_slot[i][3:1] = {3{other}} & added;
      end

      // Unused offsets are free, so every one of them takes the new distance
      used_next[i] = base | hit_slot[i][3:1];
      for (int s = 1; s <= 3; s++) begin
        offset_next[i][s] = base[s] ? offset[i][s] : mark_distance[i].delta;
      end
      for (int s = 0; s < SLOTS; s++) begin
        mask_next[i][s] = (mark_fresh[i] ? '0 : mask[i][s]) | (hit_slot[i][s] ? line_bit : '0);
      end
    end
  end

  for (genvar i = 0; i < OPEN; i++) begin : g_open
    ipf_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (mark_fresh[i]),
      .test_enable (scan_en),
      .gclk        (key_clk[i])
    );

    ipf_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (mark_fresh[i] | (|hit_slot[i])),
      .test_enable (scan_en),
      .gclk        (state_clk[i])
    );

    logic [SIG_BITS-1:0]                   key_value;
    logic [3:1][OFFSET_BITS-1:0]           offset_value;
    logic [SLOTS-1:0][MASK_BITS-1:0]       mask_value;

    always_ff @(posedge key_clk[i]) begin
      key_value <= mark_open_1[i] ? mark_key_1 : mark_key_0;
    end

    always_ff @(posedge state_clk[i]) begin
      offset_value <= offset_next[i];
      mask_value <= mask_next[i];
    end

    assign key[i] = key_value;
    assign offset[i] = offset_value;
    assign mask[i] = mask_value;

    always_ff @(posedge clk) begin
      if (rst) begin
        used[i] <= '0;
        marked[i] <= 1'b0;
      end
      else begin
        used[i] <= used_next[i];
        marked[i] <= (marked[i] & !mark_fresh[i]) | (|hit_slot[i]);
      end
    end
  end

  // Closing, target 0 before target 1
  footprint_t victim_0;
  footprint_t victim_1;
  logic       push_0;
  logic       push_1;

  always_comb begin
    footprint_t record;
    victim_0 = '0;
    victim_1 = '0;
    for (int i = 0; i < OPEN; i++) begin
      record.key = key[i];
      record.present = used[i];
      for (int s = 1; s <= 3; s++) begin
        record.offset[s] = used[i][s] ? offset[i][s] : '0;
      end
      record.mask = mask[i];
      victim_0 = victim_0 | (mark_open_0[i] ? record : '0);
      victim_1 = victim_1 | (mark_open_1[i] ? record : '0);
    end
  end

  // A slot never opened is never marked, so no separate check of the victim is needed
  assign push_0 = |(mark_open_0 & marked);
  assign push_1 = |(mark_open_1 & marked);

  // Write-back buffer
  logic [BUFFER-1:0]              entry_clk;
  footprint_t [BUFFER-1:0]        entry;
  logic [1:0]                     head;
  logic [2:0]                     count;
  logic [1:0]                     tail_0;
  logic [1:0]                     tail_1;
  logic [BUFFER-1:0]              write_0;
  logic [BUFFER-1:0]              write_1;

  assign tail_0 = head + count[1:0];
  assign tail_1 = tail_0 + {1'b0, push_0};
  assign write_0 = {3'b0, push_0} << tail_0;
  assign write_1 = {3'b0, push_1} << tail_1;

  for (genvar k = 0; k < BUFFER; k++) begin : g_entry
    ipf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_0[k] | write_1[k]),
      .test_enable (scan_en),
      .gclk        (entry_clk[k])
    );

    footprint_t value;

    always_ff @(posedge entry_clk[k]) begin
      value <= write_1[k] ? victim_1 : victim_0;
    end

    assign entry[k] = value;
  end

  // Write-backs in flight: granted, read, data returned
  logic [2:0]                     flight_clk;
  logic [2:0]                     flight_valid;
  footprint_t [2:0]               flight;

  // Next head and request, worked out for both outcomes of this cycle's grant. The next head
  // is one of the three oldest entries or the first footprint pushed now, and each candidate's
  // bank is checked against the write-backs in flight before the late grant picks the result.
  logic [1:0][1:0]                next_head;
  logic [1:0][2:0]                next_count;
  logic [1:0][1:0]                next_drops;
  logic [1:0][ADDRESS_BITS-1:0]   next_address;
  logic [1:0]                     next_req;
  logic [1:0][4:0]                next_wait;
  logic [1:0]                     next_force;
  logic [4:0]                     wait_count;
  logic [1:0]                     pushes;
  logic [3:0][ADDRESS_BITS-1:0]   candidate;
  logic [3:0]                     flight_banks;
  logic [1:0][3:0]                candidate_busy;

  assign pushes = {1'b0, push_0} + {1'b0, push_1};
  assign candidate[0] = {trn_index, trn_bank};
  assign candidate[1] = entry[head + 2'd1].key[ADDRESS_BITS-1:0];
  assign candidate[2] = entry[head + 2'd2].key[ADDRESS_BITS-1:0];
  assign candidate[3] = push_0 ? victim_0.key[ADDRESS_BITS-1:0] : victim_1.key[ADDRESS_BITS-1:0];

  // A bank stays closed to requests until its write-back has written
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      flight_banks[b] = (flight_valid[0] & (flight[0].key[BANK_BITS-1:0] == 2'(b)))
                      | (flight_valid[1] & (flight[1].key[BANK_BITS-1:0] == 2'(b)));
    end
    for (int c = 0; c < 4; c++) begin
      candidate_busy[0][c] = flight_banks[candidate[c][BANK_BITS-1:0]];
      candidate_busy[1][c] = flight_banks[candidate[c][BANK_BITS-1:0]]
                           | (candidate[c][BANK_BITS-1:0] == trn_bank);
    end
  end

  always_comb begin
    for (int pop = 0; pop < 2; pop++) begin
      logic [2:0] total;
      logic [1:0] pick;
      logic       fresh;
      total = count - 3'(pop) + {1'b0, pushes};
      next_drops[pop] = (total > 3'd4) ? 2'(total - 3'd4) : 2'd0;
      next_count[pop] = (total > 3'd4) ? 3'd4 : total;
      next_head[pop] = head + 2'(pop) + next_drops[pop];
      if (count == 3'(pop)) begin
        pick = 2'd3;
      end
      else begin
        pick = 2'(pop) + next_drops[pop];
      end
      next_address[pop] = candidate[pick];
      next_req[pop] = (next_count[pop] != 3'd0) & !candidate_busy[pop][pick];

      // Wait counted in request cycles of the same footprint
      fresh = (pop == 1) | (next_drops[pop] != 2'd0) | (count == 3'd0);
      if (fresh) begin
        next_wait[pop] = '0;
      end
      else if (trn_req & !wait_count[4]) begin
        next_wait[pop] = wait_count + 5'd1;
      end
      else begin
        next_wait[pop] = wait_count;
      end
      next_force[pop] = next_req[pop] & (next_wait[pop] == 5'(FORCE_WAIT));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      count <= '0;
      wait_count <= '0;
      trn_req <= 1'b0;
      trn_force <= 1'b0;
      trn_bank <= '0;
      trn_index <= '0;
    end
    else begin
      head <= next_head[trn_grant];
      count <= next_count[trn_grant];
      wait_count <= next_wait[trn_grant];
      trn_req <= next_req[trn_grant];
      trn_force <= next_force[trn_grant];
      if (next_count[trn_grant] != 3'd0) begin
        {trn_index, trn_bank} <= next_address[trn_grant];
      end
    end
  end

  // In-flight pipeline; the first stage loads on every request and is valid on a grant
  logic [2:0] flight_load;

  assign flight_load = {flight_valid[1:0], trn_req};

  for (genvar f = 0; f < 3; f++) begin : g_flight
    ipf_clock_gate u_gate (
      .clk         (clk),
      .enable      (flight_load[f]),
      .test_enable (scan_en),
      .gclk        (flight_clk[f])
    );

    footprint_t value;

    if (f == 0) begin : g_first
      always_ff @(posedge flight_clk[f]) begin
        value <= entry[head];
      end
    end
    else begin : g_next
      always_ff @(posedge flight_clk[f]) begin
        value <= flight[f-1];
      end
    end

    assign flight[f] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
    end
    else begin
      flight_valid <= {flight_valid[1:0], trn_grant};
    end
  end

  // Merge in the cycle the stored entry returns
  assign trn_wdata = merge(trn_rdata, flight[2]);

  // Counter increments
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_closed <= '0;
      inc_writebacks <= '0;
      inc_wb_drops <= '0;
      inc_forced <= '0;
    end
    else begin
      inc_closed <= {1'b0, push_0} + {1'b0, push_1};
      inc_writebacks <= {1'b0, flight_valid[2]};
      inc_wb_drops <= next_drops[trn_grant];
      inc_forced <= {1'b0, trn_grant & trn_force};
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!trn_grant | trn_req);
      assert (trn_rdata_valid == flight_valid[2]);
      assert (!(sweeping & trn_req));
    end
  end

endmodule
