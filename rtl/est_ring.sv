module est_ring (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               move,
  input  logic               merged,
  input  logic signed [33:0] head_a,
  input  logic signed [33:0] head_b,
  output logic signed [31:0] slot [14]
);

  logic               ring_clock;
  logic signed [33:0] first_a;
  logic signed [33:0] first_b;
  logic signed [31:0] rest [14];

  clock_gate u_gate (
    .clk     (clk),
    .enable  (move),
    .test_en (test_mode),
    .gclk    (ring_clock)
  );

  function automatic logic signed [31:0] saturate32(input logic signed [33:0] value);
    if (value[33:31] != {3{value[31]}}) begin
      return value[33] ? {1'b1, 31'd0} : {1'b0, {31{1'b1}}};
    end else begin
      return value[31:0];
    end
  endfunction

  // Each head keeps its full sum and is saturated on the way to the next slot, which keeps the
  // saturation out of the accumulate loop. Readers of the heads see them saturated.
  // two rings of seven while accumulating, one ring of fourteen while solving
  always_ff @(posedge ring_clock) begin
    first_a <= head_a;
    rest[1] <= saturate32(first_a);
    for (int k = 2; k < 14; k++) begin
      if (k != 7 && k != 8) begin
        rest[k] <= rest[k - 1];
      end
    end
    first_b <= merged ? 34'(rest[6]) : head_b;
    rest[8] <= saturate32(first_b);
  end

  always_comb begin
    for (int k = 0; k < 14; k++) begin
      slot[k] = rest[k];
    end
    slot[0] = saturate32(first_a);
    slot[7] = saturate32(first_b);
  end

endmodule
