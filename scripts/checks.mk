# ====================================================================
# checks.mk
# Floorplan, spare cell, four-state, scan shift and equivalence checks
# ====================================================================

CHECKS_DIR   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHECKS_ROOT  := $(patsubst %/,%,$(dir $(CHECKS_DIR)))

include $(CHECKS_ROOT)/tools/checks.mk

CHECK_BUILD  = $(CHECKS_ROOT)/build/scan$(REVISION_SUFFIX)
FLOW_CONFIG ?= $(CHECKS_ROOT)/flow/config.mk
FLOW_RESULTS ?= $(or $(RESULTS),$(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/iseo_tcn/base)
FLOW_REPORTS ?= $(or $(REPORTS),$(CHECKS_ROOT)/build/flow/reports/ihp-sg13g2/iseo_tcn/base)

PLACED_DB         ?= $(FLOW_RESULTS)/3_place.odb
GLOBAL_PLACE_DB   ?= $(FLOW_RESULTS)/3_3_place_gp.odb
SCAN_CHAIN_REPORT ?= $(FLOW_REPORTS)/scan_chains.txt

RTL_FILES ?= $(shell python3 -c 'import json, os; d = json.load(open("$(CHECKS_ROOT)/design.json")); \
  print(" ".join(os.path.join("$(CHECKS_ROOT)", f) for f in d["files"]))')

KIT_CELLS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAMS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_MODELS = $(KIT_CELLS)/verilog/sg13g2_udp.v \
              $(KIT_CELLS)/verilog/sg13g2_stdcell.v \
              $(KIT_SRAMS)/verilog/$(HISTORY_SRAM).v \
              $(KIT_SRAMS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT_SRAMS)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_SRAMS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SLOW_LIBS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_SRAMS)/lib/$(HISTORY_SRAM)_slow_1p08V_125C.lib \
              $(KIT_SRAMS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Settings as the layout flow resolves them
flow_setting = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  print-$(1) | sed -n 's/^$(1): //p'

.PHONY: check-floorplan check-floorplan-bad check-fourstate check-fourstate-bad \
        check-fourstate-netlist check-scan-shift check-scan-shift-bad check-equiv equiv equiv-bad

# ====================================================================
# Placed block
# ====================================================================

floorplan_check = CHECK_DB=$(1) SCAN_CHAIN_REPORT=$(SCAN_CHAIN_REPORT) \
  MAX_ROUTING_LAYER="$$($(call flow_setting,MAX_ROUTING_LAYER))" \
  MACRO_PLACE_HALO="$$($(call flow_setting,MACRO_PLACE_HALO))" \
  $(PNR_SCRIPT) $(CHECKS_DIR)/check_floorplan.tcl > $(2) 2>&1

check-floorplan: $(PLACED_DB)
	@mkdir -p $(CHECK_BUILD)
	@$(call floorplan_check,$(PLACED_DB),$(CHECK_BUILD)/check_floorplan.log); status=$$?; \
	grep -v '^\[INFO' $(CHECK_BUILD)/check_floorplan.log; exit $$status

# Broken copies, each of which must fail in its own group
FLOORPLAN_BAD_CASES = macro_halo:halos orientation:orientation port_edge:ports layers:layers \
                      macro_reset:macro_reset scan_break:scan utilization:utilization

check-floorplan-bad: $(PLACED_DB)
	@mkdir -p $(CHECK_BUILD)/floorplan_bad
	@missed=0; \
	for pair in $(FLOORPLAN_BAD_CASES); do \
	  case=$${pair%%:*}; group=$${pair#*:}; \
	  base=$(CHECK_BUILD)/floorplan_bad/$$case; \
	  GOOD_DB=$(PLACED_DB) BAD_CASE=$$case BAD_DB=$$base.odb \
	    $(PNR_SCRIPT) $(CHECKS_ROOT)/tests/cases/floorplan_bad.tcl > $$base.make.log 2>&1 \
	    || { echo "$$case: broken copy not made"; tail -5 $$base.make.log; missed=1; continue; }; \
	  grep '^floorplan_bad:' $$base.make.log; \
	  $(call floorplan_check,$$base.odb,$$base.log); status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  $$group " $$base.log; then \
	    echo "$$case: caught"; grep -A2 '^FAIL' $$base.log; \
	  else \
	    echo "$$case: NOT caught (exit $$status)"; missed=1; \
	  fi; \
	done; exit $$missed

# ====================================================================
# Spare cells
# ====================================================================

# The spare clusters of flow/spare_cells.tcl in the final DEF: each full
# (18 cells, inputs on its tie nets, outputs unloaded), its flops clocked
# from a clock port, and no standard cell farther than SPARE_LIMIT_UM from
# the centre of a full cluster.
SPARE_BUILD    = $(CHECKS_ROOT)/build/spare$(REVISION_SUFFIX)
SPARE_DEF     ?= $(FLOW_RESULTS)/6_final.def
SPARE_LEF      = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_LIMIT_UM = 200

# --allow-used for a layout after a metal-only ECO: spares that the ECO
# wired into the logic are then listed, not failed, with the reach left to
# the free clusters. --functional-gate=NET with --clock-gates for an ECO
# that drives a spare clock gate's enable from logic: its enable
# register's D must then come from a logic cell, not from a tie or a port.
SPARE_REPORT_FLAGS ?=

spare_script = python3 $(CHECKS_DIR)/spare_report.py --lef $(SPARE_LEF) --limit $(SPARE_LIMIT_UM)
spare_report = $(spare_script) $(SPARE_REPORT_FLAGS)

.PHONY: spare-report spare-report-bad

spare-report: $(SPARE_DEF)
	@mkdir -p $(SPARE_BUILD)
	@$(spare_report) --def $(SPARE_DEF) --report $(SPARE_BUILD)/spare_report.rpt

# Broken copies of the DEF, each of which must fail in its own group: one
# cluster's cells removed, a spare flop moved 1000 um from its cluster, a
# spare gate input taken off its tie net. A revision whose spare flops
# stand behind clock gates adds its own cases.
SPARE_BAD_CASES = missing:clusters moved:clusters untied:ties $(SPARE_GATE_BAD_CASES)

# An ECO that drives a spare gate's enable from logic must also fail the
# gate check with its own flags on the layout it starts from, where D is
# on a tie-low (start), and without --functional-gate on its own layout
# (held)
SPARE_FUNCTIONAL_FLAGS = $(filter --functional-gate=%,$(SPARE_REPORT_FLAGS))
SPARE_HELD_FLAGS       = $(filter-out --functional-gate=%,$(SPARE_REPORT_FLAGS))
SPARE_START_DEF       ?= $(ECO_START)/6_final.def
SPARE_RULE_CASES       = $(if $(SPARE_FUNCTIONAL_FLAGS),start held)

spare-report-bad: $(SPARE_DEF) $(if $(SPARE_RULE_CASES),$(SPARE_START_DEF))
	@mkdir -p $(SPARE_BUILD)/bad
	@missed=0; \
	for pair in $(SPARE_BAD_CASES); do \
	  case=$${pair%%:*}; group=$${pair#*:}; \
	  base=$(SPARE_BUILD)/bad/$$case; \
	  python3 $(CHECKS_DIR)/spare_report.py --def $(SPARE_DEF) --break $$case --output $$base.def \
	    || { echo "$$case: broken copy not made"; missed=1; continue; }; \
	  $(spare_report) --def $$base.def > $$base.log 2>&1; status=$$?; \
	  rm -f $$base.def; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  $$group " $$base.log; then \
	    echo "$$case: caught"; grep -A2 '^FAIL' $$base.log; \
	  else \
	    echo "$$case: NOT caught (exit $$status)"; grep '^FAIL' $$base.log; missed=1; \
	  fi; \
	done; \
	for case in $(SPARE_RULE_CASES); do \
	  base=$(SPARE_BUILD)/bad/$$case; \
	  if [ $$case = start ]; then \
	    $(spare_report) --def $(SPARE_START_DEF) > $$base.log 2>&1; status=$$?; want='logic cell'; \
	  else \
	    $(spare_script) $(SPARE_HELD_FLAGS) --def $(SPARE_DEF) > $$base.log 2>&1; status=$$?; want=tie-low; \
	  fi; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  gates ' $$base.log && grep -q "/D is driven from .*, not from a $$want" $$base.log; then \
	    echo "$$case: caught"; grep -A2 '^FAIL' $$base.log; \
	  else \
	    echo "$$case: NOT caught (exit $$status)"; grep '^FAIL' $$base.log; missed=1; \
	  fi; \
	done; exit $$missed

# ====================================================================
# Layout comparison
# ====================================================================

# Outline, pins, macros and supply straps of the final revision's routed
# layout against those of the base. Each layout is first written out as
# floorplan data by the flow's own script.
COMPARE_BUILD   = $(CHECKS_ROOT)/build/compare
COMPARE_RESULTS = $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/iseo_tcn
COMPARE_FIRST  ?= $(COMPARE_RESULTS)/base/6_final.odb
COMPARE_SECOND ?= $(COMPARE_RESULTS)/final/6_final.odb

# $(call floorplan_data,DATABASE,DATA)
floorplan_data = FLOORPLAN_ODB=$(1) FLOORPLAN_DATA=$(2) \
  $(PNR_SCRIPT) $(CHECKS_ROOT)/flow/floorplan_data.tcl > $(2).log 2>&1

# $(call compare_run,FIRST_DATA,SECOND_DATA,LOG)
compare_run = COMPARE_FIRST=$(1) COMPARE_SECOND=$(2) \
  $(PNR_SCRIPT) $(CHECKS_DIR)/compare_layouts.tcl > $(3) 2>&1

.PHONY: compare-layouts compare-layouts-bad

compare-layouts: $(COMPARE_FIRST) $(COMPARE_SECOND)
	@mkdir -p $(COMPARE_BUILD)
	@for side in first second; do \
	  database=$$([ $$side = first ] && echo $(COMPARE_FIRST) || echo $(COMPARE_SECOND)); \
	  $(call floorplan_data,$$database,$(COMPARE_BUILD)/$$side.tcl) \
	    || { echo "compare-layouts: no floorplan data from $$database"; tail -5 $(COMPARE_BUILD)/$$side.tcl.log; exit 2; }; \
	done
	@$(call compare_run,$(COMPARE_BUILD)/first.tcl,$(COMPARE_BUILD)/second.tcl,$(COMPARE_BUILD)/compare.log); \
	status=$$?; grep -E '^(PASS|FAIL|  |compare_layouts)' $(COMPARE_BUILD)/compare.log; exit $$status

# The 150 MHz grade's routed layout against the base's, in a folder of
# its own
.PHONY: compare-layouts-150

compare-layouts-150:
	@$(MAKE) --no-print-directory compare-layouts COMPARE_SECOND=$(COMPARE_RESULTS)/grade150/6_final.odb \
	  COMPARE_BUILD=$(COMPARE_BUILD)_150

# Copies of the first layout, each with one object moved, must fail in
# that object's group and in no other
COMPARE_BAD_CASES = macro:macros pin:pins strap:straps

compare-layouts-bad: $(COMPARE_FIRST)
	@mkdir -p $(COMPARE_BUILD)/bad
	@$(call floorplan_data,$(COMPARE_FIRST),$(COMPARE_BUILD)/bad/good.tcl) \
	  || { echo "compare-layouts-bad: no floorplan data from $(COMPARE_FIRST)"; exit 2; }
	@missed=0; \
	for pair in $(COMPARE_BAD_CASES); do \
	  case=$${pair%%:*}; group=$${pair#*:}; \
	  base=$(COMPARE_BUILD)/bad/$$case; \
	  GOOD_DB=$(COMPARE_FIRST) BAD_CASE=$$case BAD_DB=$$base.odb \
	    $(PNR_SCRIPT) $(CHECKS_ROOT)/tests/cases/layout_bad.tcl > $$base.make.log 2>&1 \
	    || { echo "$$case: broken copy not made"; tail -5 $$base.make.log; missed=1; continue; }; \
	  grep '^layout_bad:' $$base.make.log; \
	  $(call floorplan_data,$$base.odb,$$base.tcl) \
	    || { echo "$$case: no floorplan data from the copy"; missed=1; continue; }; \
	  $(call compare_run,$(COMPARE_BUILD)/bad/good.tcl,$$base.tcl,$$base.log); status=$$?; \
	  if [ $$status -eq 1 ] && [ $$(grep -c '^FAIL' $$base.log) -eq 1 ] && grep -q "^FAIL  $$group " $$base.log; then \
	    echo "$$case: caught"; grep -E "^(FAIL|        )" $$base.log; \
	  else \
	    echo "$$case: NOT caught (exit $$status)"; grep '^FAIL' $$base.log; missed=1; \
	  fi; \
	done; exit $$missed

# ====================================================================
# Four-state simulation
# ====================================================================

FOURSTATE_TB   = $(CHECKS_DIR)/fourstate_tb.sv
FOURSTATE_TOP  = iseo_fourstate_tb
FOURSTATE_DB  ?= $(PLACED_DB)

# The failing copy: one output register loses its reset
FOURSTATE_BAD_FILE ?= rtl/iseo_axi_slave.sv
FOURSTATE_BAD_SED  ?= /^ *axi_awready *<= *1.b0;/d

# The 150 MHz grade runs from its own patched copy, made first, at its own
# clock. Base, final and metal keep the bench's 8.332 ns.
FOURSTATE_PERIOD_NS ?=
ifeq ($(REVISION),150)
FOURSTATE_PERIOD_NS = 6.666
check-fourstate check-fourstate-bad: grade150-sources
endif
ifeq ($(REVISION),sp)
check-fourstate check-fourstate-bad: sp-sources
endif

fourstate_run = cd $(1) && $(call fourstate_sim,$(FOURSTATE_TOP),$(FOURSTATE_TB) $(2) $(CELL_MODELS) \
  $(if $(FOURSTATE_PERIOD_NS),+period_ns=$(FOURSTATE_PERIOD_NS))) \
  > sim.log 2>&1; status=$$?; grep -E '^(fourstate|ERROR)' sim.log || tail -20 sim.log

check-fourstate:
	@rm -rf $(CHECK_BUILD)/fourstate && mkdir -p $(CHECK_BUILD)/fourstate
	@$(call fourstate_run,$(CHECK_BUILD)/fourstate,$(RTL_FILES)); \
	[ $$status -eq 0 ] && grep -q '^fourstate: PASS' sim.log

check-fourstate-netlist: $(FOURSTATE_DB)
	@rm -rf $(CHECK_BUILD)/fourstate_netlist && mkdir -p $(CHECK_BUILD)/fourstate_netlist
	@printf 'read_db %s\nwrite_verilog %s\n' $(FOURSTATE_DB) $(CHECK_BUILD)/fourstate_netlist/netlist.v \
	  > $(CHECK_BUILD)/fourstate_netlist/write_netlist.tcl
	@$(PNR_SCRIPT) $(CHECK_BUILD)/fourstate_netlist/write_netlist.tcl \
	  > $(CHECK_BUILD)/fourstate_netlist/write_netlist.log 2>&1
	@$(call fourstate_run,$(CHECK_BUILD)/fourstate_netlist,netlist.v); \
	[ $$status -eq 0 ] && grep -q '^fourstate: PASS' sim.log

check-fourstate-bad:
	@rm -rf $(CHECK_BUILD)/fourstate_bad && mkdir -p $(CHECK_BUILD)/fourstate_bad/rtl
	@cp $(RTL_FILES) $(CHECK_BUILD)/fourstate_bad/rtl/
	@bad=$(CHECK_BUILD)/fourstate_bad/rtl/$(notdir $(FOURSTATE_BAD_FILE)); \
	sed -i '$(FOURSTATE_BAD_SED)' $$bad; \
	if cmp -s $$bad $(CHECKS_ROOT)/$(FOURSTATE_BAD_FILE); then \
	  echo "check-fourstate-bad: '$(FOURSTATE_BAD_SED)' changed nothing in $(FOURSTATE_BAD_FILE)"; exit 1; fi; \
	diff $(CHECKS_ROOT)/$(FOURSTATE_BAD_FILE) $$bad || true
	@$(call fourstate_run,$(CHECK_BUILD)/fourstate_bad,$(addprefix rtl/,$(notdir $(RTL_FILES)))); \
	if [ $$status -ne 0 ] && grep -q '^fourstate: FAIL' sim.log; then \
	  echo "check-fourstate-bad: caught"; else echo "check-fourstate-bad: NOT caught"; exit 1; fi

# ====================================================================
# Scan shift on the final netlist
# ====================================================================

SCAN_SHIFT_BUILD  = $(CHECKS_ROOT)/build/scanshift$(REVISION_SUFFIX)
SCAN_SHIFT_TB     = $(CHECKS_DIR)/scan_shift_tb.sv
SCAN_SHIFT_TOP    = iseo_scan_shift_tb
SCAN_SHIFT_WALL_S ?= 600
FINAL_DB          ?= $(FLOW_RESULTS)/6_final.odb

# +define+GATES_CLOSED checks that every clock gate is closed after the
# resets
SCAN_SHIFT_DEFINES ?=

scan_shift_report = test -f $(SCAN_CHAIN_REPORT) || \
  { echo "scan_shift: FAIL, no chain report $(SCAN_CHAIN_REPORT)"; exit 1; }

# $(call scan_shift_netlist,WORK_DIR,DATABASE)
scan_shift_netlist = rm -rf $(1) && mkdir -p $(1) && \
  printf 'read_db %s\nwrite_verilog %s\n' $(2) $(1)/netlist.v > $(1)/write_netlist.tcl && \
  { $(PNR_SCRIPT) $(1)/write_netlist.tcl > $(1)/write_netlist.log 2>&1 && test -s $(1)/netlist.v || \
    { echo "scan_shift: FAIL, no netlist from $(2)"; tail -5 $(1)/write_netlist.log; exit 1; }; }

# $(call scan_shift_run,WORK_DIR,NETLIST,DEFINES)
scan_shift_run = cd $(1) && timeout $(SCAN_SHIFT_WALL_S) \
  $(call scan_shift_sim,$(SCAN_SHIFT_TOP),$(3) $(SCAN_SHIFT_TB) $(2) $(CELL_MODELS) +chains=$(SCAN_CHAIN_REPORT)) \
  > sim.log 2>&1; status=$$?; grep -E '^(scan_shift|ERROR|FATAL)' sim.log || tail -20 sim.log; \
  [ $$status -eq 0 ] || echo "scan_shift: simulator exit $$status"

check-scan-shift: $(FINAL_DB)
	@$(scan_shift_report)
	@$(call scan_shift_netlist,$(SCAN_SHIFT_BUILD)/good,$(FINAL_DB))
	@$(call scan_shift_run,$(SCAN_SHIFT_BUILD)/good,netlist.v,$(SCAN_SHIFT_DEFINES)); \
	[ $$status -eq 0 ] && grep -q '^scan_shift: PASS' sim.log

# Copies with chain 3 broken at its middle flip-flop, whose SCD is left
# open (cut) or joined to the scan input of the one before (skip). A
# revision with clock gates that must be closed before the shift adds its
# own cases.
SCAN_SHIFT_BAD_CASES = cut skip $(SCAN_SHIFT_GATE_BAD_CASES)

check-scan-shift-bad: $(FINAL_DB)
	@$(scan_shift_report)
	@$(call scan_shift_netlist,$(SCAN_SHIFT_BUILD)/bad,$(FINAL_DB))
	@missed=0; \
	for case in $(SCAN_SHIFT_BAD_CASES); do \
	  work=$(SCAN_SHIFT_BUILD)/bad/$$case; mkdir -p $$work; \
	  python3 $(CHECKS_ROOT)/tests/cases/scan_shift_bad.py --netlist $(SCAN_SHIFT_BUILD)/bad/netlist.v \
	    --chains $(SCAN_CHAIN_REPORT) --case $$case --output $$work/netlist.v \
	    || { echo "$$case: broken copy not made"; missed=1; continue; }; \
	  ( $(call scan_shift_run,$$work,netlist.v,$(SCAN_SHIFT_DEFINES)); exit $$status ); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^scan_shift: FAIL' $$work/sim.log; then \
	    echo "$$case: caught"; else echo "$$case: NOT caught (exit $$status)"; missed=1; fi; \
	done; exit $$missed

# ====================================================================
# Equivalence after global placement
# ====================================================================

EQUIV_WALL_S ?= 3600
export EQUIV_WALL_S

# Each revision checks its own sources and layout. The final revision's
# sources are the patched copy, made first.
check-equiv equiv: $(SOURCES) $(GLOBAL_PLACE_DB)
	@EQUIV_LIBS="$(SLOW_LIBS)" $(call equiv_run,$(CHECK_BUILD)/equiv,$(GLOBAL_PLACE_DB),$(RTL_FILES))

# Two flip-flops trade their D inputs in the netlist copy
equiv-bad: $(SOURCES) $(GLOBAL_PLACE_DB)
	@EQUIV_BREAK=1 EQUIV_LIBS="$(SLOW_LIBS)" \
	  $(call equiv_run,$(CHECK_BUILD)/equiv_bad,$(GLOBAL_PLACE_DB),$(RTL_FILES)); status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-bad: caught"; else echo "equiv-bad: NOT caught (exit $$status)"; exit 1; fi

# Synthesized netlist, guided by the stages that synthesis writes
EQUIV_NETLIST ?= $(SYNTH_DIR)/iseo_tcn.v
EQUIV_STAGES  ?= $(SYNTH_DIR)/stages

.PHONY: equiv-synth

equiv-synth: $(SOURCES) $(EQUIV_NETLIST)
	@test -d $(EQUIV_STAGES) || { echo "equiv-synth: no stages in $(EQUIV_STAGES)"; exit 1; }
	@EQUIV_HINTS=$(EQUIV_STAGES) EQUIV_LIBS="$(SLOW_LIBS)" \
	  $(call equiv_run,$(CHECK_BUILD)/equiv_synth,$(EQUIV_NETLIST),$(RTL_FILES))

# ====================================================================
# Mutant proofs on the base RTL
# ====================================================================

# Mutants that no test kills are proved equal to the design at its ports,
# from reset, with every input free. aclk runs at half the clk rate with
# aligned edges, as the clock unit drives it. The engine's modules are
# compared at their pins, so each proof holds for any engine behind them.
MUTANT_BUILD      = $(CHECKS_ROOT)/build/equiv_work/mutants
MUTANT_CASES      = $(CHECKS_ROOT)/tests/cases/mutants.txt
MUTANT_BOXES      = iseo_ingress iseo_bank_alloc iseo_tap_agu iseo_gather iseo_mac iseo_requant \
                    iseo_writeback iseo_hist_bank iseo_weight_bank
MUTANT_RTL_FILES  = $(shell python3 -c 'import json, os; d = json.load(open("$(CHECKS_ROOT)/design.json")); \
  print(" ".join(os.path.join("$(CHECKS_ROOT)", f) for f in d["files"]))')
MUTANT_WALL_S       ?= 600
MUTANT_CHECK_WALL_S ?= 1800

mutant_names = $(shell awk '$$2 == "$(1)" { print $$1 }' $(MUTANT_CASES))

# $(call mutant_run,CASE)
mutant_run = EQUIV_LIBS="$(SLOW_LIBS)" MUTANT_BOXES="$(MUTANT_BOXES)" MUTANT_WALL_S=$(MUTANT_WALL_S) \
  MUTANT_CHECK_WALL_S=$(MUTANT_CHECK_WALL_S) \
  $(call mutant_proof,$(MUTANT_BUILD)/$(1),$(1),$(MUTANT_CASES),$(MUTANT_RTL_FILES)) \
  > $(MUTANT_BUILD)/$(1).log 2>&1

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	@mkdir -p $(MUTANT_BUILD)
	@test -n "$(call mutant_names,equal)" || { echo "mutant-proofs: no cases in $(MUTANT_CASES)"; exit 1; }
	@failed=0; \
	for case in $(call mutant_names,equal); do \
	  $(call mutant_run,$$case); status=$$?; grep '^mutant_proof:' $(MUTANT_BUILD)/$$case.log; \
	  [ $$status -eq 0 ] || { echo "$$case: NOT proved (exit $$status)"; failed=1; }; \
	done; exit $$failed

# Mutants that a port sees must fail the proof with a difference
mutant-proofs-bad:
	@mkdir -p $(MUTANT_BUILD)
	@test -n "$(call mutant_names,differ)" || { echo "mutant-proofs-bad: no cases in $(MUTANT_CASES)"; exit 1; }
	@missed=0; \
	for case in $(call mutant_names,differ); do \
	  $(call mutant_run,$$case); status=$$?; grep '^mutant_proof:' $(MUTANT_BUILD)/$$case.log; \
	  if [ $$status -eq 1 ]; then echo "$$case: caught"; else echo "$$case: NOT caught (exit $$status)"; missed=1; fi; \
	done; exit $$missed

# ====================================================================
# Slack of the metal change
# ====================================================================

# The worst setup and hold of the change's paths in every mode and corner
# of the metal revision's sign-off run, and its fast hold against the
# base's run
ifeq ($(REVISION),fmetal)
ECO_SLACK_BUILD  = $(CHECKS_ROOT)/build/eco_slack_fmetal
ECO_SLACK_RUN    = $(CHECKS_ROOT)/build/signoff/iseo_tcn_fmetal
ECO_SLACK_BASE   = $(CHECKS_ROOT)/build/signoff/iseo_tcn_final
ECO_SLACK_MAP    = $(CHECKS_ROOT)/build/flow/reports/ihp-sg13g2/iseo_tcn/fmetal/eco_map.rpt
ECO_SLACK_WIDENED = 'u_regs.response_rdata[3]$$' 'u_regs.response_rdata[4]$$' 'spare_clock_enable$$'
ECO_SLACK_BAD_END = u_regs.response_rdata[4]$$
else
ECO_SLACK_BUILD  = $(CHECKS_ROOT)/build/eco_slack
ECO_SLACK_RUN    = $(CHECKS_ROOT)/build/signoff/iseo_tcn_metal
ECO_SLACK_BASE   = $(CHECKS_ROOT)/build/signoff/iseo_tcn
ECO_SLACK_MAP    = $(CHECKS_ROOT)/build/flow/reports/ihp-sg13g2/iseo_tcn/metal/eco_map.rpt
ECO_SLACK_WIDENED = 'u_regs.irq$$' 'u_regs.response_rdata[2]$$'
ECO_SLACK_BAD_END = u_regs.irq$$
endif

eco_slack = python3 $(CHECKS_DIR)/eco_slack.py --map $(ECO_SLACK_MAP) --widened $(ECO_SLACK_WIDENED)

.PHONY: eco-slack eco-slack-bad

eco-slack:
	@mkdir -p $(ECO_SLACK_BUILD)
	@$(eco_slack) --run $(ECO_SLACK_RUN) --base-run $(ECO_SLACK_BASE) --report $(ECO_SLACK_BUILD)/eco_slack.rpt

# A copy of the run whose slow-corner table gives the setup path into a
# widened register a slack of -0.010 ns must fail, and so must a widened
# register that no path reaches
eco-slack-bad:
	@rm -rf $(ECO_SLACK_BUILD)/bad && mkdir -p $(ECO_SLACK_BUILD)/bad
	@cp -r $(ECO_SLACK_RUN)/timing $(ECO_SLACK_BUILD)/bad/
	@table=$(ECO_SLACK_BUILD)/bad/timing/func/slow_1p08V_125C/sta.tsv; \
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); \
	found = [i for i, l in enumerate(lines) if l.startswith("slack\tmax\tsetup") and "\t" + sys.argv[2] in l]; \
	assert found, "no setup line of " + sys.argv[2]; f = lines[found[0]].split("\t"); f[4] = "-0.010"; \
	lines[found[0]] = "\t".join(f); open(path, "w").write("\n".join(lines))' $$table '$(ECO_SLACK_BAD_END)' || exit 2; \
	$(eco_slack) --run $(ECO_SLACK_BUILD)/bad --base-run $(ECO_SLACK_BASE) --report $(ECO_SLACK_BUILD)/bad/eco_slack.rpt \
	  > $(ECO_SLACK_BUILD)/bad/eco_slack.log; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  func slow' $(ECO_SLACK_BUILD)/bad/eco_slack.log; then \
	  echo "eco-slack-bad: caught"; grep '^FAIL' $(ECO_SLACK_BUILD)/bad/eco_slack.log; \
	else echo "eco-slack-bad: NOT caught (exit $$status)"; exit 1; fi
	@python3 $(CHECKS_DIR)/eco_slack.py --map $(ECO_SLACK_MAP) --widened $(ECO_SLACK_WIDENED) 'eco_absent_register$$' \
	  --run $(ECO_SLACK_RUN) --base-run $(ECO_SLACK_BASE) --report $(ECO_SLACK_BUILD)/bad/eco_slack_absent.rpt \
	  > $(ECO_SLACK_BUILD)/bad/eco_slack_absent.log; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  eco_absent_register .*not timed' $(ECO_SLACK_BUILD)/bad/eco_slack_absent.log; then \
	  echo "eco-slack-bad: absent register caught"; else echo "eco-slack-bad: absent register NOT caught (exit $$status)"; exit 1; fi

# ====================================================================
# Kept select terms of the final revision
# ====================================================================

# The register file's select terms are kept by name through the final's
# RTL, so that a metal-only change of the final can tap them. Each must
# stand in the synthesized netlist and in the routed DEF. The base's
# routed DEF, which keeps none, must fail.
KEPT_RTL      = $(CHECKS_ROOT)/build/final/src/rtl/iseo_regs.sv
KEPT_RESULTS  = $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/iseo_tcn
KEPT_NETLISTS = $(CHECKS_ROOT)/build/flow/synth_final/iseo_tcn.v $(KEPT_RESULTS)/final/6_final.def

kept_nets = python3 $(CHECKS_DIR)/kept_nets.py --rtl $(KEPT_RTL) --instance u_regs

.PHONY: kept-nets kept-nets-bad kept-nets-150 kept-nets-sp

kept-nets: final-sources
	@$(kept_nets) $(KEPT_NETLISTS)

# The same terms in the single-port derivative's netlist and routed DEF
kept-nets-sp: sp-sources
	@python3 $(CHECKS_DIR)/kept_nets.py --rtl $(CHECKS_ROOT)/build/sp/src/rtl/iseo_regs.sv --instance u_regs \
	  $(CHECKS_ROOT)/build/flow/synth_sp/iseo_tcn.v $(KEPT_RESULTS)/sp/6_final.def

# The same terms in the 150 MHz grade's netlist and routed DEF
kept-nets-150: grade150-sources
	@python3 $(CHECKS_DIR)/kept_nets.py --rtl $(CHECKS_ROOT)/build/grade150/src/rtl/iseo_regs.sv --instance u_regs \
	  $(CHECKS_ROOT)/build/flow/synth_150/iseo_tcn.v $(KEPT_RESULTS)/grade150/6_final.def

kept-nets-bad: final-sources
	@$(kept_nets) $(KEPT_RESULTS)/base/6_final.def > $(CHECKS_ROOT)/build/kept_nets_bad.log 2>&1; status=$$?; \
	grep -m3 -E '^(PASS|FAIL)|missing' $(CHECKS_ROOT)/build/kept_nets_bad.log; \
	if [ $$status -eq 1 ]; then echo "kept-nets-bad: the base's DEF fails, as it must"; \
	else echo "kept-nets-bad: NOT caught (exit $$status)"; exit 1; fi
