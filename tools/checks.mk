# ====================================================================
# checks.mk
# Tool commands of the layout, simulation and equivalence checks
# ====================================================================

CHECK_TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

OPENROAD_EXE ?= $(shell command -v laypnr)
SIM_EXE      ?= $(shell command -v poppy)

# Layout database scripts
PNR_SCRIPT = $(OPENROAD_EXE) -exit -no_splash -threads 4

# Four-state simulation, from X, cell models without timing
# $(call fourstate_sim,TOP,FILES)
fourstate_sim = $(SIM_EXE) sim --threads 4 -nospecify --top $(1) $(2)

# Scan shift through the final netlist, from X, cell models without timing
# $(call scan_shift_sim,TOP,FILES)
scan_shift_sim = $(SIM_EXE) sim --threads 4 -nospecify --top $(1) $(2)

# Equivalence of the placed netlist
# $(call equiv_run,WORK_DIR,PLACED_DB,RTL_FILES)
equiv_run = $(CHECK_TOOLS_DIR)/eqcheck/run_equiv.sh $(1) $(2) $(3)

# Sequential proof of one RTL mutant against the design
# $(call mutant_proof,WORK_DIR,CASE,CASE_FILE,RTL_FILES)
mutant_proof = $(CHECK_TOOLS_DIR)/eqcheck/mutant_proof.sh $(1) $(2) $(3) $(4)
