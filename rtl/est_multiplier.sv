module est_multiplier (
  input  logic               clk,
  input  logic signed [15:0] operand_a,
  input  logic signed [15:0] operand_b,
  output logic signed [31:0] product
);

  logic signed [22:0] partial_low;
  logic signed [21:0] partial_middle;
  logic signed [20:0] partial_high;

  // partial products, summed in the next stage
  always_ff @(posedge clk) begin
    partial_low    <= operand_a * $signed({1'b0, operand_b[5:0]});
    partial_middle <= operand_a * $signed({1'b0, operand_b[10:6]});
    partial_high   <= operand_a * $signed(operand_b[15:11]);
  end

  assign product = 32'(partial_low) + (32'(partial_middle) <<< 6) + (32'(partial_high) <<< 11);

endmodule
