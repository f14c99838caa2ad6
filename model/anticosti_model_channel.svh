function automatic longint shift_arithmetic(longint value, int shift);
  if (shift >= 0) return value >>> shift;
  return value <<< (-shift);
endfunction

function automatic longint saturate(longint value, longint low, longint high);
  if (value < low) return low;
  if (value > high) return high;
  return value;
endfunction

function automatic int bit_length(longint value);
  int length;
  length = 0;
  while (value > 0) begin
    length++;
    value = value >> 1;
  end
  return length;
endfunction

function automatic longint prompt_magnitude(epoch_array_t sum_i, epoch_array_t sum_q);
  longint magnitude_i;
  longint magnitude_q;
  magnitude_i = longint'(sum_i[PROMPT_TAP]);
  magnitude_q = longint'(sum_q[PROMPT_TAP]);
  if (magnitude_i < 0) magnitude_i = -magnitude_i;
  if (magnitude_q < 0) magnitude_q = -magnitude_q;
  return magnitude_i > magnitude_q ? magnitude_i : magnitude_q;
endfunction

function automatic bit epoch_is_weak(epoch_array_t sum_i, epoch_array_t sum_q, logic [23:0] prompt_floor);
  longint floor_value;
  floor_value = prompt_floor == 0 ? 1 : longint'(prompt_floor);
  return prompt_magnitude(sum_i, sum_q) < floor_value;
endfunction

