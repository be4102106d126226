# ====================================================================
# Makefile
# Synthesis and layout of iseo_tcn
# ====================================================================

# ====================================================================
# Revisions
# ====================================================================

# make REVISION=final TARGET runs a target on the final revision, and
# REVISION=metal on the metal revision. The base keeps every path and
# setting it was signed off with. The final revision is a flow variant of
# its own, with the patched sources of the ECO and the floorplan of the
# base layout. The metal revision is the base layout with a change on its
# spare cells, made by a scripted stage on the base's routed database.
# REVISION=150 is the final revision's 150 MHz grade, a flow variant with
# its own constraints, patch on the final's sources and results.
# REVISION=sp is the derivative with single-port history banks, a flow
# variant with its own patch on the final's sources, outline, floorplan
# and power grid. REVISION=fmetal is the final layout with the drained
# level on its spare cells, made like the metal revision's from the
# final's routed database.
REVISION ?= base

ifeq ($(REVISION),base)
FLOW_CONFIG     = flow/config.mk
LAYOUT_SETTINGS = flow/config.mk
DESIGN_LIST     = design.json
SOURCES         =
REVISION_SUFFIX =
ECO_VARIANT     = eco
SIGNOFF_CONFIG  = signoff/iseo_tcn.toml
LATENCY_PROBE   = latency-probe
CTS_HOOKS       =
PLACE_HOOKS     =
else ifeq ($(REVISION),final)
FLOW_CONFIG     = flow/final.mk
LAYOUT_SETTINGS = flow/config.mk flow/final.mk
DESIGN_LIST     = eco/design_final.json
SOURCES         = final-sources
REVISION_SUFFIX = _final
ECO_VARIANT     = final_eco
SIGNOFF_CONFIG  = signoff/iseo_tcn_final.toml
LATENCY_PROBE   = latency-probe-final
CTS_HOOKS       = flow/post_cts_final.tcl
PLACE_HOOKS     = flow/pre_global_place_final.tcl
else ifeq ($(REVISION),metal)
FLOW_CONFIG     = flow/metal.mk
LAYOUT_SETTINGS = flow/config.mk flow/metal.mk
DESIGN_LIST     = eco/design_metal.json
SOURCES         = metal-sources
REVISION_SUFFIX = _metal
ECO_VARIANT     = metal_eco
SIGNOFF_CONFIG  = signoff/iseo_tcn_metal.toml
LATENCY_PROBE   = latency-probe-metal
CTS_HOOKS       =
PLACE_HOOKS     =
# No placement or tree of its own: the checks read the ECO layout, with
# the base's chains
PLACED_DB         = $(RESULTS)/6_final.odb
GLOBAL_PLACE_DB   = $(RESULTS)/6_final.odb
SCAN_CHAIN_REPORT = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/scan_chains.txt
# The spares that the change uses are listed as used
SPARE_REPORT_FLAGS = --allow-used
else ifeq ($(REVISION),150)
FLOW_CONFIG     = flow/grade150.mk
LAYOUT_SETTINGS = flow/config.mk flow/final.mk flow/grade150.mk
DESIGN_LIST     = eco/design_150.json
SOURCES         = grade150-sources
REVISION_SUFFIX = _150
ECO_VARIANT     = grade150_eco
SIGNOFF_CONFIG  = signoff/iseo_tcn_150.toml
LATENCY_PROBE   = latency-probe-150
CTS_HOOKS       = flow/post_cts_final.tcl
PLACE_HOOKS     = flow/pre_global_place_final.tcl
else ifeq ($(REVISION),sp)
FLOW_CONFIG     = flow/sp.mk
LAYOUT_SETTINGS = flow/config.mk flow/sp.mk
DESIGN_LIST     = eco/design_sp.json
SOURCES         = sp-sources
REVISION_SUFFIX = _sp
ECO_VARIANT     = sp_eco
SIGNOFF_CONFIG  = signoff/iseo_tcn_sp.toml
LATENCY_PROBE   = latency-probe-sp
CTS_HOOKS       = flow/post_cts_final.tcl
PLACE_HOOKS     = flow/pre_global_place_final.tcl
else ifeq ($(REVISION),fmetal)
FLOW_CONFIG     = flow/fmetal.mk
LAYOUT_SETTINGS = flow/config.mk flow/final.mk flow/fmetal.mk
DESIGN_LIST     = eco/design_fmetal.json
SOURCES         = fmetal-sources
REVISION_SUFFIX = _fmetal
ECO_VARIANT     = fmetal_eco
SIGNOFF_CONFIG  = signoff/iseo_tcn_fmetal.toml
LATENCY_PROBE   = latency-probe-fmetal
CTS_HOOKS       =
PLACE_HOOKS     =
PLACED_DB         = $(RESULTS)/6_final.odb
GLOBAL_PLACE_DB   = $(RESULTS)/6_final.odb
SCAN_CHAIN_REPORT = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/final/scan_chains.txt
# The change drives the clk spare gate's enable register from logic, so the
# gate is closed after the resets as in the final. The final's settings,
# read below, would replace these check settings, so they are marked
# override.
override SPARE_REPORT_FLAGS        = --allow-used --clock-gates --functional-gate=spare_clock
override SPARE_GATE_BAD_CASES      = ungated:gates gate_high:gates gate_other:gates \
                                     enable_high:gates enable_low:gates
