// Macro clock check of the 256x128 footprint macro
bind fakeram_256x128 ipf_macro_clock_check #(.KIND("fakeram_256x128 clk")) u_clock_check (
  .clock  (clk),
  .enable (ce_in)
);
