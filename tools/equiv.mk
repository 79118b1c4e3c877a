# EQUIVALENCE OF THE ROUTED NETLISTS
# Each level's routed netlist against its RTL. Scan is held off, and the scan outputs, which the RTL
# ties low, are left out of both sides. Fill and tap cells have no pins, and the checker drops them.
# These rules stay out of tools.mk, whose content is a prerequisite of synthesis.
EQUIV_ROUTED_DIR     ?= build/equiv_routed
EQUIV_ROUTED_CPUS    ?= 12-14
EQUIV_ROUTED_THREADS ?= 3
EQUIV_ROUTED_REMOVED  = scan_out

# Job file of the level from its template, with the libraries and threads filled in
equiv_job = sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(2),'$(lib)')))|" \
	-e 's|@THREADS@|$(EQUIV_ROUTED_THREADS)|' tools/eqcheck/$(1).yaml > $(3)/job.yaml

# equiv_routed_run: top, netlist, sources, libraries, work folder, black boxes.
# The job is tools/eqcheck/TOP_routed.yaml, and the work folder is the real one, as for equiv_run.
define equiv_routed_run
rm -rf $(5) && mkdir -p $(5)/in
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(6)) \
	$(addprefix --remove-port ,$(EQUIV_ROUTED_REMOVED)) -o $(5)/in/reference.v $(3)
python3 tools/eqcheck/remove_ports.py $(1) $(2) $(5)/in/netlist.v $(EQUIV_ROUTED_REMOVED)
$(call equiv_job,$(1)_routed,$(4),$(5))
cd $(5) && taskset -c $(EQUIV_ROUTED_CPUS) $(EQUIV) --config job.yaml
endef

# equiv_layout_run: top, synthesized netlist, routed netlist, libraries, work folder, black-box file.
# The routed netlist against the synthesized one, cell for cell (tools/eqcheck/TOP_layout.yaml).
define equiv_layout_run
rm -rf $(5) && mkdir -p $(5)/in
python3 tools/eqcheck/remove_ports.py $(1) $(2) $(5)/in/synthesized.v $(EQUIV_ROUTED_REMOVED)
python3 tools/eqcheck/remove_ports.py $(1) $(3) $(5)/in/netlist.v $(EQUIV_ROUTED_REMOVED)
cp $(6) $(5)/in/boxes.v
$(call equiv_job,$(1)_layout,$(4),$(5))
cd $(5) && taskset -c $(EQUIV_ROUTED_CPUS) $(EQUIV) --config job.yaml
endef

.PHONY: equiv-slice-routed equiv-top-routed
equiv-slice-routed: $(SLICE_DIR)/final.v
	$(call equiv_routed_run,pme_slice,$<,$(SLICE_FILES),$(SLICE_LIBS),$(shell realpath -m $(EQUIV_ROUTED_DIR))/slice)

# The slices are black boxes, compared at their pins, as in the top's synthesis. Their Liberty view
# stays out, because the box already declares them. The routed top against the RTL in one step ran
# past half an hour once the tree builder had copied an RTL clock gate, so the proof takes two steps
# that each close in about a minute: the synthesized netlist against the RTL, and the routed netlist
# against the synthesized one.
equiv-top-routed: $(TOP_DIR)/final.v $(TOP_SYNTH)
	$(call equiv_routed_run,pme_top,$(TOP_SYNTH),$(TOP_FILES),$(call asap7_libs,SS,$(TOP_VTS)),$(shell realpath -m $(EQUIV_ROUTED_DIR))/top_rtl,pme_slice)
	$(call equiv_layout_run,pme_top,$(TOP_SYNTH),$<,$(call asap7_libs,SS,$(TOP_VTS)),$(shell realpath -m $(EQUIV_ROUTED_DIR))/top_layout,$(shell realpath -m $(EQUIV_ROUTED_DIR))/top_rtl/in/reference.v.boxes)
