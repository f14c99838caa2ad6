module hist_reader (
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic             hist_rd_valid,
  input  logic [1:0]       hist_rd_lane,
  input  logic [7:0]       hist_rd_addr,
  output logic             hist_rd_ready,
  output logic             hist_rd_data_valid,
  output logic [63:0]      hist_rd_data,

  input  logic             debug_request,
  input  logic [1:0]       debug_lane,
  input  logic [7:0]       debug_word,
  output logic             debug_busy,
  output logic             dump_valid,
  input  logic             dump_taken,
  output logic [1:0]       dump_lane,
  output logic [7:0]       dump_word,
  output logic [63:0]      dump_data,

  output logic [3:0]       est_rd_valid,
  output logic [7:0]       est_rd_addr,
  input  logic [3:0]       est_rd_ready,
  input  logic [3:0]       est_rd_data_valid,
  input  logic [3:0][63:0] est_rd_data
);

  logic       debug_waiting;
  logic       debug_take;
  logic [2:0] owner_fit;
  logic [2:0] owner_debug;
  logic [1:0] owner_lane [3];

  // the estimator goes first and a debug read waits for a free cycle
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      est_rd_valid[k] = hist_rd_valid ? hist_rd_lane == 2'(k) : debug_waiting && debug_lane == 2'(k);
    end
  end

  assign est_rd_addr = hist_rd_valid ? hist_rd_addr : debug_word;
  assign hist_rd_ready = hist_rd_valid && est_rd_ready[hist_rd_lane];
  assign debug_take = !hist_rd_valid && debug_waiting && est_rd_ready[debug_lane];

  // read data returns three cycles after the take
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_fit   <= 3'b000;
      owner_debug <= 3'b000;
    end else begin
      owner_fit   <= {owner_fit[1:0], hist_rd_ready};
      owner_debug <= {owner_debug[1:0], debug_take};
    end
  end

  always_ff @(posedge core_clk) begin
    owner_lane[0] <= hist_rd_valid ? hist_rd_lane : debug_lane;
    owner_lane[1] <= owner_lane[0];
    owner_lane[2] <= owner_lane[1];
  end

  assign hist_rd_data_valid = owner_fit[2] && est_rd_data_valid[owner_lane[2]];
  assign hist_rd_data = est_rd_data[owner_lane[2]];

  // debug read for HIST_DATA
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      debug_waiting <= 1'b0;
      debug_busy    <= 1'b0;
      dump_valid    <= 1'b0;
    end else begin
      if (debug_request) begin
        debug_waiting <= 1'b1;
        debug_busy    <= 1'b1;
      end
      if (debug_take) begin
        debug_waiting <= 1'b0;
      end
      if (owner_debug[2]) begin
        dump_valid <= 1'b1;
      end
      if (dump_taken) begin
        dump_valid <= 1'b0;
        debug_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (debug_request) begin
      dump_lane <= debug_lane;
      dump_word <= debug_word;
    end
    if (owner_debug[2]) begin
      dump_data <= est_rd_data[owner_lane[2]];
    end
  end

endmodule
