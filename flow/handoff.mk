# ====================================================================
# handoff.mk
# Hand-off views of the routed block
# ====================================================================

HANDOFF         = $(CURDIR)/build/handoff/$(REVISION)
HANDOFF_BAD     = $(CURDIR)/build/handoff_bad/$(REVISION)
HANDOFF_CORNERS = slow typ fast
HANDOFF_NETS    = VDD VSS
HANDOFF_THREADS = 4

HANDOFF_LAYOUT  = $(addprefix $(HANDOFF)/$(DESIGN_NAME),.v .odb .def .gds .lef $(foreach mode,$(MODES),_$(mode).sdc))
HANDOFF_INPUTS  = $(addprefix $(RESULTS)/6_final.,v odb def gds spef) \
                  $(foreach mode,$(MODES),$(SYNTH_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
                  $(LAYOUT_SETTINGS) flow/handoff.tcl flow/handoff.mk

# The sign-off run records its layout under the paths of its configuration
HANDOFF_DEF_INPUT = $(patsubst $(CURDIR)/%,%,$(RESULTS))/6_final.def
HANDOFF_GDS_INPUT = $(patsubst $(CURDIR)/%,%,$(RESULTS))/6_final.gds

HANDOFF_NAMES = --design $(DESIGN_NAME) --corners $(HANDOFF_CORNERS) --modes $(MODES) --nets $(HANDOFF_NETS) \
                --layout-def $(HANDOFF_DEF_INPUT) --layout-gds $(HANDOFF_GDS_INPUT)

.PHONY: handoff handoff-bad

# ====================================================================
# Views of the layout
# ====================================================================

$(STAMPS)/handoff.sha: $(RESULTS)/6_final.gds FORCE
	$(call stamp,$(HANDOFF_INPUTS))

# $(call handoff_view,VIEW,CORNERS,SDC,SPEF,FILE,LOG)
handoff_view = HANDOFF_VIEW=$(1) HANDOFF_CORNERS="$(2)" HANDOFF_SDC=$(3) HANDOFF_SPEF=$(4) HANDOFF_FILE=$(5) \
  HANDOFF_ODB=$(RESULTS)/6_final.odb \
  $(FLOW) run NUM_CORES=$(HANDOFF_THREADS) RUN_SCRIPT=$(FLOW_DIR)/handoff.tcl RUN_LOG_NAME_STEM=$(6) > /dev/null

$(HANDOFF_LAYOUT) &: $(STAMPS)/handoff.sha
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(foreach kind,v odb def gds,cp $(RESULTS)/6_final.$(kind) $(HANDOFF)/$(DESIGN_NAME).$(kind) &&) true
	$(call handoff_view,abstract,slow,,,$(HANDOFF)/$(DESIGN_NAME).lef,8_1_handoff_abstract)
	@for mode in $(MODES); do \
	  $(call handoff_view,constraints,$(CORNERS),$(SYNTH_DIR)/$(DESIGN_NAME)_$$mode.sdc,$(RESULTS)/6_final.spef,$(HANDOFF)/$(DESIGN_NAME)_$$mode.sdc,8_2_handoff_$$mode) \
	  || exit 1; \
	done

# ====================================================================
# Views of the sign-off run, and the checks
# ====================================================================

# $(call handoff_check,FOLDER,VIEWS)
handoff_check = python3 scripts/handoff_check.py $(1) --views $(2) $(HANDOFF_NAMES) --signoff-config $(SIGNOFF_CONFIG)

# $(call handoff_import,RUN,FOLDER)
handoff_import = python3 scripts/handoff_import.py $(1) $(2) $(HANDOFF_NAMES) \
  --rerun "make REVISION=$(REVISION) signoff-run"

# A whole sign-off run takes most of an hour, and only one may run on the
# machine at a time, so the hand-off does not start one. It takes the
# parasitics, timing and drop reports of the revision's last run, and
# refuses them unless that run passed on exactly the layout handed off
# and the sources, netlist and constraints of the project as they are.
HANDOFF_RUN = $(SIGNOFF_OUT)/$(SIGNOFF_NAME)

# Each timing view reads its own corner's SPEF of the accepted run, so
# that its arcs carry the parasitics the sign-off timed, and is therefore
# written only after the import. The timing model counts the driving cell
# of the clock ports into every arc, so the views are written from a copy
# of the functional SDC without set_driving_cell.
handoff: $(HANDOFF_LAYOUT)
	@$(call handoff_check,$(HANDOFF),layout)
	@$(call handoff_import,$(HANDOFF_RUN),$(HANDOFF))
	@grep -v '^set_driving_cell' $(SYNTH_DIR)/$(DESIGN_NAME)_func.sdc > $(RESULTS)/handoff_views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_view,timing,$$corner,$(RESULTS)/handoff_views.sdc,$(HANDOFF)/$(DESIGN_NAME)_$$corner.spef,$(HANDOFF)/$(DESIGN_NAME)_$$corner.lib,8_3_handoff_$$corner) \
	  || exit 1; \
	done
	@$(call handoff_check,$(HANDOFF),signoff)

# ====================================================================
# Broken copies
# ====================================================================

# Each broken copy of the views must fail its own check, and the import
# must refuse each broken run folder for its own reason
HANDOFF_BAD_CASES = truncated:pins outline:outline supply:layers corners:corners empty:view \
                    spef_copy:spef slack:timing hold_swap:timing drop:ir layout:signoff verdict:signoff \
                    no_run:import failed_run:import other_layout:import old_sources:import

handoff-bad: handoff
	@run=$(abspath $(HANDOFF_RUN)); missed=0; rm -rf $(HANDOFF_BAD); \
	for pair in $(HANDOFF_BAD_CASES); do \
	  case=$${pair%%:*}; check=$${pair#*:}; bad=$(HANDOFF_BAD)/$$case; \
	  mkdir -p $$bad && cp -rs $(HANDOFF)/. $$bad/; \
	  mkdir -p $$bad/run && for part in parasitics timing ir; do ln -s $$run/$$part $$bad/run/$$part; done; \
	  cp $$run/report.json $$bad/run/report.json; \
	  view() { rm $$bad/$$1; cp $(HANDOFF)/$$1 $$bad/$$1; }; \
	  case $$case in \
	    truncated)    rm $$bad/$(DESIGN_NAME).lef; head -c $$(( $$(stat -c %s $(HANDOFF)/$(DESIGN_NAME).lef) / 2 )) \
	                    $(HANDOFF)/$(DESIGN_NAME).lef > $$bad/$(DESIGN_NAME).lef ;; \
	    outline)      view $(DESIGN_NAME).lef; sed -i 's/^\( *SIZE\) [0-9.]* BY [0-9.]*/\1 2420 BY 1613/' $$bad/$(DESIGN_NAME).lef ;; \
	    supply)       view $(DESIGN_NAME).lef; sed -i 's/LAYER TopMetal1/LAYER TopMetal2/' $$bad/$(DESIGN_NAME).lef ;; \
	    corners)      ln -sf $(HANDOFF)/$(DESIGN_NAME)_slow.lib $$bad/$(DESIGN_NAME)_fast.lib ;; \
	    empty)        rm $$bad/$(DESIGN_NAME)_typ.spef; : > $$bad/$(DESIGN_NAME)_typ.spef ;; \
	    spef_copy)    ln -sf $(HANDOFF)/$(DESIGN_NAME)_slow.spef $$bad/$(DESIGN_NAME)_fast.spef ;; \
	    slack)        view timing/func_slow_setup.rpt; \
	                  sed -i '0,/slack (MET)/s/^\( *\)[0-9.]*\( *\)slack (MET)/\1-0.0420\2slack (VIOLATED)/' $$bad/timing/func_slow_setup.rpt ;; \
	    hold_swap)    ln -sf $(HANDOFF)/timing/shift_typ_setup.rpt $$bad/timing/shift_typ_hold.rpt ;; \
	    drop)         view ir/VSS.rpt; sed -i -e 's/^\(Worstcase IR drop *: *\).*/\14.00e-02 V/' \
	                    -e 's/^\(Percentage drop *: *\).*/\13.33 %/' $$bad/ir/VSS.rpt ;; \
	    layout)       view $(DESIGN_NAME)_signoff.json; \
	                  sed -i 's|\("$(HANDOFF_DEF_INPUT)": "\)[0-9a-f]*|\1'$$(printf '0%.0s' $$(seq 64))'|' $$bad/$(DESIGN_NAME)_signoff.json ;; \
	    verdict)      view $(DESIGN_NAME)_signoff.json; sed -i 's/"verdict": "PASS"/"verdict": "FAIL"/' $$bad/$(DESIGN_NAME)_signoff.json ;; \
	    no_run)       rm -r $$bad/run; reason='no finished sign-off run' ;; \
	    failed_run)   sed -i 's/"verdict": "PASS"/"verdict": "FAIL"/' $$bad/run/report.json; reason='ended SIGNOFF FAIL' ;; \
	    other_layout) sed -i 's|\("$(HANDOFF_GDS_INPUT)": "\)[0-9a-f]*|\1'$$(printf '0%.0s' $$(seq 64))'|' $$bad/run/report.json; \
	                  reason='signed off on another GDS' ;; \
	    old_sources)  sed -i 's|\("$(DESIGN_LIST)": "\)[0-9a-f]*|\1'$$(printf '0%.0s' $$(seq 64))'|' $$bad/run/report.json; \
	                  reason='$(DESIGN_LIST) has changed' ;; \
	  esac; \
	  if [ $$check = import ]; then \
	    ( $(call handoff_import,$$bad/run,$$bad) ) > $$bad.log 2>&1; status=$$?; pattern="^handoff: .*$$reason.*; run make"; \
	  else \
	    ( $(call handoff_check,$$bad,all) ) > $$bad.log 2>&1; status=$$?; pattern="^FAIL  $$check "; \
	  fi; \
	  if [ $$status -ne 0 ] && grep -q "$$pattern" $$bad.log; then \
	    echo "$$case: caught"; grep -E '^(FAIL|handoff:)' $$bad.log; \
	  else \
	    echo "$$case: NOT caught (exit $$status)"; missed=1; \
	  fi; \
	done; exit $$missed
