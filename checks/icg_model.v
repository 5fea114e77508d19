// Behavioural clock gate with the pins of ICGx1_ASAP7_75t_R
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  // Transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open <= ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
