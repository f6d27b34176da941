{
  "top": "pucch_det",
  "files": [
    "rtl/pucch_sync.sv",
    "rtl/pucch_rst_sync.sv",
    "rtl/pucch_icg.sv",
    "rtl/pucch_keep_reg.sv",
    "rtl/pucch_sram_256x64.sv",
    "rtl/pucch_sram_64x256.sv",
    "rtl/pucch_apb_bridge.sv",
    "rtl/pucch_regs.sv",
    "rtl/pucch_ingress.sv",
    "rtl/pucch_sched.sv",
    "rtl/pucch_idft12.sv",
    "rtl/pucch_lane.sv",
    "rtl/pucch_profile.sv",
    "rtl/pucch_detect.sv",
    "rtl/pucch_det.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pucch_det_tb",
    "files": [
      "tb/pucch_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=throughput",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=commit",
      "+test=descriptors",
      "+test=profile",
      "+test=hopping",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pucch_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