override SCAN_SHIFT_DEFINES        = +define+GATES_CLOSED
override SCAN_SHIFT_GATE_BAD_CASES = open enable_high
else
$(error REVISION is base, final, metal, 150, sp or fmetal, not '$(REVISION)')
endif

include $(FLOW_CONFIG)

FLOW_VARIANT ?= base
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)
RESULTS       = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
STAMPS        = $(WORK_HOME)/stamps$(REVISION_SUFFIX)
REPORTS       = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
LOGS          = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
IMAGES        = $(WORK_HOME)/images$(REVISION_SUFFIX)
RUN_RECORDS   = $(WORK_HOME)/runs$(REVISION_SUFFIX).txt

ifeq ($(origin SYNTH_RTL_FILES),undefined)
SYNTH_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_LIST)"))["files"]))')
endif
RTL_FILES = $(addprefix $(CURDIR)/,$(SYNTH_RTL_FILES))

# The stock flow, with this design's settings
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG))

# A script of our own in the flow's environment: $(call flow_script,SCRIPT,LOG)
flow_script = $(FLOW) run RUN_SCRIPT=$(FLOW_DIR)/$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null

# Pictures need the open tool's viewer, which the layout tool lacks.
IMAGE_EXE ?= $(shell command -v openroad)
# $(call flow_image,STAGE,PICTURE,GRID)
flow_image = mkdir -p $(IMAGES) && IMAGE_DEF=$(RESULTS)/$(1).def IMAGE_FILE=$(IMAGES)/$(2).png IMAGE_GRID=$(3) QT_QPA_PLATFORM=offscreen \
  $(FLOW) run OPENROAD_EXE=$(IMAGE_EXE) RUN_SCRIPT=$(FLOW_DIR)/image.tcl RUN_LOG_NAME_STEM=$(2)_image > /dev/null

.PHONY: synth floorplan place place-paths region-report global-place cts global-route route final eco eco-report clock-report \
        eco-wires-bad \
        clock-report-bad \
        ci-flow clean-flow FORCE

# ====================================================================
# Content stamps
# ====================================================================

# A stage reruns only when the hash of its inputs changes. The stamp is
# rewritten only then, so make's dates follow the content. A missing
# input fails the stamp.
# $(call stamp,INPUT FILES,SETTINGS)
stamp = @mkdir -p $(@D) && sha256sum $(1) > $@.list && echo '$(2)' >> $@.list && \
  sha256sum < $@.list > $@.new && rm $@.list && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

# ====================================================================
# Synthesis
# ====================================================================

SYNTH_SDC_FILES ?= constraints/iseo_tcn_func.sdc constraints/iseo_tcn_shift.sdc
SYNTH_OUTPUTS   = $(SYNTH_NETLIST_FILES) $(SDC_FILE)

synth: $(SYNTH_OUTPUTS)

$(STAMPS)/synth.sha: $(SOURCES) FORCE
	$(call stamp,$(SYNTH_RTL_FILES) $(SYNTH_SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTH_RTL_FILES))

$(SYNTH_OUTPUTS) &: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) HISTORY_SRAM=$(HISTORY_SRAM) \
	SYNTH_SDC_FILES="$(SYNTH_SDC_FILES)" SYNTH_RTL="$(SYNTH_RTL_FILES)" NUM_CORES=$(NUM_CORES) \
	  $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/synth.log

# ====================================================================
# Floorplan
# ====================================================================

# The base revision builds its floorplan and power grid. The final one
# takes outline, rows, pins, SRAM places, halos and grid from the base's
# routed database, so its grid step only joins the supplies and checks.
FLOORPLAN_SCRIPTS_base  = flow/floorplan.tcl flow/tracks.tcl flow/pdn.tcl
FLOORPLAN_SCRIPTS_final = flow/floorplan_data.tcl flow/floorplan_final.tcl flow/floorplan_supplies.tcl \
                          flow/tracks.tcl flow/pdn_final.tcl $(FLOORPLAN_ODB)

define floorplan_base
	$(call flow_script,floorplan.tcl,2_0_floorplan_def)
	$(FLOW) do-floorplan > /dev/null
endef

