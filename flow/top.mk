# TOP
TOP_DIR    ?= build/pme_top
TOP_SDC     = constraints/pme_top.sdc
TOP_VTS    ?= $(SLICE_VTS)
TOP_FILES  ?= $(SLICE_FILES)
TOP_SYNTH   = $(TOP_DIR)/synth/pme_top.v
TOP_SIGNOFF = signoff/pme_top.toml

# Views of the hardened slice, from the slice flow
TOP_SLICE_LEF ?= $(SLICE_DIR)/views/pme_slice.lef
TOP_SLICE_LIB ?= $(SLICE_DIR)/views/pme_slice_slow.lib

# The cell libraries come first, because the first Liberty file sets the units.
TOP_LIBS = $(call asap7_libs,SS,$(TOP_VTS)) $(TOP_SLICE_LIB)
TOP_LEFS = $(call asap7_lefs,$(TOP_VTS)) $(TOP_SLICE_LEF)

# FLOORPLAN
# The strip carries about 1,536 wires past its centre on M4 and M6 (36.5 tracks per um together); at 55% of
# those tracks it needs about 77 um between the slice rows.
TOP_CHANNEL ?= 10
TOP_STRIP   ?= 76.68
TOP_HALO    ?= 2.16
TOP_TAP     ?= TAPCELL_ASAP7_75t_L

# PLACEMENT
# Guides hold grid-in's input stage to the west end, the output FIFO to the east end and the
# crossbar's exchange stage with the sequencer to the centre (widths in um).
TOP_DENSITY      ?= 0.5
TOP_EDGE_GUIDE   ?= 30
TOP_FIFO_GUIDE   ?= 80
TOP_CENTRE_GUIDE ?= 80

# Four threads on cores of their own while the slice runs share the machine
TOP_THREADS ?= 4
TOP_CPUS    ?= 11-14

top_env = PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TOP_SYNTH=$(TOP_SYNTH) \
	LEF_FILES='$(TOP_LEFS)' LIB_FILES='$(TOP_LIBS)' SIGNOFF_MODE=func \
	CHANNEL_WIDTH=$(TOP_CHANNEL) STRIP_HEIGHT=$(TOP_STRIP) STRIP_HALO=$(TOP_HALO) TAP_CELL=$(TOP_TAP) \
	PLACE_DENSITY=$(TOP_DENSITY) EDGE_GUIDE=$(TOP_EDGE_GUIDE) FIFO_GUIDE=$(TOP_FIFO_GUIDE) \
	CENTRE_GUIDE=$(TOP_CENTRE_GUIDE) DONT_USE='$(SYNTH_DONT_USE)'
top_layout = mkdir -p $(TOP_DIR)/logs && $(top_env) taskset -c $(TOP_CPUS) env $(pnr_run)
top_stage = flow/top/load.tcl $(TOP_SDC) flow/top.mk

.PHONY: synth-top floorplan-top place-top check-top early-top
$(TOP_SYNTH) $(TOP_DIR)/%.odb $(TOP_DIR)/placed.def check-top: THREADS = $(TOP_THREADS)

# SYNTHESIS
# The slice is a black box here, timed by its own Liberty view.
synth-top: $(TOP_SYNTH)
$(TOP_SYNTH): $(TOP_FILES) $(TOP_SDC) $(TOP_SLICE_LIB) $(SYNTH_SCRIPT) tools/tools.mk flow/top.mk
	mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	SYNTH_TOP=pme_top SYNTH_BLACKBOXES=pme_slice SYNTH_FILES='$(TOP_FILES)' SYNTH_LIBS='$(TOP_LIBS)' \
	SYNTH_LEFS='$(TOP_LEFS)' SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_DIR)/synth \
	SYNTH_STAGES=$(TOP_DIR)/synth/stages SIGNOFF_MODE=func taskset -c $(TOP_CPUS) env $(synth_run) 2>&1 \
	| tee $(TOP_DIR)/logs/synth.log; \
	test $${PIPESTATUS[0]} -eq 0

# FLOORPLAN, PINS AND GRID
floorplan-top: $(TOP_DIR)/3_pdn.odb
$(TOP_DIR)/1_floorplan.odb: $(TOP_SYNTH) $(TOP_SLICE_LEF) flow/top/floorplan.tcl $(top_stage)
	$(top_layout) flow/top/floorplan.tcl 2>&1 | tee $(TOP_DIR)/logs/1_floorplan.log; test $${PIPESTATUS[0]} -eq 0
$(TOP_DIR)/2_pins.odb: $(TOP_DIR)/1_floorplan.odb flow/top/pins.tcl $(top_stage)
	$(top_layout) flow/top/pins.tcl 2>&1 | tee $(TOP_DIR)/logs/2_pins.log; test $${PIPESTATUS[0]} -eq 0
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_pins.odb flow/top/pdn.tcl $(top_stage)
	$(top_layout) flow/top/pdn.tcl 2>&1 | tee $(TOP_DIR)/logs/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

# PLACEMENT
place-top: $(TOP_DIR)/placed.def
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_pdn.odb flow/top/place.tcl $(top_stage)
	$(top_layout) flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/logs/4_place.log; test $${PIPESTATUS[0]} -eq 0
$(TOP_DIR)/5_repair.odb: $(TOP_DIR)/4_place.odb flow/top/repair.tcl $(top_stage)
	$(top_layout) flow/top/repair.tcl 2>&1 | tee $(TOP_DIR)/logs/5_repair.log; test $${PIPESTATUS[0]} -eq 0
$(TOP_DIR)/6_detail.odb $(TOP_DIR)/placed.def: $(TOP_DIR)/5_repair.odb flow/top/detail.tcl $(top_stage)
	$(top_layout) flow/top/detail.tcl 2>&1 | tee $(TOP_DIR)/logs/6_detail.log; test $${PIPESTATUS[0]} -eq 0

# CHECKS
# The floorplan check reads TOP_CHECK_DB, the placed database unless given another.
TOP_CHECK_DB ?= $(TOP_DIR)/6_detail.odb
check-top: export TOP_CHECK_DB := $(TOP_CHECK_DB)
check-top: $(TOP_CHECK_DB) flow/top/check_floorplan.tcl
	$(top_layout) flow/top/check_floorplan.tcl 2>&1 | tee $(TOP_DIR)/logs/check.log; test $${PIPESTATUS[0]} -eq 0

early-top: $(TOP_DIR)/placed.def
	signoff run $(TOP_SIGNOFF) --early $<
