module est_ring (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               move,
  input  logic               merged,
  input  logic signed [31:0] head_a,
  input  logic signed [31:0] head_b,
  output logic signed [31:0] slot [14]
);

  logic ring_clock;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (move),
    .test_en (test_mode),
    .gclk    (ring_clock)
  );

  // two rings of seven while accumulating, one ring of fourteen while solving
  always_ff @(posedge ring_clock) begin
    slot[0] <= head_a;
    for (int k = 1; k < 14; k++) begin
      if (k != 7) begin
        slot[k] <= slot[k - 1];
      end
    end
    slot[7] <= merged ? slot[6] : head_b;
  end

endmodule
