# =============================================================================
# Makefile
# Synthesis, floorplan and placement of the lane and the tile
# =============================================================================

include tools/flow.mk
include tools/clock.mk
include flow/common.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
PYTHON       ?= python3

.PHONY: synth-lane floorplan-lane gpl-lane place-lane report-lane picture-lane
.PHONY: synth-tile floorplan-tile gpl-tile place-tile report-tile picture-tile
.PHONY: model FORCE

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# Runs land in build/ unless BUILD_DIR names a folder of their own.
BUILD_DIR ?= build

RTL_DIR   := rtl
PACKAGES  := $(RTL_DIR)/ntt_pkg.sv $(filter-out $(RTL_DIR)/ntt_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*_pkg.sv)))
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))

LANE_RTL  ?= $(RTL_DIR)/ntt_lane.sv
TILE_RTL  ?= $(RTL_DIR)/ntt_tile.sv
LANE_SDC  ?= constraints/ntt_lane.sdc
LANE_VIEW_SDC ?= constraints/ntt_lane_view.sdc
TILE_SDC  ?= constraints/ntt_tile.sdc

# Synthesis maps to LVT at the slow corner. SLVT is left to repair in layout.
SYNTH_LIBS := $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/fakeram_256x64.lib

# The clock gates are instantiated in the RTL, so synthesis may keep them.
SYNTH_DONT_USE := $(filter-out ICG*,$(DONT_USE_CELLS))

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and its settings, and is
# rewritten only when they change, so a stage runs again only then.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Changed: $@"; fi
endef

FORCE:

# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

LANE_DIR     := $(BUILD_DIR)/ntt_lane
LANE_RESULTS := $(LANE_DIR)/results/asap7/ntt_lane/base
LANE_STAMPS  := $(LANE_DIR)/stamps
LANE_NETLIST := $(LANE_DIR)/synth/ntt_lane.v
LANE_CONFIG  := flow/ntt_lane/config.mk

