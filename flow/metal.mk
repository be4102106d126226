# ====================================================================
# metal.mk
# Layout flow settings of the metal revision
# ====================================================================

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

export FLOW_VARIANT = metal

# ====================================================================
# Synthesis
# ====================================================================

# The patched RTL is synthesized for equivalence and sign-off only. The
# layout is the base's routed database with the change on its spares.
export SYNTH_DIR = $(WORK_HOME)/synth_metal

# ====================================================================
# ECO
# ====================================================================

BASE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ECO_START      = $(BASE_RESULTS)
ECO_MAP_SCRIPT = flow/eco_metal.tcl
