# ====================================================================
# model.mk
# Reference model and history mapping checks
# ====================================================================

MODEL_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3
MODEL_LIMIT  ?= 120
MODEL_FAULTS := no-quarter-wrap no-set-parity base-without-groups

.PHONY: model-check model-fault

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
