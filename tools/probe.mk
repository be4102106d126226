# ====================================================================
# probe.mk
# Write-back latency probe of every revision
# ====================================================================

PROBE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROBE_BUILD  = $(PROBE_ROOT)/build/probe
PROBE_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PROBE_HISTORY_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
latency-probe-sp latency-probe-sp-bad: PROBE_HISTORY_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
PROBE_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PROBE_JOBS   = 4

# poppy, four-state, or verilator, two-state as in the sign-off bench
PROBE_SIMULATOR ?= poppy

# Design lists of the revisions
probe_files = $(shell cd $(PROBE_ROOT) && python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PROBE_BASE_RTL    = $(call probe_files,design.json)
PROBE_BASE_BENCH  = tests/latency_probe.sv
PROBE_FINAL_RTL   = $(call probe_files,eco/design_final.json)
PROBE_FINAL_BENCH = $(FINAL_SRC)/tests/latency_probe.sv
PROBE_METAL_RTL   = $(call probe_files,eco/design_metal.json)
PROBE_METAL_BENCH = $(METAL_SRC)/tests/latency_probe.sv
PROBE_150_RTL     = $(call probe_files,eco/design_150.json)
PROBE_150_BENCH   = $(GRADE_SRC)/tests/latency_probe.sv
PROBE_SP_RTL      = $(call probe_files,eco/design_sp.json)
PROBE_SP_BENCH    = $(SP_SRC)/tests/latency_probe.sv
PROBE_FMETAL_RTL   = $(call probe_files,eco/design_fmetal.json)
PROBE_FMETAL_BENCH = $(FMETAL_SRC)/tests/latency_probe.sv

# Cycles from a channel's last tap read to its own history write
PROBE_BASE_CYCLES  = 10
PROBE_FINAL_CYCLES = 11
PROBE_METAL_CYCLES = 10
PROBE_150_CYCLES   = $(PROBE_FINAL_CYCLES)
PROBE_SP_CYCLES    = $(PROBE_FINAL_CYCLES)
PROBE_FMETAL_CYCLES = $(PROBE_FINAL_CYCLES)

# clk period of the runs, the 150 MHz grade's own on its targets
PROBE_PERIOD_NS = 8.333
latency-probe-150 latency-probe-150-bad: PROBE_PERIOD_NS = 6.666

# The final revision runs once without the residual and once for each
# layer of the probe's network that has COUT = CIN
PROBE_RESIDUAL_LAYERS = 0 2 4

.PHONY: latency-probe latency-probe-final latency-probe-metal latency-probe-bad latency-probe-final-bad \
        latency-probe-metal-bad latency-probe-150 latency-probe-150-bad latency-probe-sp latency-probe-sp-bad \
        latency-probe-fmetal latency-probe-fmetal-bad

# ====================================================================
# Build and run
# ====================================================================

ifeq ($(PROBE_SIMULATOR),verilator)
probe_compile = verilator --binary --timing -j $(PROBE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_probe -Mdir $(1)/obj -o latency_probe -f $(1)/files.f
probe_command = $(1)/obj/latency_probe
else ifeq ($(PROBE_SIMULATOR),poppy)
probe_compile = poppy sim --lint-only --build-threads $(PROBE_JOBS) -f $(1)/files.f --top latency_probe
probe_command = poppy sim --threads 1 --build-threads $(PROBE_JOBS) --seed 1 -f $(1)/files.f --top latency_probe
else
$(error PROBE_SIMULATOR is poppy or verilator, not '$(PROBE_SIMULATOR)')
endif

# $(call probe_build,FOLDER,RTL_FILES,BENCH)
define probe_build
mkdir -p $(1) && \
[ -n "$(strip $(2))" ] || { echo "latency probe: empty RTL list"; exit 2; }; \
{ echo '`timescale 1ns/10ps'; \
  sed -n '/^primitive ihp_latch (/,/^endprimitive/p' $(PROBE_CELLS)/sg13g2_udp.v; \
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' $(PROBE_CELLS)/sg13g2_stdcell.v; } > $(1)/sg13g2_slgcp_1.v && \
cd $(PROBE_ROOT) && \
printf '%s\n' +define+FUNCTIONAL \
  $(PROBE_SRAM)/$(PROBE_HISTORY_SRAM).v $(PROBE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PROBE_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(PROBE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(1)/sg13g2_slgcp_1.v $(2) $(3) > $(1)/files.f && \
start=$$(date +%s) && \
{ $(call probe_compile,$(1)) > $(1)/build.log 2>&1 || \
  { tail -30 $(1)/build.log; echo "latency probe: build of $(1) failed"; exit 2; }; } && \
echo "built $(1) in $$(( $$(date +%s) - start )) s"
endef

# $(call probe_run,FOLDER,RUN,PLUSARGS): leaves $$status and the log
define probe_run
start=$$(date +%s%N); \
timeout 120 $(call probe_command,$(1)) +period_ns=$(PROBE_PERIOD_NS) $(3) > $(1)/$(2).log 2>&1; status=$$?; \
elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
printf '%-10s %s  %6d ms\n' $(2) "$$(grep -E '^latency_(min|max)_cycles|^latency_channels_matched' $(1)/$(2).log \
  | awk '{ printf "%s %s  ", $$1, $$2 }')" $$elapsed; \
grep '^latency_probe:' $(1)/$(2).log | awk '{ line[NR] = $$0 } \
  END { for (i = 1; i <= NR; i++) if (i <= 3 || i == NR) print "  " line[i] }'
endef

# $(call probe_verdict,FOLDER,RUN): a run passes on exit 0 with a PASS line and no FAIL line
probe_verdict = [ $$status -eq 0 ] && grep -q '^latency_probe: PASS' $(1)/$(2).log \
  && ! grep -q '^latency_probe: FAIL' $(1)/$(2).log

latency-probe:
	@rm -rf $(PROBE_BUILD)/base
	@$(call probe_build,$(PROBE_BUILD)/base,$(PROBE_BASE_RTL),$(PROBE_BASE_BENCH))
	@$(call probe_run,$(PROBE_BUILD)/base,plain,+expect_cycles=$(PROBE_BASE_CYCLES)); \
	if $(call probe_verdict,$(PROBE_BUILD)/base,plain); then echo "latency-probe: PASS"; \
	else echo "latency-probe: FAIL (exit $$status)"; exit 1; fi

latency-probe-final: final-sources
	@rm -rf $(PROBE_BUILD)/final
	@$(call probe_build,$(PROBE_BUILD)/final,$(PROBE_FINAL_RTL),$(PROBE_FINAL_BENCH))
	@failed=0; \
	for run in plain $(PROBE_RESIDUAL_LAYERS); do \
	  arguments=+expect_cycles=$(PROBE_FINAL_CYCLES); \
	  [ $$run = plain ] || { arguments="$$arguments +residual_layer=$$run"; run=residual$$run; }; \
	  $(call probe_run,$(PROBE_BUILD)/final,$$run,$$arguments); \
	  $(call probe_verdict,$(PROBE_BUILD)/final,$$run) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "latency-probe-final: PASS"; \
	else echo "latency-probe-final: FAIL ($$failed runs)"; exit 1; fi

# The 150 MHz grade has the final's pipeline and runs as the final does
latency-probe-150: grade150-sources
	@rm -rf $(PROBE_BUILD)/grade150
	@$(call probe_build,$(PROBE_BUILD)/grade150,$(PROBE_150_RTL),$(PROBE_150_BENCH))
	@failed=0; \
	for run in plain $(PROBE_RESIDUAL_LAYERS); do \
	  arguments=+expect_cycles=$(PROBE_150_CYCLES); \
	  [ $$run = plain ] || { arguments="$$arguments +residual_layer=$$run"; run=residual$$run; }; \
	  $(call probe_run,$(PROBE_BUILD)/grade150,$$run,$$arguments); \
	  $(call probe_verdict,$(PROBE_BUILD)/grade150,$$run) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "latency-probe-150: PASS"; \
	else echo "latency-probe-150: FAIL ($$failed runs)"; exit 1; fi

# The single-port derivative has the final's pipeline and runs as the
# final does
latency-probe-sp: sp-sources
	@rm -rf $(PROBE_BUILD)/sp
	@$(call probe_build,$(PROBE_BUILD)/sp,$(PROBE_SP_RTL),$(PROBE_SP_BENCH))
	@failed=0; \
	for run in plain $(PROBE_RESIDUAL_LAYERS); do \
	  arguments=+expect_cycles=$(PROBE_SP_CYCLES); \
	  [ $$run = plain ] || { arguments="$$arguments +residual_layer=$$run"; run=residual$$run; }; \
	  $(call probe_run,$(PROBE_BUILD)/sp,$$run,$$arguments); \
	  $(call probe_verdict,$(PROBE_BUILD)/sp,$$run) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "latency-probe-sp: PASS"; \
	else echo "latency-probe-sp: FAIL ($$failed runs)"; exit 1; fi

# The fmetal revision has the final's pipeline and runs as the final does
latency-probe-fmetal: fmetal-sources
	@rm -rf $(PROBE_BUILD)/fmetal
	@$(call probe_build,$(PROBE_BUILD)/fmetal,$(PROBE_FMETAL_RTL),$(PROBE_FMETAL_BENCH))
	@failed=0; \
	for run in plain $(PROBE_RESIDUAL_LAYERS); do \
	  arguments=+expect_cycles=$(PROBE_FMETAL_CYCLES); \
	  [ $$run = plain ] || { arguments="$$arguments +residual_layer=$$run"; run=residual$$run; }; \
	  $(call probe_run,$(PROBE_BUILD)/fmetal,$$run,$$arguments); \
	  $(call probe_verdict,$(PROBE_BUILD)/fmetal,$$run) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "latency-probe-fmetal: PASS"; \
	else echo "latency-probe-fmetal: FAIL ($$failed runs)"; exit 1; fi

latency-probe-metal: metal-sources
	@rm -rf $(PROBE_BUILD)/metal
	@$(call probe_build,$(PROBE_BUILD)/metal,$(PROBE_METAL_RTL),$(PROBE_METAL_BENCH))
	@$(call probe_run,$(PROBE_BUILD)/metal,plain,+expect_cycles=$(PROBE_METAL_CYCLES)); \
	if $(call probe_verdict,$(PROBE_BUILD)/metal,plain); then echo "latency-probe-metal: PASS"; \
	else echo "latency-probe-metal: FAIL (exit $$status)"; exit 1; fi

# ====================================================================
# Broken copies of the RTL
# ====================================================================

# late: one register stage on every write pin of the history banks, so a
# channel's write comes one cycle late but still within the bound of 12.
PROBE_LATE_SED = -e '/begin : g_hist/i\  logic [$$bits(hist_write_enable)-1:0] late_enable; \
  logic [$$bits(hist_write_address)-1:0] late_address; logic [$$bits(hist_write_data)-1:0] late_data; \
  logic [$$bits(hist_write_mask)-1:0] late_mask; always_ff @(posedge clk) begin \
  late_enable <= hist_write_enable; late_address <= hist_write_address; \
  late_data <= hist_write_data; late_mask <= hist_write_mask; end' \
  -e 's/(hist_write_\(enable\|address\|data\|mask\)\[/(late_\1[/'
PROBE_LATE_CHECK = [ $$(grep -c '(late_[a-z]*\[' $$top) -eq 4 ] && \
  [ $$(grep -c 'late_enable <= hist_write_enable' $$top) -eq 1 ]

# lane: a byte write of lane 1 lands in lane 0 of the same word, where the
# channel before it was written one cycle earlier. Whole-word writes of
# the clear and the frame copy are left alone.
PROBE_LANE_SED = -e 's/\(\.write_mask *(\)\(hist_write_mask\[[^]]*\]\))/\1\2 >> (\2 == 2))/'
PROBE_LANE_CHECK = [ $$(grep -c '\.write_mask *(hist_write_mask\[.*\] >> (hist_write_mask\[.*\] == 2))' $$top) -eq 1 ]

# drop: byte writes of lane 2 never reach the bank, while the channel
# after it is written one cycle later in a one-cycle layer
PROBE_DROP_SED = -e 's/\(\.write_enable *(\)\(hist_write_enable\[[^]]*\]\))/\1\2 \&\& hist_write_mask[4*bank +: 4] != 4)/'
PROBE_DROP_CHECK = [ $$(grep -c '\.write_enable *(hist_write_enable\[.*\] && hist_write_mask\[4\*bank +: 4\] != 4)' $$top) -eq 1 ]

# Each case and the kind of failure it must raise
PROBE_BAD_CASES = late:latency lane:lane drop:missing

# $(call probe_bad,REVISION,RTL_FILES,BENCH,CYCLES,PLUSARGS)
define probe_bad
missed=0; \
for pair in $(PROBE_BAD_CASES); do \
  name=$${pair%%:*}; kind=$${pair#*:}; folder=$(PROBE_BUILD)/bad/$(1)-$$name; top=$$folder/rtl/iseo_tcn.sv; \
  cd $(PROBE_ROOT) && rm -rf $$folder && mkdir -p $$folder/rtl && cp $(2) $$folder/rtl/ || exit 2; \
  case $$name in \
    late) sed $(PROBE_LATE_SED) $(filter %/iseo_tcn.sv,$(2)) > $$top; \
          if ! { $(PROBE_LATE_CHECK); }; then echo "$@: the write pins of the late copy were not delayed"; exit 2; fi ;; \
    lane) sed $(PROBE_LANE_SED) $(filter %/iseo_tcn.sv,$(2)) > $$top; \
          if ! { $(PROBE_LANE_CHECK); }; then echo "$@: the write mask of the lane copy was not changed"; exit 2; fi ;; \
    drop) sed $(PROBE_DROP_SED) $(filter %/iseo_tcn.sv,$(2)) > $$top; \
          if ! { $(PROBE_DROP_CHECK); }; then echo "$@: the write enable of the drop copy was not changed"; exit 2; fi ;; \
  esac; \
  $(call probe_build,$$folder,$(addprefix $$folder/rtl/,$(notdir $(2))),$(3)); \
  $(call probe_run,$$folder,$$name,+expect_cycles=$(4) $(5)); \
  if ! { $(call probe_verdict,$$folder,$$name); } && grep -q "^latency_probe: FAIL $$kind:" $$folder/$$name.log; \
  then echo "$@ $$name: caught"; \
  else echo "$@ $$name: NOT caught (exit $$status)"; missed=1; fi; \
done; exit $$missed
endef

# The probe must fail on each broken copy, and for the reason intended
latency-probe-bad:
	@$(call probe_bad,base,$(PROBE_BASE_RTL),$(PROBE_BASE_BENCH),$(PROBE_BASE_CYCLES),)

latency-probe-final-bad: final-sources
	@$(call probe_bad,final,$(PROBE_FINAL_RTL),$(PROBE_FINAL_BENCH),$(PROBE_FINAL_CYCLES),\
	  +residual_layer=$(firstword $(PROBE_RESIDUAL_LAYERS)))

latency-probe-150-bad: grade150-sources
	@$(call probe_bad,150,$(PROBE_150_RTL),$(PROBE_150_BENCH),$(PROBE_150_CYCLES),\
	  +residual_layer=$(firstword $(PROBE_RESIDUAL_LAYERS)))

latency-probe-sp-bad: sp-sources
	@$(call probe_bad,sp,$(PROBE_SP_RTL),$(PROBE_SP_BENCH),$(PROBE_SP_CYCLES),\
	  +residual_layer=$(firstword $(PROBE_RESIDUAL_LAYERS)))

latency-probe-metal-bad: metal-sources
	@$(call probe_bad,metal,$(PROBE_METAL_RTL),$(PROBE_METAL_BENCH),$(PROBE_METAL_CYCLES),)

latency-probe-fmetal-bad: fmetal-sources
	@$(call probe_bad,fmetal,$(PROBE_FMETAL_RTL),$(PROBE_FMETAL_BENCH),$(PROBE_FMETAL_CYCLES),\
	  +residual_layer=$(firstword $(PROBE_RESIDUAL_LAYERS)))
