{
  "top": "cwa_bank",
  "files": [
    "rtl/cwa_pkg.sv",
    "rtl/common/cwa_rf64x64.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cwa_top_tb",
    "files": [
      "rtl/common/cwa_sync.sv",
      "rtl/common/cwa_reset_sync.sv",
      "rtl/common/cwa_ram256x64.sv",
      "rtl/common/cwa_ram256x32.sv",
      "rtl/codec/*.sv",
      "rtl/top/*.sv",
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
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwa_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cwa_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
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