// behavioural ICGx1_ASAP7_75t_R for Icarus, whose kit model drives its latch through specify-only nets
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg open;

  always @(*)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule
