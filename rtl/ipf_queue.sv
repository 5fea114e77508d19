// Prefetch request queue, one lane per line parity
//
// Each lane is a head of three flop entries, whose entry 0 drives the port, in front of a 64-word
// register file used as a FIFO. A line goes straight into the head when the head has room and
// nothing older waits in the FIFO or in a read, else into the FIFO, which refills the head while
// the head and the read in flight together hold fewer than three lines. pf_ready only pops.
module ipf_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  flt_valid,
  input  logic [41:0] flt_line_0,
  input  logic [41:0] flt_line_1,
  input  logic [1:0]  pf_ready,
  output logic [1:0]  pf_valid,
  output logic [41:0] pf_line_0,
  output logic [41:0] pf_line_1,
  output logic [6:0]  q_free_0,
  output logic [6:0]  q_free_1,
  output logic [1:0]  inc_prefetches,
  output logic [1:0]  inc_fifo_writes,
  output logic [1:0]  inc_stalls
);

  import ipf_pkg::*;

  logic [41:0] flt_line [2];

  assign flt_line[0] = flt_line_0;
  assign flt_line[1] = flt_line_1;

  // Lane state
  logic [2:0]  head_valid [2];
  logic [41:0] head_line [2][QUEUE_HEAD];
  logic [6:0]  fifo_count [2];
  logic [5:0]  write_pointer [2];
  logic [5:0]  read_pointer [2];
  logic [1:0]  reading;
  logic [6:0]  free [2];

  // Placement and refill
  logic [1:0]  pop;
  logic [1:0]  direct;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [1:0]  arrive;
  logic [41:0] arrive_line [2];
  logic [63:0] read_word [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pop[p] = head_valid[p][0] & pf_ready[p];
      direct[p] = flt_valid[p] & ~head_valid[p][2] & (fifo_count[p] == 7'd0) & ~reading[p];
      fifo_write[p] = flt_valid[p] & ~direct[p];
      fifo_read[p] = (fifo_count[p] != 7'd0) & (reading[p] ? ~head_valid[p][1] : ~head_valid[p][2]);
      arrive[p] = direct[p] | reading[p];
      arrive_line[p] = reading[p] ? read_word[p][41:0] : flt_line[p];
    end
  end

  ipf_sram_1r1w_64x64 u_queue_ram0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ren         (fifo_read[0]),
    .raddr       (read_pointer[0]),
    .wen         (fifo_write[0]),
    .waddr       (write_pointer[0]),
    .wdata       ({22'd0, flt_line[0]}),
    .rdata       (read_word[0])
  );

  ipf_sram_1r1w_64x64 u_queue_ram1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ren         (fifo_read[1]),
    .raddr       (read_pointer[1]),
    .wen         (fifo_write[1]),
    .waddr       (write_pointer[1]),
    .wdata       ({22'd0, flt_line[1]}),
    .rdata       (read_word[1])
  );

  // Counts and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 2; p++) begin
        head_valid[p] <= 3'b000;
        fifo_count[p] <= 7'd0;
        write_pointer[p] <= 6'd0;
        read_pointer[p] <= 6'd0;
        free[p] <= 7'(QUEUE_DEPTH);
      end
      reading <= 2'b00;
    end
    else begin
      for (int p = 0; p < 2; p++) begin
        if (pop[p] && !arrive[p]) begin
          head_valid[p] <= head_valid[p] >> 1;
        end
        else if (arrive[p] && !pop[p]) begin
          head_valid[p] <= {head_valid[p][1:0], 1'b1};
        end
        if (fifo_write[p] && !fifo_read[p]) begin
          fifo_count[p] <= fifo_count[p] + 7'd1;
        end
        else if (fifo_read[p] && !fifo_write[p]) begin
          fifo_count[p] <= fifo_count[p] - 7'd1;
        end
        if (fifo_write[p]) begin
          write_pointer[p] <= write_pointer[p] + 6'd1;
        end
        if (fifo_read[p]) begin
          read_pointer[p] <= read_pointer[p] + 6'd1;
        end
        if (flt_valid[p] && !pop[p]) begin
          free[p] <= free[p] - 7'd1;
        end
        else if (pop[p] && !flt_valid[p]) begin
          free[p] <= free[p] + 7'd1;
        end
      end
      reading <= fifo_read;
    end
  end

  // Head: a pop shifts down, an arriving line fills the first place left open. Both outcomes
  // are formed from registers, and pf_ready picks one at the end because it arrives late.
  logic [4:0]  edge_valid [2];
  logic [41:0] stay_line [2][QUEUE_HEAD];
  logic [41:0] shift_line [2][QUEUE_HEAD];
  logic [41:0] next_line [2][QUEUE_HEAD];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      edge_valid[p] = {1'b0, head_valid[p], 1'b1};
      next_line[p][0] = head_line[p][1];
      next_line[p][1] = head_line[p][2];
      next_line[p][2] = arrive_line[p];
      for (int i = 0; i < QUEUE_HEAD; i++) begin
        stay_line[p][i] = head_line[p][i];
        if (arrive[p] && edge_valid[p][i] && !edge_valid[p][i+1]) begin
          stay_line[p][i] = arrive_line[p];
        end
        shift_line[p][i] = head_line[p][i];
        if (edge_valid[p][i+2]) begin
          shift_line[p][i] = next_line[p][i];
        end
        else if (arrive[p] && edge_valid[p][i+1]) begin
          shift_line[p][i] = arrive_line[p];
        end
        if (!head_valid[p][0]) begin
          shift_line[p][i] = stay_line[p][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < QUEUE_HEAD; i++) begin
        head_line[p][i] <= pf_ready[p] ? shift_line[p][i] : stay_line[p][i];
      end
    end
  end

  assign pf_valid = {head_valid[1][0], head_valid[0][0]};
  assign pf_line_0 = head_line[0][0];
  assign pf_line_1 = head_line[1][0];
  assign q_free_0 = free[0];
  assign q_free_1 = free[1];

  // Event counts
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_prefetches <= 2'd0;
      inc_fifo_writes <= 2'd0;
      inc_stalls <= 2'd0;
    end
    else begin
      inc_prefetches <= 2'(pop[0]) + 2'(pop[1]);
      inc_fifo_writes <= 2'(fifo_write[0]) + 2'(fifo_write[1]);
      inc_stalls <= {1'b0, |(pf_valid & ~pf_ready)};
    end
  end

  // Back-pressure upstream leaves room for every line, so a write never meets the word being read
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!flt_valid[0] || free[0] != 7'd0);
      assert (!flt_valid[1] || free[1] != 7'd0);
      assert (!fifo_write[0] || fifo_count[0] != 7'd64);
      assert (!fifo_write[1] || fifo_count[1] != 7'd64);
    end
  end

endmodule
