{
  "top": "anticosti",
  "files": [
    "rtl/anticosti_pkg.sv",
    "rtl/anticosti.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/corr_lane.sv",
    "rtl/epoch_timer.sv",
    "rtl/est_multiplier.sv",
    "rtl/est_normalize.sv",
    "rtl/est_reciprocal.sv",
    "rtl/est_requests.sv",
    "rtl/est_ring.sv",
    "rtl/est_scale.sv",
    "rtl/estimator.sv",
    "rtl/hist_reader.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/lane_booth.sv",
    "rtl/lane_carrier.sv",
    "rtl/lane_code.sv",
    "rtl/lane_fetch.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_shape.sv",
    "rtl/lane_tap_adder.sv",
    "rtl/lane_taps.sv",
    "rtl/meas_queue.sv",
    "rtl/packet_decoder.sv",
    "rtl/packet_encoder.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_capture.sv",
    "rtl/sbuf_wheel.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x64.sv",
    "rtl/status_regs.sv",
    "rtl/sync_2ff.sv",
    "rtl/time_mark_stamp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "sample_clk",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "host_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "anticosti_tb",
    "files": [
      "model/anticosti_model_pkg.sv",
      "tb/anticosti_bench_pkg.sv",
      "tb/anticosti_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=databits",
      "+test=restart",
      "+test=inflight",
      "+test=reset +verilator+rand+reset+2",
      "+test=overrun",
      "+test=timemark",
      "+test=framing",
      "+test=reftable",
      "+test=fullscale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/anticosti_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "corr_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/anticosti/config.mk",
    "sdc": [
      "constraints/anticosti.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}