{
  "top": "skara_ttcm",
  "files": [
    "rtl/ttcm_acs.v",
    "rtl/ttcm_app.v",
    "rtl/ttcm_backward.v",
    "rtl/ttcm_clock_gate.v",
    "rtl/ttcm_config.v",
    "rtl/ttcm_control.v",
    "rtl/ttcm_copy.v",
    "rtl/ttcm_core.v",
    "rtl/ttcm_engine.v",
    "rtl/ttcm_exchange.v",
    "rtl/ttcm_exchange_lane.v",
    "rtl/ttcm_ext_ram.v",
    "rtl/ttcm_forward.v",
    "eco/drill/ttcm_input.v",
    "rtl/ttcm_iq_ram.v",
    "rtl/ttcm_memory.v",
    "rtl/ttcm_output.v",
    "rtl/ttcm_permute.v",
    "rtl/ttcm_reset_sync.v",
    "rtl/ttcm_ring.v",
    "rtl/ttcm_stack.v",
    "rtl/ttcm_symbol_metric.v",
    "rtl/ttcm_sync.v",
    "rtl/ttcm_window.v",
    "rtl/skara_ttcm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skara_ttcm_tb",
    "files": [
      "tb/skara_ttcm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sustained",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=linkrate",
      "+test=stepdown",
      "+test=reconfig",
      "+test=longshort",
      "+test=qam",
      "+test=reset",
      "+test=ring",
      "+test=invalid"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ttcm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
