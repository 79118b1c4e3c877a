# EQUIVALENCE OF THE ROUTED NETLISTS
# Each level's routed netlist against its RTL. Scan is held off, and the scan outputs, which the RTL
# ties low, are left out of both sides. Fill and tap cells have no pins, and the checker drops them.
# These rules stay out of tools.mk, whose content is a prerequisite of synthesis.
EQUIV_ROUTED_DIR     ?= build/equiv_routed
EQUIV_ROUTED_CPUS    ?= 12-14
EQUIV_ROUTED_THREADS ?= 3
EQUIV_ROUTED_REMOVED  = scan_out

# equiv_routed_run: top, netlist, sources, libraries, work folder, black boxes.
# The job is tools/eqcheck/TOP_routed.yaml, and the work folder is the real one, as for equiv_run.
define equiv_routed_run
rm -rf $(5) && mkdir -p $(5)/in
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(6)) \
	$(addprefix --remove-port ,$(EQUIV_ROUTED_REMOVED)) -o $(5)/in/reference.v $(3)
awk -v top=$(1) -v ports='$(EQUIV_ROUTED_REMOVED)' '$(equiv_remove_ports)' $(2) > $(5)/in/netlist.v
sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(strip $(foreach lib,$(4),'$(lib)')))|" \
	-e 's|@THREADS@|$(EQUIV_ROUTED_THREADS)|' tools/eqcheck/$(1)_routed.yaml > $(5)/job.yaml
cd $(5) && taskset -c $(EQUIV_ROUTED_CPUS) $(EQUIV) --config job.yaml
endef

# Output ports of the netlist's top that the reference leaves out become plain wires, and leave its
# port list. The netlist lists one port a line.
equiv_remove_ports = BEGIN { count = split(ports, names, " "); for (i = 1; i <= count; i++) removed[names[i]] = 1 } \
	$$1 == "module" { header = ($$2 == top); inside = header } \
	$$1 == "endmodule" { inside = 0 } \
	header { name = $$1; sub(/(,|\);)$$/, "", name); \
		if (name in removed) { if ($$0 ~ /\);$$/) { sub(/,$$/, ");", held); print held; held = ""; header = 0 }; next }; \
		if (held != "") print held; held = $$0; if ($$0 ~ /\);$$/) { print held; held = ""; header = 0 }; next } \
	inside && $$1 == "output" { name = $$NF; sub(/;$$/, "", name); if (name in removed) $$1 = "wire" } \
	{ print }

.PHONY: equiv-slice-routed equiv-top-routed
equiv-slice-routed: $(SLICE_DIR)/final.v
	$(call equiv_routed_run,pme_slice,$<,$(SLICE_FILES),$(SLICE_LIBS),$(shell realpath -m $(EQUIV_ROUTED_DIR))/slice)

# The slices are black boxes, compared at their pins, as in the top's synthesis. Their Liberty view
# stays out, because the box already declares them.
equiv-top-routed: $(TOP_DIR)/final.v
	$(call equiv_routed_run,pme_top,$<,$(TOP_FILES),$(call asap7_libs,SS,$(TOP_VTS)),$(shell realpath -m $(EQUIV_ROUTED_DIR))/top,pme_slice)
