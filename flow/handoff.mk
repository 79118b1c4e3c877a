# HAND-OFF VIEWS
HANDOFF_DIR     ?= build/handoff
HANDOFF_CPUS    ?= 12-13
HANDOFF_THREADS ?= 2

# Each revision is built by a make of its own, which names the routed levels by their absolute paths.
# No rule of the flow makes such a path, so a hand-off never starts a layout, and a missing input
# stops it.
handoff_make = $(MAKE) --no-print-directory handoff-views handoff-check HANDOFF_REVISION=$(1) \
	HANDOFF_SLICE=$(CURDIR)/$(2)/pme_slice HANDOFF_TOP=$(CURDIR)/$(2)/pme_top

.PHONY: handoff handoff-base handoff-final handoff-1500 handoff-views handoff-check
handoff:
	status=0; $(MAKE) handoff-base || status=1; $(MAKE) handoff-final || status=1; $(MAKE) handoff-1500 || status=1; \
	exit $$status
handoff-base:
	$(call handoff_make,base,build)
handoff-final:
	$(call handoff_make,final,$(FINAL_DIR))
# The speed grade's views come from its constraints at its period and port shares.
handoff-1500:
	$(call handoff_make,1500,$(S1500_DIR)) PME_PERIOD_PS=$(S1500_PERIOD_PS) PME_PORT_SHARE=$(S1500_PORT_SHARE) \
		PME_RESET_SHARE=$(S1500_RESET_SHARE) PME_PORT_SHARES='$(S1500_PORT_SHARES)' HANDOFF_PERIOD_PS=$(S1500_PERIOD_PS)

ifdef HANDOFF_REVISION
HANDOFF_OUT   = $(HANDOFF_DIR)/$(HANDOFF_REVISION)
HANDOFF_LOGS  = $(HANDOFF_OUT)/logs
HANDOFF_WORK  = $(HANDOFF_OUT)/work
handoff_slice = $(HANDOFF_OUT)/pme_slice/pme_slice
handoff_top   = $(HANDOFF_OUT)/pme_top/pme_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift
handoff_each  = $(foreach item,$(2),$(1)_$(item)$(3))
handoff_views = $(addprefix $(1),.gds .lef .v .pins) $(call handoff_each,$(1),$(HANDOFF_CORNERS),.lib) \
	$(call handoff_each,$(1),$(HANDOFF_CORNERS),.spef) $(call handoff_each,$(1),$(HANDOFF_MODES),.sdc)
HANDOFF_VIEWS = $(call handoff_views,$(handoff_slice)) $(call handoff_views,$(handoff_top))
HANDOFF_SCRIPTS = $(call content,flow/handoff/load.tcl flow/handoff.mk)

handoff-views: $(HANDOFF_VIEWS)
handoff-check: $(HANDOFF_VIEWS) $(call content,flow/handoff/check.py)
	mkdir -p $(HANDOFF_LOGS)
	taskset -c $(HANDOFF_CPUS) python3 flow/handoff/check.py $(HANDOFF_OUT) 2>&1 | tee $(HANDOFF_LOGS)/check.log; \
		test $${PIPESTATUS[0]} -eq 0

$(HANDOFF_VIEWS): THREADS = $(HANDOFF_THREADS)

# Every view is written beside its place and moved there once whole, so that a failed step leaves none.
handoff_copy = mkdir -p $(@D) && cp $< $@.next && mv $@.next $@
handoff_session = mkdir -p $(@D) $(HANDOFF_LOGS) && $(1) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_OUT=$@.next \
	taskset -c $(HANDOFF_CPUS) env $(pnr_run) flow/handoff/$(2).tcl 2>&1 | tee $(HANDOFF_LOGS)/$(notdir $@).log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@.next && mv $@.next $@

# A GDS older than the last change of its DEF's content was merged from an earlier layout and is
# refused. The DEF's content stamp is the one that the merge itself follows.
handoff_def_stamp = $(call content,$(patsubst $(CURDIR)/%,%,$(1))/final.def)
handoff_gds = test $< -nt $(word 2,$^) || { echo "handoff: $< is older than the content of its DEF"; exit 1; }; \
	$(handoff_copy)

# SLICE
# The slice flow writes the abstract and the timing views, each corner in a session of its own and
# from constraints without the input drivers. Those sessions also write the netlist that they read,
# which must equal the routed one, so that views of an earlier layout are refused.
$(handoff_slice).gds: $(HANDOFF_SLICE)/final.gds $(call handoff_def_stamp,$(HANDOFF_SLICE))
	$(handoff_gds)
handoff_slice_view = cmp $(HANDOFF_SLICE)/views/pme_slice.v $(HANDOFF_SLICE)/final.v && $(handoff_copy)
$(handoff_slice).lef: $(HANDOFF_SLICE)/views/pme_slice.lef $(HANDOFF_SLICE)/views/pme_slice.v $(HANDOFF_SLICE)/final.v
	$(handoff_slice_view)
