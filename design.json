{
  "top": "dfd_top",
  "files": [
    "rtl/dfd_pkg.sv",
    "rtl/lib/dfd_sram_256x64.sv",
    "rtl/lib/dfd_sram_128x64.sv",
    "rtl/lib/dfd_sram_64x256.sv",
    "rtl/lib/dfd_clock_gate.sv",
    "rtl/lib/dfd_sync.sv",
    "rtl/lib/dfd_reset_sync.sv",
    "rtl/slice/*.sv",
    "rtl/dfd_slice.sv",
    "rtl/selector/*.sv",
    "rtl/dfd_selector.sv",
    "rtl/top/*.sv",
    "rtl/dfd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dfd_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=config_while_running +seed=3",
      "+test=core_reset +seed=22",
      "+test=fab_reset +seed=5",
      "+test=reset_first_cycle +seed=6",
      "+test=reset_min +seed=7 +offsets=even",
      "+test=reset_min +seed=7 +offsets=odd",
      "+test=realign +seed=9",
      "+test=cases +seed=10",
      "+test=fab_reset_commit +seed=14",
      "+test=slot_handover +seed=15"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dfd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "dfd_slice",
    "dfd_selector"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dfd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
