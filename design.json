{
  "top": "pme_top",
  "files": [
    "rtl/pme_sync.v",
    "rtl/pme_clock_gate.v",
    "rtl/pme_sram_256x128.v",
    "rtl/pme_quarter_wave.v",
    "rtl/pme_cmul.v",
    "rtl/pme_lane.v",
    "rtl/pme_phase_gen.v",
    "rtl/pme_spectral.v",
    "rtl/pme_bank_sched.v",
    "rtl/pme_bank_xbar.v",
    "rtl/pme_slice.v",
    "rtl/pme_reset_sync.v",
    "rtl/pme_apb_regs.v",
    "rtl/pme_xbar.v",
    "rtl/pme_seq.v",
    "rtl/pme_gin.v",
    "rtl/pme_pout.v",
    "rtl/pme_top.v"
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
    "files": ["tb/pme_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 21,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=two_jobs +pclk_ns=12.5",
      "+test=fullscale",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +pclk_ns=10.07",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+12 +pclk_ns=9.93",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+14 +pclk_ns=10.07",
      "+test=idle",
      "+test=status_end,reset_order,reset_stream"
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
