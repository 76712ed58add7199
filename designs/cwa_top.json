{
  "top": "cwa_top",
  "files": [
    "rtl/cwa_pkg.sv",
    "rtl/common/*.sv",
    "rtl/bank/*.sv",
    "rtl/codec/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cwa_top_tb",
    "files": [
      "model/cwa_model_pkg.sv",
      "tb/cwa_tb_pkg.sv",
      "tb/cwa_cache_port.sv",
      "tb/cwa_axi_memory.sv",
      "tb/cwa_ahb_master.sv",
      "tb/cwa_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwa_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cwa_top.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles_2to1_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sinter-CWA requirements",
      "Sinter-CWA architecture",
      "Sinter-CWA design review",
      "XiangShan store buffer (Sbuffer.scala)"
    ]
  }
}