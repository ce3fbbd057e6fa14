{
  "top": "merganser_oeq",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_obs_a", "period_ns": 0.9042, "target_ns": 0.9042},
    {"port": "clk_obs_b", "period_ns": 1.3563, "target_ns": 1.3563},
    {"port": "clk_tx", "period_ns": 0.9042, "target_ns": 0.9042},
    {"port": "clk_fab", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "clk_scan", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_obs_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tx_n", "active": "low", "sync": false},
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "oeq_tb",
    "files": ["tb/oeq_tb_pkg.sv", "tb/oeq_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/model/*.hex"],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/plan.rst",
  "model": "model/oeq_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/merganser_oeq_flow.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
