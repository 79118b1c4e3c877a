# FINAL REVISION RTL
# The base's RTL stays as it is, and the final revision's is a copy with rtl.patch applied. The
# patch must apply exactly, so a base change that moves its context stops the build.
FINAL_DIR       = build/final
FINAL_RTL_PATCH = eco/final/rtl.patch
FINAL_RTL_BASE  = $(sort $(wildcard rtl/*.v))
FINAL_RTL       = $(patsubst rtl/%,$(FINAL_DIR)/rtl/%,$(FINAL_RTL_BASE))

.PHONY: rtl-final lint-final synth-slice-final

rtl-final: $(FINAL_DIR)/rtl/applied
$(FINAL_DIR)/rtl/applied: $(call content,$(FINAL_RTL_BASE) $(FINAL_RTL_PATCH))
	rm -rf $(FINAL_DIR)/rtl
	mkdir -p $(FINAL_DIR)/rtl
	cp $(FINAL_RTL_BASE) $(FINAL_DIR)/rtl/
	patch -d $(FINAL_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(FINAL_RTL_PATCH)
	touch $@

$(FINAL_RTL): $(FINAL_DIR)/rtl/applied ;

# Lint of both levels as for the base
lint-final: $(FINAL_DIR)/rtl/applied
	$(call lint_run,pme_top pme_slice,$(wildcard tb/models/*.v),$(FINAL_RTL))

# Trial synthesis of the final slice by the base's rule and options, into the final revision's folder
synth-slice-final: $(FINAL_DIR)/rtl/applied
	$(MAKE) synth-slice SLICE_DIR=$(FINAL_DIR)/pme_slice SLICE_FILES='$(FINAL_RTL)'
