`timescale 1ns/1ps
// Scan shift through every chain of the stitched netlist, one clock domain at a time
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RING_FIRST = 14;
  localparam int WINDOW = 64;
  localparam real HALF = 5.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [1:0]  pf_valid;
  logic [41:0] pf_line_0;
  logic [41:0] pf_line_1;
  logic        ring_out_valid;
  logic [47:0] ring_out_packet;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lemon_ipf dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b1),
    .pred_valid       (2'b00),
    .pred_target_0    (48'h0),
    .pred_target_1    (48'h0),
    .pf_valid         (pf_valid),
    .pf_line_0        (pf_line_0),
    .pf_line_1        (pf_line_1),
    .pf_ready         (2'b00),
    .retire_valid     (2'b00),
    .retire_target_0  (48'h0),
    .retire_target_1  (48'h0),
    .retire_line_valid(1'b0),
    .retire_line      (42'h0),
    .ring_in_valid    (1'b0),
    .ring_in_packet   (48'h0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_packet  (ring_out_packet),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int flops;
  int cycles;
  int failures;
  int total;
  bit shifted[CHAINS][];
  logic seen[CHAINS][];
  int lengths[CHAINS];
  bit moved[CHAINS];

  // One shift cycle on the chosen clock: scan_in set while the clock is low, scan_out
  // read before the next rising edge
  task automatic shift(bit ring, int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted[chain][cycle] = $urandom_range(0, 1);
      scan_in[chain] = shifted[chain][cycle];
    end
    #(HALF);
    if (ring) ring_clk = 1'b1;
    else clk = 1'b1;
    #(HALF);
    if (ring) ring_clk = 1'b0;
    else clk = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycle] = scan_out[chain];
    end
  endtask

  // A chain of n flops returns what went in n - 1 cycles before, inverted once per flop
  function automatic int chain_length(int chain);
    for (int length = 1; length + WINDOW <= cycles; length++) begin
      bit matched = 1'b1;
      for (int cycle = length - 1; cycle < cycles && matched; cycle++) begin
        matched = seen[chain][cycle] === (shifted[chain][cycle - length + 1] ^ length[0]);
      end
      if (matched) return length;
    end
    return 0;
  endfunction

  // The chains of the domain at rest must hold still
  task automatic shift_domain(bit ring);
    logic [15:0] resting;
    string clock;
    clock = ring ? "ring_clk" : "clk";
    resting = scan_out;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(ring, cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain >= RING_FIRST) != ring && seen[chain][cycle] !== resting[chain]) moved[chain] = 1'b1;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain >= RING_FIRST) != ring) begin
        if (moved[chain]) begin
          $error("scan: chain %0d moved while %s shifted", chain, clock);
          failures++;
        end
        continue;
      end
      lengths[chain] = chain_length(chain);
      total += lengths[chain];
      if (lengths[chain] == 0) begin
        $error("scan: chain %0d does not shift on %s", chain, clock);
        failures++;
      end
      else begin
        $display("scan: chain %0d on %s, %0d flops", chain, clock, lengths[chain]);
      end
    end
  endtask

  // Chains that shift on their own clock alone
  function automatic int good_chains();
    int good = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      good += lengths[chain] != 0 && !moved[chain];
    end
    return good;
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops)) $fatal(1, "scan: no scan flop count given (+flops=N)");
    if (flops < CHAINS) $fatal(1, "scan: %0d scan flops cannot fill %0d chains", flops, CHAINS);
    cycles = flops + WINDOW;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    shift_domain(1'b0);
    shift_domain(1'b1);

    if (total != flops) begin
      $error("scan: the chains hold %0d flops of the netlist's %0d", total, flops);
      failures++;
    end
    $display("FIGURE scan_chains_shifting %0d", good_chains());
    if (failures) $fatal(1, "scan: FAIL, %0d faults", failures);
    $display("scan: PASS, %0d flops on %0d chains shift in both domains", total, CHAINS);
    $finish;
  end

endmodule
