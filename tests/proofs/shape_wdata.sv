module shape_wdata_mutant (
  input logic        clk,
  input logic        gclk,
  input logic        rst_n,
  input logic        write_new_now,
  input logic        write_second_now,
  input logic        empty,
  input logic [63:0] word_new,
  input logic [63:0] word_smooth,
  input logic        hist_request,
  input logic        hist_write,
  input logic [63:0] hist_wdata
);

  // the mutant's data register
  logic [63:0] wdata_mutant;

  always_ff @(posedge gclk)
    if (write_new_now)
      wdata_mutant <= word_new;
`ifdef PLANTED_FAULT
    else if (1'b1)
`else
    else if (1'b1 && !empty)
`endif
      wdata_mutant <= word_smooth;

  // the lane's registered write strobe, with which the SRAM takes the data
  logic written;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      written <= 1'b0;
    else
      written <= hist_request & hist_write;

  // reset first, from any state
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (written)
      assert (wdata_mutant == hist_wdata);
  end

endmodule

bind lane_shape shape_wdata_mutant u_mutant (.*);
