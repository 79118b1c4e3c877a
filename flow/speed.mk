# SPEED GRADE AT 1.5 GHz
# The base revision at 666 ps (pme_slice_1500, pme_top_1500): the same RTL, bench, outline, pins and
# slice places. Each level runs the base's stages, scripts and options in a folder of its own, with
# the settings given here: the period and the slice's port shares reach the committed constraints
# through the environment, and the first stage of each level takes the base's floorplan from its
# routed DEF (die, rows, tracks, pins, SRAM or slice places, taps), as the final revision does. The
# base's rules and scripts run unchanged, so the base rebuilds as it was.
S1500_DIR       = build/s1500
S1500_SLICE_DIR = $(S1500_DIR)/pme_slice
S1500_TOP_DIR   = $(S1500_DIR)/pme_top
S1500_CHECK_DIR = $(S1500_DIR)/checks

# The period (ps), and the shares of it that the slice's constraints give the top's side of each
# slice port group and of the reset. Each comes from flat timing of both routed levels at this period
# (make port-shares-1500, flow/port_shares.py): the group's share is the middle of the span from the
# top's slowest side to what the slice's slowest side leaves, so each level keeps half the group's
# flat slack; where the top's slowest pin and the slice's slowest pin are different bits and the span
# is empty, the share leaves the slice's slowest pin 10 ps and flat timing covers the rest (run record
# Speed grade port shares). PME_PORT_SHARE is every other port's, chiefly the scan ports', which function leaves
# unused; a later pattern overrides an earlier one (seq_cmd_valid after seq_cmd*).
S1500_PERIOD_PS   = 666
S1500_PORT_SHARE  ?= 0.5
S1500_RESET_SHARE ?= 0.30
S1500_PORT_SHARES ?= gin_data* 0.63 gin_valid 0.51 xb_in_data* 0.57 xb_in_valid 0.56 xb_out_data* 0.55 \
	xb_out_valid 0.61 pout_data* 0.56 pout_valid 0.70 pout_ready 0.61 seq_cmd* 0.64 seq_cmd_valid 0.56 seq_done 0.63 \
	seq_clk_en 0.55

# Each of pout_ready's clock gates takes its clock this much later at SS (ps), see below. The FIFO
# registers below them drive pout_data, and sign-off holds port registers within 33.3 ps of the mean
# clock arrival: 50 ps put them 37.9 ps late (run record Speed grade closure).
S1500_GATE_SKEW ?= 30

# The top's register branch line (um), the base's. With it the routed speed grade's top flops sit
# 12.0 ps (SS) and 6.1 ps (FF) before the slices' flops in flat timing (make clock-offset-1500). A
# 145 um line took that to 6.1 and 1.3 ps, but the port hold ECO then put about 67 ps of hold buffers
# on pout_data outputs, which flat timing read 29.6 ps short of setup at SS, so the line stays at
# 140 um (run record Speed grade closure).
S1500_CLOCK_LINE_REACH ?= 140

s1500_make = $(MAKE) SLICE_DIR=$(S1500_SLICE_DIR) TOP_DIR=$(S1500_TOP_DIR) PME_PERIOD_PS=$(S1500_PERIOD_PS) \
	PME_PORT_SHARE=$(S1500_PORT_SHARE) PME_RESET_SHARE=$(S1500_RESET_SHARE) PME_PORT_SHARES='$(S1500_PORT_SHARES)' \
	SLICE_SIGNOFF=signoff/pme_slice_1500.toml TOP_SIGNOFF=signoff/pme_top_1500.toml \
	SLICE_LEVEL=pme_slice_1500 TOP_LEVEL=pme_top_1500 EQUIV_ROUTED_DIR=$(S1500_DIR)/equiv_routed \
	TOP_CLOCK_LINE_REACH=$(S1500_CLOCK_LINE_REACH)

# The constraints read the period and shares from the environment of every step.
ifdef PME_PERIOD_PS
export PME_PERIOD_PS PME_PORT_SHARE PME_RESET_SHARE PME_PORT_SHARES
endif

# The settings that reach the constraints, written to a file that changes only with them: synthesis
# and the first stage of each level depend on its content, so other edits here rebuild nothing. Each
# make writes its own temporary file, since makes that run side by side write the same settings.
S1500_SETTINGS = $(S1500_DIR)/settings.txt
.PHONY: s1500-settings
$(S1500_SETTINGS): s1500-settings
	@mkdir -p $(@D)
	@next=$@.next.$$$$; printf '%s\n' 'PME_PERIOD_PS=$(S1500_PERIOD_PS)' 'PME_PORT_SHARE=$(S1500_PORT_SHARE)' \
		'PME_RESET_SHARE=$(S1500_RESET_SHARE)' 'PME_PORT_SHARES=$(S1500_PORT_SHARES)' > $$next; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi

# The same for the settings of the top's layout stages alone
S1500_LAYOUT_SETTINGS = $(S1500_DIR)/layout_settings.txt
$(S1500_LAYOUT_SETTINGS): s1500-settings
	@mkdir -p $(@D)
	@next=$@.next.$$$$; printf '%s\n' 'GATE_SKEW_PS=$(S1500_GATE_SKEW)' 'CLOCK_LINE_REACH=$(S1500_CLOCK_LINE_REACH)' > $$next; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi

# The base's floorplan of each level, from its routed DEF, taken out again only when that DEF's
# content changes
$(S1500_SLICE_DIR)/base/floorplan.def $(S1500_SLICE_DIR)/base/taps.tcl &: \
		$(call content,$(BASE_SLICE_DIR)/final.def flow/base_floorplan.py)
	mkdir -p $(@D)
	python3 flow/base_floorplan.py $(BASE_SLICE_DIR)/final.def fakeram_256x128 $(S1500_SLICE_DIR)/base/floorplan.def \
		$(S1500_SLICE_DIR)/base/taps.tcl
$(S1500_TOP_DIR)/base/floorplan.def $(S1500_TOP_DIR)/base/taps.tcl &: \
		$(call content,$(BASE_TOP_DIR)/final.def flow/base_floorplan.py)
	mkdir -p $(@D)
	python3 flow/base_floorplan.py $(BASE_TOP_DIR)/final.def pme_slice $(S1500_TOP_DIR)/base/floorplan.def \
		$(S1500_TOP_DIR)/base/taps.tcl

ifeq ($(SLICE_DIR),$(S1500_SLICE_DIR))
# Synthesis and the first stage follow the settings here.
$(SLICE_SYNTH): $(call content,$(S1500_SETTINGS))

$(SLICE_DIR)/floorplan.odb: $(SLICE_SYNTH) $(S1500_SLICE_DIR)/base/floorplan.def \
		$(call content,flow/slice/final_start.tcl flow/slice/outline.tcl $(S1500_SETTINGS) $(SLICE_STAGE))
	mkdir -p $(SLICE_DIR)/logs
	BASE_FLOORPLAN_DEF=$(S1500_SLICE_DIR)/base/floorplan.def BASE_FLOORPLAN_TAPS=$(S1500_SLICE_DIR)/base/taps.tcl \
		$(slice_run) flow/slice/final_start.tcl 2>&1 | tee $(SLICE_DIR)/logs/base_start.log; test $${PIPESTATUS[0]} -eq 0

# The last stage is the base's ECO followed by the clock-gate ECO that the final revision also runs:
# gin_valid enables the input registers' clock gates near the root, and at 666 ps a gate whose
# enable keeps less than 10 ps takes the SLVT cell of its footprint (run record Speed grade closure).
$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v &: $(SLICE_DIR)/routed.odb \
		$(call content,flow/slice/eco.tcl flow/slice/final_eco.tcl $(ROUTED_HOOK) $(SLICE_STAGE))
	$(call slice_corner_stage,eco)
	$(call slice_corner_stage,final_eco)
endif

ifeq ($(TOP_DIR),$(S1500_TOP_DIR))
$(TOP_SYNTH): $(call content,$(S1500_SETTINGS))

$(TOP_DIR)/1_floorplan.odb: $(TOP_SYNTH) $(TOP_SLICE_LEF) $(S1500_TOP_DIR)/base/floorplan.def \
		$(call content,flow/top/final_start.tcl $(S1500_SETTINGS) $(top_stage))
	mkdir -p $(TOP_DIR)/logs
	export BASE_FLOORPLAN_DEF=$(S1500_TOP_DIR)/base/floorplan.def BASE_FLOORPLAN_TAPS=$(S1500_TOP_DIR)/base/taps.tcl; \
		$(top_layout) flow/top/final_start.tcl 2>&1 | tee $(TOP_DIR)/logs/base_start.log; test $${PIPESTATUS[0]} -eq 0
