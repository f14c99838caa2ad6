module lane_taps
  import anticosti_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_mode,

  input  logic                   clear,
  input  logic                   step,
  input  logic signed [7:0]      wiped_i,
  input  logic signed [7:0]      wiped_q,
  input  logic signed [7:0]      negated_i,
  input  logic signed [7:0]      negated_q,
  input  logic [TAPS-1:0]        chip,
  input  logic [TAPS-1:0]        filled,

  input  logic                   dump_load,
  input  logic [4:0]             dump_select,
  output logic signed [16:0]     dump_i,
  output logic signed [16:0]     dump_q
);

  logic gclk;

  // 512 samples of at most 80 in magnitude fit in 17 bits
  logic signed [16:0] sum_i [TAPS];
  logic signed [16:0] sum_q [TAPS];

  // accumulator clock runs only while correlating or clearing
  clock_gate u_gate (
    .clk     (clk),
    .enable  (clear | step),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [7:0]  add_i;
    logic signed [7:0]  add_q;
    logic signed [16:0] next_i;
    logic signed [16:0] next_q;

    // a tap with no replica chip adds nothing
    assign add_i = !filled[k] ? 8'sd0 : chip[k] ? negated_i : wiped_i;
    assign add_q = !filled[k] ? 8'sd0 : chip[k] ? negated_q : wiped_q;

    lane_tap_adder u_add_i (
      .sum  (sum_i[k]),
      .add  (add_i),
      .next (next_i)
    );

    lane_tap_adder u_add_q (
      .sum  (sum_q[k]),
      .add  (add_q),
      .next (next_q)
    );

    always_ff @(posedge gclk) begin
      if (clear) begin
        sum_i[k] <= '0;
        sum_q[k] <= '0;
      end else begin
        sum_i[k] <= next_i;
        sum_q[k] <= next_q;
      end
    end
  end

  // dump mux, registered ahead of the epoch-sum adder
  always_ff @(posedge clk) begin
    if (dump_load) begin
      dump_i <= sum_i[dump_select];
      dump_q <= sum_q[dump_select];
    end
  end

endmodule
