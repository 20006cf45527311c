// Behavioural models of the integrated clock gate cells.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // The latch is open while CLK is low, so the enable is taken at the falling edge.
  always @(negedge CLK)
    enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
