{
  "top": "spmv_cluster",
  "files": [
    "rtl/common/*.sv",
    "rtl/fp/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_spmv_cluster",
    "files": [
      "model/spmv_fp64_pkg.sv",
      "model/spmv_model_pkg.sv",
      "tb/tb_spmv_cluster.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=passes",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=latency_random +seed=1 +seeds=4",
      "+test=errors",
      "+test=registers",
      "+test=reset",
      "+test=bist",
      "+test=bist_stuck +stuck_macro=u_pointer_buffer +bist_expect=100000",
      "+test=bist_stuck +stuck_macro=u_psum +bist_expect=84210"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/spmv_fp64_pkg.sv",
    "model/spmv_model_pkg.sv"
  ],
  "macros": [
    {
      "name": "spmv_lane"
    },
    {
      "name": "fakeram7_64x256",
      "model": "macros/fakeram7_64x256.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "macros/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/spmv_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nonzeros_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
