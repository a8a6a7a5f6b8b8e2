{
  "top": "rob_bank",
  "files": [
    "build/eco/rtl/rob_clock_gate.v",
    "build/eco/rtl/rob_sram_64x64.v",
    "build/eco/rtl/bank_entry.v",
    "build/eco/rtl/bank_age.v",
    "build/eco/rtl/bank_record.v",
    "build/eco/rtl/bank_candidate.v",
    "build/eco/rtl/rob_bank.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "macros": ["fakeregfile_64x64"],
  "bench": {
    "top": "rob_bank_tb",
    "files": ["tb/rob_ref_pkg.sv", "tb/rob_bank_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=takes",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rob_ref_pkg.sv",
  "platform": "asap7",
  "flow": {"config": "flow/rob_bank/config.mk", "sdc": ["constraints/rob_bank.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