LANE_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(abspath $(LANE_DIR)) \
            SDC_FILE=$(abspath $(LANE_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

LANE_FLOORPLAN_INPUTS := $(LANE_NETLIST) $(LANE_SDC) $(LANE_CONFIG) flow/common.mk tools/flow.mk \
                         flow/scripts/lane_outline.tcl flow/scripts/scan_swap.tcl \
                         flow/scripts/lane_macros.tcl flow/scripts/tapcell.tcl \
                         flow/scripts/lane_pdn.tcl
LANE_PLACE_INPUTS     := $(LANE_CONFIG) flow/common.mk tools/flow.mk \
                         flow/scripts/scan_stitch.tcl flow/scripts/lane_pins.tcl \
                         flow/scripts/place_repair.tcl

# Synthesis
synth-lane: $(LANE_NETLIST)

$(LANE_STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/flow.mk flow/common.mk,$(LANE_RTL) $(SYNTH_DONT_USE))

$(LANE_NETLIST): $(LANE_STAMPS)/synth.sum
	@mkdir -p $(@D)
	SYNTH_TOP=ntt_lane SYNTH_NETLIST=$@ SYNTH_SOURCES="$(PACKAGES) $(LANE_RTL)" \
	SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_BLACKBOXES="" SYNTH_SDC=$(LANE_SDC) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log

# Floorplan
floorplan-lane: $(LANE_RESULTS)/2_floorplan.def

$(LANE_STAMPS)/floorplan.sum: $(LANE_NETLIST) FORCE
	$(call stamp,$(LANE_FLOORPLAN_INPUTS),$(LANE_SDC))

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sum
	$(LANE_FLOW) do-yosys do-1_synth do-floorplan

# Global placement
gpl-lane: $(LANE_RESULTS)/3_3_place_gp.def

$(LANE_STAMPS)/gpl.sum: $(LANE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc $(LANE_PLACE_INPUTS))

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_STAMPS)/gpl.sum
	$(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Detailed placement
place-lane: $(LANE_RESULTS)/3_place.def

$(LANE_STAMPS)/place.sum: $(LANE_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$(LANE_RESULTS)/3_3_place_gp.odb $(LANE_RESULTS)/2_floorplan.sdc $(LANE_PLACE_INPUTS))

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place.sum
	$(LANE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# DEF copies, read by the floorplan checks and the pictures
$(LANE_RESULTS)/%.def: $(LANE_RESULTS)/%.odb flow/scripts/write_def.tcl
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl \
	  RUN_LOG_NAME_STEM=$*_def DEF_STAGE=$*

# Scan chains, placed timing at both corners and a trial global route
report-lane: $(LANE_RESULTS)/3_place.odb
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_check.tcl \
	  RUN_LOG_NAME_STEM=3_place_scan CHECK_STAGE=3_place
	$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_place_report REPORT_STAGE=3_place

# Timing views for the tile, written from the routed lane, one session a
# corner (mk/backend_lane.mk)
LANE_CORNERS    := slow typical fast
LANE_VIEW_FILES := $(LANE_RESULTS)/ntt_lane.lef $(LANE_CORNERS:%=$(LANE_RESULTS)/ntt_lane_%.lib)

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Routed parasitics from the final DEF by the open extractor with the kit's
# cut resistances, as sign-off extracts them. The lane's views, the tile's
# ECO and the hand-off are all timed on them.
EXTRACT_THREADS  ?= 4
EXTRACT_CUT_OHMS := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
EXTRACT_RUN       = RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_CUT_OHMS="$(EXTRACT_CUT_OHMS)" \
                    openroad -no_init -no_splash -threads $(EXTRACT_THREADS) -exit $(CURDIR)/flow/scripts/extract.tcl

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

TILE_DIR     := $(BUILD_DIR)/ntt_tile
TILE_RESULTS := $(TILE_DIR)/results/asap7/ntt_tile/base
TILE_STAMPS  := $(TILE_DIR)/stamps
TILE_NETLIST := $(TILE_DIR)/synth/ntt_tile.v
TILE_CONFIG  := flow/ntt_tile/config.mk

TILE_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(abspath $(TILE_DIR)) \
            LANE_VIEWS=$(abspath $(LANE_RESULTS)) CTS_ARGS="$(TILE_CTS_ARGS)" \
            SDC_FILE=$(abspath $(TILE_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

TILE_FLOORPLAN_INPUTS := $(TILE_NETLIST) $(TILE_SDC) $(TILE_CONFIG) flow/common.mk tools/flow.mk \
                         $(LANE_VIEW_FILES) flow/scripts/tile_outline.tcl \
                         flow/scripts/scan_swap.tcl flow/scripts/tile_lanes.tcl \
                         flow/scripts/tapcell.tcl flow/scripts/tile_pdn.tcl flow/ntt_tile/bumps.tcl
# Placement is timed on the lane views, so they are inputs of it too.
TILE_PLACE_INPUTS     := $(TILE_CONFIG) flow/common.mk tools/flow.mk $(LANE_VIEW_FILES) \
                         flow/scripts/scan_stitch.tcl flow/scripts/tile_pins.tcl \
                         flow/scripts/tile_stations.tcl flow/scripts/place_repair.tcl

# Synthesis, with the lane as a black box
synth-tile: $(TILE_NETLIST)

$(TILE_STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(TILE_RTL) $(LANE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) tools/flow.mk flow/common.mk,$(TILE_RTL) $(SYNTH_DONT_USE))

$(TILE_NETLIST): $(TILE_STAMPS)/synth.sum
	@mkdir -p $(@D)
	SYNTH_TOP=ntt_tile SYNTH_NETLIST=$@ SYNTH_SOURCES="$(PACKAGES) $(TILE_RTL) $(LANE_RTL)" \
	SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_BLACKBOXES="ntt_lane" SYNTH_SDC=$(TILE_SDC) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(@D)/synth.log

# Floorplan
floorplan-tile: $(TILE_RESULTS)/2_floorplan.def

$(TILE_STAMPS)/floorplan.sum: $(TILE_NETLIST) $(LANE_STAMPS)/views.done FORCE
	$(call stamp,$(TILE_FLOORPLAN_INPUTS),$(TILE_SDC))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sum
	$(TILE_FLOW) do-yosys do-1_synth do-floorplan

# Global placement
gpl-tile: $(TILE_RESULTS)/3_3_place_gp.def

$(TILE_STAMPS)/gpl.sum: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc $(TILE_PLACE_INPUTS))

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_STAMPS)/gpl.sum
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Detailed placement
place-tile: $(TILE_RESULTS)/3_place.def

$(TILE_STAMPS)/place.sum: $(TILE_RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$(TILE_RESULTS)/3_3_place_gp.odb $(TILE_RESULTS)/2_floorplan.sdc $(TILE_PLACE_INPUTS))

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place.sum
	$(TILE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TILE_RESULTS)/%.def: $(TILE_RESULTS)/%.odb flow/scripts/write_def.tcl
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl \
	  RUN_LOG_NAME_STEM=$*_def DEF_STAGE=$*

report-tile: $(TILE_RESULTS)/3_place.odb
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_check.tcl \
	  RUN_LOG_NAME_STEM=3_place_scan CHECK_STAGE=3_place
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_place_report REPORT_STAGE=3_place

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# The router draws no pictures, so OpenROAD reads the placed DEF.
PICTURE_EXE    ?= $(shell command -v openroad)
PICTURE_DIR    := runs/images

# The tile needs the wider picture for its cells to show between the lanes.
$(PICTURE_DIR)/ntt_lane_place.png: PICTURE_PIXELS := 1000
$(PICTURE_DIR)/ntt_tile_place.png: PICTURE_PIXELS := 2000

picture-lane: $(PICTURE_DIR)/ntt_lane_place.png
picture-tile: $(PICTURE_DIR)/ntt_tile_place.png

$(PICTURE_DIR)/ntt_lane_place.png: $(LANE_RESULTS)/3_place.def flow/scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(LANE_FLOW) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture \
	  DEF_STAGE=3_place PICTURE_FILE=$(CURDIR)/$@ PICTURE_PIXELS=$(PICTURE_PIXELS)

$(PICTURE_DIR)/ntt_tile_place.png: $(TILE_RESULTS)/3_place.def flow/scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(TILE_FLOW) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture \
	  DEF_STAGE=3_place PICTURE_FILE=$(CURDIR)/$@ PICTURE_PIXELS=$(PICTURE_PIXELS)

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

MODELS := $(wildcard model/schedule_model.py model/prime_search.py)

model:
	@for script in $(MODELS); do echo "$(PYTHON) $$script"; $(PYTHON) $$script || exit 1; done

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

include mk/ci.mk
include mk/checks.mk
include mk/backend_lane.mk
include mk/backend_tile.mk
include mk/signoff.mk
include mk/own_checks.mk
include mk/probes.mk
include mk/path_classes.mk
include mk/hold_classes.mk
include mk/handoff.mk
include mk/clock_budget.mk
include mk/spare.mk
