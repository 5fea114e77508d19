// 64x64 register file with one read and one write port; the write mask is not used
module ipf_sram_1r1w_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (clk),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule
