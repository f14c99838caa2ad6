module est_multiplier (
  input  logic               clk,
  input  logic signed [15:0] operand_a,
  input  logic signed [15:0] operand_b,
  output logic signed [31:0] product
);

  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;

  // partial products, summed in the next stage
  always_ff @(posedge clk) begin
    partial_low  <= operand_a * $signed({1'b0, operand_b[7:0]});
    partial_high <= operand_a * $signed(operand_b[15:8]);
  end

  assign product = 32'(partial_low) + (32'(partial_high) <<< 8);

endmodule
