{
  "top": "pxd_top",
  "files": [
    "rtl/pxd_pkg.sv",
    "rtl/pxd_clock_gate.sv",
    "rtl/pxd_ring_node.sv",
    "rtl/pxd_row_input.sv",
    "rtl/pxd_tag_buffer.sv",
    "rtl/pxd_scatter.sv",
    "rtl/pxd_warp_queue.sv",
    "rtl/pxd_tile.sv",
    "rtl/pxd_reset_sync.sv",
    "rtl/pxd_ring_stage.sv",
    "rtl/pxd_request_mirror.sv",
    "rtl/pxd_core_arbiter.sv",
    "rtl/pxd_egress.sv",
    "rtl/pxd_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "pxd_tb",
    "files": ["tb/pxd_model_pkg.sv", "tb/pxd_bench_pkg.sv", "tb/pxd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=starved",
      "+test=config",
      "+test=reset",
      "+test=flush",
      "+test=tagbuffer",
      "+test=cases",
      "+test=links"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pxd_model_pkg.sv",
  "macros": ["pxd_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/pxd_top/config.mk", "sdc": ["constraints/pxd_top.func.sdc", "constraints/pxd_top.shift.sdc"]},
  "goal": {"figure": "bench_quads_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
