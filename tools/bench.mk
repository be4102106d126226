# ====================================================================
# bench.mk
# Testbench runs in the two simulators
# ====================================================================

BENCH_TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

.PHONY: bench bench-fourstate

# Every run of the bench, two-state, as the sign-off command runs it
bench: $(SOURCES)
	DESIGN_LIST=$(DESIGN_LIST) BENCH_SUFFIX=$(REVISION_SUFFIX) $(BENCH_TOOLS_DIR)/run_bench.sh verilator

# Every run of the bench in the four-state simulator
bench-fourstate: $(SOURCES)
	DESIGN_LIST=$(DESIGN_LIST) BENCH_SUFFIX=$(REVISION_SUFFIX) $(BENCH_TOOLS_DIR)/run_bench.sh poppy
