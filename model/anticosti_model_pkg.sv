package anticosti_model_pkg;

  import anticosti_pkg::*;

  localparam bit BAND_L1 = 1'b0;
  localparam bit BAND_L2 = 1'b1;

  localparam int SAMPLES_PER_BLOCK = 512;
  localparam int CA_LENGTH = 1023;
  localparam int CM_LENGTH = 10230;
  localparam int L2_SLOTS = 2 * CM_LENGTH;
  localparam int PROMPT_TAP = TAPS / 2;
  localparam int DELAY_STAGES = 2 * (TAPS - 1) + 1;
  localparam int SHAPE_WORDS = TAPS / 4;
  localparam int CHANNEL_HIST_WORDS = 3 * SHAPE_WORDS;
  localparam int LANE_HIST_WORDS = CHANNELS_PER_LANE * CHANNEL_HIST_WORDS;
  localparam int SMOOTH_SHIFT = 3;
  localparam int SHAPE_ONE = 16384;

  localparam int CM_TAPS[11] = '{3, 4, 5, 6, 9, 11, 13, 16, 19, 21, 24};

  // wipe-off table, round(7 cos) and round(7 sin) of 2 pi p / 16
  localparam int WIPE_COS[16] = '{7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6};
  localparam int WIPE_SIN[16] = '{0, 3, 5, 6, 7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3};

  // fit outcome codes of the FIT result byte
  localparam int FIT_TWO_PATHS = 0;
  localparam int FIT_LINE_OF_SIGHT = 1;
  localparam int FIT_NONE = 2;

  // The fit is specified bit for bit, so FIT fields must equal the model's.
  localparam int FIT_TAU_TOLERANCE = 0;
  localparam int FIT_AMPLITUDE_TOLERANCE = 0;
  localparam int FIT_DELAY_TOLERANCE = 0;

  // PROMPT flags
  localparam int FLAG_PARTIAL = 0;
  localparam int FLAG_WEAK = 1;
  localparam int FLAG_UPDATED = 2;

  typedef logic [3:0] nibble_queue_t[$];
  typedef logic [7:0] block_samples_t[SAMPLES_PER_BLOCK];
  typedef logic signed [17:0] tap_array_t[TAPS];
  typedef logic signed [31:0] epoch_array_t[TAPS];
  typedef logic signed [15:0] shape_vector_t[TAPS];
  typedef logic signed [15:0] reference_table_t[256];

  typedef struct packed {
    logic [7:0] channel;
    logic [15:0] epoch;
    logic [7:0] flags;
    logic signed [23:0] prompt_i;
    logic signed [23:0] prompt_q;
  } prompt_packet_t;

  typedef struct packed {
    logic [7:0] channel;
    logic [15:0] epoch;
    logic [2:0] iterations;
    logic [1:0] status;
    logic signed [15:0] code_error;
    logic signed [15:0] los_amplitude;
    logic [15:0] reflection_delay;
    logic signed [15:0] reflection_amplitude;
  } fit_packet_t;

  typedef struct packed {
    logic [31:0] sample_count;
  } time_mark_packet_t;

  typedef struct packed {
    logic [15:0] errors;
    logic [15:0] epoch;
    logic [15:0] longest_round;
    logic [15:0] longest_fit;
    logic [23:0] busy_cycles;
  } status_packet_t;

  typedef struct packed {
    logic [7:0] lane;
    logic [7:0] word;
    logic [63:0] data;
  } hist_data_packet_t;

  typedef struct packed {
    logic [7:0] kind;
    prompt_packet_t prompt;
    fit_packet_t fit;
    time_mark_packet_t time_mark;
    status_packet_t status;
    hist_data_packet_t hist_data;
  } chip_packet_t;

  `include "anticosti_model_code.svh"
  `include "anticosti_model_channel.svh"
  `include "anticosti_model_fit.svh"
  `include "anticosti_model_packet.svh"
  `include "anticosti_model_signal.svh"

endpackage