define floorplan_final
	$(call flow_script,floorplan_data.tcl,2_0_base_floorplan)
	$(call flow_script,floorplan_final.tcl,2_0_floorplan_def)
	$(FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell > /dev/null
	$(call flow_script,pdn_final.tcl,2_4_floorplan_pdn)
	$(FLOW) do-2_floorplan do-2_floorplan.sdc > /dev/null
endef

# The 150 MHz grade takes the base's floorplan as the final revision does
FLOORPLAN_SCRIPTS_150 = $(FLOORPLAN_SCRIPTS_final)
floorplan_150         = $(floorplan_final)

# The derivative builds its own outline, floorplan and power grid
FLOORPLAN_SCRIPTS_sp = flow/floorplan_sp.tcl flow/floorplan_spares_sp.tcl flow/tracks.tcl flow/pdn_sp.tcl

define floorplan_sp
	$(call flow_script,floorplan_sp.tcl,2_0_floorplan_def)
	$(FLOW) do-floorplan > /dev/null
endef

FLOORPLAN_INPUTS = $(SYNTH_OUTPUTS) $(LAYOUT_SETTINGS) $(FLOORPLAN_SCRIPTS_$(REVISION)) \
                   flow/report_stage.tcl flow/image.tcl tools/tools.mk $(wildcard flow/scan_insert.tcl)

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(SYNTH_OUTPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST_FILES) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth > /dev/null
	$(floorplan_$(REVISION))
	REPORT_STAGE=floorplan REPORT_ODB=$@ $(call flow_script,report_stage.tcl,2_5_floorplan_report)
	$(call flow_image,floorplan,floorplan,1)

# ====================================================================
# Placement
# ====================================================================

PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(LAYOUT_SETTINGS) \
               flow/report_stage.tcl flow/check_flow.tcl flow/image.tcl \
               $(wildcard flow/first_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl) $(PLACE_HOOKS)

global-place: $(RESULTS)/3_3_place_gp.odb

place: $(RESULTS)/3_place.odb

$(STAMPS)/global_place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.sha
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > /dev/null
	REPORT_STAGE=global_place REPORT_ODB=$@ $(call flow_script,report_stage.tcl,3_3_place_gp_report)
	@cat $(REPORTS)/global_place_summary.rpt

$(STAMPS)/detail_place.sha: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$(RESULTS)/3_3_place_gp.odb $(LAYOUT_SETTINGS) flow/report_stage.tcl flow/check_flow.tcl flow/image.tcl)

$(RESULTS)/3_place.odb: $(STAMPS)/detail_place.sha
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > /dev/null
	REPORT_STAGE=detail_place REPORT_ODB=$@ $(call flow_script,report_stage.tcl,3_6_place_report)
	$(call flow_image,detail_place,placement,0)
	@cat $(REPORTS)/detail_place_summary.rpt
	$(call stage_checks,detail_place,$@)

# ====================================================================
# Clock tree
# ====================================================================

CTS_INPUTS = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(SYNTH_DIR)/iseo_tcn_func.sdc \
             $(SYNTH_DIR)/iseo_tcn_shift.sdc $(LAYOUT_SETTINGS) flow/pre_cts.tcl flow/post_cts.tcl $(CTS_HOOKS) \
             flow/modes.tcl flow/clock_balance.tcl flow/report_stage.tcl \
             flow/report_timing.tcl scripts/clock_report.tcl scripts/run_record.py \
             tools/tools.mk tools/layout_settings.tcl

cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(FLOW) do-4_1_cts do-4_cts > /dev/null
	@grep -E '^(pre_cts|clock_balance):' $(LOGS)/4_1_cts.log
	REPORT_STAGE=cts REPORT_ODB=$@ $(call flow_script,report_stage.tcl,4_2_cts_report)
	$(call corner_timing,cts,$@,placement)
	$(call clock_report,cts,$@,placement)
	$(call run_record,cts)

# ====================================================================
# Clock reports
# ====================================================================

# The tree's groups after the tree and after routing, with their checks
ifeq ($(filter metal fmetal,$(REVISION)),)
clock-report: $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb
	$(call clock_report,cts,$(RESULTS)/4_cts.odb,placement)
	$(call clock_report,route,$(RESULTS)/5_route.odb,$(RESULTS)/5_route.spef)
else
clock-report: $(RESULTS)/6_final.gds
	$(call clock_report,final,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef)
endif

CLOCK_BAD = $(WORK_HOME)/clock_bad$(REVISION_SUFFIX)

# A copy whose SRAM branch hangs on a register leaf must fail the lead
clock-report-bad: $(RESULTS)/4_cts.odb
	@rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	GOOD_DB=$(RESULTS)/4_cts.odb BAD_DB=$(CLOCK_BAD)/4_cts.odb \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/clock_bad.tcl RUN_LOG_NAME_STEM=clock_bad > /dev/null
	@CLOCK_ODB=$(CLOCK_BAD)/4_cts.odb CLOCK_PARASITICS=placement \
	  CLOCK_SDC=$(SYNTH_DIR)/iseo_tcn_func.sdc CLOCK_REPORT=$(CLOCK_BAD)/clocks.rpt \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_bad_report \
	  > /dev/null 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(CLOCK_BAD)/clocks.rpt; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  sram-lead' $(CLOCK_BAD)/clocks.rpt; then \
	  echo "clock-report-bad: caught"; else echo "clock-report-bad: NOT caught (exit $$status)"; exit 1; fi
	$(if $(SRAM_LEAD_DERATED_MIN),$(sram_lead_bad))

# The same copy must fail the derated lead
define sram_lead_bad
	@LEAD_ODB=$(CLOCK_BAD)/4_cts.odb LEAD_PARASITICS=placement LEAD_SDC=$(SYNTH_DIR)/iseo_tcn_func.sdc \
	  LEAD_REPORT=$(CLOCK_BAD)/sram_lead.rpt \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/sram_lead.tcl RUN_LOG_NAME_STEM=clock_bad_sram_lead \
	  > /dev/null 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  sram-lead' $(CLOCK_BAD)/sram_lead.rpt; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  sram-lead' $(CLOCK_BAD)/sram_lead.rpt; then \
	  echo "clock-report-bad: derated lead caught"; else echo "clock-report-bad: derated lead NOT caught (exit $$status)"; exit 1; fi
