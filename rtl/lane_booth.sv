module lane_booth #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   b,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two,
  output logic [WIDTH/2-1:0] negate
);

  // radix-4 digits of b, each 0, 1 or 2 times a sign
  for (genvar j = 0; j < WIDTH / 2; j++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high = b[2 * j + 1];
    assign middle = b[2 * j];

    if (j == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = b[2 * j - 1];
    end

    assign one[j] = middle ^ low;
    assign two[j] = (high & ~middle & ~low) | (~high & middle & low);
    assign negate[j] = high;
  end

endmodule
