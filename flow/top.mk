# TOP
TOP_DIR    ?= build/pme_top
TOP_SDC     = constraints/pme_top.sdc
TOP_VTS    ?= $(SLICE_VTS)
TOP_FILES  ?= $(SLICE_FILES)
TOP_SYNTH   = $(TOP_DIR)/synth/pme_top.v
TOP_SIGNOFF = signoff/pme_top.toml

# Views of the hardened slice, from the slice flow
TOP_SLICE_VIEWS    ?= $(SLICE_DIR)/views
TOP_SLICE_LEF      ?= $(TOP_SLICE_VIEWS)/pme_slice.lef
TOP_SLICE_LIB      ?= $(TOP_SLICE_VIEWS)/pme_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(TOP_SLICE_VIEWS)/pme_slice_fast.lib
TOP_SLICE_GDS      ?= $(SLICE_DIR)/final.gds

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
TOP_CPUS    ?= 8-11

top_env = PLATFORM_DIR=$(PLATFORM_DIR) TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) TOP_SYNTH=$(TOP_SYNTH) \
	LEF_FILES='$(TOP_LEFS)' LIB_FILES='$(TOP_LIBS)' SIGNOFF_MODE=func \
	CHANNEL_WIDTH=$(TOP_CHANNEL) STRIP_HEIGHT=$(TOP_STRIP) STRIP_HALO=$(TOP_HALO) TAP_CELL=$(TOP_TAP) \
	PLACE_DENSITY=$(TOP_DENSITY) EDGE_GUIDE=$(TOP_EDGE_GUIDE) FIFO_GUIDE=$(TOP_FIFO_GUIDE) \
	CENTRE_GUIDE=$(TOP_CENTRE_GUIDE) DONT_USE='$(SYNTH_DONT_USE)' SDC_SCAN_FREE=1
top_layout = mkdir -p $(TOP_DIR)/logs && $(top_env) taskset -c $(TOP_CPUS) env $(pnr_run)
top_stage = flow/top/load.tcl $(TOP_SDC) flow/top.mk
top_run = mkdir -p $(TOP_DIR)/logs && $(3) $(top_env) taskset -c $(TOP_CPUS) env $(pnr_run) flow/top/$(2).tcl 2>&1 \
	| tee $(TOP_DIR)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: synth-top floorplan-top place-top check-top early-top
$(TOP_SYNTH) $(TOP_DIR)/%.odb $(TOP_DIR)/placed.def $(TOP_DIR)/final.def check-top: THREADS = $(TOP_THREADS)

# SYNTHESIS
# The slice is a black box here, timed by its own Liberty view.
synth-top: $(TOP_SYNTH)
$(TOP_SYNTH): $(TOP_SLICE_LIB) $(TOP_SLICE_LEF) $(call content,$(TOP_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/top.mk)
	mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	SYNTH_TOP=pme_top SYNTH_BLACKBOXES=pme_slice SYNTH_FILES='$(TOP_FILES)' SYNTH_LIBS='$(TOP_LIBS)' \
	SYNTH_LEFS='$(TOP_LEFS)' SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_DIR)/synth \
	SYNTH_STAGES=$(TOP_DIR)/synth/stages SIGNOFF_MODE=func taskset -c $(TOP_CPUS) env $(synth_run) 2>&1 \
	| tee $(TOP_DIR)/logs/synth.log; \
	test $${PIPESTATUS[0]} -eq 0

# FLOORPLAN, PINS AND GRID
floorplan-top: $(TOP_DIR)/3_pdn.odb
$(TOP_DIR)/1_floorplan.odb: $(TOP_SYNTH) $(TOP_SLICE_LEF) $(call content,flow/top/floorplan.tcl $(top_stage))
	$(top_layout) flow/top/floorplan.tcl 2>&1 | tee $(TOP_DIR)/logs/1_floorplan.log; test $${PIPESTATUS[0]} -eq 0
