{
  "top": "rename_tile",
  "files": [
    "rtl/rename_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/rename_map_write.sv",
    "rtl/rename_map.sv",
    "rtl/rename_ready.sv",
    "rtl/rename_lane.sv",
    "rtl/rename_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "rename_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/stage_register.sv",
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
      "rtl/rename.sv",
      "tb/rename_tb_pkg.sv",
      "tb/rename_tb.sv"
    ],
    "instance": "dut.u_tile_0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=flush", "+test=reset", "+test=drain", "+test=envelope", "+test=wakeup", "+test=apb"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rename_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/rename_tile/config.mk", "sdc": ["constraints/rename_tile_flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
