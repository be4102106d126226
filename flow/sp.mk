# ====================================================================
# sp.mk
# Layout flow settings of the single-port derivative
# ====================================================================

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export FLOW_VARIANT = sp

# ====================================================================
# Memories
# ====================================================================

# Single-port history banks. The lists of views in config.mk follow.
export HISTORY_SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
export SRAM_CLOCK_PINS      = A_CLK
export SRAM_CLOCK_PIN_COUNT = 10

# ====================================================================
# Synthesis
# ====================================================================

export SYNTH_DIR = $(WORK_HOME)/synth_sp

# ====================================================================
# Floorplan
# ====================================================================

export FLOORPLAN_DEF = $(WORK_HOME)/floorplan_sp/$(DESIGN_NAME).def
export PDN_TCL       = $(FLOW_DIR)/pdn_sp.tcl

# Spare clock gates kept until the tree hook loads them
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_spares_sp.tcl

# ====================================================================
# Placement
# ====================================================================

export PLACE_DENSITY = 0.60

# Descriptor register padding and TopMetal1 strap bands, as in the
# final, and the pin channel rows closed to all but the capture
# registers, ties and spare clusters
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/capture_blockages_sp.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/capture_lift_sp.tcl
PLACE_HOOKS += flow/capture_blockages_sp.tcl flow/capture_lift_sp.tcl

# Cells that the first placement leaves in the two-row gap between two
# banks that stand back to back are left out of the spare clusters'
# reach, since no cluster fits within 200 um of that gap's middle and
# the legalizer moves those cells out
export SPARE_SKIP_HALO_CELLS = 1

# Reset synchronizers' first stages fixed at their pins, then the
# history banks' capture registers and ties in their pin channels
export RESET_SYNCHRONIZERS = u_core_reset rst_n u_axi_reset aresetn
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/capture_channel_sp.tcl
PLACE_HOOKS += flow/reset_sync_final.tcl flow/capture_channel_sp.tcl

# ====================================================================
# Clock tree
# ====================================================================

# The final's gates: SRAM clock pins off the engine gate's net, spare
# flip-flops behind their spare gates, the engine gate repeated at the
# SRAM branch's root
export PRE_CTS_TCL  = $(FLOW_DIR)/spare_gate_final.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_final.tcl
CTS_HOOKS += flow/pre_cts_final.tcl flow/spare_gate_final.tcl

# The SRAM branch leads the registers as in the final. The weight banks'
# read (6.42 to 6.56 ns at the slow corner) is now the slowest on the
# branch, so the final's least derated lead at a capture register,
# 0.499 ns at a weight register on its routed tree, less the 0.14 ns
# that the derivative may give up, is the bound at every capture
# register: 0.95 times the register's arrival less 1.05 times its SRAM
# pin's. The trial's path report gives the SRAM clock pins this lead.
export SRAM_CLOCK_LEAD       = 0.7
export SRAM_LEAD_DERATED_MIN = 0.36
export SRAM_CLOCK_IDEAL_LEAD = 0.36
export SRAM_READ_BITS        = 384
CTS_HOOKS += scripts/sram_lead.tcl

# ====================================================================
# Detailed route
# ====================================================================

export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route_final.tcl
ROUTE_HOOKS += flow/pre_detail_route_final.tcl

# ====================================================================
# Checks
# ====================================================================

SPARE_REPORT_FLAGS   = --clock-gates
SPARE_GATE_BAD_CASES = ungated:gates gate_high:gates gate_other:gates

SCAN_SHIFT_DEFINES        = +define+GATES_CLOSED
SCAN_SHIFT_GATE_BAD_CASES = open
