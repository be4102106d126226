# ====================================================================
# bench.mk
# Testbench runs in the two simulators, all revisions
# ====================================================================

BENCH_TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

.PHONY: bench bench-fourstate bench-metal bench-metal-fourstate bench-metal-bad bench-final-bad \
        bench-final-gate bench-final-gate-bad bench-sp-gate bench-sp-gate-bad bench-150-bad bench-sp-bad bench-sp-collision bench-sp-collision-bad \
        bench-fmetal-drained bench-fmetal-bad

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
# and for the reason intended, three copies at a time
# $(call bench_bad,TARGET,SOURCES,DESIGN_LIST,REVISION[,CASES,GROUP])
bench_bad = $(BENCH_TOOLS_DIR)/bench_bad.sh $(1) $(2) $(3) $(4) $(5) $(6)

bench-metal-bad: metal-sources
	@$(call bench_bad,$@,$(METAL_SRC),eco/design_metal.json,metal)

bench-final-bad: final-sources
	@$(call bench_bad,$@,$(FINAL_SRC),eco/design_final.json,final)

# The 150 MHz grade's cases add a copy whose ID reads the final's
bench-150-bad: grade150-sources
	@$(call bench_bad,$@,$(GRADE_SRC),eco/design_150.json,150)

# So do the single-port derivative's
bench-sp-bad: sp-sources
	@$(call bench_bad,$@,$(SP_SRC),eco/design_sp.json,sp)

# ====================================================================
# Engine gate monitor of the final revision
# ====================================================================

# Every run of the final bench inside the monitor of the engine gate's
# enable, on the RTL only, then the conditions that held the gate last
GATE_MONITOR = BENCH_TOP=iseo_gate_monitor_tb BENCH_EXTRA=$(abspath $(FINAL_SRC))/tests/engine_gate_monitor.sv

bench-final-gate: final-sources
	$(GATE_MONITOR) DESIGN_LIST=eco/design_final.json BENCH_SUFFIX=_final_gate $(BENCH_TOOLS_DIR)/run_bench.sh verilator
	@python3 $(FINAL_SRC)/tests/engine_gate_summary.py build/tb/verilator_final_gate

# The same monitor on the single-port derivative, whose engine gate,
# sequencer and register file are the final's, with the monitor's
# broken copies, among them the two mutants that survive the sign-off
# command on both
SP_GATE_MONITOR = BENCH_TOP=iseo_gate_monitor_tb BENCH_EXTRA=$(abspath $(SP_SRC))/tests/engine_gate_monitor.sv

bench-sp-gate: sp-sources
	$(SP_GATE_MONITOR) DESIGN_LIST=eco/design_sp.json BENCH_SUFFIX=_sp_gate $(BENCH_TOOLS_DIR)/run_bench.sh verilator
	@python3 $(SP_SRC)/tests/engine_gate_summary.py build/tb/verilator_sp_gate

bench-sp-gate-bad: sp-sources
	@$(SP_GATE_MONITOR) $(call bench_bad,$@,$(SP_SRC),eco/design_sp.json,sp_gate,$(SP_SRC)/tests/engine_gate_bad.py,monitor)

# Broken gate copies: under the monitor, and under the bench alone for
# the faults that the ports show
bench-final-gate-bad: final-sources
	@$(GATE_MONITOR) $(call bench_bad,$@,$(FINAL_SRC),eco/design_final.json,final_gate,$(FINAL_SRC)/tests/engine_gate_bad.py,monitor)
	@$(call bench_bad,$@,$(FINAL_SRC),eco/design_final.json,final_ports,$(FINAL_SRC)/tests/engine_gate_bad.py,ports)

# ====================================================================
# History bank collision monitor of the single-port derivative
# ====================================================================

# Every run of the derivative's bench inside the monitor of its history
# banks, on the RTL only, then the cases totalled over the runs
COLLISION_MONITOR = BENCH_TOP=iseo_collision_monitor_tb BENCH_EXTRA=$(abspath $(SP_SRC))/tests/bank_collision_monitor.sv
COLLISION_CASES   = $(SP_SRC)/tests/bank_collision_bad.py

bench-sp-collision: sp-sources
	$(COLLISION_MONITOR) DESIGN_LIST=eco/design_sp.json BENCH_SUFFIX=_sp_collision $(BENCH_TOOLS_DIR)/run_bench.sh verilator
	@python3 $(SP_SRC)/tests/bank_collision_summary.py build/tb/verilator_sp_collision eco/design_sp.json

# Broken copies under the bench with the wrapper's assertion, with the
# macro's model shell in its place, and under the monitor, whose summary
# must then fail on the distance of the two meetings
bench-sp-collision-bad: sp-sources
	@$(call bench_bad,$@,$(SP_SRC),eco/design_sp.json,sp_wrapper,$(COLLISION_CASES),wrapper)
	@$(call bench_bad,$@,$(SP_SRC),eco/design_sp.json,sp_guard,$(COLLISION_CASES),guard)
	@$(COLLISION_MONITOR) $(call bench_bad,$@,$(SP_SRC),eco/design_sp.json,sp_monitor,$(COLLISION_CASES),monitor)
	@for case in read_early writeback_late; do \
	  log=build/tb/verilator_sp_monitor_bad_$$case; \
	  if python3 $(SP_SRC)/tests/bank_collision_summary.py $$log eco/design_sp.json workload > $$log/summary.txt; then \
	    echo "$@ $$case: NOT caught, the summary passed"; exit 1; \
	  elif grep -q 'one edge' $$log/summary.txt; then \
	    echo "$@ $$case: caught, $$(grep -m1 'one edge' $$log/summary.txt)"; \
	  else \
	    echo "$@ $$case: NOT caught for the reason intended"; exit 1; \
	  fi; \
	done

# ====================================================================
# Drained level of the fmetal revision
# ====================================================================

# Every run of the fmetal bench inside the monitor of the level register,
# which compares the level with the bench's port reference at every edge,
# checks the sample edge of every STATUS read that the bench judged and
# that the level's clock runs at every edge where its D and Q differ. The
# summary totals the level clock's counts and the closest cases over the
# runs, and fails on a case never reached or a log without its counts.
DRAINED_MONITOR = BENCH_TOP=iseo_drained_monitor_tb BENCH_EXTRA=$(abspath $(FMETAL_SRC))/tests/drained_monitor.sv
DRAINED_CASES   = $(FMETAL_SRC)/tests/drained_bad.py

bench-fmetal-drained: fmetal-sources
	$(DRAINED_MONITOR) DESIGN_LIST=eco/design_fmetal.json BENCH_SUFFIX=_fmetal_drained $(BENCH_TOOLS_DIR)/run_bench.sh verilator
	@python3 $(FMETAL_SRC)/tests/drained_summary.py build/tb/verilator_fmetal_drained eco/design_fmetal.json

# Broken level copies under the bench alone, and the reset value, which
# only the monitor can see, under the monitor
bench-fmetal-bad: fmetal-sources
	@$(call bench_bad,$@,$(FMETAL_SRC),eco/design_fmetal.json,fmetal,$(DRAINED_CASES),ports)
	@$(DRAINED_MONITOR) $(call bench_bad,$@,$(FMETAL_SRC),eco/design_fmetal.json,fmetal_monitor,$(DRAINED_CASES),monitor)
