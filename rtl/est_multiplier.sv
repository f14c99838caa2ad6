module est_multiplier (
  input  logic               clk,
  input  logic signed [16:0] operand_a,
  input  logic signed [16:0] operand_b,
  output logic signed [31:0] product,
  output logic signed [31:0] product_shifted
);

  logic signed [23:0] partial_low;
  logic signed [22:0] partial_middle;
  logic signed [22:0] partial_high;

  // partial products, summed in the next stage
  always_ff @(posedge clk) begin
    partial_low    <= operand_a * $signed({1'b0, operand_b[5:0]});
    partial_middle <= operand_a * $signed({1'b0, operand_b[10:6]});
    partial_high   <= operand_a * $signed(operand_b[16:11]);
  end

  // The full product takes 34 bits. Its low 32 bits serve the products that fit, and a second
  // adder gives the product over 16 directly, so neither carry chain grows past 32 bits.
  assign product         = 32'(partial_low) + (32'(partial_middle) <<< 6) + (32'(partial_high) <<< 11);
  assign product_shifted = 32'(partial_low >>> 4) + (32'(partial_middle) <<< 2) + (32'(partial_high) <<< 7);

endmodule
