    // scenes

    function automatic real wrap(real value, real length);
      return value - length * $floor(value / length);
    endfunction

    function automatic void build_scene(logic [63:0] seed, real noise_sigma);
      scene[BAND_L1] = new(seed, noise_sigma);
      scene[BAND_L2] = new(seed ^ 64'h0000_5a5a_0000_a5a5, noise_sigma);
    endfunction

    // one satellite per channel, L1 on even channels, reflections on every third
    function automatic void full_sky(real amplitude);
      bit band;
      real code_phase;
      for (int c = 0; c < CHANNELS; c++) begin
        band = c % 2 == 0 ? BAND_L1 : BAND_L2;
        code_phase = band == BAND_L1 ? wrap(37.0 + 83.3 * c, 1023.0) : wrap(511.0 + 1693.7 * c, 20460.0);
        channel_signal[c] = make_satellite(band, c / 2 + 1, code_phase, -3500.0 + 310.0 * c, 0.07 * c, amplitude);
        if (c % 3 == 0) channel_signal[c].set_reflection(0.3 + 0.06 * (c % 5), 0.4, 0.0);
        void'(scene[band].add(channel_signal[c]));
      end
    endfunction

    function automatic void enable_scene();
      scene_ready = 1'b1;
    endfunction

    task automatic power_on(logic [23:0] prompt_floor);
      enable_scene();
      apply_reset(320.0);
      repeat (4) @(posedge host_clk);
      fork
        set_epoch(8'd16, prompt_floor);
        align();
      join
    endtask

    // The first block leaves room for about 3.3 us of packets per channel.
    task automatic start_all(int channels[$], real code_offset, output int first_block);
      first_block = current_block() + 3 + int'($floor(3300.0 * channels.size() / (512.0 * sample_period)));
      foreach (channels[n]) start_channel(channels[n], first_block, code_offset);
      if ($realtime > block_done_time(first_block - 1) + 3000.0)
        bench_log::miss($sformatf("setup ran past block %0d, the channels will start a block late", first_block - 1));
      wait_until(block_done_time(first_block - 1) + 3000.0);
      foreach (channels[n]) enable(channels[n], channel_signal[channels[n]].band);
    endtask

    task automatic wait_fits(int epoch, int count, real timeout_ns);
      realtime limit;
      int seen;
      limit = $realtime + timeout_ns;
      forever begin
        seen = 0;
        foreach (record.received[n])
          if (record.received[n].era == era && record.received[n].packet.kind == PKT_FIT
              && record.received[n].packet.fit.epoch == 16'(epoch)) seen++;
        if (seen >= count || $realtime >= limit) break;
        @(negedge host_clk);
      end
    endtask

    task automatic wait_quiet(int cycles);
      int idle;
      idle = 0;
      while (idle < cycles) begin
        @(negedge host_clk);
        idle = host_tx_frame === 1'b1 ? 0 : idle + 1;
      end
    endtask

    task automatic wait_history_replies();
      realtime limit;
      int requests;
      int replies;
      limit = $realtime + 200000.0;
      forever begin
        requests = 0;
        replies = 0;
        foreach (record.history_requests[q]) if (record.history_requests[q].era == era) requests++;
        foreach (record.received[n])
          if (record.received[n].era == era && record.received[n].packet.kind == PKT_HIST_DATA) replies++;
        if (replies >= requests || $realtime >= limit) break;
        repeat (16) @(negedge host_clk);
      end
    endtask

    function automatic received_packet find_prompt(int era_number, int channel, int epoch);
      return record.find(PKT_PROMPT, era_number, channel, epoch);
    endfunction

    function automatic received_packet find_fit(int era_number, int channel, int epoch);
      return record.find(PKT_FIT, era_number, channel, epoch);
    endfunction

    // workload: 24 channels for five epochs, the last two polled by the host

    task automatic run_workload();
      status_packet_t status;
      int channels[$];
      int first;
      real msps;

      build_scene(64'h77, 1.8);
      full_sky(0.45);
      power_on(24'd256);
      load_reference(triangle_reference());
      for (int c = 0; c < CHANNELS; c++) channels.push_back(c);
      start_all(channels, 0.02, first);

      wait_epoch_end(2);
      wait_fits(2, CHANNELS, 600000.0);
      request_status(status, "workload");
      if (status.errors != 0) bench_log::miss($sformatf("workload: STATUS errors %h", status.errors));
      if (status.longest_round == 0) bench_log::miss("workload: longest lane round is 0");
      else begin
        msps = real'(CHANNELS * 512) / (real'(status.longest_round) * 7.299e-3);
        $display("FIGURE channel_msps %0.1f", msps);
      end
      $display("FIGURE fit_cycles_max %0d", status.longest_fit);
      $display("FIGURE est_busy_cycles %0d", status.busy_cycles);
      $display("longest lane round %0d core cycles", status.longest_round);
      check_status_figures(status, 3, 1, CHANNELS_PER_LANE);
      poll_across_epoch_ends();
    endtask

    // STATUS figures against the work that the packets show. Each channel of
    // the busiest lane takes at least 512 cycles of its round, and the
    // 393 M channel-samples/s target allows a round of one block period. A
    // fit takes at least 9 cycles per tap and iteration and at most 1,400
    // cycles. The estimator's busy count covers the fits of the epoch before
    // the last complete one.
    function automatic void check_status_figures(status_packet_t status, int epoch_now, int fitted_epoch,
                                                 int lane_channels);
      int block_cycles;
      int iterations_most;
      int fits;
      int fit_floor;
      fit_packet_t fit;

      block_cycles = int'(real'(SAMPLES_PER_BLOCK) * sample_period / core_period);
      if (int'(status.epoch) != epoch_now)
        bench_log::miss($sformatf("STATUS epoch %0d, expected epoch %0d in progress", status.epoch, epoch_now));
      if (int'(status.longest_round) < lane_channels * SAMPLES_PER_BLOCK || int'(status.longest_round) > block_cycles)
        bench_log::miss($sformatf("STATUS longest lane round %0d, expected %0d to %0d for %0d channels in a lane",
                                  status.longest_round, lane_channels * SAMPLES_PER_BLOCK, block_cycles, lane_channels));

      iterations_most = 0;
      fits = 0;
      fit_floor = 0;
      foreach (record.received[n]) begin
        if (record.received[n].era != era || record.received[n].packet.kind != PKT_FIT) continue;
        fit = record.received[n].packet.fit;
        if (int'(fit.iterations) > iterations_most) iterations_most = int'(fit.iterations);
        if (int'(fit.epoch) != fitted_epoch) continue;
        fits++;
        fit_floor += 9 * TAPS * int'(fit.iterations);
      end
      if (int'(status.longest_fit) < 9 * TAPS * iterations_most || int'(status.longest_fit) > 1400)
        bench_log::miss($sformatf("STATUS longest fit %0d, expected %0d to 1400 after fits of %0d iterations",
                                  status.longest_fit, 9 * TAPS * iterations_most, iterations_most));
      if (int'(status.busy_cycles) < fit_floor || int'(status.busy_cycles) > fits * int'(status.longest_fit))
        bench_log::miss($sformatf("STATUS estimator busy %0d cycles, expected %0d to %0d for the %0d fits of epoch %0d",
                                  status.busy_cycles, fit_floor, fits * int'(status.longest_fit), fits, fitted_epoch));
    endfunction

    // databits: data bit edges and a carrier phase step, with a weak epoch

    task automatic run_databits();
      modulated_satellite data_l1;
      modulated_satellite data_l2;
      modulated_satellite data_12;
      int channels[$];
      int first;
      longint boundary;
      longint middle;
      received_packet weak_prompt;

      build_scene(64'hdb, 2.0);
      channel_signal[0] = make_satellite(BAND_L1, 3, 211.0, 1200.0, 0.15, 1.2);
      channel_signal[0].set_reflection(0.45, 0.35, 0.0);
      channel_signal[6] = make_satellite(BAND_L2, 2, 4009.0, -800.0, 0.6, 1.2);
      channel_signal[12] = make_satellite(BAND_L1, 5, 777.0, -2100.0, 0.3, 0.9);
      data_l1 = scene[BAND_L1].add(channel_signal[0]);
      data_l2 = scene[BAND_L2].add(channel_signal[6]);
      data_12 = scene[BAND_L1].add(channel_signal[12]);

      // Channel 1 runs at 1.3 times the nominal code rate, so that its CL
      // slots do not repeat every 32 delay-line stages. At the end of epoch 3
      // the first channels of lanes 0 to 2 are weak, so that channel 18's fit
      // runs while channels 1, 13 and 19 request theirs, and channel 19 must
      // follow it.
      channel_signal[1] = make_satellite(BAND_L2, 4, 9100.0, 400.0, 0.8, 1.0);
      channel_signal[1].code_rate = 1.3 * channel_signal[1].code_rate;
      channel_signal[13] = make_satellite(BAND_L1, 2, 880.0, -1300.0, 0.2, 1.0);
      channel_signal[18] = make_satellite(BAND_L1, 6, 505.0, 1700.0, 0.5, 1.0);
      channel_signal[19] = make_satellite(BAND_L2, 5, 16200.0, 2600.0, 0.9, 1.0);
      void'(scene[BAND_L2].add(channel_signal[1]));
      void'(scene[BAND_L1].add(channel_signal[13]));
      void'(scene[BAND_L1].add(channel_signal[18]));
      void'(scene[BAND_L2].add(channel_signal[19]));
      power_on(24'd16384);
      load_reference(triangle_reference());
      channels = '{0, 1, 6, 12, 13, 18, 19};
      start_all(channels, 0.03, first);

      // a data bit edge and a carrier step at the start of epoch 2, an edge in the middle of epoch 3
      boundary = sample0() + longint'(epoch_first_block(2)) * 512;
      middle = sample0() + longint'(epoch_first_block(3) + EPOCH_BLOCKS / 2) * 512;
      data_l1.add_flip(boundary);
      data_l1.add_step(boundary, 0.3);
      data_l2.add_flip(boundary);
      data_l2.add_step(boundary, -0.2);
      data_l1.add_flip(middle);
      data_l2.add_flip(middle);
      data_12.add_flip(middle);

      wait_epoch_end(2);
      read_channel_history(0);
      read_channel_history(6);
      wait_epoch_end(3);
      read_channel_history(0);
      read_channel_history(1);
      read_channel_history(6);
      read_channel_history(12);
      wait_history_replies();
      record.eras[era].final_epoch = 3;

      foreach (channels[n]) begin
        if (channels[n] != 0 && channels[n] != 6 && channels[n] != 12) continue;
        weak_prompt = find_prompt(era, channels[n], 3);
        if (weak_prompt != null && !weak_prompt.packet.prompt.flags[FLAG_WEAK])
          bench_log::miss($sformatf("databits: channel %0d epoch 3 was meant to be weak: %s", channels[n],
                                    describe_prompt(weak_prompt.packet.prompt)));
      end
    endtask

    // restart: enables mid-epoch, and after a reset

    task automatic run_restart();
      status_packet_t status;
      channel_words_t words;
      channel_words_t late_words;
      realtime strobe;
      int sent;

      build_scene(64'h4e, 1.8);
      channel_signal[0] = make_satellite(BAND_L1, 2, 400.0, 900.0, 0.0, 0.9);
      channel_signal[1] = make_satellite(BAND_L2, 3, 9000.0, -1500.0, 0.4, 0.9);
      channel_signal[7] = make_satellite(BAND_L1, 4, 100.0, 2500.0, 0.2, 0.9);
      channel_signal[0].set_reflection(0.5, 0.4, 0.0);
      void'(scene[BAND_L1].add(channel_signal[0]));
      void'(scene[BAND_L2].add(channel_signal[1]));
      void'(scene[BAND_L1].add(channel_signal[7]));
      power_on(24'd256);
      load_reference(triangle_reference());

      // channel 0 mid-epoch, channel 1 while channel 0 runs, channel 7 never
      start_channel(0, 8, 0.05);
      start_channel(1, 12, 0.0);
      start_channel(7, 8, 0.0);
      wait_until(block_done_time(7) + 3000.0);
      enable(0, BAND_L1);
      wait_until(block_done_time(11) + 12000.0);
      enable(1, BAND_L2);

      // Channel 1 restarts during its shape update at the end of epoch 1, which
      // runs from about 1,144 to 1,227 cycles after epoch_strobe.
      wait_epoch_end(1);
      sent = 0;
      strobe = record.eras[era].epoch_end_time[1];
      timed_write(code_sel_packet(1, channel_signal[1].code_select), strobe + 1160.0 * core_period, sent);
      read_channel_history(0);
      read_channel_history(1);

      // channel 0 changes band while its last block of epoch 2 correlates
      wait_epoch_end(2);
      strobe = record.eras[era].epoch_end_time[2];
      timed_write(chan_ctrl_packet(0, {6'd0, BAND_L2, 1'b1}), strobe + 250.0 * core_period, sent);
      read_channel_history(0);

      wait_epoch_end(3);
      read_channel_history(1);
      wait_history_replies();
      record.eras[era].final_epoch = 3;
      if (sent != 2) bench_log::miss($sformatf("restart: %0d of 2 restarts in the last block sent", sent));

      // reset while lane 0 runs its block
      wait_until(block_done_time(epoch_first_block(4) + 5) + 2000.0);
      apply_reset(RESET_LOW_NS);
      wait_edge(release_edge[era] + 1);
      #1.0;
      record.eras[era].sample0_edge = release_edge[era] + (first_sample_after[era] > core_ready_at[era] ? 3 : 4);

      // lane-owned words first, while every channel is disabled
      words = channel_words(0, 4, 0.3);
      late_words = channel_words(7, 6, 0.0);
      repeat (3) @(posedge host_clk);
      write_config(carr_phase_packet(0, words.carrier_phase));
      write_config(code_phase_packet(0, words.code_phase, words.generator_state));
      write_config(carr_phase_packet(7, late_words.carrier_phase));
      write_config(code_phase_packet(7, late_words.code_phase, late_words.generator_state));
      expect_errors(16'h0000, "lane-owned writes after reset");
      fork
        set_epoch(8'd16, 24'd256);
        align();
      join
      write_config(carr_rate_packet(0, words.carrier_rate));
      write_config(code_rate_packet(0, words.code_rate));
      write_config(code_sel_packet(0, words.code_select));
      write_config(carr_rate_packet(7, late_words.carrier_rate));
      write_config(code_rate_packet(7, late_words.code_rate));
      write_config(code_sel_packet(7, late_words.code_select));
      wait_until(block_done_time(3) + 3000.0);
      enable(0, BAND_L1);
      wait_until(block_done_time(5) + 12000.0);
      enable(7, BAND_L1);

      wait_epoch_end(1);
      read_channel_history(0);
      read_channel_history(7);
      wait_history_replies();
      wait_fits(1, 2, 100000.0);
      record.eras[era].final_epoch = 1;
    endtask

    // inflight: writes to the channel in flight at points of its slot

    task automatic timed_write(nibble_queue_t nibbles, realtime landing, inout int count);
      real duration;
      duration = real'(nibbles.size() + 2) * host_period + 100.0;
      if (landing - duration < $realtime) return;
      wait_until(landing - duration);
      write_config(nibbles);
      count++;
    endtask

    // The lane takes a packet six core cycles after the first core edge that
    // follows the receive FIFO's write of the packet's end, which is one host
    // cycle after host_rx_frame is seen low. This finds the FIFO write, at
    // least a packet's length ahead, that brings a packet to the lane nearest
    // to a given cycle after a core edge.
    task automatic aim(int nibbles, realtime origin, real cycle, output realtime write_edge, output int taken);
      realtime core_edge;
      real core_tick;
      int later;

      while (host_busy) @(posedge host_clk);
      @(posedge core_clk) core_edge = $realtime;
      @(posedge core_clk) core_tick = $realtime - core_edge;
      origin = core_edge + core_tick * $floor((origin - core_edge) / core_tick + 0.5);
      @(posedge host_clk) write_edge = $realtime + real'(nibbles + 3) * host_period;

      taken = int'($floor((write_edge - origin) / core_tick + 1.0e-6)) + 7;
      while (real'(taken) < cycle) begin
        later = int'($floor((write_edge + host_period - origin) / core_tick + 1.0e-6)) + 7;
        if (real'(later) - cycle > cycle - real'(taken)) break;
        write_edge += host_period;
        taken = later;
      end
    endtask

    task automatic write_before(nibble_queue_t nibbles, realtime write_edge);
      wait_until(write_edge - (real'(nibbles.size()) + 2.5) * host_period);
      write_config(nibbles);
    endtask

    // a disable taken well after the block's dump began completes the block
    function automatic void expect_completed(config_event item);
      if (item.alternative >= 0) item.block = item.alternative;
      item.alternative = -1;
    endfunction

    task automatic run_inflight();
      status_packet_t status;
      int channels[$];
      int first;
      int channel;
      int lane;
      int local_channel;
      int block;
      int count;
      real points[$];
      real point;
      int sent;
      realtime reach;
      channel_words_t words;
      logic [31:0] carrier_rate[CHANNELS];
      logic [31:0] code_rate[CHANNELS];
      int restarted[$];
      int exact;
      int near;
      received_packet prompt;
      realtime strobe;
      realtime complete;
      realtime write_edge;
      real core_tick;
      int stopped[$];
      int resting[$];
      int stop_cycle[$];
      int taken;
      int block_cycles;

      build_scene(64'h1f, 1.8);
      full_sky(0.45);
      power_on(24'd256);
      load_reference(triangle_reference());
      for (int c = 0; c < CHANNELS; c++) channels.push_back(c);
      start_all(channels, 0.0, first);
      for (int c = 0; c < CHANNELS; c++) begin
        words = channel_words(c, first, 0.0);
        carrier_rate[c] = words.carrier_rate;
        code_rate[c] = words.code_rate;
      end

      // slot length from the longest round
      wait_until(block_done_time(first + 1) + 28000.0);
      request_status(status, "slot length");
      if (status.longest_round > 0) slot_ns = real'(status.longest_round) * core_period / 6.0;
      $display("[%0t] channel slot about %0.0f ns", $realtime, slot_ns);

      // around the context load, mid-slot and around the end of the dump
      for (int k = -6; k <= 6; k++) points.push_back(real'(k) * 45.0);
      points.push_back(-800.0);
      points.push_back(800.0);
      points.push_back(slot_ns / 2.0);
      for (int k = -6; k <= 6; k++) points.push_back(slot_ns + real'(k) * 45.0);

      // one channel of each lane is disabled, moved and enabled during its own block
      sent = 0;
      restarted = '{2, 8, 14, 20};
      foreach (restarted[n]) begin
        channel = restarted[n];
        block = epoch_first_block(1) + 1 + n;
        words = channel_words(channel, block + 1, 0.25);
        wait_block_done(block);
        reach = block_done_time(block) + 30.0 * core_period + real'(channel % CHANNELS_PER_LANE) * slot_ns;
        timed_write(chan_ctrl_packet(channel, {6'd0, channel_signal[channel].band, 1'b0}), reach + 1000.0, sent);
        write_config(carr_phase_packet(channel, words.carrier_phase));
        write_config(code_phase_packet(channel, words.code_phase, words.generator_state));
        enable(channel, channel_signal[channel].band);
      end

      // rates, which are used from the next block, and phases, which are dropped
      count = 0;
      for (block = epoch_first_block(1) + 6; block < epoch_first_block(3) - 1; block++) begin
        wait_edge(block_done_edge(block) - 40);
        for (local_channel = 0; local_channel < CHANNELS_PER_LANE; local_channel++) begin
          lane = (block + local_channel) % LANES;
          channel = lane * CHANNELS_PER_LANE + local_channel;
          reach = block_done_time(block) + 30.0 * core_period + real'(local_channel) * slot_ns;
          point = points[count % points.size()];
          if ((block / 4) % 2 == 0) begin
            if ((block / 8) % 2 == 0) begin
              carrier_rate[channel] = carrier_rate[channel] ^ 32'h0100_0000;
              timed_write(carr_rate_packet(channel, carrier_rate[channel]), reach + point, sent);
            end else begin
              code_rate[channel] = code_rate[channel] ^ 32'h0040_0000;
              timed_write(code_rate_packet(channel, code_rate[channel]), reach + point, sent);
            end
          end else begin
            if (count % 2 == 0) timed_write(carr_phase_packet(channel, 32'h1234_5678), reach + point, sent);
            else timed_write(code_phase_packet(channel, 32'h0800_0000, 48'h0000_0003_ffff), reach + point, sent);
          end
          count++;
        end
        if (block == epoch_first_block(2) - 2) expect_errors(16'h00f0, "phases written to enabled channels");
      end

      // One disable for each lane in the last block of epoch 2, for the lane's
      // channel in slot n. With every epoch of the lane updated, the lane reads
      // that channel's prompt for the shape unit 532 + 608 n core cycles after
      // epoch_strobe rises. A disable 3 cycles after the read meets the prompt
      // word on its way to the shape unit, 60 cycles after it meets the shape
      // unit's history writes, and 75 cycles after it meets the context save
      // between the code phase and the generator state. The block may be
      // abandoned or completed next to the read, and must be completed after.
      wait_epoch_end(2);
      strobe = record.eras[era].epoch_end_time[2];
      stopped = '{0, 7, 14, 21};
      stop_cycle = '{3, 60, 75, 3};
      foreach (stopped[n]) begin
        aim(packet_nibbles(PKT_CHAN_CTRL), strobe, real'(532 + 608 * n + stop_cycle[n]), write_edge, taken);
        write_before(chan_ctrl_packet(stopped[n], {6'd0, channel_signal[stopped[n]].band, 1'b0}), write_edge);
        $display("inflight: disable of channel %0d taken %0d cycles after the prompt read", stopped[n],
                 taken - 532 - 608 * n);
        if (taken - 532 - 608 * n >= 10) expect_completed(record.events[record.events.size() - 1]);
      end
      expect_errors(16'h00f0, "phases written to enabled channels");
      foreach (stopped[n]) read_channel_history(stopped[n]);
      wait_history_replies();

      // Channel 0 of lanes 1 to 3 in turn is disabled at the context save of a
      // block within epoch 3 and enabled a block later. The save of channel 0
      // runs from 574 to 578 cycles after its block is complete, 43 cycles
      // after its first tap read, so a disable in its first two cycles must
      // still complete the block, which would otherwise leave the generator
      // state unsaved. Blocks become complete on a four-cycle grid, so their
      // times are estimated from epoch 2's strobe, and a block whose save the
      // host clock cannot meet is passed over.
      @(posedge core_clk) complete = $realtime;
      @(posedge core_clk) core_tick = $realtime - complete;
      for (block = current_block() + 1; block < epoch_first_block(4) - 2; block++) begin
        channel = CHANNELS_PER_LANE * (1 + block % 3);
        complete = strobe + 4.0 * core_tick * $floor((block_done_time(block)
                   - block_done_time(epoch_first_block(3) - 1)) / (4.0 * core_tick) + 0.5);
        aim(packet_nibbles(PKT_CHAN_CTRL), complete, 574.5, write_edge, taken);
        if (taken == 574 || taken == 575) begin
          write_before(chan_ctrl_packet(channel, {6'd0, channel_signal[channel].band, 1'b0}), write_edge);
          expect_completed(record.events[record.events.size() - 1]);
          $display("inflight: disable of channel %0d taken %0d cycles after block %0d", channel, taken, block);
        end
        wait_until(block_done_time(block) + 10000.0);
        foreach (resting[n]) enable(resting[n], channel_signal[resting[n]].band);
        resting.delete();
        if (taken == 574 || taken == 575) resting.push_back(channel);
        if ($realtime < strobe + 140000.0) continue;
        foreach (stopped[n]) enable(stopped[n], channel_signal[stopped[n]].band);
        stopped.delete();
      end
      wait_until(block_done_time(block) + 10000.0);
      foreach (resting[n]) enable(resting[n], channel_signal[resting[n]].band);
      foreach (stopped[n]) enable(stopped[n], channel_signal[stopped[n]].band);

      // every lane goes on after the disables
      wait_epoch_end(3);
      wait_fits(3, CHANNELS, 100000.0);
      request_status(status, "after the disables");
      block_cycles = int'(real'(SAMPLES_PER_BLOCK) * sample_period / core_period);
      if (status.errors != 0)
        bench_log::miss($sformatf("inflight: STATUS errors %h after the disables", status.errors));
      if (int'(status.longest_round) > block_cycles)
        bench_log::miss($sformatf("inflight: STATUS longest lane round %0d after the disables, expected at most %0d",
                                  status.longest_round, block_cycles));
      record.eras[era].final_epoch = 3;
      record.eras[era].optional_fit_from_epoch = 3;
      $display("inflight: %0d of %0d timed writes sent", sent, count + restarted.size());
      exact = 0;
      near = 0;
      foreach (record.events[v]) begin
        if (record.events[v].kind != PKT_CARR_RATE && record.events[v].kind != PKT_CODE_RATE) continue;
        if (record.events[v].landed < block_done_time(epoch_first_block(1))) continue;
        if (record.events[v].alternative < 0) exact++;
        else near++;
      end
      $display("inflight: rate writes %0d with a known first block, %0d near a context load", exact, near);
      foreach (stop_cycle[n])
        for (int k = 0; k < n; k++) begin
          prompt = find_prompt(era, n * CHANNELS_PER_LANE + k, 2);
          if (prompt == null || !prompt.packet.prompt.flags[FLAG_UPDATED])
            $display("inflight: channel %0d was not updated in epoch 2, so the disable in lane %0d missed its cycle",
                     n * CHANNELS_PER_LANE + k, n);
        end
      foreach (restarted[n]) begin
        prompt = find_prompt(era, restarted[n], 1);
        if (prompt != null && !prompt.packet.prompt.flags[FLAG_PARTIAL])
          bench_log::miss($sformatf("inflight: channel %0d was restarted in epoch 1 but reports %s", restarted[n],
                                    describe_prompt(prompt.packet.prompt)));
        prompt = find_prompt(era, restarted[n], 2);
        if (prompt != null && prompt.packet.prompt.flags[FLAG_PARTIAL])
          bench_log::miss($sformatf("inflight: channel %0d is still partial in epoch 2", restarted[n]));
      end
    endtask

    // reset: alone, mid-traffic, at its minimum length

    task automatic first_cycle_status(string purpose);
      status_packet_t status;
      received_packet reply;
      int after;
      after = last_order();
      @(posedge host_clk);
      send_now(status_req_packet());
      wait_packet(PKT_STATUS, after, 20000.0, reply);
      if (reply == null) begin
        bench_log::miss($sformatf("no STATUS for a request in the first host cycle after reset (%s)", purpose));
        return;
      end
      reply.used = 1'b1;
      if (reply.packet.status.errors != 0 || reply.packet.status.epoch != 0)
        bench_log::miss($sformatf("STATUS after reset (%s): errors %h epoch %0d", purpose,
                                  reply.packet.status.errors, reply.packet.status.epoch));
    endtask

    // A time_mark level that is high as the chip leaves reset is no rise. With rise_edge 0 the mark rises
    // during reset and falls fall_ns after rst_n rises. Otherwise it rises half a sample period before
    // that sample edge after rst_n rises, and stays high for 2.2 sample periods. rst_n rises phase_ns
    // after a sample edge.
    task automatic mark_across_release(real low_ns, real phase_ns, int rise_edge, real fall_ns);
      string purpose;
      int after;
      longint stamped_edge;
      status_packet_t status;
      longint expected;
      bit found;

      purpose = rise_edge == 0 ? $sformatf("high through a reset of %0.0f ns until %0.0f ns after it", low_ns, fall_ns)
                               : $sformatf("rising half a period before sample edge %0d after a reset of %0.0f ns",
                                           rise_edge, low_ns);
      while (mark_high || $realtime < mark_low_since + 2.0 * sample_period) @(sample_tick);
      @(posedge sample_clk);
      #(sample_period * $ceil((low_ns - phase_ns) / sample_period) + phase_ns - low_ns);
      after = last_order();
      fork
        apply_reset(low_ns);
        begin
          if (rise_edge == 0) #(low_ns / 2.0);
          else #(low_ns + sample_period * (real'(rise_edge) - 0.5) - phase_ns);
          time_mark = 1'b1;
          mark_high = 1'b1;
          if (rise_edge == 0) #(low_ns / 2.0 + fall_ns);
          else #(2.2 * sample_period);
          time_mark = 1'b0;
          mark_high = 1'b0;
          mark_low_since = $realtime;
        end
      join

      // sample 0 by the reset rule, so that the next mark's stamp is known
      if (first_sample_after[era] == core_ready_at[era])
        bench_log::miss($sformatf("reset: the first sample edge meets the core-ready edge, sample 0 is not known (%s)",
                                  purpose));
      record.eras[era].sample0_edge = release_edge[era] + (first_sample_after[era] > core_ready_at[era] ? 3 : 4);
      record.eras[era].aligned = 1'b1;

      // After a short level this mark comes within 8 samples of a stamp of the level, so it is lost as well if
      // the level was stamped.
      raise_mark(10.0, 1'b0, stamped_edge);
      expected = stamped_edge - sample0();
      wait_edge(stamped_edge + 40);
      found = 1'b0;
      foreach (record.received[n]) begin
        if (record.received[n].order <= after || record.received[n].packet.kind != PKT_TIME_MARK) continue;
        if (longint'(record.received[n].packet.time_mark.sample_count) == expected) found = 1'b1;
        else bench_log::miss($sformatf("reset: TIME_MARK %0d for a mark %s",
                                       record.received[n].packet.time_mark.sample_count, purpose));
      end
      if (!found) bench_log::miss($sformatf("reset: no TIME_MARK %0d for the first rise after a mark %s", expected, purpose));
      request_status(status, purpose);
      if (status.errors != 0)
        bench_log::miss($sformatf("reset: STATUS errors %h after a mark %s", status.errors, purpose));
    endtask

    task automatic run_reset();
      int channels[$];
      int first;
      received_packet reply;
      nibble_queue_t long_packet;
      int replies;

      build_scene(64'h5e, 1.8);
      for (int lane = 0; lane < LANES; lane++) begin
        channel_signal[6 * lane] = make_satellite(lane % 2 == 0 ? BAND_L1 : BAND_L2, lane + 1, 300.0 + 2000.0 * lane,
                                                  -1000.0 + 700.0 * lane, 0.1 * lane, 0.8);
        void'(scene[channel_signal[6 * lane].band].add(channel_signal[6 * lane]));
        channels.push_back(6 * lane);
      end
      power_on(24'd256);
      load_reference(triangle_reference());
      start_all(channels, 0.0, first);

      // while the PROMPT packets of epoch 0 go out
      wait_epoch_end(0);
      wait_packet(PKT_PROMPT, last_order(), 200000.0, reply);
      repeat (9) @(posedge host_clk);
      #13.0;
      record.eras[era].final_epoch = 0;
      record.eras[era].optional_from_epoch = 0;
      apply_reset(RESET_LOW_NS);
      first_cycle_status("mid-traffic");
      align();

      // at offsets of the sample-word toggle
      for (int k = 0; k < 8; k++) begin
        do @(sample_tick); while ((sample_edge - sample0()) % 8 != 7);
        #(2.0 + 7.0 * k);
        apply_reset(RESET_LOW_NS);
        first_cycle_status($sformatf("word toggle offset %0d", k));
        align();
      end

      // inside a packet towards the chip whose tail reads as a STATUS_REQ
      long_packet = code_phase_packet(5, 32'h0, 48'h0000_0001_1712);
      for (int nibble = 6; nibble <= 14; nibble++) begin
        fork
          send_now(long_packet);
          begin
            repeat (nibble + 1) @(posedge host_clk);
            #20.0;
            apply_reset(RESET_LOW_NS);
          end
        join
        wait_quiet(4);
        expect_errors(16'h0000, $sformatf("reset at nibble %0d of a packet", nibble));
        replies = 0;
        foreach (record.received[n]) if (record.received[n].era == era && record.received[n].packet.kind == PKT_STATUS) replies++;
        if (replies != 1) bench_log::miss($sformatf("%0d STATUS packets after a reset at nibble %0d of a packet", replies, nibble));
        align();
      end

      // time_mark high as the chip leaves reset
      mark_across_release(260.0, 5.0, 0, 200.0);
      mark_across_release(330.0, 40.0, 0, 420.0);
      mark_across_release(400.0, 23.0, 0, 600.0);
      mark_across_release(290.0, 8.0, 1, 0.0);
      mark_across_release(370.0, 27.0, 1, 0.0);
      mark_across_release(310.0, 45.0, 2, 0.0);
      mark_across_release(390.0, 15.0, 2, 0.0);
      mark_across_release(280.0, 52.0, 3, 0.0);
      mark_across_release(350.0, 3.0, 3, 0.0);

      // inside a packet from the chip
      send_now(status_req_packet());
      while (host_tx_frame !== 1'b1) @(negedge host_clk);
      repeat (10) @(negedge host_clk);
      #5.0;
      apply_reset(RESET_LOW_NS);
      first_cycle_status("inside a STATUS packet");

      // a clean run after all of them
      fork
        set_epoch(8'd16, 24'd256);
        align();
      join
      start_all(channels, 0.1, first);
      wait_epoch_end(0);
      wait_quiet(200);
      record.eras[era].final_epoch = 0;
    endtask

    // overrun: lane 0 falls behind while the sample clock runs fast

    task automatic run_overrun();
      status_packet_t status;
      int channels[$];
      int first;
      int fast_first;
      received_packet prompt;

      build_scene(64'h0e, 1.8);
      for (int c = 0; c <= 6; c++) begin
        channel_signal[c] = make_satellite(c % 2 == 0 ? BAND_L1 : BAND_L2, c + 1, 50.0 + 310.0 * c, -2000.0 + 600.0 * c,
                                           0.05 * c, 0.5);
        void'(scene[channel_signal[c].band].add(channel_signal[c]));
        channels.push_back(c);
      end
      power_on(24'd256);
      load_reference(triangle_reference());
      start_all(channels, 0.0, first);

      // Epoch 1 fills the history, so that the partial epoch 2 must leave it as it was
      fast_first = epoch_first_block(2) + 4;
      record.eras[era].skip_first_block[0] = fast_first;
      record.eras[era].skip_last_block[0] = fast_first + 9;
      record.eras[era].skip_most[0] = 5;
      record.eras[era].unchecked_sums_epoch[0] = 2;
      wait_edge(sample0() + longint'(fast_first) * 512);
      sample_period = 20.0;
      wait_edge(sample0() + longint'(fast_first + 6) * 512);
      sample_period = 61.09;
      wait_block_done(fast_first + 10);
      expect_errors(16'h0001, "overrun of lane 0");
      expect_errors(16'h0000, "overrun bit reported once");

      wait_epoch_end(2);
      read_channel_history(0);
      read_channel_history(1);
      wait_history_replies();
      hold_reused_block();
      hold_skipped_first_block();
      requests_out_of_order();
      for (int c = 0; c < CHANNELS_PER_LANE; c++) begin
        prompt = find_prompt(era, c, 2);
        if (prompt != null && !prompt.packet.prompt.flags[FLAG_PARTIAL])
          bench_log::miss($sformatf("overrun: channel %0d epoch 2 is not partial", c));
      end
    endtask

    // Channels 4 and 5 run on set words with no satellite behind them, and
    // their sums are compared with the model's. Channel 4 starts 29 CM chips
    // before its register reloads, with bit 3 of the chip count set at every
    // block start. Channel 5 runs at 1.3 times the nominal code rate, so that
    // its CL slots do not repeat every 32 delay-line stages. The last code
    // phase write of each is timed for channel 0's dump, where it waits.
    task automatic start_set_channels(int block);
      channel_words_t words[2];
      channel_words_t early;
      realtime dump;
      int sent;

      words[0].code_select = 32'h0123_4567;
      words[0].carrier_rate = 32'h0251_7c4e;
      words[0].code_rate = 32'h1000_0000;
      words[0].carrier_phase = 32'h1234_5678;
      words[0].code_phase = 32'h4000_0000;
      words[0].generator_state = {7'd0, 14'd10200, 27'h5a5_a5a5};
      words[1].code_select = 32'h0765_4321;
      words[1].carrier_rate = 32'hfe3a_11c0;
      words[1].code_rate = 32'h14cc_cccd;
      words[1].carrier_phase = 32'h9abc_def0;
      words[1].code_phase = 32'hc000_0000;
      words[1].generator_state = {6'd0, 1'b1, 14'd300, 27'h765_4321};

      sent = 0;
      for (int n = 0; n < 2; n++) begin
        words[n].band = BAND_L2;
        early = words[n];
        early.code_phase = ~words[n].code_phase;
        configure(4 + n, early);
        dump = block_done_time(block + n) + real'(30 + SAMPLES_PER_BLOCK) * core_period + 150.0;
        timed_write(code_phase_packet(4 + n, words[n].code_phase, words[n].generator_state), dump, sent);
      end
      if (sent != 2) bench_log::miss($sformatf("timemark: %0d of 2 code phase writes sent in time for a dump", sent));
      enable(4, BAND_L2);
      enable(5, BAND_L2);
    endtask

    // marks 8 samples apart against a queue of long packets

    bit train_over = 1'b0;

    task automatic mark_train(int count);
      mark_record item;
      while (mark_high || $realtime < mark_low_since + 2.0 * sample_period) @(sample_tick);
      for (int n = 0; n < count; n++) begin
        @(posedge sample_clk);
        #20.0;
        time_mark = 1'b1;
        mark_high = 1'b1;
        item = new();
        item.era = era;
        item.stamped = sample_edge + 1;
        item.lost = 1'b0;
        item.defines_alignment = 1'b0;
        marks.push_back(item);
        repeat (3) @(posedge sample_clk);
        #20.0;
        time_mark = 1'b0;
        mark_high = 1'b0;
        mark_low_since = $realtime;
        repeat (4) @(posedge sample_clk);
      end
    endtask

    function automatic void take_status_replies(inout int next, inout int answered, inout int flagged,
                                                inout logic [15:0] errors);
      for (; next < record.received.size(); next++) begin
        if (record.received[next].packet.kind != PKT_STATUS) continue;
        record.received[next].used = 1'b1;
        answered++;
        if (record.received[next].packet.status.errors != 0) flagged++;
        errors |= record.received[next].packet.status.errors;
      end
    endfunction

    // The host keeps depth STATUS_REQ outstanding until the train is over, a new one as each STATUS
    // arrives, and then waits for the last replies.
    task automatic status_stream(int depth, string purpose);
      int next;
      int sent;
      int answered;
      int flagged;
      logic [15:0] errors;
      realtime limit;

      next = record.received.size();
      sent = 0;
      answered = 0;
      flagged = 0;
      errors = '0;
      while (!train_over) begin
        take_status_replies(next, answered, flagged, errors);
        if (sent - answered < depth) begin
          send_now(status_req_packet());
          sent++;
        end else @(negedge host_clk);
      end
      limit = $realtime + 100000.0;
      while (answered < sent && $realtime < limit) begin
        @(negedge host_clk);
        take_status_replies(next, answered, flagged, errors);
      end
      $display("[%0t] timemark: %0d STATUS %s", $realtime, answered, purpose);
      if (answered != sent) bench_log::miss($sformatf("timemark: %0d of %0d STATUS_REQ answered %s", answered, sent, purpose));
      if (flagged > 0)
        bench_log::miss($sformatf("timemark: %0d of %0d STATUS with errors, together %h, %s", flagged, answered, errors,
                                  purpose));
    endtask

    function automatic void check_train(int first_mark, int after, string purpose);
      longint got[$];
      longint due;
      int next;
      int missing;

      foreach (record.received[n])
        if (record.received[n].order > after && record.received[n].packet.kind == PKT_TIME_MARK)
          got.push_back(longint'(record.received[n].packet.time_mark.sample_count));
      next = 0;
      missing = 0;
      for (int m = first_mark; m < marks.size(); m++) begin
        due = marks[m].stamped - sample0();
        if (next < got.size() && got[next] == due) begin
          next++;
          continue;
        end
        missing++;
        if (missing > 3) continue;
        if (next < got.size())
          bench_log::miss($sformatf("timemark: TIME_MARK %0d where %0d was due %s", got[next], due, purpose));
        else bench_log::miss($sformatf("timemark: no TIME_MARK where %0d was due %s", due, purpose));
      end
      if (missing > 0)
        bench_log::miss($sformatf("timemark: %0d of %0d marks 8 samples apart not reported %s", missing,
                                  marks.size() - first_mark, purpose));
      if (next < got.size())
        bench_log::miss($sformatf("timemark: %0d TIME_MARK beyond the marks %s", got.size() - next, purpose));
    endfunction

    task automatic train_behind_status(int count, int lead_cycles, string purpose);
      int first_mark;
      int after;

      first_mark = marks.size();
      after = last_order();
      train_over = 1'b0;
      fork
        status_stream(4, purpose);
        begin
          repeat (lead_cycles) @(posedge host_clk);
          mark_train(count);
          train_over = 1'b1;
        end
      join
      wait_quiet(40);
      check_train(first_mark, after, purpose);
      expect_errors(16'h0000, $sformatf("after marks 8 samples apart %s", purpose));
    endtask

    // timemark: stamps at every sample phase, near epoch ends, and lost marks

    task automatic run_timemark();
      int channels[$];
      int first;
      longint stamped_edge;
      longint first_edge;
      longint last_sample;
      real delays[5] = '{3.0, 17.0, 31.0, 45.0, 57.0};
      received_packet mark;
      int first_prompt;

      build_scene(64'h7e, 1.8);
      channel_signal[0] = make_satellite(BAND_L1, 1, 333.0, 700.0, 0.0, 0.9);
      channel_signal[6] = make_satellite(BAND_L2, 1, 7000.0, -700.0, 0.0, 0.9);
      void'(scene[BAND_L1].add(channel_signal[0]));
      void'(scene[BAND_L2].add(channel_signal[6]));
      // every epoch is weak, so that the channels on set words give sums and no fits
      power_on(24'hffffff);
      load_reference(triangle_reference());
      channels = '{0, 6};
      start_all(channels, 0.0, first);
      start_set_channels(first + 1);

      // every phase inside a word, at several delays after the edge
      for (int n = 0; n < 16; n++) begin
        wait_edge(sample_edge + 10);
        while ((sample_edge + 2 - sample0()) % 8 != n % 8) @(sample_tick);
        raise_mark(delays[n % 5], 1'b0, stamped_edge);
      end

      // A second mark within 8 samples is lost. A third one 6 samples after
      // the lost one is kept, since a lost mark does not restart the window.
      wait_edge(sample_edge + 12);
      raise_mark(10.0, 1'b0, first_edge);
      raise_mark(10.0, 1'b1, stamped_edge);
      if (stamped_edge - first_edge >= 8) bench_log::miss("timemark: the second mark came too late to be lost");
      raise_mark(10.0, 1'b0, stamped_edge);
      if (stamped_edge - first_edge < 8) bench_log::miss("timemark: the third mark came too early");
      wait_quiet(40);
      expect_errors(16'h1000, "lost time mark");
      wait_edge(sample_edge + 12);
      raise_mark(10.0, 1'b0, stamped_edge);
      wait_edge(stamped_edge + 7);
      raise_mark(10.0, 1'b0, stamped_edge);
      wait_quiet(40);
      expect_errors(16'h0000, "marks 9 samples apart");

      // marks that reach the core with the end of epochs 0 and 1
      for (int e = 0; e < 2; e++) begin
        last_sample = sample0() + longint'(epoch_first_block(e + 1)) * 512 - 1;
        wait_edge(last_sample + 5 + 2 * e);
        raise_mark(20.0, 1'b0, stamped_edge);
        wait_epoch_end(e);
        wait_quiet(400);
        mark = null;
        first_prompt = 1 << 30;
        foreach (record.received[n]) begin
          if (record.received[n].era != era) continue;
          if (record.received[n].packet.kind == PKT_TIME_MARK
              && longint'(record.received[n].packet.time_mark.sample_count) == stamped_edge - sample0())
            mark = record.received[n];
          if (record.received[n].packet.kind == PKT_PROMPT && record.received[n].packet.prompt.epoch == 16'(e)
              && record.received[n].order < first_prompt) first_prompt = record.received[n].order;
        end
        if (mark == null) bench_log::miss($sformatf("timemark: no TIME_MARK for the mark at the end of epoch %0d", e));
        else if (mark.order > first_prompt)
          bench_log::miss($sformatf("timemark: TIME_MARK came after a PROMPT of epoch %0d", e));
      end

      // Marks 8 samples apart while the host keeps four STATUS_REQ outstanding, first from a queue of
      // STATUS packets, then from the first PROMPT packet of epoch 2 with the next one waiting.
      train_behind_status(150, 24, "behind STATUS packets");
      wait_epoch_end(2);
      while (!(rx_nibbles.size() == 2 && rx_nibbles[0] == 4'h8 && rx_nibbles[1] == 4'h1)) @(negedge host_clk);
      train_behind_status(100, 0, "from the first PROMPT of epoch 2 on");
      record.eras[era].final_epoch = 2;
      record.eras[era].optional_fit_from_epoch = 1;
    endtask

    // framing: bad packets, each followed at once by a good one

    function automatic nibble_queue_t shortened(nibble_queue_t nibbles, int length);
      nibble_queue_t result;
      for (int i = 0; i < length; i++) result.push_back(i < nibbles.size() ? nibbles[i] : 4'h0);
      return result;
    endfunction

    task automatic bad_then_status(nibble_queue_t bad, logic [15:0] errors, string purpose);
      received_packet reply;
      int after;
      after = last_order();
      send_now(bad);
      send_now(status_req_packet());
      wait_packet(PKT_STATUS, after, 20000.0, reply);
      if (reply == null) begin
        bench_log::miss($sformatf("framing: no STATUS right after %s", purpose));
        return;
      end
      reply.used = 1'b1;
      if (reply.packet.status.errors != errors)
        bench_log::miss($sformatf("framing: STATUS errors %h after %s, expected %h", reply.packet.status.errors,
                                  purpose, errors));
    endtask

    task automatic run_framing();
      int channels[$];
      int first;
      nibble_queue_t packet;
      int after;
      int replies;
      int overflow_reports;
      status_packet_t status;
      int last;
      channel_words_t words;
      config_event phase_write;
      config_event enable_write;

      build_scene(64'hf4, 1.8);
      channel_signal[0] = make_satellite(BAND_L1, 2, 123.0, 300.0, 0.0, 0.9);
      channel_signal[1] = make_satellite(BAND_L1, 5, 456.0, -900.0, 0.3, 0.9);
      channel_signal[3] = make_satellite(BAND_L2, 4, 3210.0, -300.0, 0.0, 0.9);
      void'(scene[BAND_L1].add(channel_signal[0]));
      void'(scene[BAND_L1].add(channel_signal[1]));
      void'(scene[BAND_L2].add(channel_signal[3]));
      power_on(24'd256);
      channels = '{0};
      start_all(channels, 0.0, first);
      start_channel(3, first + 2, 0.0);

      // lengths and types
      bad_then_status(shortened(chan_ctrl_packet(1, 8'h01), 5), 16'h0100, "a short CHAN_CTRL");
      bad_then_status(shortened(chan_ctrl_packet(2, 8'h01), 7), 16'h0100, "a long CHAN_CTRL");
      // 56 nibbles would wrap a five-bit count onto the 24 of a CODE_PHASE
      bad_then_status(shortened(code_phase_packet(2, 32'h0, 48'h0), 56), 16'h0100, "a CODE_PHASE of 56 nibbles");
      packet = '{4'h0};
      bad_then_status(packet, 16'h0100, "a single nibble");
      packet = '{4'h2, 4'h0, 4'h0, 4'h1};
      bad_then_status(packet, 16'h0200, "type 0x20");
      bad_then_status(prompt_nibbles('0), 16'h0200, "an outbound type");

      // fields
      bad_then_status(epoch_cfg_packet(8'd20, 24'd256), 16'h0400, "epoch length 20");
      bad_then_status(chan_ctrl_packet(24, 8'h01), 16'h0400, "channel 24");
      bad_then_status(chan_ctrl_packet(30, 8'h01), 16'h0400, "channel 30");
      bad_then_status(chan_ctrl_packet(134, 8'h01), 16'h0400, "channel 134");
      bad_then_status(hist_read_packet(8'd4, 8'd0), 16'h0400, "lane 4");

      // an enable right after a short packet
      wait_until(block_done_time(first + 1) + 3000.0);
      send_now(shortened(chan_ctrl_packet(4, 8'h01), 4));
      enable(3, BAND_L2);
      expect_errors(16'h0100, "an enable after a short packet");

      // flood of status requests until the receive FIFO overflows
      after = last_order();
      packet = status_req_packet();
      repeat (400) send_now(packet);
      wait_quiet(100);
      replies = 0;
      overflow_reports = 0;
      foreach (record.received[n]) begin
        if (record.received[n].order <= after || record.received[n].packet.kind != PKT_STATUS) continue;
        record.received[n].used = 1'b1;
        replies++;
        if (record.received[n].packet.status.errors[11]) overflow_reports++;
        if ((record.received[n].packet.status.errors & ~16'h0800) != 0)
          bench_log::miss($sformatf("framing: STATUS errors %h during the flood", record.received[n].packet.status.errors));
      end
      $display("framing: %0d of 400 status requests answered", replies);
      $display("framing: overflow reported by %0d of them", overflow_reports);

      // the last discarded packet may end after the last answered request
      request_status(status, "a good packet after the overflow");
      if (status.errors[11]) overflow_reports++;
      if ((status.errors & ~16'h0800) != 0)
        bench_log::miss($sformatf("framing: STATUS errors %h after the flood", status.errors));
      if (overflow_reports == 0) bench_log::miss("framing: the receive FIFO overflow was never reported");
      expect_errors(16'h0000, "overflow bit cleared by its report");

      // Status replies fill the measurement queue from just before the end of
      // epoch 0 for about 16 us, so that both PROMPT events of lane 0 wait and
      // channel 3's dump stops behind channel 0's event. The receive FIFO holds
      // the 48 entries of the requests that wait.
      wait_until(block_done_time(epoch_first_block(1) - 1) - 1000.0);
      after = last_order();
      repeat (24) send_now(status_req_packet());
      wait_epoch_end(0);
      wait_quiet(400);
      replies = 0;
      foreach (record.received[n]) begin
        if (record.received[n].order <= after || record.received[n].packet.kind != PKT_STATUS) continue;
        record.received[n].used = 1'b1;
        replies++;
        if (record.received[n].packet.status.errors != 0)
          bench_log::miss($sformatf("framing: STATUS errors %h with the queue full at an epoch end",
                                    record.received[n].packet.status.errors));
      end
      if (replies != 24) bench_log::miss($sformatf("framing: %0d of 24 status requests answered at the epoch end", replies));

      // a table for the fits of epoch 1, and every word of channel 1 except its carrier phase
      load_reference(triangle_reference());
      last = epoch_first_block(2) - 1;
      words = channel_words(1, last, 0.0);
      write_config(carr_rate_packet(1, words.carrier_rate));
      write_config(code_rate_packet(1, words.code_rate));
      write_config(code_sel_packet(1, words.code_select));
      write_config(code_phase_packet(1, words.code_phase, words.generator_state));
      wait_epoch_end(1);

      // Channel 1's carrier phase reaches lane 0 while channel 0 waits for its shape decision at the end
      // of epoch 1 (cycles 535 to 563 after the strobe), with the enable right behind it. Its frame ends
      // about 534 cycles after the strobe and 14 cycles before the lane takes it. The word is not channel
      // 0's, so it is written at once and the enable lands about 25 cycles before the lane reaches channel
      // 1, which then takes part in the epoch's last block. Both tags are set here, because that lead is
      // well inside the margins of tag_event.
      wait_until(record.eras[era].epoch_end_time[1] + 534.0 * core_period - 13.0 * host_period);
      send_config(carr_phase_packet(1, words.carrier_phase), phase_write);
      phase_write.block = last;
      phase_write.alternative = -1;
      send_config(chan_ctrl_packet(1, {6'd0, BAND_L1, 1'b1}), enable_write);
      enable_write.block = last;
      enable_write.alternative = -1;
      wait_fits(1, 2, 100000.0);
      record.eras[era].final_epoch = 1;
    endtask

    // reftable: two tables, a shape equal to the entries, a shape of noise

    function automatic shape_vector_t predicted_smoothing(int channel, channel_words_t words, int first_block,
                                                          int last_block);
      anticosti_channel model;
      block_samples_t data;
      prompt_packet_t prompt;

      model = new(channel);
      model.write_carrier_rate(words.carrier_rate);
      model.write_code_rate(words.code_rate);
      model.write_code_select(words.code_select);
      void'(model.write_carrier_phase(words.carrier_phase));
      void'(model.write_code_phase(words.code_phase, words.generator_state));
      model.write_control({6'd0, words.band, 1'b1});
      for (int b = first_block; b <= last_block; b++) begin
        for (int t = 0; t < 512; t++) data[t] = scene[words.band].sample(sample0() + longint'(b) * 512 + t);
        void'(model.run_block(data, b == epoch_first_block(planned_epoch(b)),
                              b == epoch_first_block(planned_epoch(b) + 1) - 1, 16'(planned_epoch(b)),
                              record.eras[era].prompt_floor, prompt));
      end
      return model.smoothed_shape();
    endfunction

    // Two anti-phase copies half a chip either side of the direct path leave
    // the prompt on a small ridge with every other tap below zero, so that the
    // fitted amplitude comes out negative.
    function automatic void add_ridge(satellite_signal direct);
      satellite_signal copy;
      for (int side = -1; side <= 1; side += 2) begin
        copy = new(direct.band, direct.code_select, direct.code_phase + 0.5 * side, direct.code_rate,
                   direct.carrier_frequency, direct.carrier_phase + 0.5, 0.9 * direct.amplitude);
        void'(scene[direct.band].add(copy));
      end
    endfunction

    task automatic run_reftable();
      int channels[$];
      int first;
      channel_words_t silent;
      received_packet weak_prompt;
      status_packet_t status;
      reference_table_t matched;
      received_packet fit;
      received_packet later;

      build_scene(64'h4ef, 1.5);
      channel_signal[0] = make_satellite(BAND_L1, 6, 640.0, 1500.0, 0.0, 1.0);
      channel_signal[6] = make_satellite(BAND_L2, 5, 15000.0, -2500.0, 0.3, 1.0);
      channel_signal[6].set_reflection(0.4, 0.45, 0.0);
      channel_signal[12] = make_satellite(BAND_L1, 9, 10.0, 600.0, 0.0, 1.0);
      void'(scene[BAND_L1].add(channel_signal[0]));
      void'(scene[BAND_L2].add(channel_signal[6]));
      void'(scene[BAND_L1].add(channel_signal[12]));
      add_ridge(channel_signal[12]);
      power_on(24'd0);
      load_reference(triangle_reference());
      channels = '{0, 6, 12};
      start_all(channels, 0.0, first);

      // Channel 13 stays in a CL slot with no code advance, so no tap ever
      // fills and its prompt is 0. A floor of 0 is taken as 1, which makes
      // every complete epoch of it weak.
      silent.band = BAND_L2;
      silent.code_select = 32'h1;
      silent.carrier_rate = 32'h0123_4567;
      silent.code_rate = '0;
      silent.carrier_phase = '0;
      silent.code_phase = '0;
      silent.generator_state = 48'h0200_0000_0000;
      configure(13, silent);
      enable(13, BAND_L2);

      // channel 0's smoothed shape after epoch 1 becomes the table
      wait_epoch_end(0);
      if (record.eras[era].epoch_end_block[0] != epoch_first_block(1) - 1)
        bench_log::miss("reftable: epoch 0 ended off plan, the table will not match the shape");
      matched = reference_from_shape(predicted_smoothing(0, channel_words(0, first, 0.0), first,
                                                         epoch_first_block(2) - 1));
      load_reference(matched);

      wait_epoch_end(1);
      wait_fits(1, 3, 100000.0);
      load_reference(triangle_reference());
      wait_epoch_end(2);
      wait_fits(2, 3, 100000.0);
      record.eras[era].final_epoch = 2;

      // lane 2 runs two channels and the other lanes one
      request_status(status, "reftable");
      if (status.errors != 0) bench_log::miss($sformatf("reftable: STATUS errors %h", status.errors));
      check_status_figures(status, 3, 1, 2);

      fit = find_fit(era, 0, 1);
      if (fit != null && fit.packet.fit.status != FIT_LINE_OF_SIGHT)
        bench_log::miss($sformatf("reftable: a shape equal to the table gave %s", describe_fit(fit.packet.fit)));
      for (int e = 1; e <= 2; e++) begin
        fit = find_fit(era, 12, e);
        if (fit != null && fit.packet.fit.status != FIT_NONE)
          bench_log::miss($sformatf("reftable: a shape below zero around the prompt gave %s", describe_fit(fit.packet.fit)));
      end
      for (int e = 1; e <= 2; e++) begin
        weak_prompt = find_prompt(era, 13, e);
        if (weak_prompt == null || weak_prompt.packet.prompt.flags != 8'h02)
          bench_log::miss($sformatf("reftable: channel 13 with a prompt of 0 is not weak in epoch %0d", e));
      end
      foreach (channels[n]) begin
        fit = find_fit(era, channels[n], 1);
        later = find_fit(era, channels[n], 2);
        if (fit != null && later != null && fit.packet.fit.status != FIT_NONE
            && fit.packet.fit.code_error == later.packet.fit.code_error
            && fit.packet.fit.los_amplitude == later.packet.fit.los_amplitude)
          bench_log::miss($sformatf("reftable: channel %0d fits the same against both tables", channels[n]));
      end
    endtask

    task automatic run();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      $display("run %s, core clock %0.3f ns", test_name, core_period);
      case (test_name)
        "workload": run_workload();
        "databits": run_databits();
        "restart": run_restart();
        "inflight": run_inflight();
        "reset": run_reset();
        "overrun": run_overrun();
        "timemark": run_timemark();
        "framing": run_framing();
        "reftable": run_reftable();
        "fullscale": run_fullscale();
        default: begin
          enable_scene();
          bench_log::miss($sformatf("no run named %s", test_name));
        end
      endcase
      finish_run();
    endtask