$(TOP_DIR)/2_pins.odb: $(TOP_DIR)/1_floorplan.odb
	cp $< $@

# The tree is built again when the layout settings change.
$(TOP_DIR)/7_cts.odb: $(call content,$(S1500_LAYOUT_SETTINGS))

# The repair stage is followed by useful skew at the clock gates whose enables miss (pout_ready's
# gates of the output FIFO), which rewrites its database: each such gate's clock comes
# S1500_GATE_SKEW later at SS (run record Speed grade closure).
$(TOP_DIR)/8_repaired.odb: $(TOP_DIR)/7_cts.odb $(call content,flow/top/repaired.tcl flow/top/gate_skew.tcl $(S1500_LAYOUT_SETTINGS) $(top_stage))
	$(call top_corner_run,8_repaired,repaired)
	$(call top_run,8_gate_skew,gate_skew,$(TOP_CORNERS) GATE_SKEW_PS=$(S1500_GATE_SKEW))

# The last stage is the base's ECO, then a clock-gate ECO of the top: at 666 ps a gate whose enable
# keeps less than the ECO's 20 ps setup margin takes the SLVT cell of its footprint. Then, as in the
# final revision, flat timing of both routed levels at FF reads the hold at the core clock's outputs,
# and the port hold ECO holds each output by what flat timing reads it short of the top's own figure.
# Last, flat timing at SS and at FF (two sessions side by side) reads setup and hold at every
# core-clock port, and the port ECO meets both levels' figures at each port, setup and hold alike:
# the hold buffers that the top alone had put on pout_data outputs cost them up to 16.8 ps of flat
# setup (run record Speed grade closure).
S1500_FLAT_PORTS = $(TOP_DIR)/reports/flat_ports_fast.txt
s1500_flat_port_slack = taskset -c $(TOP_CPUS) env LIB_FILES='$(call asap7_libs,$(1),$(TOP_VTS))' \
	SLICE_NETLIST=$(SLICE_DIR)/final.v SLICE_SPEF=$(SLICE_DIR)/final_$(2).spef TOP_NETLIST=$(TOP_DIR)/final.v \
	TOP_SPEF=$(TOP_DIR)/final.spef TOP_SDC=$(TOP_SDC) FLAT_PORT_SLACK_OUT=$(TOP_DIR)/reports/flat_port_slack_$(2).txt \
	$(pnr_run) flow/top/flat_port_slack.tcl 2>&1 | tee $(TOP_DIR)/logs/14_flat_port_slack_$(2).log; test $${PIPESTATUS[0]} -eq 0
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/10_routed.odb $(SLICE_DIR)/final.v \
		$(call content,flow/top/eco.tcl flow/top/gate_eco.tcl flow/top/flat_ports.tcl flow/top/final_eco.tcl \
		flow/top/flat_port_slack.tcl flow/top/port_eco.tcl $(ROUTED_HOOK) $(top_stage))
	$(call top_corner_run,11_eco,eco)
	$(call top_corner_run,12_gate_eco,gate_eco)
	taskset -c $(TOP_CPUS) env LIB_FILES='$(call asap7_libs,FF,$(TOP_VTS))' SLICE_NETLIST=$(SLICE_DIR)/final.v \
		SLICE_SPEF=$(SLICE_DIR)/final_fast.spef TOP_NETLIST=$(TOP_DIR)/final.v TOP_SPEF=$(TOP_DIR)/final.spef \
		TOP_SDC=$(TOP_SDC) FLAT_PORTS_OUT=$(S1500_FLAT_PORTS) $(pnr_run) flow/top/flat_ports.tcl 2>&1 \
		| tee $(TOP_DIR)/logs/12_flat_ports.log; test $${PIPESTATUS[0]} -eq 0
	export FLAT_PORTS=$(S1500_FLAT_PORTS); $(call top_corner_run,13_final_eco,final_eco)
	{ $(call s1500_flat_port_slack,SS,slow); } & slow=$$!; { $(call s1500_flat_port_slack,FF,fast); } && wait $$slow
	export FLAT_PORT_SLACK_SLOW=$(TOP_DIR)/reports/flat_port_slack_slow.txt \
		FLAT_PORT_SLACK_FAST=$(TOP_DIR)/reports/flat_port_slack_fast.txt; $(call top_corner_run,14_port_eco,port_eco)