endef

# ====================================================================
# Global route
# ====================================================================

GRT_INPUTS = $(RESULTS)/4_cts.odb $(LAYOUT_SETTINGS) flow/pre_global_route.tcl flow/post_global_route.tcl $(GRT_HOOKS) \
             flow/modes.tcl flow/clock_balance.tcl \
             flow/report_stage.tcl flow/report_timing.tcl scripts/congestion_map.py \
             scripts/run_record.py tools/tools.mk

global-route: $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(GRT_INPUTS))

# The router writes its congestion report only when an edge overflows,
# so the report of an earlier run is removed first.
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $(REPORTS)/congestion.rpt
	$(FLOW) do-5_1_grt > /dev/null
	REPORT_STAGE=grt REPORT_ODB=$@ REPORT_PARASITICS=global_routing $(call flow_script,report_stage.tcl,5_1_grt_report)
	@mkdir -p $(IMAGES)
	python3 scripts/congestion_map.py --guides $(RESULTS)/route.guide --def $(RESULTS)/grt.def \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(ADDITIONAL_LEFS) \
	  --adjustments "$(GRT_LAYER_ADJUSTMENTS)" $$(test -f $(REPORTS)/congestion.rpt && echo --overflow $(REPORTS)/congestion.rpt) \
	  --image $(IMAGES)/congestion.png --table $(REPORTS)/congestion_map.rpt
	@grep -E '^clock_balance:|GRT-9011' $(LOGS)/5_1_grt.log
	$(call corner_timing,grt,$@,global_routing)
	$(call run_record,grt)

# ====================================================================
# Detailed route
# ====================================================================

ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb $(LAYOUT_SETTINGS) flow/pre_detail_route.tcl flow/extract.tcl \
               scripts/route_gate.py scripts/clock_report.tcl $(ROUTE_HOOKS)

route: $(RESULTS)/5_route.odb

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))

# Markers left by the router after its last pass
route_markers = $$(grep -o 'Number of violations = [0-9]*' $(LOGS)/5_2_route.log | tail -1 | grep -o '[0-9]*$$')

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	python3 scripts/route_gate.py $(REPORTS)/grt_timing.rpt $(LOGS)/5_1_grt.log $(ROUTE_GATE_SETUP) $(ROUTE_GATE_HOLD)
	timeout $(ROUTE_WALL_S) $(FLOW) do-5_2_route > /dev/null
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc > /dev/null
	EXTRACT_ODB=$@ EXTRACT_SPEF=$(RESULTS)/5_route.spef $(call flow_script,extract.tcl,5_4_route_extract)
	REPORT_STAGE=route REPORT_ODB=$@ REPORT_PARASITICS=$(RESULTS)/5_route.spef \
	  $(call flow_script,report_stage.tcl,5_5_route_report)
	$(call corner_timing,route,$@,$(RESULTS)/5_route.spef)
	$(call clock_report,route,$@,$(RESULTS)/5_route.spef)
	$(call run_record,route)
	@markers=$(route_markers); echo "router markers: $${markers:-none found}"; [ "$${markers:-1}" -eq 0 ]

# ====================================================================
# Final database, DEF, GDS, netlist and pictures
# ====================================================================

ifeq ($(filter metal fmetal,$(REVISION)),)

FINAL_INPUTS = $(RESULTS)/5_route.odb $(LAYOUT_SETTINGS) flow/image.tcl flow/report_stage.tcl \
               flow/report_timing.tcl flow/check_routes.tcl

final: $(RESULTS)/6_final.gds

$(STAMPS)/final.sha: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(FINAL_INPUTS))

$(RESULTS)/6_final.gds: $(STAMPS)/final.sha
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > /dev/null
	$(FLOW) do-gds > /dev/null
	REPORT_STAGE=final REPORT_ODB=$(RESULTS)/6_final.odb REPORT_PARASITICS=$(RESULTS)/6_final.spef \
	  $(call flow_script,report_stage.tcl,6_2_final_report)
	$(call flow_image,final,route,0)
	$(call corner_timing,final,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef)
	@CHECK_ODB=$(RESULTS)/6_final.odb CHECK_REPORT=$(REPORTS)/6_final_drc.rpt \
	  $(call flow_script,check_routes.tcl,6_3_final_check); echo $$? > $(REPORTS)/6_final_check.status; \
	grep '^check_routes:' $(LOGS)/6_3_final_check.log || true
	$(call run_record,final)
	@exit $$(cat $(REPORTS)/6_final_check.status)
	@ls -l $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(RESULTS)/6_final.v \
	  $(RESULTS)/6_final.sdc $(IMAGES)/route.png

else

