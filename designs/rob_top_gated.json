{
  "top": "rob_top",
  "files": [
    "build/eco/rtl/rob_clock_gate.v",
    "build/eco/rtl/rob_reset_sync.v",
    "build/eco/rtl/rob_sync.v",
    "build/eco/rtl/rob_sram_64x64.v",
    "build/eco/rtl/bank_entry.v",
    "build/eco/rtl/bank_age.v",
    "build/eco/rtl/bank_record.v",
    "build/eco/rtl/bank_candidate.v",
    "build/eco/rtl/rob_bank.v",
    "build/eco/rtl/top_dispatch.v",
    "build/eco/rtl/top_tags.v",
    "build/eco/rtl/top_resolve.v",
    "build/eco/rtl/top_merge.v",
    "build/eco/rtl/top_ring.v",
    "build/eco/rtl/rob_top.v"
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
