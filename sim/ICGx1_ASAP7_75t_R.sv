module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  // an unknown enable passes no edge, so that registers whose gate misses
  // the reset stay unknown in a four-state run instead of taking an X edge
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
