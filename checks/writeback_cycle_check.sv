// Write-back disable cycle check, bound into the top beside the clk-domain copy of station 3's CTRL[1].
// It reaches inside the design, which the testbench itself must not, so it runs as an own check.
module ipf_writeback_cycle_check (
  input logic       clk,
  input logic       rst,
  input logic       copy,
  input logic       push_0,
  input logic       push_1,
  input logic [2:0] count,
  input logic       trn_req,
  input logic       trn_grant,
  input logic       trn_force,
  input logic [2:0] flight_valid,
  input logic [1:0] inc_closed,
  input logic [1:0] inc_writebacks,
  input logic [1:0] inc_wb_drops
);

  // Values of the cycle that ended at the previous edge, and the copy of the cycle before it
  bit         seen = 0;
  logic       last_copy;
  logic [1:0] last_pushes;
  logic [2:0] last_count;
  logic       last_grant;

  // Counter increments since the clk domain's reset
  longint closed = 0;
  longint written = 0;
  longint dropped = 0;

  // Landings of the copy and what they met
  int sets = 0;
  int clears = 0;
  int dropped_at_set = 0;
  int granted_at_set = 0;
  int forced_at_set = 0;
  int flight_at_set = 0;
  int full_at_set = 0;
  int entered_at_clear = 0;
  int quiet_points = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 5) lemon_ipf_tb.board.fail($sformatf("cycle %0d: %s", lemon_ipf_tb.cyc, text));
  endfunction

  // Values read at a rising edge are those of the cycle that ends there
  always @(posedge clk) begin
    logic [1:0] pushes;
    logic [2:0] total;
    pushes = 2'(push_0) + 2'(push_1);
    if (rst !== 1'b0) begin
      seen = 0;
      closed = 0;
      written = 0;
      dropped = 0;
    end
    else begin
      closed += inc_closed;
      written += inc_writebacks;
      dropped += inc_wb_drops;

      // What the edge before made of the last cycle
      if (seen) begin
        if (last_copy) begin
          if (count != last_count - 3'(last_grant)) begin
            fail($sformatf("buffer count went from %0d to %0d with writeback_disable in use (grant %0d)", last_count, count, last_grant));
          end
          if (inc_closed != last_pushes || inc_wb_drops != last_pushes) begin
            fail($sformatf("%0d footprints closed with writeback_disable in use, counted as %0d closed and %0d dropped",
                           last_pushes, inc_closed, inc_wb_drops));
          end
          if (trn_req) fail("write-back read requested at the edge after a cycle with writeback_disable in use");
        end
        else begin
          total = last_count - 3'(last_grant) + 3'(last_pushes);
          if (count != (total > 3'd4 ? 3'd4 : total)) begin
            fail($sformatf("buffer count went from %0d to %0d with %0d footprints closed and write-backs on", last_count, count, last_pushes));
          end
        end
      end

      // No grant in a cycle after the first one with the copy set
      if (seen && copy && last_copy && trn_grant) fail("write-back read granted after the cycle in which writeback_disable landed");

      // The first cycle with the new value
      if (seen && copy && !last_copy) begin
        sets++;
        if (pushes != 0) dropped_at_set++;
        if (trn_grant) granted_at_set++;
        if (trn_grant && trn_force) forced_at_set++;
        if (flight_valid != 0) flight_at_set++;
        if (count == 3'd4) full_at_set++;
        $display("writeback cycle check: set in cycle %0d, %0d footprints closing, grant %0d, force %0d, flights %b, %0d buffered",
                 lemon_ipf_tb.cyc, pushes, trn_grant, trn_force, flight_valid, count);
      end
      if (seen && !copy && last_copy) begin
        clears++;
        if (pushes != 0) entered_at_clear++;
      end

      // Quiet cycle: every closed footprint is written, dropped or in the buffer
      if (flight_valid == 0 && !trn_grant && pushes == 0 && inc_closed == 0 && inc_writebacks == 0 && inc_wb_drops == 0) begin
        quiet_points++;
        if (closed != written + dropped + longint'(count)) begin
          fail($sformatf("footprints closed %0d differ from written %0d plus dropped %0d plus buffered %0d", closed, written, dropped, count));
        end
      end

      last_copy = copy;
      last_pushes = pushes;
      last_count = count;
      last_grant = trn_grant;
      seen = 1;
    end
  end

  final begin
    $display("writeback cycle check: %0d sets, %0d clears, %0d errors, %0d quiet points", sets, clears, errors, quiet_points);
    $display("writeback cycle check: at a set %0d with a footprint closing, %0d granted (%0d forced), %0d with a write-back in flight, %0d with the buffer full",
             dropped_at_set, granted_at_set, forced_at_set, flight_at_set, full_at_set);
    $display("writeback cycle check: at a clear %0d with a footprint closing", entered_at_clear);
  end

endmodule

bind lemon_ipf ipf_writeback_cycle_check u_writeback_cycle_check (
  .clk            (clk),
  .rst            (rst),
  .copy           (u_station3.u_ctrl_crossing.dst_data[1]),
  .push_0         (u_training.push_0),
  .push_1         (u_training.push_1),
  .count          (u_training.count),
  .trn_req        (u_training.trn_req),
  .trn_grant      (u_training.trn_grant),
  .trn_force      (u_training.trn_force),
  .flight_valid   (u_training.flight_valid),
  .inc_closed     (u_training.inc_closed),
  .inc_writebacks (u_training.inc_writebacks),
  .inc_wb_drops   (u_training.inc_wb_drops)
);
