module est_requests (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [4:0]  req_chan,
  input  logic [15:0] req_epoch,
  input  logic        take,
  output logic        any_pending,
  output logic [4:0]  pick_chan,
  output logic [15:0] pick_epoch
);

  localparam int CHANNELS = anticosti_pkg::CHANNELS;

  logic [CHANNELS-1:0] pending;
  logic [15:0]         epoch_of [CHANNELS];
  logic [CHANNELS-1:0] after_served;
  logic                found_after;
  logic                found_any;
  logic [4:0]          first_after;
  logic [4:0]          first_any;
  logic                accept;
  logic                merge;

  // round robin from the channel after the last one served, kept as a mask of the channels above it
  always_comb begin
    found_after = 1'b0;
    found_any   = 1'b0;
    first_after = 5'd0;
    first_any   = 5'd0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (pending[c]) begin
        found_any = 1'b1;
        first_any = 5'(c);
        if (after_served[c]) begin
          found_after = 1'b1;
          first_after = 5'(c);
        end
      end
    end
    pick_chan   = found_after ? first_after : first_any;
    any_pending = found_any;
  end

  assign accept     = req_valid && (req_chan < 5'(CHANNELS));
  assign merge      = req_valid && (req_chan == pick_chan);
  assign pick_epoch = merge ? req_epoch : epoch_of[pick_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= '0;
      after_served <= '0;
    end else begin
      if (take) begin
        pending[pick_chan] <= 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          after_served[c] <= (5'(c) > pick_chan);
        end
      end
      if (accept && !(take && merge)) begin
        pending[req_chan] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      epoch_of[req_chan] <= req_epoch;
    end
  end

endmodule
