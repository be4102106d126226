# ====================================================================
# tools.mk
# Synthesis and layout tool commands
# ====================================================================

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# ====================================================================
# Synthesis
# ====================================================================

SYNTH_EXE     ?= /usr/local/bin/gatesyn
SYNTH_COMMAND  = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# ====================================================================
# Place and route
# ====================================================================

# The flow's stages and the project's own layout scripts run on the
# OpenROAD command set of this tool.
export OPENROAD_EXE = /usr/local/bin/laypnr
