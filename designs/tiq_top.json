{
  "top": "tiq_top",
  "files": ["rtl/tiq_pkg.sv", "rtl/common/*.sv", "model/fakeregfile_32x46.v", "rtl/dispatch/*.sv", "rtl/cluster/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tiq_tb",
    "files": ["tb/tiq_tb_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=basic", "+test=ring", "+test=cancel", "+test=flush", "+test=credits", "+test=regs",
                 "+test=reset", "+test=random +seed=1", "+test=random +seed=2", "+test=steer", "+test=fill"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tiq_ref.sv",
  "macros": ["fakeregfile_32x46", "tiq_cluster", "tiq_dispatch"],
  "platform": "asap7",
  "flow": {"config": "flow/tiq_top/config.mk", "sdc": ["constraints/tiq_top.func.sdc"]},
  "goal": {"figure": "bench_dispatch_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["An Architecture for Exploiting Coarse-Grain Parallelism on FPGAs"]}
}
