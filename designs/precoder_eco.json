{
  "top": "precoder",
  "files": [
    "build/eco/rtl/common/*.sv",
    "build/eco/rtl/partition/*.sv",
    "build/eco/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tap_tck",
      "period_ns": 40,
      "target_ns": 40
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
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "precoder_tb",
    "files": [
      "tb/precoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=union",
      "+test=review",
      "+test=amplitude",
      "+test=malformed",
      "+test=apb",
      "+test=resets",
      "+test=tap",
      "+test=bist_traffic",
      "+test=bist_stuck +ram_stuck=u_partition_5.u_ram_scratch",
      "+test=bist_every +ram_stuck=u_ram_",
      "+test=bist_every +ram_stuck0=u_ram_"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/precoder_model.py",
  "macros": [
    "fakeram_256x64",
    "precoder_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/precoder/setup.tcl",
    "sdc": [
      "constraints/precoder/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
