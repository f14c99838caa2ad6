    // workload, continued: the host polling STATUS across two epoch ends

    int poll_next;
    int poll_sent;
    int poll_answered;
    int poll_prompts[int];
    int poll_updated[int];
    int poll_fits[int];

    task automatic poll_across_epoch_ends();
      status_packet_t status;

      poll_next = record.received.size();
      poll_sent = 0;
      poll_answered = 0;
      poll_status(3, 3, 1'b0, block_done_time(epoch_first_block(4) - 1) + 2.0 * block_period());
      poll_status(4, 4, 1'b1, block_done_time(epoch_first_block(5) - 1) + 400000.0, 1'b1);
      check_polled_epoch(3);
      check_polled_epoch(4);

      request_status(status, "after the polling");
      if (status.errors != 0) bench_log::miss($sformatf("workload: STATUS errors %h after the polling", status.errors));
      $display("workload: longest lane round %0d core cycles after the polling", status.longest_round);
      if (int'(status.longest_round) > EPOCH_END_ROUND)
        bench_log::miss($sformatf("workload: longest lane round %0d core cycles after the polling, expected at most %0d",
                                  status.longest_round, EPOCH_END_ROUND));
      record.eras[era].final_epoch = 4;
    endtask

    function automatic real block_period();
      return real'(SAMPLES_PER_BLOCK) * sample_period;
    endfunction

    function automatic void take_polled(inout int answered, inout int flagged, inout logic [15:0] errors,
                                        inout int round);
      received_packet item;
      int epoch;
      for (; poll_next < record.received.size(); poll_next++) begin
        item = record.received[poll_next];
        case (item.packet.kind)
          PKT_STATUS: begin
            item.used = 1'b1;
            answered++;
            poll_answered++;
            if (item.packet.status.errors != 0) flagged++;
            errors |= item.packet.status.errors;
            if (int'(item.packet.status.longest_round) > round) round = int'(item.packet.status.longest_round);
          end
          PKT_PROMPT: begin
            epoch = int'(item.packet.prompt.epoch);
            if (!poll_prompts.exists(epoch)) begin
              poll_prompts[epoch] = 0;
              poll_updated[epoch] = 0;
            end
            poll_prompts[epoch]++;
            if (item.packet.prompt.flags[FLAG_UPDATED]) poll_updated[epoch]++;
          end
          PKT_FIT: begin
            epoch = int'(item.packet.fit.epoch);
            if (!poll_fits.exists(epoch)) poll_fits[epoch] = 0;
            poll_fits[epoch]++;
          end
          default: ;
        endcase
      end
    endfunction

    function automatic bit epoch_reported(int epoch, bit with_fits);
      if (!poll_prompts.exists(epoch) || poll_prompts[epoch] < CHANNELS) return 1'b0;
      if (!with_fits) return 1'b1;
      return poll_fits.exists(epoch) && poll_fits[epoch] >= poll_updated[epoch];
    endfunction

    // The host keeps depth STATUS_REQ outstanding, a new one as each STATUS
    // arrives, until every channel has sent its PROMPT for the epoch, and its
    // FIT where one is due, or until the limit. The last call waits for the
    // replies still outstanding.
    task automatic poll_status(int depth, int epoch, bit with_fits, realtime limit, bit last = 1'b0);
      logic [15:0] errors;
      int flagged;
      int answered;
      int round;
      real after_end;

      errors = '0;
      flagged = 0;
      answered = 0;
      round = 0;
      while (!epoch_reported(epoch, with_fits) && $realtime < limit) begin
        take_polled(answered, flagged, errors, round);
        if (poll_sent - poll_answered < depth) begin
          send_now(status_req_packet());
          poll_sent++;
        end else @(negedge host_clk);
      end
      after_end = ($realtime - record.eras[era].epoch_end_time[epoch]) / 1000.0;
      if (!epoch_reported(epoch, with_fits))
        bench_log::miss($sformatf("workload: epoch %0d had %0d of %0d PROMPT and %0d FIT for %0d updated %0.1f us after its end, with %0d requests outstanding",
                                  epoch, poll_prompts.exists(epoch) ? poll_prompts[epoch] : 0, CHANNELS,
                                  poll_fits.exists(epoch) ? poll_fits[epoch] : 0,
                                  poll_updated.exists(epoch) ? poll_updated[epoch] : 0, after_end, depth));

      if (last) begin
        limit = $realtime + 100000.0;
        while (poll_answered < poll_sent && $realtime < limit) begin
          @(negedge host_clk);
          take_polled(answered, flagged, errors, round);
        end
        if (poll_answered != poll_sent)
          bench_log::miss($sformatf("workload: %0d of %0d STATUS_REQ answered while the host polled", poll_answered,
                                    poll_sent));
      end
      $display("[%0t] workload: %0d STATUS with %0d requests outstanding until %0.1f us after the end of epoch %0d, longest lane round %0d core cycles",
               $realtime, answered, depth, after_end, epoch, round);
      if (flagged > 0)
        bench_log::miss($sformatf("workload: %0d of %0d STATUS with errors, together %h, with %0d requests outstanding",
                                  flagged, answered, errors, depth));
      if (round > EPOCH_END_ROUND)
        bench_log::miss($sformatf("workload: longest lane round %0d core cycles with %0d requests outstanding, expected at most %0d",
                                  round, depth, EPOCH_END_ROUND));
    endtask

    function automatic void check_polled_epoch(int epoch);
      received_packet item;
      int prompts;
      int partial;
      int fits;

      prompts = 0;
      partial = 0;
      fits = 0;
      foreach (record.received[n]) begin
        item = record.received[n];
        if (item.era != era) continue;
        if (item.packet.kind == PKT_FIT && item.packet.fit.epoch == 16'(epoch)) fits++;
        if (item.packet.kind == PKT_PROMPT && item.packet.prompt.epoch == 16'(epoch)) begin
          prompts++;
          if (item.packet.prompt.flags[FLAG_PARTIAL]) partial++;
        end
      end
      $display("workload: epoch %0d while the host polled: %0d PROMPT, %0d partial, %0d FIT", epoch, prompts, partial, fits);
      if (partial > 0)
        bench_log::miss($sformatf("workload: %0d of %0d PROMPT of epoch %0d partial while the host polled", partial, prompts,
                                  epoch));
    endfunction