endif

# STEPS
.PHONY: route-slice-1500 route-top-1500 flow-1500 flow-1500-ci gds-1500 signoff-slice-1500 signoff-top-1500 image-1500 \
	early-slice-1500 early-top-1500
route-slice-1500:
	$(s1500_make) route-slice views-slice
route-top-1500: route-slice-1500
	$(s1500_make) route-top
early-slice-1500:
	$(s1500_make) early-slice
early-top-1500:
	$(s1500_make) early-top
gds-1500: route-top-1500
	$(s1500_make) gds-slice gds-top
flow-1500:
	$(s1500_make) route-slice views-slice check-slice early-slice gate-slice equiv-slice-routed
	$(s1500_make) route-top check-top early-top gate-top equiv-top-routed
# In CI each level's stage databases go once its netlist is proved.
flow-1500-ci:
	$(s1500_make) route-slice views-slice check-slice early-slice gate-slice equiv-slice-routed prune-slice
	$(s1500_make) route-top check-top early-top gate-top equiv-top-routed prune-top

# The whole sign-off of each level, in folders of their own
signoff-slice-1500:
	$(s1500_make) $(S1500_SLICE_DIR)/final.def $(S1500_SLICE_DIR)/final.gds
	signoff run signoff/pme_slice_1500.toml $(SIGNOFF_BARS) --out build/signoff/pme_slice_1500
signoff-top-1500:
	$(s1500_make) $(S1500_TOP_DIR)/final.def $(S1500_TOP_DIR)/final.gds views-slice
	signoff run signoff/pme_top_1500.toml $(SIGNOFF_BARS) --out build/signoff/pme_top_1500

# RELEASE 1.1
# From a clean checkout: release 1.0's four levels are laid out and merged again and their DEF and GDS
# checked against release 1.0's (runs/release_1_0.md5); a level that moved is signed off again in
# the same run. Then the speed grade's levels to GDS, the slice's whole sign-off beside the top's
# layout, the speed grade's own checks and the clock-gate enables (the RTL and bench are the base's),
# and last the top's whole sign-off alone, since a top's sign-off beside another ran the machine out
# of memory. SIGNOFF_BARS gives the bars (--release).
RELEASE_1_0_HASHES = runs/release_1_0.md5
.PHONY: release-1.1 release-1.0-layouts release-1.0-hashes
release-1.0-layouts:
	$(MAKE) route-slice views-slice gds-slice
	$(MAKE) route-top gds-top gds-final SLICE_CPUS=0-7 TOP_CPUS=8-11
release-1.0-hashes: release-1.0-layouts
	grep -v '^#' $(RELEASE_1_0_HASHES) | md5sum --check --strict -
release-1.1:
	status=0; \
	$(MAKE) release-1.0-layouts || status=1; \
	moved=$$(grep -v '^#' $(RELEASE_1_0_HASHES) | md5sum --check --strict - 2>&1 | tee build/release_1_0_hashes.txt \
		| sed -n 's/: FAILED.*//p'); \
	test $$(grep -cE ': (OK|FAILED)$$' build/release_1_0_hashes.txt) -eq 8 || status=1; \
	for level in $$(echo "$$moved" | sed -n 's#^build/final/pme_\(slice\|top\)/.*#\1-final#p; s#^build/pme_\(slice\|top\)/.*#\1#p' | sort -u); do \
		echo "release 1.0's $$level moved: signed off again"; \
		$(MAKE) signoff-$$level || status=1; \
	done; \
	{ $(MAKE) route-slice-1500 && $(s1500_make) gds-slice; } || status=1; \
	$(MAKE) signoff-slice-1500 & slice=$$!; \
	$(MAKE) route-top-1500 gds-1500 own-checks-1500 gate-enables CHECK_CPUS=8-11 SLICE_CPUS=8-14 TOP_CPUS=8-11 \
		|| status=1; \
	wait $$slice || status=1; \
	$(MAKE) signoff-top-1500 || status=1; \
	exit $$status

