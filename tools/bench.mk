# ====================================================================
# bench.mk
# Testbench runs in the two simulators, all revisions
# ====================================================================

BENCH_TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

.PHONY: bench bench-fourstate bench-metal bench-metal-fourstate bench-metal-bad bench-final-bad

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

# ====================================================================
# Broken RESULTS_SENT copies
# ====================================================================

# The results_sent run must fail on each broken copy of the revision's RTL,
# and for the reason intended
BENCH_BAD_DIR = build/bench-bad

# $(call bench_bad,TARGET,SOURCES,DESIGN_LIST,REVISION)
define bench_bad
	@rm -rf $(BENCH_BAD_DIR)/$(4) && mkdir -p $(BENCH_BAD_DIR)/$(4) && \
	python3 tests/results_sent_bad.py $(2) $(3) $(BENCH_BAD_DIR)/$(4) > $(BENCH_BAD_DIR)/$(4)/cases.txt && \
	  [ -s $(BENCH_BAD_DIR)/$(4)/cases.txt ] || { echo "$(1): no broken copy written"; exit 2; }; \
	missed=0; \
	while IFS='|' read -r name message; do \
	  case_dir=$(BENCH_BAD_DIR)/$(4)/$$name; \
	  log=build/tb/verilator_$(4)_bad_$$name/results_sent.log; rm -f $$log; \
	  if DESIGN_LIST=$$case_dir/design.json BENCH_SUFFIX=_$(4)_bad_$$name \
	       $(BENCH_TOOLS_DIR)/run_bench.sh verilator results_sent > $$case_dir/bench.txt 2>&1; then \
	    echo "$(1) $$name: NOT caught, the run passed"; missed=1; \
	  elif grep -q "BENCH FAIL.*$$message" $$log; then \
	    echo "$(1) $$name: caught, $$(grep -m1 'BENCH FAIL' $$log | cut -c1-110)"; \
	  else echo "$(1) $$name: NOT caught for the reason intended"; missed=1; fi; \
	done < $(BENCH_BAD_DIR)/$(4)/cases.txt; exit $$missed
endef

bench-metal-bad: metal-sources
	$(call bench_bad,$@,$(METAL_SRC),eco/design_metal.json,metal)

bench-final-bad: final-sources
	$(call bench_bad,$@,$(FINAL_SRC),eco/design_final.json,final)