$(call handoff_each,$(handoff_slice),$(HANDOFF_CORNERS),.lib): $(handoff_slice)_%.lib: $(HANDOFF_SLICE)/views/pme_slice_%.lib \
		$(HANDOFF_SLICE)/views/pme_slice.v $(HANDOFF_SLICE)/final.v
	$(handoff_slice_view)
$(handoff_slice).v: $(HANDOFF_SLICE)/final.v
	$(handoff_copy)
$(call handoff_each,$(handoff_slice),$(HANDOFF_CORNERS),.spef): $(handoff_slice)_%.spef: $(HANDOFF_SLICE)/final_%.spef
	$(handoff_copy)
$(handoff_slice).pins: $(HANDOFF_SLICE)/final.def $(call content,flow/handoff/pins.py)
	mkdir -p $(@D) && python3 flow/handoff/pins.py $< $@
$(call handoff_each,$(handoff_slice),$(HANDOFF_MODES),.sdc): $(handoff_slice)_%.sdc: $(HANDOFF_SLICE)/final.odb \
		$(HANDOFF_SLICE)/final_slow.spef $(call content,$(SLICE_SDC)) \
		$(call content,flow/handoff/sdc.tcl) $(HANDOFF_SCRIPTS)
	$(call handoff_session,SIGNOFF_MODE=$* HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(SLICE_SDC) \
		LIB_FILES='$(call asap7_libs,SS,$(SLICE_VTS))',sdc)

# TOP
# The top writes one extraction, because ASAP7 has one set of extraction rules, and each corner's
# SPEF holds it.
$(handoff_top).gds: $(HANDOFF_TOP)/final.gds $(call handoff_def_stamp,$(HANDOFF_TOP))
	$(handoff_gds)
# The abstract's supply pins include the top straps, where the bumps land.
HANDOFF_TOP_STRAPS ?= M9
$(handoff_top).lef: $(HANDOFF_TOP)/final.odb $(call content,flow/handoff/abstract.tcl flow/handoff.mk)
	$(call handoff_session,HANDOFF_DB=$< HANDOFF_STRAP_LAYER=$(HANDOFF_TOP_STRAPS),abstract)
$(handoff_top).v: $(HANDOFF_TOP)/final.v
	$(handoff_copy)
$(call handoff_each,$(handoff_top),$(HANDOFF_CORNERS),.spef): $(handoff_top)_%.spef: $(HANDOFF_TOP)/final.spef
	$(handoff_copy)
$(handoff_top).pins: $(HANDOFF_TOP)/final.def $(call content,flow/handoff/pins.py)
	mkdir -p $(@D) && python3 flow/handoff/pins.py $< $@

# The top's constraints have no switch for the input drivers, so its timing views read a copy
# without them, which write_timing_model would otherwise fold into every arc.
$(HANDOFF_WORK)/pme_top_no_drivers.sdc: $(call content,$(TOP_SDC))
	mkdir -p $(@D)
	sed '/^\s*set_driving_cell /d' $(TOP_SDC) > $@.next
	! grep -n set_driving_cell $@.next
	mv $@.next $@

# Timing views are of function mode with the scan enable free, as the slice's are, and read the
# slice's view of the same corner.
$(call handoff_each,$(handoff_top),$(HANDOFF_CORNERS),.lib): $(handoff_top)_%.lib: $(HANDOFF_TOP)/final.odb \
		$(HANDOFF_TOP)/final.spef $(handoff_slice)_%.lib \
		$(HANDOFF_WORK)/pme_top_no_drivers.sdc $(call content,flow/handoff/liberty.tcl) $(HANDOFF_SCRIPTS)
	$(call handoff_session,SIGNOFF_MODE=func SDC_SCAN_FREE=1 HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) \
		HANDOFF_SDC=$(word 4,$^) HANDOFF_LIBRARY=pme_top_$* \
		LIB_FILES='$(call asap7_libs,$(call view_corner,$*),$(TOP_VTS)) $(word 3,$^)',liberty)
$(call handoff_each,$(handoff_top),$(HANDOFF_MODES),.sdc): $(handoff_top)_%.sdc: $(HANDOFF_TOP)/final.odb \
		$(HANDOFF_TOP)/final.spef $(handoff_slice)_slow.lib $(call content,$(TOP_SDC)) \
		$(call content,flow/handoff/sdc.tcl) $(HANDOFF_SCRIPTS)
	$(call handoff_session,SIGNOFF_MODE=$* HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_SDC=$(TOP_SDC) \
		LIB_FILES='$(call asap7_libs,SS,$(TOP_VTS)) $(word 3,$^)',sdc)
endif
