# =============================================================================
# common.mk
# Kit settings shared by the lane and the tile
# =============================================================================

export PLATFORM      = asap7
export ASAP7_USE_VT  = LVT SLVT
export CORNER        = WC
export CORNERS       = slow fast

# Flops without a scan twin are barred, so that every register can take its
# SDFH or SDFL counterpart after the floorplan. The platform assigns this
# list after the design, so it is overridden here.
SCAN_DONT_USE = DFFHQx4* DFFLQx4* DFFASRHQNx1*
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $(SCAN_DONT_USE)

# The floorplan stage no longer sees SDC_FILE, and the scan swap reads the
# constraints again under this name.
export FLOW_SDC_FILE = $(SDC_FILE)