// shape unit, for an epoch that is not weak
function automatic void compute_shape(epoch_array_t sum_i, epoch_array_t sum_q, output shape_vector_t shape);
  int shift;
  longint prompt_i;
  longint prompt_q;
  longint magnitude_squared;
  longint reciprocal;
  longint tap_i;
  longint tap_q;
  longint product;

  shift = bit_length(prompt_magnitude(sum_i, sum_q)) - 11;
  prompt_i = shift_arithmetic(longint'(sum_i[PROMPT_TAP]), shift);
  prompt_q = shift_arithmetic(longint'(sum_q[PROMPT_TAP]), shift);
  magnitude_squared = prompt_i * prompt_i + prompt_q * prompt_q;
  reciprocal = (64'sd1 <<< 37) / magnitude_squared;

  for (int k = 0; k < TAPS; k++) begin
    tap_i = saturate(shift_arithmetic(longint'(sum_i[k]), shift), -8192, 8191);
    tap_q = saturate(shift_arithmetic(longint'(sum_q[k]), shift), -8192, 8191);
    product = (tap_i * prompt_i + tap_q * prompt_q) * reciprocal;
    shape[k] = 16'(saturate(product >>> 23, -32768, 32767));
  end
  shape[PROMPT_TAP] = 16'(SHAPE_ONE);
endfunction

function automatic logic [63:0] shape_word(shape_vector_t shape, int word);
  logic [63:0] data;
  for (int i = 0; i < 4; i++) data[16 * i +: 16] = shape[4 * word + i];
  return data;
endfunction

class anticosti_channel;

  int number;

  // host-owned words and control flops
  logic [7:0] control;
  logic [31:0] carrier_rate;
  logic [31:0] code_rate;
  logic [31:0] code_select;

  // lane-owned words
  logic [31:0] carrier_phase;
  logic [31:0] code_phase;
  logic [47:0] generator_state;
  bit delay_chip[DELAY_STAGES];
  bit delay_valid[DELAY_STAGES];

  bit restart;
  bit block_restart;
  bit epoch_partial;
  epoch_array_t sum_i;
  epoch_array_t sum_q;

  // history: slot 0, slot 1, smoothed
  shape_vector_t history[3];
  bit history_filled;
  bit history_known;
  int newest_slot;

  function new(int number);
    this.number = number;
    control = '0;
    carrier_rate = '0;
    code_rate = '0;
    code_select = '0;
    carrier_phase = '0;
    code_phase = '0;
    generator_state = '0;
    foreach (delay_chip[s]) begin
      delay_chip[s] = 1'b0;
      delay_valid[s] = 1'b0;
    end
    foreach (sum_i[k]) begin
      sum_i[k] = '0;
      sum_q[k] = '0;
    end
    history_known = 1'b0;
    newest_slot = 0;
    reset();
  endfunction

  // reset leaves the SRAM words (sums, contexts, shapes) and the band as they were
  function void reset();
    control[0] = 1'b0;
    restart = 1'b1;
    block_restart = 1'b0;
    epoch_partial = 1'b0;
    history_filled = 1'b0;
  endfunction

  function bit enabled();
    return control[0];
  endfunction

  function bit band();
    return control[1];
  endfunction

  // configuration writes

  function void write_control(logic [7:0] value);
    if ((value[0] && !control[0]) || value[1] != control[1]) restart = 1'b1;
    control = value;
  endfunction

  function void write_carrier_rate(logic [31:0] value);
    carrier_rate = value;
  endfunction

  function void write_code_rate(logic [31:0] value);
    code_rate = value;
  endfunction

  function void write_code_select(logic [31:0] value);
    code_select = value;
    restart = 1'b1;
  endfunction

  // lane-owned writes return 0 when dropped
  function bit write_carrier_phase(logic [31:0] value);
    if (enabled()) return 1'b0;
    carrier_phase = value;
    restart = 1'b1;
    return 1'b1;
  endfunction

  function bit write_code_phase(logic [31:0] phase, logic [47:0] state);
    if (enabled()) return 1'b0;
    code_phase = phase;
    generator_state = state;
    restart = 1'b1;
    return 1'b1;
  endfunction

  // one block of 512 samples of the channel's band
  function void correlate_block(block_samples_t samples, output tap_array_t tap_i, output tap_array_t tap_q);
    int sample_i;
    int sample_q;
    int wiped_i;
    int wiped_q;
    int phase;
    bit chip;
    bit valid;
    logic [32:0] code_next;

    block_restart = restart;
    if (restart) begin
      foreach (delay_valid[s]) begin
        delay_chip[s] = 1'b0;
        delay_valid[s] = 1'b0;
      end
    end
    foreach (tap_i[k]) begin
      tap_i[k] = '0;
      tap_q[k] = '0;
    end

    for (int t = 0; t < SAMPLES_PER_BLOCK; t++) begin
      sample_i = int'($signed(samples[t][7:4]));
      sample_q = int'($signed(samples[t][3:0]));
      phase = int'(carrier_phase[31:28]);
      wiped_i = sample_i * WIPE_COS[phase] + sample_q * WIPE_SIN[phase];
      wiped_q = sample_q * WIPE_COS[phase] - sample_i * WIPE_SIN[phase];

      for (int k = 0; k < TAPS; k++) begin
        if (delay_valid[2 * k]) begin
          if (delay_chip[2 * k]) begin
            tap_i[k] = tap_i[k] - 18'(wiped_i);
            tap_q[k] = tap_q[k] - 18'(wiped_q);
          end else begin
            tap_i[k] = tap_i[k] + 18'(wiped_i);
            tap_q[k] = tap_q[k] + 18'(wiped_q);
          end
        end
      end

      // the chip that enters stage 0 is the generator output of this sample,
      // taken before the code advance of the same sample
      generator_output(band(), generator_state, chip, valid);
      carrier_phase = carrier_phase + carrier_rate;
      code_next = {1'b0, code_phase} + {1'b0, code_rate};
      code_phase = code_next[31:0];
      if (code_next[32]) generator_state = generator_advance(band(), code_select, generator_state);
      for (int s = DELAY_STAGES - 1; s > 0; s--) begin
        delay_chip[s] = delay_chip[s - 1];
        delay_valid[s] = delay_valid[s - 1];
      end
      delay_chip[0] = chip;
      delay_valid[0] = valid;
    end
  endfunction

  // the lane skipped a block of the current epoch (overrun)
  function void mark_skipped();
    epoch_partial = 1'b1;
  endfunction

  // block-end dump, 1 with the PROMPT fields at the end of an epoch
  function bit dump_block(tap_array_t tap_i, tap_array_t tap_q, bit first_of_epoch, bit last_of_epoch,
                          logic [15:0] epoch, logic [23:0] prompt_floor, output prompt_packet_t prompt);
    shape_vector_t shape;
    bit weak_epoch;

    for (int k = 0; k < TAPS; k++) begin
      if (first_of_epoch || block_restart) begin
        sum_i[k] = 32'(tap_i[k]);
        sum_q[k] = 32'(tap_q[k]);
      end else begin
        sum_i[k] = sum_i[k] + 32'(tap_i[k]);
        sum_q[k] = sum_q[k] + 32'(tap_q[k]);
      end
    end
    if (block_restart) begin
      epoch_partial = 1'b1;
      history_filled = 1'b0;
      restart = 1'b0;
      block_restart = 1'b0;
    end

    prompt = '0;
    if (!last_of_epoch) return 1'b0;

    weak_epoch = epoch_is_weak(sum_i, sum_q, prompt_floor);
    prompt.channel = 8'(number);
    prompt.epoch = epoch;
    prompt.flags[FLAG_PARTIAL] = epoch_partial;
    prompt.flags[FLAG_WEAK] = weak_epoch;
    prompt.flags[FLAG_UPDATED] = !epoch_partial && !weak_epoch;
    prompt.prompt_i = 24'(saturate(longint'(sum_i[PROMPT_TAP]), -(64'sd1 <<< 23), (64'sd1 <<< 23) - 1));
    prompt.prompt_q = 24'(saturate(longint'(sum_q[PROMPT_TAP]), -(64'sd1 <<< 23), (64'sd1 <<< 23) - 1));

    if (prompt.flags[FLAG_UPDATED]) begin
      compute_shape(sum_i, sum_q, shape);
      update_history(shape);
    end
    epoch_partial = 1'b0;
    return 1'b1;
  endfunction

  function bit run_block(block_samples_t samples, bit first_of_epoch, bit last_of_epoch,
                         logic [15:0] epoch, logic [23:0] prompt_floor, output prompt_packet_t prompt);
    tap_array_t tap_i;
    tap_array_t tap_q;
    correlate_block(samples, tap_i, tap_q);
    return dump_block(tap_i, tap_q, first_of_epoch, last_of_epoch, epoch, prompt_floor, prompt);
  endfunction

  function void update_history(shape_vector_t shape);
    int difference;

    if (!history_filled) begin
      history[0] = shape;
      history[1] = shape;
      history[2] = shape;
      newest_slot = 0;
      history_filled = 1'b1;
      history_known = 1'b1;
      return;
    end

    newest_slot = 1 - newest_slot;
    history[newest_slot] = shape;
    for (int k = 0; k < TAPS; k++) begin
      difference = int'(shape[k]) - int'(history[2][k]);
      history[2][k] = 16'(int'(history[2][k]) + (difference >>> SMOOTH_SHIFT));
    end
  endfunction

  function shape_vector_t smoothed_shape();
    return history[2];
  endfunction

  // word of this channel's 3W history words: slot 0, slot 1, smoothed
  function logic [63:0] history_word(int offset, output bit known);
    known = history_known;
    return shape_word(history[offset / SHAPE_WORDS], offset % SHAPE_WORDS);
  endfunction

  // context words 6 and 7 of u_acc, chip above valid in each stage
  function logic [63:0] delay_line_word(int index);
    logic [63:0] data;
    data = '0;
    for (int s = 32 * index; s < 32 * index + 32 && s < DELAY_STAGES; s++) begin
      data[2 * (s - 32 * index)] = delay_chip[s];
      data[2 * (s - 32 * index) + 1] = delay_valid[s];
    end
    return data;
  endfunction

endclass

// u_hist word of a lane, as a HIST_READ returns it
function automatic logic [63:0] lane_history_word(anticosti_channel channels[CHANNELS_PER_LANE], int word, output bit known);
  known = 1'b0;
  if (word < 0 || word >= LANE_HIST_WORDS) return 'x;
  return channels[word / CHANNEL_HIST_WORDS].history_word(word % CHANNEL_HIST_WORDS, known);
endfunction
