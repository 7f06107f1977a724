# =============================================================================
# backend_tile.mk
# Clock tree, routing and GDS of the tile
# =============================================================================

.PHONY: cts-tile report-cts-tile grt-tile report-grt-tile route-trial-tile picture-cts-tile
.PHONY: route-tile gds-tile signoff-tile picture-tile-route

TILE_PLACE_INPUTS += flow/scripts/tile_channels.tcl

# The routed tile after its ECO stage, which sign-off, the own checks and
# the hand-off read
TILE_ECO_RESULTS    := $(TILE_DIR)/results/asap7/ntt_tile/eco
TILE_SIGNED_RESULTS := $(TILE_ECO_RESULTS)

TILE_CTS_INPUTS := $(TILE_CONFIG) flow/common.mk tools/flow.mk tools/clock.mk tools/clock_tree.tcl \
                   flow/scripts/tile_clock_prepare.tcl flow/scripts/tile_clock_trunk.tcl \
                   flow/scripts/tile_clock_repair.tcl flow/scripts/tile_clock_balance.tcl \
                   flow/scripts/tile_clock_lanes.tcl flow/scripts/scan_restitch.tcl \
                   $(LANE_RESULTS)/ntt_lane_slow_clock.txt $(LANE_RESULTS)/ntt_lane_fast_clock.txt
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
	$(call stamp,$(TILE_RESULTS)/4_cts.odb $(TILE_GRT_INPUTS),$(TILE_GRT_ARGS))

# The overflow above the layer reserves was still falling after the stock
# 30 rounds, so the global route gets more.
TILE_GRT_ARGS := -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/grt.sum
	$(TILE_FLOW) GLOBAL_ROUTE_ARGS="$(TILE_GRT_ARGS)" do-5_1_grt

# Trial route of the tree stage with the step's layer reserve, not kept
TRIAL_ROUTE_ARGS ?= -congestion_iterations 30

route-trial-tile: $(TILE_RESULTS)/4_cts.odb
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_trial.tcl \
	  RUN_LOG_NAME_STEM=4_cts_route_trial TRIAL_STAGE=4_cts TRIAL_ROUTE_ARGS="$(TRIAL_ROUTE_ARGS)"

report-grt-tile: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_clock_report.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_clock REPORT_STAGE=5_1_grt

# -----------------------------------------------------------------------------
# Detailed route, fill and GDS
# -----------------------------------------------------------------------------

# The stages after the global route run on eight threads.
TILE_BACKEND_FLOW = $(TILE_FLOW) NUM_CORES=8

route-tile: $(TILE_RESULTS)/6_final.def

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_BACKEND_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.def: $(TILE_RESULTS)/5_route.odb
	$(TILE_BACKEND_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The lane's GDS is merged in, and the tile's own pins are copied onto drawn
# metal as the lane's are.
gds-tile: $(TILE_RESULTS)/6_final.gds

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.gds flow/scripts/gds_pins.py
	$(TILE_BACKEND_FLOW) do-gds
	klayout -zz -rd gds_file=$(abspath $@) -r flow/scripts/gds_pins.py

signoff-tile: $(TILE_ECO_RESULTS)/6_final.gds
	@mkdir -p build/signoff
	signoff run signoff/ntt_tile.toml $(SIGNOFF_ARGS) --out build/signoff/ntt_tile | tee build/signoff/ntt_tile.log

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

$(PICTURE_DIR)/ntt_tile_route.png: $(TILE_ECO_RESULTS)/6_final.def flow/scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(TILE_FLOW) FLOW_VARIANT=eco run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_route \
	  DEF_STAGE=6_final PICTURE_FILE=$(CURDIR)/$@ PICTURE_PIXELS=2000

picture-tile-route: $(PICTURE_DIR)/ntt_tile_route.png

$(PICTURE_DIR)/ntt_tile_cts.png: $(TILE_RESULTS)/4_cts.def flow/scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(TILE_FLOW) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_cts \
	  DEF_STAGE=4_cts PICTURE_FILE=$(CURDIR)/$@ PICTURE_PIXELS=2000

picture-cts-tile: $(PICTURE_DIR)/ntt_tile_cts.png

# -----------------------------------------------------------------------------
# ECO on the routed tile
# -----------------------------------------------------------------------------

# The ECO runs in two rounds, each a flow variant of its own: its script
# writes the variant's fill stage from the database before it, and the stock
# final report and GDS follow. The first round (eco1) starts from the routed
# base; the second (eco) from the first, on the extraction of the first
# round's own buffers and wires.
.PHONY: eco-tile

TILE_ECO1_RESULTS := $(TILE_DIR)/results/asap7/ntt_tile/eco1
TILE_ECO1_FLOW     = $(TILE_BACKEND_FLOW) FLOW_VARIANT=eco1
TILE_ECO_FLOW      = $(TILE_BACKEND_FLOW) FLOW_VARIANT=eco

eco-tile: $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_RESULTS)/6_final_extracted.spef

