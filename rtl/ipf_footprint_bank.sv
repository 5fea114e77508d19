// One footprint bank: three 256x64 macros and their read-data register
module ipf_footprint_bank
  import ipf_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  ce,
  input  logic                  we,
  input  logic [INDEX_BITS-1:0] addr,
  input  logic [ENTRY_BITS-1:0] wdata,
  output logic [ENTRY_BITS-1:0] rdata
);

  logic [ENTRY_BITS-1:0] macro_rdata;

  // Word 0 holds tag, confidence and offsets, words 1 and 2 the masks
  for (genvar w = 0; w < 3; w++) begin : g_word
    ipf_sram_1rw_256x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (ce),
      .we          (we),
      .addr        (addr),
      .wdata       (wdata[64*w +: 64]),
      .rdata       (macro_rdata[64*w +: 64])
    );
  end

  // The macros hold their output between reads, so the register loads every
  // cycle without an enable. Its value is used only in the cycle after it takes a read.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
