module lane_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH/2-1:0]              one,
  input  logic [B_WIDTH/2-1:0]              two,
  input  logic [B_WIDTH/2-1:0]              negate,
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

  // one row per Booth digit of b (lane_booth): 0, a or 2a, inverted when negative
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic [ROW-1:0] pick;
    logic [ROW-1:0] row;

    assign pick = one[j] ? ROW'(a) : two[j] ? {a, 1'b0} : '0;
    assign row = negate[j] ? ~pick : pick;

    assign rows[j] = WIDTH'({~row[ROW-1], row[ROW-2:0]}) << (2 * j);
    assign negates[j] = WIDTH'(negate[j]) << (2 * j);
  end

  always_comb begin
    logic [WIDTH-1:0] total;
    total = correction();
    for (int j = 0; j < DIGITS; j++)
      total = total + rows[j] + negates[j];
    product = total;
  end

endmodule
