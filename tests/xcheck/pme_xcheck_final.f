build/final/rtl/pme_sync.v
build/final/rtl/pme_clock_gate.v
build/final/rtl/pme_sram_256x128.v
build/final/rtl/pme_quarter_wave.v
build/final/rtl/pme_cmul.v
build/final/rtl/pme_lane.v
build/final/rtl/pme_phase_gen.v
build/final/rtl/pme_spectral.v
build/final/rtl/pme_bank_sched.v
build/final/rtl/pme_bank_xbar.v
build/final/rtl/pme_slice.v
build/final/rtl/pme_reset_sync.v
build/final/rtl/pme_apb_regs.v
build/final/rtl/pme_xbar.v
build/final/rtl/pme_seq.v
build/final/rtl/pme_gin.v
build/final/rtl/pme_pout.v
build/final/rtl/pme_top.v
build/final/tb/models/fakeram_256x128.v
build/final/tb/models/ICGx1_ASAP7_75t_L.v
build/final/tb/pme_tb.sv
