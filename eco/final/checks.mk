# FINAL REVISION CHECKS
# The project's own checks run on the final revision by their base rules, called with the final
# revision's layouts, RTL and bench, and write to a folder of their own. The places check then holds
# the final floorplan to the base's routed one.
FINAL_CHECK_DIR = build/checks_final

# The outline is the base's, so the final slice's starting utilization follows from its cells. The
# requirement gives it only as near 64%, and we hold it within 3 points of that.
FINAL_UTIL_START  ?= 64
FINAL_UTIL_WITHIN ?= 3

final_checks = $(final_make) CHECK_DIR=$(FINAL_CHECK_DIR) CHECK_BENCH=tests/xcheck/pme_xcheck_final.f \
	CHECK_TB=$(FINAL_TB_DIR)/pme_tb.sv CHECK_SRAM=$(FINAL_TB_DIR)/models/fakeram_256x128.v \
	CHECK_WATCHES='checks/xcheck/pme_xcheck_watch.sv checks/xcheck/pme_xcheck_scaling.sv' \
	CHECK_WATCH_VERDICTS='xcheck xcheck-scaling' CHECK_UTIL_START=$(FINAL_UTIL_START) CHECK_UTIL_WITHIN=$(FINAL_UTIL_WITHIN)

.PHONY: own-checks-final places-final
ifeq ($(SLICE_DIR) $(CHECK_DIR),$(FINAL_SLICE_DIR) $(FINAL_CHECK_DIR))
own-checks-final:
	status=0; for check in $(OWN_CHECKS) places-final; do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Every SRAM of the slice and every slice of the top, the pins, the die and the supply wires
places-final: $(BASE_SLICE_DIR)/final.def $(SLICE_DIR)/final.def $(BASE_TOP_DIR)/final.def $(TOP_DIR)/final.def checks/places.py
	mkdir -p $(CHECK_DIR)
	$(check_run) python3 checks/places.py slice fakeram_256x128 $(BASE_SLICE_DIR)/final.def $(SLICE_DIR)/final.def \
		top pme_slice $(BASE_TOP_DIR)/final.def $(TOP_DIR)/final.def > $(CHECK_DIR)/places.log 2>&1; \
	status=$$?; cat $(CHECK_DIR)/places.log; exit $$status
else
own-checks-final places-final: rtl-final tb-final
	+$(final_checks) --no-print-directory $@
endif