# Pictures of the routed speed grade
image-1500:
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(SLICE_LEFS)' SLICE_DIR=$(S1500_SLICE_DIR) \
		IMAGE=$(CURDIR)/doc/images/pme_slice_1500_layout.png openroad -exit -no_init flow/slice/image.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(call asap7_lefs,$(TOP_VTS)) $(S1500_SLICE_DIR)/views/pme_slice.lef' \
		DEFINITION=$(S1500_TOP_DIR)/final.def IMAGE=$(CURDIR)/doc/images/pme_top_1500_layout.png \
		openroad -exit -no_init flow/top/image.tcl

# SLICE PORT SHARES
# The top's side of every slice pin in flat timing of both routed levels at the slow corner and the
# speed grade's period, and each port group's share by the rule in flow/port_shares.py. The shares
# that the slice's constraints take above come from this report (run record Speed grade port shares).
S1500_SHARES_DIR = $(S1500_DIR)/shares
.PHONY: port-shares-1500
port-shares-1500:
	mkdir -p $(S1500_SHARES_DIR)
	PME_PERIOD_PS=$(S1500_PERIOD_PS) SIGNOFF_MODE=func taskset -c $(TOP_CPUS) env LIB_FILES='$(call asap7_libs,SS,$(SLICE_VTS))' \
		SLICE_NETLIST=$(S1500_SLICE_DIR)/final.v SLICE_SPEF=$(S1500_SLICE_DIR)/final_slow.spef \
		TOP_NETLIST=$(S1500_TOP_DIR)/final.v TOP_SPEF=$(S1500_TOP_DIR)/final.spef TOP_SDC=$(TOP_SDC) \
		PORT_SHARES_OUT=$(S1500_SHARES_DIR)/pins.txt $(pnr_run) flow/top/port_shares.tcl > $(S1500_SHARES_DIR)/port_shares.log 2>&1 \
		|| { tail -20 $(S1500_SHARES_DIR)/port_shares.log; exit 1; }
	python3 flow/port_shares.py $(S1500_SHARES_DIR)/pins.txt $(S1500_PERIOD_PS) | tee $(S1500_SHARES_DIR)/groups.txt

# OWN CHECKS
# The project's own checks run on the speed grade by their base rules, with its layouts and period,
# in a folder of its own; the power runs clock the bench at 666 ps. The places check then holds its floorplans to the base's routed ones: the
# slice's pins, supply wires and die, and the top's slice places, pins, supply wires and die.
s1500_checks = $(s1500_make) CHECK_DIR=$(S1500_CHECK_DIR) CHECK_PLUSARGS=+period_ns=0.666

.PHONY: own-checks-1500 places-1500
ifeq ($(SLICE_DIR) $(CHECK_DIR),$(S1500_SLICE_DIR) $(S1500_CHECK_DIR))
own-checks-1500:
	status=0; for check in $(OWN_CHECKS) places-1500; do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

places-1500: $(BASE_SLICE_DIR)/final.def $(SLICE_DIR)/final.def $(BASE_TOP_DIR)/final.def $(TOP_DIR)/final.def checks/places.py
	mkdir -p $(CHECK_DIR)
	$(check_run) python3 checks/places.py slice fakeram_256x128 $(BASE_SLICE_DIR)/final.def $(SLICE_DIR)/final.def \
		top pme_slice $(BASE_TOP_DIR)/final.def $(TOP_DIR)/final.def > $(CHECK_DIR)/places.log 2>&1; \
	status=$$?; cat $(CHECK_DIR)/places.log; exit $$status
else
own-checks-1500 places-1500:
	+$(s1500_checks) --no-print-directory $@
endif

