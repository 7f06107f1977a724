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

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

.PHONY: eco-cones eco-patch-tile

# The routed netlist of release 1.1 against the patched RTL's netlist
ECO_START      := $(TILE_ECO_RESULTS)
ECO_CONES      := $(ECO_DIR)/cones
ECO_CONES_TCL  := $(ECO_CONES)/patch.tcl
ECO_LANE_LIB   := $(LANE_RESULTS)/ntt_lane_slow.lib

eco-cones: $(ECO_CONES_TCL)

$(ECO_STAMPS)/cones.sum: $(ECO_NETLIST) FORCE
	$(call stamp,$(ECO_START)/6_final.v $(ECO_NETLIST) $(ECO_LANE_LIB) scripts/eco_cones.py,)

$(ECO_CONES_TCL): $(ECO_STAMPS)/cones.sum
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py $(ECO_START)/6_final.v $(ECO_NETLIST) $(LIB_DIR) $(ECO_LANE_LIB) \
	  $@ $(ECO_CONES)/report.txt

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The ECO is a flow variant of the tile: the cones go into the release 1.1
# final database and are routed, and a repair round on sign-off's extraction
# of that layout follows.
TILE_REV2_FLOW = $(TILE_BACKEND_FLOW) FLOW_VARIANT=rev2

eco-patch-tile: $(TILE_REV2_RESULTS)/5_eco_patch.odb

$(ECO_STAMPS)/patch.sum: $(ECO_CONES_TCL) FORCE
	$(call stamp,$(ECO_START)/6_final.odb $(ECO_CONES_TCL) $(TILE_STITCH) flow/scripts/eco_revision.tcl \
	  flow/scripts/eco_place.tcl,)

$(TILE_REV2_RESULTS)/5_eco_patch.odb: $(ECO_STAMPS)/patch.sum
	$(TILE_REV2_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_revision.tcl RUN_LOG_NAME_STEM=5_eco_patch \
	  ECO_SOURCE=$(abspath $(ECO_START)) ECO_PATCH=$(abspath $(ECO_CONES_TCL)) ECO_PLACE_TCL=$(CURDIR)/flow/scripts/eco_place.tcl \
	  ECO_STITCH_REPORT=$(abspath $(TILE_STITCH))

# Sign-off's extraction of the patched layout, for the repair round
$(TILE_REV2_RESULTS)/5_eco_patch.spef: $(TILE_REV2_RESULTS)/5_eco_patch.odb flow/scripts/extract.tcl
	EXTRACT_LEFS="$(TILE_EXTRACT_LEFS)" EXTRACT_DEF=$(TILE_REV2_RESULTS)/5_eco_patch.def EXTRACT_SPEF=$@ $(EXTRACT_RUN) \
	  > $(TILE_DIR)/logs/extract_rev2_patch.log 2>&1 || { tail -20 $(TILE_DIR)/logs/extract_rev2_patch.log; exit 1; }

# Repair with the release ECO's margins, then the final report and GDS
ECO_REPAIR_ARGS := ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=20 ECO_SLEW_LIMIT=280 ECO_DELAY_CELL=HB1xp67_ASAP7_75t_L \
                   ECO_SLEW_BUFFER=BUFx4f_ASAP7_75t_L \
                   ECO_PLACE_TCL=$(CURDIR)/flow/scripts/eco_place.tcl

$(ECO_STAMPS)/repair.sum: $(TILE_REV2_RESULTS)/5_eco_patch.spef FORCE
	$(call stamp,$(TILE_REV2_RESULTS)/5_eco_patch.odb $(TILE_REV2_RESULTS)/5_eco_patch.spef \
	  flow/scripts/eco_revision_repair.tcl flow/scripts/eco_place.tcl,$(ECO_REPAIR_ARGS))

$(TILE_REV2_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/repair.sum
	$(TILE_REV2_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_revision_repair.tcl RUN_LOG_NAME_STEM=5_eco_repair \
	  ECO_SOURCE=$(abspath $(ECO_START)) ECO_SPEF=$(abspath $(TILE_REV2_RESULTS)/5_eco_patch.spef) \
	  ECO_PATCH=$(abspath $(ECO_CONES_TCL)) $(ECO_REPAIR_ARGS)

$(TILE_REV2_RESULTS)/6_final.gds: $(TILE_REV2_RESULTS)/6_1_fill.odb $(LANE_RESULTS)/6_final.gds flow/scripts/gds_pins.py
	$(TILE_REV2_FLOW) do-6_report do-gds

$(TILE_REV2_RESULTS)/6_final_extracted.spef: $(TILE_REV2_RESULTS)/6_final.gds flow/scripts/extract.tcl
	EXTRACT_LEFS="$(TILE_EXTRACT_LEFS)" EXTRACT_DEF=$(TILE_REV2_RESULTS)/6_final.def EXTRACT_SPEF=$@ $(EXTRACT_RUN) \
	  > $(TILE_DIR)/logs/extract_rev2.log 2>&1 || { tail -20 $(TILE_DIR)/logs/extract_rev2.log; exit 1; }

# The patch stage's log holds the stitch report of the changed chains.
TILE_REV2_STITCH := $(TILE_DIR)/logs/asap7/ntt_tile/rev2/5_eco_patch.log

.PHONY: eco-tile-rev2
eco-tile-rev2: $(TILE_REV2_RESULTS)/6_final.gds $(TILE_REV2_RESULTS)/6_final_extracted.spef

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The release 1.1 tile keeps its own target, signoff-tile.
.PHONY: signoff-tile-eco
signoff-tile-eco: $(TILE_REV2_RESULTS)/6_final.gds $(ECO_STAMPS)/sources.done $(ECO_NETLIST)
	@mkdir -p build/signoff
	signoff run signoff/ntt_tile_eco.toml $(SIGNOFF_ARGS) --out build/signoff/ntt_tile_eco | tee build/signoff/ntt_tile_eco.log

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

.PHONY: picture-tile-rev2
picture-tile-rev2: $(PICTURE_DIR)/ntt_tile_rev2.png

$(PICTURE_DIR)/ntt_tile_rev2.png: $(TILE_REV2_RESULTS)/6_final.def flow/scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(TILE_FLOW) FLOW_VARIANT=rev2 run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_route \
	  DEF_STAGE=6_final PICTURE_FILE=$(CURDIR)/$@ PICTURE_PIXELS=1200
