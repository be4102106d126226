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
export SRAM_CLOCK_PINS = A_CLK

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

# Descriptor register padding and TopMetal1 strap bands, as in the final
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place_final.tcl

# Reset synchronizers' first stages fixed at their pins
export RESET_SYNCHRONIZERS = u_core_reset rst_n u_axi_reset aresetn
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/reset_sync_final.tcl
PLACE_HOOKS += flow/reset_sync_final.tcl

# ====================================================================
# Clock tree
# ====================================================================

# The final's gates: SRAM clock pins off the engine gate's net, spare
# flip-flops behind their spare gates, the engine gate repeated at the
# SRAM branch's root
export PRE_CTS_TCL  = $(FLOW_DIR)/spare_gate_final.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_final.tcl
CTS_HOOKS += flow/pre_cts_final.tcl flow/spare_gate_final.tcl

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
