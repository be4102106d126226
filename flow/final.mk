# ====================================================================
# final.mk
# Layout flow settings of the final revision
# ====================================================================

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export FLOW_VARIANT = final

# ====================================================================
# Synthesis
# ====================================================================

export SYNTH_DIR = $(WORK_HOME)/synth_final

# ====================================================================
# Floorplan
# ====================================================================

# Outline, rows, pins, SRAM places, halos and power grid are those of the
# base revision's routed database.
BASE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

export FLOORPLAN_ODB  = $(BASE_RESULTS)/6_final.odb
export FLOORPLAN_DATA = $(WORK_HOME)/floorplan_final/base_floorplan.tcl
export FLOORPLAN_DEF  = $(WORK_HOME)/floorplan_final/$(DESIGN_NAME).def

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_supplies.tcl

# ====================================================================
# Placement
# ====================================================================

# The residual add puts more cells into the central column. At the base
# revision's density of 0.60 (and at 0.58) two to eight gcell edges under
# the TopMetal1 straps went over capacity at global route, where the via
# stacks to the rails take vertical tracks. At 0.55 none did.
export PLACE_DENSITY = 0.60

export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place_final.tcl

# Reset synchronizers by module and reset port. Their first stages are
# fixed at the pins before the first placement, ahead of the spare
# clusters and the scan stitch. The hook is added to the placement
# stamp's inputs, so that a change to it places the block again.
export RESET_SYNCHRONIZERS = u_core_reset rst_n u_axi_reset aresetn
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/reset_sync_final.tcl
PLACE_HOOKS += flow/reset_sync_final.tcl

# ====================================================================
# Clock tree
# ====================================================================

# Before the tree, the SRAM clock pins leave the engine clock gate's net
# for the port's, where the shared hook takes them off the tree, and the
# spare flip-flops of each clock move onto their spare gate's output. The
# post-tree hook repeats the engine gate at the root of the SRAM branch.
export PRE_CTS_TCL  = $(FLOW_DIR)/spare_gate_final.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_final.tcl
CTS_HOOKS += flow/pre_cts_final.tcl flow/spare_gate_final.tcl

# ====================================================================
# Detailed route
# ====================================================================

# The spare-reach blockages are lifted before the fill cells, so that no
# row span is left bare.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route_final.tcl
ROUTE_HOOKS += flow/pre_detail_route_final.tcl

# ====================================================================
# Checks
# ====================================================================

# Spare flops behind the spare gates. Copies with one spare flop on a
# leaf of the port's tree, with the clk gate's GATE on a tie-high, and
# with GATE on another register must each fail the gate check.
SPARE_REPORT_FLAGS   = --clock-gates
SPARE_GATE_BAD_CASES = ungated:gates gate_high:gates gate_other:gates

# The scan shift starts with the engine and spare clock gates closed by
# their enables. A copy whose engine gate enable is tied high must fail.
SCAN_SHIFT_DEFINES        = +define+GATES_CLOSED
SCAN_SHIFT_GATE_BAD_CASES = open
