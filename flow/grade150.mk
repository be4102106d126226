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

# Nominal lead of the SRAM branch ahead of the register mean
export SRAM_CLOCK_LEAD = 1.5

# Least derated lead at a capture register: the SRAM read's shortfall
# with ideal clocks at placement (0.96 ns) and a margin
export SRAM_LEAD_DERATED_MIN = 1.1

# Read bits with a capture register: 8 history banks of 32, 2 weight banks of 64
export SRAM_READ_BITS = 384
CTS_HOOKS += scripts/sram_lead.tcl
