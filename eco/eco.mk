# ====================================================================
# eco.mk
# Patched sources of the final and metal revisions
# ====================================================================

ECO_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT  := $(abspath $(ECO_DIR)/..)
FINAL_SRC  = build/final/src
METAL_SRC  = build/metal/src

# Base sources that a patch may touch
ECO_BASE_FILES = $(sort $(wildcard $(addprefix $(ECO_ROOT)/,rtl/*.sv tb/*.sv model/*.py model/*.mk tests/latency_probe.sv)))

.PHONY: final-sources metal-sources

final-sources: $(FINAL_SRC)/.patched

metal-sources: $(METAL_SRC)/.patched

# A copy is made afresh whenever its patch or a base source changes
# $(call patched_copy,PATCH,FOLDER,NAME)
define patched_copy
	@rm -rf $(2) && mkdir -p $(2)
	@cd $(ECO_ROOT) && cp --parents $(patsubst $(ECO_ROOT)/%,%,$(ECO_BASE_FILES)) $(abspath $(2))/
	@cd $(2) && : > patch.log && ! [ -s $(ECO_ROOT)/$(1) ] || patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(ECO_ROOT)/$(1) > patch.log \
	  || { cat patch.log; echo "$(3): $(1) does not apply"; exit 1; }
	@grep -c '^patching file' $(2)/patch.log | xargs printf '$(3): %s files patched\n'
	@touch $(2)/.patched
endef

$(FINAL_SRC)/.patched: $(ECO_DIR)/final.patch $(ECO_BASE_FILES)
	$(call patched_copy,$(ECO_DIR)/final.patch,$(FINAL_SRC),final-sources)

$(METAL_SRC)/.patched: $(ECO_DIR)/metal.patch $(ECO_BASE_FILES)
	$(call patched_copy,$(ECO_DIR)/metal.patch,$(METAL_SRC),metal-sources)

# ====================================================================
# Reference model of the final revision
# ====================================================================

.PHONY: residual-check residual-fault

# Residual arithmetic over every input and factor, and its planted faults
residual-check residual-fault: final-sources
	@$(MAKE) --no-print-directory -f $(FINAL_SRC)/model/model.mk $@

# ====================================================================
# Reference model of the metal revision
# ====================================================================

.PHONY: results-check results-fault

# RESULTS_SENT rule over the result path's cycle model, and its planted faults
results-check results-fault: metal-sources
	@$(MAKE) --no-print-directory -f $(METAL_SRC)/model/model.mk $@
