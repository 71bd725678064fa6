{
  "top": "tm_engine",
  "files": [
    "rtl/tm_pkg.sv",
    "rtl/tm_clock_gate.sv",
    "rtl/tm_sram_bank.sv",
    "rtl/tm_engine*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tb_cluster",
    "files": [
      "rtl/tm_sync.sv",
      "rtl/tm_spine*.sv",
      "rtl/tm_cluster.sv",
      "tb/tm_ref_model.sv",
      "tb/tb_cluster.sv"
    ],
    "inc": [],
    "instance": "dut.u_engine_nw",
    "plusargs": ["+test=workload", "+test=random +seed=2", "+test=hazards", "+test=hotport", "+test=idle", "+test=clk_reset", "+test=apb_reset", "+test=apb", "+test=refresh", "+test=clk_reset_table", "+test=apb_reset_table", "+test=readback"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tm_ref_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/engine/config.mk", "sdc": ["constraints/engine_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
