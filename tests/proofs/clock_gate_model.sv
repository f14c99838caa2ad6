// Stands in for the kit's gate cell, whose latch passes the enable while the clock is low and
// whose output is the clock ANDed with the latched enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  logic open;

  always_latch
    if (!clk)
      open = enable | test_en;

  assign gclk = clk & open;

endmodule
