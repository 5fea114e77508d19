// Lemon-IPF top level: reset synchronizers, the prefetch units and the register ring
module lemon_ipf
  import ipf_pkg::*;
#(
  parameter int EXPANSION_ENTRIES = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [1:0]             pred_valid,
  input  logic [TARGET_BITS-1:0] pred_target_0,
  input  logic [TARGET_BITS-1:0] pred_target_1,
  output logic [1:0]             pf_valid,
  output logic [LINE_BITS-1:0]   pf_line_0,
  output logic [LINE_BITS-1:0]   pf_line_1,
  input  logic [1:0]             pf_ready,
  input  logic [1:0]             retire_valid,
  input  logic [TARGET_BITS-1:0] retire_target_0,
  input  logic [TARGET_BITS-1:0] retire_target_1,
  input  logic                   retire_line_valid,
  input  logic [LINE_BITS-1:0]   retire_line,
  input  logic                   ring_in_valid,
  input  logic [PACKET_BITS-1:0] ring_in_packet,
  output logic                   ring_out_valid,
  output logic [PACKET_BITS-1:0] ring_out_packet,
  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // Resets
  logic rst;
  logic ring_rst;

  // Control
  logic [2:0]             lookup_ctrl;
  logic                   lookup_enable;
  logic [CONF_BITS-1:0]   min_confidence;
  logic                   expansion_enable;
  logic                   filter_enable;
  logic                   training_enable;
  logic [3:0]             ctrl_valid;
  logic                   ctrl_valid_all;
  logic                   lookup_on;
  logic                   training_on;

  // Signature to lookup
  logic [1:0]             lk_valid;
  logic [SIG_BITS-1:0]    lk_key_0;
  logic [SIG_BITS-1:0]    lk_key_1;
  logic [REGION_BITS-1:0] lk_region_0;
  logic [REGION_BITS-1:0] lk_region_1;

  // Lookup to expansion
  logic [1:0]             hit_valid;
  logic [REGION_BITS-1:0] hit_region_0;
  logic [REGION_BITS-1:0] hit_region_1;
  logic [35:0]            hit_offsets_0;
  logic [35:0]            hit_offsets_1;
  logic [127:0]           hit_masks_0;
  logic [127:0]           hit_masks_1;
  logic                   sweeping;
  logic [INDEX_BITS-1:0]  sweep_index;

  // Expansion, filter and queue
  logic [1:0]             exp_valid;
  logic [LINE_BITS-1:0]   exp_line_0;
  logic [LINE_BITS-1:0]   exp_line_1;
  logic [1:0]             flt_valid;
  logic [LINE_BITS-1:0]   flt_line_0;
  logic [LINE_BITS-1:0]   flt_line_1;
  logic [1:0]             flt_busy_0;
  logic [1:0]             flt_busy_1;
  logic [6:0]             q_free_0;
  logic [6:0]             q_free_1;

  // Training and lookup
  logic                   trn_req;
  logic                   trn_force;
  logic [BANK_BITS-1:0]   trn_bank;
  logic [INDEX_BITS-1:0]  trn_index;
  logic [ENTRY_BITS-1:0]  trn_wdata;
  logic                   trn_grant;
  logic [ENTRY_BITS-1:0]  trn_rdata;
  logic                   trn_rdata_valid;

  // Counter events
  logic [1:0]             inc_lookups;
  logic [1:0]             inc_hits;
  logic [1:0]             inc_conflicts;
  logic [1:0]             inc_skid_drops;
  logic [1:0]             inc_lines;
  logic [1:0]             inc_late_drops;
  logic [1:0]             inc_evictions;
  logic [1:0]             inc_held;
  logic [1:0]             inc_filter_drops;
  logic [1:0]             inc_prefetches;
  logic [1:0]             inc_fifo_writes;
  logic [1:0]             inc_stalls;
  logic [1:0]             inc_closed;
  logic [1:0]             inc_writebacks;
  logic [1:0]             inc_wb_drops;
  logic [1:0]             inc_forced;

  // Ring between stations
  logic [4:0]             ring_valid;
  logic [PACKET_BITS-1:0] ring_packet [5];

  ipf_reset_sync u_clk_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  ipf_reset_sync u_ring_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // Enables
  assign lookup_enable = lookup_ctrl[0];
  assign min_confidence = lookup_ctrl[2:1];
  assign ctrl_valid_all = &ctrl_valid;
  assign lookup_on = lookup_enable && ctrl_valid_all && !sweeping;
  assign training_on = training_enable && ctrl_valid_all && !sweeping;

  // Prefetch path
  ipf_signature u_signature (
    .clk           (clk),
    .rst           (rst),
    .pred_valid    (pred_valid),
    .pred_target_0 (pred_target_0),
    .pred_target_1 (pred_target_1),
    .sweeping      (sweeping),
    .lookup_on     (lookup_on),
    .lk_valid      (lk_valid),
    .lk_key_0      (lk_key_0),
    .lk_key_1      (lk_key_1),
    .lk_region_0   (lk_region_0),
    .lk_region_1   (lk_region_1)
  );

  ipf_lookup u_lookup (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lk_valid        (lk_valid),
    .lk_key_0        (lk_key_0),
    .lk_key_1        (lk_key_1),
    .lk_region_0     (lk_region_0),
    .lk_region_1     (lk_region_1),
    .lookup_on       (lookup_on),
    .min_confidence  (min_confidence),
    .trn_req         (trn_req),
    .trn_force       (trn_force),
    .trn_bank        (trn_bank),
    .trn_index       (trn_index),
    .trn_wdata       (trn_wdata),
    .trn_grant       (trn_grant),
    .trn_rdata       (trn_rdata),
    .trn_rdata_valid (trn_rdata_valid),
    .hit_valid       (hit_valid),
    .hit_region_0    (hit_region_0),
    .hit_region_1    (hit_region_1),
    .hit_offsets_0   (hit_offsets_0),
    .hit_offsets_1   (hit_offsets_1),
    .hit_masks_0     (hit_masks_0),
    .hit_masks_1     (hit_masks_1),
    .sweeping        (sweeping),
    .sweep_index     (sweep_index),
    .inc_lookups     (inc_lookups),
    .inc_hits        (inc_hits),
    .inc_conflicts   (inc_conflicts),
    .inc_skid_drops  (inc_skid_drops)
  );

  ipf_expansion #(
    .ENTRIES (EXPANSION_ENTRIES)
  ) u_expansion (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .hit_valid        (hit_valid),
    .hit_region_0     (hit_region_0),
    .hit_region_1     (hit_region_1),
    .hit_offsets_0    (hit_offsets_0),
    .hit_offsets_1    (hit_offsets_1),
    .hit_masks_0      (hit_masks_0),
    .hit_masks_1      (hit_masks_1),
    .expansion_enable (expansion_enable),
    .q_free_0         (q_free_0),
    .q_free_1         (q_free_1),
    .flt_busy_0       (flt_busy_0),
    .flt_busy_1       (flt_busy_1),
    .exp_valid        (exp_valid),
    .exp_line_0       (exp_line_0),
    .exp_line_1       (exp_line_1),
    .inc_lines        (inc_lines),
    .inc_late_drops   (inc_late_drops),
    .inc_evictions    (inc_evictions),
    .inc_held         (inc_held)
  );

  ipf_filter u_filter (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .exp_valid        (exp_valid),
    .exp_line_0       (exp_line_0),
    .exp_line_1       (exp_line_1),
    .filter_enable    (filter_enable),
    .sweeping         (sweeping),
    .sweep_index      (sweep_index),
    .flt_valid        (flt_valid),
    .flt_line_0       (flt_line_0),
    .flt_line_1       (flt_line_1),
    .flt_busy_0       (flt_busy_0),
    .flt_busy_1       (flt_busy_1),
    .inc_filter_drops (inc_filter_drops)
  );

  ipf_queue u_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .flt_valid       (flt_valid),
    .flt_line_0      (flt_line_0),
    .flt_line_1      (flt_line_1),
    .pf_ready        (pf_ready),
    .pf_valid        (pf_valid),
    .pf_line_0       (pf_line_0),
    .pf_line_1       (pf_line_1),
    .q_free_0        (q_free_0),
    .q_free_1        (q_free_1),
    .inc_prefetches  (inc_prefetches),
    .inc_fifo_writes (inc_fifo_writes),
    .inc_stalls      (inc_stalls)
  );

  // Training path
  ipf_training u_training (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .retire_valid      (retire_valid),
    .retire_target_0   (retire_target_0),
    .retire_target_1   (retire_target_1),
    .retire_line_valid (retire_line_valid),
    .retire_line       (retire_line),
    .sweeping          (sweeping),
    .training_on       (training_on),
    .trn_grant         (trn_grant),
    .trn_rdata         (trn_rdata),
    .trn_rdata_valid   (trn_rdata_valid),
    .trn_req           (trn_req),
    .trn_force         (trn_force),
    .trn_bank          (trn_bank),
    .trn_index         (trn_index),
    .trn_wdata         (trn_wdata),
    .inc_closed        (inc_closed),
    .inc_writebacks    (inc_writebacks),
    .inc_wb_drops      (inc_wb_drops),
    .inc_forced        (inc_forced)
  );

  // Register ring
  assign ring_valid[0] = ring_in_valid;
  assign ring_packet[0] = ring_in_packet;

  ipf_ring_station #(
    .STATION      (4'd0),
    .CTRL_BITS    (3),
    .CTRL_DEFAULT (3'b011)
  ) u_station0 (
    .ring_clk   (ring_clk),
    .ring_rst   (ring_rst),
    .in_valid   (ring_valid[0]),
    .in_packet  (ring_packet[0]),
    .out_valid  (ring_valid[1]),
    .out_packet (ring_packet[1]),
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .inc        ({inc_skid_drops, inc_conflicts, inc_hits, inc_lookups}),
    .ctrl       (lookup_ctrl),
    .ctrl_valid (ctrl_valid[0])
  );

  ipf_ring_station #(
    .STATION      (4'd1),
    .CTRL_BITS    (1),
    .CTRL_DEFAULT (1'b1)
  ) u_station1 (
    .ring_clk   (ring_clk),
    .ring_rst   (ring_rst),
    .in_valid   (ring_valid[1]),
    .in_packet  (ring_packet[1]),
    .out_valid  (ring_valid[2]),
    .out_packet (ring_packet[2]),
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .inc        ({inc_held, inc_evictions, inc_late_drops, inc_lines}),
    .ctrl       (expansion_enable),
    .ctrl_valid (ctrl_valid[1])
  );

  ipf_ring_station #(
    .STATION      (4'd2),
    .CTRL_BITS    (1),
    .CTRL_DEFAULT (1'b1)
  ) u_station2 (
    .ring_clk   (ring_clk),
    .ring_rst   (ring_rst),
    .in_valid   (ring_valid[2]),
    .in_packet  (ring_packet[2]),
    .out_valid  (ring_valid[3]),
    .out_packet (ring_packet[3]),
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .inc        ({inc_stalls, inc_fifo_writes, inc_prefetches, inc_filter_drops}),
    .ctrl       (filter_enable),
    .ctrl_valid (ctrl_valid[2])
  );

  ipf_ring_station #(
    .STATION      (4'd3),
    .CTRL_BITS    (1),
    .CTRL_DEFAULT (1'b1)
  ) u_station3 (
    .ring_clk   (ring_clk),
    .ring_rst   (ring_rst),
    .in_valid   (ring_valid[3]),
    .in_packet  (ring_packet[3]),
    .out_valid  (ring_valid[4]),
    .out_packet (ring_packet[4]),
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .inc        ({inc_forced, inc_wb_drops, inc_writebacks, inc_closed}),
    .ctrl       (training_enable),
    .ctrl_valid (ctrl_valid[3])
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_packet = ring_packet[4];

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