# The metal revision's layout is the base's routed database with the
# change mapped onto free spares, only the changed nets routed again and
# every other wire held. Its cells, their places and the fill are the
# base's. The fmetal revision is made the same way from the final's.
METAL_ECO_INPUTS = $(ECO_START)/6_final.odb $(ECO_START)/6_final.def $(ECO_START)/6_final.sdc \
                   $(LAYOUT_SETTINGS) $(ECO_MAP_SCRIPT) flow/eco_metal_route.tcl flow/eco_metal_load.tcl \
                   scripts/eco_splice.py flow/image.tcl flow/report_stage.tcl flow/report_timing.tcl \
                   flow/check_routes.tcl

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef: $(RESULTS)/6_final.gds
	@test -f $@

$(STAMPS)/metal_eco.sha: $(SYNTH_OUTPUTS) FORCE
	@test -f $(ECO_START)/6_final.odb || { echo "$(REVISION): $(ECO_START)/6_final.odb is not built"; exit 1; }
	$(call stamp,$(METAL_ECO_INPUTS))

$(RESULTS)/6_final.gds: $(STAMPS)/metal_eco.sha
	@rm -rf $(RESULTS) && mkdir -p $(RESULTS) $(REPORTS) $(IMAGES)
	ECO_ODB=$(ECO_START)/6_final.odb ECO_DEF=$(RESULTS)/7_1_eco_patched.def ECO_NETS=$(RESULTS)/7_1_eco_nets.txt \
	  ECO_TAPS=$(RESULTS)/7_1_eco_taps.txt ECO_MAP=$(REPORTS)/eco_map.rpt $(call flow_script,$(notdir $(ECO_MAP_SCRIPT)),7_1_eco_map)
	@grep '^eco_[a-z]*:' $(LOGS)/7_1_eco_map.log
	ECO_DEF=$(RESULTS)/7_1_eco_patched.def ECO_NETS=$(RESULTS)/7_1_eco_nets.txt ECO_TAPS=$(RESULTS)/7_1_eco_taps.txt \
	  ECO_BRANCHES=$(RESULTS)/7_2_eco_branches.txt ECO_DRC=$$(realpath $(REPORTS))/7_2_eco_drc.rpt \
	  ECO_ROUTED_DEF=$(RESULTS)/7_2_eco_routed.def $(call flow_script,eco_metal_route.tcl,7_2_eco_route)
	@grep -E '^eco_metal_route:|Completing 100%|Total wire length =' $(LOGS)/7_2_eco_route.log | tail -5
	python3 scripts/eco_splice.py $(RESULTS)/7_1_eco_patched.def $(RESULTS)/7_2_eco_routed.def \
	  $(RESULTS)/7_1_eco_nets.txt $(RESULTS)/7_3_eco.def --branches $(RESULTS)/7_2_eco_branches.txt
	python3 scripts/eco_wires.py $(RESULTS)/7_2_eco_routed.def $(RESULTS)/7_1_eco_nets.txt \
	  $(RESULTS)/7_2_eco_branches.txt $(REPORTS)/eco_wires.rpt
	ECO_DEF=$(RESULTS)/7_3_eco.def ECO_OUT=$(RESULTS)/6_1_fill.odb $(call flow_script,eco_metal_load.tcl,7_3_eco_load)
	cp $(ECO_START)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(RESULTS)/6_final.sdc
	$(FLOW) do-6_report do-gds > /dev/null
	REPORT_STAGE=final REPORT_ODB=$(RESULTS)/6_final.odb REPORT_PARASITICS=$(RESULTS)/6_final.spef \
	  $(call flow_script,report_stage.tcl,6_2_final_report)
	$(call flow_image,final,route,0)
	$(call corner_timing,final,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef)
	@CHECK_ODB=$(RESULTS)/6_final.odb CHECK_REPORT=$(REPORTS)/6_final_drc.rpt \
	  $(call flow_script,check_routes.tcl,6_3_final_check); echo $$? > $(REPORTS)/6_final_check.status; \
	grep '^check_routes:' $(LOGS)/6_3_final_check.log || true
	$(call run_record,final)
	@exit $$(cat $(REPORTS)/6_final_check.status)
	@ls -l $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.gds $(RESULTS)/6_final.v \
	  $(RESULTS)/6_final.sdc $(IMAGES)/route.png

endif

# The wire report must fail on a net list that names a net it cannot find
eco-wires-bad:
	@printf 'eco_missing_net\n' | cat - $(RESULTS)/7_1_eco_nets.txt > $(REPORTS)/eco_wires_bad_nets.txt
	@python3 scripts/eco_wires.py $(RESULTS)/7_2_eco_routed.def $(REPORTS)/eco_wires_bad_nets.txt \
	  $(RESULTS)/7_2_eco_branches.txt $(REPORTS)/eco_wires_bad.rpt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  eco_missing_net' $(REPORTS)/eco_wires_bad.rpt; then \
	  echo "eco-wires-bad: caught"; else echo "eco-wires-bad: NOT caught (exit $$status)"; exit 1; fi

# ====================================================================
# ECO on the routed block
# ====================================================================

# A round runs only while setup, hold within its margin or a limit is
# still missed. Its result is a variant of its own, reported and streamed
# as the final database is.
ECO_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO_VARIANT)

eco: $(RESULTS)/6_final.gds
	@rm -f $(ECO_RESULTS)/6_1_fill.odb
	ECO_ODB=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  $(call flow_script,eco.tcl,7_1_eco)
	@grep '^eco:' $(LOGS)/7_1_eco.log
	@if [ -f $(ECO_RESULTS)/6_1_fill.odb ]; then $(MAKE) --no-print-directory eco-report; fi

