rtl/pme_sync.v
rtl/pme_clock_gate.v
rtl/pme_sram_256x128.v
rtl/pme_quarter_wave.v
rtl/pme_cmul.v
rtl/pme_lane.v
rtl/pme_phase_gen.v
rtl/pme_spectral.v
rtl/pme_bank_sched.v
rtl/pme_bank_xbar.v
rtl/pme_slice.v
rtl/pme_reset_sync.v
rtl/pme_apb_regs.v
rtl/pme_xbar.v
rtl/pme_seq.v
rtl/pme_gin.v
rtl/pme_pout.v
rtl/pme_top.v
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/pme_tb.sv
