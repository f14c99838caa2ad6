module est_normalize (
  input  logic signed [39:0] value,
  output logic signed [15:0] mantissa,
  output logic        [4:0]  exponent
);

  logic signed [39:0] upper;

  // smallest right shift that leaves a 16-bit signed value
  always_comb begin
    exponent = 5'd24;
    for (int s = 24; s >= 0; s--) begin
      upper = value >>> (15 + s);
      if ((upper == 40'sd0) || (upper == -40'sd1)) begin
        exponent = 5'(s);
      end
    end
    mantissa = 16'(value >>> exponent);
  end

endmodule
