# =============================================================================
# backend_tile.mk
# Clock tree, routing and GDS of the tile
# =============================================================================

.PHONY: cts-tile report-cts-tile grt-tile report-grt-tile route-trial-tile picture-cts-tile

TILE_PLACE_INPUTS += flow/scripts/tile_channels.tcl

TILE_CTS_INPUTS := $(TILE_CONFIG) flow/common.mk tools/flow.mk tools/clock_tree.tcl \
                   flow/scripts/tile_clock_repair.tcl
TILE_GRT_INPUTS := $(TILE_CONFIG) flow/common.mk tools/flow.mk flow/scripts/tile_route_layers.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

cts-tile: $(TILE_RESULTS)/4_cts.odb

$(TILE_STAMPS)/cts.sum: $(TILE_RESULTS)/3_place.odb FORCE
	$(call stamp,$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_CTS_INPUTS))

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.sum
	$(TILE_FLOW) do-4_1_cts do-4_cts

# Clocks and timing at the slow and fast corners, then clock-pin slew at
# the typical corner, where its limit applies
report-cts-tile: $(TILE_RESULTS)/4_cts.odb
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_clock_report.tcl \
	  RUN_LOG_NAME_STEM=4_cts_clock REPORT_STAGE=4_cts
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_clock_report.tcl \
	  RUN_LOG_NAME_STEM=4_cts_clock_typical REPORT_STAGE=4_cts CORNERS=typical

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

grt-tile: $(TILE_RESULTS)/5_1_grt.odb

$(TILE_STAMPS)/grt.sum: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(TILE_RESULTS)/4_cts.odb $(TILE_GRT_INPUTS))

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt.sum
	$(TILE_FLOW) do-5_1_grt

# Trial route of the tree stage with the step's layer reserve, not kept
TRIAL_ROUTE_ARGS ?= -congestion_iterations 30

route-trial-tile: $(TILE_RESULTS)/4_cts.odb
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_trial.tcl \
	  RUN_LOG_NAME_STEM=4_cts_route_trial TRIAL_STAGE=4_cts TRIAL_ROUTE_ARGS="$(TRIAL_ROUTE_ARGS)"

report-grt-tile: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_clock_report.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_clock REPORT_STAGE=5_1_grt

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

$(PICTURE_DIR)/ntt_tile_cts.png: $(TILE_RESULTS)/4_cts.def flow/scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(TILE_FLOW) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_cts \
	  DEF_STAGE=4_cts PICTURE_FILE=$(CURDIR)/$@ PICTURE_PIXELS=2000

picture-cts-tile: $(PICTURE_DIR)/ntt_tile_cts.png
