module reciprocal_partial_mutant (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [1:0]  digit,
  input logic        done,
  input logic [13:0] partial
);

  // the mutant's partial quotient, which keeps shifting once the division is done
  logic [13:0] partial_mutant;

  always_ff @(posedge clk)
    if (start)
      partial_mutant <= 14'd0;
`ifdef PLANTED_FAULT
    else if (1'b0)
`else
    else if (1'b1)
`endif
      partial_mutant <= {partial_mutant[11:0], digit};

  // reset first, from any state
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // the estimator takes the quotient only in the cycle that done is high
  always_comb begin
    if (!started)
      assume (!rst_n);
    if (done)
      assert (partial_mutant == partial);
  end

endmodule

bind est_reciprocal reciprocal_partial_mutant u_mutant (.*);
