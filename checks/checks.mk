include tools/checks.mk

CHECK_DIR     ?= build/checks
CHECK_CPUS    ?= 8-11
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1200

# LAYOUTS
# Each level's final database, and the top's final DEF. While a level stops earlier, name its last
# database instead (CHECK_TOP_DB=build/pme_top/6_detail.odb CHECK_TOP_DEF=build/pme_top/placed.def);
# every verdict then names the parasitics that it rests on.
CHECK_SLICE_DB        ?= $(SLICE_DIR)/final.odb
CHECK_TOP_DB          ?= $(TOP_DIR)/final.odb
CHECK_TOP_DEF         ?= $(TOP_DIR)/final.def
CHECK_SLICE_FLOORPLAN ?= $(SLICE_DIR)/scan.odb

CHECK_SLICE   = $(CHECK_DIR)/pme_slice.$(basename $(notdir $(CHECK_SLICE_DB)))/pme_slice
CHECK_TOP     = $(CHECK_DIR)/pme_top.$(basename $(notdir $(CHECK_TOP_DB)))/pme_top
CHECK_FLAT    = $(CHECK_DIR)/flat.$(basename $(notdir $(CHECK_SLICE_DB)))-$(basename $(notdir $(CHECK_TOP_DB)))
CHECK_ALONE   = $(CHECK_DIR)/alone.$(basename $(notdir $(CHECK_SLICE_DB)))
CHECK_CELLS   = $(CHECK_DIR)/cells.v

# BENCH
# The file list of the RTL with the bench, the bench and the SRAM model for the netlists' runs, and the
# watchers of the four-state run with the verdict line that each prints.
CHECK_BENCH   ?= tests/xcheck/pme_xcheck.f
CHECK_TB      ?= tb/pme_tb.sv
CHECK_SRAM    ?= tb/models/fakeram_256x128.v
CHECK_WATCHES ?= checks/xcheck/pme_xcheck_watch.sv
CHECK_WATCH_VERDICTS ?= xcheck

# LIMITS
CHECK_INSERTION_PS ?= 650
CHECK_SKEW_PS      ?= 120
CHECK_UTIL_START   ?= 59
CHECK_UTIL_WITHIN  ?= 1
CHECK_CHANNEL_UM   ?= 12
CHECK_SLVT_PCT     ?= 32
CHECK_IDLE_PCT     ?= 15

check_libs    = $(call asap7_libs,$(call view_corner,$(1)),$(SLICE_VTS))
check_run     = timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS)
check_pnr     = $(check_run) env $(check_pnr_run)
check_verdict = tclsh checks/verdict.tcl
check_flops   = tclsh checks/netlist_cells.tcl $(1) $(2) | awk '$$2 ~ /^(SDF|DFF)/ { count += $$1 } END { print count + 0 }'
check_parasitics = slice $$(cat $(CHECK_SLICE).parasitics), top $$(cat $(CHECK_TOP).parasitics)

.PHONY: own-checks scan-shift scan-shift-slice scan-shift-top xcheck flat-timing clock-tree utilization slvt-share idle-power \
	flat-timing-slice clock-tree-slice

# Every check runs, and a miss of any fails the target at the end.
OWN_CHECKS = scan-shift xcheck flat-timing clock-tree utilization slvt-share idle-power
own-checks:
	status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# NETLISTS AND PARASITICS
# The kit ships RVT cell models only; the other flavours are written from them at run time.
$(CHECK_CELLS): checks/cell_models.tcl
	mkdir -p $(@D)
	tclsh checks/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

check_export = mkdir -p $(dir $(2)) && CHECK_DB=$(1) CHECK_OUTPUT=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	LIB_FILES='$(call check_libs,typical)' $(check_pnr) checks/export.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
$(CHECK_SLICE).v $(CHECK_SLICE).spef $(CHECK_SLICE).parasitics &: $(CHECK_SLICE_DB) checks/export.tcl
	$(call check_export,$<,$(CHECK_SLICE))
