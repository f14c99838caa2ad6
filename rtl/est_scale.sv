module est_scale (
  input  logic signed [31:0] product,
  input  logic signed [6:0]  scale,
  output logic signed [39:0] scaled
);

  logic signed [53:0] widened;
  logic signed [53:0] shifted;
  logic        [5:0]  distance;

  // product times 2^scale, scale from -27 to 22, saturated to 40 bits
  always_comb begin
    widened  = {product, 22'd0};
    distance = 6'(7'sd22 - scale);
    shifted  = widened >>> distance;
    if (shifted[53:39] != {15{shifted[53]}}) begin
      scaled = shifted[53] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end else begin
      scaled = shifted[39:0];
    end
  end

endmodule
