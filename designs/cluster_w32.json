{
  "top": "tm_cluster",
  "files": [
    "build/eco/src/rtl/tm_pkg.sv",
    "build/eco/src/rtl/tm_sync.sv",
    "build/eco/src/rtl/tm_clock_gate.sv",
    "build/eco/src/rtl/tm_sram_bank.sv",
    "build/eco/src/rtl/tm_engine*.sv",
    "build/eco/src/rtl/tm_spine*.sv",
    "build/eco/src/rtl/tm_cluster.sv"
  ],
  "inc": [],
  "defines": [
    "TM_BANK_256X32"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_cluster",
    "files": [
      "build/eco/src/tb/tm_ref_model.sv",
      "build/eco/src/tb/tb_cluster.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=hotport",
      "+test=idle",
      "+test=clk_reset",
      "+test=apb_reset",
      "+test=apb",
      "+test=refresh",
      "+test=clk_reset_table",
      "+test=apb_reset_table",
      "+test=readback"
    ],
    "defines": [
      "TM_BANK_256X32"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/tm_ref_model.sv",
  "macros": [
    "fakeram7_256x32",
    "tm_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster_w32/config.mk",
    "sdc": [
      "constraints/cluster_w32_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
