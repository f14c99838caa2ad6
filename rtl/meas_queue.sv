module meas_queue
  import anticosti_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic [31:0]      mark_stamp,
  input  logic             mark_toggle,
  input  logic             mark_lost_toggle,
  output logic             mark_lost,

  input  logic             status_request,
  input  logic [84:0]      status_report,
  output logic             status_taken,
  input  logic             debug_busy,
  output logic             report_busy,

  input  logic             dump_valid,
  output logic             dump_taken,
  input  logic [1:0]       dump_lane,
  input  logic [7:0]       dump_word,
  input  logic [63:0]      dump_data,

  input  logic             res_valid,
  output logic             res_ready,
  input  logic [4:0]       res_chan,
  input  logic [15:0]      res_epoch,
  input  logic [7:0]       res_result,
  input  logic [15:0]      res_tau,
  input  logic [15:0]      res_amp_los,
  input  logic [15:0]      res_delay,
  input  logic [15:0]      res_amp_refl,

  input  logic [3:0]       evt_valid,
  output logic [3:0]       evt_ready,
  input  logic [3:0][2:0]  evt_chan,
  input  logic [3:0][15:0] evt_epoch,
  input  logic [3:0][2:0]  evt_flags,
  input  logic [3:0][31:0] evt_pi,
  input  logic [3:0][31:0] evt_pq,

  output logic             req_valid,
  output logic [4:0]       req_chan,
  output logic [15:0]      req_epoch,

  output logic             head_valid,
  output logic [2:0]       head_kind,
  output logic [95:0]      head_payload,
  input  logic             pop
);

  localparam logic [2:0] KIND_PROMPT    = PKT_PROMPT[2:0];
  localparam logic [2:0] KIND_FIT       = PKT_FIT[2:0];
  localparam logic [2:0] KIND_TIME_MARK = PKT_TIME_MARK[2:0];
  localparam logic [2:0] KIND_STATUS    = PKT_STATUS[2:0];
  localparam logic [2:0] KIND_HIST_DATA = PKT_HIST_DATA[2:0];

  logic        mark_sync;
  logic        mark_seen;
  logic        lost_sync;
  logic        lost_seen;
  logic        mark_arrived;
  logic        mark_valid;
  logic [31:0] mark_value;
  logic        status_pending;

  logic [7:0]  select;
  logic [7:0]  select_next;
  logic        room;
  logic        room_reply;
  logic        room_other;
  logic        push;
  logic        take_mark;
  logic        take_status;
  logic        take_dump;
  logic        take_fit;
  logic        take_lane;
  logic [3:0]  lanes_waiting;
  logic [1:0]  lane_last;
  logic [1:0]  lane_pick;
  logic        lane_found;
  logic [1:0]  lane_candidate;
  logic [4:0]  lane_channel;
  logic [3:0]  over_i;
  logic [3:0]  over_q;
  logic [2:0]  pick_chan;
  logic [15:0] pick_epoch;
  logic [2:0]  pick_flags;
  logic [31:0] pick_pi;
  logic [31:0] pick_pq;
  logic        pick_over_i;
  logic        pick_over_q;
  logic [23:0] prompt_i;
  logic [23:0] prompt_q;
  logic [2:0]  incoming_kind;
  logic [92:0] incoming;

  logic [2:0]  kind_store [8];
  logic [92:0] payload_store [8];
  logic [7:0]  filled;
  logic [7:0]  leave;
  logic [3:0]  count;

  // time mark from the sample domain
  sync_2ff u_mark_toggle (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (mark_toggle),
    .q     (mark_sync)
  );

  sync_2ff u_lost_toggle (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (mark_lost_toggle),
    .q     (lost_sync)
  );

  assign mark_arrived = mark_sync ^ mark_seen;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_seen  <= 1'b0;
      lost_seen  <= 1'b0;
      mark_valid <= 1'b0;
      mark_lost  <= 1'b0;
    end else begin
      mark_seen <= mark_sync;
      lost_seen <= lost_sync;
      mark_lost <= (lost_sync ^ lost_seen) || (mark_arrived && mark_valid && !take_mark);
      if (take_mark) begin
        mark_valid <= 1'b0;
      end
      if (mark_arrived && (!mark_valid || take_mark)) begin
        mark_valid <= 1'b1;
      end
    end
  end

  // the stamp is held for eight samples after its toggle
  always_ff @(posedge core_clk) begin
    if (mark_arrived && (!mark_valid || take_mark)) begin
      mark_value <= mark_stamp;
    end
  end

  // status requests
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
    end else if (status_request) begin
      status_pending <= 1'b1;
    end else if (take_status) begin
      status_pending <= 1'b0;
    end
  end

  assign report_busy = status_pending || debug_busy;

  // the source is chosen a cycle ahead and taken from the select register.
  // A source in its take cycle is not chosen again, and a pop frees its entry a cycle late.
  assign take_mark = select[0];
  assign take_status = select[1];
  assign take_dump = select[2];
  assign take_fit = select[3];
  assign take_lane = |select[7:4];
  assign push = |select;
  assign evt_ready = select[7:4];
  assign res_ready = take_fit;
  assign status_taken = take_status;
  assign dump_taken = take_dump;

  assign room = !count[3] && !(count == 4'd7 && push);

  // Replies enter only while at most one entry is taken and fits and lanes while at most two are,
  // so that a host polling hard leaves the lanes their share and a train of marks at the
  // closest spacing always finds room while the longer packets ahead of it drain.
  assign room_reply = count + 4'(push) < 4'd2;
  assign room_other = count + 4'(push) < 4'd3;
  assign lanes_waiting = evt_valid & ~select[7:4];

  // lanes in turn after the lane last chosen
  always_comb begin
    lane_found = 1'b0;
    lane_pick  = lane_last;
    for (int i = 1; i <= 4; i++) begin
      lane_candidate = lane_last + 2'(i);
      if (!lane_found && lanes_waiting[lane_candidate]) begin
        lane_found = 1'b1;
        lane_pick  = lane_candidate;
      end
    end
  end

  // source priority: time mark, reports, fit result, lanes
  always_comb begin
    select_next = 8'd0;
    if (room && mark_valid && !take_mark) begin
      select_next[0] = 1'b1;
    end else if (room_other) begin
      if (room_reply && status_pending && !take_status) begin
        select_next[1] = 1'b1;
      end else if (room_reply && dump_valid && !take_dump) begin
        select_next[2] = 1'b1;
      end else if (res_valid && !take_fit) begin
        select_next[3] = 1'b1;
      end else if (lane_found) begin
        select_next[4 + lane_pick] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      select    <= 8'd0;
      lane_last <= 2'd3;
    end else begin
      select <= select_next;
      if (|select_next[7:4]) begin
        lane_last <= lane_pick;
      end
    end
  end

  // the chosen lane's event, lane_last being the lane in its take cycle
  always_comb begin
    pick_chan   = 3'd0;
    pick_epoch  = 16'd0;
    pick_flags  = 3'd0;
    pick_pi     = 32'd0;
    pick_pq     = 32'd0;
    pick_over_i = 1'b0;
    pick_over_q = 1'b0;
    for (int k = 0; k < 4; k++) begin
      pick_chan   = pick_chan | {3{select[4 + k]}} & evt_chan[k];
      pick_epoch  = pick_epoch | {16{select[4 + k]}} & evt_epoch[k];
      pick_flags  = pick_flags | {3{select[4 + k]}} & evt_flags[k];
      pick_pi     = pick_pi | {32{select[4 + k]}} & evt_pi[k];
      pick_pq     = pick_pq | {32{select[4 + k]}} & evt_pq[k];
      pick_over_i = pick_over_i | select[4 + k] & over_i[k];
      pick_over_q = pick_over_q | select[4 + k] & over_q[k];
    end
  end

  // prompt sums saturated to 24 bits, overflow found per lane ahead of the mux
  for (genvar k = 0; k < 4; k++) begin : g_over
    assign over_i[k] = evt_pi[k][31:23] != {9{evt_pi[k][31]}};
    assign over_q[k] = evt_pq[k][31:23] != {9{evt_pq[k][31]}};
  end

  assign prompt_i = pick_over_i ? {pick_pi[31], {23{!pick_pi[31]}}} : pick_pi[23:0];
  assign prompt_q = pick_over_q ? {pick_pq[31], {23{!pick_pq[31]}}} : pick_pq[23:0];

  assign lane_channel = 5'(lane_last) * 5'd6 + 5'(pick_chan);

  // one incoming word without the payload's top three bits, which only a time mark uses.
  // A time mark keeps them in the low bits instead, which its packet never sends.
  always_comb begin
    incoming_kind = {3{take_mark}} & KIND_TIME_MARK
                  | {3{take_status}} & KIND_STATUS
                  | {3{take_dump}} & KIND_HIST_DATA
                  | {3{take_fit}} & KIND_FIT
                  | {3{take_lane}} & KIND_PROMPT;
    incoming      = {93{take_mark}} & {mark_value[28:0], 61'd0, mark_value[31:29]}
                  | {93{take_status}} & {status_report, 8'd0}
                  | {93{take_dump}} & {3'd0, dump_lane, dump_word, dump_data, 16'd0}
                  | {93{take_fit}} & {res_chan, res_epoch, res_result, res_tau, res_amp_los, res_delay, res_amp_refl}
                  | {93{take_lane}} & {lane_channel, pick_epoch, 5'd0, pick_flags, prompt_i, prompt_q, 16'd0};
  end

  // fit request for every updated shape
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= take_lane && pick_flags[2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_lane) begin
      req_chan  <= lane_channel;
      req_epoch <= pick_epoch;
    end
  end

  // Eight entries that move one place towards the head whenever the place ahead is free or
  // freed in the same cycle. Reports enter at entry 7 and leave from entry 0, so there is no
  // write decode or read mux, at the cost of up to seven cycles from entry to head.
  always_comb begin
    leave[0] = filled[0] & pop;
    for (int k = 1; k < 8; k++) begin
      leave[k] = filled[k] & (!filled[k - 1] | leave[k - 1]);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 8'd0;
      count  <= 4'd0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        filled[k] <= (filled[k] & ~leave[k]) | leave[k + 1];
      end
      filled[7] <= (filled[7] & ~leave[7]) | push;
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 7; k++) begin
      if (leave[k + 1]) begin
        kind_store[k]    <= kind_store[k + 1];
        payload_store[k] <= payload_store[k + 1];
      end
    end
    if (push) begin
      kind_store[7]    <= incoming_kind;
      payload_store[7] <= incoming;
    end
  end

  assign head_valid = filled[0];
  assign head_kind = kind_store[0];
  assign head_payload = {head_kind == KIND_TIME_MARK ? payload_store[0][2:0] : 3'd0, payload_store[0]};

endmodule
