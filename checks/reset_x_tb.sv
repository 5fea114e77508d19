`timescale 1ns/1ps
// Control outputs stay known after reset, from an unknown start and after each reset alone
module reset_x_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real RING_HALF = 4.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [1:0]  pred_valid = '0;
  logic [47:0] pred_target_0 = '0;
  logic [47:0] pred_target_1 = '0;
  logic [1:0]  pf_valid;
  logic [41:0] pf_line_0;
  logic [41:0] pf_line_1;
  logic [1:0]  pf_ready = '0;
  logic [1:0]  retire_valid = '0;
  logic [47:0] retire_target_0 = '0;
  logic [47:0] retire_target_1 = '0;
  logic        retire_line_valid = 1'b0;
  logic [41:0] retire_line = '0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_packet = '0;
  logic        ring_out_valid;
  logic [47:0] ring_out_packet;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lemon_ipf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .pred_valid       (pred_valid),
    .pred_target_0    (pred_target_0),
    .pred_target_1    (pred_target_1),
    .pf_valid         (pf_valid),
    .pf_line_0        (pf_line_0),
    .pf_line_1        (pf_line_1),
    .pf_ready         (pf_ready),
    .retire_valid     (retire_valid),
    .retire_target_0  (retire_target_0),
    .retire_target_1  (retire_target_1),
    .retire_line_valid(retire_line_valid),
    .retire_line      (retire_line),
    .ring_in_valid    (ring_in_valid),
    .ring_in_packet   (ring_in_packet),
    .ring_out_valid   (ring_out_valid),
    .ring_out_packet  (ring_out_packet),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(CLK_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // Reset has acted in a domain three clock edges after its pin fell
  bit clk_armed;
  bit ring_armed;
  int clk_low_edges;
  int ring_low_edges;

  always @(posedge clk) begin
    clk_low_edges <= rst_n ? 0 : clk_low_edges + 1;
    if (clk_low_edges >= 3) clk_armed <= 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;
    if (ring_low_edges >= 3) ring_armed <= 1'b1;
  end

  // Checks at mid-cycle
  int unknowns;
  int clk_samples;
  int ring_samples;
  int prefetches[3];
  int ring_answers[3];
  int phase;

  always @(negedge clk) begin
    if (clk_armed) begin
      clk_samples++;
      if ($isunknown(pf_valid)) report("pf_valid", pf_valid);
      if (pf_valid[0] === 1'b1 && $isunknown(pf_line_0)) report("pf_line_0", pf_line_0);
      if (pf_valid[1] === 1'b1 && $isunknown(pf_line_1)) report("pf_line_1", pf_line_1);
      prefetches[phase] += (pf_valid[0] & pf_ready[0]) + (pf_valid[1] & pf_ready[1]);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_packet)) report("ring_out_packet", ring_out_packet);
      if (ring_out_valid === 1'b1) ring_answers[phase]++;
    end
  end

  function automatic void report(string name, logic [47:0] value);
    unknowns++;
    if (unknowns <= 10) $error("reset_x: %s is %h at %0.3f ns (phase %0d)", name, value, $realtime, phase);
  endfunction

  // Traffic
  // A loop of four taken branches, one every four cycles, retires and is predicted again,
  // so that training fills the table and lookups hit. Two targets a cycle would close
  // footprints faster than the write-back buffer drains. The loop moves on every 1000
  // cycles, so the filter lets new lines through.
  logic [47:0] window = 48'h0000_1234_0000;
  int step;

  function automatic logic [47:0] loop_target(int position);
    return window + 48'(position % 4) * 48'h0000_0000_0940 + 48'h24;
  endfunction

  always @(posedge clk) begin
    step <= step + 1;
    if (step % 1000 == 999) window <= window + 48'h0000_0001_0000;
    pred_valid <= {1'b0, step % 4 == 0};
    pred_target_0 <= loop_target(step / 4);
    retire_valid <= {1'b0, step % 4 == 2};
    retire_target_0 <= loop_target(step / 4);
    retire_line_valid <= step % 2 == 1;
    retire_line <= (window >> 6) + 42'($urandom_range(0, 127));
    pf_ready <= $urandom_range(0, 7) != 0 ? 2'b11 : 2'(1 << $urandom_range(0, 1));
  end

  // Ring reads of every station's identity and counters, and control writes of the defaults
  int ring_step;

  always @(posedge ring_clk) begin
    ring_step <= ring_step + 1;
    ring_in_valid <= ring_step % 3 != 2;
    case (ring_step % 6)
      0: ring_in_packet <= {4'd1, 4'(ring_step / 6 % 4), 8'h01, 32'h0};
      1: ring_in_packet <= {4'd1, 4'(ring_step / 6 % 4), 8'(8'h10 + ring_step / 24 % 4), 32'h0};
      3: ring_in_packet <= {4'd2, 4'(ring_step / 6 % 4), 8'h00, 32'(ring_step / 6 % 4 == 0 ? 3 : 1)};
      default: ring_in_packet <= {4'd1, 4'd7, 8'h00, 32'h0};
    endcase
  end

  // Resets
  initial begin
    // Both resets from the unknown start
    phase = 0;
    #(20 * 2 * RING_HALF);
    rst_n = 1'b1;
    #3.3;
    ring_rst_n = 1'b1;
    #(2500 * 2 * CLK_HALF);

    // The clk domain alone, mid-traffic
    phase = 1;
    #0.37;
    rst_n = 1'b0;
    #(3 * 2 * CLK_HALF);
    rst_n = 1'b1;
    #(1200 * 2 * CLK_HALF);

    // The ring domain alone, mid-traffic
    phase = 2;
    #1.9;
    ring_rst_n = 1'b0;
    #(3 * 2 * RING_HALF);
    ring_rst_n = 1'b1;
    #(1200 * 2 * CLK_HALF);

    for (int index = 0; index < 3; index++) begin
      $display("reset_x: phase %0d, %0d prefetches and %0d ring answers checked", index, prefetches[index], ring_answers[index]);
      if (prefetches[index] == 0 || ring_answers[index] == 0) begin
        $error("reset_x: phase %0d saw no traffic to check", index);
        unknowns++;
      end
    end
    $display("reset_x: %0d clk and %0d ring_clk samples", clk_samples, ring_samples);
    $display("FIGURE reset_unknown_outputs %0d", unknowns);
    if (unknowns) $fatal(1, "reset_x: FAIL, %0d unknown control outputs after reset", unknowns);
    $display("reset_x: PASS, no control output unknown after reset");
    $finish;
  end

endmodule
