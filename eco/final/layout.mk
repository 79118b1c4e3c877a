# FINAL REVISION LAYOUT
# The final revision is laid out as an ECO of the base: each level starts from the floorplan in the
# base's routed DEF (die, rows, tracks, pins, SRAM or slice places, taps), and from there runs the
# base's own stages, scripts and options in a folder of its own. Only the first and the last stage
# differ, by what is written here; the base's rules and scripts are untouched, so the base rebuilds
# as it was. make warns that those recipes are overridden in the final revision's folders.
FINAL_SLICE_DIR = $(FINAL_DIR)/pme_slice
FINAL_TOP_DIR   = $(FINAL_DIR)/pme_top
BASE_SLICE_DIR  = build/pme_slice
BASE_TOP_DIR    = build/pme_top

# The final slice has 8% more cells in the same core: its placement density and the floorplan
# check's bounds rise with it (starting utilization measured at the scan stage).
FINAL_SLICE_DENSITY   ?= 0.76
FINAL_UTIL_FLOORPLAN  ?= 0.66
FINAL_UTIL_PLACED     ?= 0.76

# The final top's register branch line (um), against the base's TOP_CLOCK_LINE_REACH. Read again
# from routed runs on the final top's placement after the top's RTL mends (run record Final top
# clock line, After the RTL mends).
FINAL_CLOCK_LINE_REACH ?= 160
final_make = $(MAKE) SLICE_DIR=$(FINAL_SLICE_DIR) TOP_DIR=$(FINAL_TOP_DIR) SLICE_FILES='$(FINAL_RTL)' \
	SLICE_DENSITY=$(FINAL_SLICE_DENSITY) SLICE_UTIL_FLOORPLAN=$(FINAL_UTIL_FLOORPLAN) \
	SLICE_UTIL_PLACED=$(FINAL_UTIL_PLACED) SLICE_SIGNOFF=signoff/pme_slice_final.toml \
	TOP_SIGNOFF=signoff/pme_top_final.toml SLICE_LEVEL=pme_slice_final TOP_LEVEL=pme_top_final \
	EQUIV_ROUTED_DIR=$(FINAL_DIR)/equiv_routed

# The base's floorplan of each level, from its routed DEF
# They are taken out again only when the base's DEF changes in content.
$(FINAL_SLICE_DIR)/base/floorplan.def $(FINAL_SLICE_DIR)/base/taps.tcl &: \
		$(call content,$(BASE_SLICE_DIR)/final.def flow/base_floorplan.py)
	mkdir -p $(@D)
	python3 flow/base_floorplan.py $(BASE_SLICE_DIR)/final.def fakeram_256x128 $(FINAL_SLICE_DIR)/base/floorplan.def $(FINAL_SLICE_DIR)/base/taps.tcl
$(FINAL_TOP_DIR)/base/floorplan.def $(FINAL_TOP_DIR)/base/taps.tcl &: \
		$(call content,$(BASE_TOP_DIR)/final.def flow/base_floorplan.py)
	mkdir -p $(@D)
	python3 flow/base_floorplan.py $(BASE_TOP_DIR)/final.def pme_slice $(FINAL_TOP_DIR)/base/floorplan.def $(FINAL_TOP_DIR)/base/taps.tcl

# The first stage of each level in the final revision's folders
ifeq ($(SLICE_DIR),$(FINAL_SLICE_DIR))
$(SLICE_DIR)/floorplan.odb: $(SLICE_SYNTH) $(FINAL_SLICE_DIR)/base/floorplan.def \
		$(call content,flow/slice/final_start.tcl flow/slice/outline.tcl $(SLICE_STAGE))
	mkdir -p $(SLICE_DIR)/logs
	BASE_FLOORPLAN_DEF=$(FINAL_SLICE_DIR)/base/floorplan.def BASE_FLOORPLAN_TAPS=$(FINAL_SLICE_DIR)/base/taps.tcl \
		$(slice_run) flow/slice/final_start.tcl 2>&1 | tee $(SLICE_DIR)/logs/final_start.log; test $${PIPESTATUS[0]} -eq 0

