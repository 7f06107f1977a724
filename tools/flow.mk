# =============================================================================
# flow.mk
# Tool commands and options of the implementation flow
# =============================================================================

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH          := gatesyn
SYNTH_SCRIPT   := $(TOOLS_DIR)/synth.tcl
SYNTH_THREADS  := 4
SYNTH_CMD       = $(SYNTH) $(SYNTH_SCRIPT)

# The constraints source the sign-off helper for their port budgets.
SYNTH_SDC_DIR  := /opt/signoff

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

# The stock flow's stages run on the router in place of OpenROAD, with the
# same command line and Tcl.
PNR            := /usr/local/bin/laypnr
OPENROAD_EXE   := $(PNR)

# -----------------------------------------------------------------------------
# Simulation and equivalence
# -----------------------------------------------------------------------------

SIM            := poppy
EQUIV          := eqcheck
