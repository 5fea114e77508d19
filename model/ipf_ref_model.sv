// Lemon-IPF reference model: footprint table, training, lookups, hits and the line scoreboard
package ipf_ref_model;

  typedef logic [47:0] target_t;
  typedef logic [41:0] line_t;

  localparam int OPEN_FOOTPRINTS = 8;
  localparam int LATENCY_LIMIT = 12;

  typedef struct packed {
    logic             valid;
    logic [21:0]      tag;
    logic [1:0]       conf;
    logic [3:0][11:0] off;
    logic [3:0][31:0] mask;
  } entry_t;

  typedef struct packed {
    logic [31:0]      key;
    logic [36:0]      region;
    logic [3:0][11:0] off;
    logic [3:0][31:0] mask;
  } footprint_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] key;
    logic [36:0] region;
    logic [1:0]  slot;
  } lookup_t;

  // Hash, target solving, marking and merge

  class ipf_math;

    // Signature

    static function logic [31:0] fold(target_t target);
      return target[33:2] ^ {4'b0, target[47:20]};
    endfunction

    static function logic [31:0] sig_next(logic [31:0] sig, target_t target);
      return {sig[25:0], 6'b0} ^ fold(target);
    endfunction

    // The fold is solved from its top bits down: bits [47:34] are free and set the region.
    static function target_t target_for_fold(logic [31:0] value, logic [13:0] top, logic [1:0] low);
      target_t target;
      target = '0;
      target[47:34] = top;
      target[33:30] = value[31:28];
      for (int i = 27; i >= 0; i--) begin
        target[i + 2] = value[i] ^ target[i + 20];
      end
      target[1:0] = low;
      return target;
    endfunction

    static function target_t target_for_key(logic [31:0] key, logic [31:0] sig, logic [13:0] top);
      return target_for_fold(key ^ {sig[25:0], 6'b0}, top, 2'b0);
    endfunction

    // Footprint marking and write-back merge

    static function logic [36:0] slot_region(logic [36:0] region, logic [11:0] off);
      return region + {{25{off[11]}}, off};
    endfunction

    static function footprint_t mark(footprint_t fp, line_t line);
      logic [36:0] delta;
      bit done;
      delta = line[41:5] - fp.region;
      done = 0;
      if (delta == '0) begin
        fp.mask[0][line[4:0]] = 1'b1;
        done = 1;
      end
      for (int s = 1; s <= 3; s++) begin
        if (!done && fp.mask[s] != '0 && {{25{fp.off[s][11]}}, fp.off[s]} == delta) begin
          fp.mask[s][line[4:0]] = 1'b1;
          done = 1;
        end
      end
      if (!done && (delta[36:11] == '0 || delta[36:11] == '1)) begin
        for (int s = 1; s <= 3; s++) begin
          if (!done && fp.mask[s] == '0) begin
            fp.off[s] = delta[11:0];
            fp.mask[s][line[4:0]] = 1'b1;
            done = 1;
          end
        end
      end
      return fp;
    endfunction

    static function entry_t merge(entry_t stored, footprint_t fp);
      entry_t entry;
      bit done;
      if (stored.valid && stored.tag == fp.key[31:10]) begin
        entry = stored;
        entry.conf = (stored.conf == 2'd3) ? 2'd3 : stored.conf + 2'd1;
        entry.mask[0] = stored.mask[0] | fp.mask[0];
        for (int s = 1; s <= 3; s++) begin
          if (fp.mask[s] != '0) begin
            done = 0;
            for (int j = 1; j <= 3; j++) begin
              if (!done && entry.mask[j] != '0 && entry.off[j] == fp.off[s]) begin
                entry.mask[j] = entry.mask[j] | fp.mask[s];
                done = 1;
              end
            end
            for (int j = 1; j <= 3; j++) begin
              if (!done && entry.mask[j] == '0) begin
                entry.off[j] = fp.off[s];
                entry.mask[j] = fp.mask[s];
                done = 1;
              end
            end
          end
        end
      end
      else begin
        entry.valid = 1'b1;
        entry.tag = fp.key[31:10];
        entry.conf = 2'd1;
        entry.off = fp.off;
        entry.mask = fp.mask;
      end
      for (int j = 0; j <= 3; j++) begin
        if (j == 0 || entry.mask[j] == '0) entry.off[j] = '0;
      end
      return entry;
    endfunction
  endclass

  // One hit and its lines, each lane in issue order

  class ipf_hit;
    int          id;
    int          cycle;
    int          grant_cycle;
    logic [31:0] key;
    logic [36:0] region;
    bit          conflict;
    bit          fresh;
    bit          mandatory;
    bit          filter_on;
    bit          dead;
    int          first_seen;
    int          latency;
    line_t       lines0[$];
    line_t       lines1[$];
    int          ptr[2];
    int          issued;

    function new(int id, int cycle, int grant_cycle, logic [31:0] key, logic [36:0] region, entry_t entry);
      this.id = id;
      this.cycle = cycle;
      this.grant_cycle = grant_cycle;
      this.key = key;
      this.region = region;
      this.first_seen = -1;
      this.latency = -1;
      for (int s = 0; s <= 3; s++) begin
        for (int b = 0; b < 32; b++) begin
          if (entry.mask[s][b]) begin
            line_t line;
            line = {ipf_math::slot_region(region, entry.off[s]), b[4:0]};
            if (b[0]) lines1.push_back(line);
            else lines0.push_back(line);
          end
        end
      end
    endfunction

    function int size(int lane);
      return lane ? lines1.size() : lines0.size();
    endfunction

    function line_t line_at(int lane, int position);
      return lane ? lines1[position] : lines0[position];
    endfunction

    function int position_of(int lane, line_t line);
      for (int i = 0; i < size(lane); i++) begin
        if (line_at(lane, i) == line) return i;
      end
      return -1;
    endfunction

    function int total();
      return lines0.size() + lines1.size();
    endfunction

    function bit done();
      return ptr[0] >= lines0.size() && ptr[1] >= lines1.size();
    endfunction
  endclass

  // Line scoreboard with the per-lane filter model

  class ipf_scoreboard;
    ipf_hit      hits[$];
    ipf_hit      owners[line_t][$];
    int          next_id;
    logic [33:0] filter_tag[2][128];
    bit          filter_valid[2][128];
    int          last_issue[line_t];
    int          replaced_at[line_t];
    bit          filter_on;
    bit          latency_on;
    bit          line_limit_on;
    bit          strict;
    int          max_latency;
    int          latency_count;
    int          errors;
    int          issued;
    string       failures[$];

    function new();
      filter_on = 1;
      max_latency = -1;
      clear();
    endfunction

    function void fail(string text);
      errors++;
      if (failures.size() < 40) failures.push_back(text);
      $display("BENCH ERROR %s", text);
    endfunction

    // Reset of the clk domain: hits in flight are lost and the sweep clears the filter
    function void clear();
      foreach (hits[i]) hits[i].dead = 1;
      hits.delete();
      owners.delete();
      last_issue.delete();
      replaced_at.delete();
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < 128; i++) begin
          filter_valid[lane][i] = 0;
          filter_tag[lane][i] = '0;
        end
      end
    endfunction

    function bit filter_holds(line_t line);
      return filter_valid[line[0]][line[7:1]] && filter_tag[line[0]][line[7:1]] == line[41:8];
    endfunction

    // A line that was not issued is explained when the filter could have held it at its check
    function bit explained(ipf_hit hit, line_t line);
      if (!hit.filter_on) return 0;
      if (!last_issue.exists(line)) return 0;
      if (filter_holds(line)) return 1;
      return replaced_at.exists(line) && replaced_at[line] >= hit.grant_cycle + 6;
    endfunction

    // The early return also keeps the simulator's lifetime optimisation out of this method, which
    // otherwise loses a branch's update of a local that a later call follows.
    function void add(ipf_hit hit);
      bit fresh;
      if (hit == null) return;
      hit.id = next_id++;
      hit.filter_on = filter_on;
      hit.mandatory = strict;
      fresh = 1;
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < hit.size(lane); i++) begin
          line_t line;
          line = hit.line_at(lane, i);
          if (filter_holds(line)) fresh = 0;
          if (last_issue.exists(line) && last_issue[line] > hit.cycle - 400) fresh = 0;
          if (owners.exists(line)) begin
            for (int k = 0; k < owners[line].size(); k++) begin
              if (!owners[line][k].dead && owners[line][k].position_of(lane, line) >= owners[line][k].ptr[lane]) fresh = 0;
            end
          end
          owners[line].push_back(hit);
        end
      end
      hit.fresh = fresh && !hit.conflict;
      hits.push_back(hit);
    endfunction

    function void issue(int lane, line_t line, int cycle, int head_cycle);
      ipf_hit chosen;
      int position;
      bit order_fault;
      issued++;
      if (line[0] != lane[0]) begin
        fail($sformatf("cycle %0d: line %h on lane %0d has the wrong parity", cycle, line, lane));
      end
      if (filter_on && filter_holds(line)) begin
        fail($sformatf("cycle %0d: line %h on lane %0d issued again inside the filter window", cycle, line, lane));
      end
      if (filter_valid[lane][line[7:1]] && filter_tag[lane][line[7:1]] != line[41:8]) begin
        replaced_at[{filter_tag[lane][line[7:1]], line[7:1], lane[0]}] = cycle;
      end
      filter_valid[lane][line[7:1]] = 1;
      filter_tag[lane][line[7:1]] = line[41:8];
      last_issue[line] = cycle;

      // Oldest hit that expects this line next, else oldest hit that has it further on
      chosen = null;
      position = -1;
      order_fault = 0;
      if (owners.exists(line)) begin
        for (int pass = 0; pass < 2 && chosen == null; pass++) begin
          for (int k = 0; k < owners[line].size(); k++) begin
            ipf_hit hit;
            int at;
            hit = owners[line][k];
            at = hit.position_of(lane, line);
            if (chosen == null && !hit.dead && at >= 0) begin
              if ((pass == 0 && at == hit.ptr[lane]) || (pass == 1 && at > hit.ptr[lane])) begin
                chosen = hit;
                position = at;
              end
              else if (at < hit.ptr[lane]) order_fault = 1;
            end
          end
        end
      end
      if (chosen == null) begin
        if (order_fault) fail($sformatf("cycle %0d: line %h on lane %0d out of its hit's order", cycle, line, lane));
        else fail($sformatf("cycle %0d: line %h on lane %0d belongs to no expected hit", cycle, line, lane));
        return;
      end

      // Lines skipped inside a hit must have been dropped by the filter
      for (int i = chosen.ptr[lane]; i < position; i++) begin
        if (chosen.mandatory && !explained(chosen, chosen.line_at(lane, i))) begin
          fail($sformatf("cycle %0d: line %h of hit %0d skipped without a filter drop", cycle, chosen.line_at(lane, i), chosen.id));
        end
      end
      chosen.ptr[lane] = position + 1;
      chosen.issued++;
      // A hit alone takes lane 0 if it has even lines, and its other lane follows a cycle later
      if (line_limit_on && chosen.fresh
          && head_cycle - chosen.cycle > LATENCY_LIMIT - 1 + position + (lane == 1 && chosen.lines0.size() > 0)) begin
        fail($sformatf("cycle %0d: line %0d of lane %0d of hit %0d reached the port after %0d cycles",
                       cycle, position, lane, chosen.id, head_cycle - chosen.cycle));
      end
      if (chosen.first_seen < 0) begin
        chosen.first_seen = head_cycle;
        chosen.latency = head_cycle - chosen.cycle;
        if (latency_on && chosen.fresh) begin
          latency_count++;
          if (chosen.latency > max_latency) max_latency = chosen.latency;
          if (chosen.latency > LATENCY_LIMIT || chosen.latency < LATENCY_LIMIT - 1) begin
            fail($sformatf("cycle %0d: hit %0d from cycle %0d reached the port after %0d cycles, expected 11 or 12",
                           cycle, chosen.id, chosen.cycle, chosen.latency));
          end
        end
      end
    endfunction

    // Every line of a mandatory hit is issued unless the filter explains it
    function void check_complete(string label);
      foreach (hits[i]) begin
        ipf_hit hit;
        hit = hits[i];
        if (!hit.dead && hit.mandatory) begin
          for (int lane = 0; lane < 2; lane++) begin
            for (int j = hit.ptr[lane]; j < hit.size(lane); j++) begin
              if (!explained(hit, hit.line_at(lane, j))) begin
                fail($sformatf("%s: line %h of hit %0d (cycle %0d) was never issued", label, hit.line_at(lane, j), hit.id, hit.cycle));
              end
            end
          end
        end
      end
    endfunction

    // Hits of a finished phase are dropped from the search
    function void retire_all();
      foreach (hits[i]) hits[i].dead = 1;
      hits.delete();
      owners.delete();
    endfunction

    function void prune(int now, int age);
      ipf_hit kept[$];
      foreach (hits[i]) begin
        if ((hits[i].done() && hits[i].cycle < now - 500) || (!hits[i].mandatory && hits[i].cycle < now - age)) hits[i].dead = 1;
        else kept.push_back(hits[i]);
      end
      hits = kept;
      foreach (owners[line]) begin
        ipf_hit live[$];
        for (int k = 0; k < owners[line].size(); k++) if (!owners[line][k].dead) live.push_back(owners[line][k]);
        if (live.size() == 0) owners.delete(line);
        else owners[line] = live;
      end
    endfunction

    function int unissued_hits(int from_cycle);
      int count;
      count = 0;
      foreach (hits[i]) if (!hits[i].dead && hits[i].cycle >= from_cycle && hits[i].issued == 0) count++;
      return count;
    endfunction
  endclass

  // Table, training and lookups of the clk domain

  class ipf_model;
    entry_t        table_entry[1024];
    footprint_t    open_footprints[$];
    logic [31:0]   psig;
    logic [31:0]   rsig;
    bit            lookup_on;
    bit            training_on;
    bit            expansion_on;
    logic [1:0]    min_confidence;
    lookup_t       skid;
    ipf_scoreboard board;
    int            skid_cycle;

    // Counter model, 64-bit to stay clear of wrap in the deltas
    longint        lookups;
    longint        hits;
    longint        conflicts;
    longint        skid_drops;
    longint        lines;
    longint        closed;

    function new(ipf_scoreboard board);
      this.board = board;
      lookup_on = 1;
      training_on = 1;
      expansion_on = 1;
      min_confidence = 2'd1;
      reset();
    endfunction

    // Reset and sweep of the clk domain
    function void reset();
      for (int i = 0; i < 1024; i++) table_entry[i] = '0;
      open_footprints.delete();
      psig = '0;
      rsig = '0;
      skid = '0;
      lookups = 0;
      hits = 0;
      conflicts = 0;
      skid_drops = 0;
      lines = 0;
      closed = 0;
    endfunction

    function entry_t entry_of(logic [31:0] key);
      return table_entry[key[9:0]];
    endfunction

    function bit is_hit(logic [31:0] key);
      entry_t entry;
      entry = table_entry[key[9:0]];
      return entry.valid && entry.tag == key[31:10] && entry.conf >= min_confidence;
    endfunction

    // Training

    function void close_footprint(footprint_t fp);
      if (fp.mask == '0) return;
      closed++;
      table_entry[fp.key[9:0]] = ipf_math::merge(table_entry[fp.key[9:0]], fp);
    endfunction

    function void open_footprint(logic [31:0] key, logic [36:0] region);
      footprint_t fp;
      if (open_footprints.size() == OPEN_FOOTPRINTS) close_footprint(open_footprints.pop_front());
      fp = '0;
      fp.key = key;
      fp.region = region;
      open_footprints.push_back(fp);
    endfunction

    function void retire_cycle(bit [1:0] valid, target_t target0, target_t target1, bit line_valid, line_t line);
      if (valid[0]) begin
        rsig = ipf_math::sig_next(rsig, target0);
        if (training_on) open_footprint(rsig, target0[47:11]);
      end
      if (valid[1]) begin
        rsig = ipf_math::sig_next(rsig, target1);
        if (training_on) open_footprint(rsig, target1[47:11]);
      end
      if (line_valid && training_on) begin
        foreach (open_footprints[i]) open_footprints[i] = ipf_math::mark(open_footprints[i], line);
      end
    endfunction

    // Lookups, with the bank arbitration of an idle training unit

    function void grant(int cycle, int grant_cycle, lookup_t lookup, bit conflict);
      ipf_hit hit;
      lookups++;
      if (!is_hit(lookup.key)) return;
      hits++;
      if (!expansion_on) return;
      hit = new(0, cycle, grant_cycle, lookup.key, lookup.region, entry_of(lookup.key));
      hit.conflict = conflict;
      lines += hit.total();
      if (hit.total() > 0) board.add(hit);
    endfunction

    function void pred_cycle(int cycle, bit [1:0] valid, target_t target0, target_t target1);
      lookup_t new0;
      lookup_t new1;
      bit [3:0] taken;
      int granted;
      bit skid_out;
      bit reject0;
      bit reject1;
      new0 = '0;
      new1 = '0;
      if (valid[0]) begin
        psig = ipf_math::sig_next(psig, target0);
        new0 = {lookup_on, psig, target0[47:11], 2'd0};
      end
      if (valid[1]) begin
        psig = ipf_math::sig_next(psig, target1);
        new1 = {lookup_on, psig, target1[47:11], 2'd1};
      end
      if (!lookup_on) begin
        skid = '0;
        return;
      end

      taken = '0;
      granted = 0;
      reject0 = 0;
      reject1 = 0;
      if (new0.valid) begin
        if (taken[new0.key[1:0]]) reject0 = 1;
        else begin
          taken[new0.key[1:0]] = 1;
          granted++;
        end
      end
      if (new1.valid) begin
        if (taken[new1.key[1:0]]) reject1 = 1;
        else begin
          taken[new1.key[1:0]] = 1;
          granted++;
        end
      end
      skid_out = skid.valid && granted < 2 && !taken[skid.key[1:0]];

      // Lanes go oldest first: skid, then slot 0, then slot 1
      if (skid_out) begin
        grant(skid_cycle, cycle + 2, skid, 1);
        skid = '0;
      end
      if (new0.valid && !reject0) grant(cycle, cycle + 2, new0, 0);
      if (new1.valid && !reject1) grant(cycle, cycle + 2, new1, 0);

      if (reject0) conflicts++;
      if (reject1) conflicts++;
      if (reject1 || reject0) begin
        if (skid.valid) skid_drops++;
        if (reject1 && reject0) skid_drops++;
        skid = reject1 ? new1 : new0;
        skid_cycle = cycle;
      end
    endfunction
  endclass

  // Register ring: expected answers of the four stations

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_READ_ACK = 4'd9;
  localparam logic [3:0] OP_WRITE_ACK = 4'd10;
  localparam logic [3:0] OP_ERROR = 4'd15;

  function automatic logic [31:0] ctrl_mask(int station);
    return station == 0 ? 32'h7 : 32'h1;
  endfunction

  function automatic logic [31:0] ctrl_default(int station);
    return station == 0 ? 32'h3 : 32'h1;
  endfunction

  class ipf_ring_model;
    logic [31:0] ctrl[4];

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 4; s++) ctrl[s] = ctrl_default(s);
    endfunction

    // The answer to one packet; counter reads come back with data_known low
    function logic [47:0] answer(logic [47:0] packet, output bit data_known, output int counter);
      logic [3:0] op;
      logic [3:0] station;
      logic [7:0] address;
      op = packet[47:44];
      station = packet[43:40];
      address = packet[39:32];
      data_known = 1;
      counter = -1;
      if (!(op == OP_READ || op == OP_WRITE) || station > 4'd3) return packet;
      if (op == OP_READ) begin
        if (address == 8'h00) return {OP_READ_ACK, station, address, ctrl[station]};
        if (address == 8'h01) return {OP_READ_ACK, station, address, 32'h4950_4600 + 32'(station)};
        if (address >= 8'h10 && address <= 8'h13) begin
          data_known = 0;
          counter = 4 * int'(station) + int'(address[1:0]);
          return {OP_READ_ACK, station, address, 32'h0};
        end
        return {OP_ERROR, station, address, 32'h0};
      end
      if (address == 8'h00) begin
        ctrl[station] = packet[31:0] & ctrl_mask(station);
        return {OP_WRITE_ACK, station, address, ctrl[station]};
      end
      return {OP_ERROR, station, address, 32'h0};
    endfunction
  endclass

endpackage
