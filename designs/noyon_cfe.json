{
  "top": "noyon_cfe",
  "files": [
    "rtl/common/*.sv",
    "rtl/group/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "smp_clk0",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "smp_clk1",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "smp_clk2",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "smp_clk3",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noyon_cfe_tb",
    "files": [
      "model/cfe_group_model.sv",
      "model/noyon_cfe_model.sv",
      "tb/noyon_cfe_stimulus.sv",
      "tb/noyon_cfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=restart +seed=2",
      "+test=restart +seed=3",
      "+test=resets +seed=4",
      "+test=review +seed=5",
      "+test=startup +seed=6",
      "+test=unaligned +seed=7",
      "+test=rejoin +seed=8",
      "+test=capacity +seed=9",
      "+test=late_reset +seed=10",
      "+test=long_stop +seed=11",
      "+test=spikes +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/noyon_cfe_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "cfe_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/noyon_cfe.mk",
    "sdc": [
      "constraints/noyon_cfe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
