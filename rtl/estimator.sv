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
  localparam int LAST_SLOT = TAPS + 1;

  // register file slots
  localparam logic [4:0] U00 = 5'd0;
  localparam logic [4:0] U01 = 5'd1;
  localparam logic [4:0] U02 = 5'd2;
  localparam logic [4:0] U03 = 5'd3;
  localparam logic [4:0] U11 = 5'd4;
  localparam logic [4:0] U12 = 5'd5;
  localparam logic [4:0] U13 = 5'd6;
  localparam logic [4:0] U22 = 5'd7;
  localparam logic [4:0] U23 = 5'd8;
  localparam logic [4:0] U33 = 5'd9;
  localparam logic [4:0] V0 = 5'd10;
  localparam logic [4:0] V1 = 5'd11;
  localparam logic [4:0] V2 = 5'd12;
  localparam logic [4:0] V3 = 5'd13;
  localparam logic [4:0] T1 = 5'd14;
  localparam logic [4:0] T2 = 5'd15;
  localparam logic [4:0] T3 = 5'd16;
  localparam logic [4:0] MODEL = 5'd17;
  localparam logic [4:0] SLOPE = 5'd18;
  localparam logic [4:0] SLOPE_REFL = 5'd19;

  // second operands of the solve
  localparam logic [2:0] B_R0 = 3'd0;
  localparam logic [2:0] B_R1 = 3'd1;
  localparam logic [2:0] B_T1 = 3'd2;
  localparam logic [2:0] B_T2 = 3'd3;
  localparam logic [2:0] B_T3 = 3'd4;
  localparam logic [2:0] B_V1 = 3'd5;
  localparam logic [2:0] B_V2 = 3'd6;
  localparam logic [2:0] B_V3 = 3'd7;

  // solve operations and accumulate modes
  localparam logic [1:0] OP_MUL = 2'd0;
  localparam logic [1:0] OP_SUB = 2'd1;
  localparam logic [1:0] OP_RCP = 2'd2;
  localparam logic [1:0] ACC_WRITE = 2'd0;
  localparam logic [1:0] ACC_ADD = 2'd1;
  localparam logic [1:0] ACC_SUB = 2'd2;
  localparam logic [1:0] ACC_SPLIT = 2'd3;

  localparam logic [5:0] PROGRAM_FOUR = 6'd0;
  localparam logic [5:0] PROGRAM_TWO = 6'd42;

  // fixed-point constants
  localparam logic signed [19:0] TAU_START = 20'sd0;
  localparam logic signed [15:0] A_START = 16'sd16384;
  localparam logic signed [19:0] D_START = 20'sd32768;
  localparam logic signed [15:0] B_START = 16'sd4096;
  localparam logic signed [15:0] B_FLOOR = 16'sd512;
  localparam logic signed [19:0] D_LOW = 20'sd4096;
  localparam logic signed [19:0] D_HIGH = 20'sd98304;
  localparam logic signed [39:0] STEP_LIMIT = 40'sd65536;
  localparam logic signed [39:0] PIVOT_FLOOR = 40'sd16384;
  localparam logic signed [13:0] INDEX_START = 14'sd128 - 14'(4 * TAPS);

  typedef enum logic [3:0] {
    S_IDLE,
    S_READ,
    S_START,
    S_TAP,
    S_DRAIN,
    S_SOLVE_INIT,
    S_SOLVE,
    S_WAIT,
    S_UPDATE,
    S_FINISH
  } state_t;

  state_t state;

  logic gclk;
  logic gate_enable;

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
  logic [1:0]  drain;
  logic [2:0]  iteration;
  logic        four;
  logic [1:0]  status;
  logic        pivot_failed;
  logic [5:0]  pc;
  logic        program_done;

  // parameters: tau and d in 2^-16 chip, a and b in 2^-14
  logic signed [19:0] tau;
  logic signed [15:0] amp_los;
  logic signed [19:0] delay;
  logic signed [15:0] amp_refl;

  logic signed [15:0] shape [TAPS];

  // table reads
  logic signed [13:0] index_los;
  logic signed [13:0] index_refl;
  logic signed [13:0] index_read;
  logic               read_issue;
  logic               read_in_range;
  logic [2:0]         read_valid;
  logic signed [15:0] read_data;
  logic signed [15:0] table_value;
  logic signed [15:0] table_lower;
  logic signed [16:0] table_difference;
  logic signed [15:0] table_slope;
  logic signed [15:0] next_slope_los;
  logic signed [15:0] next_value_los;
  logic signed [15:0] next_slope_refl;
  logic signed [15:0] value_los;
  logic signed [15:0] slope_los;
  logic signed [15:0] value_refl;
  logic signed [15:0] slope_refl;

  // jacobian and residual of one tap, 2^-14
  logic signed [15:0] next_grad_tau;
  logic signed [15:0] next_grad_los;
  logic signed [15:0] next_grad_delay;
  logic signed [15:0] next_grad_refl;
  logic signed [15:0] next_residual;
  logic signed [15:0] grad_tau;
  logic signed [15:0] grad_los;
  logic signed [15:0] grad_delay;
  logic signed [15:0] grad_refl;
  logic signed [15:0] residual;

  logic signed [39:0] acc [20];

  // multiply-accumulate units
  logic signed [15:0] a_operand_a;
  logic signed [15:0] a_operand_b;
  logic signed [6:0]  a_scale;
  logic signed [15:0] a_next_a;
  logic signed [15:0] a_next_b;
  logic signed [6:0]  a_next_scale;
  logic               a_next_valid;
  logic [4:0]         a_next_dest;
  logic [1:0]         a_next_mode;
  logic [2:0]         a_valid;
  logic [4:0]         a_dest [3];
  logic [1:0]         a_mode [3];
  logic signed [6:0]  a_scale_stage;
  logic signed [31:0] a_raw_product;
  logic signed [39:0] a_scaled;
  logic signed [39:0] a_product;
  logic signed [41:0] a_sum;
  logic signed [39:0] a_result;

  logic signed [15:0] b_operand_a;
  logic signed [15:0] b_operand_b;
  logic signed [6:0]  b_scale;
  logic signed [6:0]  b_scale_stage;
  logic signed [39:0] b_scaled;
  logic signed [15:0] b_next_a;
  logic signed [15:0] b_next_b;
  logic signed [6:0]  b_next_scale;
  logic [2:0]         a_wide;
  logic signed [40:0] a_addend;
  logic               b_next_valid;
  logic [4:0]         b_next_dest;
  logic [1:0]         b_next_mode;
  logic [2:0]         b_valid;
  logic [4:0]         b_dest [3];
  logic [1:0]         b_mode [3];
  logic signed [31:0] b_raw_product;
  logic signed [39:0] b_product;
  logic signed [39:0] b_sum;

  // solve
  logic [1:0]         op_kind;
  logic [4:0]         op_a;
  logic [2:0]         op_b;
  logic [4:0]         op_dest;
  logic               op_last;
  logic [19:0]        busy_reg;
  logic               busy_b;
  logic               op_ready;
  logic               op_issue;
  logic               pivot_ok;
  logic signed [39:0] solve_a;
  logic signed [39:0] solve_b;
  logic signed [15:0] solve_a_mantissa;
  logic [4:0]         solve_a_exponent;
  logic signed [30:0] wide_mantissa;
  logic [4:0]         wide_exponent;
  logic signed [6:0]  solve_scale;
  logic signed [15:0] solve_b_mantissa;
  logic [4:0]         solve_b_exponent;
  logic signed [15:0] b_mantissa;
  logic signed [6:0]  b_exponent;
  logic signed [39:0] largest_diagonal;
  logic signed [39:0] diagonal_pair;
  logic signed [39:0] diagonal_rest;
  logic signed [15:0] recip_mantissa [2];
  logic signed [6:0]  recip_exponent [2];
  logic [4:0]         recip_pending_exponent;
  logic               recip_dest;
  logic               recip_start;
  logic               recip_busy;
  logic               recip_done;
  logic [15:0]        recip_quotient;

  // update
  logic signed [20:0] tau_next;
  logic signed [16:0] amp_los_next;
  logic signed [20:0] delay_next;
  logic signed [16:0] amp_refl_next;
  logic signed [19:0] tau_sat;
  logic signed [15:0] amp_los_sat;
  logic signed [19:0] delay_sat;
  logic signed [15:0] amp_refl_sat;
  logic               converged;
  logic               reflection_lost;

  // statistics
  logic [15:0] fit_count;
  logic [23:0] busy_count;
  logic        working;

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
      drain          <= 2'd0;
      iteration      <= 3'd0;
      four           <= 1'b1;
      status         <= 2'd0;
      pivot_failed   <= 1'b0;
      pc             <= 6'd0;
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
            if (slot == 5'(LAST_SLOT)) begin
              state <= S_DRAIN;
              drain <= 2'd0;
            end
          end else begin
            cycle <= cycle + 4'd1;
          end
        end

        S_DRAIN: begin
          drain <= drain + 2'd1;
          if (drain == 2'd2) begin
            state <= S_SOLVE_INIT;
          end
        end

        S_SOLVE_INIT: begin
          state        <= S_SOLVE;
          pc           <= four ? PROGRAM_FOUR : PROGRAM_TWO;
          pivot_failed <= 1'b0;
        end

        S_SOLVE: begin
          if (op_ready && (op_kind == OP_RCP) && !pivot_ok) begin
            pivot_failed <= 1'b1;
            state        <= S_WAIT;
          end else if (op_issue) begin
            pc <= pc + 6'd1;
            if (op_last) begin
              state <= S_WAIT;
            end
          end
        end

        S_WAIT: begin
          if ((busy_reg == 20'd0) && !recip_busy && (a_valid == 3'd0)) begin
            state <= S_UPDATE;
          end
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
          end else if (!four && (amp_los_sat <= 16'sd0)) begin
            status <= 2'd2;
            state  <= S_FINISH;
          end else if (converged || (iteration == 3'd4)) begin
            state <= S_FINISH;
          end
        end

        S_FINISH: begin
          if (!res_valid || res_ready) begin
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
        tau     <= tau_sat;
        amp_los <= amp_los_sat;
      end
      if (pivot_failed || reflection_lost || !four) begin
        delay    <= 20'sd0;
        amp_refl <= 16'sd0;
      end else begin
        delay    <= delay_sat;
        amp_refl <= amp_refl_sat;
      end
    end
  end

  // smoothed shape, loaded four taps a word and turned one tap a slot
  always_ff @(posedge gclk) begin
    if ((state == S_READ) && hist_rd_data_valid) begin
      for (int k = 0; k < TAPS - 4; k++) begin
        shape[k] <= shape[k + 4];
      end
      for (int i = 0; i < 4; i++) begin
        shape[TAPS - 4 + i] <= hist_rd_data[16 * i +: 16];
      end
    end else if ((state == S_TAP) && (cycle == 4'd8) && (slot != 5'd0) && (slot <= 5'(TAPS))) begin
      for (int k = 0; k < TAPS - 1; k++) begin
        shape[k] <= shape[k + 1];
      end
      shape[TAPS - 1] <= shape[0];
    end
  end

  // table index of the nearest entry, a tie going to the higher entry
  always_ff @(posedge gclk) begin
    if (state == S_START) begin
      index_los  <= INDEX_START + 14'((21'sd512 - 21'(tau)) >>> 10);
      index_refl <= INDEX_START + 14'((21'sd512 - 21'(tau) - 21'(delay)) >>> 10);
    end else if ((state == S_TAP) && (cycle == 4'd8)) begin
      index_los  <= index_los + 14'sd8;
      index_refl <= index_refl + 14'sd8;
    end
  end

  // reads at slot cycles 0 to 5: los -1, +1, 0, then reflection -1, +1, 0
  assign read_issue = (state == S_TAP) && (slot < 5'(TAPS)) && (cycle < 4'd6);

  always_comb begin
    case (cycle)
      4'd0: index_read = index_los - 14'sd1;
      4'd1: index_read = index_los + 14'sd1;
      4'd2: index_read = index_los;
      4'd3: index_read = index_refl - 14'sd1;
      4'd4: index_read = index_refl + 14'sd1;
      default: index_read = index_refl;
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
  assign table_slope      = (table_difference > 17'sd32767) ? 16'sd32767 : (table_difference < -17'sd32768) ? -16'sd32768 : table_difference[15:0];

  always_ff @(posedge gclk) begin
    if (state == S_TAP) begin
      case (cycle)
        4'd3: table_lower <= table_value;
        4'd4: next_slope_los <= table_slope;
        4'd5: next_value_los <= table_value;
        4'd6: table_lower <= table_value;
        4'd7: next_slope_refl <= table_slope;
        4'd8: begin
          slope_los  <= next_slope_los;
          value_los  <= next_value_los;
          slope_refl <= next_slope_refl;
          value_refl <= table_value;
        end
        default: begin
        end
      endcase
    end
  end

  // residual and jacobian of the tap whose model was formed at cycles 0 and 1
  function automatic logic signed [15:0] saturate16(input logic signed [40:0] value);
    if (value > 41'sd32767) begin
      return 16'sd32767;
    end else if (value < -41'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge gclk) begin
    if ((state == S_TAP) && (cycle == 4'd5)) begin
      next_residual   <= saturate16(((41'(shape[0]) <<< 14) - 41'(acc[MODEL]) + 41'sd8192) >>> 14);
      next_grad_tau   <= saturate16((41'sd256 - 41'(acc[SLOPE])) >>> 9);
      next_grad_delay <= saturate16((41'sd256 - 41'(acc[SLOPE_REFL])) >>> 9);
      next_grad_los   <= value_los;
      next_grad_refl  <= value_refl;
    end
    if ((state == S_TAP) && (cycle == 4'd8)) begin
      residual   <= next_residual;
      grad_tau   <= next_grad_tau;
      grad_los   <= next_grad_los;
      grad_delay <= next_grad_delay;
      grad_refl  <= next_grad_refl;
    end
  end

  // tap schedule: model at cycles 0 and 1, normal equations at cycles 2 to 8
  always_comb begin
    a_next_valid = 1'b0;
    a_next_a     = grad_tau;
    a_next_b     = grad_tau;
    a_next_scale = 7'sd0;
    a_next_dest  = U00;
    a_next_mode  = (slot == 5'd2) ? ACC_WRITE : ACC_ADD;
    b_next_valid = 1'b0;
    b_next_a     = grad_los;
    b_next_b     = grad_refl;
    b_next_scale = 7'sd0;
    b_next_dest  = U13;
    b_next_mode  = (slot == 5'd2) ? ACC_WRITE : ACC_ADD;
    if (state == S_TAP) begin
      if ((cycle < 4'd2) && (slot != 5'd0) && (slot <= 5'(TAPS))) begin
        a_next_valid = 1'b1;
        b_next_valid = 1'b1;
        a_next_dest  = MODEL;
        b_next_dest  = SLOPE;
        if (cycle == 4'd0) begin
          a_next_a    = amp_los;
          a_next_b    = value_los;
          a_next_mode = ACC_WRITE;
          b_next_a    = amp_los;
          b_next_b    = slope_los;
          b_next_mode = ACC_WRITE;
        end else begin
          a_next_a    = amp_refl;
          a_next_b    = value_refl;
          a_next_mode = ACC_ADD;
          b_next_a    = amp_refl;
          b_next_b    = slope_refl;
          b_next_mode = ACC_SPLIT;
        end
      end else if ((cycle >= 4'd2) && (slot >= 5'd2)) begin
        a_next_valid = 1'b1;
        b_next_valid = 1'b1;
        case (cycle)
          4'd2: begin
            a_next_a    = grad_tau;
            a_next_b    = grad_tau;
            a_next_dest = U00;
            b_next_a    = grad_los;
            b_next_b    = grad_refl;
            b_next_dest = U13;
          end
          4'd3: begin
            a_next_a    = grad_tau;
            a_next_b    = grad_los;
            a_next_dest = U01;
            b_next_a    = grad_los;
            b_next_b    = residual;
            b_next_dest = V1;
          end
          4'd4: begin
            a_next_a    = grad_tau;
            a_next_b    = grad_delay;
            a_next_dest = U02;
            b_next_a    = grad_delay;
            b_next_b    = grad_delay;
            b_next_dest = U22;
          end
          4'd5: begin
            a_next_a    = grad_tau;
            a_next_b    = grad_refl;
            a_next_dest = U03;
            b_next_a    = grad_delay;
            b_next_b    = grad_refl;
            b_next_dest = U23;
          end
          4'd6: begin
            a_next_a    = grad_tau;
            a_next_b    = residual;
            a_next_dest = V0;
            b_next_a    = grad_delay;
            b_next_b    = residual;
            b_next_dest = V2;
          end
          4'd7: begin
            a_next_a    = grad_los;
            a_next_b    = grad_los;
            a_next_dest = U11;
            b_next_a    = grad_refl;
            b_next_b    = grad_refl;
            b_next_dest = U33;
          end
          default: begin
            a_next_a    = grad_los;
            a_next_b    = grad_delay;
            a_next_dest = U12;
            b_next_a    = grad_refl;
            b_next_b    = residual;
            b_next_dest = V3;
          end
        endcase
      end
    end else if (op_issue && (op_kind != OP_RCP)) begin
      a_next_valid = 1'b1;
      a_next_a     = wide_mantissa[30:15];
      a_next_b     = b_mantissa;
      a_next_scale = solve_scale + 7'sd15;
      a_next_dest  = op_dest;
      a_next_mode  = (op_kind == OP_SUB) ? ACC_SUB : ACC_WRITE;
      b_next_a     = {1'b0, wide_mantissa[14:0]};
      b_next_b     = b_mantissa;
      b_next_scale = solve_scale;
    end
  end

  always_ff @(posedge gclk) begin
    a_operand_a <= a_next_a;
    a_operand_b <= a_next_b;
    a_scale     <= a_next_scale;
    b_operand_a <= b_next_a;
    b_operand_b <= b_next_b;
    b_scale     <= b_next_scale;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 3'd0;
      a_wide  <= 3'd0;
      b_valid <= 3'd0;
      for (int s = 0; s < 3; s++) begin
        a_dest[s] <= 5'd0;
        a_mode[s] <= ACC_WRITE;
        b_dest[s] <= 5'd0;
        b_mode[s] <= ACC_WRITE;
      end
    end else begin
      a_valid <= {a_valid[1:0], a_next_valid};
      a_wide  <= {a_wide[1:0], a_next_valid && (state == S_SOLVE)};
      b_valid <= {b_valid[1:0], b_next_valid};
      a_dest[0] <= a_next_dest;
      a_mode[0] <= a_next_mode;
      b_dest[0] <= b_next_dest;
      b_mode[0] <= b_next_mode;
      for (int s = 1; s < 3; s++) begin
        a_dest[s] <= a_dest[s - 1];
        a_mode[s] <= a_mode[s - 1];
        b_dest[s] <= b_dest[s - 1];
        b_mode[s] <= b_mode[s - 1];
      end
    end
  end

  est_multiplier u_multiplier_a (
    .clk       (gclk),
    .operand_a (a_operand_a),
    .operand_b (a_operand_b),
    .product   (a_raw_product)
  );

  est_scale u_scale (
    .product (a_raw_product),
    .scale   (a_scale_stage),
    .scaled  (a_scaled)
  );

  est_multiplier u_multiplier_b (
    .clk       (gclk),
    .operand_a (b_operand_a),
    .operand_b (b_operand_b),
    .product   (b_raw_product)
  );

  est_scale u_scale_b (
    .product (b_raw_product),
    .scale   (b_scale_stage),
    .scaled  (b_scaled)
  );

  always_ff @(posedge gclk) begin
    a_scale_stage <= a_scale;
    a_product     <= a_scaled;
    b_scale_stage <= b_scale;
    b_product     <= b_scaled;
  end

  // accumulate
  // a solve product adds the low half of its first operand, formed by mac b
  always_comb begin
    a_addend = a_wide[2] ? (41'(a_product) + 41'(b_product)) : 41'(a_product);
    case (a_mode[2])
      ACC_ADD: a_sum = 42'(acc[a_dest[2]]) + 42'(a_addend);
      ACC_SUB: a_sum = 42'(acc[a_dest[2]]) - 42'(a_addend);
      default: a_sum = 42'(a_addend);
    endcase
    if (a_sum[41:39] != {3{a_sum[41]}}) begin
      a_result = a_sum[41] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end else begin
      a_result = a_sum[39:0];
    end
    if (b_mode[2] == ACC_WRITE) begin
      b_sum = b_product;
    end else begin
      b_sum = acc[b_dest[2]] + b_product;
    end
  end

  // mac b sums stay far inside 40 bits, so it needs no saturation
  always_ff @(posedge gclk) begin
    if (a_valid[2]) begin
      acc[a_dest[2]] <= a_result;
    end
    if (b_valid[2]) begin
      acc[b_dest[2]] <= b_sum;
    end
    if (b_valid[2] && (b_mode[2] == ACC_SPLIT)) begin
      acc[SLOPE_REFL] <= b_product;
    end
  end

  // solve program
  always_comb begin
    op_kind = OP_MUL;
    op_a    = U00;
    op_b    = B_R0;
    op_dest = T1;
    op_last = 1'b0;
    case (pc)
      6'd0: begin op_kind = OP_RCP; op_a = U00; op_dest = 5'd0; end
      6'd1: begin op_kind = OP_MUL; op_a = U01; op_b = B_R0; op_dest = T1; end
      6'd2: begin op_kind = OP_MUL; op_a = U02; op_b = B_R0; op_dest = T2; end
      6'd3: begin op_kind = OP_MUL; op_a = U03; op_b = B_R0; op_dest = T3; end
      6'd4: begin op_kind = OP_SUB; op_a = U01; op_b = B_T1; op_dest = U11; end
      6'd5: begin op_kind = OP_RCP; op_a = U11; op_dest = 5'd1; end
      6'd6: begin op_kind = OP_SUB; op_a = U01; op_b = B_T2; op_dest = U12; end
      6'd7: begin op_kind = OP_SUB; op_a = U01; op_b = B_T3; op_dest = U13; end
      6'd8: begin op_kind = OP_SUB; op_a = U02; op_b = B_T2; op_dest = U22; end
      6'd9: begin op_kind = OP_SUB; op_a = U02; op_b = B_T3; op_dest = U23; end
      6'd10: begin op_kind = OP_SUB; op_a = U03; op_b = B_T3; op_dest = U33; end
      6'd11: begin op_kind = OP_SUB; op_a = V0; op_b = B_T1; op_dest = V1; end
      6'd12: begin op_kind = OP_SUB; op_a = V0; op_b = B_T2; op_dest = V2; end
      6'd13: begin op_kind = OP_SUB; op_a = V0; op_b = B_T3; op_dest = V3; end
      6'd14: begin op_kind = OP_MUL; op_a = U01; op_b = B_R0; op_dest = U01; end
      6'd15: begin op_kind = OP_MUL; op_a = U12; op_b = B_R1; op_dest = T2; end
      6'd16: begin op_kind = OP_MUL; op_a = U13; op_b = B_R1; op_dest = T3; end
      6'd17: begin op_kind = OP_MUL; op_a = U02; op_b = B_R0; op_dest = U02; end
      6'd18: begin op_kind = OP_MUL; op_a = U03; op_b = B_R0; op_dest = U03; end
      6'd19: begin op_kind = OP_MUL; op_a = V0; op_b = B_R0; op_dest = V0; end
      6'd20: begin op_kind = OP_SUB; op_a = U12; op_b = B_T2; op_dest = U22; end
      6'd21: begin op_kind = OP_RCP; op_a = U22; op_dest = 5'd0; end
      6'd22: begin op_kind = OP_SUB; op_a = U12; op_b = B_T3; op_dest = U23; end
      6'd23: begin op_kind = OP_SUB; op_a = U13; op_b = B_T3; op_dest = U33; end
      6'd24: begin op_kind = OP_SUB; op_a = V1; op_b = B_T2; op_dest = V2; end
      6'd25: begin op_kind = OP_SUB; op_a = V1; op_b = B_T3; op_dest = V3; end
      6'd26: begin op_kind = OP_MUL; op_a = U12; op_b = B_R1; op_dest = U12; end
      6'd27: begin op_kind = OP_MUL; op_a = U13; op_b = B_R1; op_dest = U13; end
      6'd28: begin op_kind = OP_MUL; op_a = V1; op_b = B_R1; op_dest = V1; end
      6'd29: begin op_kind = OP_MUL; op_a = U23; op_b = B_R0; op_dest = T3; end
      6'd30: begin op_kind = OP_SUB; op_a = U23; op_b = B_T3; op_dest = U33; end
      6'd31: begin op_kind = OP_RCP; op_a = U33; op_dest = 5'd1; end
      6'd32: begin op_kind = OP_SUB; op_a = V2; op_b = B_T3; op_dest = V3; end
      6'd33: begin op_kind = OP_MUL; op_a = U23; op_b = B_R0; op_dest = U23; end
      6'd34: begin op_kind = OP_MUL; op_a = V2; op_b = B_R0; op_dest = V2; end
      6'd35: begin op_kind = OP_MUL; op_a = V3; op_b = B_R1; op_dest = V3; end
      6'd36: begin op_kind = OP_SUB; op_a = U23; op_b = B_V3; op_dest = V2; end
      6'd37: begin op_kind = OP_SUB; op_a = U13; op_b = B_V3; op_dest = V1; end
      6'd38: begin op_kind = OP_SUB; op_a = U03; op_b = B_V3; op_dest = V0; end
      6'd39: begin op_kind = OP_SUB; op_a = U12; op_b = B_V2; op_dest = V1; end
      6'd40: begin op_kind = OP_SUB; op_a = U02; op_b = B_V2; op_dest = V0; end
      6'd41: begin op_kind = OP_SUB; op_a = U01; op_b = B_V1; op_dest = V0; op_last = 1'b1; end
      6'd42: begin op_kind = OP_RCP; op_a = U00; op_dest = 5'd0; end
      6'd43: begin op_kind = OP_MUL; op_a = U01; op_b = B_R0; op_dest = T1; end
      6'd44: begin op_kind = OP_SUB; op_a = U01; op_b = B_T1; op_dest = U11; end
      6'd45: begin op_kind = OP_RCP; op_a = U11; op_dest = 5'd1; end
      6'd46: begin op_kind = OP_SUB; op_a = V0; op_b = B_T1; op_dest = V1; end
      6'd47: begin op_kind = OP_MUL; op_a = U01; op_b = B_R0; op_dest = U01; end
      6'd48: begin op_kind = OP_MUL; op_a = V0; op_b = B_R0; op_dest = V0; end
      6'd49: begin op_kind = OP_MUL; op_a = V1; op_b = B_R1; op_dest = V1; end
      6'd50: begin op_kind = OP_SUB; op_a = U01; op_b = B_V1; op_dest = V0; op_last = 1'b1; end
      default: begin op_kind = OP_MUL; op_last = 1'b1; end
    endcase
  end

  // first operand with a 31-bit mantissa split across both multipliers, second with a 16-bit one
  assign solve_a = acc[op_a];

  always_comb begin
    case (op_b)
      B_T1: solve_b = acc[T1];
      B_T2: solve_b = acc[T2];
      B_T3: solve_b = acc[T3];
      B_V1: solve_b = acc[V1];
      B_V2: solve_b = acc[V2];
      default: solve_b = acc[V3];
    endcase
  end

  est_normalize #(
    .WIDTH (31)
  ) u_normalize_wide (
    .value    (solve_a),
    .mantissa (wide_mantissa),
    .exponent (wide_exponent)
  );

  est_normalize #(
    .WIDTH (16)
  ) u_normalize_a (
    .value    (solve_a),
    .mantissa (solve_a_mantissa),
    .exponent (solve_a_exponent)
  );

  est_normalize #(
    .WIDTH (16)
  ) u_normalize_b (
    .value    (solve_b),
    .mantissa (solve_b_mantissa),
    .exponent (solve_b_exponent)
  );

  always_comb begin
    if (op_b == B_R0) begin
      b_mantissa = recip_mantissa[0];
      b_exponent = recip_exponent[0];
    end else if (op_b == B_R1) begin
      b_mantissa = recip_mantissa[1];
      b_exponent = recip_exponent[1];
    end else begin
      b_mantissa = solve_b_mantissa;
      b_exponent = 7'(solve_b_exponent);
    end
    solve_scale = 7'(wide_exponent) + b_exponent - 7'sd28;
  end

  // issue in order, holding an operation while a source or its destination is in flight
  always_comb begin
    case (op_b)
      B_R0: busy_b = recip_busy && !recip_dest;
      B_R1: busy_b = recip_busy && recip_dest;
      B_T1: busy_b = busy_reg[T1];
      B_T2: busy_b = busy_reg[T2];
      B_T3: busy_b = busy_reg[T3];
      B_V1: busy_b = busy_reg[V1];
      B_V2: busy_b = busy_reg[V2];
      default: busy_b = busy_reg[V3];
    endcase
    if (op_kind == OP_RCP) begin
      op_ready = (state == S_SOLVE) && !program_done && !busy_reg[op_a] && !recip_busy;
    end else begin
      op_ready = (state == S_SOLVE) && !program_done && !busy_reg[op_a] && !busy_b && !busy_reg[op_dest];
    end
    pivot_ok = ($signed({solve_a, 10'd0}) > 50'(largest_diagonal)) && (solve_a >= PIVOT_FLOOR);
    op_issue = op_ready && ((op_kind != OP_RCP) || pivot_ok);
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_reg <= 20'd0;
    end else begin
      for (int r = 0; r < 20; r++) begin
        if (op_issue && (op_kind != OP_RCP) && (op_dest == 5'(r))) begin
          busy_reg[r] <= 1'b1;
        end else if (a_valid[2] && (a_dest[2] == 5'(r))) begin
          busy_reg[r] <= 1'b0;
        end
      end
    end
  end

  assign recip_start = op_issue && (op_kind == OP_RCP);

  est_reciprocal u_reciprocal (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (recip_start),
    .divisor  (solve_a_mantissa),
    .busy     (recip_busy),
    .done     (recip_done),
    .quotient (recip_quotient)
  );

  // reciprocal of m 2^e is q 2^(27-e) in the same 2^-28 units
  always_ff @(posedge gclk) begin
    if (recip_start) begin
      recip_dest             <= op_dest[0];
      recip_pending_exponent <= solve_a_exponent;
    end
    if (recip_done) begin
      recip_mantissa[recip_dest] <= recip_quotient;
      recip_exponent[recip_dest] <= 7'sd27 - 7'(recip_pending_exponent);
    end
  end

  // largest diagonal entry for the pivot test
  always_comb begin
    diagonal_pair = (acc[U00] > acc[U11]) ? acc[U00] : acc[U11];
    diagonal_rest = (acc[U22] > acc[U33]) ? acc[U22] : acc[U33];
  end

  always_ff @(posedge gclk) begin
    if (state == S_SOLVE_INIT) begin
      if (four && (diagonal_rest > diagonal_pair)) begin
        largest_diagonal <= diagonal_rest;
      end else begin
        largest_diagonal <= diagonal_pair;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      program_done <= 1'b0;
    end else if (state == S_SOLVE_INIT) begin
      program_done <= 1'b0;
    end else if (op_issue && op_last) begin
      program_done <= 1'b1;
    end
  end

  // steps: x0 and x2 in chips, x1 and x3 plain, all 2^-28
  always_comb begin
    tau_next      = 21'(tau) + 21'((acc[V0] + 40'sd2048) >>> 12);
    amp_los_next  = 17'(amp_los) + 17'((acc[V1] + 40'sd8192) >>> 14);
    delay_next    = 21'(delay) + 21'((acc[V2] + 40'sd2048) >>> 12);
    amp_refl_next = 17'(amp_refl) + 17'((acc[V3] + 40'sd8192) >>> 14);
    tau_sat       = (tau_next > 21'sd524287) ? 20'sd524287 : (tau_next < -21'sd524288) ? -20'sd524288 : tau_next[19:0];
    delay_sat     = (delay_next > 21'sd524287) ? 20'sd524287 : (delay_next < -21'sd524288) ? -20'sd524288 : delay_next[19:0];
    amp_los_sat   = (amp_los_next > 17'sd32767) ? 16'sd32767 : (amp_los_next < -17'sd32768) ? -16'sd32768 : amp_los_next[15:0];
    amp_refl_sat  = (amp_refl_next > 17'sd32767) ? 16'sd32767 : (amp_refl_next < -17'sd32768) ? -16'sd32768 : amp_refl_next[15:0];
    converged       = (acc[V0] < STEP_LIMIT) && (acc[V0] > -STEP_LIMIT);
    reflection_lost = ((amp_refl_sat < B_FLOOR) && (amp_refl_sat > -B_FLOOR)) || (delay_sat < D_LOW) || (delay_sat > D_HIGH);
  end

  // result
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      res_chan     <= 5'd0;
      res_epoch    <= 16'd0;
      res_result   <= 8'd0;
      res_tau      <= 16'd0;
      res_amp_los  <= 16'd0;
      res_delay    <= 16'd0;
      res_amp_refl <= 16'd0;
    end else begin
      if (res_valid && res_ready) begin
        res_valid <= 1'b0;
      end
      if ((state == S_FINISH) && (!res_valid || res_ready)) begin
        res_valid  <= 1'b1;
        res_chan   <= fit_chan;
        res_epoch  <= fit_epoch;
        res_result <= {2'b00, status, 1'b0, iteration};
        if (status == 2'd2) begin
          res_tau      <= 16'd0;
          res_amp_los  <= 16'd0;
          res_delay    <= 16'd0;
          res_amp_refl <= 16'd0;
        end else begin
          res_tau      <= rounded_tau(tau);
          res_amp_los  <= amp_los;
          res_delay    <= (status == 2'd0) ? rounded_delay(delay) : 16'd0;
          res_amp_refl <= (status == 2'd0) ? amp_refl : 16'd0;
        end
      end
    end
  end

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