eco-report:
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > /dev/null
	REPORT_STAGE=eco REPORT_ODB=$(ECO_RESULTS)/6_final.odb REPORT_PARASITICS=$(ECO_RESULTS)/6_final.spef \
	  $(call flow_script,report_stage.tcl,7_3_eco_report)
	$(call corner_timing,eco,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef)
	@CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_REPORT=$(REPORTS)/7_eco_check_drc.rpt \
	  $(call flow_script,check_routes.tcl,7_2_eco_check); echo $$? > $(REPORTS)/7_eco_check.status; \
	grep '^check_routes:' $(LOGS)/7_2_eco_check.log || true
	$(call run_record,eco)
	@exit $$(cat $(REPORTS)/7_eco_check.status)

# ====================================================================
# Checks of a placed stage
# ====================================================================

# The constraints are read afresh in each mode, and any object that they
# name and the timer does not find fails the run, as do unconstrained
# endpoints, an illegal macro and an unconnected supply.
# $(call stage_checks,STAGE,DATABASE)
define stage_checks
	@status=0; for mode in func shift; do \
	  log=$(LOGS)/$(1)_check_$$mode.log; \
	  CHECK_STAGE=$(1) CHECK_MODE=$$mode CHECK_SDC=$(SYNTH_DIR)/iseo_tcn_$$mode.sdc CHECK_ODB=$(2) \
	    $(call flow_script,check_flow.tcl,$(1)_check_$$mode) 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  )' $$log | grep -v '^PASS  \(placed\|inside\|on-grid\|halo \)'; \
	  if grep -iE 'not found|matches nothing' $$log; then \
	    echo "FAIL  $$mode:names  the constraints name objects that do not exist"; status=1; fi; \
	done; exit $$status
endef

# ====================================================================
# Reports of a stage behind the tree
# ====================================================================

MODES = func shift

# Setup and hold in each mode at each corner, one session each
# $(call corner_timing,STAGE,DATABASE,PARASITICS)
define corner_timing
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  REPORT_STAGE=$(1) REPORT_ODB=$(2) REPORT_PARASITICS=$(3) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	  REPORT_SDC=$(SYNTH_DIR)/iseo_tcn_$$mode.sdc \
	    $(call flow_script,report_timing.tcl,$(1)_timing_$${mode}_$${corner}) || exit 1; \
	done; done
	@printf '%-8s %-6s %-5s %9s %9s %9s %9s %6s\n' Stage Mode Corner Setup TNS Hold 'Hold TNS' Limits \
	  > $(REPORTS)/$(1)_timing.rpt
	@cat $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(REPORTS)/$(1)_timing_$(mode)_$(corner).txt)) \
	  >> $(REPORTS)/$(1)_timing.rpt
	@cat $(REPORTS)/$(1)_timing.rpt
endef

# Insertion delay and skew by sink group, with the tree's checks
# $(call clock_report,STAGE,DATABASE,PARASITICS)
define clock_report
	@CLOCK_ODB=$(2) CLOCK_PARASITICS=$(3) CLOCK_SDC=$(SYNTH_DIR)/iseo_tcn_func.sdc \
	  CLOCK_REPORT=$(REPORTS)/$(1)_clocks.rpt \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(1)_clock_report \
	  > /dev/null || { cat $(REPORTS)/$(1)_clocks.rpt; exit 1; }
	@cat $(REPORTS)/$(1)_clocks.rpt
	$(if $(SRAM_LEAD_DERATED_MIN),$(call sram_lead,$(1),$(2),$(3)))
endef

# Derated SRAM lead at every capture register, and the SRAM pins' setup
# and hold, for a revision that sets SRAM_LEAD_DERATED_MIN
# $(call sram_lead,STAGE,DATABASE,PARASITICS)
define sram_lead
	@LEAD_ODB=$(2) LEAD_PARASITICS=$(3) LEAD_SDC=$(SYNTH_DIR)/iseo_tcn_func.sdc \
	  LEAD_REPORT=$(REPORTS)/$(1)_sram_lead.rpt \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/sram_lead.tcl RUN_LOG_NAME_STEM=$(1)_sram_lead \
	  > /dev/null || { cat $(REPORTS)/$(1)_sram_lead.rpt; exit 1; }
	@cat $(REPORTS)/$(1)_sram_lead.rpt
endef

# One line of key figures a stage, for the table of runs
# $(call run_record,STAGE)
run_record = @python3 scripts/run_record.py $(1) $(REPORTS) $(LOGS) $(RUN_RECORDS)

# ====================================================================
# CI: the flow through global placement, with its checks
# ====================================================================

ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(call stage_checks,global_place,$(RESULTS)/3_3_place_gp.odb)

# Worst placed paths by class at the slow corner, with the SRAM clock
# pins ahead by the revision's ideal lead
place-paths: $(RESULTS)/3_place.odb
	@test -n "$(SRAM_CLOCK_IDEAL_LEAD)" || { echo "place-paths: no SRAM_CLOCK_IDEAL_LEAD in $(FLOW_CONFIG)"; exit 2; }
	PATHS_ODB=$(RESULTS)/3_place.odb PATHS_REPORT=$(REPORTS)/place_paths.rpt \
	  $(call flow_script,place_paths.tcl,3_7_place_paths)
	@cat $(REPORTS)/place_paths.rpt

