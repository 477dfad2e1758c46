{
  "top": "tiq_cluster",
  "files": [
    "rtl/tiq_pkg.sv",
    "rtl/common/*.sv",
    "model/fakeregfile_32x46.v",
    "rtl/cluster/*.sv"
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
      "rtl/dispatch/*.sv",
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
    "instance": "dut.u_cluster0"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tiq_cluster/config.mk",
    "sdc": [
      "constraints/tiq_cluster.func.sdc"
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
