    // fullscale: one satellite that clips every sample, tracked off the prompt

    // Blocks of an epoch in which the model's tap sum ends below a level. A block
    // sum that starts at 0 and ends there has stepped down across the level.
    function automatic int blocks_below(int channel, channel_words_t words, int first_block, int epoch, int tap,
                                        bit quadrature, int level);
      anticosti_channel model;
      block_samples_t data;
      tap_array_t tap_i;
      tap_array_t tap_q;
      prompt_packet_t prompt;
      int count;

      model = new(channel);
      model.write_carrier_rate(words.carrier_rate);
      model.write_code_rate(words.code_rate);
      model.write_code_select(words.code_select);
      void'(model.write_carrier_phase(words.carrier_phase));
      void'(model.write_code_phase(words.code_phase, words.generator_state));
      model.write_control({6'd0, words.band, 1'b1});

      count = 0;
      for (int b = first_block; b < epoch_first_block(epoch + 1); b++) begin
        for (int t = 0; t < 512; t++) data[t] = scene[words.band].sample(sample0() + longint'(b) * 512 + t);
        model.correlate_block(data, tap_i, tap_q);
        void'(model.dump_block(tap_i, tap_q, b == epoch_first_block(planned_epoch(b)),
                               b == epoch_first_block(planned_epoch(b) + 1) - 1, 16'(planned_epoch(b)),
                               record.eras[era].prompt_floor, prompt));
        if (b >= epoch_first_block(epoch) && int'(quadrature ? tap_q[tap] : tap_i[tap]) < level) count++;
      end
      return count;
    endfunction

    // Channels 2 and 3 track the satellite 0.55 chip late, so that the path lies
    // between taps 5 and 6 and tap 2 still sees about half of it. Their carrier
    // phase words are a quarter and a half cycle ahead of the signal, which turns
    // the sums towards -Q on channel 2 and -I on channel 3. The sums then fall
    // through -16384, where the tap adder borrows through bit 14, tap 2's in about
    // half of the blocks.
    task automatic run_fullscale();
      int channels[$];
      logic [31:0] turns[$];
      int first;
      channel_words_t words[2];
      int deep;

      build_scene(64'hf5, 1.0);
      channel_signal[2] = make_satellite(BAND_L1, 3, 450.0, -1800.0, 0.2, 40.0);
      channel_signal[3] = channel_signal[2];
      void'(scene[BAND_L1].add(channel_signal[2]));
      power_on(24'd256);
      load_reference(triangle_reference());

      channels = '{2, 3};
      turns = '{32'h4000_0000, 32'h8000_0000};
      first = current_block() + 3;
      foreach (channels[n]) begin
        words[n] = channel_words(channels[n], first, 0.55);
        words[n].carrier_phase += turns[n];
        configure(channels[n], words[n]);
      end
      if ($realtime > block_done_time(first - 1) + 3000.0)
        bench_log::miss($sformatf("fullscale: setup ran past block %0d", first - 1));
      wait_until(block_done_time(first - 1) + 3000.0);
      foreach (channels[n]) enable(channels[n], BAND_L1);

      wait_epoch_end(1);
      read_channel_history(2);
      read_channel_history(3);
      wait_fits(1, 2, 100000.0);
      wait_history_replies();
      record.eras[era].final_epoch = 1;

      // the scene must still reach the level, or the run tests nothing
      foreach (channels[n]) begin
        deep = blocks_below(channels[n], words[n], first, 1, 2, n == 0, -16384);
        $display("fullscale: channel %0d tap 2 %s below -16384 in %0d of %0d blocks of epoch 1", channels[n],
                 n == 0 ? "Q" : "I", deep, EPOCH_BLOCKS);
        if (deep == 0)
          bench_log::miss($sformatf("fullscale: channel %0d tap 2 never goes below -16384 in epoch 1", channels[n]));
      end
    endtask
