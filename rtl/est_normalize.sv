module est_normalize #(
  parameter int WIDTH = 16
) (
  input  logic signed [39:0]      value,
  output logic signed [WIDTH-1:0] mantissa,
  output logic        [4:0]       exponent
);

  localparam int MAX_SHIFT = 40 - WIDTH;

  logic signed [39:0] upper;

  // smallest right shift that leaves a WIDTH-bit signed value
  always_comb begin
    exponent = 5'(MAX_SHIFT);
    for (int s = MAX_SHIFT; s >= 0; s--) begin
      upper = value >>> (WIDTH - 1 + s);
      if ((upper == 40'sd0) || (upper == -40'sd1)) begin
        exponent = 5'(s);
      end
    end
    mantissa = WIDTH'(value >>> exponent);
  end

endmodule
