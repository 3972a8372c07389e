module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  // Transparent while CLK is low, so the enable seen at the rising edge is the one before it.
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
