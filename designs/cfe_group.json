{
  "top": "cfe_group",
  "files": ["rtl/common/cfe_sync.sv", "rtl/common/cfe_clock_gate.sv", "rtl/common/cfe_async_fifo.sv",
            "rtl/common/cfe_sram_2p_256x32.sv", "rtl/group/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "smp_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "smp_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cfe_group_tb",
    "files": ["model/cfe_group_model.sv", "tb/cfe_group_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=restart +seed=2",
      "+test=smp_reset +seed=3",
      "+test=core_reset +seed=4",
      "+test=pedestal +seed=5",
      "+test=window +seed=6",
      "+test=windows +seed=7",
      "+test=order +seed=8",
      "+test=overflow +seed=9",
      "+test=orbit +seed=10",
      "+test=config +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfe_group_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/cfe_group.mk", "sdc": ["constraints/cfe_group.func.sdc"]},
  "goal": {"figure": "bench_sample_rate_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
