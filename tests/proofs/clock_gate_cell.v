module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_held;

  // The cell's latch is written as a register of the solver's global clock that follows the enable while
  // CLK is low. Both pass the same pulses, and the latch's path from enable to clock, which the solver's
  // clock model would close into a loop through the gated registers, is not there.
  always @($global_clock)
    if (!CLK)
      enable_held <= ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule
