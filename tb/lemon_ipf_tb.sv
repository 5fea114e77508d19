`timescale 1ns/1ps
// Lemon-IPF top-level testbench, checked against the reference model
module lemon_ipf_tb;
  import ipf_ref_model::*;
  import lemon_ipf_tb_pkg::*;

  localparam int QUEUE_CAPACITY = 67;
  localparam int EXPANSION_ENTRIES = 7;

  // Ports
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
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

  // Model, scoreboard and register ring model
  ipf_scoreboard board = new();
  ipf_model      model = new(board);
  ipf_ring_model ring = new();
  ipf_stimulus   stim = new();
  ipf_ring_agent agent = new();
  ipf_counters   counters = new(board);

  string test_name = "workload";
  real   period_ns = 1.111;
  int    max_cycles = 40000;
  bit    verbose = 0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(4.0);
      ring_clk = ~ring_clk;
    end
  end

  // Cycle counts: a cycle starts at a rising edge and is judged at the falling edge
  int cyc = 0;
  int rcyc = 0;

  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (cyc > max_cycles) begin
      $display("BENCH FAIL watchdog: %s still running after %0d cycles", test_name, cyc);
      $finish;
    end
  end

  always @(posedge ring_clk) rcyc <= rcyc + 1;

  // ---------------------------------------------------------------------------
  // Reset tracking, clk domain

  bit judge_clk = 0;
  bit clk_in_reset = 1;
  int accept_from = 1 << 30;
  int quiet_until = 1 << 30;
  int sweep_end = 1 << 30;
  int reset_acted_cycle = 0;
  int pf_quiet_from = 0;
  longint bench_transfers = 0;
  longint bench_stalls = 0;

  // Values read at a rising edge are those of the cycle that ends there
  always @(negedge rst_n) begin
    clk_in_reset = 1;
    pf_quiet_from = 1 << 30;
    accept_from = 1 << 30;
    quiet_until = 1 << 30;
    repeat (3) @(posedge clk);
    judge_clk = 1;
    reset_acted_cycle = cyc + 1;
    pf_quiet_from = cyc + 1;
    model.reset();
    board.clear();
    bench_transfers = 0;
    bench_stalls = 0;
    if (verbose) $display("clk reset acted in cycle %0d at %0t", reset_acted_cycle, $realtime);
  end

  always @(posedge rst_n) begin
    repeat (4) @(posedge clk);
    sweep_end = cyc + 1 + 256;
    quiet_until = sweep_end + 11;
    accept_from = sweep_end;
    clk_in_reset = 0;
    if (verbose) $display("clk reset released, first accepted cycle %0d", sweep_end);
  end

  function automatic bit clk_accepting();
    return !clk_in_reset && cyc >= accept_from;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset tracking, ring domain

  bit judge_ring = 0;
  int ring_accept_from = 1 << 30;
  int ring_quiet_from = 1 << 30;
  int ring_quiet_until = 1 << 30;

  always @(negedge ring_rst_n) begin
    ring_accept_from = 1 << 30;
    ring_quiet_from = 1 << 30;
    repeat (3) @(posedge ring_clk);
    judge_ring = 1;
    ring_quiet_from = rcyc + 1;
    ring_quiet_until = 1 << 30;
    ring.reset();
  end

  // The first packet taken is the one sent in the cycle that starts at the fourth edge
  always @(posedge ring_rst_n) begin
    repeat (4) @(posedge ring_clk);
    ring_accept_from = rcyc + 1;
    ring_quiet_until = rcyc + 5;
  end

  // ---------------------------------------------------------------------------
  // Predict and retire drivers

  int marks[int];

  always @(negedge clk) begin
    pred_item_t   pred;
    retire_item_t retire;
    pred = '{default: '0};
    retire = '{default: '0};
    if (stim.pred_q.size() > 0) pred = stim.pred_q.pop_front();
    if (stim.retire_q.size() > 0) retire = stim.retire_q.pop_front();
    if (pred.mark != 0) marks[pred.mark] = cyc;

    // Idle slots carry noise, which must not fold
    pred_valid = pred.valid;
    pred_target_0 = pred.valid[0] ? pred.target0 : {$urandom, $urandom};
    pred_target_1 = pred.valid[1] ? pred.target1 : {$urandom, $urandom};
    retire_valid = retire.valid;
    retire_target_0 = retire.valid[0] ? retire.target0 : {$urandom, $urandom};
    retire_target_1 = retire.valid[1] ? retire.target1 : {$urandom, $urandom};
    retire_line_valid = retire.line_valid;
    retire_line = retire.line_valid ? retire.line : {$urandom, $urandom};

    if (clk_accepting()) begin
      model.pred_cycle(cyc, pred.valid, pred.target0, pred.target1);
      model.retire_cycle(retire.valid, retire.target0, retire.target1, retire.line_valid, retire.line);
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch port: ready, protocol checks and the scoreboard

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  bit          gap_check = 0;
  bit          held[2] = '{0, 0};
  logic [41:0] held_line[2];
  int          head_since[2] = '{0, 0};
  bit          was_valid[2] = '{0, 0};
  bit          was_transfer[2] = '{0, 0};
  int          window_lo = 1 << 30;
  int          window_hi = 1 << 30;
  longint      window_transfers = 0;
  bit          lane_log_on = 0;
  line_t       lane_log[2][$];
  int          run_length[2] = '{0, 0};
  int          longest_run[2] = '{0, 0};

  always @(negedge clk) begin
    logic [1:0] ready;
    logic [41:0] line;
    bit stalled;
    case (ready_mode)
      READY_HIGH: ready = 2'b11;
      READY_LOW: ready = 2'b00;
      default: ready = 2'($urandom);
    endcase
    pf_ready = ready;

    if (judge_clk) begin
      if ($isunknown(pf_valid)) board.fail($sformatf("cycle %0d: pf_valid is unknown", cyc));
      stalled = 0;
      for (int p = 0; p < 2; p++) begin
        line = p ? pf_line_1 : pf_line_0;
        if (pf_valid[p] === 1'b1) begin
          if (cyc >= pf_quiet_from && cyc < quiet_until) begin
            board.fail($sformatf("cycle %0d: pf_valid[%0d] high during reset or sweep", cyc, p));
          end
          if ($isunknown(line)) board.fail($sformatf("cycle %0d: pf_line_%0d is unknown while valid", cyc, p));
          if (held[p] && line !== held_line[p]) begin
            board.fail($sformatf("cycle %0d: pf_line_%0d changed from %h to %h while not ready", cyc, p, held_line[p], line));
          end
          if (!was_valid[p] || was_transfer[p]) head_since[p] = cyc;
          if (ready[p]) begin
            run_length[p]++;
            if (run_length[p] > longest_run[p]) longest_run[p] = run_length[p];
            board.issue(p, line, cyc, head_since[p]);
            if (lane_log_on) lane_log[p].push_back(line);
            bench_transfers++;
            if (cyc >= window_lo && cyc < window_hi) window_transfers++;
            held[p] = 0;
            was_transfer[p] = 1;
          end
          else begin
            run_length[p] = 0;
            stalled = 1;
            held[p] = 1;
            held_line[p] = line;
            was_transfer[p] = 0;
          end
          was_valid[p] = 1;
        end
        else begin
          if (held[p] && cyc != pf_quiet_from) begin
            board.fail($sformatf("cycle %0d: pf_valid[%0d] fell before its line %h was taken", cyc, p, held_line[p]));
          end
          if (gap_check && !clk_in_reset && cyc >= quiet_until && due_line(p)) begin
            board.fail($sformatf("cycle %0d: lane %0d idle while a line of an older hit waits", cyc, p));
          end
          held[p] = 0;
          was_valid[p] = 0;
          was_transfer[p] = 0;
          run_length[p] = 0;
        end
      end
      if (stalled) bench_stalls++;
      if (cyc % 256 == 0) board.prune(cyc, 4000);
    end
  end

  function automatic bit due_line(int lane);
    foreach (board.hits[i]) begin
      ipf_hit hit;
      hit = board.hits[i];
      if (!hit.dead && hit.mandatory && hit.grant_cycle + 12 <= cyc) begin
        for (int j = hit.ptr[lane]; j < hit.size(lane); j++) begin
          if (!board.explained(hit, hit.line_at(lane, j))) return 1;
        end
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring: driver and exact check of every answer

  typedef struct {
    bit          sent;
    bit          ignored;
    logic        valid;
    logic [47:0] expect_packet;
    bit          data_known;
    int          id;
  } ring_slot_t;

  ring_slot_t  ring_slots[64];

  always @(negedge ring_clk) begin
    ring_item_t item;
    ring_slot_t slot;
    int counter;
    bit known;
    known = 1;

    // Output of this ring cycle
    if (judge_ring) begin
      if ($isunknown(ring_out_valid)) board.fail($sformatf("ring cycle %0d: ring_out_valid is unknown", rcyc));
      if (rcyc >= ring_quiet_from && rcyc < ring_quiet_until) begin
        if (ring_out_valid !== 1'b0) board.fail($sformatf("ring cycle %0d: ring_out_valid high during ring reset", rcyc));
      end
      else begin
        slot = ring_slots[(rcyc + 60) % 64];
        if (!slot.sent || slot.ignored || !slot.valid) begin
          if (ring_out_valid !== 1'b0) begin
            board.fail($sformatf("ring cycle %0d: ring_out_valid high with %h, no packet due", rcyc, ring_out_packet));
          end
        end
        else if (ring_out_valid !== 1'b1) begin
          board.fail($sformatf("ring cycle %0d: packet %h lost on the ring", rcyc, slot.expect_packet));
        end
        else if (ring_out_packet[47:32] !== slot.expect_packet[47:32]
                 || (slot.data_known && ring_out_packet[31:0] !== slot.expect_packet[31:0])) begin
          board.fail($sformatf("ring cycle %0d: ring_out %h, expected %h", rcyc, ring_out_packet, slot.expect_packet));
        end
        else if (slot.id != 0) begin
          agent.answers[slot.id] = ring_out_packet;
        end
      end
    end
    ring_slots[(rcyc + 60) % 64].sent = 0;

    // Input of this ring cycle
    item = '{valid: 1'b0, packet: {$urandom, $urandom}, id: 0};
    if (agent.requests.size() > 0) item = agent.requests.pop_front();
    ring_in_valid = item.valid;
    ring_in_packet = item.packet;
    slot = '{sent: 1, ignored: 0, valid: item.valid, expect_packet: '0, data_known: 1, id: item.id};
    if (rcyc < ring_accept_from || !ring_rst_n) slot.ignored = 1;
    else if (item.valid) slot.expect_packet = ring.answer(item.packet, known, counter);
    slot.data_known = known;
    ring_slots[rcyc % 64] = slot;
  end

  // Sends a packet and returns its answer
  task automatic ring_access(input logic [47:0] request, output logic [47:0] answer);
    int id;
    id = agent.send(request);
    while (!agent.answered(id)) @(negedge ring_clk);
    answer = agent.take(id);
  endtask

  task automatic ring_write(int station, logic [7:0] address, logic [31:0] data);
    logic [47:0] answer;
    ring_access(ipf_ring_agent::packet(OP_WRITE, station, address, data), answer);
  endtask

  task automatic ring_read(int station, logic [7:0] address, output logic [31:0] data);
    logic [47:0] answer;
    ring_access(ipf_ring_agent::packet(OP_READ, station, address, 32'h0), answer);
    data = answer[31:0];
  endtask

  // A packet of another opcode passes unchanged
  task automatic ring_read_op(logic [3:0] op, int station);
    logic [47:0] answer;
    ring_access(ipf_ring_agent::packet(op, station, 8'h00, 32'h5a5a_0000 + 32'(op)), answer);
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic ring_drain();
    while (agent.requests.size() > 0) @(negedge ring_clk);
  endtask

  // Waits until nothing moves in the clk domain, then reads fresh counter snapshots
  task automatic settle_and_read(string label, int idle_cycles = 40);
    int first;
    while (!stim.idle()) @(negedge clk);
    repeat (idle_cycles) @(negedge clk);
    while (pf_valid !== 2'b00 || ready_mode != READY_HIGH) @(negedge clk);
    repeat (16) @(negedge clk);
    ring_idle(14);
    first = agent.send_counter_reads();
    while (!agent.answered(first + 15)) @(negedge ring_clk);
    counters.load(agent, first);
    if (verbose) counters.show(label, model);
    counters.check_quiet(label, bench_transfers, bench_stalls);
  endtask

  // ---------------------------------------------------------------------------
  // Waiting

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_streams();
    while (!stim.idle()) @(negedge clk);
  endtask

  task automatic wait_mark(int mark);
    while (!marks.exists(mark)) @(negedge clk);
  endtask

  task automatic wait_cycle(int cycle);
    while (cyc < cycle) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Power-up: both domains held, then released with the ring first
  task automatic bring_up();
    #(0.01);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(12.5);
    ring_rst_n = 1'b1;
    #(3.3);
    rst_n = 1'b1;
    wait (!clk_in_reset);
    wait_cycle(quiet_until + 2);
    stim.restart();
  endtask

  task automatic clk_reset_pulse(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real low_ns);
    ring_rst_n = 1'b0;
    #(low_ns);
    ring_rst_n = 1'b1;
  endtask

  // After a clk reset the signatures are 0 and nothing is open, as after power-up
  task automatic after_clk_reset();
    wait (!clk_in_reset);
    wait_cycle(quiet_until + 2);
    stim.restart();
  endtask

  // Waits for a control write to be in use in the clk domain
  task automatic ctrl_settle();
    ring_idle(24);
  endtask

  // Strict phases: every line of every hit is due, unless the filter explains it
  task automatic strict_on();
    board.strict = 1;
  endtask

  task automatic finish_phase(string label);
    board.check_complete(label);
    board.retire_all();
    board.strict = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  `include "lemon_ipf_tests.sv"

  // ---------------------------------------------------------------------------
  // Run and verdict

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    for (int i = 0; i < 64; i++) ring_slots[i] = '{sent: 0, ignored: 1, valid: 0, expect_packet: '0, data_known: 1, id: 0};
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":       test_workload();
      "latency_pairs":  test_latency_pairs();
      "same_line":      test_same_line();
      "queue_burst":    test_queue_burst();
      "backpressure":   test_backpressure();
      "conflicts":      test_conflicts();
      "reset_clk":      test_reset_clk();
      "reset_ring":     test_reset_ring();
      "reset_both":     test_reset_both();
      "ring_regs":      test_ring_regs();
      "training_loop":  test_training_loop();
      "sweep_miss":     test_sweep_miss();
      default:          board.fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);
    if ($test$plusargs("macro_clock_check")) ipf_gate_tally::report(board);
    if (board.latency_count > 0) $display("FIGURE latency_cycles %0d", board.max_latency);
    $display("%s: %0d cycles, %0d lines issued, %0d errors", test_name, cyc, board.issued, board.errors);
    if (board.errors > 0) $display("BENCH FAIL %s: %0d errors, first: %s", test_name, board.errors, board.failures[0]);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
