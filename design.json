{
  "top": "merganser_oeq",
  "files": [
    "rtl/oeq_reset_sync.sv",
    "rtl/oeq_sync.sv",
    "rtl/oeq_clock_gate.sv",
    "rtl/oeq_clock_test_mux.sv",
    "rtl/oeq_clock_mux.sv",
    "rtl/oeq_ref_buffer.sv",
    "rtl/oeq_coef_store.sv",
    "rtl/oeq_cap_buffer.sv",
    "rtl/oeq_ref_tap.sv",
    "rtl/oeq_obs_align.sv",
    "rtl/oeq_fir_csa_tree.sv",
    "rtl/oeq_fir_adder.sv",
    "rtl/oeq_fir_phase.sv",
    "rtl/oeq_fir.sv",
    "rtl/oeq_lms.sv",
    "rtl/oeq_async_fifo.sv",
    "rtl/oeq_link_reset.sv",
    "rtl/oeq_packet_decoder.sv",
    "rtl/oeq_packet_executor.sv",
    "rtl/oeq_capture.sv",
    "rtl/oeq_rate_ctrl.sv",
    "rtl/merganser_oeq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_obs_a",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "clk_obs_b",
      "period_ns": 1.3563,
      "target_ns": 1.3563
    },
    {
      "port": "clk_tx",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_obs_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oeq_tb",
    "files": [
      "tb/oeq_tb_pkg.sv",
      "tb/oeq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=narrow +seed=1",
      "+test=rate +seed=2",
      "+test=channel +seed=3",
      "+test=offsets +seed=4",
      "+test=capture +seed=5",
      "+test=slip +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8",
      "+test=resets +seed=9",
      "+test=model"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oeq_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/merganser_oeq_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
