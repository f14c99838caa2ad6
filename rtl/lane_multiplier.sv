module lane_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROW = A_WIDTH + 1;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // Each row is kept unsigned by inverting its sign bit, and this constant takes
  // back the 2^(ROW-1) that the inversion adds to every row.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++)
      total = total - (WIDTH'(1) << (ROW - 1 + 2 * j));
    return total;
  endfunction

  logic [WIDTH-1:0] rows [DIGITS];
  logic [WIDTH-1:0] negates [DIGITS];

  // radix-4 Booth digits of b, each selecting 0, a or 2a and its sign
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic       high;
    logic       middle;
    logic       low;
    logic       one;
    logic       two;
    logic [ROW-1:0] pick;
    logic [ROW-1:0] row;

    assign high = b[2 * j + 1];
    assign middle = b[2 * j];

    if (j == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = b[2 * j - 1];
    end

    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign pick = one ? ROW'(a) : two ? {a, 1'b0} : '0;
    assign row = high ? ~pick : pick;

    assign rows[j] = WIDTH'({~row[ROW-1], row[ROW-2:0]}) << (2 * j);
    assign negates[j] = WIDTH'(high) << (2 * j);
  end

  always_comb begin
    logic [WIDTH-1:0] total;
    total = correction();
    for (int j = 0; j < DIGITS; j++)
      total = total + rows[j] + negates[j];
    product = total;
  end

endmodule
