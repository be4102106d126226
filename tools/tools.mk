# ====================================================================
# tools.mk
# Synthesis and layout tool commands
# ====================================================================

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# ====================================================================
# Synthesis
# ====================================================================

SYNTH_EXE     ?= $(shell command -v gatesyn)
SYNTH_COMMAND  = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# ====================================================================
# Place and route
# ====================================================================

# The flow's stages and the project's own layout scripts run on the
# OpenROAD command set of this tool.
export OPENROAD_EXE := $(shell command -v laypnr)

# ====================================================================
# Clock tree and routing
# ====================================================================

# The tree builder spends skew on timing unless -max_skew bounds it. Its
# arguments replace the flow's own, so the cluster size is repeated.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.15

# Settings kept in the database, sourced once before the tree
export LAYOUT_TOOL_TCL = $(TOOLS_DIR)/layout_settings.tcl
