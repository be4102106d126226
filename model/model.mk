# ====================================================================
# model.mk
# Reference model, history mapping, residual and event checks
# ====================================================================

MODEL_DIR       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON    ?= python3
MODEL_LIMIT     ?= 120
MODEL_FAULTS    := no-quarter-wrap no-set-parity base-without-groups
RESIDUAL_FAULTS := no-rounding no-sign-extension clamp-9-bits clamp-10-bits wrap-11-bits \
                   relu-before-add truncating-model
MODEL_JOBS      ?= 4
RESULTS_FAULTS  := no-push-term pending-every-push no-pending fifo-empty-only late-event \
                   clear-wins id-final-feature final-without-event final-irq-without-bit-2 \
                   final-old-id

.PHONY: model-check model-fault residual-check residual-fault results-check results-fault

# Each planted fault must end its check with exit code 1 (checks failed).
# Any other code means the check could not run, which must not count as a
# detected fault. The faults run MODEL_JOBS at a time, each with its log.
# $(call run_faults,TARGET,SCRIPT,FAULTS)
define run_faults
	@logs=build/model-faults/$(1)-$(subst /,_,$(MODEL_DIR)); rm -rf $$logs && mkdir -p $$logs && \
	printf '%s\n' $(3) | xargs -P $(MODEL_JOBS) -I{} sh -c \
	  'PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_LIMIT) $(MODEL_PYTHON) $(2) --fault {} > '$$logs'/{}.log 2>&1; echo $$? > '$$logs'/{}.rc'; \
	missed=0; \
	for fault in $(3); do \
	  status=$$(cat $$logs/$$fault.rc 2>/dev/null || echo none); \
	  if [ "$$status" != 1 ]; then echo "$(1): fault $$fault not detected (exit code $$status)"; missed=1; fi; \
	done; \
	[ $$missed -eq 0 ] && echo "$(1): $(words $(3)) of $(words $(3)) faults detected"
endef

model-check:
	PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_LIMIT) $(MODEL_PYTHON) $(MODEL_DIR)/check_mapping.py

model-fault:
	$(call run_faults,model-fault,$(MODEL_DIR)/check_mapping.py,$(MODEL_FAULTS))

residual-check:
	PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_LIMIT) $(MODEL_PYTHON) $(MODEL_DIR)/check_residual.py

residual-fault:
	$(call run_faults,residual-fault,$(MODEL_DIR)/check_residual.py,$(RESIDUAL_FAULTS))

results-check:
	PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_LIMIT) $(MODEL_PYTHON) $(MODEL_DIR)/check_results_sent.py

results-fault:
	$(call run_faults,results-fault,$(MODEL_DIR)/check_results_sent.py,$(RESULTS_FAULTS))
