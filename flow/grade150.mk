# ====================================================================
# grade150.mk
# Layout flow settings of the 150 MHz grade
# ====================================================================

# The grade is the final revision's layout flow, hooks included, at the
# faster clock and with results of its own.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))final.mk

export FLOW_VARIANT = grade150

# ====================================================================
# Synthesis
# ====================================================================

export SYNTH_DIR = $(WORK_HOME)/synth_150
SYNTH_SDC_FILES  = constraints/grade150/iseo_tcn_func.sdc constraints/grade150/iseo_tcn_shift.sdc

# ====================================================================
# Floorplan
# ====================================================================

export FLOORPLAN_DATA = $(WORK_HOME)/floorplan_150/base_floorplan.tcl
export FLOORPLAN_DEF  = $(WORK_HOME)/floorplan_150/$(DESIGN_NAME).def

# ====================================================================
# Placement
# ====================================================================

# Placement has ideal clocks, while the tree clocks the SRAMs ahead of the
# registers. The placer and the trial's path report therefore give the
# SRAM clock pins this lead as an ideal latency. It is the lead's derated
# worth at a capture register, 0.95 times the register's arrival less
# 1.05 times the SRAM pin's, not the nominal lead.
export SRAM_CLOCK_IDEAL_LEAD = 1.1
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/pre_global_place_150.tcl
PLACE_HOOKS += flow/pre_global_place_150.tcl

# Feature port registers at their pins, after the reset synchronizers
export PORT_REGISTER_PORTS          = feat_valid feat_data[*] feat_ready
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/port_registers_150.tcl
PLACE_HOOKS += flow/port_registers_150.tcl

# ====================================================================
# Clock tree
# ====================================================================

# The engine gate's copy on the SRAM branch stands at the branch's tree
export POST_CTS_TCL = $(FLOW_DIR)/post_cts_150.tcl
CTS_HOOKS += flow/post_cts_150.tcl

# The SRAM branch leads the register mean by about the two trees'
# natural difference, and the capture registers by the nominal lead that
# the SRAM reads need. Only the capture registers' two clock gates wait.
export SRAM_CLOCK_LEAD        = 0.8
export CAPTURE_CLOCK_LEAD     = 1.5
export CAPTURE_CLOCK_BRANCHES = u_gather.u_capture_gate.u_cell u_gather.hist_capture* \
                                u_gather.u_weight_gate.u_cell u_gather.weight_capture*

# Least derated lead at a capture register: the SRAM read's shortfall
# with ideal clocks at placement (0.96 ns) and a margin
export SRAM_LEAD_DERATED_MIN = 1.1

# Hold margin of every repair. The feature inputs leave 1.27 ns inside,
# and their hold at the fast corner and setup at the slow one share it,
# so the 0.15 ns of the 120 MHz layouts became setup lost at the pins
# (-0.049 ns after routing).
export HOLD_SLACK_MARGIN = 0.05


# Hold uncertainty of the SRAM clock pins in the flow's own sessions: the
# constraints' 0.05 ns and 0.05 ns for the extraction difference
export SRAM_HOLD_UNCERTAINTY = 0.10

# Feature inputs whose hold delay cells are traded on the routed wires
# for the smallest buffer, where their hold stays within the margin
# (the route stage's session does not keep HOLD_SLACK_MARGIN).
export HOLD_TRIM_PORTS  = feat_valid feat_data[*]
export HOLD_TRIM_CELL   = sg13g2_buf_1
export HOLD_TRIM_MARGIN = $(HOLD_SLACK_MARGIN)

# ====================================================================
# Global route
# ====================================================================

export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route_150.tcl
GRT_HOOKS += flow/post_global_route_150.tcl

# Read bits with a capture register: 8 history banks of 32, 2 weight banks of 64
export SRAM_READ_BITS = 384
CTS_HOOKS += scripts/sram_lead.tcl

# ====================================================================
# Detailed route
# ====================================================================

export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route_150.tcl
ROUTE_HOOKS += flow/post_detail_route_150.tcl