# Row area and cell area by floorplan region of the placed derivative
region-report: $(RESULTS)/3_place.odb
	@REGION_ODB=$(RESULTS)/3_place.odb REGION_REPORT=$(REPORTS)/regions.rpt \
	  $(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/region_report.tcl RUN_LOG_NAME_STEM=3_8_regions > /dev/null \
	  || { tail -5 $(LOGS)/3_8_regions.log; exit 1; }
	@cat $(REPORTS)/regions.rpt

# The final revision's clean leaves the base's results alone
clean_flow_base  = $(WORK_HOME)
clean_flow_final = $(SYNTH_DIR) $(STAMPS) $(IMAGES) $(RUN_RECORDS) $(RESULTS) $(REPORTS) $(LOGS) \
                   $(WORK_HOME)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT) $(dir $(FLOORPLAN_DEF))
clean_flow_metal = $(SYNTH_DIR) $(STAMPS) $(IMAGES) $(RUN_RECORDS) $(RESULTS) $(REPORTS) $(LOGS)
clean_flow_150   = $(clean_flow_final)
clean_flow_sp    = $(clean_flow_final)
clean_flow_fmetal = $(clean_flow_metal)

clean-flow:
	rm -rf $(clean_flow_$(REVISION))

# ====================================================================
# Hand-off views
# ====================================================================

include flow/handoff.mk

# ====================================================================
# Reference model, checks of the placed block, testbench
# ====================================================================

include model/model.mk
include scripts/checks.mk
include scripts/masks.mk
include tools/bench.mk
include tools/probe.mk
include eco/eco.mk

# ====================================================================
# Sign-off
# ====================================================================

SIGNOFF_OUT  = build/signoff
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))

.PHONY: signoff-function signoff-early signoff-run signoff-run-idle signoff-power-idle signoff ci

# Lock, design rules, the testbench, coverage and mutants on the RTL
signoff-function: $(SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function$(REVISION_SUFFIX)

# Constraints and taps on the placed DEF, in every mode and corner
signoff-early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/detail_place.def --out $(SIGNOFF_OUT)/early$(REVISION_SUFFIX)

# Every check on the final layout. SIGNOFF_FLAGS=--release applies the
# release bars, under which nothing may be open.
SIGNOFF_FLAGS ?=

signoff-run: $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME)

# The second configuration of the final and fmetal revisions: the same
# layout, with power and IR drop over the wait for a frame
signoff-run-idle: $(RESULTS)/6_final.gds
	@test "$(REVISION)" = final -o "$(REVISION)" = fmetal || \
	  { echo "signoff-run-idle: the final and fmetal revisions have the wait configuration"; exit 1; }
	signoff run signoff/iseo_tcn$(REVISION_SUFFIX)_idle.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/iseo_tcn$(REVISION_SUFFIX)_idle

# The 150 MHz grade's and the derivative's power over the wait for a
# frame, recorded without a target, from the same layout
signoff-power-idle: $(RESULTS)/6_final.gds
	@test "$(REVISION)" = 150 -o "$(REVISION)" = sp || \
	  { echo "signoff-power-idle: the 150 MHz grade and the derivative have this window"; exit 1; }
	signoff run signoff/iseo_tcn$(REVISION_SUFFIX)_idle.toml --only power --out $(SIGNOFF_OUT)/iseo_tcn$(REVISION_SUFFIX)_idle_power

# The kit's extra DRC rules, which a release run of this size leaves out,
# on the layout of one revision
drc-extra: $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only drc --out $(SIGNOFF_OUT)/drc-extra-$(SIGNOFF_NAME)

# The same for the five layouts, in the background beside the other
# sign-off steps, and collected at the end
DRC_EXTRA_CONFIGS = iseo_tcn iseo_tcn_final iseo_tcn_metal iseo_tcn_150 iseo_tcn_sp iseo_tcn_fmetal

.PHONY: drc-extra drc-extra-start drc-extra-wait

drc-extra-start:
	@scripts/drc_extra.sh start $(DRC_EXTRA_CONFIGS)

drc-extra-wait:
	@scripts/drc_extra.sh wait $(DRC_EXTRA_CONFIGS)

# The six layouts first, the base, metal, final, 150 MHz grade and
# derivative held to their release 1.8 digests, the fmetal revision's
# masks held to the final's, and the extra DRC rules and the bad-copy and
# monitor benches started in the background. Then the sign-off command and the project's
# own checks of each layout, the wait configurations of the final and
# fmetal revisions, their gates at the scan shift and their spare gates,
# the engine gate monitor, the final and 150 MHz layouts against the
# base's, the grade's layout steps that CI left, the grade's and the
# derivative's power while waiting, the derivative's regions, and the
# function and change of both metal-only revisions. The fmetal revision's
# routed netlist is held to the RTL by the sign-off command's rtl and equiv
# checks and by the equivalence run on its synthesized netlist; the
# project's own run on the routed netlist ends inconclusive there, with no
# relation found between the registers. Among the registers without a
# partner it names the second SRAM clock gate of the final's layout.
REVISION_CHECKS   = signoff-run check-floorplan check-scan-shift check-fourstate \
                    check-fourstate-netlist clock-report spare-report
