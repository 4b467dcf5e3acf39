{
  "top": "dfd_selector",
  "files": [
    "rtl/dfd_pkg.sv",
    "rtl/lib/dfd_sram_256x64.sv",
    "rtl/lib/dfd_sram_128x64.sv",
    "rtl/lib/dfd_clock_gate.sv",
    "rtl/selector/*.sv",
    "rtl/dfd_selector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dfd_tb",
    "files": [
      "rtl/lib/dfd_sram_64x256.sv",
      "rtl/lib/dfd_sync.sv",
      "rtl/lib/dfd_reset_sync.sv",
      "rtl/slice/*.sv",
      "rtl/dfd_slice.sv",
      "rtl/top/*.sv",
      "rtl/dfd_top.sv",
      "macros/fakeram7_64x256.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_selector",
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
      "+test=fab_reset_commit +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dfd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dfd_selector.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
