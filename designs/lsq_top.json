{
  "top": "lsq_top",
  "files": [
    "rtl/lsq_sram_128x64.sv",
    "rtl/lsq_sram_64x64.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sync.sv",
    "rtl/lsq_reset_sync.sv",
    "rtl/lsq_bank.sv",
    "rtl/lsq_alloc.sv",
    "rtl/lsq_route.sv",
    "rtl/lsq_sdq.sv",
    "rtl/lsq_forward.sv",
    "rtl/lsq_replay.sv",
    "rtl/lsq_commit.sv",
    "rtl/lsq_check.sv",
    "rtl/lsq_apb.sv",
    "rtl/lsq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "lsq_tb",
    "files": [
      "tb/lsq_ref_pkg.sv",
      "tb/lsq_core_pkg.sv",
      "tb/lsq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/flush_retire_boundary.txt",
      "tests/cases/flush_sta_queue_head.txt",
      "tests/cases/wrap_hold_requests.txt"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=replay",
      "+test=conflict",
      "+test=check",
      "+test=flush",
      "+test=wrap",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lsq_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "lsq_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lsq_top.sdc"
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
