{
  "top": "tiq_dispatch",
  "files": [
    "rtl/tiq_pkg.sv",
    "rtl/common/tiq_clkgate.sv",
    "rtl/dispatch/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "tiq_tb",
    "files": [
      "rtl/common/tiq_sync.sv",
      "rtl/common/tiq_rst_sync.sv",
      "rtl/common/tiq_sram_32x46.sv",
      "model/fakeregfile_32x46.v",
      "rtl/cluster/*.sv",
      "rtl/top/*.sv",
      "tb/tiq_tb_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=ring",
      "+test=cancel",
      "+test=flush",
      "+test=credits",
      "+test=regs",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=steer",
      "+test=fill"
    ],
    "instance": "dut.u_dispatch"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tiq_dispatch/config.mk",
    "sdc": [
      "constraints/tiq_dispatch.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Architecture for Exploiting Coarse-Grain Parallelism on FPGAs"
    ]
  }
}
