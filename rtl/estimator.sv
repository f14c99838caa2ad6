module estimator (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req_valid,
  input  logic [4:0]  req_chan,
  input  logic [15:0] req_epoch,
  output logic        hist_rd_valid,
  output logic [1:0]  hist_rd_lane,
  output logic [7:0]  hist_rd_addr,
  input  logic        hist_rd_ready,
  input  logic        hist_rd_data_valid,
  input  logic [63:0] hist_rd_data,
  input  logic        ref_wr_valid,
  input  logic [7:0]  ref_wr_addr,
  input  logic [15:0] ref_wr_data,
  output logic        ref_wr_ready,
  output logic        ref_enable,
  output logic        ref_write,
  output logic [7:0]  ref_addr,
  output logic [15:0] ref_wdata,
  input  logic [15:0] ref_rdata,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [4:0]  res_chan,
  output logic [15:0] res_epoch,
  output logic [7:0]  res_result,
  output logic [15:0] res_tau,
  output logic [15:0] res_amp_los,
  output logic [15:0] res_delay,
  output logic [15:0] res_amp_refl,
  input  logic        epoch_tick,
  output logic [15:0] fit_cycles_max,
  output logic [23:0] busy_cycles
);

  localparam int TAPS = anticosti_pkg::TAPS;
  localparam int WORDS = TAPS / 4;

  // fixed-point constants: tau and d in 2^-16 chip, a and b in 2^-14, ring values in 2^-24
  localparam logic signed [19:0] TAU_START = 20'sd0;
  localparam logic signed [16:0] A_START = 17'sd16384;
  localparam logic signed [19:0] D_START = 20'sd32768;
  localparam logic signed [16:0] B_START = 17'sd4096;
  localparam logic signed [16:0] AMP_LIMIT = 17'sd65535;
  localparam logic signed [16:0] B_FLOOR = 17'sd512;
  localparam logic signed [19:0] D_LOW = 20'sd4096;
  localparam logic signed [19:0] D_HIGH = 20'sd98304;
  localparam logic signed [31:0] STEP_LIMIT = 32'sd4096;
  localparam logic signed [31:0] PIVOT_FLOOR = 32'sd1024;
  localparam logic signed [13:0] INDEX_START = 14'sd128 - 14'(4 * TAPS);

  // solve schedule, in cycles from the first solve cycle
  localparam logic [6:0] SOLVE_LAST_FOUR = 7'd83;
  localparam logic [6:0] SOLVE_LAST_TWO = 7'd55;
  localparam logic [6:0] SOLVE_DONE_FOUR = 7'd77;
  localparam logic [6:0] SOLVE_DONE_TWO = 7'd49;

  // mac a operations
  localparam logic [2:0] A_NONE = 3'd0;
  localparam logic [2:0] A_FIRST = 3'd1;
  localparam logic [2:0] A_ADD = 3'd2;
  localparam logic [2:0] A_MODEL = 3'd3;
  localparam logic [2:0] A_RESIDUAL = 3'd4;
  localparam logic [2:0] A_WRITE = 3'd5;
  localparam logic [2:0] A_SUB = 3'd6;

  // mac b operations
  localparam logic [1:0] B_NONE = 2'd0;
  localparam logic [1:0] B_FIRST = 2'd1;
  localparam logic [1:0] B_ADD = 2'd2;
  localparam logic [1:0] B_SLOPE = 2'd3;

  // solve issue kinds
  localparam logic [1:0] K_NONE = 2'd0;
  localparam logic [1:0] K_PIVOT = 2'd1;
  localparam logic [1:0] K_BELOW = 2'd2;
  localparam logic [1:0] K_ABOVE = 2'd3;

  typedef enum logic [3:0] {
    S_IDLE,
    S_READ,
    S_START,
    S_TAP,
    S_SOLVE,
    S_STEP,
    S_SUM,
    S_LIMIT,
    S_UPDATE,
    S_FINISH
  } state_t;

  state_t state;

  logic gclk;
  logic gate_enable;
  logic working;

  logic        any_pending;
  logic [4:0]  pick_chan;
  logic [15:0] pick_epoch;
  logic        take;

  logic [4:0]  fit_chan;
  logic [15:0] fit_epoch;
  logic [1:0]  fit_lane;
  logic [2:0]  fit_local;
  logic [7:0]  hist_base;
  logic [3:0]  words_taken;
  logic [3:0]  words_received;

  logic [4:0]  slot;
  logic [3:0]  cycle;
  logic [2:0]  iteration;
  logic        four;
  logic [1:0]  status;
  logic        pivot_failed;

  logic signed [19:0] tau;
  logic signed [16:0] amp_los;
  logic signed [19:0] delay;
  logic signed [16:0] amp_refl;

  // shape store
  logic               shape_clock;
  logic               shape_load;
  logic               shape_turn;
  logic               shape_use;
  logic [1:0]         shape_phase;
  logic signed [15:0] shape [TAPS];
  logic signed [15:0] shape_value;

  // table reads and interpolation
  logic signed [20:0] offset_los;
  logic signed [21:0] offset_refl;
  logic signed [13:0] index_los;
  logic signed [13:0] index_refl;
  logic [9:0]         fraction_los;
  logic [9:0]         fraction_refl;
  logic signed [13:0] index_read;
  logic               read_issue;
  logic               read_in_range;
  logic [2:0]         read_valid;
  logic signed [15:0] read_data;
  logic signed [15:0] table_value;
  logic signed [15:0] table_lower;
  logic signed [16:0] table_difference;
  logic signed [15:0] table_slope;
  logic signed [15:0] interpolation_base;
  logic signed [16:0] interpolation_difference;
  logic [9:0]         interpolation_fraction;
  logic signed [26:0] interpolation_product;
  logic signed [16:0] interpolation_step;
  logic signed [15:0] interpolated;
  logic signed [15:0] value_los;
  logic signed [15:0] slope_los;
  logic signed [15:0] value_refl;
  logic signed [15:0] slope_refl;

  // jacobian and residual of one tap, 2^-14
  logic signed [16:0] grad_tau;
  logic signed [16:0] grad_los;
  logic signed [16:0] grad_delay;
  logic signed [16:0] grad_refl;
  logic signed [16:0] residual;
  logic signed [32:0] model_partial;
  logic signed [32:0] slope_partial;
  logic signed [33:0] residual_sum;
  logic signed [32:0] slope_sum;

  // tap schedule
  logic       tap_model;
  logic       tap_early;
  logic       tap_late;
  logic [2:0] tap_product;
  logic       tap_first;

  // accumulator ring
  logic               ring_move;
  logic               ring_solve;
  logic signed [31:0] ring [14];
  logic signed [33:0] head_a;
  logic signed [33:0] head_b;

  // operand registers of the tap schedule, zero when idle
  logic signed [16:0] a_tap_a;
  logic signed [16:0] a_tap_b;
  logic signed [7:0]  a_tap_shift;
  logic               a_tap_sixteenth;
  logic [2:0]         a_tap_operation;
  logic signed [16:0] b_tap_a;
  logic signed [16:0] b_tap_b;
  logic [1:0]         b_tap_operation;

  // accumulate controls, decoded a stage ahead
  logic a_take_ring;
  logic a_take_pivot_row;
  logic a_take_shape;
  logic a_take_model;
  logic a_subtract;
  logic a_to_ring;
  logic b_take_ring;
  logic b_take_round;
  logic b_take_slope;
  logic b_subtract;
  logic b_to_ring;

  // mac a
  logic signed [16:0] a_operand_a;
  logic signed [16:0] a_operand_b;
  logic signed [7:0]  a_shift;
  logic [2:0]         a_operation;
  logic [2:0]         a_target;
  logic signed [31:0] a_raw_product;
  logic signed [31:0] a_shifted_product;
  logic signed [31:0] a_scaled;
  logic signed [7:0]  a_shift_stage;
  logic               a_sixteenth_stage;
  logic [2:0]         a_operation_stage [2];
  logic [2:0]         a_target_stage;
  logic signed [31:0] a_product;
  logic signed [33:0] a_augend;
  logic signed [33:0] a_addend;
  logic signed [33:0] a_sum;

  // mac b
  logic signed [16:0] b_operand_a;
  logic signed [16:0] b_operand_b;
  logic [1:0]         b_operation;
  logic signed [31:0] b_raw_product;
  logic signed [31:0] b_shifted_product;
  logic [1:0]         b_operation_stage [2];
  logic signed [31:0] b_product;
  logic signed [32:0] b_augend;
  logic signed [32:0] b_addend;
  logic signed [32:0] b_sum;

  // solve
  logic [6:0]         solve_count;
  logic               solve_four;
  logic [3:0]         solve_slot;
  logic [2:0]         solve_pass;
  logic [1:0]         slot_row;
  logic [2:0]         slot_column;
  logic signed [3:0]  pivot;
  logic               slot_live;
  logic               normalize_load;
  logic [1:0]         issue_kind;
  logic [1:0]         next_kind;
  logic [2:0]         issue_column;
  logic signed [31:0] held_value;
  logic signed [15:0] held_normalized_mantissa;
  logic signed [5:0]  held_normalized_exponent;
  logic signed [15:0] normalize_mantissa;
  logic signed [5:0]  normalize_exponent;
  logic signed [31:0] divisor_value;
  logic signed [15:0] divisor_mantissa;
  logic signed [5:0]  divisor_exponent;
  logic signed [15:0] divisor_normalized_mantissa;
  logic signed [5:0]  divisor_normalized_exponent;
  logic signed [15:0] held_mantissa;
  logic signed [5:0]  held_exponent;
  logic signed [15:0] raw_mantissa [1:3];
  logic signed [5:0]  raw_exponent [1:3];
  logic signed [15:0] step_mantissa [1:4];
  logic signed [6:0]  step_exponent [1:4];
  logic signed [15:0] solve_a_mantissa;
  logic signed [5:0]  solve_a_exponent;
  logic signed [15:0] solve_b_mantissa;
  logic signed [6:0]  solve_b_exponent;
  logic               use_held;
  logic [3:1]         use_raw;
  logic               use_recip;
  logic [4:1]         use_step;
  logic               next_held;
  logic               next_recip;
  logic               narrow_high;
  logic signed [16:0] narrow_rounded;
  logic signed [15:0] narrow_mantissa;
  logic signed [6:0]  narrow_exponent;
  logic               capture;
  logic               pivot_test;
  logic               diagonal_load;
  logic               diagonal_compare;
  logic signed [31:0] largest_diagonal;
  logic               recip_done;
  logic [15:0]        recip_quotient;
  logic signed [6:0]  recip_pending_exponent;
  logic signed [15:0] recip_mantissa;
  logic signed [6:0]  recip_exponent;

  // update
  logic signed [25:0] tau_next;
  logic signed [23:0] amp_los_next;
  logic signed [25:0] delay_next;
  logic signed [23:0] amp_refl_next;
  logic signed [19:0] tau_sat;
  logic signed [16:0] amp_los_sat;
  logic signed [19:0] delay_sat;
  logic signed [16:0] amp_refl_sat;
  logic               converged;
  logic               reflection_lost;
  logic signed [24:0] step_tau;
  logic signed [22:0] step_los;
  logic signed [24:0] step_delay;
  logic signed [22:0] step_refl;
  logic signed [19:0] tau_held;
  logic signed [16:0] amp_los_held;
  logic signed [19:0] delay_held;
  logic signed [16:0] amp_refl_held;

  // statistics
  logic [15:0] fit_count;
  logic [23:0] busy_count;

  assign working = (state != S_IDLE) && (state != S_FINISH);
  assign gate_enable = any_pending || working;

  clock_gate u_gate (
    .clk     (core_clk),
    .enable  (gate_enable),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  assign take = (state == S_IDLE) && any_pending;

  est_requests u_requests (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_chan    (req_chan),
    .req_epoch   (req_epoch),
    .take        (take),
    .any_pending (any_pending),
    .pick_chan   (pick_chan),
    .pick_epoch  (pick_epoch)
  );

  // lane and smoothed-shape word of the picked channel
  always_comb begin
    if (pick_chan >= 5'd18) begin
      fit_lane = 2'd3;
    end else if (pick_chan >= 5'd12) begin
      fit_lane = 2'd2;
    end else if (pick_chan >= 5'd6) begin
      fit_lane = 2'd1;
    end else begin
      fit_lane = 2'd0;
    end
    fit_local = 3'(pick_chan - 5'd6 * 5'(fit_lane));
    hist_base = 8'(3 * WORDS) * 8'(fit_local) + 8'(2 * WORDS);
  end

  // control
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      fit_chan       <= 5'd0;
      fit_epoch      <= 16'd0;
      hist_rd_valid  <= 1'b0;
      hist_rd_lane   <= 2'd0;
      hist_rd_addr   <= 8'd0;
      words_taken    <= 4'd0;
      words_received <= 4'd0;
      slot           <= 5'd0;
      cycle          <= 4'd0;
      iteration      <= 3'd0;
      four           <= 1'b1;
      status         <= 2'd0;
    end else begin
      case (state)
        S_IDLE: begin
          if (take) begin
            state          <= S_READ;
            fit_chan       <= pick_chan;
            fit_epoch      <= pick_epoch;
            hist_rd_valid  <= 1'b1;
            hist_rd_lane   <= fit_lane;
            hist_rd_addr   <= hist_base;
            words_taken    <= 4'd0;
            words_received <= 4'd0;
            iteration      <= 3'd0;
            four           <= 1'b1;
            status         <= 2'd0;
          end
        end

        S_READ: begin
          if (hist_rd_valid && hist_rd_ready) begin
            words_taken  <= words_taken + 4'd1;
            hist_rd_addr <= hist_rd_addr + 8'd1;
            if (words_taken == 4'(WORDS - 1)) begin
              hist_rd_valid <= 1'b0;
            end
          end
          if (hist_rd_data_valid) begin
            words_received <= words_received + 4'd1;
            if (words_received == 4'(WORDS - 1)) begin
              state <= S_START;
            end
          end
        end

        S_START: begin
          state     <= S_TAP;
          iteration <= iteration + 3'd1;
          slot      <= 5'd0;
          cycle     <= 4'd0;
        end

        S_TAP: begin
          if (cycle == 4'd8) begin
            cycle <= 4'd0;
            slot  <= slot + 5'd1;
          end else begin
            cycle <= cycle + 4'd1;
          end
          if ((slot == 5'(TAPS + 1)) && (cycle == 4'd7)) begin
            state <= S_SOLVE;
          end
        end

        S_SOLVE: begin
          if (solve_count == (four ? SOLVE_DONE_FOUR : SOLVE_DONE_TWO)) begin
            state <= S_STEP;
          end
        end

        S_STEP: begin
          state <= S_SUM;
        end

        S_SUM: begin
          state <= S_LIMIT;
        end

        S_LIMIT: begin
          state <= S_UPDATE;
        end

        S_UPDATE: begin
          state <= S_START;
          if (pivot_failed) begin
            if (four) begin
              four   <= 1'b0;
              status <= 2'd1;
              if (iteration == 3'd4) begin
                state <= S_FINISH;
              end
            end else begin
              status <= 2'd2;
              state  <= S_FINISH;
            end
          end else if (four && reflection_lost) begin
            four   <= 1'b0;
            status <= 2'd1;
            if (iteration == 3'd4) begin
              state <= S_FINISH;
            end
          end else if (!four && (amp_los_held <= 17'sd0)) begin
            status <= 2'd2;
            state  <= S_FINISH;
          end else if (converged || (iteration == 3'd4)) begin
            state <= S_FINISH;
          end
        end

        S_FINISH: begin
          if (res_ready) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // parameters
  always_ff @(posedge gclk) begin
    if (take) begin
      tau      <= TAU_START;
      amp_los  <= A_START;
      delay    <= D_START;
      amp_refl <= B_START;
    end else if (state == S_UPDATE) begin
      if (!pivot_failed) begin
        tau     <= tau_held;
        amp_los <= amp_los_held;
      end
      if (pivot_failed || reflection_lost || !four) begin
        delay    <= 20'sd0;
        amp_refl <= 17'sd0;
      end else begin
        delay    <= delay_held;
        amp_refl <= amp_refl_held;
      end
    end
  end

  // smoothed shape, loaded four taps a word and turned four taps after every fourth tap
  assign shape_load  = (state == S_READ) && hist_rd_data_valid;
  assign shape_use   = (state == S_TAP) && (a_operation_stage[1] == A_MODEL);
  assign shape_turn  = shape_use && (shape_phase == 2'd3);

  clock_gate u_shape_gate (
    .clk     (core_clk),
    .enable  (shape_load || shape_turn),
    .test_en (test_mode),
    .gclk    (shape_clock)
  );

  always_ff @(posedge shape_clock) begin
    for (int k = 0; k < TAPS - 4; k++) begin
      shape[k] <= shape[k + 4];
    end
    for (int i = 0; i < 4; i++) begin
      shape[TAPS - 4 + i] <= shape_load ? hist_rd_data[16 * i +: 16] : shape[i];
    end
  end

  always_ff @(posedge gclk) begin
    if (state == S_START) begin
      shape_phase <= 2'd0;
    end else if (shape_use) begin
      shape_phase <= shape_phase + 2'd1;
    end
  end

  // tap in use, taken a cycle ahead of its model sum
  always_ff @(posedge gclk) begin
    if (a_operation_stage[0] == A_MODEL) begin
      shape_value <= shape[5'(shape_phase)];
    end
  end

  // entry below each path's argument and the fraction past it, the same for every tap
  assign offset_los  = -21'(tau);
  assign offset_refl = -22'(tau) - 22'(delay);

  always_ff @(posedge gclk) begin
    if (state == S_START) begin
      index_los     <= INDEX_START + 14'(offset_los >>> 10);
      index_refl    <= INDEX_START + 14'(offset_refl >>> 10);
      fraction_los  <= offset_los[9:0];
      fraction_refl <= offset_refl[9:0];
    end else if ((state == S_TAP) && (cycle == 4'd8)) begin
      index_los  <= index_los + 14'sd8;
      index_refl <= index_refl + 14'sd8;
    end
  end

  // reads at slot cycles 0 to 3: los entry and the next, then reflection entry and the next
  assign read_issue = (state == S_TAP) && (slot < 5'(TAPS)) && (cycle < 4'd4);

  always_comb begin
    case (cycle)
      4'd0: index_read = index_los;
      4'd1: index_read = index_los + 14'sd1;
      4'd2: index_read = index_refl;
      default: index_read = index_refl + 14'sd1;
    endcase
    read_in_range = (index_read[13:8] == 6'd0);
  end

  assign ref_wr_ready = !read_issue;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_enable <= 1'b0;
      ref_write  <= 1'b0;
      ref_addr   <= 8'd0;
      ref_wdata  <= 16'd0;
      read_valid <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], read_issue && read_in_range};
      if (read_issue) begin
        ref_enable <= read_in_range;
        ref_write  <= 1'b0;
        ref_addr   <= index_read[7:0];
      end else if (ref_wr_valid) begin
        ref_enable <= 1'b1;
        ref_write  <= 1'b1;
        ref_addr   <= ref_wr_addr;
        ref_wdata  <= ref_wr_data;
      end else begin
        ref_enable <= 1'b0;
        ref_write  <= 1'b0;
      end
    end
  end

  // the macro output goes straight into a flop because its access time leaves no room for logic
  always_ff @(posedge gclk) begin
    read_data <= ref_rdata;
  end

  assign table_value      = read_valid[2] ? read_data : 16'sd0;
  assign table_difference = 17'(table_value) - 17'(table_lower);
  assign table_slope      = (table_difference > 17'sd16383) ? 16'sd32767 : (table_difference < -17'sd16384) ? -16'sd32768 : {table_difference[14:0], 1'b0};

  // value = lower + fraction x difference, rounded, so that the model is continuous in its argument
  assign interpolated = 16'(17'(interpolation_base) + interpolation_step);

  always_ff @(posedge gclk) begin
    interpolation_product <= $signed({1'b0, interpolation_fraction}) * interpolation_difference;
  end

  assign interpolation_step = 17'((interpolation_product + 27'sd512) >>> 10);

  // entries of one tap, used by its model products in the next slot
  always_ff @(posedge gclk) begin
    if (state == S_TAP) begin
      case (cycle)
        4'd3: begin
          table_lower <= table_value;
        end
        4'd4: begin
          slope_los                <= table_slope;
          interpolation_base       <= table_lower;
          interpolation_difference <= table_difference;
          interpolation_fraction   <= fraction_los;
        end
        4'd5: begin
          table_lower <= table_value;
        end
        4'd6: begin
          value_los                <= interpolated;
          slope_refl               <= table_slope;
          interpolation_base       <= table_lower;
          interpolation_difference <= table_difference;
          interpolation_fraction   <= fraction_refl;
        end
        4'd8: begin
          value_refl <= interpolated;
        end
        default: begin
        end
      endcase
    end
  end

  // tap schedule, operands registered at the slot cycle given: model products at cycles 0 and 1,
  // normal equations at cycles 5 to 8 and 2 to 4 of the next slot
  always_comb begin
    tap_model   = (state == S_TAP) && (slot != 5'd0) && (slot <= 5'(TAPS)) && (cycle < 4'd2);
    tap_early   = (state == S_TAP) && (slot != 5'd0) && (slot <= 5'(TAPS)) && (cycle >= 4'd5);
    tap_late    = (state == S_TAP) && (slot >= 5'd2) && (cycle >= 4'd2) && (cycle < 4'd5);
    tap_product = tap_early ? 3'(cycle - 4'd5) : 3'(cycle + 4'd2);
    tap_first   = tap_early ? (slot == 5'd1) : (slot == 5'd2);
  end

  // residual and jacobian, ready as the last normal-equation product of the previous tap issues
  function automatic logic signed [16:0] saturate17(input logic signed [33:0] value);
    if (value[33:16] != {18{value[33]}}) begin
      return {value[33], {16{!value[33]}}};
    end else begin
      return value[16:0];
    end
  endfunction

  always_ff @(posedge gclk) begin
    if ((state == S_TAP) && (b_operation_stage[1] == B_SLOPE) && (cycle == 4'd3)) begin
      slope_partial <= b_sum;
    end
    if ((state == S_TAP) && (a_operation_stage[1] == A_MODEL)) begin
      model_partial <= a_sum[32:0];
    end
    if ((state == S_TAP) && (a_operation_stage[1] == A_RESIDUAL)) begin
      residual_sum <= a_sum;
      slope_sum    <= b_sum;
      grad_delay   <= saturate17(34'(slope_partial) >>> 9);
      grad_los   <= 17'(value_los);
      grad_refl  <= 17'(value_refl);
    end
  end

  // the last two sums are registered whole and saturated on the way into the operands
  assign residual = saturate17(residual_sum >>> 14);
  assign grad_tau = saturate17(34'(slope_sum) >>> 9);

  // mac a: model and normal equations while accumulating, every solve product
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_tap_operation <= A_NONE;
      b_tap_operation <= B_NONE;
    end else begin
      a_tap_operation <= A_NONE;
      b_tap_operation <= B_NONE;
      if (tap_model) begin
        a_tap_operation <= (cycle == 4'd0) ? A_MODEL : A_RESIDUAL;
        b_tap_operation <= B_SLOPE;
      end else if (tap_early || tap_late) begin
        a_tap_operation <= tap_first ? A_FIRST : A_ADD;
        b_tap_operation <= tap_first ? B_FIRST : B_ADD;
      end
    end
  end

  always_ff @(posedge gclk) begin
    a_tap_a         <= 17'sd0;
    a_tap_b         <= 17'sd0;
    a_tap_shift     <= 8'sd0;
    a_tap_sixteenth <= 1'b0;
    if (tap_model) begin
      a_tap_a <= (cycle == 4'd0) ? amp_los : amp_refl;
      a_tap_b <= (cycle == 4'd0) ? 17'(value_los) : 17'(value_refl);
    end else if (tap_early || tap_late) begin
      a_tap_shift     <= -8'sd4;
      a_tap_sixteenth <= 1'b1;
      case (tap_product)
        3'd0: begin a_tap_a <= grad_delay; a_tap_b <= residual; end
        3'd1: begin a_tap_a <= grad_refl; a_tap_b <= grad_refl; end
        3'd2: begin a_tap_a <= grad_refl; a_tap_b <= residual; end
        3'd3: begin a_tap_a <= grad_tau; a_tap_b <= grad_tau; end
        3'd4: begin a_tap_a <= grad_tau; a_tap_b <= grad_los; end
        3'd5: begin a_tap_a <= grad_tau; a_tap_b <= grad_delay; end
        default: begin a_tap_a <= grad_tau; a_tap_b <= grad_refl; end
      endcase
    end
  end

  // the tap and solve operands are never live together, and an idle one is zero
  always_comb begin
    a_operand_a = a_tap_a | 17'(solve_a_mantissa);
    a_operand_b = a_tap_b | 17'(solve_b_mantissa);
    a_shift     = a_tap_shift;
    a_operation = a_tap_operation;
    a_target    = 3'd0;
    if (issue_kind != K_NONE) begin
      a_shift     = 8'(solve_a_exponent) + 8'(solve_b_exponent) - 8'sd24;
      a_operation = (issue_kind == K_PIVOT) ? A_WRITE : A_SUB;
      a_target    = (issue_kind == K_PIVOT) ? issue_column : 3'd0;
    end
  end

  est_multiplier u_multiplier_a (
    .clk             (gclk),
    .operand_a       (a_operand_a),
    .operand_b       (a_operand_b),
    .product         (a_raw_product),
    .product_shifted (a_shifted_product)
  );

  est_scale u_scale (
    .product         (a_raw_product),
    .product_shifted (a_shifted_product),
    .shift           (a_shift_stage),
    .sixteenth       (a_sixteenth_stage),
    .scaled          (a_scaled)
  );

  always_ff @(posedge gclk) begin
    a_shift_stage     <= a_shift;
    a_sixteenth_stage <= a_tap_sixteenth;
    a_target_stage    <= a_target;
    a_product         <= a_scaled;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_operation_stage[0] <= A_NONE;
      a_operation_stage[1] <= A_NONE;
      b_operation_stage[0] <= B_NONE;
      b_operation_stage[1] <= B_NONE;
    end else begin
      a_operation_stage[0] <= a_operation;
      a_operation_stage[1] <= a_operation_stage[0];
      b_operation_stage[0] <= b_operation;
      b_operation_stage[1] <= b_operation_stage[0];
    end
  end

  always_ff @(posedge core_clk) begin
    a_take_ring      <= (a_operation_stage[0] == A_ADD);
    a_take_pivot_row <= (a_operation_stage[0] == A_SUB);
    a_take_shape     <= (a_operation_stage[0] == A_MODEL);
    a_take_model     <= (a_operation_stage[0] == A_RESIDUAL);
    a_subtract       <= (a_operation_stage[0] == A_SUB) || (a_operation_stage[0] == A_MODEL) || (a_operation_stage[0] == A_RESIDUAL);
    a_to_ring        <= (a_operation_stage[0] == A_FIRST) || (a_operation_stage[0] == A_ADD) || (a_operation_stage[0] == A_WRITE) || (a_operation_stage[0] == A_SUB);
    b_take_ring      <= (b_operation_stage[0] == B_ADD);
    b_take_round     <= (b_operation_stage[0] == B_SLOPE) && (cycle == 4'd2);
    b_take_slope     <= (b_operation_stage[0] == B_SLOPE) && (cycle != 4'd2);
    b_subtract       <= (b_operation_stage[0] == B_SLOPE);
    b_to_ring        <= (b_operation_stage[0] == B_FIRST) || (b_operation_stage[0] == B_ADD);
  end

  // accumulate
  always_comb begin
    a_augend = 34'(ring[6]) & {34{a_take_ring}};
    a_augend = a_augend | (34'(ring[13]) & {34{a_take_pivot_row}});
    a_augend = a_augend | ({{4{shape_value[15]}}, shape_value, 14'h2000} & {34{a_take_shape}});
    a_augend = a_augend | (34'(model_partial) & {34{a_take_model}});
    a_addend = 34'(a_product) ^ {34{a_subtract}};
    a_sum    = a_augend + a_addend + 34'(a_subtract);
    if (a_to_ring) begin
      head_a = a_sum;
    end else begin
      head_a = 34'(ring_solve ? ring[13] : ring[6]);
    end
  end

  // mac b: slope products and the other half of the normal equations
  always_ff @(posedge gclk) begin
    if (tap_model) begin
      b_tap_a <= (cycle == 4'd0) ? amp_refl : amp_los;
      b_tap_b <= (cycle == 4'd0) ? 17'(slope_refl) : 17'(slope_los);
    end else begin
      case (tap_product)
        3'd0: begin b_tap_a <= grad_tau; b_tap_b <= residual; end
        3'd1: begin b_tap_a <= grad_los; b_tap_b <= grad_los; end
        3'd2: begin b_tap_a <= grad_los; b_tap_b <= grad_delay; end
        3'd3: begin b_tap_a <= grad_los; b_tap_b <= grad_refl; end
        3'd4: begin b_tap_a <= grad_los; b_tap_b <= residual; end
        3'd5: begin b_tap_a <= grad_delay; b_tap_b <= grad_delay; end
        default: begin b_tap_a <= grad_delay; b_tap_b <= grad_refl; end
      endcase
    end
  end

  assign b_operand_a = b_tap_a;
  assign b_operand_b = b_tap_b;
  assign b_operation = b_tap_operation;

  est_multiplier u_multiplier_b (
    .clk             (gclk),
    .operand_a       (b_operand_a),
    .operand_b       (b_operand_b),
    .product         (b_raw_product),
    .product_shifted (b_shifted_product)
  );

  always_ff @(posedge gclk) begin
    if (b_operation_stage[0] == B_SLOPE) begin
      b_product <= b_raw_product;
    end else begin
      b_product <= b_shifted_product;
    end
  end

  // the first slope product is b S2, so the partial alone also gives the delay gradient
  always_comb begin
    b_augend = 33'(ring[13]) & {33{b_take_ring}};
    b_augend = b_augend | (33'(slope_partial) & {33{b_take_slope}});
    b_augend = b_augend | {24'd0, b_take_round, 8'd0};
    b_addend = 33'(b_product) ^ {33{b_subtract}};
    b_sum    = b_augend + b_addend + 33'(b_subtract);
  end

  always_comb begin
    if (b_to_ring) begin
      head_b = 34'(b_sum);
    end else begin
      head_b = 34'(ring[13]);
    end
  end

  assign ring_move = ring_solve || (a_operation_stage[1] == A_FIRST) || (a_operation_stage[1] == A_ADD);

  est_ring u_ring (
    .clk       (core_clk),
    .test_mode (test_mode),
    .move      (ring_move),
    .merged    (ring_solve),
    .head_a    (head_a),
    .head_b    (head_b),
    .slot      (ring)
  );

  // gauss-jordan on the ring, upper triangle and right side in row order
  // Pivot p scales its own row by 1/D, then rows below subtract their pivot-row entry times the
  // scaled row and rows above their own column-p entry times it. Position 10 is three cycles ahead of the head.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_solve   <= 1'b0;
      solve_four   <= 1'b1;
      solve_count  <= 7'd0;
      solve_slot   <= 4'd0;
      solve_pass   <= 3'd0;
      issue_kind   <= K_NONE;
      issue_column <= 3'd0;
    end else begin
      if ((state == S_TAP) && (slot == 5'(TAPS + 1)) && (cycle == 4'd7)) begin
        ring_solve  <= 1'b1;
        solve_four  <= four;
        solve_count <= 7'd0;
        solve_slot  <= 4'd7;
        solve_pass  <= 3'd0;
      end else if (ring_solve) begin
        solve_count <= solve_count + 7'd1;
        if (solve_count == (solve_four ? SOLVE_LAST_FOUR : SOLVE_LAST_TWO)) begin
          ring_solve <= 1'b0;
        end
        if (solve_slot == 4'd13) begin
          solve_slot <= 4'd0;
          solve_pass <= solve_pass + 3'd1;
        end else begin
          solve_slot <= solve_slot + 4'd1;
        end
      end
      issue_kind   <= next_kind;
      issue_column <= slot_column;
    end
  end

  // row and column of the slot at position 10, column 4 being the right side
  always_comb begin
    case (solve_slot)
      4'd0: begin slot_row = 2'd0; slot_column = 3'd0; end
      4'd1: begin slot_row = 2'd0; slot_column = 3'd1; end
      4'd2: begin slot_row = 2'd0; slot_column = 3'd2; end
      4'd3: begin slot_row = 2'd0; slot_column = 3'd3; end
      4'd4: begin slot_row = 2'd0; slot_column = 3'd4; end
      4'd5: begin slot_row = 2'd1; slot_column = 3'd1; end
      4'd6: begin slot_row = 2'd1; slot_column = 3'd2; end
      4'd7: begin slot_row = 2'd1; slot_column = 3'd3; end
      4'd8: begin slot_row = 2'd1; slot_column = 3'd4; end
      4'd9: begin slot_row = 2'd2; slot_column = 3'd2; end
      4'd10: begin slot_row = 2'd2; slot_column = 3'd3; end
      4'd11: begin slot_row = 2'd2; slot_column = 3'd4; end
      4'd12: begin slot_row = 2'd3; slot_column = 3'd3; end
      default: begin slot_row = 2'd3; slot_column = 3'd4; end
    endcase
  end

  // pass 0 is the lead-in; pivot p works on rows p to 3 in pass p + 1 and on rows above p in the next
  always_comb begin
    if (3'(slot_row) + 3'd1 >= solve_pass) begin
      pivot = 4'(solve_pass) - 4'sd1;
    end else if (3'(slot_row) + 3'd2 < solve_pass) begin
      pivot = 4'(solve_pass) - 4'sd2;
    end else begin
      pivot = -4'sd1;
    end
    slot_live = ring_solve && (state == S_SOLVE) && (pivot >= 4'sd0) && (pivot < (four ? 4'sd4 : 4'sd2))
             && (four || (slot_row < 2'd2))
             && ((slot_column == 3'd4) || (slot_column < (four ? 3'd4 : 3'd2)));
    next_kind      = K_NONE;
    normalize_load = 1'b0;
    if (slot_live) begin
      if (4'(slot_row) == pivot) begin
        if (4'(slot_column) > pivot) begin
          next_kind      = K_PIVOT;
          normalize_load = 1'b1;
        end
      end else if (4'(slot_row) > pivot) begin
        next_kind = K_BELOW;
      end else if (4'(slot_column) == pivot) begin
        normalize_load = 1'b1;
      end else if (4'(slot_column) > pivot) begin
        next_kind = K_ABOVE;
      end
    end
  end

  // pivots pass position 1 two cycles after their last update, d0 starts at position 3
  always_comb begin
    capture          = 1'b0;
    pivot_test       = 1'b0;
    diagonal_load    = 1'b0;
    diagonal_compare = 1'b0;
    if ((state == S_SOLVE) && ring_solve) begin
      case (solve_count)
        7'd0: capture = 1'b1;
        7'd3: diagonal_load = 1'b1;
        7'd7: diagonal_compare = four;
        7'd10: diagonal_compare = four;
        7'd12: begin diagonal_compare = 1'b1; pivot_test = 1'b1; end
        7'd17: pivot_test = 1'b1;
        7'd19: capture = 1'b1;
        7'd35: pivot_test = four;
        7'd37: capture = four;
        7'd52: pivot_test = four;
        7'd54: capture = four;
        default: begin
        end
      endcase
    end
  end

  // The ring turns every solve cycle, so the held operand is taken three positions before the issue
  // and normalized over two stages. The pivot for the reciprocal is taken as its fresh sum passes the
  // head, and the first pivot's diagonal passes it three cycles before the solve starts.
  always_ff @(posedge gclk) begin
    held_value               <= ring[7];
    held_normalized_mantissa <= normalize_mantissa;
    held_normalized_exponent <= normalize_exponent;
    divisor_value            <= ring[0];
    divisor_mantissa         <= divisor_normalized_mantissa;
    divisor_exponent         <= divisor_normalized_exponent;
  end

  est_normalize u_normalize (
    .clk      (gclk),
    .value    (held_value),
    .mantissa (normalize_mantissa),
    .exponent (normalize_exponent)
  );

  est_normalize u_normalize_divisor (
    .clk      (gclk),
    .value    (divisor_value),
    .mantissa (divisor_normalized_mantissa),
    .exponent (divisor_normalized_exponent)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_failed <= 1'b0;
    end else if (state == S_START) begin
      pivot_failed <= 1'b0;
    end else if (pivot_test && !((ring[1] > (largest_diagonal >>> 10)) && (ring[1] >= PIVOT_FLOOR))) begin
      pivot_failed <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (diagonal_load || (diagonal_compare && (ring[1] > largest_diagonal))) begin
      largest_diagonal <= ring[1];
    end
  end

  // operands of the solve
  always_ff @(posedge gclk) begin
    if (normalize_load) begin
      held_mantissa <= held_normalized_mantissa;
      held_exponent <= held_normalized_exponent;
    end
    if ((issue_kind == K_PIVOT) && (issue_column != 3'd4)) begin
      raw_mantissa[issue_column[1:0]] <= held_mantissa;
      raw_exponent[issue_column[1:0]] <= held_exponent;
    end
  end

  // source selects registered with the issue, each source gated so that no issue reads zero
  assign next_held  = (next_kind == K_PIVOT) || (next_kind == K_ABOVE);
  assign next_recip = (next_kind == K_PIVOT);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      use_held  <= 1'b0;
      use_raw   <= 3'd0;
      use_recip <= 1'b0;
      use_step  <= 4'd0;
    end else begin
      use_held  <= next_held;
      use_recip <= next_recip;
      for (int r = 1; r < 4; r++) begin
        use_raw[r] <= (next_kind == K_BELOW) && (slot_row == 2'(r));
      end
      for (int c = 1; c < 5; c++) begin
        use_step[c] <= (next_kind == K_BELOW || next_kind == K_ABOVE) && (slot_column == 3'(c));
      end
    end
  end

  always_comb begin
    solve_a_mantissa = held_mantissa & {16{use_held}};
    solve_a_exponent = held_exponent & {6{use_held}};
    solve_b_mantissa = recip_mantissa & {16{use_recip}};
    solve_b_exponent = recip_exponent & {7{use_recip}};
    for (int r = 1; r < 4; r++) begin
      solve_a_mantissa = solve_a_mantissa | (raw_mantissa[r] & {16{use_raw[r]}});
      solve_a_exponent = solve_a_exponent | (raw_exponent[r] & {6{use_raw[r]}});
    end
    for (int c = 1; c < 5; c++) begin
      solve_b_mantissa = solve_b_mantissa | (step_mantissa[c] & {16{use_step[c]}});
      solve_b_exponent = solve_b_exponent | (step_exponent[c] & {7{use_step[c]}});
    end
  end

  // scaled pivot-row entries rounded to 16 bits, for the rows that follow
  always_comb begin
    narrow_high = a_raw_product[30] != a_raw_product[29];
    if (narrow_high) begin
      narrow_rounded  = 17'(a_raw_product >>> 15) + 17'(a_raw_product[14]);
      narrow_exponent = 7'(a_shift_stage) + 7'sd15;
    end else begin
      narrow_rounded  = 17'(a_raw_product >>> 14) + 17'(a_raw_product[13]);
      narrow_exponent = 7'(a_shift_stage) + 7'sd14;
    end
    if (narrow_rounded[16] != narrow_rounded[15]) begin
      narrow_mantissa = 16'sh7fff;
    end else begin
      narrow_mantissa = narrow_rounded[15:0];
    end
  end

  always_ff @(posedge gclk) begin
    if ((a_operation_stage[0] == A_WRITE) && (a_target_stage != 3'd0)) begin
      step_mantissa[a_target_stage] <= narrow_mantissa;
      step_exponent[a_target_stage] <= narrow_exponent;
    end
  end

  est_reciprocal u_reciprocal (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (capture),
    .divisor  (divisor_mantissa),
    .done     (recip_done),
    .quotient (recip_quotient)
  );

  // reciprocal of m 2^e is q 2^(19-e) in ring units
  always_ff @(posedge gclk) begin
    if (capture) begin
      recip_pending_exponent <= 7'sd19 - 7'(divisor_exponent);
    end
    if (recip_done) begin
      recip_mantissa <= recip_quotient;
      recip_exponent <= recip_pending_exponent;
    end
  end

  // steps in ring units: x0 and x2 in chips, x1 and x3 plain
  always_ff @(posedge gclk) begin
    if (state == S_STEP) begin
      step_tau   <= 25'((33'(ring[7]) + 33'sd128) >>> 8);
      step_los   <= 23'((33'(ring[3]) + 33'sd512) >>> 10);
      step_delay <= 25'((33'(ring[0]) + 33'sd128) >>> 8);
      step_refl  <= 23'((33'(ring[12]) + 33'sd512) >>> 10);
      converged  <= (ring[7] < STEP_LIMIT) && (ring[7] > -STEP_LIMIT);
    end
  end

  function automatic logic signed [19:0] saturate20(input logic signed [25:0] value);
    if (value[25:19] != {7{value[19]}}) begin
      return {value[25], {19{!value[25]}}};
    end else begin
      return value[19:0];
    end
  endfunction

  // Amplitudes are held within +-4, symmetric so that a product with a table entry or slope stays inside 32 bits.
  function automatic logic signed [16:0] limit_amplitude(input logic signed [23:0] value);
    if (value > 24'(AMP_LIMIT)) begin
      return AMP_LIMIT;
    end else if (value < -24'(AMP_LIMIT)) begin
      return -AMP_LIMIT;
    end else begin
      return value[16:0];
    end
  endfunction

  always_ff @(posedge gclk) begin
    if (state == S_SUM) begin
      tau_next      <= 26'(tau) + 26'(step_tau);
      amp_los_next  <= 24'(amp_los) + 24'(step_los);
      delay_next    <= 26'(delay) + 26'(step_delay);
      amp_refl_next <= 24'(amp_refl) + 24'(step_refl);
    end
  end

  always_comb begin
    tau_sat      = saturate20(tau_next);
    delay_sat    = saturate20(delay_next);
    amp_los_sat  = limit_amplitude(amp_los_next);
    amp_refl_sat = limit_amplitude(amp_refl_next);
  end

  always_ff @(posedge gclk) begin
    if (state == S_LIMIT) begin
      tau_held      <= tau_sat;
      amp_los_held  <= amp_los_sat;
      delay_held    <= delay_sat;
      amp_refl_held <= amp_refl_sat;
    end
  end

  assign reflection_lost = ((amp_refl_held < B_FLOOR) && (amp_refl_held > -B_FLOOR)) || (delay_held < D_LOW) || (delay_held > D_HIGH);

  // result, held until taken
  function automatic logic [15:0] rounded_tau(input logic signed [19:0] value);
    logic signed [20:0] rounded;
    rounded = (21'(value) + 21'sd8) >>> 4;
    if (rounded > 21'sd32767) begin
      return 16'h7fff;
    end else begin
      return rounded[15:0];
    end
  endfunction

  function automatic logic [15:0] rounded_delay(input logic signed [19:0] value);
    logic signed [20:0] rounded;
    rounded = (21'(value) + 21'sd8) >>> 4;
    if (rounded < 21'sd0) begin
      return 16'd0;
    end else if (rounded > 21'sd65535) begin
      return 16'hffff;
    end else begin
      return rounded[15:0];
    end
  endfunction

  function automatic logic [15:0] saturated_amplitude(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{!value[16]}}};
    end else begin
      return value[15:0];
    end
  endfunction

  always_comb begin
    res_valid    = (state == S_FINISH);
    res_chan     = fit_chan;
    res_epoch    = fit_epoch;
    res_result   = {2'b00, status, 1'b0, iteration};
    res_tau      = 16'd0;
    res_amp_los  = 16'd0;
    res_delay    = 16'd0;
    res_amp_refl = 16'd0;
    if (status != 2'd2) begin
      res_tau     = rounded_tau(tau);
      res_amp_los = saturated_amplitude(amp_los);
    end
    if (status == 2'd0) begin
      res_delay    = rounded_delay(delay);
      res_amp_refl = saturated_amplitude(amp_refl);
    end
  end

  // statistics
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_count      <= 16'd0;
      fit_cycles_max <= 16'd0;
      busy_count     <= 24'd0;
      busy_cycles    <= 24'd0;
    end else begin
      if (take) begin
        fit_count <= 16'd1;
      end else if (working && (fit_count != 16'hffff)) begin
        fit_count <= fit_count + 16'd1;
      end
      if ((state == S_UPDATE) && (fit_count >= fit_cycles_max) && (fit_count != 16'hffff)) begin
        fit_cycles_max <= fit_count + 16'd1;
      end
      if (epoch_tick) begin
        busy_cycles <= busy_count;
        busy_count  <= 24'(working || take);
      end else if ((working || take) && (busy_count != 24'hffffff)) begin
        busy_count <= busy_count + 24'd1;
      end
    end
  end

endmodule
