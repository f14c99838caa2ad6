package anticosti_bench_pkg;

  import anticosti_pkg::*;
  import anticosti_model_pkg::*;

  localparam real TWO_TO_32 = 4294967296.0;

  class bench_log;

    static int misses = 0;
    static int shown = 0;

    static function void miss(string text);
      misses++;
      if (shown < 60) $display("[%0t] miss: %s", $realtime, text);
      if (shown == 60) $display("[%0t] further misses not shown", $realtime);
      shown++;
    endfunction

  endclass

  // signal effects

  // A satellite of the model with data bit edges and carrier phase steps
  // placed at chosen sample-clock edges, which the model's 20 ms data bits
  // cannot place within a short run.
  class modulated_satellite;

    satellite_signal signal;
    longint flip_edges[$];
    longint step_edges[$];
    real step_cycles[$];

    function new(satellite_signal signal);
      this.signal = signal;
    endfunction

    function void add_flip(longint index);
      flip_edges.push_back(index);
    endfunction

    function void add_step(longint index, real cycles);
      step_edges.push_back(index);
      step_cycles.push_back(cycles);
    endfunction

    function void value(longint index, output real i, output real q);
      real sign;
      real rotation;
      real rotated_i;
      real rotated_q;

      signal.value(index, i, q);
      sign = 1.0;
      foreach (flip_edges[n]) if (index >= flip_edges[n]) sign = -sign;
      rotation = 0.0;
      foreach (step_edges[n]) if (index >= step_edges[n]) rotation += step_cycles[n];
      rotated_i = sign * (i * $cos(TWO_PI * rotation) - q * $sin(TWO_PI * rotation));
      rotated_q = sign * (i * $sin(TWO_PI * rotation) + q * $cos(TWO_PI * rotation));
      i = rotated_i;
      q = rotated_q;
    endfunction

  endclass

  class band_scene;

    modulated_satellite satellites[$];
    real noise_sigma;
    logic [63:0] seed;

    function new(logic [63:0] seed, real noise_sigma);
      this.seed = seed;
      this.noise_sigma = noise_sigma;
    endfunction

    function modulated_satellite add(satellite_signal signal);
      modulated_satellite satellite;
      satellite = new(signal);
      satellites.push_back(satellite);
      return satellite;
    endfunction

    function logic [7:0] sample(longint index);
      real i;
      real q;
      real path_i;
      real path_q;

      i = 0.0;
      q = 0.0;
      foreach (satellites[n]) begin
        satellites[n].value(index, path_i, path_q);
        i += path_i;
        q += path_q;
      end
      if (noise_sigma > 0.0) begin
        i += noise_sigma * gaussian(seed, 64'(index), 1'b0);
        q += noise_sigma * gaussian(seed, 64'(index), 1'b1);
      end
      return {quantize_sample(i), quantize_sample(q)};
    endfunction

  endclass

  // channel words

  typedef struct {
    bit band;
    logic [31:0] code_select;
    logic [31:0] carrier_rate;
    logic [31:0] code_rate;
    logic [31:0] carrier_phase;
    logic [31:0] code_phase;
    logic [47:0] generator_state;
  } channel_words_t;

  function automatic logic [31:0] fraction_word(real value);
    real fraction;
    fraction = value - $floor(value);
    return 32'(longint'($floor(fraction * TWO_TO_32)));
  endfunction

  // Words that put the channel onto a satellite at a sample-clock edge. The
  // prompt sits code_offset chips late of the direct path.
  function automatic channel_words_t words_for(satellite_signal signal, longint start_edge, real code_offset);
    channel_words_t words;
    real position;

    words.band = signal.band;
    words.code_select = signal.code_select;
    words.carrier_rate = 32'(longint'($floor(signal.carrier_frequency * TWO_TO_32 + 0.5)));
    words.code_rate = 32'(longint'($floor(signal.code_rate * TWO_TO_32 + 0.5)));
    words.carrier_phase = fraction_word(signal.carrier_phase + signal.carrier_frequency * real'(start_edge));
    position = signal.code_phase + signal.code_rate * real'(start_edge) - code_offset;
    code_phase_for(signal.band, signal.code_select, position, words.code_rate, words.code_phase, words.generator_state);
    return words;
  endfunction

  // reference entries through the points of a shape, zero beyond its end taps
  function automatic reference_table_t reference_from_shape(shape_vector_t shape);
    reference_table_t reference;
    int first;
    int last;
    int tap;
    int offset;

    first = 128 - 8 * PROMPT_TAP;
    last = first + 8 * (TAPS - 1);
    for (int i = 0; i < 256; i++) begin
      if (i < first || i > last) reference[i] = '0;
      else begin
        tap = (i - first) / 8;
        offset = (i - first) % 8;
        if (offset == 0) reference[i] = shape[tap];
        else reference[i] = 16'((int'(shape[tap]) * (8 - offset) + int'(shape[tap + 1]) * offset) / 8);
      end
    end
    return reference;
  endfunction

  // run record

  class config_event;
    int era;
    int channel;
    logic [7:0] kind;
    logic [95:0] fields;
    int block;
    int alternative;
    realtime landed;
  endclass

  class received_packet;
    chip_packet_t packet;
    int era;
    realtime arrival;
    int order;
    bit used;
  endclass

  class reference_load;
    realtime done;
    reference_table_t entries;
  endclass

  // A lane that waits at a dump of an epoch's last block while the measurement
  // queue is full. Once three more blocks are complete, the writer refills
  // the block's ring position, so channels from reuse_from onwards may report
  // the epoch partial, and up to skip_most of the blocks after it are skipped.
  class held_dump;
    int lane;
    int last_block;
    int reuse_from;
    int skip_most;
  endclass

  class era_record;
    longint sample0_edge;
    bit aligned;
    realtime started;
    realtime ended;
    int epoch_end_block[$];
    realtime epoch_end_time[$];
    logic [23:0] prompt_floor;
    int final_epoch;
    int optional_from_epoch;
    int optional_fit_from_epoch;
    int skip_first_block[LANES];
    int skip_last_block[LANES];
    int skip_most[LANES];
    int unchecked_sums_epoch[LANES];
    held_dump holds[$];
    bit replaced_request[string];

    function new();
      aligned = 1'b0;
      sample0_edge = 0;
      prompt_floor = 24'd256;
      final_epoch = -1;
      optional_from_epoch = 1 << 30;
      optional_fit_from_epoch = 1 << 30;
      foreach (skip_most[l]) begin
        skip_first_block[l] = -1;
        skip_last_block[l] = -1;
        skip_most[l] = 0;
        unchecked_sums_epoch[l] = -1;
      end
    endfunction

    function int epoch_of(int block);
      foreach (epoch_end_block[e]) if (block <= epoch_end_block[e]) return e;
      return epoch_end_block.size();
    endfunction

    function bit first_of_epoch(int block);
      if (block == 0) return 1'b1;
      foreach (epoch_end_block[e]) if (epoch_end_block[e] == block - 1) return 1'b1;
      return 1'b0;
    endfunction

    function bit last_of_epoch(int block);
      foreach (epoch_end_block[e]) if (epoch_end_block[e] == block) return 1'b1;
      return 1'b0;
    endfunction

  endclass

  class history_request;
    int era;
    int lane;
    int word;
    int epoch;
    realtime sent;
  endclass

  class bench_record;

    logic [7:0] samples[2][$];
    era_record eras[$];
    config_event events[$];
    received_packet received[$];
    reference_load loads[$];
    history_request history_requests[$];
    logic [63:0] history_snapshot[string];
    bit history_snapshot_known[string];
    int prompts_checked;
    int fits_checked;
    int history_checked;
    int narrowed;
    int fit_status_seen[4];

    function new();
      prompts_checked = 0;
      fits_checked = 0;
      history_checked = 0;
      narrowed = 0;
      foreach (fit_status_seen[s]) fit_status_seen[s] = 0;
    endfunction

    function era_record era(int number);
      return eras[number];
    endfunction

    function void block_samples(int era_number, bit band, int block, output block_samples_t data);
      longint first_edge;
      first_edge = eras[era_number].sample0_edge + longint'(block) * SAMPLES_PER_BLOCK;
      for (int t = 0; t < SAMPLES_PER_BLOCK; t++) begin
        if (first_edge + t >= samples[band].size()) data[t] = 'x;
        else data[t] = samples[band][first_edge + t];
      end
    endfunction

    function reference_table_t reference_at(realtime moment);
      reference_table_t entries;
      entries = loads[0].entries;
      foreach (loads[n]) if (loads[n].done < moment) entries = loads[n].entries;
      return entries;
    endfunction

    function received_packet find(logic [7:0] kind, int era_number, int channel, int epoch);
      foreach (received[n]) begin
        if (received[n].packet.kind != kind || received[n].era != era_number) continue;
        if (kind == PKT_PROMPT && received[n].packet.prompt.channel == channel
            && received[n].packet.prompt.epoch == 16'(epoch)) return received[n];
        if (kind == PKT_FIT && received[n].packet.fit.channel == channel
            && received[n].packet.fit.epoch == 16'(epoch)) return received[n];
      end
      return null;
    endfunction

  endclass

  // replay of one channel against the record

  class replay_branch;
    anticosti_channel model;
    config_event deferred[$];
    int skips;
    int skip_until;
    int ran_epoch;
    int reused_epoch;
    prompt_packet_t prompt;
    bit reported;

    function new();
      skips = 0;
      skip_until = -1;
      ran_epoch = -1;
      reused_epoch = -1;
    endfunction

    function replay_branch copy();
      replay_branch twin;
      twin = new();
      twin.model = new model;
      twin.deferred = deferred;
      twin.skips = skips;
      twin.skip_until = skip_until;
      twin.ran_epoch = ran_epoch;
      twin.reused_epoch = reused_epoch;
      return twin;
    endfunction

    // a PROMPT correlated from reused words has sums that nothing predicts
    function bit reused();
      return reported && reused_epoch == int'(prompt.epoch);
    endfunction
  endclass

  function automatic string describe_prompt(prompt_packet_t prompt);
    return $sformatf("channel %0d epoch %0d flags %b I %0d Q %0d", prompt.channel, prompt.epoch,
                     prompt.flags[2:0], prompt.prompt_i, prompt.prompt_q);
  endfunction

  // static functions of a class stay calls instead of being copied into
  // every caller
  class record_check;

    static function automatic void apply_event(anticosti_channel model, config_event item);
      case (item.kind)
        PKT_CHAN_CTRL: model.write_control(item.fields[7:0]);
        PKT_CARR_RATE: model.write_carrier_rate(item.fields[31:0]);
        PKT_CODE_RATE: model.write_code_rate(item.fields[31:0]);
        PKT_CODE_SEL: model.write_code_select(item.fields[31:0]);
        PKT_CARR_PHASE: void'(model.write_carrier_phase(item.fields[31:0]));
        PKT_CODE_PHASE: void'(model.write_code_phase(item.fields[79:48], item.fields[47:0]));
        default: ;
      endcase
    endfunction

    static function automatic bit same_prompt(prompt_packet_t expected, prompt_packet_t actual, bit sums, bit reused);
      if (reused)
        return actual.flags[FLAG_PARTIAL] && !actual.flags[FLAG_UPDATED] && actual.flags[7:3] == '0;
      if (expected.flags != actual.flags) return 1'b0;
      if (!sums) return 1'b1;
      return expected.prompt_i == actual.prompt_i && expected.prompt_q == actual.prompt_q;
    endfunction

    static function automatic bit agrees(replay_branch branch, received_packet actual, bit sums);
      if (actual == null) return !branch.reported;
      return branch.reported && same_prompt(branch.prompt, actual.packet.prompt, sums, branch.reused());
    endfunction

    static function automatic void replay_channel(bench_record record, int channel);
      replay_branch branches[$];
      replay_branch survivors[$];
      replay_branch start;
      replay_branch copy;
      era_record era;
      block_samples_t data;
      received_packet actual;
      received_packet actual_fit;
      fit_packet_t expected_fit;
      string reason;
      string key;
      int lane;
      int epoch;
      bit last;
      bit fresh;
      bit sums;
      bit optional;

      lane = channel / CHANNELS_PER_LANE;
      start = new();
      start.model = new(channel);
      branches.push_back(start);

      foreach (record.eras[r]) begin
        era = record.eras[r];
        if (r > 0) foreach (branches[n]) begin
          branches[n].model.reset();
          branches[n].deferred.delete();
          branches[n].skip_until = -1;
          branches[n].ran_epoch = -1;
          branches[n].reused_epoch = -1;
        end
        if (!era.aligned || era.final_epoch < 0) continue;

        for (int b = 0; b <= era.epoch_end_block[era.final_epoch]; b++) begin
          epoch = era.epoch_of(b);
          last = era.last_of_epoch(b);

          // configuration that the channel sees from this block
          foreach (branches[n]) begin
            for (int d = 0; d < branches[n].deferred.size(); d++) begin
              if (branches[n].deferred[d].alternative == b) begin
                apply_event(branches[n].model, branches[n].deferred[d]);
                branches[n].deferred.delete(d);
                d--;
              end
            end
          end
          foreach (record.events[v]) begin
            if (record.events[v].era != r || record.events[v].channel != channel) continue;
            if (record.events[v].block != b) continue;
            if (record.events[v].alternative < 0) begin
              foreach (branches[n]) apply_event(branches[n].model, record.events[v]);
              continue;
            end
            survivors.delete();
            foreach (branches[n]) begin
              copy = branches[n].copy();
              copy.deferred.push_back(record.events[v]);
              apply_event(branches[n].model, record.events[v]);
              survivors.push_back(branches[n]);
              survivors.push_back(copy);
            end
            branches = survivors;
          end

          // overrun candidates: the lane skipped up to skip_most blocks
          if (b == era.skip_first_block[lane]) begin
            survivors.delete();
            foreach (branches[n]) begin
              for (int k = 0; k <= era.skip_most[lane]; k++) begin
                copy = branches[n].copy();
                copy.skips = k;
                survivors.push_back(copy);
              end
            end
            branches = survivors;
          end

          // held dumps: a reused last block, then the blocks skipped after it
          foreach (era.holds[h]) begin
            if (era.holds[h].lane != lane) continue;
            if (b == era.holds[h].last_block && channel % CHANNELS_PER_LANE >= era.holds[h].reuse_from) begin
              survivors.delete();
              foreach (branches[n]) begin
                copy = branches[n].copy();
                copy.reused_epoch = epoch;
                survivors.push_back(branches[n]);
                survivors.push_back(copy);
              end
              branches = survivors;
            end
            if (b == era.holds[h].last_block + 1) begin
              survivors.delete();
              foreach (branches[n]) begin
                for (int k = 0; k <= era.holds[h].skip_most; k++) begin
                  copy = branches[n].copy();
                  copy.skip_until = b + k - 1;
                  survivors.push_back(copy);
                end
              end
              branches = survivors;
            end
          end

          // The block itself. The first block that the lane runs in an epoch
          // writes its sums, also when the blocks ahead of it were skipped.
          foreach (branches[n]) begin
            branches[n].reported = 1'b0;
            if (!branches[n].model.enabled()) continue;
            if ((era.skip_first_block[lane] >= 0 && b <= era.skip_last_block[lane]
                 && b > era.skip_last_block[lane] - branches[n].skips) || b <= branches[n].skip_until) begin
              branches[n].model.mark_skipped();
              continue;
            end
            if (branches[n].reused_epoch == epoch) branches[n].model.mark_skipped();
            record.block_samples(r, branches[n].model.band(), b, data);
            fresh = era.first_of_epoch(b) || branches[n].ran_epoch != epoch;
            branches[n].reported = branches[n].model.run_block(data, fresh, last, 16'(epoch), era.prompt_floor,
                                                                branches[n].prompt);
            branches[n].ran_epoch = epoch;
          end
          if (!last) continue;

          // epoch end: keep the branches that agree with what the chip sent
          optional = epoch >= era.optional_from_epoch;
          sums = epoch != era.unchecked_sums_epoch[lane];
          actual = record.find(PKT_PROMPT, r, channel, epoch);
          if (actual != null) actual.used = 1'b1;
          if (branches.size() > 1) begin
            survivors.delete();
            foreach (branches[n]) if (agrees(branches[n], actual, sums)) survivors.push_back(branches[n]);
            if (survivors.size() == 0) begin
              foreach (branches[n]) begin
                if (branches[n].reported) $display("  candidate %0d: %s", n, describe_prompt(branches[n].prompt));
                else $display("  candidate %0d: no PROMPT", n);
              end
              // the first branch whose flags agree, else the first branch
              foreach (branches[n])
                if (survivors.size() == 0 && agrees(branches[n], actual, 1'b0)) survivors.push_back(branches[n]);
              if (survivors.size() == 0) survivors.push_back(branches[0]);
            end
            while (survivors.size() > 8) void'(survivors.pop_back());
            if (survivors.size() < branches.size()) record.narrowed++;
            branches = survivors;
          end

          if (branches[0].reported && actual == null && !optional)
            bench_log::miss($sformatf("era %0d: no PROMPT for %s", r, describe_prompt(branches[0].prompt)));
          else if (!branches[0].reported && actual != null)
            bench_log::miss($sformatf("era %0d: unexpected PROMPT %s", r, describe_prompt(actual.packet.prompt)));
          else if (actual != null) begin
            record.prompts_checked++;
            if (!same_prompt(branches[0].prompt, actual.packet.prompt, sums, branches[0].reused()))
              bench_log::miss($sformatf("era %0d: PROMPT expected %s, got %s at %0t", r,
                                        describe_prompt(branches[0].prompt),
                                        describe_prompt(actual.packet.prompt), actual.arrival));
          end

          // the fit that follows an updated epoch
          actual_fit = record.find(PKT_FIT, r, channel, epoch);
          if (actual_fit != null) actual_fit.used = 1'b1;
          if (branches[0].reported && branches[0].prompt.flags[FLAG_UPDATED]) begin
            expected_fit = fit_shape(branches[0].model.smoothed_shape(), record.reference_at(era.epoch_end_time[epoch]));
            expected_fit.channel = 8'(channel);
            expected_fit.epoch = 16'(epoch);
            if (actual_fit == null) begin
              if (!optional && epoch < era.optional_fit_from_epoch
                  && !era.replaced_request.exists($sformatf("%0d/%0d", channel, epoch)))
                bench_log::miss($sformatf("era %0d: no FIT for %s", r, describe_fit(expected_fit)));
            end else begin
              record.fits_checked++;
              record.fit_status_seen[actual_fit.packet.fit.status]++;
              if (!fit_matches(expected_fit, actual_fit.packet.fit, reason))
                bench_log::miss($sformatf("era %0d: FIT %s differs, expected %s, got %s at %0t", r, reason,
                                          describe_fit(expected_fit), describe_fit(actual_fit.packet.fit),
                                          actual_fit.arrival));
            end
          end else if (actual_fit != null)
            bench_log::miss($sformatf("era %0d: unexpected FIT %s", r, describe_fit(actual_fit.packet.fit)));

          // history words after this epoch
          for (int w = 0; w < CHANNEL_HIST_WORDS; w++) begin
            key = $sformatf("%0d/%0d/%0d/%0d", r, channel, epoch, w);
            record.history_snapshot[key] = branches[0].model.history_word(w, record.history_snapshot_known[key]);
            if (!branches[0].model.history_filled) record.history_snapshot_known[key] = 1'b0;
          end
        end
      end
    endfunction

    // Fits are served in channel order after the channel last served. The
    // queue takes a fit result ahead of any lane event, so an updated PROMPT
    // queued ahead of a FIT was a pending request when the next fit was chosen.
    static function automatic void check_fit_order(bench_record record);
      int pending[int];
      received_packet item;
      int era_number;
      int channel;
      int expected;
      int checked;

      era_number = -1;
      expected = -1;
      checked = 0;
      foreach (record.received[n]) begin
        item = record.received[n];
        if (item.era != era_number) begin
          era_number = item.era;
          pending.delete();
          expected = -1;
        end

        if (item.packet.kind == PKT_PROMPT && item.packet.prompt.flags[FLAG_UPDATED])
          pending[int'(item.packet.prompt.channel)] = int'(item.packet.prompt.epoch);
        if (item.packet.kind != PKT_FIT) continue;

        channel = int'(item.packet.fit.channel);
        if (expected >= 0) begin
          checked++;
          if (channel != expected)
            bench_log::miss($sformatf("era %0d: FIT of channel %0d at %0t, but channel %0d was the next request after the last fit",
                                      era_number, channel, item.arrival, expected));
        end
        if (pending.exists(channel) && pending[channel] == int'(item.packet.fit.epoch)) pending.delete(channel);

        expected = -1;
        for (int step = 1; step <= CHANNELS && expected < 0; step++)
          if (pending.exists((channel + step) % CHANNELS)) expected = (channel + step) % CHANNELS;
      end
      $display("fit order checked at %0d fits", checked);
    endfunction

    static function automatic void check_history(bench_record record);
      received_packet reply;
      history_request request;
      string key;
      int channel;
      int matched;

      matched = 0;
      foreach (record.received[n]) begin
        reply = record.received[n];
        if (reply.packet.kind != PKT_HIST_DATA) continue;
        reply.used = 1'b1;
        request = null;
        foreach (record.history_requests[q]) begin
          if (record.history_requests[q] == null) continue;
          if (record.history_requests[q].lane == int'(reply.packet.hist_data.lane)
              && record.history_requests[q].word == int'(reply.packet.hist_data.word)
              && record.history_requests[q].era == reply.era) begin
            request = record.history_requests[q];
            record.history_requests[q] = null;
            break;
          end
        end
        if (request == null) begin
          bench_log::miss($sformatf("HIST_DATA lane %0d word %0d with no request", reply.packet.hist_data.lane,
                                    reply.packet.hist_data.word));
          continue;
        end
        if (request.word >= LANE_HIST_WORDS || request.epoch < 0) continue;
        channel = request.lane * CHANNELS_PER_LANE + request.word / CHANNEL_HIST_WORDS;
        key = $sformatf("%0d/%0d/%0d/%0d", request.era, channel, request.epoch, request.word % CHANNEL_HIST_WORDS);
        if (!record.history_snapshot.exists(key) || !record.history_snapshot_known[key]) continue;
        record.history_checked++;
        if (reply.packet.hist_data.data !== record.history_snapshot[key])
          bench_log::miss($sformatf("HIST_DATA lane %0d word %0d after epoch %0d: expected %h, got %h at %0t",
                                    request.lane, request.word, request.epoch, record.history_snapshot[key],
                                    reply.packet.hist_data.data, reply.arrival));
      end
      foreach (record.history_requests[q])
        if (record.history_requests[q] != null)
          bench_log::miss($sformatf("no HIST_DATA for lane %0d word %0d", record.history_requests[q].lane,
                                    record.history_requests[q].word));
    endfunction

  endclass

endpackage
