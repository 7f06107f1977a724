# =============================================================================
# eco.mk
# Revision 2 register map as a functional ECO of the tile
# =============================================================================

.PHONY: eco-sources eco-synth

ECO_DIR      := $(BUILD_DIR)/eco
ECO_STAMPS   := $(ECO_DIR)/stamps
ECO_SOURCES  := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_NETLIST  := $(ECO_DIR)/synth/ntt_tile.v

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The frozen RTL and testbench stay as they are. The patches are applied to
# copies, which the ECO's synthesis, simulations and sign-off read.
eco-sources: $(ECO_STAMPS)/sources.done

$(ECO_STAMPS)/sources.sum: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES),)

$(ECO_STAMPS)/sources.done: $(ECO_STAMPS)/sources.sum
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The release's synthesis settings, with the lane as a black box. The netlist
# is sign-off's files.synth of the ECO and the source of the copied cones.
eco-synth: $(ECO_NETLIST)

$(ECO_STAMPS)/synth.sum: $(ECO_STAMPS)/sources.done FORCE
	$(call stamp,$(addprefix $(ECO_SOURCES)/,$(RTL_FILES)) $(TILE_SDC) $(SYNTH_SCRIPT) tools/flow.mk flow/common.mk,$(SYNTH_DONT_USE))

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sum
	@mkdir -p $(@D)
	SYNTH_TOP=ntt_tile SYNTH_NETLIST=$@ \
	SYNTH_SOURCES="$(addprefix $(ECO_SOURCES)/,$(PACKAGES) $(TILE_RTL) $(LANE_RTL))" \
	SYNTH_RTL_DIR=$(ECO_SOURCES)/$(RTL_DIR) SYNTH_BLACKBOXES="ntt_lane" SYNTH_SDC=$(TILE_SDC) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log
