{
  "top": "rob_top",
  "files": [
    "rtl/rob_clock_gate.v",
    "rtl/rob_reset_sync.v",
    "rtl/rob_sync.v",
    "rtl/rob_sram_64x64.v",
    "rtl/bank_entry.v",
    "rtl/bank_age.v",
    "rtl/bank_record.v",
    "rtl/bank_candidate.v",
    "rtl/rob_bank.v",
    "rtl/top_dispatch.v",
    "rtl/top_tags.v",
    "rtl/top_resolve.v",
    "rtl/top_merge.v",
    "rtl/top_ring.v",
    "rtl/rob_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "macros": ["rob_bank", "fakeregfile_64x64"],
  "bench": {
    "top": "rob_top_tb",
    "files": ["tb/rob_ref_pkg.sv", "tb/rob_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=age",
      "+test=tags",
      "+test=protocol",
      "+test=credits",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=corners",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rob_ref_pkg.sv",
  "platform": "asap7",
  "flow": {"config": "flow/rob_top/config.mk", "sdc": ["constraints/rob_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
