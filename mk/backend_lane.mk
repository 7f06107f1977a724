# =============================================================================
# backend_lane.mk
# Clock tree, routing and GDS of the lane
# =============================================================================

.PHONY: cts-lane route-lane gds-lane views-lane signoff-lane picture-lane-route

# The stages after placement run on eight threads.
LANE_BACKEND_FLOW = $(LANE_FLOW) NUM_CORES=8

LANE_CTS_INPUTS   := $(LANE_CONFIG) flow/common.mk tools/flow.mk \
                     flow/scripts/lane_cts_prepare.tcl flow/scripts/lane_cts_repair.tcl \
                     flow/scripts/lane_clock_tree.tcl
LANE_ROUTE_INPUTS := $(LANE_CONFIG) flow/common.mk tools/flow.mk flow/scripts/lane_route_layers.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

cts-lane: $(LANE_RESULTS)/4_cts.odb

$(LANE_STAMPS)/cts.sum: $(LANE_RESULTS)/3_place.odb FORCE
	$(call stamp,$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc $(LANE_CTS_INPUTS))

$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts.sum
	$(LANE_BACKEND_FLOW) do-cts

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

route-lane: $(LANE_RESULTS)/6_final.def

$(LANE_STAMPS)/route.sum: $(LANE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc $(LANE_ROUTE_INPUTS))

# Global route with its repairs, detailed route and fill cells
$(LANE_RESULTS)/5_route.odb: $(LANE_STAMPS)/route.sum
	$(LANE_BACKEND_FLOW) do-route

# Density fill, final database, DEF and netlist, then a hold ECO on the
# routed lane: the final stages run once more from its database. The routed
# database before the ECO is kept in route_final.
LANE_ECO_HOLD_MARGIN ?= 8
LANE_ECO_SOURCE := $(LANE_RESULTS)/route_final
LANE_ECO_ARGS   := ECO_HOLD_MARGIN=$(LANE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=20 ECO_HOLD_TCL=$(CURDIR)/tools/eco_hold.tcl

$(LANE_STAMPS)/eco.sum: $(LANE_RESULTS)/5_route.odb FORCE
	$(call stamp,$(LANE_RESULTS)/5_route.odb flow/scripts/eco.tcl tools/eco_hold.tcl,$(LANE_ECO_ARGS))

$(LANE_RESULTS)/6_final.def: $(LANE_STAMPS)/eco.sum
	$(LANE_BACKEND_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@mkdir -p $(LANE_ECO_SOURCE)
	cp $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_SOURCE)/
	$(LANE_BACKEND_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=$(abspath $(LANE_ECO_SOURCE)) $(LANE_ECO_ARGS)
	$(LANE_BACKEND_FLOW) do-6_final.sdc do-6_report

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

gds-lane: $(LANE_RESULTS)/6_final.gds

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.def flow/scripts/gds_pins.py
	$(LANE_BACKEND_FLOW) do-gds
	klayout -zz -rd gds_file=$(abspath $@) -r flow/scripts/gds_pins.py

# -----------------------------------------------------------------------------
# Views for the tile
# -----------------------------------------------------------------------------

views-lane: $(LANE_STAMPS)/views.done

# Sign-off's extraction of the routed lane, which its views are written on
LANE_EXTRACTED_SPEF := $(LANE_RESULTS)/6_final_extracted.spef

$(LANE_STAMPS)/extract.sum: $(LANE_RESULTS)/6_final.def FORCE
	$(call stamp,$(LANE_RESULTS)/6_final.def flow/scripts/extract.tcl,$(EXTRACT_CUT_OHMS))

$(LANE_EXTRACTED_SPEF): $(LANE_STAMPS)/extract.sum
	EXTRACT_LEFS="$(TIMING_LEFS)" EXTRACT_DEF=$(LANE_RESULTS)/6_final.def EXTRACT_SPEF=$@ $(EXTRACT_RUN) \
	  > $(LANE_DIR)/logs/extract.log 2>&1 || { tail -20 $(LANE_DIR)/logs/extract.log; exit 1; }

$(LANE_STAMPS)/views.sum: $(LANE_EXTRACTED_SPEF) FORCE
	$(call stamp,$(LANE_RESULTS)/6_final.odb $(LANE_EXTRACTED_SPEF) $(LANE_SDC) $(LANE_VIEW_SDC) flow/scripts/lane_views.tcl)

# One session a corner, because a session with several corners loaded
# writes the slow clock-to-output into every view.
$(LANE_STAMPS)/views.done: $(LANE_STAMPS)/views.sum
	$(foreach corner,$(LANE_CORNERS),$(LANE_BACKEND_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEW_SDC=$(abspath $(LANE_VIEW_SDC)) \
	  VIEW_SPEF=$(abspath $(LANE_EXTRACTED_SPEF)) &&) true
	ls $(LANE_VIEW_FILES) $(LANE_CORNERS:%=$(LANE_RESULTS)/ntt_lane_%_clock.txt) > $@

# -----------------------------------------------------------------------------
# Picture and sign-off
# -----------------------------------------------------------------------------

$(PICTURE_DIR)/ntt_lane_route.png: PICTURE_PIXELS := 1000

picture-lane-route: $(PICTURE_DIR)/ntt_lane_route.png

$(PICTURE_DIR)/ntt_lane_route.png: $(LANE_RESULTS)/6_final.def flow/scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(LANE_FLOW) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_route \
	  DEF_STAGE=6_final PICTURE_FILE=$(CURDIR)/$@ PICTURE_PIXELS=$(PICTURE_PIXELS)

signoff-lane: $(LANE_RESULTS)/6_final.gds $(LANE_STAMPS)/views.done
	@mkdir -p build/signoff
	signoff run signoff/ntt_lane.toml $(SIGNOFF_ARGS) --out build/signoff/ntt_lane | tee build/signoff/ntt_lane.log