# PATH CLASSES
# Worst setup slack and failing endpoints of each path class at the slow corner, placed, routed before
# the ECO stages and final, for each level of the make's folders; the speed grade's record gives them
# before and after each fix.
CLASS_DIR   = $(dir $(SLICE_DIR))path_classes
CLASS_BELOW = 30
.PHONY: path-classes path-classes-1500
path-classes:
	mkdir -p $(CLASS_DIR)
	LEVEL=slice STAGE=placed ENDPOINT_BELOW=$(CLASS_BELOW) ENDPOINT_OUT=$(CLASS_DIR)/slice_placed.txt \
		$(slice_run) flow/endpoint_slack.tcl > $(CLASS_DIR)/slice_placed.log 2>&1 || { tail $(CLASS_DIR)/slice_placed.log; exit 1; }
	LEVEL=slice STAGE=final ENDPOINT_BELOW=$(CLASS_BELOW) ENDPOINT_OUT=$(CLASS_DIR)/slice_final.txt \
		$(SLICE_CORNERS) $(slice_run) flow/endpoint_slack.tcl > $(CLASS_DIR)/slice_final.log 2>&1 || { tail $(CLASS_DIR)/slice_final.log; exit 1; }
	LEVEL=slice STAGE=routed ENDPOINT_BELOW=$(CLASS_BELOW) ENDPOINT_OUT=$(CLASS_DIR)/slice_routed.txt \
		$(SLICE_CORNERS) $(slice_run) flow/endpoint_slack.tcl > $(CLASS_DIR)/slice_routed.log 2>&1 || { tail $(CLASS_DIR)/slice_routed.log; exit 1; }
	LEVEL=top STAGE=6_detail ENDPOINT_BELOW=$(CLASS_BELOW) ENDPOINT_OUT=$(CLASS_DIR)/top_placed.txt \
		$(top_env) taskset -c $(TOP_CPUS) env $(pnr_run) flow/endpoint_slack.tcl > $(CLASS_DIR)/top_placed.log 2>&1 || { tail $(CLASS_DIR)/top_placed.log; exit 1; }
	LEVEL=top STAGE=10_routed ENDPOINT_BELOW=$(CLASS_BELOW) ENDPOINT_OUT=$(CLASS_DIR)/top_routed.txt \
		$(TOP_CORNERS) $(top_env) taskset -c $(TOP_CPUS) env $(pnr_run) flow/endpoint_slack.tcl > $(CLASS_DIR)/top_routed.log 2>&1 || { tail $(CLASS_DIR)/top_routed.log; exit 1; }
	LEVEL=top STAGE=final ENDPOINT_BELOW=$(CLASS_BELOW) ENDPOINT_OUT=$(CLASS_DIR)/top_final.txt \
		$(TOP_CORNERS) $(top_env) taskset -c $(TOP_CPUS) env $(pnr_run) flow/endpoint_slack.tcl > $(CLASS_DIR)/top_final.log 2>&1 || { tail $(CLASS_DIR)/top_final.log; exit 1; }
	python3 flow/path_classes.py slice $(CLASS_DIR)/slice_placed.txt $(CLASS_DIR)/slice_routed.txt $(CLASS_DIR)/slice_final.txt \
		| tee $(CLASS_DIR)/slice.txt
	python3 flow/path_classes.py top $(CLASS_DIR)/top_placed.txt $(CLASS_DIR)/top_routed.txt $(CLASS_DIR)/top_final.txt \
		| tee $(CLASS_DIR)/top.txt
path-classes-1500:
	$(s1500_make) path-classes

# Mean clock arrival at the top's flops against the slices' at SS and FF, in flat timing of both
# routed levels of the make's folders; the top's register branch line is set from it.
.PHONY: clock-offset clock-offset-1500
clock_offset_run = SIGNOFF_MODE=func taskset -c $(TOP_CPUS) env LIB_FILES='$(call asap7_libs,$(1),$(SLICE_VTS))' \
	SLICE_NETLIST=$(SLICE_DIR)/final.v SLICE_SPEF=$(SLICE_DIR)/final_slow.spef TOP_NETLIST=$(TOP_DIR)/final.v \
	TOP_SPEF=$(TOP_DIR)/final.spef TOP_SDC=$(TOP_SDC) OFFSET_CORNER=$(1) $(pnr_run) flow/top/clock_offset.tcl 2>&1 \
	| tee $(TOP_DIR)/logs/clock_offset_$(1).log | grep "clock offset"; test $${PIPESTATUS[0]} -eq 0
clock-offset:
	$(call clock_offset_run,SS)
	$(call clock_offset_run,FF)
clock-offset-1500:
	$(s1500_make) clock-offset

# SRAM clock lead and SRAM input hold at SS and FF on the routed slice of the make's folder
.PHONY: sram-lead sram-lead-1500
sram-lead: $(SLICE_DIR)/final.odb $(call content,flow/slice/sram_lead.tcl)
	$(call slice_corner_stage,sram_lead)
sram-lead-1500:
	$(s1500_make) sram-lead
