# ====================================================================
# fmetal.mk
# Layout flow settings of the fmetal revision
# ====================================================================

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))final.mk

export FLOW_VARIANT = fmetal

# ====================================================================
# Synthesis
# ====================================================================

# The patched RTL is synthesized for equivalence and sign-off only. The
# layout is the final's routed database with the change on its spares.
export SYNTH_DIR = $(WORK_HOME)/synth_fmetal

# ====================================================================
# ECO
# ====================================================================

ECO_START      = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/final
ECO_MAP_SCRIPT = flow/eco_fmetal.tcl