$(TOP_DIR)/2_pins.odb: $(TOP_DIR)/1_floorplan.odb $(call content,flow/top/pins.tcl $(top_stage))
	$(top_layout) flow/top/pins.tcl 2>&1 | tee $(TOP_DIR)/logs/2_pins.log; test $${PIPESTATUS[0]} -eq 0
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_pins.odb $(call content,flow/top/pdn.tcl $(top_stage))
	$(top_layout) flow/top/pdn.tcl 2>&1 | tee $(TOP_DIR)/logs/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

# SCAN FLOPS AND PLACEMENT
# The flops become scan flops ahead of placement, and the chains are stitched by place after a first
# global placement, before repair buffers scan_en.
place-top: $(TOP_DIR)/placed.def
$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/3_pdn.odb $(call content,flow/top/scan.tcl $(top_stage))
	$(call top_run,3_scan,scan)
$(TOP_DIR)/4_global.odb: $(TOP_DIR)/3_scan.odb $(call content,flow/top/global.tcl $(top_stage))
	$(call top_run,4_global,global)
$(TOP_DIR)/4_stitch.odb: $(TOP_DIR)/4_global.odb $(call content,flow/top/stitch.tcl $(top_stage))
	$(call top_run,4_stitch,stitch)
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_stitch.odb $(call content,flow/top/place.tcl $(top_stage))
	$(call top_run,4_place,place)
$(TOP_DIR)/5_repair.odb: $(TOP_DIR)/4_place.odb $(call content,flow/top/repair.tcl $(top_stage))
	$(call top_run,5_repair,repair)
$(TOP_DIR)/6_detail.odb $(TOP_DIR)/placed.def &: $(TOP_DIR)/5_repair.odb $(call content,flow/top/detail.tcl $(top_stage))
	$(call top_run,6_detail,detail)

# CLOCK TREE AND ROUTING
# From the clock tree on, the slow and the fast corner are timed together, each with its slice view.
TOP_CORNERS = CORNERS='slow fast' SLOW_LIB_FILES='$(TOP_LIBS)' \
	FAST_LIB_FILES='$(call asap7_libs,FF,$(TOP_VTS)) $(TOP_SLICE_FAST_LIB)'
top_corner_run = $(call top_run,$(1),$(2),$(TOP_CORNERS) SLICE_SPREAD=$(TOP_SLICE_SPREAD) \
	CLOCK_LINE_REACH=$(TOP_CLOCK_LINE_REACH))

# The slice's registers spread over 26 ps of its insertion (run slice_cts), below the latest that its
# view gives; the top's registers are balanced to the middle of that spread.
TOP_SLICE_SPREAD ?= 26

# The register branch's line runs this far along the strip and back (um). At 140 um the routed top's
# registers met the slices' within 6 ps at SS and FF (run top_clock_line).
TOP_CLOCK_LINE_REACH ?= 140
$(TOP_DIR)/7_cts.odb $(TOP_DIR)/8_repaired.odb $(TOP_DIR)/9_grouted.odb $(TOP_DIR)/10_routed.odb $(TOP_DIR)/final.odb: \
	$(TOP_SLICE_FAST_LIB)

.PHONY: cts-top route-top clock-top gds-top image-top signoff-top
cts-top: $(TOP_DIR)/8_repaired.odb
$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/6_detail.odb $(call content,flow/top/cts.tcl $(CLOCK_TREE_HOOK) $(top_stage))
	$(call top_corner_run,7_cts,cts)
$(TOP_DIR)/8_repaired.odb: $(TOP_DIR)/7_cts.odb $(call content,flow/top/repaired.tcl $(top_stage))
	$(call top_corner_run,8_repaired,repaired)
$(TOP_DIR)/9_grouted.odb: $(TOP_DIR)/8_repaired.odb $(call content,flow/top/grouted.tcl $(top_stage))
	$(call top_corner_run,9_grouted,grouted)
