# ====================================================================
# eco.mk
# Patched sources of the final revision
# ====================================================================

ECO_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT  := $(abspath $(ECO_DIR)/..)
ECO_PATCH  = $(ECO_DIR)/final.patch
FINAL_SRC  = build/final/src

# Base sources that the patch may touch
ECO_BASE_FILES = $(sort $(wildcard $(addprefix $(ECO_ROOT)/,rtl/*.sv tb/*.sv model/*.py model/*.mk tests/latency_probe.sv)))

.PHONY: final-sources

final-sources: $(FINAL_SRC)/.patched

# The copy is made afresh whenever the patch or a base source changes
$(FINAL_SRC)/.patched: $(ECO_PATCH) $(ECO_BASE_FILES)
	@rm -rf $(FINAL_SRC) && mkdir -p $(FINAL_SRC)
	@cd $(ECO_ROOT) && cp --parents $(patsubst $(ECO_ROOT)/%,%,$(ECO_BASE_FILES)) $(abspath $(FINAL_SRC))/
	@cd $(FINAL_SRC) && : > patch.log && ! [ -s $(ECO_ROOT)/$(ECO_PATCH) ] || patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(ECO_ROOT)/$(ECO_PATCH) > patch.log \
	  || { cat patch.log; echo "final-sources: $(ECO_PATCH) does not apply"; exit 1; }
	@grep -c '^patching file' $(FINAL_SRC)/patch.log | xargs printf 'final-sources: %s files patched\n'
	@touch $@

# ====================================================================
# Reference model of the final revision
# ====================================================================

.PHONY: residual-check residual-fault

# Residual arithmetic over every input and factor, and its planted faults
residual-check residual-fault: final-sources
	@$(MAKE) --no-print-directory -f $(FINAL_SRC)/model/model.mk $@
