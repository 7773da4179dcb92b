{
  "top": "vsq",
  "files": [
    "rtl/vsq_clock_gate.sv",
    "rtl/vsq_ram_2p.sv",
    "rtl/vsq_seq.sv",
    "rtl/vsq_stores.sv",
    "rtl/vsq_extract.sv",
    "rtl/vsq_stq.sv",
    "rtl/vsq_search.sv",
    "rtl/vsq_coal.sv",
    "rtl/vsq_l1out.sv",
    "rtl/vsq.sv"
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
      "model/vsq_ref_pkg.sv",
      "tb/vsq_tb_pkg.sv",
      "tb/vsq_tb.sv"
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
  "model": "model/vsq_ref_pkg.sv",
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
