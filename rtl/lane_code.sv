module lane_code
  import anticosti_pkg::*;
(
  input  logic                 clk,

  input  logic                 band,
  input  logic                 load_rate,
  input  logic                 load_select,
  input  logic                 load_phase,
  input  logic                 load_state,
  input  logic                 load_line_low,
  input  logic                 load_line_high,
  input  logic                 clear_line,
  input  logic [63:0]          load_data,
  input  logic                 step,

  output logic [TAPS-1:0]      tap_chip,
  output logic [TAPS-1:0]      tap_filled,

  output logic [31:0]          save_phase,
  output logic [47:0]          save_state,
  output logic [63:0]          save_line_low,
  output logic [63:0]          save_line_high
);

  localparam int STAGES = 2 * (TAPS - 1) + 1;
  localparam int HIGH_STAGES = STAGES - 32;

  logic [31:0] rate;
  logic [26:0] select;
  logic [31:0] phase;
  logic [41:0] state;
  logic [STAGES-1:0] line_chip;
  logic [STAGES-1:0] line_filled;

  logic [32:0] phase_sum;
  logic        carry;
  logic [41:0] state_advanced;
  logic        chip_in;
  logic        filled_in;

  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [26:0] cm;
  logic [13:0] cm_count;
  logic        cl_slot;
  logic        reload;
  logic [26:0] cm_shifted;

  assign g1 = state[9:0];
  assign g2 = state[19:10];
  assign cm = state[26:0];
  assign cm_count = state[40:27];
  assign cl_slot = state[41];
  assign reload = (cm_count >= 14'd10229);

  // modular register: bit 0 is the output, which enters bit 26 and the tap stages
  always_comb begin
    cm_shifted[26] = cm[0];
    for (int i = 0; i < 26; i++) begin
      case (i + 1)
        3, 4, 5, 6, 9, 11, 13, 16, 19, 21, 24: cm_shifted[i] = cm[i + 1] ^ cm[0];
        default:                               cm_shifted[i] = cm[i + 1];
      endcase
    end
  end

  // generator advance by one chip
  always_comb begin
    state_advanced = state;
    if (!band) begin
      state_advanced[9:0] = {g1[8:0], g1[2] ^ g1[9]};
      state_advanced[19:10] = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
    end else if (cl_slot) begin
      state_advanced[41] = 1'b0;
    end else begin
      state_advanced[41] = 1'b1;
      if (reload) begin
        state_advanced[26:0] = select;
        state_advanced[40:27] = '0;
      end else begin
        state_advanced[26:0] = cm_shifted;
        state_advanced[40:27] = cm_count + 14'd1;
      end
    end
  end

  assign phase_sum = {1'b0, phase} + {1'b0, rate};

  // The carry of one sample advances the generator in the next cycle, so the
  // chip into the delay line looks ahead through a pending advance. This keeps
  // the output chip of each sample ahead of its own advance.
  always_comb begin
    if (!band) begin
      chip_in = carry ? (g1[8] ^ g2[8]) : (g1[9] ^ g2[9]);
      filled_in = 1'b1;
    end else begin
      chip_in = (carry && !cl_slot) ? (reload ? select[0] : cm[1]) : cm[0];
      filled_in = ~(cl_slot ^ carry);
    end
  end

  // code phase, generator and delay line
  always_ff @(posedge clk) begin
    if (load_rate)
      rate <= load_data[31:0];
    if (load_select)
      select <= load_data[26:0];

    if (load_phase)
      phase <= load_data[31:0];
    else if (step)
      phase <= phase_sum[31:0];

    carry <= step & phase_sum[32];

    if (load_state)
      state <= load_data[41:0];
    else if (carry)
      state <= state_advanced;

    if (clear_line) begin
      line_chip <= '0;
      line_filled <= '0;
    end else if (load_line_low || load_line_high) begin
      for (int s = 0; s < STAGES; s++) begin
        if (s < 32 && load_line_low) begin
          line_chip[s] <= load_data[2 * s];
          line_filled[s] <= load_data[2 * s + 1];
        end
        if (s >= 32 && load_line_high) begin
          line_chip[s] <= load_data[2 * (s - 32)];
          line_filled[s] <= load_data[2 * (s - 32) + 1];
        end
      end
    end else if (step) begin
      line_chip <= {line_chip[STAGES-2:0], chip_in};
      line_filled <= {line_filled[STAGES-2:0], filled_in};
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    assign tap_chip[k] = line_chip[2 * k];
    assign tap_filled[k] = line_filled[2 * k];
  end

  // context save
  assign save_phase = phase;
  assign save_state = {6'd0, state};

  always_comb begin
    save_line_low = '0;
    save_line_high = '0;
    for (int s = 0; s < 32; s++) begin
      save_line_low[2 * s] = line_chip[s];
      save_line_low[2 * s + 1] = line_filled[s];
    end
    for (int s = 0; s < HIGH_STAGES; s++) begin
      save_line_high[2 * s] = line_chip[s + 32];
      save_line_high[2 * s + 1] = line_filled[s + 32];
    end
  end

endmodule
