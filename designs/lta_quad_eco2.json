{
  "top": "lta_quad",
  "files": [
    "build/eco2/src/rtl/lta_clock_gate.v",
    "build/eco2/src/rtl/lta_sram_256x64.v",
    "build/eco2/src/rtl/lta_marker_search.v",
    "build/eco2/src/rtl/lta_lock_rule.v",
    "build/eco2/src/rtl/lta_lock.v",
    "build/eco2/src/rtl/lta_aligner.v",
    "build/eco2/src/rtl/lta_field_decoder.v",
    "build/eco2/src/rtl/lta_prbs_checker.v",
    "build/eco2/src/rtl/lta_history.v",
    "build/eco2/src/rtl/lta_lane.v",
    "build/eco2/src/rtl/lta_pair_checker.v",
    "build/eco2/src/rtl/lta_reg_slice.v",
    "build/eco2/src/rtl/lta_quad.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lta_top_tb",
    "files": [
      "build/eco2/src/rtl/lta_sync.v",
      "build/eco2/src/rtl/lta_reset_sync.v",
      "build/eco2/src/rtl/lta_reset_flag.v",
      "build/eco2/src/rtl/lta_sram_256x128.v",
      "build/eco2/src/rtl/lta_lane_stage.v",
      "build/eco2/src/rtl/lta_timestamp.v",
      "build/eco2/src/rtl/lta_event_queue.v",
      "build/eco2/src/rtl/lta_event_merge.v",
      "build/eco2/src/rtl/lta_capture_fifo.v",
      "build/eco2/src/rtl/lta_reg_crossing.v",
      "build/eco2/src/rtl/lta_reg_decode.v",
      "build/eco2/src/rtl/lta_top.v",
      "build/eco2/src/tb/lta_ref_model.sv",
      "build/eco2/src/tb/lta_top_tb.sv"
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
      "+test=reg_reset",
      "+test=both_resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=premature"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_quad0"
  },
  "spec": "build/eco2/src/doc/spec.rst",
  "model": "build/eco2/src/tb/lta_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lta_quad.func.sdc"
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
