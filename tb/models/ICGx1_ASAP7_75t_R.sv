// Simulation model of the integrated clock gate, a latch open while the clock is low and an AND.
module ICGx1_ASAP7_75t_R (
    GCLK,
    ENA,
    SE,
    CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg    enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
