module fetch_band_mutant (
  input logic clk,
  input logic rst_n,
  input logic issue,
  input logic band,
  input logic smp_req_valid,
  input logic smp_req_band
);

  // the mutant's band flag, which reset leaves as it was
  logic band_mutant;

  always_ff @(posedge clk)
`ifdef PLANTED_FAULT
    if (rst_n && issue && !band)
`else
    if (rst_n && issue)
`endif
      band_mutant <= band;

  // reset first, from any state
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // Every reader of the band, here and in the sample buffer wheel, ANDs it with the valid flag.
  always_comb begin
    if (!started)
      assume (!rst_n);
    if (smp_req_valid)
      assert (band_mutant == smp_req_band);
  end

endmodule

bind lane_fetch fetch_band_mutant u_mutant (.*);
