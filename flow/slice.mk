# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB     = $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF     = $(PLATFORM_DIR)/lef

# Cell libraries of one corner (SS, TT or FF) and threshold flavours, then the SRAM's typical-only view
asap7_libs = $(foreach vt,$(2),$(addprefix $(ASAP7_LIB)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) $(ASAP7_LIB)/fakeram_256x128.lib
asap7_lefs = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,$(1),$(ASAP7_LEF)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
	$(ASAP7_LEF)/fakeram_256x128.lef

# SLICE
SLICE_VTS   ?= LVT RVT SLVT
SLICE_DIR   ?= build/pme_slice
SLICE_SDC    = constraints/pme_slice.sdc
SLICE_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
SLICE_SYNTH  = $(SLICE_DIR)/synth/pme_slice.v
SLICE_LIBS   = $(call asap7_libs,SS,$(SLICE_VTS))
SLICE_LEFS   = $(call asap7_lefs,$(SLICE_VTS))
SLICE_STAGE  = flow/slice/load.tcl $(SLICE_SDC) flow/slice.mk
SLICE_SIGNOFF = signoff/pme_slice.toml
SLICE_DENSITY ?= 0.70
SLICE_HALO    ?= 0.27

# Macros by their place in the hierarchy: grid A and grid B banks with their number, and the influence banks
SLICE_GRID_A    ?= g_channel\[([0-7])\]\.u_sram0\.
SLICE_GRID_B    ?= g_channel\[([0-7])\]\.u_sram1\.
SLICE_INFLUENCE ?= g_channel\[[89]\]\.u_sram

slice_env = SLICE_GRID_A='$(SLICE_GRID_A)' SLICE_GRID_B='$(SLICE_GRID_B)' SLICE_INFLUENCE='$(SLICE_INFLUENCE)' \
	PLATFORM_DIR=$(PLATFORM_DIR) SLICE_DIR=$(SLICE_DIR) SLICE_SDC=$(SLICE_SDC) SLICE_SYNTH=$(SLICE_SYNTH) \
	LEF_FILES='$(SLICE_LEFS)' LIB_FILES='$(SLICE_LIBS)' SIGNOFF_MODE=func SDC_SCAN_FREE=$(SLICE_SCAN_FREE) \
	PLACE_DENSITY=$(SLICE_DENSITY) MACRO_HALO=$(SLICE_HALO)

# Scan controls are held at their functional value until the chains are stitched, and free from then on.
SLICE_SCAN_FREE ?= 1

# Layout steps run on eight cores of their own, so that runs repeat exactly.
SLICE_CPUS ?= 0-7
slice_run = $(slice_env) taskset -c $(SLICE_CPUS) env $(pnr_run)
slice_stage = mkdir -p $(SLICE_DIR)/logs && $(slice_run) flow/slice/$(1).tcl 2>&1 | tee $(SLICE_DIR)/logs/$(1).log; \
	test $${PIPESTATUS[0]} -eq 0

.PHONY: synth-slice count-slice outline-slice floorplan-slice place-slice early-slice check-slice groute-slice views-slice equiv-slice \
	cts-slice route-slice gds-slice image-slice signoff-slice

# SYNTHESIS
synth-slice: $(SLICE_SYNTH)
$(SLICE_SYNTH): $(call content,$(SLICE_FILES) $(SLICE_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/slice.mk)
	mkdir -p $(SLICE_DIR)/synth $(SLICE_DIR)/logs
	SYNTH_TOP=pme_slice SYNTH_FILES='$(SLICE_FILES)' SYNTH_LIBS='$(SLICE_LIBS)' SYNTH_LEFS='$(SLICE_LEFS)' \
	SYNTH_SDC=$(SLICE_SDC) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SLICE_DIR)/synth SYNTH_STAGES=$(SLICE_DIR)/synth/stages \
	SIGNOFF_MODE=func taskset -c $(SLICE_CPUS) env $(synth_run) 2>&1 | tee $(SLICE_DIR)/logs/synth.log; \
	test $${PIPESTATUS[0]} -eq 0

# Cells by module, from a synthesis that keeps the slice's units apart
SLICE_UNITS = pme_bank_sched pme_bank_xbar pme_lane pme_cmul pme_quarter_wave pme_phase_gen pme_spectral
count-slice: $(call content,$(SLICE_FILES) $(SLICE_SDC))
	mkdir -p $(SLICE_DIR)/count $(SLICE_DIR)/logs
	SYNTH_TOP=pme_slice SYNTH_FILES='$(SLICE_FILES)' SYNTH_LIBS='$(SLICE_LIBS)' SYNTH_LEFS='$(SLICE_LEFS)' \
	SYNTH_SDC=$(SLICE_SDC) SYNTH_NETLIST=$(SLICE_DIR)/count/pme_slice.v SYNTH_REPORTS=$(SLICE_DIR)/count \
	SYNTH_KEEP_MODULES='$(SLICE_UNITS)' SIGNOFF_MODE=func taskset -c $(SLICE_CPUS) env $(synth_run) \
	> $(SLICE_DIR)/logs/count.log 2>&1
	awk '/^===/ { unit = $$2 } / cells$$/ && unit { print unit, $$1, $$2; unit = "" }' $(SLICE_DIR)/count/cells.txt

# The outline is derived from synthesis and committed, so later netlists are placed in the same die.
outline-slice: $(SLICE_SYNTH)
	$(call slice_stage,derive_outline)

# FLOORPLAN, GRID AND SCAN FLOPS
floorplan-slice: $(SLICE_DIR)/scan.odb
$(SLICE_DIR)/floorplan.odb: $(SLICE_SYNTH) $(call content,flow/slice/floorplan.tcl flow/slice/outline.tcl $(SLICE_STAGE))
	$(call slice_stage,floorplan)
$(SLICE_DIR)/grid.odb: $(SLICE_DIR)/floorplan.odb $(call content,flow/slice/grid.tcl $(SLICE_STAGE))
	$(call slice_stage,grid)
$(SLICE_DIR)/scan.odb: $(SLICE_DIR)/grid.odb $(call content,flow/slice/scan.tcl $(SLICE_STAGE))
	$(call slice_stage,scan)

# PLACEMENT
# The chains are stitched by place after a first global placement, before repair buffers scan_en.
place-slice: $(SLICE_DIR)/placed.def
$(SLICE_DIR)/global.odb: SLICE_SCAN_FREE = 0
$(SLICE_DIR)/global.odb: $(SLICE_DIR)/scan.odb $(call content,flow/slice/global.tcl $(SLICE_STAGE))
	$(call slice_stage,global)
$(SLICE_DIR)/stitch.odb: $(SLICE_DIR)/global.odb $(call content,flow/slice/stitch.tcl $(SLICE_STAGE))
	$(call slice_stage,stitch)
$(SLICE_DIR)/placed.odb: $(SLICE_DIR)/stitch.odb $(call content,flow/slice/placed.tcl $(SLICE_STAGE))
	$(call slice_stage,placed)
$(SLICE_DIR)/placed.def: $(SLICE_DIR)/placed.odb $(call content,flow/slice/write_def.tcl)
	$(call slice_stage,write_def)

# CLOCK TREE AND ROUTING
# From the clock tree on, the slow and the fast corner are timed together.
SLICE_CORNERS = CORNERS='slow fast' SLOW_LIB_FILES='$(call asap7_libs,SS,$(SLICE_VTS))' \
	FAST_LIB_FILES='$(call asap7_libs,FF,$(SLICE_VTS))'
slice_corner_stage = mkdir -p $(SLICE_DIR)/logs && $(SLICE_CORNERS) $(slice_run) flow/slice/$(1).tcl 2>&1 \
	| tee $(SLICE_DIR)/logs/$(1).log; test $${PIPESTATUS[0]} -eq 0

cts-slice: $(SLICE_DIR)/cts.odb
$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/placed.odb $(call content,flow/slice/cts.tcl $(CLOCK_TREE_HOOK) $(SLICE_STAGE))
	$(call slice_corner_stage,cts)
$(SLICE_DIR)/repaired.odb: $(SLICE_DIR)/cts.odb $(call content,flow/slice/repaired.tcl $(SLICE_STAGE))
	$(call slice_corner_stage,repaired)
$(SLICE_DIR)/grouted.odb: $(SLICE_DIR)/repaired.odb $(call content,flow/slice/grouted.tcl flow/slice/crossing.tcl $(SLICE_STAGE))
	$(call slice_corner_stage,grouted)
$(SLICE_DIR)/routed.odb: $(SLICE_DIR)/grouted.odb $(call content,flow/slice/routed.tcl $(ROUTED_HOOK) $(SLICE_STAGE))
	$(call slice_corner_stage,routed)
$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v &: $(SLICE_DIR)/routed.odb $(call content,flow/slice/eco.tcl $(ROUTED_HOOK) $(SLICE_STAGE))
	$(call slice_corner_stage,eco)
route-slice: $(SLICE_DIR)/final.def

# GDS
# The cells' layouts are merged into the final DEF; the SRAM has no layout and stays a black box.
SLICE_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds-slice: $(SLICE_DIR)/final.gds
# It is merged again only when the DEF's content changes, and the same DEF gives the same bytes.
$(SLICE_DIR)/final.gds: $(call content,$(SLICE_DIR)/final.def flow/slice/gds.py)
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs='$(SLICE_LEFS)' -rd definition=$(SLICE_DIR)/final.def \
		-rd cells='$(SLICE_GDS)' -rd design=pme_slice -rd empty='fakeram_256x128' -rd out=$@ \
		-r flow/slice/gds.py 2>&1 | tee $(SLICE_DIR)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

# Picture of the routed slice, by the open tool that reads the DEF
image-slice: $(SLICE_DIR)/final.def $(call content,flow/slice/image.tcl)
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(SLICE_LEFS)' SLICE_DIR=$(SLICE_DIR) IMAGE=$(CURDIR)/doc/images/pme_slice_layout.png \
		openroad -exit -no_init flow/slice/image.tcl

# VIEWS FOR THE TOP
# Each corner's timing view and SPEF come from a session of its own on the routed slice; the abstract,
# netlist and constraints come with the slow one.
view_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
views-slice: $(foreach corner,slow typical fast,$(SLICE_DIR)/views/pme_slice_$(corner).lib) $(SLICE_DIR)/views/pme_slice.lef
$(SLICE_DIR)/views/pme_slice_abstract.lef $(SLICE_DIR)/views/pme_slice.v $(SLICE_DIR)/views/pme_slice.sdc: \
	$(SLICE_DIR)/views/pme_slice_slow.lib

# The hand-off LEF gives each M6 supply strap as segments of one top M7 strap pitch (4.32 um), so that
# a drop analysis at the top draws the slice's current along the straps rather than at their middles.
SLICE_PIN_SEGMENT ?= 4.32
$(SLICE_DIR)/views/pme_slice.lef: $(SLICE_DIR)/views/pme_slice_abstract.lef $(call content,flow/slice/split_pins.py)
	python3 flow/slice/split_pins.py $< $@ $(SLICE_PIN_SEGMENT)
$(SLICE_DIR)/views/pme_slice_%.lib: $(SLICE_DIR)/final.odb $(call content,flow/slice/views.tcl $(SLICE_STAGE))
	$(slice_env) VIEW_CORNER=$* SDC_NO_DRIVERS=1 LIB_FILES='$(call asap7_libs,$(call view_corner,$*),$(SLICE_VTS))' \
		taskset -c $(SLICE_CPUS) env $(pnr_run) flow/slice/views.tcl 2>&1 | tee $(SLICE_DIR)/logs/views_$*.log; \
		test $${PIPESTATUS[0]} -eq 0

# CHECKS
# Utilization bounds: the outline's 59% at the floorplan, and room for the clock tree after placement
SLICE_UTIL_FLOORPLAN ?= 0.60
SLICE_UTIL_PLACED    ?= 0.70
check-slice: $(SLICE_DIR)/scan.odb $(SLICE_DIR)/placed.odb $(call content,flow/check_floorplan.tcl)
	CHECK_STAGE=scan CHECK_UTILIZATION=$(SLICE_UTIL_FLOORPLAN) $(slice_run) flow/check_floorplan.tcl \
		2>&1 | tee $(SLICE_DIR)/logs/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0
	CHECK_STAGE=placed CHECK_UTILIZATION=$(SLICE_UTIL_PLACED) $(slice_run) flow/check_floorplan.tcl \
		2>&1 | tee $(SLICE_DIR)/logs/check_placed.log; test $${PIPESTATUS[0]} -eq 0

# Equivalence of the synthesized netlist with the RTL
equiv-slice: $(SLICE_SYNTH)
	$(call equiv_run,pme_slice,$(SLICE_SYNTH),$(SLICE_DIR)/synth/stages,$(SLICE_FILES),$(SLICE_LIBS),$(shell realpath -m $(SLICE_DIR))/equiv)

early-slice: $(SLICE_DIR)/placed.def
	signoff run $(SLICE_SIGNOFF) --early $< --out build/signoff/$(SLICE_LEVEL).early

# The whole sign-off of the routed slice
signoff-slice: $(SLICE_DIR)/final.def $(SLICE_DIR)/final.gds
	signoff run $(SLICE_SIGNOFF) $(SIGNOFF_BARS) --out build/signoff/pme_slice

# Congestion at the near row's inner edge, from a global route of the placed slice
groute-slice: $(SLICE_DIR)/placed.odb $(call content,flow/slice/groute.tcl flow/slice/crossing.tcl)
	$(call slice_stage,groute)
