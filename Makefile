SHELL := /bin/bash
.DEFAULT_GOAL := ci

# SOURCE STAMPS
# A stage depends on the content of its sources, not their dates: each source has a checksum stamp
# that is rewritten only when the source changes. A stamp made for the first time carries an old
# date, so that a build tree made before it stands.
STAMPS = build/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
$(STAMPS)/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.next
	@if [ ! -e $@ ]; then mv $@.next $@; touch -d @0 $@; elif cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include tools/equiv.mk
-include checks/checks.mk
include eco/final/rtl.mk

.PHONY: lint model bench mutants ci signoff

# RTL rules for both levels, with the models of the kit cells and the macro
lint:
	$(call lint_run,pme_top pme_slice,$(wildcard tb/models/*.v),$(SLICE_FILES))

# The reference model's own checks: float bound, direct DFT, bank conflicts
model:
	python3 model/test_model.py

# The testbench and its coverage on the RTL of each level; both levels run before a failure ends the target
bench:
	status=0; \
	signoff run signoff/pme_slice.toml --only lock,design,bench,coverage --out build/signoff/pme_slice.bench || status=1; \
	signoff run signoff/pme_top.toml --only lock,design,bench,coverage --out build/signoff/pme_top.bench || status=1; \
	exit $$status

# The final revision's testbench is a copy of tb/ with its patch applied, which must apply exactly
FINAL_TB_DIR   = build/final/tb
FINAL_TB_PATCH = eco/final/tb.patch

.PHONY: tb-final
tb-final: $(FINAL_TB_DIR)/applied
$(FINAL_TB_DIR)/applied: $(call content,$(wildcard tb/*.sv tb/models/*.v) $(FINAL_TB_PATCH))
	rm -rf $(FINAL_TB_DIR)
	mkdir -p $(FINAL_TB_DIR)
	cp -r tb/. $(FINAL_TB_DIR)/
	patch -d $(FINAL_TB_DIR) -p2 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(FINAL_TB_PATCH)
	touch $@

# Stage shifts, alignments and scale flags at the slice ports, in a build of the final bench with a
# monitor bound to every slice, because sign-off's bench may not reach inside the design
SLICE_PORTS_DESIGN  ?= designs/pme_top_final.json
SLICE_PORTS_CPUS    ?= 12-14
SLICE_PORTS_THREADS ?= 3

.PHONY: slice-ports-final
slice-ports-final: rtl-final tb-final
	taskset -c $(SLICE_PORTS_CPUS) python3 eco/final/slice_ports.py $(SLICE_PORTS_DESIGN) eco/final/pme_slice_ports.sv \
	  build/final/slice_ports $(SLICE_PORTS_THREADS)

# Mutants of both levels side by side, away from the layout runs' first cores
mutants:
	status=0; \
	taskset -c 8-10 signoff run signoff/pme_top.toml --only mutants --out build/signoff/pme_top.mutants & top=$$!; \
	taskset -c 5-7 signoff run signoff/pme_slice.toml --only mutants --out build/signoff/pme_slice.mutants & slice=$$!; \
	wait $$top || status=1; \
	wait $$slice || status=1; \
	exit $$status

# Each level through detailed routing with its checks; the slice's views come before the top.
# A level's gate fails on router violations or negative slack that signoff/pending doesn't list, and
# its routed netlist is then proved equal to the RTL.
flow-ci:
	$(MAKE) route-slice views-slice check-slice early-slice gate-slice equiv-slice equiv-slice-routed
	$(MAKE) route-top check-top early-top gate-top equiv-top-routed

.PHONY: gate-slice gate-top
gate-slice: $(SLICE_DIR)/final.def flow/gate.py signoff/pending
	python3 flow/gate.py pme_slice $(SLICE_DIR)/reports signoff/pending
gate-top: $(TOP_DIR)/final.def flow/gate.py signoff/pending
	python3 flow/gate.py pme_top $(TOP_DIR)/reports signoff/pending

ci: lint model bench flow-ci

# Every level from a clean checkout to GDS and its whole sign-off, then the project's own checks
signoff:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) own-checks
