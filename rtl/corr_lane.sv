module corr_lane
  import anticosti_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,

  output logic        smp_req_valid,
  output logic        smp_req_band,
  output logic [7:0]  smp_req_addr,
  input  logic        smp_take_l1,
  input  logic        smp_take_l2,
  input  logic        smp_rsp_valid,
  input  logic [63:0] smp_rsp_data,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [2:0]  cfg_chan,
  input  logic [2:0]  cfg_kind,
  input  logic [79:0] cfg_data,
  input  logic [23:0] cfg_floor,

  output logic        est_evt_valid,
  input  logic        est_evt_ready,
  output logic [2:0]  est_evt_chan,
  output logic [15:0] est_evt_epoch,
  output logic [2:0]  est_evt_flags,
  output logic [31:0] est_evt_pi,
  output logic [31:0] est_evt_pq,
  input  logic        est_rd_valid,
  input  logic [7:0]  est_rd_addr,
  output logic        est_rd_ready,
  output logic        est_rd_data_valid,
  output logic [63:0] est_rd_data,

  input  logic        blk_valid,
  input  logic [1:0]  blk_ring,
  input  logic        blk_first,
  input  logic        blk_last,
  input  logic [15:0] blk_epoch,

  output logic        stat_busy,
  output logic        stat_overrun,
  output logic        stat_cfg_drop
);

  localparam int CHANNELS_HERE = CHANNELS_PER_LANE;
  localparam int PROMPT = TAPS / 2;

  typedef enum logic [3:0] {
    IDLE,
    PICK,
    LOAD,
    LOAD_WAIT,
    CORRELATE,
    DUMP_WAIT,
    DUMP_PROMPT,
    DUMP_DECIDE,
    DUMP_TAPS,
    DUMP_DRAIN,
    SAVE,
    FLUSH
  } state_t;

  // the chain is stitched by the flow
  assign scan_out = 1'b0;

  // block announcements
  logic        block_valid;
  logic [1:0]  block_ring;
  logic        block_first;
  logic        block_last;
  logic [15:0] block_epoch;

  logic        pending_valid;
  logic [1:0]  pending_ring;
  logic        pending_first;
  logic        pending_last;
  logic [15:0] pending_epoch;
  logic        pending_take;
  logic        overrun;

  logic        taint_valid;
  logic [15:0] taint_epoch;

  logic [1:0]  active_ring;
  logic        active_first;
  logic        active_last;
  logic [15:0] active_epoch;
  logic        active_tainted;
  logic        active_fresh;
  logic        active_reused;
  logic [1:0]  blocks_since;

  // channel flags
  logic [CHANNELS_HERE-1:0] enable;
  logic [CHANNELS_HERE-1:0] band;
  logic [CHANNELS_HERE-1:0] restart;
  logic [CHANNELS_HERE-1:0] partial;
  logic [CHANNELS_HERE-1:0] hist_empty;
  logic [CHANNELS_HERE-1:0] newest;
  logic [CHANNELS_HERE-1:0] restart_set;
  logic [CHANNELS_HERE-1:0] begin_mask;
  logic [CHANNELS_HERE-1:0] update_mask;

  // configuration buffer
  logic        cfg_held;
  logic [2:0]  cfg_held_chan;
  logic [2:0]  cfg_held_kind;
  logic [79:0] cfg_held_data;
  logic        cfg_second;
  logic        cfg_accept;
  logic        cfg_channel_ok;
  logic        cfg_owned_by_lane;
  logic        cfg_drop;
  logic        cfg_want_port;
  logic        cfg_grant;
  logic        cfg_after_save;
  logic        cfg_done;
  logic        cfg_held_next;
  logic [2:0]  cfg_word;
  logic [63:0] cfg_word_data;

  // sequencer
  state_t      state;
  state_t      state_next;
  logic [2:0]  chan;
  logic [2:0]  load_count;
  logic [2:0]  save_count;
  logic [4:0]  dump_index;
  logic        dump_odd;
  logic        work_restart;
  logic        work_band;
  logic        write_only;
  logic        dump_partial;
  logic        abandon;
  logic        dump_ahead;
  logic        dump_begun;
  logic        begin_channel;
  logic        end_correlation;
  logic        partial_now;

  // accumulator memory port
  logic        acc_enable;
  logic        acc_write;
  logic [7:0]  acc_address;
  logic [63:0] acc_wdata;
  logic [63:0] acc_dout;
  logic [63:0] acc_rdata;

  logic        tag1_valid;
  logic        tag1_dump;
  logic        tag1_prompt;
  logic [4:0]  tag1_index;
  logic        tag2_valid;
  logic        tag2_dump;
  logic        tag2_prompt;
  logic [4:0]  tag2_index;
  logic        tag3_valid;
  logic        tag3_dump;
  logic        tag3_prompt;
  logic [4:0]  tag3_index;
  logic        tags_empty;

  logic        issue_context;
  logic        issue_dump;
  logic        issue_prompt;
  logic        issue_save;
  logic        port_hold;
  logic [4:0]  issue_index;
  logic [63:0] save_data;

  logic signed [16:0] dump_i;
  logic signed [16:0] dump_q;
  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;
  logic        shape_word_valid;
  logic        shape_word_prompt;

  // history memory port
  logic        hist_enable;
  logic        hist_write;
  logic [7:0]  hist_address;
  logic [63:0] hist_wdata;
  logic [63:0] hist_dout;
  logic [63:0] hist_rdata;
  logic        est_take;
  logic        est_tag1;
  logic        est_tag2;

  // unit connections
  logic        fetch_start;
  logic        fetch_flush;
  logic        sample_valid;
  logic [7:0]  sample;
  logic        samples_done;
  logic        fetch_quiet;

  logic        held_sample;
  logic        wiped_valid;
  logic signed [7:0] wiped_i;
  logic signed [7:0] wiped_q;
  logic signed [7:0] negated_i;
  logic signed [7:0] negated_q;
  logic [31:0] carrier_phase;

  logic [TAPS-1:0] tap_chip;
  logic [TAPS-1:0] tap_filled;
  logic [31:0] code_phase;
  logic [47:0] code_state;
  logic [63:0] line_low;
  logic [63:0] line_high;
  logic        tap_clear;

  logic        load_word [8];

  logic        shape_busy;
  logic        shape_go;
  logic        shape_skip;
  logic        shape_hist_request;
  logic        shape_hist_write;
  logic [7:0]  shape_hist_address;
  logic        shape_next_stream;
  logic        update_valid;
  logic [2:0]  update_chan;
  logic        update_newest;

  // block inputs
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      block_valid <= 1'b0;
    else
      block_valid <= blk_valid;
  end

  always_ff @(posedge core_clk) begin
    if (blk_valid) begin
      block_ring <= blk_ring;
      block_first <= blk_first;
      block_last <= blk_last;
      block_epoch <= blk_epoch;
    end
  end

  // one pending block, the older one skipped on overrun
  assign pending_take = (state == IDLE) && pending_valid;
  assign overrun = block_valid && pending_valid && !pending_take;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_ring <= '0;
      pending_first <= 1'b0;
      pending_last <= 1'b0;
      pending_epoch <= '0;
      taint_valid <= 1'b0;
      taint_epoch <= '0;
      stat_overrun <= 1'b0;
    end else begin
      if (block_valid) begin
        pending_valid <= 1'b1;
        pending_ring <= block_ring;
        pending_first <= block_first;
        pending_last <= block_last;
        pending_epoch <= block_epoch;
      end else if (pending_take) begin
        pending_valid <= 1'b0;
      end

      if (overrun) begin
        taint_valid <= 1'b1;
        taint_epoch <= pending_epoch;
      end
      stat_overrun <= overrun;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_ring <= '0;
      active_first <= 1'b0;
      active_last <= 1'b0;
      active_epoch <= '0;
      active_tainted <= 1'b0;
      active_fresh <= 1'b0;
    end else if (pending_take) begin
      active_ring <= pending_ring;
      active_first <= pending_first;
      active_last <= pending_last;
      active_epoch <= pending_epoch;
      active_tainted <= taint_valid && (taint_epoch == pending_epoch);
      active_fresh <= pending_first || (pending_epoch != active_epoch);
    end
  end

  // The writer fills a block's ring position again once three later blocks are announced,
  // so channels that end their correlation after that have read words of a later block.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_since <= '0;
      active_reused <= 1'b0;
    end else if (pending_take) begin
      blocks_since <= 2'(block_valid);
      active_reused <= 1'b0;
    end else if (block_valid) begin
      if (blocks_since == 2'd2)
        active_reused <= 1'b1;
      else
        blocks_since <= blocks_since + 2'd1;
    end
  end

  // configuration writes
  assign cfg_accept = cfg_valid & cfg_ready;
  assign cfg_channel_ok = (cfg_held_chan < 3'(CHANNELS_HERE));
  assign cfg_owned_by_lane = (cfg_held_kind == 3'd5) || (cfg_held_kind == 3'd6);
  assign cfg_drop = cfg_held && cfg_channel_ok && cfg_owned_by_lane && enable[cfg_held_chan[2:0]];
  assign cfg_want_port = cfg_held && cfg_channel_ok && !cfg_drop
                         && cfg_held_kind >= 3'd2 && cfg_held_kind <= 3'd6;
  // a lane-owned word of a channel disabled during its dump waits for that block's save
  assign cfg_after_save = cfg_owned_by_lane && cfg_held_chan == chan && dump_begun;
  assign cfg_grant = cfg_want_port && !port_hold && !cfg_after_save;
  assign cfg_done = cfg_held && (!cfg_want_port || (cfg_grant && (cfg_held_kind != 3'd6 || cfg_second)));
  assign cfg_held_next = cfg_accept || (cfg_held && !cfg_done);

  always_comb begin
    case (cfg_held_kind)
      3'd2:    cfg_word = 3'd0;
      3'd3:    cfg_word = 3'd1;
      3'd4:    cfg_word = 3'd2;
      3'd5:    cfg_word = 3'd3;
      default: cfg_word = cfg_second ? 3'd5 : 3'd4;
    endcase
    if (cfg_held_kind == 3'd6)
      cfg_word_data = cfg_second ? {16'd0, cfg_held_data[47:0]} : {32'd0, cfg_held_data[79:48]};
    else
      cfg_word_data = {32'd0, cfg_held_data[31:0]};
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_held <= 1'b0;
      cfg_second <= 1'b0;
      cfg_ready <= 1'b0;
      stat_cfg_drop <= 1'b0;
    end else begin
      cfg_held <= cfg_held_next;
      cfg_ready <= ~cfg_held_next;
      if (cfg_accept || cfg_done)
        cfg_second <= 1'b0;
      else if (cfg_grant)
        cfg_second <= 1'b1;
      stat_cfg_drop <= cfg_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_accept) begin
      cfg_held_chan <= cfg_chan;
      cfg_held_kind <= cfg_kind;
      cfg_held_data <= cfg_data;
    end
  end

  // channel flags
  always_comb begin
    restart_set = '0;
    if (cfg_done && cfg_channel_ok) begin
      if (cfg_held_kind == 3'd1) begin
        if ((cfg_held_data[0] && !enable[cfg_held_chan]) || (cfg_held_data[1] != band[cfg_held_chan]))
          restart_set[cfg_held_chan] = 1'b1;
      end else if (cfg_held_kind >= 3'd4 && cfg_held_kind <= 3'd6 && !cfg_drop) begin
        restart_set[cfg_held_chan] = 1'b1;
      end
    end
  end

  always_comb begin
    begin_mask = '0;
    update_mask = '0;
    if (begin_channel)
      begin_mask[chan] = 1'b1;
    if (update_valid)
      update_mask[update_chan] = 1'b1;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
      band <= '0;
      restart <= '1;
      partial <= '0;
      hist_empty <= '1;
      newest <= '0;
    end else begin
      if (cfg_done && cfg_channel_ok && cfg_held_kind == 3'd1) begin
        enable[cfg_held_chan] <= cfg_held_data[0];
        band[cfg_held_chan] <= cfg_held_data[1];
      end

      restart <= (restart & ~begin_mask) | restart_set;
      hist_empty <= (hist_empty & ~update_mask) | (begin_mask & restart);

      if (update_valid)
        newest[update_chan] <= update_newest;

      if (end_correlation)
        partial[chan] <= partial_now;
    end
  end

  // sequencer
  // A disable abandons the block only until its dump starts. From the prompt read or the
  // first tap read on, the block runs to the end of its save, so that its dump, shape update
  // and context save are either all made or none.
  assign dump_ahead = (state == LOAD) || (state == LOAD_WAIT) || (state == CORRELATE)
                      || (state == DUMP_WAIT);
  assign dump_begun = (state == DUMP_PROMPT) || (state == DUMP_DECIDE) || (state == DUMP_TAPS)
                      || (state == DUMP_DRAIN) || (state == SAVE);
  assign abandon = dump_ahead && !enable[chan];
  assign begin_channel = (state == PICK) && chan < 3'(CHANNELS_HERE) && enable[chan];
  assign tags_empty = !tag1_valid && !tag2_valid && !tag3_valid;
  assign end_correlation = (state == CORRELATE) && !abandon && samples_done && !sample_valid
                           && !wiped_valid && !held_sample;
  assign partial_now = (active_fresh ? 1'b0 : partial[chan]) | work_restart | active_tainted | active_reused;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:        if (pending_valid) state_next = PICK;
      PICK:        if (chan >= 3'(CHANNELS_HERE)) state_next = IDLE;
                   else if (enable[chan]) state_next = LOAD;
      LOAD:        if (load_count == (work_restart ? 3'd5 : 3'd7)) state_next = LOAD_WAIT;
      LOAD_WAIT:   if (tags_empty) state_next = CORRELATE;
      CORRELATE:   if (end_correlation) state_next = active_last ? DUMP_WAIT : DUMP_TAPS;
      DUMP_WAIT:   if (!shape_busy) state_next = DUMP_PROMPT;
      DUMP_PROMPT: state_next = DUMP_DECIDE;
      DUMP_DECIDE: if (shape_go) state_next = DUMP_TAPS;
                   else if (shape_skip) state_next = DUMP_DRAIN;
      DUMP_TAPS:   if (!dump_odd && dump_index == 5'(TAPS - 1)) state_next = DUMP_DRAIN;
      DUMP_DRAIN:  if (tags_empty && !shape_word_valid) state_next = SAVE;
      SAVE:        if (save_count == 3'd4) state_next = PICK;
      FLUSH:       if (fetch_quiet && tags_empty) state_next = PICK;
      default:     state_next = IDLE;
    endcase
    if (abandon)
      state_next = FLUSH;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      chan <= '0;
      load_count <= '0;
      save_count <= '0;
      dump_index <= '0;
      dump_odd <= 1'b0;
      work_restart <= 1'b0;
      work_band <= 1'b0;
      write_only <= 1'b0;
      dump_partial <= 1'b0;
      stat_busy <= 1'b0;
      tap_clear <= 1'b0;
    end else begin
      state <= state_next;
      stat_busy <= (state_next != IDLE);

      if (state == IDLE)
        chan <= '0;
      else if ((state == PICK && chan < 3'(CHANNELS_HERE) && !enable[chan])
               || (state == SAVE && state_next == PICK)
               || (state == FLUSH && state_next == PICK))
        chan <= chan + 3'd1;

      tap_clear <= begin_channel;

      if (begin_channel) begin
        work_restart <= restart[chan];
        work_band <= band[chan];
      end

      if (state == LOAD)
        load_count <= load_count + 3'd1;
      else
        load_count <= '0;

      if (state == SAVE)
        save_count <= save_count + 3'd1;
      else
        save_count <= '0;

      if (end_correlation) begin
        write_only <= active_fresh | work_restart;
        dump_partial <= partial_now;
      end

      if (state == DUMP_TAPS) begin
        dump_odd <= ~dump_odd;
        if (!dump_odd)
          dump_index <= dump_index + 5'd1;
      end else begin
        dump_odd <= 1'b0;
        dump_index <= '0;
      end
    end
  end

  // accumulator port requests
  assign issue_context = (state == LOAD);
  assign issue_prompt = (state == DUMP_PROMPT);
  assign issue_dump = issue_prompt || (state == DUMP_TAPS && !dump_odd);
  assign issue_save = (state == SAVE);
  assign issue_index = issue_prompt ? 5'(PROMPT) : dump_index;

  // the stream into the shape unit reads the sum register for two cycles, so it is held
  assign port_hold = (state == LOAD) || (state == DUMP_PROMPT) || (state == DUMP_TAPS)
                     || (state == DUMP_DRAIN) || (state == SAVE) || (tag3_valid && tag3_dump);

  always_comb begin
    case (save_count)
      3'd0:    save_data = {32'd0, carrier_phase};
      3'd1:    save_data = {32'd0, code_phase};
      3'd2:    save_data = {16'd0, code_state};
      3'd3:    save_data = line_low;
      default: save_data = line_high;
    endcase
  end

  // Epoch sums stay below 2^21 in magnitude, so 22 bits are added and the
  // words are written sign-extended to 32 bits.
  // the write-only choice comes after the adder, off its carry path
  assign sum_i = write_only ? 22'(dump_i) : acc_rdata[21:0] + 22'(dump_i);
  assign sum_q = write_only ? 22'(dump_q) : acc_rdata[53:32] + 22'(dump_q);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_enable <= 1'b0;
      acc_write <= 1'b0;
    end else if (tag3_valid && tag3_dump) begin
      acc_enable <= !active_last;
      acc_write <= 1'b1;
    end else if (issue_context || issue_dump) begin
      acc_enable <= !(issue_dump && write_only && !active_last);
      acc_write <= 1'b0;
    end else if (issue_save) begin
      acc_enable <= 1'b1;
      acc_write <= 1'b1;
    end else if (cfg_grant) begin
      acc_enable <= 1'b1;
      acc_write <= 1'b1;
    end else begin
      acc_enable <= 1'b0;
      acc_write <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tag3_valid && tag3_dump) begin
      acc_address <= {chan, tag3_index};
      acc_wdata <= {32'(sum_q), 32'(sum_i)};
    end else if (issue_context) begin
      acc_address <= {2'b11, chan, load_count};
    end else if (issue_dump) begin
      acc_address <= {chan, issue_index};
    end else if (issue_save) begin
      acc_address <= {2'b11, chan, save_count + 3'd3};
      acc_wdata <= save_data;
    end else if (cfg_grant) begin
      acc_address <= {2'b11, cfg_held_chan, cfg_word};
      acc_wdata <= cfg_word_data;
    end
  end

  sram_256x64 u_acc (
    .clk    (core_clk),
    .enable (acc_enable),
    .write  (acc_write),
    .addr   (acc_address),
    .wdata  (acc_wdata),
    .rdata  (acc_dout)
  );

  always_ff @(posedge core_clk) begin
    acc_rdata <= acc_dout;
  end

  // read tags follow the address to the read register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
      shape_word_valid <= 1'b0;
    end else begin
      tag1_valid <= issue_context || issue_dump;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
      shape_word_valid <= tag3_valid && tag3_dump && active_last;
    end
  end

  always_ff @(posedge core_clk) begin
    tag1_dump <= issue_dump;
    tag1_prompt <= issue_prompt;
    tag1_index <= issue_dump ? issue_index : {2'd0, load_count};
    tag2_dump <= tag1_dump;
    tag2_prompt <= tag1_prompt;
    tag2_index <= tag1_index;
    tag3_dump <= tag2_dump;
    tag3_prompt <= tag2_prompt;
    tag3_index <= tag2_index;
    shape_word_prompt <= tag3_prompt;
  end

  // context words into the working registers, decoded a cycle ahead of the read data
  for (genvar w = 0; w < 8; w++) begin : g_load
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n)
        load_word[w] <= 1'b0;
      else
        load_word[w] <= tag2_valid && !tag2_dump && tag2_index == 5'(w);
    end
  end

  // sample fetch, wipe-off, code and taps
  assign fetch_start = begin_channel;
  assign fetch_flush = (state == FLUSH);

  lane_fetch u_fetch (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .start         (fetch_start),
    .start_band    (band[chan]),
    .start_ring    (active_ring),
    .run           (state == CORRELATE),
    .flush         (fetch_flush),
    .smp_req_valid (smp_req_valid),
    .smp_req_band  (smp_req_band),
    .smp_req_addr  (smp_req_addr),
    .smp_take_l1   (smp_take_l1),
    .smp_take_l2   (smp_take_l2),
    .smp_rsp_valid (smp_rsp_valid),
    .smp_rsp_data  (smp_rsp_data),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .samples_done  (samples_done),
    .quiet         (fetch_quiet)
  );

  lane_carrier u_carrier (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .load_rate    (load_word[0]),
    .load_phase   (load_word[3]),
    .load_data    (acc_rdata[31:0]),
    .flush        (fetch_flush),
    .sample_valid (sample_valid),
    .sample       (sample),
    .held_valid   (held_sample),
    .wiped_valid  (wiped_valid),
    .wiped_i      (wiped_i),
    .wiped_q      (wiped_q),
    .negated_i    (negated_i),
    .negated_q    (negated_q),
    .save_phase   (carrier_phase)
  );

  lane_code u_code (
    .clk            (core_clk),
    .band           (work_band),
    .load_rate      (load_word[1]),
    .load_select    (load_word[2]),
    .load_phase     (load_word[4]),
    .load_state     (load_word[5]),
    .load_line_low  (load_word[6]),
    .load_line_high (load_word[7]),
    .clear_line     (begin_channel && restart[chan]),
    .load_data      (acc_rdata),
    .step           (wiped_valid),
    .tap_chip       (tap_chip),
    .tap_filled     (tap_filled),
    .save_phase     (code_phase),
    .save_state     (code_state),
    .save_line_low  (line_low),
    .save_line_high (line_high)
  );

  lane_taps u_taps (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .clear       (tap_clear),
    .step        (wiped_valid),
    .wiped_i     (wiped_i),
    .wiped_q     (wiped_q),
    .negated_i   (negated_i),
    .negated_q   (negated_q),
    .chip        (tap_chip),
    .filled      (tap_filled),
    .dump_load   (tag2_valid && tag2_dump),
    .dump_select (tag2_index),
    .dump_i      (dump_i),
    .dump_q      (dump_q)
  );

  // shape unit
  lane_shape u_shape (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .word_valid       (shape_word_valid),
    .word_prompt      (shape_word_prompt),
    .word_sum         (acc_wdata),
    .start_chan       (chan),
    .start_epoch      (active_epoch),
    .start_partial    (dump_partial),
    .start_empty      (hist_empty[chan]),
    .start_newest     (newest[chan]),
    .floor_level      (cfg_floor),
    .busy             (shape_busy),
    .go               (shape_go),
    .skip             (shape_skip),
    .hist_request     (shape_hist_request),
    .hist_write       (shape_hist_write),
    .hist_address     (shape_hist_address),
    .hist_wdata       (hist_wdata),
    .hist_rdata       (hist_rdata),
    .hist_next_stream (shape_next_stream),
    .update_valid     (update_valid),
    .update_chan      (update_chan),
    .update_newest    (update_newest),
    .evt_valid        (est_evt_valid),
    .evt_ready        (est_evt_ready),
    .evt_chan         (est_evt_chan),
    .evt_epoch        (est_evt_epoch),
    .evt_flags        (est_evt_flags),
    .evt_pi           (est_evt_pi),
    .evt_pq           (est_evt_pq)
  );

  // history port, shape unit first
  assign est_take = est_rd_valid & est_rd_ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_enable <= 1'b0;
      hist_write <= 1'b0;
      est_rd_ready <= 1'b0;
      est_tag1 <= 1'b0;
      est_tag2 <= 1'b0;
      est_rd_data_valid <= 1'b0;
    end else begin
      hist_enable <= shape_hist_request | est_take;
      hist_write <= shape_hist_request & shape_hist_write;
      est_rd_ready <= ~shape_next_stream;
      est_tag1 <= est_take;
      est_tag2 <= est_tag1;
      est_rd_data_valid <= est_tag2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (shape_hist_request)
      hist_address <= shape_hist_address;
    else if (est_take)
      hist_address <= est_rd_addr;
  end

  sram_256x64 u_hist (
    .clk    (core_clk),
    .enable (hist_enable),
    .write  (hist_write),
    .addr   (hist_address),
    .wdata  (hist_wdata),
    .rdata  (hist_dout)
  );

  always_ff @(posedge core_clk) begin
    hist_rdata <= hist_dout;
  end

  assign est_rd_data = hist_rdata;

endmodule
