{
  "top": "precoder_partition",
  "files": [
    "rtl/common/*.sv",
    "rtl/partition/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "precoder_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/precoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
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
  "spec": "doc/plan.rst",
  "model": "model/precoder_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/setup.tcl",
    "sdc": [
      "constraints/partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rbg_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
