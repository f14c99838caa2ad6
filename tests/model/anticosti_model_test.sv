module anticosti_model_test;

  import anticosti_pkg::*;
  import anticosti_model_pkg::*;

  int checks;
  int failures;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endfunction

  // C/A code

  // phase selector taps of the G2 output, PRN 1 to 6
  localparam int SELECT_FIRST[6] = '{2, 3, 4, 5, 1, 2};
  localparam int SELECT_SECOND[6] = '{6, 7, 8, 9, 9, 10};

  function automatic void check_ca_code(int prn);
    bit chips[$];
    logic [9:0] g1;
    logic [9:0] g2;
    int first_chips;
    int mismatches;
    bit selected;

    code_sequence(BAND_L1, 32'(ca_g2_initial(prn)), chips);
    check(chips.size() == CA_LENGTH, $sformatf("PRN %0d C/A length %0d", prn, chips.size()));

    first_chips = 0;
    for (int n = 0; n < 10; n++) first_chips = 2 * first_chips + int'(chips[n]);
    check(first_chips == int'(10'(~ca_g2_initial(prn))), $sformatf("PRN %0d first chips %o", prn, first_chips));

    g1 = 10'h3ff;
    g2 = 10'h3ff;
    mismatches = 0;
    for (int n = 0; n < CA_LENGTH; n++) begin
      selected = g2[SELECT_FIRST[prn - 1] - 1] ^ g2[SELECT_SECOND[prn - 1] - 1];
      if ((g1[9] ^ selected) != chips[n]) mismatches++;
      g1 = g1_step(g1);
      g2 = g2_step(g2);
    end
    check(mismatches == 0, $sformatf("PRN %0d against phase selector, %0d chips differ", prn, mismatches));
  endfunction

  function automatic int circular_correlation(bit first[$], bit second[$], int shift);
    int sum;
    sum = 0;
    for (int n = 0; n < first.size(); n++) sum += (first[n] == second[(n + shift) % second.size()]) ? 1 : -1;
    return sum;
  endfunction

  function automatic void check_ca_correlation();
    bit code_one[$];
    bit code_two[$];
    int value;
    int bad_auto;
    int bad_cross;
    int peak;
    logic [47:0] start;
    logic [47:0] state;
    int period;

    code_sequence(BAND_L1, 32'(ca_g2_initial(1)), code_one);
    code_sequence(BAND_L1, 32'(ca_g2_initial(2)), code_two);
    peak = circular_correlation(code_one, code_one, 0);
    bad_auto = 0;
    bad_cross = 0;
    for (int shift = 0; shift < CA_LENGTH; shift++) begin
      if (shift != 0) begin
        value = circular_correlation(code_one, code_one, shift);
        if (value != -1 && value != 63 && value != -65) bad_auto++;
      end
      value = circular_correlation(code_one, code_two, shift);
      if (value != -1 && value != 63 && value != -65) bad_cross++;
    end
    check(peak == CA_LENGTH, $sformatf("C/A autocorrelation peak %0d", peak));
    check(bad_auto == 0, $sformatf("C/A autocorrelation off-peak, %0d shifts outside {-65, -1, 63}", bad_auto));
    check(bad_cross == 0, $sformatf("C/A cross-correlation, %0d shifts outside {-65, -1, 63}", bad_cross));

    start = generator_start(BAND_L1, 32'(ca_g2_initial(3)));
    state = start;
    period = 0;
    do begin
      state = generator_advance(BAND_L1, 32'(ca_g2_initial(3)), state);
      period++;
    end while (state != start && period < 5000);
    check(period == CA_LENGTH, $sformatf("C/A generator period %0d", period));
  endfunction

  // L2 CM code

  function automatic void check_cm_code();
    logic [26:0] register;
    logic [47:0] state;
    logic [47:0] start;
    logic [31:0] code_select;
    int returns;
    int cl_slots;
    bit chip;
    bit valid;

    register = cm_initial(1);
    for (int n = 0; n < CM_LENGTH - 1; n++) register = cm_step(register);
    check(register == cm_final(1), $sformatf("CM PRN 1 final state %o", register));

    code_select = 32'(cm_initial(2));
    start = generator_start(BAND_L2, code_select);
    state = start;
    returns = 0;
    cl_slots = 0;
    for (int n = 1; n <= 2 * L2_SLOTS; n++) begin
      generator_output(BAND_L2, state, chip, valid);
      if (!valid) cl_slots++;
      if (valid != (n % 2 == 1)) returns += 1000;
      state = generator_advance(BAND_L2, code_select, state);
      if (state == start) begin
        returns++;
        if (n != L2_SLOTS && n != 2 * L2_SLOTS) returns += 1000;
      end
      if (n == 2 * CM_LENGTH - 2) check(state[41:27] == {1'b0, 14'(CM_LENGTH - 1)}, "CM chip count in the last CM slot");
      if (n == 2 * CM_LENGTH - 1) check(state == {6'd0, 1'b1, 14'd0, code_select[26:0]}, "CM register reloaded for the last CL slot");
    end
    check(returns == 2, $sformatf("CM generator reload, %0d", returns));
    check(cl_slots == L2_SLOTS, $sformatf("CL slots %0d", cl_slots));

    for (int n = 20455; n < 20465; n++) begin
      check(generator_state_at(BAND_L2, code_select, longint'(n + 1))
            == generator_advance(BAND_L2, code_select, generator_state_at(BAND_L2, code_select, longint'(n))),
            $sformatf("CM state at slot %0d", n + 1));
    end
    check(generator_state_at(BAND_L1, 32'(ca_g2_initial(4)), 1023 + 7) == generator_state_at(BAND_L1, 32'(ca_g2_initial(4)), 7),
          "C/A state at chip index wraps");
  endfunction

  // correlation

  function automatic anticosti_channel tracking_channel(int number, bit band, logic [31:0] code_select,
                                                         real prompt_position, logic [31:0] carrier_rate);
    anticosti_channel channel;
    logic [31:0] phase;
    logic [47:0] state;
    bit accepted;

    channel = new(number);
    channel.write_code_select(code_select);
    channel.write_code_rate(32'h1000_0000);
    channel.write_carrier_rate(carrier_rate);
    accepted = channel.write_carrier_phase(32'd0);
    code_phase_for(band, code_select, prompt_position, 32'h1000_0000, phase, state);
    accepted &= channel.write_code_phase(phase, state);
    check(accepted, "lane-owned writes to a disabled channel");
    channel.write_control({6'd0, band, 1'b1});
    return channel;
  endfunction

  // clean L1 signal on I only, no carrier, aligned with the prompt. Each
  // valid tap sample adds 7, so the prompt is 7 x 512 less the TAPS + 1
  // samples before the prompt stage fills after a restart.
  function automatic void check_correlation_exact();
    anticosti_channel channel;
    satellite_signal satellite;
    band_signal band;
    block_samples_t samples;
    tap_array_t tap_i;
    tap_array_t tap_q;
    prompt_packet_t prompt;
    logic [31:0] code_select;

    code_select = 32'(ca_g2_initial(1));
    channel = tracking_channel(0, BAND_L1, code_select, 100.0, 32'd0);
    satellite = new(BAND_L1, code_select, 100.0, 1.0 / 16.0, 0.0, 0.0, 1.0);
    band = new(64'd1, 0.0);
    band.add(satellite);

    band.block(0, samples);
    channel.correlate_block(samples, tap_i, tap_q);
    void'(channel.dump_block(tap_i, tap_q, 1'b1, 1'b0, 16'd0, 24'd1, prompt));
    check(tap_i[PROMPT_TAP] == 18'sd7 * 18'(SAMPLES_PER_BLOCK - TAPS - 1), $sformatf("prompt of the restart block %0d", tap_i[PROMPT_TAP]));
    check(tap_q[PROMPT_TAP] == 0, "prompt Q without carrier");

    band.block(1, samples);
    channel.correlate_block(samples, tap_i, tap_q);
    check(tap_i[PROMPT_TAP] == 18'sd7 * 18'(SAMPLES_PER_BLOCK), $sformatf("prompt of the second block %0d", tap_i[PROMPT_TAP]));
    check(tap_i[PROMPT_TAP - 8] < 18'sd300 && tap_i[PROMPT_TAP - 8] > -18'sd300, $sformatf("tap one chip early %0d", tap_i[PROMPT_TAP - 8]));
    check(tap_i[PROMPT_TAP - 4] > 18'sd1500 && tap_i[PROMPT_TAP - 4] < 18'sd2100, $sformatf("tap half a chip early %0d", tap_i[PROMPT_TAP - 4]));

    // a restart within an epoch empties the delay line and writes the sums
    channel.write_code_select(code_select);
    band.block(2, samples);
    channel.correlate_block(samples, tap_i, tap_q);
    void'(channel.dump_block(tap_i, tap_q, 1'b0, 1'b0, 16'd0, 24'd1, prompt));
    check(tap_i[PROMPT_TAP] == 18'sd7 * 18'(SAMPLES_PER_BLOCK - TAPS - 1), $sformatf("prompt after a restart %0d", tap_i[PROMPT_TAP]));
    check(channel.sum_i[PROMPT_TAP] == 32'(tap_i[PROMPT_TAP]) && channel.sum_i[0] == 32'(tap_i[0]), "restart block writes its sums");
    check(!channel.restart, "restart cleared by the dump");
  endfunction

  // clean signal at 45 degrees against a carrier phase of 45 degrees, where
  // the wiped sample is (1 x 5 + 1 x 5, 1 x 5 - 1 x 5)
  function automatic void check_wipe_off();
    anticosti_channel channel;
    satellite_signal satellite;
    band_signal band;
    block_samples_t samples;
    tap_array_t tap_i;
    tap_array_t tap_q;
    prompt_packet_t prompt;
    logic [31:0] code_select;
    bit accepted;

    code_select = 32'(ca_g2_initial(5));
    channel = tracking_channel(2, BAND_L1, code_select, 600.0, 32'd0);
    channel.write_control(8'h00);
    accepted = channel.write_carrier_phase(32'h2000_0000);
    check(accepted, "carrier phase written after a disable");
    channel.write_control(8'h01);
    satellite = new(BAND_L1, code_select, 600.0, 1.0 / 16.0, 0.0, 0.125, 1.4142);
    band = new(64'd2, 0.0);
    band.add(satellite);
    for (int b = 0; b < 2; b++) begin
      band.block(b, samples);
      channel.correlate_block(samples, tap_i, tap_q);
      void'(channel.dump_block(tap_i, tap_q, b == 0, 1'b0, 16'd0, 24'd1, prompt));
    end
    check(tap_i[PROMPT_TAP] == 18'sd10 * 18'sd512 && tap_q[PROMPT_TAP] == 18'sd0,
          $sformatf("wiped prompt %0d %0d", tap_i[PROMPT_TAP], tap_q[PROMPT_TAP]));
    check(channel.carrier_phase == 32'h2000_0000, "carrier phase holds at rate 0");
  endfunction

  // clean L2 signal, of which the prompt sees only the CM slots
  function automatic void check_l2_slots();
    anticosti_channel channel;
    satellite_signal satellite;
    band_signal band;
    block_samples_t samples;
    tap_array_t tap_i;
    tap_array_t tap_q;
    prompt_packet_t prompt;
    logic [31:0] code_select;

    code_select = 32'(cm_initial(3));
    channel = tracking_channel(3, BAND_L2, code_select, 20450.0, 32'd0);
    satellite = new(BAND_L2, code_select, 20450.0, 1.0 / 16.0, 0.0, 0.0, 1.0);
    band = new(64'd5, 0.0);
    band.add(satellite);
    for (int b = 0; b < 2; b++) begin
      band.block(b, samples);
      channel.correlate_block(samples, tap_i, tap_q);
      void'(channel.dump_block(tap_i, tap_q, b == 0, 1'b0, 16'd0, 24'd1, prompt));
    end
    check(tap_i[PROMPT_TAP] == 18'sd7 * 18'sd256, $sformatf("L2 prompt across the code reload %0d", tap_i[PROMPT_TAP]));
  endfunction

  // signal with carrier, phase offset and noise, late by a quarter chip
  function automatic void check_correlation_triangle();
    anticosti_channel channel;
    satellite_signal satellite;
    band_signal band;
    block_samples_t samples;
    tap_array_t tap_i;
    tap_array_t tap_q;
    real frequency;
    logic [31:0] code_select;
    logic [31:0] carrier_rate;
    prompt_packet_t prompt;
    real power[TAPS];
    int peak;
    bit monotonic;

    frequency = 1500.0 / 16.368e6;
    code_select = 32'(ca_g2_initial(2));
    carrier_rate = 32'(longint'($floor(frequency * 4294967296.0 + 0.5)));
    channel = tracking_channel(1, BAND_L1, code_select, 300.0, carrier_rate);
    satellite = new(BAND_L1, code_select, 300.0 - 0.25, 1.0 / 16.0, frequency, 0.3, 3.0);
    band = new(64'd7, 1.0);
    band.add(satellite);

    // the epoch sums of blocks 1 to 64, two code periods
    for (int b = 0; b < 65; b++) begin
      band.block(b, samples);
      channel.correlate_block(samples, tap_i, tap_q);
      void'(channel.dump_block(tap_i, tap_q, b <= 1, 1'b0, 16'd0, 24'd1, prompt));
    end
    foreach (power[k]) power[k] = $sqrt(real'(channel.sum_i[k]) ** 2 + real'(channel.sum_q[k]) ** 2);
    peak = 0;
    foreach (power[k]) if (power[k] > power[peak]) peak = k;
    check(peak == PROMPT_TAP + 2, $sformatf("late signal peaks at tap %0d", peak));
    monotonic = 1'b1;
    for (int k = peak - 6; k <= peak; k++) if (power[k] < power[k - 1]) monotonic = 1'b0;
    for (int k = peak + 1; k < TAPS; k++) if (power[k] > power[k - 1]) monotonic = 1'b0;
    check(monotonic, "tap magnitudes rise to the peak and fall after it");
    check(power[peak - 8] < 0.05 * power[peak] && power[peak + 8] < 0.05 * power[peak],
          $sformatf("one chip from the peak %f and %f of %f", power[peak - 8], power[peak + 8], power[peak]));
    check(power[peak - 4] > 0.4 * power[peak] && power[peak - 4] < 0.6 * power[peak],
          $sformatf("half a chip from the peak %f of %f", power[peak - 4], power[peak]));
  endfunction

  // epoch sums, shapes and history

  function automatic void check_shape_arithmetic();
    epoch_array_t sum_i;
    epoch_array_t sum_q;
    shape_vector_t shape;

    foreach (sum_i[k]) begin
      sum_i[k] = 32'sd500;
      sum_q[k] = 32'sd0;
    end
    sum_i[PROMPT_TAP] = 32'sd1000;
    sum_i[0] = -32'sd100000;
    sum_q[1] = 32'sd7777;
    compute_shape(sum_i, sum_q, shape);
    check(shape[2] == 16'sd8191, $sformatf("half shape %0d", shape[2]));
    check(shape[PROMPT_TAP] == 16'sd16384, "prompt forced to 1.0");
    check(shape[0] == -16'sd32768, $sformatf("saturated shape %0d", shape[0]));
    check(shape[1] == 16'sd8191, $sformatf("quadrature tap ignored %0d", shape[1]));
    check(epoch_is_weak(sum_i, sum_q, 24'd1001), "weak below the floor");
    check(!epoch_is_weak(sum_i, sum_q, 24'd1000), "not weak at the floor");

    sum_i[PROMPT_TAP] = -32'sd3000000;
    sum_q[PROMPT_TAP] = 32'sd4000000;
    sum_i[3] = -32'sd3000000;
    sum_q[3] = 32'sd4000000;
    sum_i[4] = 32'sd4000000;
    sum_q[4] = 32'sd3000000;
    compute_shape(sum_i, sum_q, shape);
    check(shape[3] == 16'sd16384 || shape[3] == 16'sd16383, $sformatf("rotated equal tap %0d", shape[3]));
    check(shape[4] == -16'sd6, $sformatf("orthogonal tap %0d", shape[4]));
  endfunction

  function automatic void check_epoch_and_history();
    anticosti_channel channels[CHANNELS_PER_LANE];
    satellite_signal satellite;
    band_signal band;
    block_samples_t samples;
    prompt_packet_t prompt;
    shape_vector_t first_shape;
    logic [63:0] word;
    bit ended;
    bit known;
    int ends;
    int smooth_before;
    logic [31:0] code_select;

    foreach (channels[c]) channels[c] = new(6 + c);
    code_select = 32'(ca_g2_initial(3));
    channels[2] = tracking_channel(8, BAND_L1, code_select, 50.0, 32'd0);
    satellite = new(BAND_L1, code_select, 50.0 - 0.125, 1.0 / 16.0, 0.0, 0.0, 2.0);
    band = new(64'd3, 1.5);
    band.add(satellite);

    // enabled at block 5 of a 16-block epoch
    ends = 0;
    for (int b = 5; b < 48; b++) begin
      band.block(b, samples);
      ended = channels[2].run_block(samples, b % 16 == 0, b % 16 == 15, 16'(b / 16), 24'd256, prompt);
      if (!ended) continue;
      ends++;
      if (ends == 1) begin
        check(prompt.flags == 8'b001, $sformatf("first epoch partial, flags %b", prompt.flags));
        check(!channels[2].history_filled, "history empty after a partial epoch");
      end
      if (ends == 2) begin
        check(prompt.flags == 8'b100, $sformatf("second epoch updated, flags %b", prompt.flags));
        check(prompt.channel == 8'd8 && prompt.epoch == 16'd1, "prompt channel and epoch");
        check(channels[2].history[0] == channels[2].history[1] && channels[2].history[1] == channels[2].history[2],
              "first good epoch fills all three slots");
        check(channels[2].newest_slot == 0, "slot 0 newest after the fill");
        first_shape = channels[2].history[0];
        check(first_shape[PROMPT_TAP] == 16'sd16384, "shape prompt");
        check(first_shape[PROMPT_TAP + 1] > first_shape[PROMPT_TAP - 1], "late signal leans late");
        check(first_shape[PROMPT_TAP - 8] < 16'sd2000 && first_shape[PROMPT_TAP - 8] > -16'sd2000,
              $sformatf("shape one chip early %0d", first_shape[PROMPT_TAP - 8]));
        check(channels[2].sum_i[PROMPT_TAP] == 32'(prompt.prompt_i), "prompt I is the epoch sum");
      end
      if (ends == 3) begin
        check(prompt.flags == 8'b100, "third epoch updated");
        check(channels[2].newest_slot == 1, "slot 1 newest after the second update");
        check(channels[2].history[0] == first_shape, "slot 0 kept");
        smooth_before = int'(first_shape[PROMPT_TAP - 3]);
        check(int'(channels[2].history[2][PROMPT_TAP - 3])
              == smooth_before + ((int'(channels[2].history[1][PROMPT_TAP - 3]) - smooth_before) >>> 3),
              "smoothing by one eighth");
      end
    end
    check(ends == 3, $sformatf("epoch ends %0d", ends));

    word = lane_history_word(channels, 2 * CHANNEL_HIST_WORDS + SHAPE_WORDS + 1, known);
    check(known, "history word known");
    check(word[15:0] == channels[2].history[1][4] && word[63:48] == channels[2].history[1][7], "slot 1 word 1 holds taps 4 to 7");
    word = lane_history_word(channels, 2 * CHANNEL_HIST_WORDS + 2 * SHAPE_WORDS + PROMPT_TAP / 4, known);
    check(word[16 * (PROMPT_TAP % 4) +: 16] == 16'h4000, "smoothed prompt in its word");
    word = lane_history_word(channels, 0, known);
    check(!known, "history of a channel never filled is unknown");

    // weak epoch and a lane-owned write to an enabled channel
    check(!channels[2].write_carrier_phase(32'd5), "carrier phase write dropped while enabled");
    band = new(64'd4, 1.0);
    for (int b = 48; b < 64; b++) begin
      band.block(b, samples);
      ended = channels[2].run_block(samples, b % 16 == 0, b % 16 == 15, 16'(b / 16), 24'd100000, prompt);
    end
    check(ended && prompt.flags == 8'b010, $sformatf("noise only is weak, flags %b", prompt.flags));
    check(channels[2].newest_slot == 1, "weak epoch leaves the history");
  endfunction

  // estimator

  function automatic shape_vector_t two_path_shape(real tau, real reflection, real delay);
    shape_vector_t shape;
    real x;
    real value[TAPS];
    real prompt;
    foreach (value[k]) begin
      x = real'(k - PROMPT_TAP) / 8.0;
      value[k] = triangle(x - tau) + reflection * triangle(x - tau - delay);
    end
    prompt = value[PROMPT_TAP];
    foreach (shape[k]) shape[k] = 16'(quantize(value[k] / prompt, 16384.0, -32768, 32767));
    return shape;
  endfunction

  // prompt 1.0 on an otherwise inverted triangle
  function automatic shape_vector_t inverted_shape();
    shape_vector_t shape;
    shape = two_path_shape(0.0, 0.0, 0.0);
    foreach (shape[k]) if (k != PROMPT_TAP) shape[k] = -shape[k];
    return shape;
  endfunction

  function automatic real triangle(real t);
    real magnitude;
    magnitude = t < 0.0 ? -t : t;
    return magnitude >= 1.0 ? 0.0 : 1.0 - magnitude;
  endfunction

  // fixed-point fit against the exact fit of the same shape: the same status
  // and iteration count, and fields within the accuracy of the interface
  function automatic bit fit_near_exact(shape_vector_t shape, reference_table_t reference, output string text);
    fit_packet_t fit;
    fit_packet_t exact;
    real tau;
    real a;
    real d;
    real b;
    fit = fit_shape(shape, reference);
    exact = fit_shape_real(shape, reference, tau, a, d, b);
    text = $sformatf("fixed %s, exact %s", describe_fit(fit), describe_fit(exact));
    return fit.status == exact.status && fit.iterations == exact.iterations
           && absolute_difference(int'(fit.code_error), int'(exact.code_error)) <= 1
           && absolute_difference(int'(fit.los_amplitude), int'(exact.los_amplitude)) <= 4
           && absolute_difference(int'(fit.reflection_delay), int'(exact.reflection_delay)) <= 2
           && absolute_difference(int'(fit.reflection_amplitude), int'(exact.reflection_amplitude)) <= 4;
  endfunction

  // two paths with noise, from a fixed linear congruential sequence
  function automatic shape_vector_t noisy_shape(ref int unsigned state);
    real value[TAPS];
    real draw[6];
    real x;
    real prompt;
    shape_vector_t shape;
    foreach (draw[n]) begin
      state = state * 1664525 + 1013904223;
      draw[n] = real'(state) / 4294967296.0;
    end
    foreach (value[k]) begin
      x = real'(k - PROMPT_TAP) / 8.0;
      state = state * 1664525 + 1013904223;
      value[k] = triangle(x - (draw[0] - 0.5)) + (draw[1] < 0.3 ? 0.0 : draw[2] - 0.2) * triangle(x - (draw[0] - 0.5) - 0.1 - 0.8 * draw[3])
                 + 0.02 * draw[4] * (real'(state) / 4294967296.0 - 0.5);
    end
    prompt = value[PROMPT_TAP] < 0.3 ? 0.3 : value[PROMPT_TAP];
    foreach (shape[k]) shape[k] = 16'(quantize(value[k] / prompt, 16384.0, -32768, 32767));
    shape[PROMPT_TAP] = 16'sd16384;
    return shape;
  endfunction

  function automatic void check_fit();
    reference_table_t reference;
    fit_packet_t fit;
    fit_packet_t expected;
    shape_vector_t shape;
    real tau;
    real a;
    real d;
    real b;
    real prompt;
    string reason;
    string text;
    int unsigned state;
    int converged;
    int agreed;
    int far;

    reference = triangle_reference();
    check(reference[128] == 16'sd16384 && reference[96] == 16'sd8192 && reference[64] == 16'sd0 && reference[200] == 16'sd0,
          "triangle reference entries");

    // interpolation between entries, and the table edges
    fit = fit_shape(two_path_shape(0.0, 0.0, 0.0), reference);
    check(fit.status == 2'(FIT_LINE_OF_SIGHT) && fit.iterations == 3'd2 && fit.code_error == 0 && fit.los_amplitude == 16'sd16384
          && fit.reflection_delay == 0 && fit.reflection_amplitude == 0,
          $sformatf("pure reference falls back to line of sight, %s", describe_fit(fit)));
    check(fit_shape(inverted_shape(), reference).status == 2'(FIT_NONE), "inverted shape gives no fit");

    // the fixed-point fit against the exact one on clean shapes
    check(fit_near_exact(two_path_shape(0.0, 0.3, 0.375), reference, text), $sformatf("reflection 0.3 at 0.375 chip: %s", text));
    check(fit_near_exact(two_path_shape(0.0, 0.3, 0.4), reference, text), $sformatf("reflection 0.3 at 0.4 chip: %s", text));
    check(fit_near_exact(two_path_shape(0.1, 0.0, 0.0), reference, text), $sformatf("reference shape 0.1 chip late: %s", text));

    // Noisy shapes. Where the exact fit converges with a line-of-sight
    // amplitude of at least 1/4, the fixed-point fit must be within its
    // accuracy. Elsewhere only the share that agrees in status and
    // iterations is checked, since a fit that runs four iterations without
    // converging depends on every rounding.
    state = 32'd20261;
    converged = 0;
    agreed = 0;
    far = 0;
    for (int n = 0; n < 600; n++) begin
      shape = noisy_shape(state);
      fit = fit_shape(shape, reference);
      expected = fit_shape_real(shape, reference, tau, a, d, b);
      if (fit.status == expected.status && fit.iterations == expected.iterations) agreed++;
      if (expected.iterations < 4 && expected.los_amplitude >= 16'sd4096) begin
        converged++;
        if (!fit_near_exact(shape, reference, text)) begin
          far++;
          if (far <= 3) $display("fit of noisy shape %0d beyond the accuracy: %s", n, text);
        end
      end
    end
    check(far == 0 && converged >= 50, $sformatf("%0d of %0d converged noisy fits beyond the accuracy", far, converged));
    check(agreed >= 588, $sformatf("%0d of 600 noisy fits agree in status and iterations", agreed));
    $display("noisy fits: %0d of 600 agree with the exact fit in status and iterations, %0d converged", agreed, converged);

    // against the true paths
    fit = fit_shape_real(two_path_shape(0.0, 0.3, 0.4), reference, tau, a, d, b);
    prompt = 1.0 + 0.3 * 0.6;
    check(fit.status == 2'(FIT_TWO_PATHS), "two paths fitted");
    check(absolute_difference(int'(fit.code_error), 0) <= 16, $sformatf("two-path tau %0d", fit.code_error));
    check(absolute_difference(int'(fit.los_amplitude), quantize(1.0 / prompt, 16384.0, 0, 32767)) <= 4,
          $sformatf("two-path a %0d", fit.los_amplitude));
    check(absolute_difference(int'(fit.reflection_delay), quantize(0.4, 4096.0, 0, 65535)) <= 64,
          $sformatf("two-path d %0d", fit.reflection_delay));
    check(absolute_difference(int'(fit.reflection_amplitude), quantize(0.3 / prompt, 16384.0, 0, 32767)) <= 4,
          $sformatf("two-path b %0d", fit.reflection_amplitude));

    // the bench compares FIT packets exactly
    fit = fit_shape(two_path_shape(0.0, 0.3, 0.4), reference);
    expected = fit;
    check(fit_matches(expected, fit, reason), "fit compare accepts an equal fit");
    expected.code_error = fit.code_error + 16'sd1;
    check(!fit_matches(expected, fit, reason) && reason == "code-phase error", "fit compare rejects 1 LSB of tau");
    expected = fit;
    expected.reflection_amplitude = fit.reflection_amplitude - 16'sd1;
    check(!fit_matches(expected, fit, reason) && reason == "reflection amplitude", "fit compare rejects 1 LSB of b");
    expected = fit;
    expected.iterations = fit.iterations + 3'd1;
    check(!fit_matches(expected, fit, reason), "fit compare rejects another iteration count");
  endfunction

  // packets

  function automatic string nibble_text(nibble_queue_t nibbles);
    string text;
    text = "";
    foreach (nibbles[n]) text = {text, $sformatf("%h", nibbles[n])};
    return text;
  endfunction

  function automatic void check_host_packet(nibble_queue_t nibbles, logic [7:0] kind, logic [95:0] fields, string text);
    logic [7:0] parsed_kind;
    logic [95:0] parsed_fields;
    bit parsed;
    check(nibble_text(nibbles) == text, $sformatf("packet %h nibbles %s", kind, nibble_text(nibbles)));
    check(nibbles.size() == packet_nibbles(kind), $sformatf("packet %h length", kind));
    parsed = parse_host_packet(nibbles, parsed_kind, parsed_fields);
    check(parsed && parsed_kind == kind && parsed_fields == fields, $sformatf("packet %h round trip", kind));
  endfunction

  function automatic void check_packets();
    chip_packet_t packet;
    prompt_packet_t prompt;
    fit_packet_t fit;
    status_packet_t status;
    hist_data_packet_t hist;
    time_mark_packet_t mark;
    nibble_queue_t nibbles;
    logic [7:0] kind;
    logic [95:0] fields;
    bit parsed;

    check_host_packet(chan_ctrl_packet(23, 8'h03), PKT_CHAN_CTRL, 96'h1703, "011703");
    check_host_packet(carr_rate_packet(1, 32'hfedc_ba98), PKT_CARR_RATE, 96'h01_fedcba98, "0201fedcba98");
    check_host_packet(code_rate_packet(2, 32'h1000_0000), PKT_CODE_RATE, 96'h02_10000000, "030210000000");
    check_host_packet(code_sel_packet(3, 32'h0000_0337), PKT_CODE_SEL, 96'h03_00000337, "040300000337");
    check_host_packet(carr_phase_packet(4, 32'h8000_0001), PKT_CARR_PHASE, 96'h04_80000001, "050480000001");
    check_host_packet(code_phase_packet(5, 32'h1234_5678, 48'habcd_ef01_2345), PKT_CODE_PHASE, 96'h05_12345678_abcdef012345,
                      "060512345678abcdef012345");
    check_host_packet(epoch_cfg_packet(8'd16, 24'h000100), PKT_EPOCH_CFG, 96'h10_000100, "1010000100");
    check_host_packet(ref_write_packet(8'h80, 16'h4000), PKT_REF_WRITE, 96'h80_4000, "11804000");
    check_host_packet(status_req_packet(), PKT_STATUS_REQ, 96'h0, "12");
    check_host_packet(hist_read_packet(8'd3, 8'd107), PKT_HIST_READ, 96'h03_6b, "13036b");

    nibbles = carr_rate_packet(1, 32'd5);
    void'(nibbles.pop_back());
    parsed = parse_host_packet(nibbles, kind, fields);
    check(!parsed, "short host packet rejected");

    prompt = '{channel: 8'd17, epoch: 16'hbeef, flags: 8'h04, prompt_i: -24'sd8388608, prompt_q: 24'sd1234567};
    nibbles = prompt_nibbles(prompt);
    parsed = parse_chip_packet(nibbles, packet);
    check(parsed && nibbles.size() == 22 && packet.kind == PKT_PROMPT && packet.prompt == prompt, "PROMPT round trip");
    check(nibble_text(nibbles) == "8111beef0480000012d687", $sformatf("PROMPT nibbles %s", nibble_text(nibbles)));

    fit = '{channel: 8'd9, epoch: 16'd300, iterations: 3'd3, status: 2'd1, code_error: -16'sd410,
            los_amplitude: 16'sd16000, reflection_delay: 16'd0, reflection_amplitude: 16'sd0};
    nibbles = fit_nibbles(fit);
    parsed = parse_chip_packet(nibbles, packet);
    check(parsed && nibbles.size() == 26 && packet.kind == PKT_FIT && packet.fit == fit, "FIT round trip");
    check(nibble_text(nibbles) == "8209012c13fe663e8000000000", $sformatf("FIT nibbles %s", nibble_text(nibbles)));

    mark = '{sample_count: 32'h0123_4567};
    nibbles = time_mark_nibbles(mark);
    parsed = parse_chip_packet(nibbles, packet);
    check(parsed && nibbles.size() == 10 && packet.kind == PKT_TIME_MARK && packet.time_mark == mark, "TIME_MARK round trip");

    status = '{errors: 16'h1f0f, epoch: 16'd2, longest_round: 16'd3480, longest_fit: 16'd1400, busy_cycles: 24'd34000};
    nibbles = status_nibbles(status);
    parsed = parse_chip_packet(nibbles, packet);
    check(parsed && nibbles.size() == 24 && packet.kind == PKT_STATUS && packet.status == status, "STATUS round trip");

    hist = '{lane: 8'd2, word: 8'd35, data: 64'h4000_1234_8000_7fff};
    nibbles = hist_data_nibbles(hist);
    parsed = parse_chip_packet(nibbles, packet);
    check(parsed && nibbles.size() == 22 && packet.kind == PKT_HIST_DATA && packet.hist_data == hist, "HIST_DATA round trip");
    check(nibble_text(nibbles) == "8502234000123480007fff",
          $sformatf("HIST_DATA nibbles %s", nibble_text(nibbles)));

    nibbles.push_back(4'h0);
    parsed = parse_chip_packet(nibbles, packet);
    check(!parsed, "long chip packet rejected");
    nibbles = hist_data_nibbles(hist);
    nibbles[0] = 4'h8;
    nibbles[1] = 4'h6;
    parsed = parse_chip_packet(nibbles, packet);
    check(!parsed, "unknown chip packet type rejected");
    nibbles = fit_nibbles(fit);
    nibbles[9] = 4'hb;
    parsed = parse_chip_packet(nibbles, packet);
    check(!parsed, "FIT with a reserved result bit rejected");
  endfunction

  // signal source

  function automatic void check_signal();
    band_signal first;
    band_signal second;
    satellite_signal satellite;
    bit same;
    bit in_range;
    int sum;
    real mean_square;
    logic [7:0] value;
    logic [31:0] code_select;

    code_select = 32'(cm_initial(1));
    satellite = new(BAND_L2, code_select, 0.0, 1.0 / 16.0, 0.01, 0.0, 2.0);
    first = new(64'd11, 2.0);
    second = new(64'd11, 2.0);
    first.add(satellite);
    second.add(satellite);
    same = 1'b1;
    for (longint n = 0; n < 2000; n++) if (first.sample(n) != second.sample(n)) same = 1'b0;
    check(same, "same seed gives the same samples");

    first = new(64'd12, 3.0);
    in_range = 1'b1;
    mean_square = 0.0;
    sum = 0;
    for (longint n = 0; n < 20000; n++) begin
      value = first.sample(n);
      sum += int'($signed(value[7:4]));
      mean_square += real'(int'($signed(value[7:4]))) ** 2;
    end
    mean_square /= 20000.0;
    check(sum > -1000 && sum < 1000, $sformatf("noise mean %0d over 20000", sum));
    check(mean_square > 7.5 && mean_square < 10.0, $sformatf("noise power %f", mean_square));
  endfunction

  initial begin
    checks = 0;
    failures = 0;
    for (int prn = 1; prn <= 6; prn++) check_ca_code(prn);
    check_ca_correlation();
    check_cm_code();
    check_correlation_exact();
    check_wipe_off();
    check_l2_slots();
    check_correlation_triangle();
    check_shape_arithmetic();
    check_epoch_and_history();
    check_fit();
    check_packets();
    check_signal();

    if (failures == 0) begin
      $display("PASS %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL %0d of %0d checks", failures, checks);
      $fatal(1, "model self-check failed");
    end
  end

endmodule
