{
  "top": "skara_ttcm",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "skara_ttcm_tb",
    "files": ["tb/skara_ttcm_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/ttcm_model.py",
  "macros": ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
