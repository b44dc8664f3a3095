{
  "top": "chert_rf",
  "files": [
    "rtl/common/chert_pkg.sv",
    "rtl/common/chert_sram_256x32.sv",
    "rtl/common/chert_sram_256x128.sv",
    "rtl/common/chert_sram_64x256.sv",
    "rtl/common/chert_clock_gate.sv",
    "rtl/common/chert_reset_sync.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chert_rf_tb",
    "files": [
      "tb/chert_rf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=constants",
      "+test=order",
      "+test=returns",
      "+test=return_order",
      "+test=starvation",
      "+test=slot_request",
      "+test=link_reset",
      "+test=resets",
      "+test=return_link",
      "+test=result_burst"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chert_rf_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256",
    "chert_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chert_rf/config.mk",
    "sdc": [
      "constraints/chert_rf_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
