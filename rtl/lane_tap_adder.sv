module lane_tap_adder (
  input  logic [16:0] sum,
  input  logic [7:0]  add,
  output logic [16:0] next
);

  logic [8:0] carry;
  logic [7:0] low;
  logic [8:0] upper;
  logic [8:0] ones;
  logic [8:0] zeros;
  logic [8:0] up;
  logic [8:0] down;

  // low byte with ripple carry
  assign carry[0] = 1'b0;

  for (genvar b = 0; b < 8; b++) begin : g_low
    assign low[b] = sum[b] ^ add[b] ^ carry[b];
    assign carry[b + 1] = (sum[b] & add[b]) | (carry[b] & (sum[b] ^ add[b]));
  end

  // The upper bits can only step by one, so both steps are formed from the sum
  // alone and the carry and sign of the low byte pick one. This keeps the sample
  // path to eight bits of carry and takes fewer cells than a 17-bit adder.
  assign upper = sum[16:8];
  assign ones[0] = 1'b1;
  assign zeros[0] = 1'b1;

  for (genvar b = 0; b < 8; b++) begin : g_step
    assign ones[b + 1] = ones[b] & upper[b];
    assign zeros[b + 1] = zeros[b] & ~upper[b];
  end

  assign up = upper ^ ones;
  assign down = upper ^ zeros;

  always_comb begin
    case ({carry[8], add[7]})
      2'b10:   next = {up, low};
      2'b01:   next = {down, low};
      default: next = {upper, low};
    endcase
  end

endmodule
