`timescale 1ns/1ps

module reset_sim_lane;

  logic core_clk = 0;
  logic rst_n;
  wire smp_req_valid;
  wire cfg_ready;
  wire est_evt_valid;
  wire est_rd_ready;
  wire est_rd_data_valid;
  wire stat_busy;
  wire stat_overrun;
  wire stat_cfg_drop;

  always #3.6495 core_clk = ~core_clk;

  // every input idle; the top drives the lane's rst_n from its core reset synchronizer
  corr_lane lane (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(),
    .smp_req_valid(smp_req_valid),
    .smp_req_band(),
    .smp_req_addr(),
    .smp_take_l1(1'b0),
    .smp_take_l2(1'b0),
    .smp_rsp_valid(1'b0),
    .smp_rsp_data(64'd0),
    .cfg_valid(1'b0),
    .cfg_ready(cfg_ready),
    .cfg_chan(3'd0),
    .cfg_kind(3'd0),
    .cfg_data(80'd0),
    .cfg_floor(24'd0),
    .est_evt_valid(est_evt_valid),
    .est_evt_ready(1'b0),
    .est_evt_chan(),
    .est_evt_epoch(),
    .est_evt_flags(),
    .est_evt_pi(),
    .est_evt_pq(),
    .est_rd_valid(1'b0),
    .est_rd_addr(8'd0),
    .est_rd_ready(est_rd_ready),
    .est_rd_data_valid(est_rd_data_valid),
    .est_rd_data(),
    .blk_valid(1'b0),
    .blk_ring(2'd0),
    .blk_first(1'b0),
    .blk_last(1'b0),
    .blk_epoch(16'd0),
    .stat_busy(stat_busy),
    .stat_overrun(stat_overrun),
    .stat_cfg_drop(stat_cfg_drop)
  );

  // every control output, once per nanosecond, for 2 us after release
  int reset_ns;
  int unknown;
  initial begin
    if (!$value$plusargs("reset_ns=%d", reset_ns)) begin
      reset_ns = 250;
    end
    rst_n = reset_ns == 0;
    #(reset_ns);
    rst_n = 1;
    $display("reset_sim lane rst_n released at %0d ns", reset_ns);
    unknown = 0;
    repeat (2000) begin
      #1;
      if ((^{smp_req_valid, cfg_ready, est_evt_valid, est_rd_ready, est_rd_data_valid,
                      stat_busy, stat_overrun, stat_cfg_drop}) === 1'bx) begin
        if (unknown == 0) begin
          $display("reset_sim lane FAIL at %0t: smp_req_valid %b cfg_ready %b est_evt_valid %b est_rd_ready %b est_rd_data_valid %b stat %b%b%b",
                   $time, smp_req_valid, cfg_ready, est_evt_valid, est_rd_ready, est_rd_data_valid,
                   stat_busy, stat_overrun, stat_cfg_drop);
        end
        unknown++;
      end
    end
    if (unknown > 0) begin
      $display("reset_sim lane FAIL a control output is unknown in %0d of 2000 ns after reset", unknown);
    end else begin
      $display("reset_sim lane PASS");
    end
    $finish;
  end

endmodule