# The last stage is the base's ECO followed by a clock-gate ECO of the final revision's own.
$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v &: $(SLICE_DIR)/routed.odb \
		$(call content,flow/slice/eco.tcl flow/slice/final_eco.tcl $(ROUTED_HOOK) $(SLICE_STAGE))
	$(call slice_corner_stage,eco)
	$(call slice_corner_stage,final_eco)
endif
ifeq ($(TOP_DIR),$(FINAL_TOP_DIR))
$(TOP_DIR)/1_floorplan.odb: $(TOP_SYNTH) $(TOP_SLICE_LEF) $(FINAL_TOP_DIR)/base/floorplan.def \
		$(call content,flow/top/final_start.tcl $(top_stage))
	mkdir -p $(TOP_DIR)/logs
	export BASE_FLOORPLAN_DEF=$(FINAL_TOP_DIR)/base/floorplan.def BASE_FLOORPLAN_TAPS=$(FINAL_TOP_DIR)/base/taps.tcl; \
		$(top_layout) flow/top/final_start.tcl 2>&1 | tee $(TOP_DIR)/logs/final_start.log; test $${PIPESTATUS[0]} -eq 0
$(TOP_DIR)/2_pins.odb: $(TOP_DIR)/1_floorplan.odb
	cp $< $@

# The final slices' registers sit about 20 ps later than the base's behind the slice pins, at SS and
# FF alike, so the top's register branch takes a longer wire line (um) than the base's 140 um. Set
# from routed runs (run record Final top clock line). The tree is built again when it changes.
TOP_CLOCK_LINE_REACH = $(FINAL_CLOCK_LINE_REACH)
$(TOP_DIR)/7_cts.odb: $(call content,eco/final/layout.mk)
endif

# STEPS
# Each level of the final revision through detailed routing, with the base's checks and gates; the
# base's routed levels come first, since the final one starts from them.
.PHONY: route-slice-final route-top-final flow-final gds-final signoff-slice-final signoff-top-final early-slice-final early-top-final
route-slice-final: rtl-final
	$(final_make) route-slice views-slice
route-top-final: route-slice-final
	$(final_make) route-top
early-slice-final: rtl-final
	$(final_make) early-slice
early-top-final: rtl-final
	$(final_make) early-top
gds-final: route-top-final
	$(final_make) gds-slice gds-top
flow-final: rtl-final
	$(final_make) route-slice views-slice check-slice early-slice gate-slice equiv-slice equiv-slice-routed
	$(final_make) route-top check-top early-top gate-top equiv-top-routed

# The whole sign-off of each level of the final revision, in folders of their own
signoff-slice-final: rtl-final tb-final
	$(final_make) $(FINAL_SLICE_DIR)/final.def $(FINAL_SLICE_DIR)/final.gds
	signoff run signoff/pme_slice_final.toml $(SIGNOFF_BARS) --out build/signoff/pme_slice_final
signoff-top-final: rtl-final tb-final
	$(final_make) $(FINAL_TOP_DIR)/final.def $(FINAL_TOP_DIR)/final.gds views-slice
	signoff run signoff/pme_top_final.toml $(SIGNOFF_BARS) --out build/signoff/pme_top_final

# Pictures of the routed final revision, as for the base
.PHONY: image-final
image-final:
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(SLICE_LEFS)' SLICE_DIR=$(FINAL_SLICE_DIR) \
		IMAGE=$(CURDIR)/doc/images/pme_slice_final_layout.png openroad -exit -no_init flow/slice/image.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(call asap7_lefs,$(TOP_VTS)) $(FINAL_SLICE_DIR)/views/pme_slice.lef' \
		DEFINITION=$(FINAL_TOP_DIR)/final.def IMAGE=$(CURDIR)/doc/images/pme_top_final_layout.png \
		openroad -exit -no_init flow/top/image.tcl