$(CHECK_TOP).v $(CHECK_TOP).spef $(CHECK_TOP).parasitics &: $(CHECK_TOP_DB) checks/export.tcl
	$(call check_export,$<,$(CHECK_TOP))

# SCAN SHIFT
# A random pattern through every chain at the shift clock, on the slice's netlist and on the top's with
# the slice's inside; the chains together must hold every flop of the netlist.
SCAN_BENCH = checks/scan/pme_scan_check.sv
scan-shift:
	status=0; $(MAKE) --no-print-directory scan-shift-slice || status=1; $(MAKE) --no-print-directory scan-shift-top || status=1; exit $$status
scan-shift-slice: $(CHECK_SLICE).v $(CHECK_CELLS) $(CHECK_SRAM) $(SCAN_BENCH) checks/scan/pme_scan_slice_tb.sv
	flops=$$($(call check_flops,pme_slice,$(CHECK_SLICE).v)); \
	$(check_run) $(call check_sim_gates,,$(CHECK_CELLS) $(CHECK_SRAM) $(CHECK_SLICE).v $(SCAN_BENCH) checks/scan/pme_scan_slice_tb.sv,pme_scan_slice_tb,+level=slice +flops=$$flops) \
		> $(CHECK_SLICE).scan.log 2>&1; \
	$(check_verdict) sim "scan-shift slice" $$? $(CHECK_SLICE).scan.log
scan-shift-top: $(CHECK_TOP).v $(CHECK_SLICE).v $(CHECK_CELLS) $(CHECK_SRAM) $(SCAN_BENCH) checks/scan/pme_scan_top_tb.sv
	flops=$$($(call check_flops,pme_top,$(CHECK_TOP).v $(CHECK_SLICE).v)); \
	$(check_run) $(call check_sim_gates,,$(CHECK_CELLS) $(CHECK_SRAM) $(CHECK_SLICE).v $(CHECK_TOP).v $(SCAN_BENCH) checks/scan/pme_scan_top_tb.sv,pme_scan_top_tb,+level=top +flops=$$flops) \
		> $(CHECK_TOP).scan.log 2>&1; \
	$(check_verdict) sim "scan-shift top" $$? $(CHECK_TOP).scan.log

# FOUR-STATE RESET RUN
# The bench's xcheck run on the RTL, with watchers bound into the top for the slices' outputs and, in
# the final revision, the scale flags and exponents.
xcheck: $(CHECK_BENCH) $(CHECK_WATCHES) $(SLICE_FILES) $(CHECK_TB)
	mkdir -p $(CHECK_DIR)
	$(check_run) $(call check_sim,$(CHECK_BENCH),$(CHECK_WATCHES),pme_tb,+test=xcheck) \
		> $(CHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; verdict=0; \
	for name in $(CHECK_WATCH_VERDICTS); do $(check_verdict) sim $$name $$status $(CHECK_DIR)/xcheck.log || verdict=1; done; \
	exit $$verdict

# FLAT TIMING AND CLOCK TREE
# One session a mode and corner on both levels linked flat, each slice with its own parasitics.
CHECK_MODES   = func shift
CHECK_CORNERS = slow typical fast
check_sessions = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(1)/$(mode)_$(corner).tsv))
check_timing = mkdir -p $(@D) && SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	CHECK_RESULT=$@ LIB_FILES='$(call check_libs,$(word 2,$(subst _, ,$*)))' CHECK_SDC=$(1) \
	CHECK_SLICE_NETLIST=$(CHECK_SLICE).v CHECK_SLICE_SPEF=$(CHECK_SLICE).spef CHECK_TOP_NETLIST=$(2) CHECK_TOP_SPEF=$(3) \
	CHECK_PARASITICS="$(4)" $(check_pnr) checks/timing/flat.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

