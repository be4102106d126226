# ====================================================================
# probe.mk
# Write-back latency probe in the two-state simulator
# ====================================================================

PROBE_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROBE_BUILD  = $(PROBE_ROOT)/build/probe
PROBE_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PROBE_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PROBE_RTL    = $(shell cd $(PROBE_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Three registers on the bank write pins of the bad copy: with one, the
# latency is 11 cycles and still within the bound.
PROBE_BAD_SED = /begin : g_hist/i\  logic [2:0][7:0] late_enable; logic [2:0][8*9-1:0] late_address; \
  logic [2:0][8*32-1:0] late_data; logic [2:0][8*4-1:0] late_mask; \
  always_ff @(posedge clk) begin \
  late_enable <= {late_enable[1:0], hist_write_enable}; \
  late_address <= {late_address[1:0], hist_write_address}; \
  late_data <= {late_data[1:0], hist_write_data}; \
  late_mask <= {late_mask[1:0], hist_write_mask}; end
PROBE_BAD_PINS = s/(hist_write_\(enable\|address\|data\|mask\)\[/(late_\1[2][/

.PHONY: latency-probe latency-probe-bad

# $(call probe_run,WORK_DIR,RTL_FILES): builds and runs, leaves $$status
define probe_run
mkdir -p $(1) && \
{ echo '`timescale 1ns/10ps'; \
  sed -n '/^primitive ihp_latch (/,/^endprimitive/p' $(PROBE_CELLS)/sg13g2_udp.v; \
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' $(PROBE_CELLS)/sg13g2_stdcell.v; } > $(1)/sg13g2_slgcp_1.v && \
cd $(PROBE_ROOT) && \
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module latency_probe \
  -Mdir $(1)/obj -o latency_probe \
  $(PROBE_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(PROBE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PROBE_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(PROBE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(1)/sg13g2_slgcp_1.v $(2) tests/latency_probe.sv > $(1)/build.log 2>&1 || \
  { tail -30 $(1)/build.log; exit 2; }; \
timeout 120 $(1)/obj/latency_probe +period_ns=8.333 > $(1)/probe.log 2>&1; status=$$?; \
grep -E '^latency_(min|max)_cycles|^latency_probe:' $(1)/probe.log
endef

# Cycles from the last tap read of every channel of a non-last layer to
# its history write, within the specification's 12
latency-probe:
	@$(call probe_run,$(PROBE_BUILD)/good,$(PROBE_RTL)); \
	if [ $$status -eq 0 ] && grep -q '^latency_probe: PASS' $(PROBE_BUILD)/good/probe.log; then \
	  echo "latency-probe: PASS"; else echo "latency-probe: FAIL (exit $$status)"; exit 1; fi

# The probe must fail on a copy of the RTL with a slower write-back
latency-probe-bad:
	@rm -rf $(PROBE_BUILD)/bad && mkdir -p $(PROBE_BUILD)/bad/rtl
	@bad=$(PROBE_BUILD)/bad/rtl/iseo_tcn.sv; \
	sed -e '$(PROBE_BAD_SED)' -e '$(PROBE_BAD_PINS)' $(PROBE_ROOT)/rtl/iseo_tcn.sv > $$bad; \
	if [ $$(grep -c 'late_[a-z]*\[2\]\[' $$bad) -ne 4 ]; then \
	  echo "latency-probe-bad: the write pins of the copy were not delayed"; exit 1; fi
	@$(call probe_run,$(PROBE_BUILD)/bad,$(subst rtl/iseo_tcn.sv,$(PROBE_BUILD)/bad/rtl/iseo_tcn.sv,$(PROBE_RTL))); \
	max=$$(sed -n 's/^latency_max_cycles //p' $(PROBE_BUILD)/bad/probe.log); \
	if [ $$status -ne 0 ] && [ -n "$$max" ] && [ "$$max" -gt 12 ]; then \
	  echo "latency-probe-bad: caught"; else echo "latency-probe-bad: NOT caught (exit $$status)"; exit 1; fi
