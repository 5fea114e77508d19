// Filter of recently requested lines
//
// Each lane keeps a direct-mapped table of 128 passed lines in its own register file, indexed by
// line bits 7:1 and tagged with bits 41:8. A line reads its word at the end of cycle 8 and is
// compared in cycle 9, where a pass of the last two cycles to the same index stands in for the
// word because its write has not reached the table yet. Every passing line is written one cycle
// after its pass is registered, whether or not filtering is enabled.
module ipf_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  exp_valid,
  input  logic [41:0] exp_line_0,
  input  logic [41:0] exp_line_1,
  input  logic        filter_enable,
  input  logic        sweeping,
  input  logic [7:0]  sweep_index,
  output logic [1:0]  flt_valid,
  output logic [41:0] flt_line_0,
  output logic [41:0] flt_line_1,
  output logic [1:0]  flt_busy_0,
  output logic [1:0]  flt_busy_1,
  output logic [1:0]  inc_filter_drops
);

  import ipf_pkg::*;

  logic [41:0] exp_line [2];
  logic [41:0] flt_line [2];

  assign exp_line[0] = exp_line_0;
  assign exp_line[1] = exp_line_1;

  // Table ports
  logic [6:0]  read_index [2];
  logic        write_enable [2];
  logic [6:0]  write_index [2];
  logic [63:0] write_word [2];
  logic [63:0] read_word [2];

  // Sweep clears the table; inserts are the pass registers
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_index[p] = exp_line[p][7:1];
      if (sweeping) begin
        write_enable[p] = ~sweep_index[7];
        write_index[p] = sweep_index[6:0];
        write_word[p] = '0;
      end
      else begin
        write_enable[p] = flt_valid[p];
        write_index[p] = flt_line[p][7:1];
        write_word[p] = {29'd0, 1'b1, flt_line[p][41:8]};
      end
    end
  end

  ipf_sram_1r1w_128x64 u_filter_ram0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ren         (exp_valid[0]),
    .raddr       (read_index[0]),
    .wen         (write_enable[0]),
    .waddr       (write_index[0]),
    .wdata       (write_word[0]),
    .rdata       (read_word[0])
  );

  ipf_sram_1r1w_128x64 u_filter_ram1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ren         (exp_valid[1]),
    .raddr       (read_index[1]),
    .wen         (write_enable[1]),
    .waddr       (write_index[1]),
    .wdata       (write_word[1]),
    .rdata       (read_word[1])
  );

  // Read stage
  logic [1:0]  read_valid;
  logic [41:0] read_line [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 2'b00;
    end
    else begin
      read_valid <= exp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      read_line[p] <= exp_line[p];
    end
  end

  // Pass of two cycles ago, whose write lands on the edge that sampled this read
  logic [1:0]  prior_valid;
  logic [41:0] prior_line [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      prior_valid <= 2'b00;
    end
    else begin
      prior_valid <= flt_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      prior_line[p] <= flt_line[p];
    end
  end

  // Compare, newest pass to the same index first
  logic [1:0] recent_index;
  logic [1:0] prior_index;
  logic [1:0] seen;
  logic [1:0] pass;
  logic [1:0] drop;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      recent_index[p] = flt_valid[p] & (flt_line[p][7:1] == read_line[p][7:1]);
      prior_index[p] = prior_valid[p] & (prior_line[p][7:1] == read_line[p][7:1]);
      if (recent_index[p]) begin
        seen[p] = flt_line[p][41:8] == read_line[p][41:8];
      end
      else if (prior_index[p]) begin
        seen[p] = prior_line[p][41:8] == read_line[p][41:8];
      end
      else begin
        seen[p] = read_word[p][34] & (read_word[p][33:0] == read_line[p][41:8]);
      end
      drop[p] = read_valid[p] & filter_enable & seen[p];
      pass[p] = read_valid[p] & ~drop[p];
    end
  end

  // Pass registers
  always_ff @(posedge clk) begin
    if (rst) begin
      flt_valid <= 2'b00;
      inc_filter_drops <= 2'd0;
    end
    else begin
      flt_valid <= pass;
      inc_filter_drops <= 2'(drop[0]) + 2'(drop[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      flt_line[p] <= read_line[p];
    end
  end

  assign flt_line_0 = flt_line[0];
  assign flt_line_1 = flt_line[1];
  assign flt_busy_0 = 2'(read_valid[0]) + 2'(flt_valid[0]);
  assign flt_busy_1 = 2'(read_valid[1]) + 2'(flt_valid[1]);

  // Lane p carries only lines of parity p, so each table sees one read and one insert a cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!exp_valid[0] || !exp_line_0[0]);
      assert (!exp_valid[1] || exp_line_1[0]);
      assert (!sweeping || flt_valid == 2'b00);
    end
  end

endmodule
