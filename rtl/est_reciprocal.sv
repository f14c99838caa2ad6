module est_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic        done,
  output logic [15:0] quotient
);

  logic        busy;
  logic [15:0] remainder;
  logic [15:0] divisor_held;
  logic [13:0] partial;
  logic [2:0]  count;
  logic [16:0] trial_first;
  logic [16:0] trial_second;
  logic [15:0] remainder_first;
  logic [15:0] remainder_second;
  logic        bit_first;
  logic        bit_second;

  // two restoring steps a cycle, dividend 2^29 - 1
  always_comb begin
    trial_first = {remainder, 1'b1};
    bit_first   = (trial_first >= {1'b0, divisor_held});
    if (bit_first) begin
      remainder_first = 16'(trial_first - {1'b0, divisor_held});
    end else begin
      remainder_first = trial_first[15:0];
    end
    trial_second = {remainder_first, 1'b1};
    bit_second   = (trial_second >= {1'b0, divisor_held});
    if (bit_second) begin
      remainder_second = 16'(trial_second - {1'b0, divisor_held});
    end else begin
      remainder_second = trial_second[15:0];
    end
  end

  // the last pair of bits goes straight to the caller, which saves a cycle on the solve's critical path
  assign done     = busy && (count == 3'd7);
  assign quotient = {partial, bit_first, bit_second};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= 3'd0;
    end else begin
      if (start) begin
        busy  <= 1'b1;
        count <= 3'd0;
      end else if (busy) begin
        count <= count + 3'd1;
        if (count == 3'd7) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder    <= 16'h1fff;
      divisor_held <= divisor;
      partial      <= 14'd0;
    end else if (busy) begin
      remainder <= remainder_second;
      partial   <= {partial[11:0], bit_first, bit_second};
    end
  end

endmodule