$(CHECK_FLAT)/%.tsv: $(CHECK_SLICE).v $(CHECK_SLICE).spef $(CHECK_TOP).v $(CHECK_TOP).spef checks/timing/flat.tcl $(TOP_SDC)
	$(call check_timing,$(TOP_SDC),$(CHECK_TOP).v,$(CHECK_TOP).spef,$(check_parasitics))

flat-timing: $(call check_sessions,$(CHECK_FLAT)) checks/verdict.tcl
	$(check_verdict) timing $(call check_sessions,$(CHECK_FLAT))

clock-tree: $(call check_sessions,$(CHECK_FLAT)) checks/verdict.tcl
	$(check_verdict) clock $(CHECK_INSERTION_PS) $(CHECK_SKEW_PS) $(call check_sessions,$(CHECK_FLAT))

# The slice alone, with its own constraints, while the top has no clock tree or routing yet
$(CHECK_ALONE)/%.tsv: $(CHECK_SLICE).v $(CHECK_SLICE).spef checks/timing/flat.tcl $(SLICE_SDC)
	$(call check_timing,$(SLICE_SDC),,,slice $$(cat $(CHECK_SLICE).parasitics))

flat-timing-slice: $(call check_sessions,$(CHECK_ALONE)) checks/verdict.tcl
	$(check_verdict) timing $(call check_sessions,$(CHECK_ALONE))

clock-tree-slice: $(call check_sessions,$(CHECK_ALONE)) checks/verdict.tcl
	$(check_verdict) clock $(CHECK_INSERTION_PS) $(CHECK_SKEW_PS) $(call check_sessions,$(CHECK_ALONE))

# UTILIZATION AND CHANNELS
utilization: $(CHECK_SLICE_FLOORPLAN) $(CHECK_SLICE_DB) $(CHECK_TOP_DEF) $(TOP_SLICE_LEF) checks/utilization.tcl checks/verdict.tcl
	mkdir -p $(CHECK_DIR)/utilization
	for stage in floorplan final; do \
		db=$(CHECK_SLICE_FLOORPLAN); test $$stage = final && db=$(CHECK_SLICE_DB); \
		CHECK_DB=$$db CHECK_RESULT=$(CHECK_DIR)/utilization/$$stage.tsv $(check_pnr) checks/utilization.tcl \
			> $(CHECK_DIR)/utilization/$$stage.log 2>&1 || { tail -20 $(CHECK_DIR)/utilization/$$stage.log; exit 1; }; \
	done
	CHECK_DEF=$(CHECK_TOP_DEF) LEF_FILES='$(TOP_LEFS)' CHECK_RESULT=$(CHECK_DIR)/utilization/channels.tsv \
		$(check_pnr) checks/utilization.tcl > $(CHECK_DIR)/utilization/channels.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/utilization/channels.log; exit 1; }
	$(check_verdict) utilization $(CHECK_UTIL_START) $(CHECK_UTIL_WITHIN) $(CHECK_CHANNEL_UM) \
		$(addprefix $(CHECK_DIR)/utilization/,floorplan.tsv final.tsv channels.tsv)

# SLVT SHARE
slvt-share: $(CHECK_SLICE).v $(CHECK_TOP).v checks/netlist_cells.tcl checks/verdict.tcl
	tclsh checks/netlist_cells.tcl pme_slice $(CHECK_SLICE).v > $(CHECK_SLICE).cells
	tclsh checks/netlist_cells.tcl pme_top $(CHECK_TOP).v > $(CHECK_TOP).cells
	tclsh checks/netlist_cells.tcl pme_top $(CHECK_TOP).v $(CHECK_SLICE).v > $(CHECK_FLAT).cells
	$(check_verdict) slvt $(CHECK_SLVT_PCT) slice $(CHECK_SLICE).cells top $(CHECK_TOP).cells flat $(CHECK_FLAT).cells

