{
  "top": "rename",
  "files": [
    "rtl/rename_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/stage_register.sv",
    "rtl/rename_map_write.sv",
    "rtl/rename_map.sv",
    "rtl/rename_ready.sv",
    "rtl/rename_lane.sv",
    "rtl/rename_tile.sv",
    "rtl/rename_free_list.sv",
    "rtl/rename_retire_map.sv",
    "rtl/rename_reset.sv",
    "rtl/rename_ingress.sv",
    "rtl/rename_alloc.sv",
    "rtl/rename_cond_block.sv",
    "rtl/rename_egress.sv",
    "rtl/rename_events.sv",
    "rtl/rename_readout.sv",
    "rtl/rename_apb.sv",
    "rtl/rename.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rename_tb",
    "files": ["tb/rename_tb_pkg.sv", "tb/rename_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=flush", "+test=reset", "+test=drain", "+test=envelope", "+test=wakeup", "+test=apb", "+test=free", "+test=error_stop"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rename_model.py",
  "macros": ["rename_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/rename/config.mk", "sdc": ["constraints/rename_flow.sdc"]},
  "goal": {"figure": "bench_ops_per_cycle", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
