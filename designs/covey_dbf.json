{
  "top": "covey_dbf",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_casc",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "covey_dbf_tb",
    "files": [
      "model/dbf_model_pkg.sv",
      "tb/covey_dbf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=resets",
      "+test=switch",
      "+test=axi",
      "+test=delays",
      "+test=cascade",
      "+test=phase",
      "+test=prefetch",
      "+test=stops +seed=1",
      "+test=stops +seed=2",
      "+test=stops +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dbf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dbf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/covey_dbf/config.mk",
    "sdc": [
      "flow/sdc/covey_dbf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Improved image quality with new ultrasound imaging techniques"
    ]
  }
}
