{
  "top": "cwa_bank",
  "files": [
    "rtl/cwa_pkg.sv",
    "rtl/common/cwa_clock_gate.sv",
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
      "rtl/common/cwa_clock_gate.sv",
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
    "seconds": 9,
    "instance": "dut.u_bank0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=merge +seed=1",
      "+test=fill +seed=2",
      "+test=evict +seed=3",
      "+test=probe +seed=4",
      "+test=metadata +seed=5",
      "+test=backpressure +seed=6",
      "+test=errors +seed=7",
      "+test=core_reset +seed=8",
      "+test=fabric_reset +seed=9",
      "+test=inflight +seed=10",
      "+test=mixed +seed=11"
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