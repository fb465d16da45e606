{
  "top": "lsq_bank",
  "files": [
    "rtl/lsq_sram_128x64.sv",
    "rtl/lsq_sram_64x64.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sync.sv",
    "rtl/lsq_reset_sync.sv",
    "rtl/lsq_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsq_bank_tb",
    "files": [
      "tb/lsq_bank_ref_pkg.sv",
      "tb/lsq_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=directed",
      "+test=patterns",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6",
      "+test=random +seed=7",
      "+test=random +seed=8"
    ]
  },
  "spec": "doc/bank_interface.rst",
  "model": "tb/lsq_bank_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lsq_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
