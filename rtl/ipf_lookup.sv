// Footprint table lookup: bank arbitration, the four banks and the hit compare.
// Each cycle the write-back write, a forced training read, the two new lookups,
// the skid entry and a normal training read claim the banks in that order, one
// access per bank. Granted lookups take the two lanes oldest first and meet their
// read data in cycle 5 for the tag and confidence check.
module ipf_lookup
  import ipf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [1:0]             lk_valid,
  input  logic [SIG_BITS-1:0]    lk_key_0,
  input  logic [SIG_BITS-1:0]    lk_key_1,
  input  logic [REGION_BITS-1:0] lk_region_0,
  input  logic [REGION_BITS-1:0] lk_region_1,
  input  logic                   lookup_on,
  input  logic [CONF_BITS-1:0]   min_confidence,
  input  logic                   trn_req,
  input  logic                   trn_force,
  input  logic [BANK_BITS-1:0]   trn_bank,
  input  logic [INDEX_BITS-1:0]  trn_index,
  input  logic [ENTRY_BITS-1:0]  trn_wdata,
  output logic                   trn_grant,
  output logic [ENTRY_BITS-1:0]  trn_rdata,
  output logic                   trn_rdata_valid,
  output logic [1:0]             hit_valid,
  output logic [REGION_BITS-1:0] hit_region_0,
  output logic [REGION_BITS-1:0] hit_region_1,
  output logic [35:0]            hit_offsets_0,
  output logic [35:0]            hit_offsets_1,
  output logic [127:0]           hit_masks_0,
  output logic [127:0]           hit_masks_1,
  output logic                   sweeping,
  output logic [INDEX_BITS-1:0]  sweep_index,
  output logic [1:0]             inc_lookups,
  output logic [1:0]             inc_hits,
  output logic [1:0]             inc_conflicts,
  output logic [1:0]             inc_skid_drops
);

  localparam int BANKS = 4;
  localparam int LANES = 2;
  localparam int LOOKUP_STAGES = 3;
  localparam int READ_STAGES = 3;

  typedef logic [BANKS-1:0] bank_set_t;

  function automatic bank_set_t bank_hot(input logic [BANK_BITS-1:0] bank);
    return bank_set_t'(1) << bank;
  endfunction

  // Sweep counter. It is high in reset too, so that no access starts before the sweep.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_index <= '0;
    end
    else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      if (&sweep_index) begin
        sweeping <= 1'b0;
      end
    end
  end

  // New lookups and skid entry
  logic [BANK_BITS-1:0]   new_bank [LANES];
  logic [INDEX_BITS-1:0]  new_index [LANES];
  logic [TAG_BITS-1:0]    new_tag [LANES];
  logic [REGION_BITS-1:0] new_region [LANES];

  assign new_bank[0] = lk_key_0[1:0];
  assign new_index[0] = lk_key_0[9:2];
  assign new_tag[0] = lk_key_0[31:10];
  assign new_region[0] = lk_region_0;
  assign new_bank[1] = lk_key_1[1:0];
  assign new_index[1] = lk_key_1[9:2];
  assign new_tag[1] = lk_key_1[31:10];
  assign new_region[1] = lk_region_1;

  logic                   skid_valid;
  logic [BANK_BITS-1:0]   skid_bank;
  logic [INDEX_BITS-1:0]  skid_index;
  logic [TAG_BITS-1:0]    skid_tag;
  logic [REGION_BITS-1:0] skid_region;

  // Training reads in flight; the last stage is the write-back cycle
  bank_set_t             read_hot [READ_STAGES];
  logic [INDEX_BITS-1:0] read_index [READ_STAGES];

  // Bank arbitration
  bank_set_t write_hot;
  bank_set_t force_hot;
  bank_set_t new0_hot;
  bank_set_t new1_hot;
  bank_set_t skid_hot;
  bank_set_t train_hot;
  bank_set_t taken_force;
  bank_set_t taken_new0;
  bank_set_t taken_new1;
  bank_set_t taken_skid;
  logic      force_grant;
  logic      new0_grant;
  logic      new1_grant;
  logic      skid_live;
  logic      skid_grant;
  logic      train_grant;
  logic      train_ok;

  assign write_hot = read_hot[READ_STAGES-1];
  assign train_ok = trn_req & !sweeping;

  assign force_grant = train_ok & trn_force & !write_hot[trn_bank];
  assign force_hot = force_grant ? bank_hot(trn_bank) : '0;
  assign taken_force = write_hot | force_hot;

  assign new0_grant = lk_valid[0] & !taken_force[new_bank[0]];
  assign new0_hot = new0_grant ? bank_hot(new_bank[0]) : '0;
  assign taken_new0 = taken_force | new0_hot;

  assign new1_grant = lk_valid[1] & !taken_new0[new_bank[1]];
  assign new1_hot = new1_grant ? bank_hot(new_bank[1]) : '0;
  assign taken_new1 = taken_new0 | new1_hot;

  // The skid entry is dropped, uncounted, while lookups are off
  assign skid_live = skid_valid & lookup_on;
  assign skid_grant = skid_live & !(new0_grant & new1_grant) & !taken_new1[skid_bank];
  assign skid_hot = skid_grant ? bank_hot(skid_bank) : '0;
  assign taken_skid = taken_new1 | skid_hot;

  assign train_grant = train_ok & !trn_force & !taken_skid[trn_bank];
  assign train_hot = train_grant ? bank_hot(trn_bank) : '0;

  assign trn_grant = force_grant | train_grant;

  // Bank address, enables and write data
  bank_set_t             bank_ce;
  bank_set_t             bank_we;
  logic [INDEX_BITS-1:0] bank_addr [BANKS];
  logic [ENTRY_BITS-1:0] bank_wdata;
  logic [ENTRY_BITS-1:0] bank_rdata [BANKS];
  logic                  wdata_load;
  logic                  gclk_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end
    else begin
      bank_ce <= {BANKS{sweeping}} | taken_skid | train_hot;
      bank_we <= {BANKS{sweeping}} | write_hot;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b] <= ({INDEX_BITS{sweeping}} & sweep_index)
                    | ({INDEX_BITS{write_hot[b]}} & read_index[READ_STAGES-1])
                    | ({INDEX_BITS{force_hot[b] | train_hot[b]}} & trn_index)
                    | ({INDEX_BITS{new0_hot[b]}} & new_index[0])
                    | ({INDEX_BITS{new1_hot[b]}} & new_index[1])
                    | ({INDEX_BITS{skid_hot[b]}} & skid_index);
    end
  end

  // At most one write-back a cycle, so the banks share one write-data register
  assign wdata_load = sweeping | (|write_hot);

  ipf_clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gclk        (gclk_wdata)
  );

  always_ff @(posedge gclk_wdata) begin
    bank_wdata <= trn_wdata & {ENTRY_BITS{!sweeping}};
  end

  ipf_footprint_bank u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[0])
  );

  ipf_footprint_bank u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[1])
  );

  ipf_footprint_bank u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[2])
  );

  ipf_footprint_bank u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[3])
  );

  // Training read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < READ_STAGES; k++) begin
        read_hot[k] <= '0;
      end
    end
    else begin
      read_hot[0] <= force_hot | train_hot;
      for (int k = 1; k < READ_STAGES; k++) begin
        read_hot[k] <= read_hot[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_index[0] <= trn_index;
    for (int k = 1; k < READ_STAGES; k++) begin
      read_index[k] <= read_index[k-1];
    end
  end

  always_comb begin
    trn_rdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      trn_rdata = trn_rdata | ({ENTRY_BITS{write_hot[b]}} & bank_rdata[b]);
    end
  end

  assign trn_rdata_valid = |write_hot;

  // Skid update: the youngest rejected lookup waits, the others are dropped
  logic new0_reject;
  logic new1_reject;
  logic skid_load;
  logic skid_displaced;
  logic both_rejected;
  logic gclk_skid;

  assign new0_reject = lk_valid[0] & !new0_grant;
  assign new1_reject = lk_valid[1] & !new1_grant;
  assign skid_load = lookup_on & (new0_reject | new1_reject);
  assign both_rejected = new0_reject & new1_reject;
  assign skid_displaced = skid_live & !skid_grant & (new0_reject | new1_reject);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end
    else begin
      skid_valid <= skid_load | (skid_live & !skid_grant);
    end
  end

  ipf_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (gclk_skid)
  );

  always_ff @(posedge gclk_skid) begin
    if (new1_reject) begin
      skid_bank <= new_bank[1];
      skid_index <= new_index[1];
      skid_tag <= new_tag[1];
      skid_region <= new_region[1];
    end
    else begin
      skid_bank <= new_bank[0];
      skid_index <= new_index[0];
      skid_tag <= new_tag[0];
      skid_region <= new_region[0];
    end
  end

  // Event counts
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_lookups <= '0;
      inc_conflicts <= '0;
      inc_skid_drops <= '0;
    end
    else begin
      inc_lookups <= 2'(new0_grant) + 2'(new1_grant) + 2'(skid_grant);
      inc_conflicts <= 2'(new0_reject) + 2'(new1_reject);
      inc_skid_drops <= {1'b0, both_rejected} + {1'b0, skid_displaced};
    end
  end

  assign inc_hits = {hit_valid[0] & hit_valid[1], hit_valid[0] ^ hit_valid[1]};

  // Lane assignment, oldest first: skid, then slot 0, then slot 1
  bank_set_t              lane_hot [LANES];
  logic [TAG_BITS-1:0]    lane_tag [LANES];
  logic [REGION_BITS-1:0] lane_region [LANES];

  always_comb begin
    if (skid_grant) begin
      lane_hot[0] = skid_hot;
      lane_tag[0] = skid_tag;
      lane_region[0] = skid_region;
    end
    else if (new0_grant) begin
      lane_hot[0] = new0_hot;
      lane_tag[0] = new_tag[0];
      lane_region[0] = new_region[0];
    end
    else begin
      lane_hot[0] = new1_hot;
      lane_tag[0] = new_tag[1];
      lane_region[0] = new_region[1];
    end

    if (skid_grant & new0_grant) begin
      lane_hot[1] = new0_hot;
      lane_tag[1] = new_tag[0];
      lane_region[1] = new_region[0];
    end
    else begin
      lane_hot[1] = (skid_grant | new0_grant) ? new1_hot : '0;
      lane_tag[1] = new_tag[1];
      lane_region[1] = new_region[1];
    end
  end

  // Lookup lanes through cycles 3 to 5; the one-hot bank doubles as the valid
  bank_set_t              stage_hot [LANES][LOOKUP_STAGES];
  logic [TAG_BITS-1:0]    last_tag [LANES];
  logic [REGION_BITS-1:0] last_region [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        for (int k = 0; k < LOOKUP_STAGES; k++) begin
          stage_hot[l][k] <= '0;
        end
      end
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        stage_hot[l][0] <= lane_hot[l];
        for (int k = 1; k < LOOKUP_STAGES; k++) begin
          stage_hot[l][k] <= stage_hot[l][k-1];
        end
      end
    end
  end

  // Tag and region wait for the read; each stage loads only when its lane is busy
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [TAG_BITS-1:0]    cycle3_tag;
    logic [TAG_BITS-1:0]    cycle4_tag;
    logic [TAG_BITS-1:0]    cycle5_tag;
    logic [REGION_BITS-1:0] cycle3_region;
    logic [REGION_BITS-1:0] cycle4_region;
    logic [REGION_BITS-1:0] cycle5_region;
    logic                   gclk_cycle3;
    logic                   gclk_cycle4;
    logic                   gclk_cycle5;

    ipf_clock_gate u_gate_cycle3 (
      .clk         (clk),
      .enable      (|lane_hot[l]),
      .test_enable (scan_en),
      .gclk        (gclk_cycle3)
    );

    ipf_clock_gate u_gate_cycle4 (
      .clk         (clk),
      .enable      (|stage_hot[l][0]),
      .test_enable (scan_en),
      .gclk        (gclk_cycle4)
    );

    ipf_clock_gate u_gate_cycle5 (
      .clk         (clk),
      .enable      (|stage_hot[l][1]),
      .test_enable (scan_en),
      .gclk        (gclk_cycle5)
    );

    always_ff @(posedge gclk_cycle3) begin
      cycle3_tag <= lane_tag[l];
      cycle3_region <= lane_region[l];
    end

    always_ff @(posedge gclk_cycle4) begin
      cycle4_tag <= cycle3_tag;
      cycle4_region <= cycle3_region;
    end

    always_ff @(posedge gclk_cycle5) begin
      cycle5_tag <= cycle4_tag;
      cycle5_region <= cycle4_region;
    end

    assign last_tag[l] = cycle5_tag;
    assign last_region[l] = cycle5_region;
  end

  // Cycle 5: lane select, tag compare and confidence check
  logic [ENTRY_BITS-1:0] lane_entry [LANES];
  logic [LANES-1:0]      lane_live;
  logic [LANES-1:0]      lane_hit;
  logic [LANES-1:0]      gclk_hit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_entry[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        lane_entry[l] = lane_entry[l] | ({ENTRY_BITS{stage_hot[l][LOOKUP_STAGES-1][b]}} & bank_rdata[b]);
      end
      lane_live[l] = |stage_hot[l][LOOKUP_STAGES-1];
      lane_hit[l] = lane_live[l]
                  & lane_entry[l][W0_VALID]
                  & (lane_entry[l][W0_TAG_LSB +: TAG_BITS] == last_tag[l])
                  & (lane_entry[l][W0_CONF_LSB +: CONF_BITS] >= min_confidence);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= '0;
    end
    else begin
      hit_valid <= lane_hit;
    end
  end

  // Hit data loads for every lookup in cycle 5, hit or not
  for (genvar l = 0; l < LANES; l++) begin : g_hit_gate
    ipf_clock_gate u_gate_hit (
      .clk         (clk),
      .enable      (lane_live[l]),
      .test_enable (scan_en),
      .gclk        (gclk_hit[l])
    );
  end

  always_ff @(posedge gclk_hit[0]) begin
    hit_region_0 <= last_region[0];
    hit_offsets_0 <= lane_entry[0][W0_OFF3_LSB+OFFSET_BITS-1:W0_OFF1_LSB];
    hit_masks_0 <= lane_entry[0][ENTRY_BITS-1:64];
  end

  always_ff @(posedge gclk_hit[1]) begin
    hit_region_1 <= last_region[1];
    hit_offsets_1 <= lane_entry[1][W0_OFF3_LSB+OFFSET_BITS-1:W0_OFF1_LSB];
    hit_masks_1 <= lane_entry[1][ENTRY_BITS-1:64];
  end

  // At most one access per bank and two lookups per cycle. The sweep is left out
  // because these checks must also hold from the random state before reset.
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $onehot0({write_hot[b], force_hot[b], new0_hot[b], new1_hot[b], skid_hot[b], train_hot[b]}))
      else $error("bank %0d has two accesses in one cycle", b);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(new0_grant & new1_grant & skid_grant))
    else $error("three lookups granted in one cycle");

endmodule
