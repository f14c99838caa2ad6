    // overrun, continued: lane 0 held at the dumps of an epoch's last block

    function automatic int status_replies(int after);
      int count;
      count = 0;
      foreach (record.received[n])
        if (record.received[n].order > after && record.received[n].packet.kind == PKT_STATUS) count++;
      return count;
    endfunction

    // Time marks at the closest spacing of 8 samples take 90% of the host
    // link, and four STATUS_REQ outstanding share the rest with the other
    // reports, from 40 us before the end of an epoch until a number of block
    // periods after it. The lanes' shape-ready events wait meanwhile, so a
    // lane with more than one channel stops at the dump of its second channel.
    task automatic hold_queue(int epoch, real periods, output logic [15:0] errors);
      realtime epoch_end;
      realtime hold_end;
      realtime limit;
      longint stamped_edge;
      int after;
      int sent;

      epoch_end = block_done_time(epoch_first_block(epoch + 1) - 1);
      hold_end = epoch_end + periods * real'(SAMPLES_PER_BLOCK) * sample_period;
      wait_until(epoch_end - 40000.0);
      after = last_order();
      sent = 0;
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
        while ($realtime < hold_end) begin
          if (sent - status_replies(after) < 4) begin
            send_now(status_req_packet());
            sent++;
          end else @(negedge host_clk);
        end
      join

      limit = $realtime + 200000.0;
      while (status_replies(after) < sent && $realtime < limit) @(negedge host_clk);
      if (status_replies(after) < sent)
        bench_log::miss($sformatf("overrun: %0d of %0d status requests answered after the hold at the end of epoch %0d",
                                  status_replies(after), sent, epoch));
      errors = '0;
      foreach (record.received[n]) begin
        if (record.received[n].order <= after || record.received[n].packet.kind != PKT_STATUS) continue;
        record.received[n].used = 1'b1;
        errors |= record.received[n].packet.status.errors;
      end
      $display("[%0t] overrun: queue held from 40 us before the end of epoch %0d to %0.1f block periods after it, %0d status requests",
               $realtime, epoch, periods, sent);
    endtask

    function automatic int lane_prompts(int lane, int epoch, output realtime latest);
      int count;
      count = 0;
      latest = 0.0;
      foreach (record.received[n]) begin
        if (record.received[n].era != era || record.received[n].packet.kind != PKT_PROMPT) continue;
        if (int'(record.received[n].packet.prompt.channel) / CHANNELS_PER_LANE != lane) continue;
        if (record.received[n].packet.prompt.epoch != 16'(epoch)) continue;
        count++;
        if (record.received[n].arrival > latest) latest = record.received[n].arrival;
      end
      return count;
    endfunction

    task automatic wait_lane_prompts(int lane, int epoch, output realtime latest);
      realtime limit;
      int count;
      limit = $realtime + 300000.0;
      count = lane_prompts(lane, epoch, latest);
      while (count < CHANNELS_PER_LANE && $realtime < limit) begin
        @(negedge host_clk);
        count = lane_prompts(lane, epoch, latest);
      end
      if (count < CHANNELS_PER_LANE)
        bench_log::miss($sformatf("overrun: %0d of %0d PROMPT packets of lane %0d for epoch %0d", count,
                                  CHANNELS_PER_LANE, lane, epoch));
    endtask

    function automatic real periods_after(int block, realtime moment);
      return (moment - block_done_time(block)) / (real'(SAMPLES_PER_BLOCK) * sample_period);
    endfunction

    // Lane 0 stays in block 79, the last of epoch 3, until after block 82 is
    // complete, from which the writer refills its ring position with block 83.
    // Channels 0 and 1 finish correlating before the wait and must report
    // exact sums. The channels after the wait may report the epoch partial,
    // and the first three or four blocks of epoch 4 are skipped.
    task automatic hold_reused_block();
      held_dump hold;
      logic [15:0] errors;
      status_packet_t status;
      received_packet prompt;
      realtime latest;
      int last;
      int block_cycles;
      int partial_from;

      last = epoch_first_block(4) - 1;
      hold = new();
      hold.lane = 0;
      hold.last_block = last;
      hold.reuse_from = 2;
      hold.skip_most = 6;
      record.eras[era].holds.push_back(hold);
      hold_queue(3, 3.9, errors);
      wait_lane_prompts(0, 3, latest);
      request_status(status, "after the hold at the end of epoch 3");
      errors |= status.errors;
      if (errors != 16'h0001)
        bench_log::miss($sformatf("overrun: STATUS errors %h around the hold at the end of epoch 3, expected 0001", errors));

      // the case needs the lane in its block at the third announcement after it
      block_cycles = int'(real'(SAMPLES_PER_BLOCK) * sample_period / core_period);
      $display("overrun: last PROMPT of lane 0 for epoch 3 %0.2f block periods after block %0d, longest lane round %0d core cycles",
               periods_after(last, latest), last, status.longest_round);
      if (latest < block_done_time(last + 3))
        bench_log::miss($sformatf("overrun: lane 0 left block %0d before block %0d was complete", last, last + 3));
      if (int'(status.longest_round) <= 3 * block_cycles)
        bench_log::miss($sformatf("overrun: longest lane round %0d core cycles, expected more than %0d", status.longest_round,
                                  3 * block_cycles));

      // once a block is marked as reused, every later channel reports partial
      partial_from = -1;
      for (int c = 0; c < CHANNELS_PER_LANE; c++) begin
        prompt = find_prompt(era, c, 3);
        if (prompt == null) continue;
        if (prompt.packet.prompt.flags[FLAG_PARTIAL]) begin
          if (partial_from < 0) partial_from = c;
        end else if (partial_from >= 0)
          bench_log::miss($sformatf("overrun: channel %0d reports epoch 3 in full after channel %0d reported it partial",
                                    c, partial_from));
      end
      if (partial_from < 0) $display("overrun: every channel of lane 0 reports epoch 3 in full");
      else $display("overrun: epoch 3 of lane 0 partial from channel %0d", partial_from);
      read_channel_history(5);
    endtask

    // Lane 0 waits in block 95, the last of epoch 4, until blocks 96 and 97
    // are complete, and leaves it before block 98 is. Block 96 is skipped,
    // and the sums of epoch 5 must be those of the blocks run in it.
    task automatic hold_skipped_first_block();
      held_dump hold;
      logic [15:0] errors;
      status_packet_t status;
      received_packet prompt;
      realtime latest;
      int last;

      last = epoch_first_block(5) - 1;
      hold = new();
      hold.lane = 0;
      hold.last_block = last;
      hold.reuse_from = CHANNELS_PER_LANE;
      hold.skip_most = 3;
      record.eras[era].holds.push_back(hold);
      hold_queue(4, 2.3, errors);
      wait_lane_prompts(0, 4, latest);
      request_status(status, "after the hold at the end of epoch 4");
      errors |= status.errors;
      if (errors != 16'h0001)
        bench_log::miss($sformatf("overrun: STATUS errors %h around the hold at the end of epoch 4, expected 0001", errors));
      $display("overrun: last PROMPT of lane 0 for epoch 4 %0.2f block periods after block %0d",
               periods_after(last, latest), last);
      if (latest >= block_done_time(last + 3))
        bench_log::miss($sformatf("overrun: lane 0 was still in block %0d when block %0d was complete", last, last + 3));

      wait_epoch_end(5);
      wait_lane_prompts(0, 5, latest);
      for (int c = 0; c < CHANNELS_PER_LANE; c++) begin
        prompt = find_prompt(era, c, 5);
        if (prompt != null && !prompt.packet.prompt.flags[FLAG_PARTIAL])
          bench_log::miss($sformatf("overrun: channel %0d epoch 5 is not partial", c));
      end
      wait_fits(5, 1, 100000.0);
      wait_history_replies();
    endtask
