module anticosti_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import anticosti_pkg::*;
  import anticosti_model_pkg::*;
  import anticosti_bench_pkg::*;

  // chip pins
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic host_clk = 1'b0;
  logic [3:0] sample_l1_i = '0;
  logic [3:0] sample_l1_q = '0;
  logic [3:0] sample_l2_i = '0;
  logic [3:0] sample_l2_q = '0;
  logic host_rx_frame = 1'b0;
  logic [3:0] host_rx_data = '0;
  logic host_tx_frame;
  logic [3:0] host_tx_data;
  logic time_mark = 1'b0;
  logic epoch_strobe;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  anticosti dut (
    .core_clk      (core_clk),
    .sample_clk    (sample_clk),
    .sample_l1_i   (sample_l1_i),
    .sample_l1_q   (sample_l1_q),
    .sample_l2_i   (sample_l2_i),
    .sample_l2_q   (sample_l2_q),
    .host_clk      (host_clk),
    .host_rx_frame (host_rx_frame),
    .host_rx_data  (host_rx_data),
    .host_tx_frame (host_tx_frame),
    .host_tx_data  (host_tx_data),
    .time_mark     (time_mark),
    .epoch_strobe  (epoch_strobe),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  localparam real RESET_LOW_NS = 250.0;
  localparam int EPOCH_BLOCKS = 16;
  localparam int RESET_EPOCH_BLOCKS = 32;
  localparam int EPOCH_END_ROUND = 3651;

  string test_name;
  bench_record record = new();
  band_scene scene[2];
  bit scene_ready = 1'b0;
  int era = -1;
  real watchdog_ns = 6.0e6;

  // clocks
  real core_period = 7.299;
  real sample_period = 61.09;
  real host_period = 40.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.1;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      host_clk = 1'b1;
      #(host_period / 2.0);
      host_clk = 1'b0;
      #(host_period / 2.0);
    end
  end

  // sample clock and sample data
  longint sample_edge = 0;
  realtime edge_time[$];
  event sample_tick;

  function automatic void next_samples(longint index);
    logic [7:0] l1;
    logic [7:0] l2;
    l1 = scene[BAND_L1].sample(index);
    l2 = scene[BAND_L2].sample(index);
    record.samples[BAND_L1].push_back(l1);
    record.samples[BAND_L2].push_back(l2);
    {sample_l1_i, sample_l1_q} = l1;
    {sample_l2_i, sample_l2_q} = l2;
  endfunction

  initial begin
    real period;
    real drive_delay;
    wait (scene_ready);
    record.samples[BAND_L1].push_back('0);
    record.samples[BAND_L2].push_back('0);
    edge_time.push_back(0.0);
    next_samples(1);
    #20.0;
    forever begin
      sample_clk = 1'b1;
      sample_edge++;
      edge_time.push_back($realtime);
      -> sample_tick;
      period = sample_period;
      drive_delay = period / 5.0;
      #(drive_delay);
      next_samples(sample_edge + 1);
      #(period / 2.0 - drive_delay);
      sample_clk = 1'b0;
      #(period / 2.0);
    end
  end

  // reset, with the times that decide on which edge sample 0 is captured
  longint release_edge[$];
  realtime core_ready_at[$];
  realtime first_sample_after[$];

  // host link, towards the chip
  bit host_busy = 1'b0;
  real host_drive_delay = 8.0;

  // channel configuration and where it takes effect
  bit bench_enabled[CHANNELS];
  realtime enabled_since[CHANNELS];
  realtime disabled_since[CHANNELS];
  real slot_ns = 600.0 * 7.299;

  // host link, from the chip
  nibble_queue_t rx_nibbles;
  int rx_order = 0;

  function automatic void take_packet(nibble_queue_t nibbles);
    received_packet item;
    chip_packet_t packet;
    string text;

    if (!parse_chip_packet(nibbles, packet)) begin
      text = "";
      foreach (nibbles[i]) text = {text, $sformatf("%h", nibbles[i])};
      bench_log::miss($sformatf("malformed packet from the chip: %s", text));
      return;
    end
    item = new();
    item.packet = packet;
    item.era = era;
    item.arrival = $realtime;
    item.order = rx_order++;
    item.used = 1'b0;
    record.received.push_back(item);
  endfunction

  always @(negedge host_clk) begin
    if (rst_n !== 1'b1) begin
      if (host_tx_frame !== 1'b0) bench_log::miss("host_tx_frame high during reset");
      rx_nibbles.delete();
    end else if (host_tx_frame === 1'b1) rx_nibbles.push_back(host_tx_data);
    else begin
      if (host_tx_frame !== 1'b0) bench_log::miss("host_tx_frame unknown");
      if (rx_nibbles.size() > 0) begin
        take_packet(rx_nibbles);
        rx_nibbles.delete();
      end
    end
  end

  // time marks
  class mark_record;
    int era;
    longint stamped;
    bit lost;
    bit defines_alignment;
    bit crowded;
  endclass

  mark_record marks[$];
  realtime mark_low_since = 0.0;
  bit mark_high = 1'b0;

  // epoch strobe
  int strobe_cycles = 0;

  always @(posedge epoch_strobe) begin
    era_record current;
    longint index;
    int block;
    longint residual;
    current = record.eras[era];
    if (!current.aligned) bench_log::miss($sformatf("era %0d: epoch_strobe before sample alignment", era));
    else begin
      index = sample_edge - current.sample0_edge;
      block = int'((index - 512) / 512);
      residual = index - 511 - longint'(block) * 512;
      if (residual < 1 || residual > 3)
        bench_log::miss($sformatf("era %0d: epoch_strobe %0d samples after the end of block %0d", era, residual, block));
      current.epoch_end_block.push_back(block);
      current.epoch_end_time.push_back($realtime);
      $display("[%0t] era %0d: epoch %0d ends with block %0d", $realtime, era, current.epoch_end_block.size() - 1, block);
    end
  end

  always @(negedge core_clk) begin
    if (epoch_strobe === 1'b1) strobe_cycles++;
    else if (strobe_cycles > 0) begin
      if (strobe_cycles != 64 && rst_n === 1'b1)
        bench_log::miss($sformatf("epoch_strobe high for %0d core cycles", strobe_cycles));
      strobe_cycles = 0;
    end
    if (rst_n === 1'b1 && (epoch_strobe !== 1'b0 && epoch_strobe !== 1'b1)) bench_log::miss("epoch_strobe unknown");
  end

  satellite_signal channel_signal[CHANNELS];

  initial begin
    #1.0;
    #(watchdog_ns);
    bench_log::miss($sformatf("watchdog at %0t", $realtime));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Tasks live in a class so that the simulator keeps them as calls instead
  // of copying them into every caller.
  class chip_harness;

    task automatic wait_edge(longint target);
      while (sample_edge < target) @(sample_tick);
    endtask

    task automatic wait_until(realtime moment);
      if (moment > $realtime) #(moment - $realtime);
    endtask

    function automatic realtime time_of_edge(longint index);
      if (index <= sample_edge) return edge_time[index];
      return edge_time[sample_edge] + real'(index - sample_edge) * sample_period;
    endfunction

    function automatic longint sample0();
      return record.eras[era].sample0_edge;
    endfunction

    // The last word of block b is written one to two sample periods and up
    // to 14 core cycles after its last sample, so the block counts as done
    // four sample periods after that sample.
    function automatic longint block_done_edge(int block);
      return sample0() + longint'(block) * 512 + 511 + 4;
    endfunction

    function automatic realtime block_done_time(int block);
      return time_of_edge(block_done_edge(block));
    endfunction

    task automatic wait_block_done(int block);
      wait_edge(block_done_edge(block));
    endtask

    function automatic int current_block();
      return int'((sample_edge - sample0() - 515) / 512);
    endfunction

    task automatic apply_reset(real low_ns);
      era_record next;
      next = new();
      rst_n = 1'b0;
      if (era >= 0) record.eras[era].ended = $realtime;
      record.eras.push_back(next);
      era++;
      clear_enables();
      #(low_ns);
      rst_n = 1'b1;
      next.started = $realtime;
      release_edge.push_back(sample_edge);
      core_ready_at.push_back(0.0);
      first_sample_after.push_back(0.0);
      fork
        begin
          repeat (3) @(posedge core_clk);
          core_ready_at[era] = $realtime;
        end
        begin
          @(posedge sample_clk);
          first_sample_after[era] = $realtime;
        end
      join_none
    endtask

    task automatic send(nibble_queue_t nibbles, output realtime frame_end);
      while (host_busy) @(posedge host_clk);
      host_busy = 1'b1;
      foreach (nibbles[i]) begin
        @(posedge host_clk);
        #(host_drive_delay);
        host_rx_frame = 1'b1;
        host_rx_data = nibbles[i];
      end
      @(posedge host_clk);
      #(host_drive_delay);
      host_rx_frame = 1'b0;
      host_rx_data = '0;
      frame_end = $realtime;
      host_busy = 1'b0;
    endtask

    task automatic send_now(nibble_queue_t nibbles);
      realtime frame_end;
      send(nibbles, frame_end);
    endtask

    function automatic void clear_enables();
      foreach (bench_enabled[c]) begin
        bench_enabled[c] = 1'b0;
        disabled_since[c] = 0.0;
      end
    endfunction

    // Block from which the lane sees a write that lands at a given time. The
    // lane reaches a channel after the slots of the channels before it that
    // were enabled when the block became available and not disabled before
    // it. A disable abandons the channel's block until its dump begins, about
    // 490 cycles after the lane reaches it, and lets the block complete once
    // the dump has begun.
    function automatic void tag_event(config_event item);
      int lane;
      int local_channel;
      int neighbour;
      bit stopping;
      real lead;
      real margin_before;
      real margin_after;
      realtime reach;
      int block;
      int last_tag;

      lane = item.channel / CHANNELS_PER_LANE;
      local_channel = item.channel % CHANNELS_PER_LANE;
      stopping = item.kind == PKT_CHAN_CTRL && !item.fields[0] && bench_enabled[item.channel];
      block = 0;
      while (block_done_time(block) <= item.landed) block++;
      block = block > 0 ? block - 1 : 0;
      item.alternative = -1;

      // a disabled channel uses nothing until it is enabled
      if (!bench_enabled[item.channel] && item.kind != PKT_CHAN_CTRL) block++;
      else forever begin
        lead = 30.0 * core_period;
        for (int j = 0; j < local_channel; j++) begin
          neighbour = lane * CHANNELS_PER_LANE + j;
          if ((bench_enabled[neighbour] || disabled_since[neighbour] > block_done_time(block))
              && enabled_since[neighbour] < block_done_time(block)) lead += slot_ns;
        end
        if (stopping) lead += 490.0 * core_period;
        margin_before = 300.0 + 0.05 * lead;
        margin_after = (stopping ? 300.0 : 900.0) + 0.05 * lead;
        reach = block_done_time(block) + lead;
        if (item.landed < reach - margin_before) break;
        if (item.landed <= reach + margin_after) begin
          item.alternative = block + 1;
          break;
        end
        block++;
      end
      item.block = block;

      last_tag = 0;
      foreach (record.events[v])
        if (record.events[v].era == era && record.events[v].channel == item.channel)
          last_tag = record.events[v].block > last_tag ? record.events[v].block : last_tag;
      if (item.block < last_tag) begin
        item.block = last_tag;
        item.alternative = -1;
      end
    endfunction

    task automatic send_config(nibble_queue_t nibbles, output config_event item);
      realtime frame_end;
      logic [7:0] kind;
      logic [95:0] fields;
      int width;

      send(nibbles, frame_end);
      item = null;
      void'(parse_host_packet(nibbles, kind, fields));
      if (kind < PKT_CHAN_CTRL || kind > PKT_CODE_PHASE || nibbles.size() != packet_nibbles(kind)) return;
      width = 4 * (nibbles.size() - 4);
      item = new();
      item.era = era;
      item.channel = int'(fields >> width);
      item.kind = kind;
      item.fields = fields & ((96'd1 << width) - 1);
      item.landed = frame_end + 100.0;
      if (item.channel >= CHANNELS) return;
      tag_event(item);
      record.events.push_back(item);
      if (kind == PKT_CHAN_CTRL) begin
        if (item.fields[0] && !bench_enabled[item.channel]) enabled_since[item.channel] = item.landed;
        if (!item.fields[0] && bench_enabled[item.channel]) disabled_since[item.channel] = item.landed;
        bench_enabled[item.channel] = item.fields[0];
      end
    endtask

    task automatic write_config(nibble_queue_t nibbles);
      config_event item;
      send_config(nibbles, item);
    endtask

    task automatic configure(int channel, channel_words_t words);
      write_config(carr_rate_packet(channel, words.carrier_rate));
      write_config(code_rate_packet(channel, words.code_rate));
      write_config(code_sel_packet(channel, words.code_select));
      write_config(carr_phase_packet(channel, words.carrier_phase));
      write_config(code_phase_packet(channel, words.code_phase, words.generator_state));
    endtask

    task automatic enable(int channel, bit band);
      write_config(chan_ctrl_packet(channel, {6'd0, band, 1'b1}));
    endtask

    task automatic disable_channel(int channel, bit band);
      write_config(chan_ctrl_packet(channel, {6'd0, band, 1'b0}));
    endtask

    task automatic set_epoch(logic [7:0] length, logic [23:0] prompt_floor);
      send_now(epoch_cfg_packet(length, prompt_floor));
      if (length == 8'd16 || length == 8'd32) record.eras[era].prompt_floor = prompt_floor == 0 ? 24'd1 : prompt_floor;
    endtask

    task automatic load_reference(reference_table_t entries);
      reference_load load;
      realtime frame_end;
      for (int i = 0; i < 256; i++) send(ref_write_packet(8'(i), entries[i]), frame_end);
      load = new();
      load.done = frame_end + 1000.0;
      load.entries = entries;
      record.loads.push_back(load);
    endtask

    task automatic wait_packet(logic [7:0] kind, int after_order, real timeout_ns, output received_packet found);
      realtime limit;
      found = null;
      limit = $realtime + timeout_ns;
      while ($realtime < limit) begin
        foreach (record.received[n]) begin
          if (record.received[n].order <= after_order || record.received[n].packet.kind != kind) continue;
          found = record.received[n];
          return;
        end
        @(negedge host_clk);
      end
    endtask

    function automatic int last_order();
      return rx_order - 1;
    endfunction

    task automatic request_status(output status_packet_t status, input string purpose);
      received_packet reply;
      int after;
      after = last_order();
      send_now(status_req_packet());
      wait_packet(PKT_STATUS, after, 20000.0, reply);
      status = '0;
      if (reply == null) begin
        bench_log::miss($sformatf("no STATUS reply (%s)", purpose));
        return;
      end
      reply.used = 1'b1;
      status = reply.packet.status;
    endtask

    task automatic expect_errors(logic [15:0] errors, string purpose);
      status_packet_t status;
      request_status(status, purpose);
      if (status.errors !== errors)
        bench_log::miss($sformatf("STATUS errors %h, expected %h (%s)", status.errors, errors, purpose));
    endtask

    // history reads, at least a block period after the last epoch end so that
    // every lane has finished its shape updates
    function automatic int history_outstanding();
      int count;
      count = 0;
      foreach (record.history_requests[q]) if (record.history_requests[q].era == era) count++;
      foreach (record.received[n])
        if (record.received[n].era == era && record.received[n].packet.kind == PKT_HIST_DATA) count--;
      return count;
    endfunction

    // The link has no flow control, so the host keeps at most four reads
    // outstanding to avoid filling the measurement queue and then the
    // receive FIFO.
    task automatic read_history(int lane, int word);
      history_request request;
      era_record current;
      current = record.eras[era];
      if (current.epoch_end_time.size() > 0)
        wait_until(current.epoch_end_time[current.epoch_end_time.size() - 1] + 36000.0);
      while (history_outstanding() >= 4) @(negedge host_clk);
      request = new();
      request.era = era;
      request.lane = lane;
      request.word = word;
      request.epoch = current.epoch_end_block.size() - 1;
      request.sent = $realtime;
      record.history_requests.push_back(request);
      send_now(hist_read_packet(8'(lane), 8'(word)));
    endtask

    task automatic read_channel_history(int channel);
      for (int w = 0; w < CHANNEL_HIST_WORDS; w++)
        read_history(channel / CHANNELS_PER_LANE, (channel % CHANNELS_PER_LANE) * CHANNEL_HIST_WORDS + w);
    endtask

    // Raises time_mark a given time after the next sample-clock edge, so that
    // the edge after that one captures it.
    task automatic raise_mark(real delay_ns, bit lost, output longint stamped_edge);
      mark_record item;
      while (mark_high || $realtime < mark_low_since + 2.0 * sample_period) @(sample_tick);
      @(sample_tick);
      #(delay_ns);
      time_mark = 1'b1;
      mark_high = 1'b1;
      stamped_edge = sample_edge + 1;
      item = new();
      item.era = era;
      item.stamped = stamped_edge;
      item.lost = lost;
      item.defines_alignment = 1'b0;
      item.crowded = 1'b0;
      marks.push_back(item);
      fork
        begin
          #(2.5 * sample_period);
          time_mark = 1'b0;
          mark_high = 1'b0;
          mark_low_since = $realtime;
        end
      join_none
    endtask

    task automatic align();
      longint stamped_edge;
      received_packet reply;
      int after;
      era_record current;
      longint latency;
      longint expected;

      current = record.eras[era];
      wait_edge(release_edge[era] + 12);
      after = last_order();
      raise_mark(5.0, 1'b0, stamped_edge);
      marks[marks.size() - 1].defines_alignment = 1'b1;
      wait_packet(PKT_TIME_MARK, after, 5000.0, reply);
      if (reply == null) begin
        bench_log::miss($sformatf("era %0d: no TIME_MARK for the alignment mark", era));
        current.sample0_edge = release_edge[era] + 4;
      end else begin
        current.sample0_edge = stamped_edge - longint'(reply.packet.time_mark.sample_count);
        latency = current.sample0_edge - release_edge[era];
        expected = first_sample_after[era] > core_ready_at[era] ? 3 : 4;
        $display("[%0t] era %0d: sample 0 is captured on sample edge %0d after rst_n rises", $realtime, era, latency);
        if (latency != expected && first_sample_after[era] - core_ready_at[era] != 0.0)
          bench_log::miss($sformatf("era %0d: the time mark puts sample 0 on edge %0d after rst_n rises, expected %0d",
                                    era, latency, expected));
      end
      current.aligned = 1'b1;
    endtask

    // A mark with no packet leaves the packets to the marks after it. Marks
    // raised while the measurement queue is held full are counted together.
    function automatic void check_marks();
      received_packet got[$];
      int next;
      int found;
      int crowded_lost;
      longint first_lost;
      longint expected;

      for (int r = 0; r < record.eras.size(); r++) begin
        got.delete();
        foreach (record.received[n])
          if (record.received[n].era == r && record.received[n].packet.kind == PKT_TIME_MARK) got.push_back(record.received[n]);
        next = 0;
        crowded_lost = 0;
        first_lost = 0;
        foreach (marks[m]) begin
          if (marks[m].era != r) continue;
          expected = marks[m].stamped - record.eras[r].sample0_edge;
          if (marks[m].lost) continue;
          found = next;
          if (!marks[m].defines_alignment)
            while (found < got.size() && longint'(got[found].packet.time_mark.sample_count) != expected) found++;
          if (found >= got.size()) begin
            if (!marks[m].crowded)
              bench_log::miss($sformatf("era %0d: no TIME_MARK for the mark stamped at sample %0d", r, expected));
            else if (crowded_lost++ == 0) first_lost = expected;
            continue;
          end
          for (; next < found; next++)
            bench_log::miss($sformatf("era %0d: unexpected TIME_MARK %0d at %0t", r,
                                      got[next].packet.time_mark.sample_count, got[next].arrival));
          got[next].used = 1'b1;
          next++;
        end
        if (crowded_lost > 0)
          bench_log::miss($sformatf("era %0d: %0d marks raised while the measurement queue was full got no TIME_MARK, the first stamped at sample %0d",
                                    r, crowded_lost, first_lost));
        for (; next < got.size(); next++)
          bench_log::miss($sformatf("era %0d: unexpected TIME_MARK %0d at %0t", r,
                                    got[next].packet.time_mark.sample_count, got[next].arrival));
      end
    endfunction

    // Epoch 0 keeps the reset length, since a new length takes effect at the
    // next epoch start. The strobes check the plan at the end.
    function automatic int epoch_first_block(int epoch);
      return epoch == 0 ? 0 : RESET_EPOCH_BLOCKS + EPOCH_BLOCKS * (epoch - 1);
    endfunction

    function automatic int planned_epoch(int block);
      return block < RESET_EPOCH_BLOCKS ? 0 : 1 + (block - RESET_EPOCH_BLOCKS) / EPOCH_BLOCKS;
    endfunction

    task automatic wait_epoch_end(int epoch);
      while (record.eras[era].epoch_end_block.size() <= epoch) @(sample_tick);
    endtask

    function automatic void check_epoch_lengths();
      era_record current;
      int length;
      foreach (record.eras[r]) begin
        current = record.eras[r];
        foreach (current.epoch_end_block[e]) begin
          length = e == 0 ? current.epoch_end_block[0] + 1 : current.epoch_end_block[e] - current.epoch_end_block[e - 1];
          if (length != (e == 0 ? RESET_EPOCH_BLOCKS : EPOCH_BLOCKS))
            bench_log::miss($sformatf("era %0d: epoch %0d has %0d blocks", r, e, length));
        end
      end
    endfunction

    // satellites
    function automatic logic [31:0] l1_code_select(int number);
      if (number >= 1 && number <= 6) return 32'(ca_g2_initial(number));
      return 32'(10'(mix_bits(64'hca, 64'(number))) | 10'h001);
    endfunction

    function automatic logic [31:0] l2_code_select(int number);
      if (number >= 1 && number <= 5) return 32'(cm_initial(number));
      return 32'(27'(mix_bits(64'hc3, 64'(number))) | 27'h1);
    endfunction

    function automatic satellite_signal make_satellite(bit band, int number, real code_phase, real doppler_hz,
                                                       real carrier_phase, real amplitude);
      satellite_signal signal;
      real carrier_hz;
      real code_rate;
      carrier_hz = band == BAND_L2 ? 1227.6e6 : 1575.42e6;
      code_rate = (1.0 + doppler_hz / carrier_hz) / 16.0;
      signal = new(band, band == BAND_L2 ? l2_code_select(number) : l1_code_select(number), code_phase, code_rate,
                   doppler_hz / 16.368e6, carrier_phase, amplitude);
      return signal;
    endfunction

    function automatic channel_words_t channel_words(int channel, int first_block, real code_offset);
      return words_for(channel_signal[channel], sample0() + longint'(first_block) * 512, code_offset);
    endfunction

    task automatic start_channel(int channel, int first_block, real code_offset);
      configure(channel, channel_words(channel, first_block, code_offset));
    endtask

    // final checks
    task automatic finish_run();
      check_epoch_lengths();
      check_marks();
      for (int c = 0; c < CHANNELS; c++) record_check::replay_channel(record, c);
      record_check::check_history(record);
      record_check::check_fit_order(record);
      foreach (record.received[n]) begin
        if (record.received[n].used) continue;
        case (record.received[n].packet.kind)
          PKT_STATUS: ;
          PKT_PROMPT: bench_log::miss($sformatf("era %0d: PROMPT nobody expected: %s", record.received[n].era,
                                                describe_prompt(record.received[n].packet.prompt)));
          PKT_FIT: bench_log::miss($sformatf("era %0d: FIT nobody expected: %s", record.received[n].era,
                                             describe_fit(record.received[n].packet.fit)));
          default: ;
        endcase
      end
      $display("checked %0d PROMPT, %0d FIT (status 0/1/2: %0d/%0d/%0d), %0d HIST_DATA, %0d packets in all",
               record.prompts_checked, record.fits_checked, record.fit_status_seen[0], record.fit_status_seen[1],
               record.fit_status_seen[2], record.history_checked, rx_order);
      if (record.narrowed > 0) $display("%0d epoch ends chose among several possible outcomes", record.narrowed);
      if (bench_log::misses == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d misses", bench_log::misses);
      $finish;
    endtask

    `include "anticosti_tb_runs.svh"
    `include "anticosti_tb_fullscale.svh"
    `include "anticosti_tb_held_dumps.svh"
    `include "anticosti_tb_polling.svh"
    `include "anticosti_tb_request_order.svh"

  endclass

  initial begin
    chip_harness harness;
    harness = new();
    harness.run();
  end

endmodule
