{
  "top": "garda_ren",
  "files": [
    "rtl/ren_reset_sync.v",
    "rtl/ren_sync_bit.v",
    "rtl/ren_clock_gate.v",
    "rtl/ren_flop_copy.v",
    "rtl/ren_sram_64x64.v",
    "rtl/ren_sram_128x64.v",
    "rtl/ren_align.v",
    "rtl/ren_stack.v",
    "rtl/ren_depend.v",
    "rtl/ren_map.v",
    "rtl/ren_freelist.v",
    "rtl/ren_elim.v",
    "rtl/ren_ckpt.v",
    "rtl/ren_history.v",
    "rtl/ren_recover.v",
    "rtl/ren_retire.v",
    "rtl/ren_out.v",
    "rtl/ren_cfg.v",
    "rtl/garda_ren.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "garda_ren_tb",
    "files": ["tb/garda_ren_model.sv", "tb/garda_ren_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=mispredict",
      "+test=exception",
      "+test=nested",
      "+test=resources",
      "+test=stack",
      "+test=modes",
      "+test=parity",
      "+test=regport",
      "+test=core_reset",
      "+test=cfg_reset"
    ]
  },
  "spec": "doc/garda_ren.rst",
  "model": "tb/garda_ren_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/garda_ren_func.sdc"]},
  "goal": {"figure": "bench_slots_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Godson-2/Nehalem microarchitecture comparison, register renaming"]}
}