# Hold is repaired only at the ends under the margin, on sign-off's
# extraction. In release 2.0 one round brought every end to 16 ps: the
# policy's 5 ps and 11 ps for the round's own buffers and wires, which it
# can only estimate. Sign-off read a port end that the round had mended to
# 6 ps at -0.4 ps, and with a margin of 12 ps one at 3.5 ps, while 303 of the
# 350 scan-stitch buffers and 226 of the 320 others sat on ends that held
# without them. With two rounds the first repairs to the policy's margin and
# one picosecond, and the second, on the extraction of the first round's
# wires, mends the few ends that the estimate read too well, to a margin
# that covers its own few buffers. On the release 2.0 base (run eco_rounds)
# the first round inserted 762 buffers, the second read the worst end at
# 2.8 ps and mended 4, against 1,624 in one round at 16 ps.
TILE_ECO_HOLD_MARGIN  := 6
TILE_ECO2_HOLD_MARGIN := 8
TILE_ECO_COMMON := ECO_SETUP_MARGIN=20 ECO_HOLD_TCL=$(CURDIR)/tools/eco_hold.tcl \
                   ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_L ECO_SLEW_LIMIT=280
TILE_ECO1_ARGS := ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) ECO_PORT_REPAIR=1 $(TILE_ECO_COMMON)
TILE_ECO_ARGS  := ECO_HOLD_MARGIN=$(TILE_ECO2_HOLD_MARGIN) ECO_PORT_REPAIR=0 $(TILE_ECO_COMMON)

# Sign-off's extraction of the routed tile, before and after each round
TILE_EXTRACT_LEFS = $(TIMING_LEFS) $(LANE_RESULTS)/ntt_lane.lef

$(TILE_STAMPS)/extract.sum: $(TILE_RESULTS)/6_final.def FORCE
	$(call stamp,$(TILE_RESULTS)/6_final.def $(LANE_RESULTS)/ntt_lane.lef flow/scripts/extract.tcl,$(EXTRACT_CUT_OHMS))

$(TILE_RESULTS)/6_final_extracted.spef: $(TILE_STAMPS)/extract.sum
	EXTRACT_LEFS="$(TILE_EXTRACT_LEFS)" EXTRACT_DEF=$(TILE_RESULTS)/6_final.def EXTRACT_SPEF=$@ $(EXTRACT_RUN) \
	  > $(TILE_DIR)/logs/extract_base.log 2>&1 || { tail -20 $(TILE_DIR)/logs/extract_base.log; exit 1; }

# First round
$(TILE_STAMPS)/eco1.sum: $(TILE_RESULTS)/6_final_extracted.spef FORCE
	$(call stamp,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final_extracted.spef flow/scripts/eco.tcl \
	  tools/eco_hold.tcl,$(TILE_ECO1_ARGS))

$(TILE_ECO1_RESULTS)/6_1_fill.odb: $(TILE_STAMPS)/eco1.sum
	@mkdir -p $(@D)
	$(TILE_ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=$(abspath $(TILE_RESULTS)) ECO_SPEF=$(abspath $(TILE_RESULTS)/6_final_extracted.spef) $(TILE_ECO1_ARGS)

$(TILE_ECO1_RESULTS)/6_final.def: $(TILE_ECO1_RESULTS)/6_1_fill.odb
	$(TILE_ECO1_FLOW) do-6_report

$(TILE_ECO1_RESULTS)/6_final_extracted.spef: $(TILE_ECO1_RESULTS)/6_final.def flow/scripts/extract.tcl
	EXTRACT_LEFS="$(TILE_EXTRACT_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACT_RUN) \
	  > $(TILE_DIR)/logs/extract_eco1.log 2>&1 || { tail -20 $(TILE_DIR)/logs/extract_eco1.log; exit 1; }

# Second round
$(TILE_STAMPS)/eco.sum: $(TILE_ECO1_RESULTS)/6_final_extracted.spef FORCE
	$(call stamp,$(TILE_ECO1_RESULTS)/6_1_fill.odb $(TILE_ECO1_RESULTS)/6_final_extracted.spef flow/scripts/eco.tcl \
	  tools/eco_hold.tcl,$(TILE_ECO_ARGS))

$(TILE_ECO_RESULTS)/6_1_fill.odb: $(TILE_STAMPS)/eco.sum
	@mkdir -p $(@D)
	$(TILE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=$(abspath $(TILE_ECO1_RESULTS)) ECO_SPEF=$(abspath $(TILE_ECO1_RESULTS)/6_final_extracted.spef) \
	  $(TILE_ECO_ARGS)

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/6_1_fill.odb $(LANE_RESULTS)/6_final.gds flow/scripts/gds_pins.py
	$(TILE_ECO_FLOW) do-6_report do-gds
	klayout -zz -rd gds_file=$(abspath $@) -r flow/scripts/gds_pins.py

$(TILE_ECO_RESULTS)/6_final_extracted.spef: $(TILE_ECO_RESULTS)/6_final.gds flow/scripts/extract.tcl
	EXTRACT_LEFS="$(TILE_EXTRACT_LEFS)" EXTRACT_DEF=$(TILE_ECO_RESULTS)/6_final.def EXTRACT_SPEF=$@ $(EXTRACT_RUN) \
	  > $(TILE_DIR)/logs/extract_eco.log 2>&1 || { tail -20 $(TILE_DIR)/logs/extract_eco.log; exit 1; }
