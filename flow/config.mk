# ====================================================================
# config.mk
# Layout flow settings for iseo_tcn
# ====================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

include $(PROJECT_DIR)/tools/tools.mk

# ====================================================================
# Design and kit
# ====================================================================

export DESIGN_NAME     = iseo_tcn
export DESIGN_NICKNAME = iseo_tcn
export PLATFORM        = ihp-sg13g2
export WORK_HOME       = $(PROJECT_DIR)/build/flow

export NUM_CORES = 8
export OR_SEED   = 7

SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HISTORY_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
WEIGHT_SRAM  = RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(HISTORY_SRAM).lef \
                         $(SRAM_DIR)/lef/$(WEIGHT_SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(HISTORY_SRAM).gds \
                         $(SRAM_DIR)/gds/$(WEIGHT_SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(HISTORY_SRAM)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(WEIGHT_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(HISTORY_SRAM)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(WEIGHT_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS     = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(WEIGHT_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# ====================================================================
# Synthesis
# ====================================================================

export SYNTH_DIR           = $(WORK_HOME)/synth
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/$(DESIGN_NAME).v
export SDC_FILE            = $(SYNTH_DIR)/$(DESIGN_NAME)_func.sdc

# ====================================================================
# Floorplan
# ====================================================================

# Die, core, macros, halos and pins come from the floorplan script's DEF.
export FLOORPLAN_DEF = $(WORK_HOME)/floorplan/$(DESIGN_NAME).def
export MAKE_TRACKS   = $(FLOW_DIR)/tracks.tcl
export PDN_TCL       = $(FLOW_DIR)/pdn.tcl

# Placement keep-out round each SRAM, in um
export MACRO_PLACE_HALO = 40 40

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Flop swap of the scan step, before the power grid
export POST_FLOORPLAN_TCL = $(wildcard $(FLOW_DIR)/scan_insert.tcl)

# ====================================================================
# Placement
# ====================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chain stitching by location needs a first placement, which the flow
# skips when the pins come placed from the floorplan.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(if $(wildcard $(FLOW_DIR)/scan_stitch.tcl),$(FLOW_DIR)/first_place.tcl)

# ====================================================================
# Clock tree
# ====================================================================

# Leaves drive eight sinks at most, the fanout limit of the Liberty.
# CTS_BUF_DISTANCE is left unset because the tree builder buffers the
# long root wire itself. With 160 or 200 um the register tree was 26 to
# 38 levels deep and 2.8 to 3.3 ns late, against 7 to 8 levels and 1.5
# to 1.6 ns without it.
export CTS_CLUSTER_SIZE = 8

# Timing is repaired in the post-tree hook, once the SDC is read again on
# the built tree and the SRAM branch and the aclk delay are in place.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export TREE_SDC_FILE          = $(SYNTH_DIR)/$(DESIGN_NAME)_func.sdc
export SHIFT_SDC_FILE         = $(SYNTH_DIR)/$(DESIGN_NAME)_shift.sdc

# SRAM clock pins, on a branch of their own ahead of the register mean
export SRAM_CLOCK_PINS = A_CLK B_CLK
export SRAM_CLOCK_LEAD = 0.7

# Hold margin of every repair, sized for the SRAM inputs. With 0.1 ns the
# byte-mask pins of the history banks kept 45 ps in the flow's extraction
# and 6 ps at sign-off, whose fast corner takes the minimum RC.
export HOLD_SLACK_MARGIN = 0.15

# ====================================================================
# Global route
# ====================================================================

# Capacity held back by layer, set before global routing only, so that
# placement does not see it. Crowding Metal2 slows detailed routing most.
# At these values the router leaves 3 to 10 gcell edges one track over
# the adjusted capacity, all with free tracks, in the central column,
# where Metal2 and Metal3 run near their adjusted capacity and Metal4 and
# Metal5 stay under 80%. Metal4 at 0.10 or Metal2 at 0.55 left 3 to 5
# such edges, fewer on one tree and more on another, so these values
# stand. The pin channels stay under 35% on average on every layer.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15

# ====================================================================
# Detailed route
# ====================================================================

# Fill cells alone, placed before detailed routing. Decap cells break
# rule M1.b of the kit's deck.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl

# A route that has not converged by then is stopped and fails
export DETAILED_ROUTE_END_ITERATION = 30
ROUTE_WALL_S = 3600

# Detailed routing starts only from a global route with no gcell edge
# short of tracks and with setup and hold within these slacks, in ns
ROUTE_GATE_SETUP = -0.10
ROUTE_GATE_HOLD  = -0.02
