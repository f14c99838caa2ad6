module lane_shape
  import anticosti_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        word_valid,
  input  logic        word_prompt,
  input  logic [63:0] word_sum,
  input  logic [2:0]  start_chan,
  input  logic [15:0] start_epoch,
  input  logic        start_partial,
  input  logic        start_empty,
  input  logic        start_newest,
  input  logic [23:0] floor_level,

  output logic        busy,
  output logic        go,
  output logic        skip,

  output logic        hist_request,
  output logic        hist_write,
  output logic [7:0]  hist_address,
  output logic [63:0] hist_wdata,
  input  logic [63:0] hist_rdata,
  output logic        hist_next_stream,

  output logic        update_valid,
  output logic [2:0]  update_chan,
  output logic        update_newest,

  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [2:0]  evt_chan,
  output logic [15:0] evt_epoch,
  output logic [2:0]  evt_flags,
  output logic [31:0] evt_pi,
  output logic [31:0] evt_pq
);

  localparam int WORDS = TAPS / 4;
  localparam int PROMPT = TAPS / 2;
  localparam int LAST_SLOT = TAPS + 5;

  typedef enum logic [3:0] {
    IDLE,
    LENGTH,
    DECIDE,
    SHIFT_I,
    SHIFT_Q,
    SQUARE_I,
    SQUARE_SUM,
    DIVIDE,
    WAIT_TAPS,
    STREAM,
    REPORT
  } state_t;

  state_t state;
  state_t state_next;

  logic        gclk;
  logic        gate_enable;

  logic [2:0]  chan;
  logic [15:0] epoch;
  logic        partial;
  logic        empty;
  logic        newest;
  logic        weak_epoch;
  logic [7:0]  base;

  logic signed [21:0] prompt_i;
  logic signed [21:0] prompt_q;
  logic [21:0] abs_i;
  logic [21:0] abs_q;
  logic [21:0] abs_either;
  logic [5:0]  length;
  logic [5:0]  length_next;

  logic signed [11:0] pi;
  logic signed [11:0] pq;
  logic signed [13:0] operand_tap;
  logic [11:0] prompt_source;
  logic [5:0]  prompt_one;
  logic [5:0]  prompt_two;
  logic [5:0]  prompt_negate;
  logic [5:0]  prompt_one_next;
  logic [5:0]  prompt_two_next;
  logic [5:0]  prompt_negate_next;
  logic signed [25:0] n_part;
  logic signed [26:0] n;
  logic signed [23:0] remainder;
  logic signed [24:0] trial;
  logic [17:0] r;
  logic [4:0]  div_count;

  logic signed [25:0] product;
  logic signed [25:0] product_next;
  logic signed [36:0] scaled_product;
  logic signed [36:0] scaled_product_next;
  logic signed [27:0] low_product;
  logic signed [36:0] scaled_sum;
  logic signed [15:0] shape;
  logic [63:0] word_new;
  logic [63:0] word_smooth;

  logic [5:0]  slot;
  logic        phase;
  logic        stream_now;
  logic [3:0]  group;
  logic [1:0]  lane;
  logic [5:0]  tap_scaled;

  logic [1:0]  shift_source;
  logic signed [21:0] shift_in;
  logic signed [13:0] shift_out;
  logic [8:0]  r_source;
  logic [4:0]  r_one;
  logic [4:0]  r_two;
  logic [4:0]  r_negate;
  logic [4:0]  r_one_next;
  logic [4:0]  r_two_next;
  logic [4:0]  r_negate_next;

  logic signed [22:0] scaled;
  logic signed [15:0] shape_next;
  logic signed [15:0] old_smooth;
  logic signed [16:0] difference;
  logic signed [15:0] smooth_next;

  logic        read_now;
  logic        write_new_now;
  logic        write_second_now;
  logic        write_fill_now;
  logic [7:0]  slot_offset;

  // datapath clock
  assign gate_enable = (state != IDLE) | (word_valid & word_prompt);

  clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // control
  assign stream_now = (state == STREAM) | ((state == WAIT_TAPS) & word_valid);

  always_comb begin
    state_next = state;
    case (state)
      IDLE:      if (word_valid & word_prompt) state_next = LENGTH;
      LENGTH:    state_next = DECIDE;
      DECIDE:    state_next = (partial | weak_epoch) ? REPORT : SHIFT_I;
      SHIFT_I:   state_next = SHIFT_Q;
      SHIFT_Q:   state_next = SQUARE_I;
      SQUARE_I:  state_next = SQUARE_SUM;
      SQUARE_SUM: state_next = DIVIDE;
      DIVIDE:    if (div_count == 5'd17) state_next = WAIT_TAPS;
      WAIT_TAPS: if (word_valid) state_next = STREAM;
      STREAM:    if (slot == 6'(LAST_SLOT) && !phase) state_next = REPORT;
      REPORT:    state_next = IDLE;
      default:   state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      div_count <= '0;
      slot <= '0;
      phase <= 1'b0;
    end else begin
      state <= state_next;

      if (state == DIVIDE)
        div_count <= div_count + 5'd1;
      else
        div_count <= '0;

      if (stream_now) begin
        phase <= ~phase;
        if (phase)
          slot <= slot + 6'd1;
      end else begin
        phase <= 1'b0;
        slot <= '0;
      end
    end
  end

  // a new epoch is taken only once the last event is gone, so the event reads the working registers
  assign busy = (state != IDLE) | evt_valid;
  assign go = (state == WAIT_TAPS);
  assign skip = (state == REPORT);
  assign hist_next_stream = (state_next == STREAM);

  // prompt capture
  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      prompt_i <= word_sum[21:0];
      prompt_q <= word_sum[53:32];
      chan <= start_chan;
      epoch <= start_epoch;
      partial <= start_partial;
      empty <= start_empty;
      newest <= start_newest;
      base <= 8'(start_chan) * 8'(3 * WORDS);
    end
  end

  // weak test and normalization length
  // the larger magnitude has the bit length of the two ored, and is below the floor when both are
  assign abs_i = prompt_i[21] ? 22'(-prompt_i) : prompt_i;
  assign abs_q = prompt_q[21] ? 22'(-prompt_q) : prompt_q;
  assign abs_either = abs_i | abs_q;

  always_comb begin
    length_next = '0;
    for (int b = 0; b < 22; b++)
      if (abs_either[b])
        length_next = 6'(b + 1);
  end

  always_ff @(posedge gclk) begin
    if (state == LENGTH) begin
      length <= length_next;
      weak_epoch <= ((24'(abs_i) < floor_level) & (24'(abs_q) < floor_level)) | (length_next == 6'd0);
    end
  end

  // shifter input chosen a cycle ahead, which keeps the heavily loaded phase off the shifter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shift_source <= 2'd0;
    else if (state_next == SHIFT_I)
      shift_source <= 2'd2;
    else if (state_next == SHIFT_Q)
      shift_source <= 2'd3;
    else
      shift_source <= {1'b0, stream_now & ~phase};
  end

  // shared shifter, value times 2^(11 - length), saturated to 14 bits
  always_comb begin
    logic signed [32:0] wide;
    logic signed [32:0] moved;
    case (shift_source)
      2'd0:    shift_in = word_sum[21:0];
      2'd1:    shift_in = word_sum[53:32];
      2'd2:    shift_in = prompt_i;
      default: shift_in = prompt_q;
    endcase
    wide = {shift_in, 11'd0};
    moved = wide >>> length;
    if (moved > 33'sd8191)
      shift_out = 14'sd8191;
    else if (moved < -33'sd8192)
      shift_out = -14'sd8192;
    else
      shift_out = moved[13:0];
  end

  // shared multipliers, with registered operands and a register after each
  // The prompt operand and r are registered as their Booth digits, which takes the
  // recoding out of the multiplier paths.
  assign prompt_source = (state == SHIFT_I || state == SHIFT_Q) ? shift_out[11:0] : phase ? pq : pi;

  lane_booth #(.WIDTH(12)) u_prompt_digits (
    .b      (prompt_source),
    .one    (prompt_one_next),
    .two    (prompt_two_next),
    .negate (prompt_negate_next)
  );

  lane_multiplier #(.A_WIDTH(14), .B_WIDTH(12)) u_project (
    .a       (operand_tap),
    .one     (prompt_one),
    .two     (prompt_two),
    .negate  (prompt_negate),
    .product (product_next)
  );

  // reciprocal of m, one quotient bit a cycle, without restoring
  assign trial = remainder[23] ? ({remainder, 1'b0} + {1'b0, n[23:0]}) : ({remainder, 1'b0} - {1'b0, n[23:0]});

  // the squares of the prompt go through the tap path, pi squared in SHIFT_Q and pq squared after it
  always_ff @(posedge gclk) begin
    if (state == SHIFT_I)
      pi <= shift_out[11:0];
    if (state == SHIFT_Q)
      pq <= shift_out[11:0];

    if (state == SHIFT_I || state == SHIFT_Q || stream_now) begin
      operand_tap <= shift_out;
      prompt_one <= prompt_one_next;
      prompt_two <= prompt_two_next;
      prompt_negate <= prompt_negate_next;
    end

    product <= product_next;
    if (state == SQUARE_I || (stream_now && !phase))
      n_part <= product;
    if (state == SQUARE_SUM || (stream_now && phase))
      n <= 27'(n_part) + 27'(product);

    // m stays in n while dividing; it can reach 2^23 when both prompt parts are -2048
    // a negative remainder stands for the restoring one less m, so the quotient bits are the same
    if (state == SQUARE_SUM)
      remainder <= 24'sh080000;
    if (state == DIVIDE) begin
      remainder <= trial[23:0];
      r <= {r[16:0], ~trial[24]};
    end
  end

  // per-tap stages, two cycles a tap: shift, project, scale in two halves, saturate, smooth
  assign tap_scaled = slot - 6'd3;
  assign lane = slot[1:0];

  always_comb begin
    if (tap_scaled == 6'(PROMPT))
      shape_next = 16'sd16384;
    else if (scaled > 23'sd32767)
      shape_next = 16'sd32767;
    else if (scaled < -23'sd32768)
      shape_next = -16'sd32768;
    else
      shape_next = scaled[15:0];
  end

  assign old_smooth = hist_rdata[16 * lane +: 16];
  assign difference = 17'(shape) - 17'(old_smooth);
  assign smooth_next = old_smooth + 16'(difference >>> 3);

  // n times r in two halves of r, the low half first and kept shifted right by 9 bits
  assign r_source = (stream_now && !phase) ? r[17:9] : r[8:0];

  lane_booth #(.WIDTH(10)) u_r_digits (
    .b      ({1'b0, r_source}),
    .one    (r_one_next),
    .two    (r_two_next),
    .negate (r_negate_next)
  );

  lane_multiplier #(.A_WIDTH(27), .B_WIDTH(10)) u_scale (
    .a       (n),
    .one     (r_one),
    .two     (r_two),
    .negate  (r_negate),
    .product (scaled_product_next)
  );

  assign scaled_sum = scaled_product + 37'(low_product);

  always_ff @(posedge gclk) begin
    r_one <= r_one_next;
    r_two <= r_two_next;
    r_negate <= r_negate_next;
    scaled_product <= scaled_product_next;
    if (stream_now) begin
      if (!phase) begin
        scaled <= 23'(scaled_sum >>> 14);
      end else begin
        low_product <= 28'(scaled_product >>> 9);
        shape <= shape_next;
        // constant field positions: the variable part-select reads back as a
        // negative-index select, which Verilator simulates wrongly
        for (int k = 0; k < 4; k++) begin
          if (lane == 2'(k)) begin
            word_new[16 * k +: 16] <= shape;
            word_smooth[16 * k +: 16] <= smooth_next;
          end
        end
      end
    end
  end

  // history port, smoothed word read ahead of each group of four taps
  assign group = slot[5:2];
  assign read_now = (state == STREAM) && !empty && !phase && slot[1:0] == 2'd3 && group < 4'(WORDS);
  assign write_new_now = (state == STREAM) && !phase && slot[1:0] == 2'd0 && group >= 4'd2 && group <= 4'(WORDS + 1);
  assign write_second_now = (state == STREAM) && phase && slot[1:0] == 2'd0 && group >= 4'd2 && group <= 4'(WORDS + 1);
  assign write_fill_now = (state == STREAM) && empty && !phase && slot[1:0] == 2'd1 && group >= 4'd2 && group <= 4'(WORDS + 1);

  assign slot_offset = (empty || newest) ? 8'd0 : 8'(WORDS);

  always_comb begin
    hist_request = read_now | write_new_now | write_second_now | write_fill_now;
    hist_write = ~read_now;
    if (read_now)
      hist_address = base + 8'(2 * WORDS) + 8'(group);
    else if (write_new_now)
      hist_address = base + slot_offset + 8'(group) - 8'd2;
    else if (write_second_now)
      hist_address = base + (empty ? 8'(WORDS) : 8'(2 * WORDS)) + 8'(group) - 8'd2;
    else
      hist_address = base + 8'(2 * WORDS) + 8'(group) - 8'd2;
  end

  always_ff @(posedge gclk) begin
    if (write_new_now)
      hist_wdata <= word_new;
    else if (write_second_now && !empty)
      hist_wdata <= word_smooth;
  end

  // shape-ready event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      if (state == REPORT)
        evt_valid <= 1'b1;
      else if (evt_ready)
        evt_valid <= 1'b0;
      update_valid <= (state == REPORT) && !partial && !weak_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPORT) begin
      evt_flags <= {~partial & ~weak_epoch, weak_epoch, partial};
      update_newest <= empty ? 1'b0 : ~newest;
    end
  end

  assign evt_chan = chan;
  assign evt_epoch = epoch;
  assign evt_pi = 32'(prompt_i);
  assign evt_pq = 32'(prompt_q);
  assign update_chan = chan;

endmodule
