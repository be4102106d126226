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
RESULTS_FAULTS  := no-push-term pending-every-push no-pending fifo-empty-only late-event \
                   clear-wins id-final-feature final-without-event final-irq-without-bit-2 \
                   final-old-id

.PHONY: model-check model-fault residual-check residual-fault results-check results-fault

model-check:
	PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_LIMIT) $(MODEL_PYTHON) $(MODEL_DIR)/check_mapping.py

# Each broken mapping must end with exit code 1 (checks failed). Any other code
# means the check could not run, which must not count as a detected fault.
model-fault:
	@for fault in $(MODEL_FAULTS); do \
	  PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_LIMIT) $(MODEL_PYTHON) $(MODEL_DIR)/check_mapping.py --fault $$fault; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "model-fault: fault $$fault not detected (exit code $$status)"; exit 1; \
	  fi; \
	done; \
	echo "model-fault: $(words $(MODEL_FAULTS)) of $(words $(MODEL_FAULTS)) faults detected"

residual-check:
	PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_LIMIT) $(MODEL_PYTHON) $(MODEL_DIR)/check_residual.py

# Same rule as model-fault: only exit code 1 counts as a detected fault
residual-fault:
	@for fault in $(RESIDUAL_FAULTS); do \
	  PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_LIMIT) $(MODEL_PYTHON) $(MODEL_DIR)/check_residual.py --fault $$fault > /dev/null; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "residual-fault: fault $$fault not detected (exit code $$status)"; exit 1; \
	  fi; \
	done; \
	echo "residual-fault: $(words $(RESIDUAL_FAULTS)) of $(words $(RESIDUAL_FAULTS)) faults detected"

results-check:
	PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_LIMIT) $(MODEL_PYTHON) $(MODEL_DIR)/check_results_sent.py

# Same rule as model-fault
results-fault:
	@for fault in $(RESULTS_FAULTS); do \
	  PYTHONDONTWRITEBYTECODE=1 timeout $(MODEL_LIMIT) $(MODEL_PYTHON) $(MODEL_DIR)/check_results_sent.py --fault $$fault > /dev/null; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "results-fault: fault $$fault not detected (exit code $$status)"; exit 1; \
	  fi; \
	done; \
	echo "results-fault: $(words $(RESULTS_FAULTS)) of $(words $(RESULTS_FAULTS)) faults detected"
