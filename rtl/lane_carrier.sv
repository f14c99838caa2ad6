module lane_carrier (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               load_rate,
  input  logic               load_phase,
  input  logic [31:0]        load_data,
  input  logic               flush,

  input  logic               sample_valid,
  input  logic [7:0]         sample,
  output logic               held_valid,

  output logic               wiped_valid,
  output logic signed [7:0]  wiped_i,
  output logic signed [7:0]  wiped_q,
  output logic signed [7:0]  negated_i,
  output logic signed [7:0]  negated_q,

  output logic [31:0]        save_phase
);

  logic [31:0] rate;
  logic [31:0] phase;

  logic signed [3:0]  held_i;
  logic signed [3:0]  held_q;
  logic signed [3:0]  cosine;
  logic signed [3:0]  sine;
  logic signed [3:0]  cosine_next;
  logic signed [3:0]  sine_next;

  logic [1:0]         cosine_one;
  logic [1:0]         cosine_two;
  logic [1:0]         cosine_negate;
  logic [1:0]         sine_one;
  logic [1:0]         sine_two;
  logic [1:0]         sine_negate;
  logic signed [7:0]  i_cosine;
  logic signed [7:0]  q_sine;
  logic signed [7:0]  q_cosine;
  logic signed [7:0]  i_sine;
  logic signed [7:0]  mixed_i;
  logic signed [7:0]  mixed_q;

  // round(7 cos) and round(7 sin) of the top four phase bits
  always_comb begin
    case (phase[31:28])
      4'd0:     cosine_next = 4'sd7;
      4'd1:     cosine_next = 4'sd6;
      4'd2:     cosine_next = 4'sd5;
      4'd3:     cosine_next = 4'sd3;
      4'd4:     cosine_next = 4'sd0;
      4'd5:     cosine_next = -4'sd3;
      4'd6:     cosine_next = -4'sd5;
      4'd7:     cosine_next = -4'sd6;
      4'd8:     cosine_next = -4'sd7;
      4'd9:     cosine_next = -4'sd6;
      4'd10:    cosine_next = -4'sd5;
      4'd11:    cosine_next = -4'sd3;
      4'd12:    cosine_next = 4'sd0;
      4'd13:    cosine_next = 4'sd3;
      4'd14:    cosine_next = 4'sd5;
      default:  cosine_next = 4'sd6;
    endcase
  end

  always_comb begin
    case (phase[31:28])
      4'd0:     sine_next = 4'sd0;
      4'd1:     sine_next = 4'sd3;
      4'd2:     sine_next = 4'sd5;
      4'd3:     sine_next = 4'sd6;
      4'd4:     sine_next = 4'sd7;
      4'd5:     sine_next = 4'sd6;
      4'd6:     sine_next = 4'sd5;
      4'd7:     sine_next = 4'sd3;
      4'd8:     sine_next = 4'sd0;
      4'd9:     sine_next = -4'sd3;
      4'd10:    sine_next = -4'sd5;
      4'd11:    sine_next = -4'sd6;
      4'd12:    sine_next = -4'sd7;
      4'd13:    sine_next = -4'sd6;
      4'd14:    sine_next = -4'sd5;
      default:  sine_next = -4'sd3;
    endcase
  end

  // carrier phase
  always_ff @(posedge clk) begin
    if (load_rate)
      rate <= load_data;
    if (load_phase)
      phase <= load_data;
    else if (sample_valid)
      phase <= phase + rate;
  end

  assign save_phase = phase;

  // sample and table value
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      held_i <= sample[7:4];
      held_q <= sample[3:0];
      cosine <= cosine_next;
      sine <= sine_next;
    end
  end

  // wipe-off
  lane_booth #(.WIDTH(4)) u_cosine_digits (
    .b      (cosine),
    .one    (cosine_one),
    .two    (cosine_two),
    .negate (cosine_negate)
  );

  lane_booth #(.WIDTH(4)) u_sine_digits (
    .b      (sine),
    .one    (sine_one),
    .two    (sine_two),
    .negate (sine_negate)
  );

  lane_multiplier #(.A_WIDTH(4), .B_WIDTH(4)) u_i_cosine (
    .a       (held_i),
    .one     (cosine_one),
    .two     (cosine_two),
    .negate  (cosine_negate),
    .product (i_cosine)
  );

  lane_multiplier #(.A_WIDTH(4), .B_WIDTH(4)) u_q_sine (
    .a       (held_q),
    .one     (sine_one),
    .two     (sine_two),
    .negate  (sine_negate),
    .product (q_sine)
  );

  lane_multiplier #(.A_WIDTH(4), .B_WIDTH(4)) u_q_cosine (
    .a       (held_q),
    .one     (cosine_one),
    .two     (cosine_two),
    .negate  (cosine_negate),
    .product (q_cosine)
  );

  lane_multiplier #(.A_WIDTH(4), .B_WIDTH(4)) u_i_sine (
    .a       (held_i),
    .one     (sine_one),
    .two     (sine_two),
    .negate  (sine_negate),
    .product (i_sine)
  );

  assign mixed_i = i_cosine + q_sine;
  assign mixed_q = q_cosine - i_sine;

  always_ff @(posedge clk) begin
    if (held_valid) begin
      wiped_i <= mixed_i;
      wiped_q <= mixed_q;
      negated_i <= -mixed_i;
      negated_q <= -mixed_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      wiped_valid <= 1'b0;
    end else begin
      held_valid <= sample_valid & ~flush;
      wiped_valid <= held_valid & ~flush;
    end
  end

endmodule
