{
  "top": "lta_top",
  "files": [
    "rtl/lta_clock_gate.v",
    "rtl/lta_sram_256x64.v",
    "rtl/lta_marker_search.v",
    "rtl/lta_lock_rule.v",
    "rtl/lta_lock.v",
    "rtl/lta_aligner.v",
    "rtl/lta_field_decoder.v",
    "rtl/lta_prbs_checker.v",
    "rtl/lta_history.v",
    "rtl/lta_lane.v",
    "rtl/lta_pair_checker.v",
    "rtl/lta_reg_slice.v",
    "rtl/lta_quad.v",
    "rtl/lta_sync.v",
    "rtl/lta_reset_sync.v",
    "rtl/lta_reset_flag.v",
    "rtl/lta_sram_256x128.v",
    "rtl/lta_lane_stage.v",
    "rtl/lta_timestamp.v",
    "rtl/lta_event_queue.v",
    "rtl/lta_event_merge.v",
    "rtl/lta_capture_fifo.v",
    "rtl/lta_reg_crossing.v",
    "rtl/lta_reg_decode.v",
    "rtl/lta_top.v"
  ],
  "inc": [],
  "defines": {
    "LTA_READY_SKID": 1
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lta_top_tb",
    "files": [
      "tb/lta_ref_model.sv",
      "tb/lta_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lock",
      "+test=fields",
      "+test=handshake",
      "+test=history",
      "+test=stream",
      "+test=core_reset",
      "+test=core_reset_sweep",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/lta_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "lta_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lta_top_g1250.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_words_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
