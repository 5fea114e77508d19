// Faulty 64x64 register-file wrapper for the macro clock check's own test: the read clock
// gate is always open, so rclk rises in cycles without a read
module ipf_sram_1r1w_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic rclk;
  logic wclk;

  ipf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gclk        (rclk)
  );

  ipf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (test_enable),
    .gclk        (wclk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (rclk),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({64{1'b1}}),
    .wclk      (wclk)
  );

endmodule
