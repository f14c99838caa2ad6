module status_regs (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [3:0]  stat_busy,
  input  logic [3:0]  stat_overrun,
  input  logic [3:0]  stat_cfg_drop,
  input  logic        error_framing,
  input  logic        error_unknown,
  input  logic        error_field,
  input  logic        error_overflow,
  input  logic        mark_lost,

  input  logic [15:0] epoch,
  input  logic [15:0] fit_cycles_max,
  input  logic [23:0] busy_cycles,

  input  logic        report_taken,
  output logic [84:0] report
);

  logic [3:0]       busy_in;
  logic [3:0]       overrun_in;
  logic [3:0]       cfg_drop_in;
  logic [3:0]       busy_seen;
  logic [12:0]      errors;
  logic [12:0]      errors_new;
  logic [3:0][15:0] round_count;
  logic [15:0]      round_max;
  logic [1:0]       round_lane;

  // lane status registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_in     <= 4'b0000;
      overrun_in  <= 4'b0000;
      cfg_drop_in <= 4'b0000;
      busy_seen   <= 4'b0000;
    end else begin
      busy_in     <= stat_busy;
      overrun_in  <= stat_overrun;
      cfg_drop_in <= stat_cfg_drop;
      busy_seen   <= busy_in;
    end
  end

  // sticky errors, cleared by the report that carries them
  assign errors_new = {mark_lost, error_overflow, error_field, error_unknown, error_framing, cfg_drop_in, overrun_in};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= 13'd0;
    end else if (report_taken) begin
      errors <= errors_new;
    end else begin
      errors <= errors | errors_new;
    end
  end

  // longest lane round
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_count <= '0;
      round_max   <= 16'd0;
      round_lane  <= 2'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (busy_in[k] && !busy_seen[k]) begin
          round_count[k] <= 16'd1;
        end else if (busy_in[k] && round_count[k] != 16'hffff) begin
          round_count[k] <= round_count[k] + 16'd1;
        end
      end
      round_lane <= round_lane + 2'd1;
      if (round_count[round_lane] > round_max) begin
        round_max <= round_count[round_lane];
      end
    end
  end

  assign report = {errors, epoch, round_max, fit_cycles_max, busy_cycles};

endmodule
