// Simulation model of the kit's integrated clock gate: a latch open while
// CLK is low, then an AND with CLK. SE forces the gate on for scan shift.
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
