module est_normalize (
  input  logic               clk,
  input  logic signed [31:0] value,
  output logic signed [15:0] mantissa,
  output logic signed [5:0]  exponent
);

  logic [31:0]        flipped;
  logic [4:0]         lead;
  logic signed [31:0] value_held;
  logic [4:0]         lead_held;
  logic signed [31:0] shifted;
  logic signed [16:0] upper;
  logic signed [16:0] rounded;

  // redundant sign bits
  always_comb begin
    flipped = value ^ {32{value[31]}};
    lead    = 5'd31;
    for (int b = 0; b < 31; b++) begin
      if (flipped[b]) begin
        lead = 5'(30 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    value_held <= value;
    lead_held  <= lead;
  end

  // value is about mantissa * 2^exponent, mantissa rounded to nearest, a cycle later
  always_comb begin
    shifted  = value_held <<< lead_held;
    upper    = 17'(shifted >>> 15);
    rounded  = (upper >>> 1) + $signed({16'd0, upper[0]});
    exponent = 6'sd16 - 6'(lead_held);
    if (rounded[16] != rounded[15]) begin
      mantissa = 16'sh7fff;
    end else begin
      mantissa = rounded[15:0];
    end
  end

endmodule
