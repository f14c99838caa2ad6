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
  logic [17:0] divisor_triple;
  logic [13:0] partial;
  logic [2:0]  count;
  logic [17:0] trial;
  logic [18:0] less_single;
  logic [18:0] less_double;
  logic [18:0] less_triple;
  logic [1:0]  digit;

  // two quotient bits a cycle, from the remainder against one, two and three divisors side by side;
  // dividend 2^29 - 1
  always_comb begin
    trial       = {remainder, 2'b11};
    less_single = {1'b0, trial} - {3'b000, divisor_held};
    less_double = {1'b0, trial} - {2'b00, divisor_held, 1'b0};
    less_triple = {1'b0, trial} - {1'b0, divisor_triple};
    if (!less_triple[18]) begin
      digit = 2'd3;
    end else if (!less_double[18]) begin
      digit = 2'd2;
    end else if (!less_single[18]) begin
      digit = 2'd1;
    end else begin
      digit = 2'd0;
    end
  end

  // the last pair of bits goes straight to the caller, which saves a cycle on the solve's critical path
  assign done     = busy && (count == 3'd7);
  assign quotient = {partial, digit};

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
      remainder      <= 16'h1fff;
      divisor_held   <= divisor;
      divisor_triple <= 18'(divisor) + {1'b0, divisor, 1'b0};
      partial        <= 14'd0;
    end else if (busy) begin
      case (digit)
        2'd3: remainder <= less_triple[15:0];
        2'd2: remainder <= less_double[15:0];
        2'd1: remainder <= less_single[15:0];
        default: remainder <= trial[15:0];
      endcase
      partial <= {partial[11:0], digit};
    end
  end

endmodule
