# ====================================================================
# eco.mk
# Patched sources of the final and metal revisions
# ====================================================================

ECO_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT  := $(abspath $(ECO_DIR)/..)
FINAL_SRC  = build/final/src
METAL_SRC  = build/metal/src
GRADE_SRC  = build/grade150/src
SP_SRC     = build/sp/src
FMETAL_SRC = build/fmetal/src

# Base sources that a patch may touch, and the scripts that the copies run
ECO_BASE_FILES = $(sort $(wildcard $(addprefix $(ECO_ROOT)/,rtl/*.sv tb/*.sv model/*.py model/*.mk tests/latency_probe.sv tests/results_sent_bad.py)))

.PHONY: final-sources metal-sources grade150-sources sp-sources fmetal-sources

final-sources: $(FINAL_SRC)/.patched

metal-sources: $(METAL_SRC)/.patched

grade150-sources: $(GRADE_SRC)/.patched

sp-sources: $(SP_SRC)/.patched

fmetal-sources: $(FMETAL_SRC)/.patched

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

# The 150 MHz grade, the single-port derivative and the drained level's
# metal-only revision are the final revision's copy with their own patch
# on top
# $(call final_copy,PATCH,FOLDER,NAME)
define final_copy
	@rm -rf $(2) && mkdir -p $(2)
	@cp -a $(FINAL_SRC)/. $(2)/ && rm -f $(2)/.patched $(2)/patch.log
	@cd $(2) && : > patch.log && ! [ -s $(ECO_ROOT)/$(1) ] || patch -p1 --forward --no-backup-if-mismatch --reject-file=- < $(ECO_ROOT)/$(1) > patch.log \
	  || { cat patch.log; echo "$(3): $(1) does not apply"; exit 1; }
	@grep -c '^patching file' $(2)/patch.log | xargs printf '$(3): %s files patched\n'
	@touch $(2)/.patched
endef

$(GRADE_SRC)/.patched: $(FINAL_SRC)/.patched $(ECO_DIR)/grade150.patch
	$(call final_copy,$(ECO_DIR)/grade150.patch,$(GRADE_SRC),grade150-sources)

$(SP_SRC)/.patched: $(FINAL_SRC)/.patched $(ECO_DIR)/sp.patch
	$(call final_copy,$(ECO_DIR)/sp.patch,$(SP_SRC),sp-sources)

$(FMETAL_SRC)/.patched: $(FINAL_SRC)/.patched $(ECO_DIR)/fmetal.patch
	$(call final_copy,$(ECO_DIR)/fmetal.patch,$(FMETAL_SRC),fmetal-sources)

# ====================================================================
# Model checks on the patched copies
# ====================================================================

# The Makefile also reads model/model.mk, which holds the recipes of these
# targets. Only their model folder is set here, to avoid a second recipe.
residual-check residual-fault: final-sources
residual-check residual-fault: MODEL_DIR = $(FINAL_SRC)/model

results-check results-fault: metal-sources
results-check results-fault: MODEL_DIR = $(METAL_SRC)/model

# RESULTS_SENT check and its faults on the final's copy
.PHONY: final-results-check final-results-fault

final-results-check final-results-fault: final-sources
	@$(MAKE) --no-print-directory -f $(FINAL_SRC)/model/model.mk $(patsubst final-%,%,$@)

# Level and event checks and their faults on the fmetal revision's copy
.PHONY: fmetal-drained-check fmetal-drained-fault fmetal-results-check fmetal-results-fault

fmetal-drained-check fmetal-drained-fault fmetal-results-check fmetal-results-fault: fmetal-sources
	@$(MAKE) --no-print-directory -f $(FMETAL_SRC)/model/model.mk $(patsubst fmetal-%,%,$@)
