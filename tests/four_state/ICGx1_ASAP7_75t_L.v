// Clock gate cell model

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg enable_latched;

  // Latch the enable
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
