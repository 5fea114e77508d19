// Macro clock pin check, bound into the macro models so that it finds them in RTL and netlists.
// It reaches inside the design, which the testbench itself must not, so it runs as an own check.
module ipf_macro_clock_check #(
  parameter string KIND = ""
) (
  input logic clock,
  input logic enable
);
  import lemon_ipf_tb_pkg::*;

  bit judging = 0;
  int violations = 0;

  initial ipf_gate_tally::attach(KIND);

  // Judging starts one edge after the reset has acted. The enables are still unknown at the
  // edge where it acts, and the testbench raises its flag at that same edge.
  always @(negedge lemon_ipf_tb.clk) judging = lemon_ipf_tb.judge_clk;

  // Enable sampled at the pin's rising edge, as the macro samples it
  always @(posedge clock) begin
    if (judging && lemon_ipf_tb.scan_en === 1'b0 && enable !== 1'b1) begin
      ipf_gate_tally::violation(KIND);
      violations++;

      // Later violations of this pin are only counted, to keep the log short
      if (violations == 1) begin
        lemon_ipf_tb.board.fail($sformatf("cycle %0d: %s rose with its enable low, in %m", lemon_ipf_tb.cyc, KIND));
      end
    end
  end

  // Edges of clk that end a cycle without an access on the port
  always @(posedge lemon_ipf_tb.clk) begin
    if (judging && lemon_ipf_tb.scan_en === 1'b0 && enable !== 1'b1) begin
      ipf_gate_tally::idle_edge(KIND);
    end
  end

endmodule

// Binds of the masters that every layout has. A master that only some layouts have gets its
// bind in checks/macro_clock_MASTER.sv, which make adds from the layout's list of macro
// masters, so that the released layouts compile the same files as before and log no warning
// of a bind without a target.
bind fakeram_256x64 ipf_macro_clock_check #(.KIND("fakeram_256x64 clk")) u_clock_check (
  .clock  (clk),
  .enable (ce_in)
);

bind fakeregfile_128x64 ipf_macro_clock_check #(.KIND("fakeregfile_128x64 rclk")) u_read_clock_check (
  .clock  (rclk),
  .enable (ren_in)
);

bind fakeregfile_128x64 ipf_macro_clock_check #(.KIND("fakeregfile_128x64 wclk")) u_write_clock_check (
  .clock  (wclk),
  .enable (wen_in)
);

bind fakeregfile_64x64 ipf_macro_clock_check #(.KIND("fakeregfile_64x64 rclk")) u_read_clock_check (
  .clock  (rclk),
  .enable (ren_in)
);

bind fakeregfile_64x64 ipf_macro_clock_check #(.KIND("fakeregfile_64x64 wclk")) u_write_clock_check (
  .clock  (wclk),
  .enable (wen_in)
);
