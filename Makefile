SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
-include checks/checks.mk

.PHONY: lint bench ci

# RTL rules for both levels, with the models of the kit cells and the macro
lint:
	$(call lint_run,pme_top pme_slice,$(wildcard tb/models/*.v),$(SLICE_FILES))

# The testbench on the RTL of each level; both levels run before a failure ends the target
bench:
	status=0; \
	signoff run signoff/pme_slice.toml --only lock,design,bench --out build/signoff/pme_slice.bench || status=1; \
	signoff run signoff/pme_top.toml --only lock,design,bench --out build/signoff/pme_top.bench || status=1; \
	exit $$status

# Each level as far as its flow goes, with its checks; the slice's views come before the top
ci: lint bench
	$(MAKE) place-slice check-slice early-slice equiv-slice views-slice
	$(MAKE) place-top check-top early-top
