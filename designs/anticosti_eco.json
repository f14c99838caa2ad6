{
  "top": "anticosti",
  "files": [
    "build/eco/src/rtl/anticosti_pkg.sv",
    "build/eco/src/rtl/anticosti.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/corr_lane.sv",
    "build/eco/src/rtl/epoch_timer.sv",
    "build/eco/src/rtl/est_multiplier.sv",
    "build/eco/src/rtl/est_normalize.sv",
    "build/eco/src/rtl/est_reciprocal.sv",
    "build/eco/src/rtl/est_requests.sv",
    "build/eco/src/rtl/est_ring.sv",
    "build/eco/src/rtl/est_scale.sv",
    "build/eco/src/rtl/estimator.sv",
    "build/eco/src/rtl/hist_reader.sv",
    "build/eco/src/rtl/host_rx.sv",
    "build/eco/src/rtl/host_tx.sv",
    "build/eco/src/rtl/lane_booth.sv",
    "build/eco/src/rtl/lane_carrier.sv",
    "build/eco/src/rtl/lane_code.sv",
    "build/eco/src/rtl/lane_fetch.sv",
    "build/eco/src/rtl/lane_multiplier.sv",
    "build/eco/src/rtl/lane_shape.sv",
    "build/eco/src/rtl/lane_tap_adder.sv",
    "build/eco/src/rtl/lane_taps.sv",
    "build/eco/src/rtl/meas_queue.sv",
    "build/eco/src/rtl/packet_decoder.sv",
    "build/eco/src/rtl/packet_encoder.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sample_capture.sv",
    "build/eco/src/rtl/sbuf_wheel.sv",
    "build/eco/src/rtl/sram_256x16.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/status_regs.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/time_mark_stamp.sv"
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
      "build/eco/src/model/anticosti_model_pkg.sv",
      "build/eco/src/tb/anticosti_bench_pkg.sv",
      "build/eco/src/tb/anticosti_tb.sv"
    ],
    "inc": [
      "build/eco/src/model",
      "build/eco/src/tb"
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
      "+test=fullscale",
      "+test=weights",
      "+test=weightchange"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/anticosti_model_pkg.sv",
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
