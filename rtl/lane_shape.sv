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
  input  logic        abort,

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
    ABSOLUTE,
    MAXIMUM,
    LENGTH,
    DECIDE,
    SHIFT_I,
    SHIFT_Q,
    SQUARE_I,
    SQUARE_Q,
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

  logic signed [31:0] prompt_i;
  logic signed [31:0] prompt_q;
  logic [31:0] abs_i;
  logic [31:0] abs_q;
  logic [31:0] magnitude;
  logic [5:0]  length;
  logic [5:0]  length_next;

  logic signed [11:0] pi;
  logic signed [11:0] pq;
  logic signed [13:0] ti;
  logic signed [13:0] tq;
  logic signed [25:0] n_part;
  logic signed [26:0] n;
  logic [23:0] remainder;
  logic [24:0] trial;
  logic [17:0] r;
  logic [4:0]  div_count;

  logic signed [25:0] product;
  logic signed [32:0] part_low;
  logic signed [31:0] part_high;
  logic signed [36:0] prod_lo;
  logic signed [36:0] prod_hi;
  logic signed [15:0] shape;
  logic [63:0] word_new;
  logic [63:0] word_smooth;

  logic [5:0]  slot;
  logic        phase;
  logic        stream_now;
  logic [3:0]  group;
  logic [1:0]  lane;
  logic [5:0]  tap_scaled;

  logic signed [31:0] shift_in;
  logic signed [13:0] shift_out;
  logic        select_i;
  logic signed [13:0] mult_a;
  logic signed [11:0] mult_b;
  logic [8:0]  r_part;
  logic signed [36:0] part_sum;

  logic signed [45:0] full;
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
      IDLE:      if (word_valid & word_prompt) state_next = ABSOLUTE;
      ABSOLUTE:  state_next = MAXIMUM;
      MAXIMUM:   state_next = LENGTH;
      LENGTH:    state_next = DECIDE;
      DECIDE:    state_next = (partial | weak_epoch) ? REPORT : SHIFT_I;
      SHIFT_I:   state_next = SHIFT_Q;
      SHIFT_Q:   state_next = SQUARE_I;
      SQUARE_I:  state_next = SQUARE_Q;
      SQUARE_Q:  state_next = SQUARE_SUM;
      SQUARE_SUM: state_next = DIVIDE;
      DIVIDE:    if (div_count == 5'd17) state_next = WAIT_TAPS;
      WAIT_TAPS: if (word_valid) state_next = STREAM;
      STREAM:    if (slot == 6'(LAST_SLOT) && !phase) state_next = REPORT;
      REPORT:    if (!evt_valid || evt_ready) state_next = IDLE;
      default:   state_next = IDLE;
    endcase
    if (abort) state_next = IDLE;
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

  assign busy = (state != IDLE);
  assign go = (state == WAIT_TAPS);
  assign skip = (state == REPORT);
  assign hist_next_stream = (state_next == STREAM);

  // prompt capture
  always_ff @(posedge gclk) begin
    if (state == IDLE) begin
      prompt_i <= word_sum[31:0];
      prompt_q <= word_sum[63:32];
      chan <= start_chan;
      epoch <= start_epoch;
      partial <= start_partial;
      empty <= start_empty;
      newest <= start_newest;
      base <= 8'(start_chan) * 8'(3 * WORDS);
    end
  end

  // weak test and normalization length
  always_comb begin
    length_next = '0;
    for (int b = 0; b < 32; b++)
      if (magnitude[b])
        length_next = 6'(b + 1);
  end

  always_ff @(posedge gclk) begin
    if (state == ABSOLUTE) begin
      abs_i <= prompt_i[31] ? 32'(-prompt_i) : prompt_i;
      abs_q <= prompt_q[31] ? 32'(-prompt_q) : prompt_q;
    end
    if (state == MAXIMUM)
      magnitude <= (abs_i > abs_q) ? abs_i : abs_q;
    if (state == LENGTH) begin
      length <= length_next;
      weak_epoch <= (magnitude < {8'd0, floor_level}) | (magnitude == 32'd0);
    end
  end

  // shared shifter, value times 2^(11 - length), saturated to 14 bits
  always_comb begin
    logic signed [42:0] wide;
    logic signed [42:0] moved;
    if (state == SHIFT_I)
      shift_in = prompt_i;
    else if (state == SHIFT_Q)
      shift_in = prompt_q;
    else if (phase)
      shift_in = word_sum[63:32];
    else
      shift_in = word_sum[31:0];
    wide = {shift_in, 11'd0};
    moved = wide >>> length;
    if (moved > 43'sd8191)
      shift_out = 14'sd8191;
    else if (moved < -43'sd8192)
      shift_out = -14'sd8192;
    else
      shift_out = moved[13:0];
  end

  // shared multipliers, each with a register after it
  // the squares of the prompt use the tap path, with ti and tq loaded from pi and pq
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      select_i <= 1'b0;
    else if (stream_now)
      select_i <= ~phase;
    else
      select_i <= (state_next == SQUARE_I);
  end

  assign mult_a = select_i ? ti : tq;
  assign mult_b = select_i ? pi : pq;

  assign r_part = phase ? r[17:9] : r[8:0];
  assign part_sum = 37'(part_low) + (37'(part_high) <<< 5);

  // reciprocal of m, one quotient bit a cycle
  assign trial = {remainder, 1'b0} - {1'b0, n[23:0]};

  always_ff @(posedge gclk) begin
    if (state == SHIFT_I) begin
      pi <= shift_out[11:0];
      ti <= shift_out;
    end else if (stream_now && !phase) begin
      ti <= shift_out;
    end
    if (state == SHIFT_Q) begin
      pq <= shift_out[11:0];
      tq <= shift_out;
    end else if (stream_now && phase) begin
      tq <= shift_out;
    end

    product <= mult_a * mult_b;
    if (state == SQUARE_Q || (stream_now && !phase))
      n_part <= product;
    if (state == SQUARE_SUM || (stream_now && phase))
      n <= 27'(n_part) + 27'(product);

    // m stays in n while dividing; it can reach 2^23 when both prompt parts are -2048
    if (state == SQUARE_SUM)
      remainder <= 24'h080000;
    if (state == DIVIDE) begin
      if (trial[24]) begin
        remainder <= {remainder[22:0], 1'b0};
        r <= {r[16:0], 1'b0};
      end else begin
        remainder <= trial[23:0];
        r <= {r[16:0], 1'b1};
      end
    end
  end

  // per-tap stages, two cycles a tap: shift, project, scale in two halves, saturate, smooth
  assign tap_scaled = slot - 6'd3;
  assign lane = slot[1:0];
  assign full = (46'(prod_hi) <<< 9) + 46'(prod_lo);
  assign scaled = 23'(full >>> 23);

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

  always_ff @(posedge gclk) begin
    part_low <= n * $signed({1'b0, r_part[4:0]});
    part_high <= n * $signed({1'b0, r_part[8:5]});
    if (stream_now) begin
      if (!phase) begin
        prod_hi <= part_sum;
      end else begin
        prod_lo <= part_sum;
        shape <= shape_next;
        word_new[16 * lane +: 16] <= shape;
        word_smooth[16 * lane +: 16] <= empty ? shape : smooth_next;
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
      if (state == REPORT && state_next == IDLE)
        evt_valid <= 1'b1;
      else if (evt_ready)
        evt_valid <= 1'b0;
      update_valid <= (state == REPORT) && (state_next == IDLE) && !partial && !weak_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPORT && state_next == IDLE) begin
      evt_chan <= chan;
      evt_epoch <= epoch;
      evt_flags <= {~partial & ~weak_epoch, weak_epoch, partial};
      evt_pi <= prompt_i;
      evt_pq <= prompt_q;
      update_chan <= chan;
      update_newest <= empty ? 1'b0 : ~newest;
    end
  end

endmodule
