module est_scale (
  input  logic signed [31:0] product,
  input  logic signed [31:0] product_shifted,
  input  logic signed [7:0]  shift,
  input  logic               sixteenth,
  output logic signed [31:0] scaled
);

  logic signed [34:0] widened;
  logic [4:0]         distance;

  // product times 2^shift, saturated to 32 bits, or the product over 16 from its own adder
  always_comb begin
    widened  = 35'(product) <<< shift[1:0];
    distance = (shift < -8'sd31) ? 5'd31 : 5'(-shift);
    if (sixteenth) begin
      scaled = product_shifted;
    end else if (shift < 8'sd0) begin
      scaled = product >>> distance;
    end else if ((shift >= 8'sd3) && (product != 32'sd0)) begin
      scaled = product[31] ? {1'b1, 31'd0} : {1'b0, {31{1'b1}}};
    end else if (widened[34:31] != {4{widened[31]}}) begin
      scaled = widened[34] ? {1'b1, 31'd0} : {1'b0, {31{1'b1}}};
    end else begin
      scaled = widened[31:0];
    end
  end

endmodule
