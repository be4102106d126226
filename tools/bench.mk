# ====================================================================
# bench.mk
# Testbench runs in the two simulators, all revisions
# ====================================================================

BENCH_TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

.PHONY: bench bench-fourstate bench-metal bench-metal-fourstate bench-metal-bad

# Every run of the bench, two-state, as the sign-off command runs it
bench: $(SOURCES)
	DESIGN_LIST=$(DESIGN_LIST) BENCH_SUFFIX=$(REVISION_SUFFIX) $(BENCH_TOOLS_DIR)/run_bench.sh verilator

# Every run of the bench in the four-state simulator
bench-fourstate: $(SOURCES)
	DESIGN_LIST=$(DESIGN_LIST) BENCH_SUFFIX=$(REVISION_SUFFIX) $(BENCH_TOOLS_DIR)/run_bench.sh poppy

# The metal revision, from its patched sources
bench-metal: metal-sources
	DESIGN_LIST=eco/design_metal.json BENCH_SUFFIX=_metal $(BENCH_TOOLS_DIR)/run_bench.sh verilator

bench-metal-fourstate: metal-sources
	DESIGN_LIST=eco/design_metal.json BENCH_SUFFIX=_metal $(BENCH_TOOLS_DIR)/run_bench.sh poppy

# The new run must fail on each broken copy of the metal RTL, and for the
# reason intended
BENCH_BAD_DIR = build/bench-bad

bench-metal-bad: metal-sources
	@mkdir -p $(BENCH_BAD_DIR) && \
	python3 $(METAL_SRC)/tests/results_sent_bad.py $(METAL_SRC) eco/design_metal.json $(BENCH_BAD_DIR) \
	  > $(BENCH_BAD_DIR)/cases.txt || exit 2; \
	missed=0; \
	while IFS='|' read -r name message; do \
	  log=build/tb/verilator_bad_$$name/results_sent.log; rm -f $$log; \
	  if DESIGN_LIST=$(BENCH_BAD_DIR)/$$name/design.json BENCH_SUFFIX=_bad_$$name \
	       $(BENCH_TOOLS_DIR)/run_bench.sh verilator results_sent > $(BENCH_BAD_DIR)/$$name/bench.txt 2>&1; then \
	    echo "$@ $$name: NOT caught, the run passed"; missed=1; \
	  elif grep -q "BENCH FAIL.*$$message" $$log; then \
	    echo "$@ $$name: caught, $$(grep -m1 'BENCH FAIL' $$log | cut -c1-110)"; \
	  else echo "$@ $$name: NOT caught for the reason intended"; missed=1; fi; \
	done < $(BENCH_BAD_DIR)/cases.txt; exit $$missed
