module est_scale (
  input  logic signed [31:0] product,
  input  logic signed [6:0]  scale,
  output logic signed [39:0] scaled
);

  logic signed [54:0] widened;
  logic signed [54:0] shifted;
  logic        [5:0]  distance;

  // product times 2^scale, scale from -28 to 23, saturated to 40 bits
  always_comb begin
    widened  = {product, 23'd0};
    distance = 6'(7'sd23 - scale);
    shifted  = widened >>> distance;
    if (shifted[54:39] != {16{shifted[54]}}) begin
      scaled = shifted[54] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end else begin
      scaled = shifted[39:0];
    end
  end

endmodule
