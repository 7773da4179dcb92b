{
  "top": "vsq",
  "files": [
    "build/m2/src/rtl/vsq_clock_gate.sv",
    "build/m2/src/rtl/vsq_ram_2p.sv",
    "build/m2/src/rtl/vsq_seq.sv",
    "build/m2/src/rtl/vsq_stores.sv",
    "build/m2/src/rtl/vsq_extract.sv",
    "build/m2/src/rtl/vsq_stq.sv",
    "build/m2/src/rtl/vsq_search.sv",
    "build/m2/src/rtl/vsq_coal.sv",
    "build/m2/src/rtl/vsq_l1out.sv",
    "build/m2/src/rtl/vsq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vsq_tb",
    "files": [
      "build/m2/src/model/vsq_ref_pkg.sv",
      "build/m2/src/tb/vsq_tb_pkg.sv",
      "build/m2/src/tb/vsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pages",
      "+test=flush",
      "+test=loads",
      "+test=reset",
      "+test=l1rate",
      "+test=throughput",
      "+test=remask",
      "+test=invalidate",
      "+test=wrap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/m2/src/model/vsq_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vsq_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
