module shape_remainder_mutant (
  input logic               clk,
  input logic               gclk,
  input logic               rst_n,
  input logic               square_sum,
  input logic               divide,
  input logic signed [26:0] n,
  input logic signed [23:0] remainder
);

  // the mutant's remainder, with its own trial subtraction
  logic signed [23:0] remainder_mutant;
  logic signed [24:0] trial_mutant;

  assign trial_mutant = remainder_mutant[23] ? ({remainder_mutant, 1'b0} + {1'b0, n[23:0]})
                                             : ({remainder_mutant, 1'b0} - {1'b0, n[23:0]});

  always_ff @(posedge gclk) begin
    if (!square_sum)
      remainder_mutant <= 24'sh080000;
`ifdef PLANTED_FAULT
    if (!divide)
`else
    if (divide)
`endif
      remainder_mutant <= trial_mutant[23:0];
  end

  // reset first, from any state
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // the remainder is read only through the trial subtraction, and only while dividing
  always_comb begin
    if (!started)
      assume (!rst_n);
    if (divide)
      assert (remainder_mutant == remainder);
  end

endmodule

bind lane_shape shape_remainder_mutant u_mutant (
  .clk        (clk),
  .gclk       (gclk),
  .rst_n      (rst_n),
  .square_sum (state == SQUARE_SUM),
  .divide     (state == DIVIDE),
  .n          (n),
  .remainder  (remainder)
);
