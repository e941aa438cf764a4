{
  "top": "rename",
  "files": [
    "build/eco/error_stop/src/rtl/rename_pkg.sv",
    "build/eco/error_stop/src/rtl/clock_gate.sv",
    "build/eco/error_stop/src/rtl/sync_bit.sv",
    "build/eco/error_stop/src/rtl/reset_sync.sv",
    "build/eco/error_stop/src/rtl/stage_register.sv",
    "build/eco/error_stop/src/rtl/rename_map_write.sv",
    "build/eco/error_stop/src/rtl/rename_map.sv",
    "build/eco/error_stop/src/rtl/rename_ready.sv",
    "build/eco/error_stop/src/rtl/rename_lane.sv",
    "build/eco/error_stop/src/rtl/rename_tile.sv",
    "build/eco/error_stop/src/rtl/rename_free_list.sv",
    "build/eco/error_stop/src/rtl/rename_retire_map.sv",
    "build/eco/error_stop/src/rtl/rename_reset.sv",
    "build/eco/error_stop/src/rtl/rename_ingress.sv",
    "build/eco/error_stop/src/rtl/rename_alloc.sv",
    "build/eco/error_stop/src/rtl/rename_cond_block.sv",
    "build/eco/error_stop/src/rtl/rename_egress.sv",
    "build/eco/error_stop/src/rtl/rename_events.sv",
    "build/eco/error_stop/src/rtl/rename_readout.sv",
    "build/eco/error_stop/src/rtl/rename_apb.sv",
    "build/eco/error_stop/src/rtl/rename.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rename_tb",
    "files": [
      "build/eco/error_stop/src/tb/rename_tb_pkg.sv",
      "build/eco/error_stop/src/tb/rename_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flush",
      "+test=reset",
      "+test=drain",
      "+test=envelope",
      "+test=wakeup",
      "+test=apb",
      "+test=free",
      "+test=error_stop"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/error_stop/src/model/rename_model.py",
  "macros": [
    "rename_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rename/config.mk",
    "sdc": [
      "constraints/rename_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
