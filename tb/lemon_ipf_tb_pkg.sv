// Stimulus planning, ring requests and counter checks of the Lemon-IPF testbench
package lemon_ipf_tb_pkg;
  import ipf_ref_model::*;

  localparam logic [13:0] TOP_SYNC = 14'h3fff;
  localparam logic [13:0] TOP_IDLE = 14'h3ffe;

  typedef struct {
    logic [1:0] valid;
    target_t    target0;
    target_t    target1;
    int         mark;
  } pred_item_t;

  typedef struct {
    logic [1:0] valid;
    target_t    target0;
    target_t    target1;
    logic       line_valid;
    line_t      line;
  } retire_item_t;

  // Footprint wanted in the table: masks, and region offsets of slots 1 to 3
  typedef struct packed {
    logic [3:0][11:0] off;
    logic [3:0][31:0] mask;
  } spec_t;

  // Predict and retire streams, planned ahead: targets are solved for the keys a test wants

  class ipf_stimulus;
    logic [31:0]  plan_psig;
    logic [31:0]  plan_rsig;
    int           top_next;
    bit           slot_taken[1024];
    logic [31:0]  bank_keys[4][$];
    pred_item_t   pred_q[$];
    retire_item_t retire_q[$];

    function new();
      top_next = 1;
      restart();
    endfunction

    // After a clk reset the signatures are 0 and the table is empty
    function void restart();
      plan_psig = '0;
      plan_rsig = '0;
      for (int i = 0; i < 1024; i++) slot_taken[i] = 0;
      for (int b = 0; b < 4; b++) bank_keys[b].delete();
    endfunction

    function bit idle();
      return pred_q.size() == 0 && retire_q.size() == 0;
    endfunction

    // Every target gets a region of its own, so its lines are fresh
    function logic [13:0] fresh_top();
      top_next = (top_next % 16000) + 1;
      return 14'(top_next);
    endfunction

    function logic [31:0] random_key(int bank);
      logic [31:0] key;
      do begin
        key = $urandom;
        key[1:0] = 2'(bank);
      end while (key[31:16] == '0 || slot_taken[key[9:0]]);
      slot_taken[key[9:0]] = 1;
      return key;
    endfunction

    // A key that hits nothing, for lookups that only occupy a bank
    function logic [31:0] miss_key(int bank);
      logic [31:0] key;
      key = $urandom;
      key[1:0] = 2'(bank);
      return key;
    endfunction

    function target_t sync_target(int value);
      return ipf_math::target_for_fold(32'(value), TOP_SYNC, 2'b0);
    endfunction

    function logic [31:0] any_key(int bank);
      return bank_keys[bank][$urandom_range(0, bank_keys[bank].size() - 1)];
    endfunction

    // Predict stream

    function void pred_push(logic [1:0] valid, target_t target0, target_t target1, int mark = 0);
      if (valid[0]) plan_psig = ipf_math::sig_next(plan_psig, target0);
      if (valid[1]) plan_psig = ipf_math::sig_next(plan_psig, target1);
      pred_q.push_back('{valid: valid, target0: target0, target1: target1, mark: mark});
    endfunction

    function void pred_idle(int cycles);
      repeat (cycles) pred_q.push_back('{valid: 2'b00, target0: '0, target1: '0, mark: 0});
    endfunction

    // The early return keeps the simulator's lifetime optimisation out of this method: it loses
    // the update of a local in a branch when a call follows the update.
    function void pred_keys(logic [1:0] valid, logic [31:0] key0, logic [31:0] key1, int mark = 0);
      target_t first;
      target_t second;
      logic [31:0] sig;
      logic [13:0] top;
      if (valid == 2'b00) begin
        pred_idle(1);
        return;
      end
      sig = plan_psig;
      first = '0;
      second = '0;
      if (valid[0]) begin
        top = fresh_top();
        first = ipf_math::target_for_key(key0, sig, top);
        sig = ipf_math::sig_next(sig, first);
      end
      if (valid[1]) begin
        top = fresh_top();
        second = ipf_math::target_for_key(key1, sig, top);
      end
      pred_push(valid, first, second, mark);
    endfunction

    // Two hits in one cycle, on different banks
    function void pred_pair(int mark = 0);
      int bank0;
      int bank1;
      bank0 = $urandom_range(0, 3);
      bank1 = (bank0 + $urandom_range(1, 3)) % 4;
      pred_keys(2'b11, any_key(bank0), any_key(bank1), mark);
    endfunction

    // Six folds of known values fix the signature, whatever came before
    function void pred_sync();
      repeat (3) pred_push(2'b11, sync_target(0), sync_target(1));
    endfunction

    // Slot 0 only, every cycle: a target of fold K after six zero folds, so its key is K
    function void pred_pattern(logic [31:0] key, logic [13:0] top, int cycles, int mark);
      for (int c = 0; c < cycles; c++) begin
        if (c % 7 == 6) pred_push(2'b01, ipf_math::target_for_fold(key, top, 2'b0), '0, c == 0 ? mark : 0);
        else pred_push(2'b01, sync_target(0), '0, c == 0 ? mark : 0);
      end
    endfunction

    // Retire stream

    function void retire_push(logic [1:0] valid, target_t target0, target_t target1, bit line_valid, line_t line);
      if (valid[0]) plan_rsig = ipf_math::sig_next(plan_rsig, target0);
      if (valid[1]) plan_rsig = ipf_math::sig_next(plan_rsig, target1);
      retire_q.push_back('{valid: valid, target0: target0, target1: target1, line_valid: line_valid, line: line});
    endfunction

    function void retire_idle(int cycles);
      repeat (cycles) retire_q.push_back('{valid: 2'b00, target0: '0, target1: '0, line_valid: 1'b0, line: '0});
    endfunction

    // A retired line far from every open footprint
    function void retire_noise();
      retire_push(2'b00, '0, '0, 1'b1, {TOP_IDLE, 23'($urandom), 5'($urandom)});
    endfunction

    // parity: 0 even lines only, 1 odd lines only, 2 both
    function spec_t random_spec(int parity, int lane_min, int lane_max);
      spec_t spec;
      int slots;
      spec = '0;
      slots = 1 + $urandom_range(0, 3);
      for (int s = 1; s < slots; s++) begin
        logic [11:0] off;
        bit clash;
        // Low bits equal to the slot number keep every line of a hit on its own filter word
        do begin
          off = 12'($urandom_range(1, 4094) - 2047);
          off[2:0] = 3'(s);
          clash = 0;
          for (int j = 1; j < s; j++) if (spec.off[j] == off) clash = 1;
        end while (clash);
        spec.off[s] = off;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (parity == 2 || parity == lane) begin
          int count;
          count = $urandom_range(lane_min, lane_max);
          for (int n = 0; n < count; n++) begin
            int s;
            int b;
            do begin
              s = $urandom_range(0, slots - 1);
              b = 2 * $urandom_range(0, 15) + lane;
            end while (spec.mask[s][b]);
            spec.mask[s][b] = 1'b1;
          end
        end
      end
      return spec;
    endfunction

    // All four slots in use, masks from sparse to dense, with lines up to the top bits of slots 2 and 3
    function spec_t dense_spec();
      spec_t spec;
      spec = '0;
      for (int s = 1; s < 4; s++) begin
        int distance;
        distance = $urandom_range(1, 4094) - 2047;
        spec.off[s] = {distance[11:3], 3'(s)};
      end
      for (int s = 0; s < 4; s++) begin
        case ($urandom_range(0, 3))
          0: spec.mask[s] = $urandom & $urandom;
          1: spec.mask[s] = $urandom | $urandom;
          default: spec.mask[s] = $urandom;
        endcase
        if (s >= 2) spec.mask[s][31:30] = 2'($urandom_range(1, 3));
        if (spec.mask[s] == '0) spec.mask[s] = 32'h8000_0001;
      end
      return spec;
    endfunction

    // One footprint through the retire stream: the target, then its lines, one a cycle.
    // Shuffled lines open the slots in another order and come back to used slots later.
    function void train(logic [31:0] key, spec_t spec, bit shuffle = 0);
      target_t target;
      line_t lines[$];
      int cycles;
      target = ipf_math::target_for_key(key, plan_rsig, fresh_top());
      for (int s = 0; s < 4; s++) begin
        for (int b = 0; b < 32; b++) begin
          if (spec.mask[s][b]) lines.push_back({ipf_math::slot_region(target[47:11], s == 0 ? 12'h0 : spec.off[s]), 5'(b)});
        end
      end
      if (shuffle) lines.shuffle();
      cycles = lines.size() > 6 ? lines.size() : 6;
      for (int i = 0; i < cycles; i++) begin
        retire_push(i == 0 ? 2'b01 : 2'b00, target, '0, i < lines.size(), i < lines.size() ? lines[i] : '0);
      end
    endfunction

    function void train_banks(int per_bank, int parity, int lane_min, int lane_max);
      for (int i = 0; i < 4 * per_bank; i++) begin
        logic [31:0] key;
        key = random_key(i % 4);
        bank_keys[i % 4].push_back(key);
        train(key, random_spec(parity, lane_min, lane_max));
      end
    endfunction

    // Closes every open footprint; spaced so that the write-back buffer never fills
    function void train_flush();
      for (int i = 0; i < OPEN_FOOTPRINTS; i++) begin
        retire_push(2'b01, sync_target(i % 4), '0, 1'b0, '0);
        retire_idle(5);
      end
    endfunction

    function void retire_sync();
      for (int i = 0; i < 6; i++) retire_push(2'b01, sync_target(i % 4), '0, 1'b0, '0);
    endfunction
  endclass

  // Register ring requests and their answers

  typedef struct {
    logic        valid;
    logic [47:0] packet;
    int          id;
  } ring_item_t;

  class ipf_ring_agent;
    ring_item_t  requests[$];
    logic [47:0] answers[int];
    int          next_id;

    function new();
      next_id = 1;
    endfunction

    static function logic [47:0] packet(logic [3:0] op, int station, logic [7:0] address, logic [31:0] data);
      return {op, 4'(station), address, data};
    endfunction

    function int send(logic [47:0] request);
      int id;
      id = next_id++;
      requests.push_back('{valid: 1'b1, packet: request, id: id});
      return id;
    endfunction

    // Packets whose answers nobody waits for; the ring check still judges them
    function void send_unwatched(logic valid, logic [47:0] request);
      requests.push_back('{valid: valid, packet: request, id: 0});
    endfunction

    function int send_counter_reads();
      int first;
      first = next_id;
      for (int i = 0; i < 16; i++) void'(send(packet(OP_READ, i / 4, 8'h10 + 8'(i % 4), 32'h0)));
      return first;
    endfunction

    function bit answered(int id);
      return answers.exists(id);
    endfunction

    function logic [47:0] take(int id);
      logic [47:0] answer;
      answer = answers[id];
      answers.delete(id);
      return answer;
    endfunction

    // A stream of every kind of packet: errors, foreign stations, other opcodes and gaps
    function void send_mixture(int count);
      for (int i = 0; i < count; i++) begin
        logic [3:0] op;
        int station;
        logic [7:0] address;
        op = 4'($urandom);
        if (i % 3 == 0) op = OP_READ;
        if (i % 3 == 1) op = OP_WRITE;
        station = $urandom_range(0, 15);
        if (i % 2 == 0) station = $urandom_range(0, 3);
        address = 8'($urandom);
        if (i % 4 == 0) address = 8'h10 + 8'($urandom_range(0, 3));
        if (i % 4 == 1) address = 8'($urandom_range(0, 2));
        if (op == OP_WRITE && address == 8'h00 && station < 4) op = OP_READ;
        send_unwatched($urandom_range(0, 3) != 0, packet(op, station, address, $urandom));
      end
    endfunction
  endclass

  // Counter snapshots read over the ring, and their checks

  localparam int C_LOOKUPS = 0;
  localparam int C_HITS = 1;
  localparam int C_CONFLICTS = 2;
  localparam int C_SKID_DROPS = 3;
  localparam int C_LINES = 4;
  localparam int C_LATE_DROPS = 5;
  localparam int C_EVICTIONS = 6;
  localparam int C_HELD = 7;
  localparam int C_FILTER_DROPS = 8;
  localparam int C_PREFETCHES = 9;
  localparam int C_FIFO_WRITES = 10;
  localparam int C_STALLS = 11;
  localparam int C_CLOSED = 12;
  localparam int C_WRITEBACKS = 13;
  localparam int C_WB_DROPS = 14;
  localparam int C_FORCED = 15;

  class ipf_counters;
    longint        now[16];
    longint        base[16];
    ipf_scoreboard board;

    function new(ipf_scoreboard board);
      this.board = board;
    endfunction

    static function string name(int index);
      case (index)
        C_LOOKUPS: return "lookups";
        C_HITS: return "hits";
        C_CONFLICTS: return "bank_conflicts";
        C_SKID_DROPS: return "skid_drops";
        C_LINES: return "lines";
        C_LATE_DROPS: return "late_drops";
        C_EVICTIONS: return "entry_evictions";
        C_HELD: return "held_cycles";
        C_FILTER_DROPS: return "filter_drops";
        C_PREFETCHES: return "prefetches";
        C_FIFO_WRITES: return "fifo_writes";
        C_STALLS: return "stall_cycles";
        C_CLOSED: return "footprints_closed";
        C_WRITEBACKS: return "writebacks";
        C_WB_DROPS: return "writeback_drops";
        default: return "forced_grants";
      endcase
    endfunction

    function void load(ipf_ring_agent agent, int first_id);
      logic [47:0] answer;
      for (int i = 0; i < 16; i++) begin
        answer = agent.take(first_id + i);
        now[i] = longint'(answer[31:0]);
      end
    endfunction

    function void show(string label, ipf_model model);
      string text;
      text = "";
      for (int i = 0; i < 16; i++) text = {text, $sformatf(" %s=%0d", name(i), now[i])};
      $display("%s:%s", label, text);
      $display("%s: model lookups=%0d hits=%0d conflicts=%0d skid_drops=%0d lines=%0d closed=%0d",
               label, model.lookups, model.hits, model.conflicts, model.skid_drops, model.lines, model.closed);
    endfunction

    function void mark_base();
      base = now;
    endfunction

    function longint delta(int index);
      return now[index] - base[index];
    endfunction

    function void expect_count(string label, int index, longint value);
      if (now[index] != value) begin
        board.fail($sformatf("%s: counter %s reads %0d, expected %0d", label, name(index), now[index], value));
      end
    endfunction

    function void expect_delta(string label, int index, longint value);
      if (delta(index) != value) begin
        board.fail($sformatf("%s: counter %s rose by %0d, expected %0d", label, name(index), delta(index), value));
      end
    endfunction

    function void expect_all_zero(string label, int from);
      for (int i = from; i < 16; i++) expect_count(label, i, 0);
    endfunction

    // Relations that hold whenever the clk domain is quiet
    function void check_quiet(string label, longint transfers, longint stalls);
      expect_count(label, C_PREFETCHES, transfers);
      expect_count(label, C_STALLS, stalls);
      if (now[C_LINES] != now[C_PREFETCHES] + now[C_FILTER_DROPS]) begin
        board.fail($sformatf("%s: lines %0d differ from prefetches %0d plus filter drops %0d",
                             label, now[C_LINES], now[C_PREFETCHES], now[C_FILTER_DROPS]));
      end
      if (now[C_FIFO_WRITES] > now[C_PREFETCHES]) begin
        board.fail($sformatf("%s: fifo_writes %0d above prefetches %0d", label, now[C_FIFO_WRITES], now[C_PREFETCHES]));
      end
      if (now[C_WRITEBACKS] + now[C_WB_DROPS] != now[C_CLOSED]) begin
        board.fail($sformatf("%s: writebacks %0d plus drops %0d differ from footprints closed %0d",
                             label, now[C_WRITEBACKS], now[C_WB_DROPS], now[C_CLOSED]));
      end
      if (now[C_HITS] > now[C_LOOKUPS]) board.fail($sformatf("%s: more hits than lookups", label));
      if (now[C_FORCED] > now[C_WRITEBACKS]) begin
        board.fail($sformatf("%s: forced_grants %0d above writebacks %0d", label, now[C_FORCED], now[C_WRITEBACKS]));
      end
    endfunction

    // Lookup counters against the model's arbitration, since the last clk reset
    function void expect_lookups(string label, ipf_model model);
      expect_count(label, C_LOOKUPS, model.lookups);
      expect_count(label, C_HITS, model.hits);
      expect_count(label, C_CONFLICTS, model.conflicts);
      expect_count(label, C_SKID_DROPS, model.skid_drops);
    endfunction

    // Training alone: every request is granted well before it could be forced
    function void expect_training(string label, ipf_model model);
      expect_count(label, C_CLOSED, model.closed);
      expect_count(label, C_WRITEBACKS, model.closed);
      expect_count(label, C_WB_DROPS, 0);
      expect_count(label, C_FORCED, 0);
    endfunction

    // Lines, when expansion dropped nothing
    function void expect_lines(string label, ipf_model model);
      expect_count(label, C_LATE_DROPS, 0);
      expect_count(label, C_EVICTIONS, 0);
      expect_count(label, C_LINES, model.lines);
    endfunction
  endclass

  // Macro clock pins watched by the gate checkers, their idle edges and the edges that rose anyway
  class ipf_gate_tally;
    static string  kinds[5] = '{"fakeram_256x64 clk", "fakeregfile_128x64 rclk", "fakeregfile_128x64 wclk",
                                "fakeregfile_64x64 rclk", "fakeregfile_64x64 wclk"};
    static int     pins[string];
    static longint idle[string];
    static longint violations[string];

    static function void attach(string kind);
      pins[kind] = pins.exists(kind) ? pins[kind] + 1 : 1;
      if (!idle.exists(kind)) idle[kind] = 0;
      if (!violations.exists(kind)) violations[kind] = 0;
    endfunction

    static function void idle_edge(string kind);
      idle[kind]++;
    endfunction

    static function void violation(string kind);
      violations[kind]++;
    endfunction

    // Twelve footprint macros and two of each register file. A pin kind that no checker reached
    // would pass unseen, so a missing pin fails.
    static function void report(ipf_scoreboard board);
      string text;
      int    watched;
      int    expected;
      text = "";
      foreach (kinds[k]) begin
        watched = pins.exists(kinds[k]) ? pins[kinds[k]] : 0;
        expected = k == 0 ? 12 : 2;
        if (watched != expected) begin
          board.fail($sformatf("gate check watches %0d %s pins, the design has %0d", watched, kinds[k], expected));
        end
        else begin
          if (violations[kinds[k]] > 0) board.fail($sformatf("%s rose %0d times with its enable low", kinds[k], violations[kinds[k]]));
          text = {text, k == 0 ? "" : ", ", $sformatf("%s %0d", kinds[k], idle[kinds[k]] - violations[kinds[k]])};
        end
      end
      if (text != "") $display("gated macro clock edges: %s", text);
    endfunction
  endclass

endpackage