BACKGROUND_CHECKS = bench-final-bad bench-150-bad bench-final-gate-bad bench-sp-bad bench-sp-collision \
                    bench-sp-collision-bad bench-sp-gate-bad bench-fmetal-bad
SIGNOFF_STEPS     = final final:final metal:final 150:final sp:final fmetal:final compare-release compare-release-final \
                    compare-release-final-bad compare-release-150 compare-release-150-bad compare-release-sp \
                    compare-release-sp-bad compare-masks-fmetal compare-masks-fmetal-bad \
                    drc-extra-start background-start \
                    $(REVISION_CHECKS) latency-probe \
                    $(addprefix final:,$(REVISION_CHECKS)) final:signoff-run-idle final:check-scan-shift-bad \
                    final:spare-report-bad latency-probe-final compare-layouts kept-nets bench-final-gate \
                    $(addprefix 150:,$(REVISION_CHECKS)) 150:signoff-power-idle 150:check-scan-shift-bad \
                    150:spare-report-bad 150:clock-report-bad latency-probe-150 compare-layouts-150 kept-nets-150 \
                    150:equiv 150:signoff-early 150:check-fourstate-bad \
                    $(addprefix sp:,$(REVISION_CHECKS)) sp:signoff-power-idle sp:check-scan-shift-bad \
                    sp:spare-report-bad sp:clock-report-bad latency-probe-sp kept-nets-sp sp:region-report \
                    sp:equiv sp:signoff-early sp:check-fourstate-bad \
                    $(addprefix metal:,$(REVISION_CHECKS)) latency-probe-metal latency-probe-metal-bad \
                    results-check results-fault metal:equiv metal:equiv-synth bench-metal-bad \
                    eco-slack eco-slack-bad compare-masks compare-masks-bad \
                    $(addprefix fmetal:,$(REVISION_CHECKS)) fmetal:signoff-run-idle fmetal:check-scan-shift-bad \
                    fmetal:spare-report-bad latency-probe-fmetal latency-probe-fmetal-bad fmetal:equiv-synth \
                    fmetal-drained-check fmetal-drained-fault bench-fmetal-drained \
                    fmetal:eco-slack fmetal:eco-slack-bad fmetal:eco-wires-bad background-wait drc-extra-wait

.PHONY: background-start background-wait

background-start:
	@BENCH_BAD_JOBS=1 scripts/background.sh start $(BACKGROUND_CHECKS)

background-wait:
	@scripts/background.sh wait $(BACKGROUND_CHECKS)

signoff:
	@scripts/ci.sh $(SIGNOFF_STEPS)

# ====================================================================
# CI
# ====================================================================

# Function checks, placement and its checks for the base, and the
# function checks of the final, the 150 MHz grade, the single-port
# derivative and the fmetal revision, the last with its level monitor.
# The base layout is finished and held to its release 1.8 digest. The
# layout steps of the final, the grade and the derivative, which their
# release 1.8 digests guard, the metal revision's
# function, ECO and mask steps, and the fmetal revision's ECO, layout
# checks and masks are left to make signoff.
CI_STEPS = signoff-function model-check model-fault latency-probe latency-probe-bad \
           ci-flow place check-floorplan check-floorplan-bad equiv signoff-early \
           check-fourstate check-fourstate-bad final compare-release-base compare-release-bad \
           final:signoff-function residual-check residual-fault final-results-check \
           final-results-fault kept-nets-bad latency-probe-final latency-probe-final-bad \
           spare-report spare-report-bad \
           150:signoff-function latency-probe-150 latency-probe-150-bad \
           sp:signoff-function latency-probe-sp latency-probe-sp-bad \
           fmetal:signoff-function fmetal-drained-check fmetal-drained-fault fmetal-results-check \
           latency-probe-fmetal latency-probe-fmetal-bad bench-fmetal-drained bench-fmetal-bad

ci:
	@scripts/ci.sh $(CI_STEPS)

# ====================================================================
# Picture of the routed block for the README
# ====================================================================

runs/iseo_tcn$(REVISION_SUFFIX)_route.png: $(RESULTS)/6_final.gds
	convert $(IMAGES)/route.png -resize 720x -colors 64 $@

# The nets and spares of a metal-only change, in the window that holds them
runs/iseo_tcn$(REVISION_SUFFIX)_change.png: $(RESULTS)/6_final.gds flow/image_change.tcl
	mkdir -p $(IMAGES) && IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_MAP=$(REPORTS)/eco_map.rpt IMAGE_FILE=$(IMAGES)/change.png \
	  QT_QPA_PLATFORM=offscreen $(FLOW) run OPENROAD_EXE=$(IMAGE_EXE) RUN_SCRIPT=$(FLOW_DIR)/image_change.tcl \
	  RUN_LOG_NAME_STEM=change_image > /dev/null
	convert $(IMAGES)/change.png -resize 720x -colors 64 $@