$(TOP_DIR)/10_routed.odb: $(TOP_DIR)/9_grouted.odb $(call content,flow/top/routed.tcl $(ROUTED_HOOK) $(top_stage))
	$(call top_corner_run,10_routed,routed)

# The last stage is the ECO on the routed top. Flat timing of both routed levels at FF then reads the
# hold at the core clock's outputs, and the port hold ECO holds each output by what flat timing reads
# it short of the top's own figure: the top's port budget counts from its own registers' mean
# arrival, and over both levels the slices' registers set it.
TOP_FLAT_PORTS = $(TOP_DIR)/reports/flat_ports_fast.txt
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/10_routed.odb $(SLICE_DIR)/final.v \
		$(call content,flow/top/eco.tcl flow/top/flat_ports.tcl flow/top/final_eco.tcl $(ROUTED_HOOK) $(top_stage))
	$(call top_corner_run,11_eco,eco)
	taskset -c $(TOP_CPUS) env LIB_FILES='$(call asap7_libs,FF,$(TOP_VTS))' SLICE_NETLIST=$(SLICE_DIR)/final.v \
		SLICE_SPEF=$(SLICE_DIR)/final_fast.spef TOP_NETLIST=$(TOP_DIR)/final.v TOP_SPEF=$(TOP_DIR)/final.spef \
		TOP_SDC=$(TOP_SDC) FLAT_PORTS_OUT=$(TOP_FLAT_PORTS) $(pnr_run) flow/top/flat_ports.tcl 2>&1 \
		| tee $(TOP_DIR)/logs/11_flat_ports.log; test $${PIPESTATUS[0]} -eq 0
	export FLAT_PORTS=$(TOP_FLAT_PORTS); $(call top_corner_run,12_final_eco,final_eco)
route-top: $(TOP_DIR)/final.def

# Insertion and skew over both levels on the routed top
clock-top: $(TOP_DIR)/final.def $(call content,flow/top/clock.tcl $(ROUTED_HOOK))
	$(call top_corner_run,clock,clock)

# GDS
# The cells' layouts and the slice's GDS, which holds the SRAM's, are merged into the final DEF.
TOP_CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds-top: $(TOP_DIR)/final.gds
$(TOP_DIR)/final.gds: $(call content,$(TOP_DIR)/final.def $(TOP_SLICE_GDS) flow/top/gds.py)
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(TOP_LEFS)' -rd definition=$(TOP_DIR)/final.def \
		-rd cells='$(TOP_SLICE_GDS) $(TOP_CELL_GDS)' -rd design=pme_top -rd empty=fakeram_256x128 -rd out=$@ \
		-r flow/top/gds.py 2>&1 | tee $(TOP_DIR)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

# Picture of the routed top, by the open tool that reads the DEF
image-top: $(TOP_DIR)/final.def $(call content,flow/top/image.tcl)
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(TOP_LEFS)' DEFINITION=$< IMAGE=$(CURDIR)/doc/images/pme_top_layout.png \
		openroad -exit -no_init flow/top/image.tcl

# CHECKS
# The floorplan check reads TOP_CHECK_DB, the placed database unless given another.
TOP_CHECK_DB ?= $(TOP_DIR)/6_detail.odb
check-top: export TOP_CHECK_DB := $(TOP_CHECK_DB)
check-top: $(TOP_CHECK_DB) $(call content,flow/top/check_floorplan.tcl)
	$(top_layout) flow/top/check_floorplan.tcl 2>&1 | tee $(TOP_DIR)/logs/check.log; test $${PIPESTATUS[0]} -eq 0

early-top: $(TOP_DIR)/placed.def
	signoff run $(TOP_SIGNOFF) --early $< --out build/signoff/$(TOP_LEVEL).early

# The whole sign-off of the routed top; the slice's own whole run must come first.
signoff-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds views-slice
	signoff run $(TOP_SIGNOFF) $(SIGNOFF_BARS) --out build/signoff/pme_top
