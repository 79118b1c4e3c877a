{
  "top": "pme_top",
  "files": [
    "build/final/rtl/pme_sync.v",
    "build/final/rtl/pme_clock_gate.v",
    "build/final/rtl/pme_sram_256x128.v",
    "build/final/rtl/pme_quarter_wave.v",
    "build/final/rtl/pme_cmul.v",
    "build/final/rtl/pme_lane.v",
    "build/final/rtl/pme_phase_gen.v",
    "build/final/rtl/pme_spectral.v",
    "build/final/rtl/pme_bank_sched.v",
    "build/final/rtl/pme_bank_xbar.v",
    "build/final/rtl/pme_slice.v",
    "build/final/rtl/pme_reset_sync.v",
    "build/final/rtl/pme_apb_regs.v",
    "build/final/rtl/pme_xbar.v",
    "build/final/rtl/pme_seq.v",
    "build/final/rtl/pme_gin.v",
    "build/final/rtl/pme_pout.v",
    "build/final/rtl/pme_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pme_tb",
    "files": ["build/final/tb/pme_tb.sv"],
    "inc": [],
    "data": ["tests/cases", "tests/cases_final"],
    "seconds": 21,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=two_jobs +pclk_ns=12.5",
      "+test=fullscale",
      "+test=scaling,status_end,reset_order,reset_stream",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +pclk_ns=10.07",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+12 +pclk_ns=9.93",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+14 +pclk_ns=10.07",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model.py",
  "macros": ["pme_slice", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/pme_top.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
