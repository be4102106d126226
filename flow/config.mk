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