# IDLE POWER
# The bench's workload and idle runs on the RTL give each window. The netlists then run the same test,
# must reach the same window, and record the activity inside it, which the timer reads on the layout
# with its parasitics. The run is cut a nanosecond past the window, where the bench prints it. Both
# runs must clock every root gate at the signed-off period, since idle power is the running tree's.
CHECK_POWER = $(CHECK_FLAT)/power
$(CHECK_POWER)/%.tsv: $(CHECK_SLICE).v $(CHECK_SLICE).spef $(CHECK_TOP).v $(CHECK_TOP).spef $(CHECK_CELLS) $(CHECK_SRAM) \
		$(CHECK_BENCH) $(CHECK_TB) checks/power/window.tcl checks/power/saif_pins.tcl checks/power/power.tcl
	mkdir -p $(@D)
	$(check_run) $(call check_sim,$(CHECK_BENCH),,pme_tb,+test=$* $(CHECK_PLUSARGS)) > $(CHECK_POWER)/$*.rtl.log 2>&1 \
		|| { tail -5 $(CHECK_POWER)/$*.rtl.log; exit 1; }
	window=$$(tclsh checks/power/window.tcl $* $(CHECK_POWER)/$*.rtl.log) || exit 1; \
	set -- $$window; \
	$(check_run) $(call check_sim_gates,,$(CHECK_CELLS) $(CHECK_SRAM) $(CHECK_SLICE).v $(CHECK_TOP).v $(CHECK_TB),pme_tb,+test=$* $(CHECK_PLUSARGS) \
		$(call check_activity,pme_tb.dut,$(CHECK_POWER)/$*.saif,$$1,$$(($$2 + 1000)))) > $(CHECK_POWER)/$*.gates.log 2>&1; \
	if grep -q "BENCH FAIL" $(CHECK_POWER)/$*.gates.log; then grep "BENCH FAIL" $(CHECK_POWER)/$*.gates.log; exit 1; fi
	window=$$(tclsh checks/power/window.tcl $* $(CHECK_POWER)/$*.rtl.log $(CHECK_POWER)/$*.gates.log) || exit 1; \
	tclsh checks/power/saif_pins.tcl $(CHECK_POWER)/$*.saif pme_tb/dut $(CHECK_POWER)/$*.pins.saif pme_top clk \
		$(CHECK_TOP).v $(CHECK_SLICE).v > $(CHECK_POWER)/$*.clock || exit 1; \
	CHECK_RESULT=$@ CHECK_CORNER=typical LIB_FILES='$(call check_libs,typical)' CHECK_SDC=$(TOP_SDC) \
	CHECK_SLICE_NETLIST=$(CHECK_SLICE).v CHECK_SLICE_SPEF=$(CHECK_SLICE).spef \
	CHECK_TOP_NETLIST=$(CHECK_TOP).v CHECK_TOP_SPEF=$(CHECK_TOP).spef CHECK_PARASITICS="$(check_parasitics)" \
	CHECK_SCOPE=pme_tb/dut CHECK_SAIF=$(CHECK_POWER)/$*.pins.saif CHECK_WINDOW="$$window" \
	CHECK_CLOCK=clk CHECK_CLOCK_FIGURES=$(CHECK_POWER)/$*.clock \
	$(check_pnr) checks/power/power.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
	rm -f $(CHECK_POWER)/$*.saif $(CHECK_POWER)/$*.pins.saif

# Plusargs of the power runs' bench: the speed grade clocks it at its own period.
CHECK_PLUSARGS ?=

CHECK_FULL_TEST ?= workload
CHECK_IDLE_TEST ?= idle
idle-power: $(CHECK_POWER)/$(CHECK_FULL_TEST).tsv $(CHECK_POWER)/$(CHECK_IDLE_TEST).tsv checks/verdict.tcl
	$(check_verdict) power $(CHECK_IDLE_PCT) $(CHECK_POWER)/$(CHECK_FULL_TEST).tsv $(CHECK_POWER)/$(CHECK_IDLE_TEST).tsv
