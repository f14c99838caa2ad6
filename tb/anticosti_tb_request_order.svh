    // overrun, continued: fit requests out of epoch order

    // the FIT after a request, passing over one that answers the channel's request before it
    function automatic received_packet answering_fit(received_packet request);
      received_packet item;
      int channel;
      int older;

      channel = int'(request.packet.prompt.channel);
      older = -1;
      for (int n = 0; n < record.received.size(); n++) begin
        item = record.received[n];
        if (item.era != request.era || item.packet.kind != PKT_PROMPT || item.order >= request.order) continue;
        if (int'(item.packet.prompt.channel) == channel && item.packet.prompt.flags[FLAG_UPDATED])
          older = int'(item.packet.prompt.epoch);
      end
      for (int n = 0; n < record.received.size(); n++) begin
        item = record.received[n];
        if (item.order <= request.order || item.packet.kind != PKT_FIT) continue;
        if (int'(item.packet.fit.channel) == channel && int'(item.packet.fit.epoch) != older) return item;
      end
      return null;
    endfunction

    // Pairs of requests in which a newer epoch reached the estimator ahead of
    // an older epoch of another channel and was fitted after it.
    function automatic int count_overtakes(int after, output string first);
      received_packet early;
      received_packet late;
      received_packet early_fit;
      received_packet late_fit;
      int count;

      count = 0;
      first = "";
      for (int m = 0; m < record.received.size(); m++) begin
        early = record.received[m];
        if (early.order <= after || early.packet.kind != PKT_PROMPT || !early.packet.prompt.flags[FLAG_UPDATED]) continue;
        for (int n = m + 1; n < record.received.size(); n++) begin
          late = record.received[n];
          if (late.packet.kind != PKT_PROMPT || !late.packet.prompt.flags[FLAG_UPDATED]) continue;
          if (late.packet.prompt.channel == early.packet.prompt.channel) continue;
          if (late.packet.prompt.epoch >= early.packet.prompt.epoch) continue;
          early_fit = answering_fit(early);
          late_fit = answering_fit(late);
          if (early_fit == null || late_fit == null || early_fit.order < late_fit.order) continue;
          if (count == 0)
            first = $sformatf("channel %0d requested epoch %0d at %0t, ahead of channel %0d for epoch %0d at %0t, and was fitted after it",
                              early.packet.prompt.channel, early.packet.prompt.epoch, early.arrival,
                              late.packet.prompt.channel, late.packet.prompt.epoch, late.arrival);
          count++;
        end
      end
      return count;
    endfunction

    // Every FIT answers the newest request of its channel that came before
    // the fit started. Requests it passed over were replaced, so the replay
    // expects no FIT for them. Returns the requests still unanswered.
    function automatic int answer_requests(int after, bit final_check);
      int waiting_channel[$];
      int waiting_epoch[$];
      received_packet item;
      string text;
      int channel;
      int epoch;
      int found;

      foreach (record.received[n]) begin
        item = record.received[n];
        if (item.order <= after || item.era != era) continue;
        if (item.packet.kind == PKT_PROMPT && item.packet.prompt.flags[FLAG_UPDATED]) begin
          waiting_channel.push_back(int'(item.packet.prompt.channel));
          waiting_epoch.push_back(int'(item.packet.prompt.epoch));
        end
        if (item.packet.kind != PKT_FIT) continue;

        channel = int'(item.packet.fit.channel);
        epoch = int'(item.packet.fit.epoch);
        found = -1;
        foreach (waiting_channel[w]) if (waiting_channel[w] == channel && waiting_epoch[w] == epoch) found = w;
        if (found < 0) begin
          if (final_check) begin
            text = "";
            foreach (waiting_channel[w]) if (waiting_channel[w] == channel) text = {text, $sformatf(" %0d", waiting_epoch[w])};
            bench_log::miss($sformatf("overrun: FIT of channel %0d at %0t reports epoch %0d, its waiting requests are for epochs%s",
                                      channel, item.arrival, epoch, text == "" ? " (none)" : text));
          end
          continue;
        end
        for (int w = found; w >= 0; w--) begin
          if (waiting_channel[w] != channel) continue;
          if (final_check && w != found) begin
            record.eras[era].replaced_request[$sformatf("%0d/%0d", channel, waiting_epoch[w])] = 1'b1;
            $display("overrun: request of channel %0d for epoch %0d replaced by epoch %0d", channel, waiting_epoch[w], epoch);
          end
          waiting_channel.delete(w);
          waiting_epoch.delete(w);
        end
      end
      return waiting_channel.size();
    endfunction

    // Time marks every 8 samples of 55 ns arrive every 440 ns, as fast as
    // the link sends them (11 host_clk cycles each). The entries that three
    // STATUS replies put in the queue ahead of them therefore stay, and no
    // lane event enters until the marks stop. Lane 0 waits at the dump of
    // channel 1 in block 127, the last of epoch 6, and lane 1 at its dump of
    // block 143, the last of epoch 7. Lane 1 is served first after the hold,
    // so channel 6 requests epoch 7 between lane 0's requests for epoch 6.
    task automatic requests_out_of_order();
      held_dump hold;
      status_packet_t status;
      received_packet prompt;
      logic [15:0] errors;
      realtime hold_end;
      realtime latest;
      realtime limit;
      longint stamped_edge;
      string first;
      int last;
      int after;
      int overtakes;

      last = epoch_first_block(7) - 1;
      hold = new();
      hold.lane = 0;
      hold.last_block = last;
      hold.reuse_from = 2;
      hold.skip_most = 20;
      record.eras[era].holds.push_back(hold);
      wait_until(block_done_time(last) - 30000.0);
      request_status(status, "before the hold at the end of epoch 6");

      // hold
      after = last_order();
      @(sample_tick);
      sample_period = 55.0;
      hold_end = block_done_time(epoch_first_block(8) - 1) + 10000.0;
      fork
        begin
          raise_mark(10.0, 1'b0, stamped_edge);
          marks[marks.size() - 1].crowded = 1'b1;
          while (time_of_edge(stamped_edge + 8) < hold_end) begin
            wait_edge(stamped_edge + 6);
            raise_mark(10.0, 1'b0, stamped_edge);
            marks[marks.size() - 1].crowded = 1'b1;
          end
        end
        repeat (3) send_now(status_req_packet());
      join
      @(sample_tick);
      sample_period = 61.09;
      $display("[%0t] overrun: link held with time marks from 30 us before the end of epoch 6 to 10 us after the end of epoch 7",
               $realtime);

      // requests and fits after it
      limit = $realtime + 100000.0;
      while ((answer_requests(after, 1'b0) > 0 || find_prompt(era, 6, 7) == null) && $realtime < limit)
        repeat (16) @(negedge host_clk);
      limit = $realtime + 100000.0;
      while (lane_prompts(0, 7, latest) < CHANNELS_PER_LANE && $realtime < limit) repeat (16) @(negedge host_clk);
      prompt = find_prompt(era, 6, 7);
      if (prompt == null) bench_log::miss("overrun: no PROMPT of channel 6 for epoch 7 after the hold");

      overtakes = count_overtakes(after, first);
      if (overtakes == 0)
        bench_log::miss("overrun: every fit request after the hold reached the estimator in epoch order");
      else $display("overrun: %0d requests overtaken, the first: %s", overtakes, first);
      void'(answer_requests(after, 1'b1));

      request_status(status, "after the hold at the end of epoch 7");
      errors = status.errors;
      foreach (record.received[n])
        if (record.received[n].order > after && record.received[n].packet.kind == PKT_STATUS)
          errors |= record.received[n].packet.status.errors;
      if (errors != 16'h0001)
        bench_log::miss($sformatf("overrun: STATUS errors %h around the hold at the end of epoch 7, expected 0001", errors));
      record.eras[era].final_epoch = 7;
    endtask
