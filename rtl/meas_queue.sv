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

  logic        full;
  logic        push;
  logic        take_mark;
  logic        take_status;
  logic        take_dump;
  logic        take_fit;
  logic        take_lane;
  logic        lanes_open;
  logic [1:0]  lane_last;
  logic [1:0]  lane_pick;
  logic        lane_found;
  logic [1:0]  lane_candidate;
  logic [4:0]  lane_channel;
  logic [2:0]  pick_chan;
  logic [15:0] pick_epoch;
  logic [2:0]  pick_flags;
  logic [31:0] pick_pi;
  logic [31:0] pick_pq;
  logic [23:0] prompt_i;
  logic [23:0] prompt_q;
  logic [2:0]  incoming_kind;
  logic [92:0] incoming;

  logic [2:0]  kind_store [8];
  logic [92:0] payload_store [8];
  logic [7:0]  write_select;
  logic [7:0]  read_select;
  logic [3:0]  count;
  logic [92:0] head_body;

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

  // source priority: time mark, reports, fit result, lanes in turn
  assign full = count[3];
  assign take_mark = !full && mark_valid;
  assign take_status = !full && !mark_valid && status_pending;
  assign take_dump = !full && !mark_valid && !status_pending && dump_valid;
  assign res_ready = !full && !mark_valid && !status_pending && !dump_valid;
  assign take_fit = res_ready && res_valid;
  assign lanes_open = res_ready && !res_valid;
  assign take_lane = lanes_open && lane_found;
  assign status_taken = take_status;
  assign dump_taken = take_dump;

  always_comb begin
    lane_found = 1'b0;
    lane_pick  = lane_last;
    for (int i = 1; i <= 4; i++) begin
      lane_candidate = lane_last + 2'(i);
      if (!lane_found && evt_valid[lane_candidate]) begin
        lane_found = 1'b1;
        lane_pick  = lane_candidate;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      evt_ready[k] = take_lane && lane_pick == 2'(k);
    end
  end

  // prompt sums saturated to 24 bits
  assign pick_chan = evt_chan[lane_pick];
  assign pick_epoch = evt_epoch[lane_pick];
  assign pick_flags = evt_flags[lane_pick];
  assign pick_pi = evt_pi[lane_pick];
  assign pick_pq = evt_pq[lane_pick];

  always_comb begin
    if (pick_pi[31:23] == {9{pick_pi[31]}}) begin
      prompt_i = pick_pi[23:0];
    end else begin
      prompt_i = {pick_pi[31], {23{!pick_pi[31]}}};
    end
    if (pick_pq[31:23] == {9{pick_pq[31]}}) begin
      prompt_q = pick_pq[23:0];
    end else begin
      prompt_q = {pick_pq[31], {23{!pick_pq[31]}}};
    end
  end

  assign lane_channel = 5'(lane_pick) * 5'd6 + 5'(pick_chan);

  // one incoming word without the payload's top three bits, which only a time mark uses.
  // A time mark keeps them in the low bits instead, which its packet never sends.
  assign push = take_mark || take_status || take_dump || take_fit || take_lane;

  always_comb begin
    if (take_mark) begin
      incoming_kind = KIND_TIME_MARK;
      incoming      = {mark_value[28:0], 61'd0, mark_value[31:29]};
    end else if (take_status) begin
      incoming_kind = KIND_STATUS;
      incoming      = {status_report, 8'd0};
    end else if (take_dump) begin
      incoming_kind = KIND_HIST_DATA;
      incoming      = {3'd0, dump_lane, dump_word, dump_data, 16'd0};
    end else if (take_fit) begin
      incoming_kind = KIND_FIT;
      incoming      = {res_chan, res_epoch, res_result, res_tau, res_amp_los, res_delay, res_amp_refl};
    end else begin
      incoming_kind = KIND_PROMPT;
      incoming      = {lane_channel, pick_epoch, 5'd0, pick_flags, prompt_i, prompt_q, 16'd0};
    end
  end

  // fit request for every updated shape
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      lane_last <= 2'd3;
    end else begin
      req_valid <= take_lane && pick_flags[2];
      if (take_lane) begin
        lane_last <= lane_pick;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_lane) begin
      req_chan  <= lane_channel;
      req_epoch <= pick_epoch;
    end
  end

  // eight entries, written by a one-hot pointer and read through one and-or mux
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 8'd1;
      read_select  <= 8'd1;
      count        <= 4'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[6:0], write_select[7]};
      end
      if (pop) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (push && write_select[k]) begin
        kind_store[k]    <= incoming_kind;
        payload_store[k] <= incoming;
      end
    end
  end

  always_comb begin
    head_kind = 3'd0;
    head_body = 93'd0;
    for (int k = 0; k < 8; k++) begin
      head_kind = head_kind | {3{read_select[k]}} & kind_store[k];
      head_body = head_body | {93{read_select[k]}} & payload_store[k];
    end
  end

  assign head_valid = count != 4'd0;
  assign head_payload = {head_kind == KIND_TIME_MARK ? head_body[2:0] : 3'd0, head_body};

endmodule
