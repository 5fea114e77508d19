// Two-flop synchronizer for one level signal
module ipf_cdc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // No reset: the source is a level that is held long enough to be seen
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
