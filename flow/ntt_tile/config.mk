# =============================================================================
# config.mk
# Tile top-level settings for the stock flow
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCRIPTS     := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME     = ntt_tile
export DESIGN_NICKNAME = ntt_tile
export WORK_HOME       = $(PROJECT_DIR)/build/ntt_tile
export NUM_CORES       = 4

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

include $(PROJECT_DIR)/flow/common.mk

# Every lane instance takes the routed lane's abstract, timing views and GDS.
LANE_VIEWS = $(PROJECT_DIR)/build/ntt_lane/results/asap7/ntt_lane/base

export ADDITIONAL_LEFS += $(LANE_VIEWS)/ntt_lane.lef
export ADDITIONAL_LIBS += $(LANE_VIEWS)/ntt_lane_slow.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/ntt_lane_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/ntt_lane_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_VIEWS)/ntt_lane_typical.lib
export ADDITIONAL_GDS    = $(LANE_VIEWS)/6_final.gds

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/ntt_tile.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/ntt_tile.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export LANE_CHANNEL        = 12.0
export EDGE_STRIP          = 12.0
export CORE_MARGIN         = 1.08
export PRE_FLOORPLAN_TCL   = $(SCRIPTS)/tile_outline.tcl
export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(SCRIPTS)/tile_lanes.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export ROW_MIN_WIDTH       = 2.0
export TAPCELL_TCL         = $(SCRIPTS)/tapcell.tcl

export PDN_TCL             = $(SCRIPTS)/tile_pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.60
export STATIONS                      ?= register_file key_in key_out
export KEY_STREAM_REPEATER           = BUFx4f_ASAP7_75t_L
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(SCRIPTS)/tile_stations.tcl
export CHANNEL_PIN_KEEP              = 30.0
export PRE_GLOBAL_PLACE_TCL          = $(SCRIPTS)/tile_channels.tcl
export SCAN_CHAINS                   = {clk_core 96 11} {clk_fabric 107 1}
export SCAN_MAX_LENGTH               = 1000
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/scan_stitch.tcl

# Every pin keeps its place along its edge from release 1.2's pin list
export TILE_PIN_LIST                 = $(PROJECT_DIR)/tests/cases/release_1_2_ntt_tile_pins.txt
export TILE_PIN_WIDTH                = 0.024
export TILE_PIN_LENGTH               = 0.084
export PRE_IO_PLACEMENT_TCL          = $(SCRIPTS)/tile_pins.tcl
export PLACE_PINS_ARGS               = -min_distance 2 -min_distance_in_tracks

export POST_DETAIL_PLACE_TCL         = $(SCRIPTS)/place_repair.tcl

# Spare cells for metal-only ECOs, one group in every 32 um square of the
# strips, channels and centre cell
export SPARE_PITCH                   = 32
export SPARE_CELLS                   = nand1 NAND2x1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L \
                                       nor1 NOR2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
                                       inv1 INVx2_ASAP7_75t_L inv2 INVx2_ASAP7_75t_L \
                                       buf BUFx2_ASAP7_75t_L ao AO21x1_ASAP7_75t_L \
                                       oa OA21x2_ASAP7_75t_L mux AO22x1_ASAP7_75t_L \
                                       flop DFFHQNx1_ASAP7_75t_L
export SPARE_TIE_CELL                = TIELOx1_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL         = $(SCRIPTS)/spare_cells.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export CLOCK_MAX_SKEW         = 20
export CLOCK_MAX_SLEW         = 40
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SCRIPTS)/tile_clock_prepare.tcl
export POST_CTS_TCL           = $(SCRIPTS)/tile_clock_repair.tcl
export CLOCK_BALANCE_TCL      = $(SCRIPTS)/tile_clock_balance.tcl
export CLOCK_LANES_TCL        = $(SCRIPTS)/tile_clock_lanes.tcl
export LANE_CLOCK_FILE        = $(LANE_VIEWS)/ntt_lane_slow_clock.txt
export SCAN_RESTITCH_TCL      = $(SCRIPTS)/scan_restitch.tcl

# Own trunk of the core clock (tile_clock_trunk.tcl), with the groups
# balanced over the corners by tile_clock_lanes.tcl
export CLOCK_TRUNK_TCL        = $(SCRIPTS)/tile_clock_trunk.tcl
export CLOCK_SPINE_CELL       = BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_CELL        = BUFx16f_ASAP7_75t_L
export CLOCK_LANE_CELL        = BUFx12f_ASAP7_75t_L
export CLOCK_BRANCH_CELL      = BUFx12f_ASAP7_75t_L
export CLOCK_TAP_CELL         = BUFx8_ASAP7_75t_L
export CLOCK_LEAF_CELL        = BUFx6f_ASAP7_75t_L
export CLOCK_LEAF_SINKS       = 40
export CLOCK_TAP_LEAVES       = 8
export CLOCK_TAP_SPAN         = 60
export CLOCK_BRANCH_TAPS      = 4
export CLOCK_FEED_REACH       = 160
export CLOCK_LEAF_DELAY       = 50
export CLOCK_LEAF_SLEW        = 65
# The input-port groups have their leaves trimmed to their latest leaf, so
# that they stand tight enough to be clocked early: release 2.0's north group
# spread over 40 ps at the slow corner and stood only 2.5% early.
export CLOCK_LEAF_TRIM        = north_early west_early
export CLOCK_PORT_EARLY       = north_early 0.06 west_early 0.03
export CLOCK_GROUP_FEEDS      = inner {1 150} gate {1 150} north {2 100} east {0 50} west_early {0 0}

# Hold is repaired here to 0 on the estimated wires, with the kit's delay
# cells, and the ECO stage brings every end to its margin on sign-off's
# extraction. The estimate reads the input ports' hold some 20 ps worse
# than sign-off, so a margin here only adds buffers that sign-off does not
# need.
export HOLD_SLACK_MARGIN      = 0
export HOLD_DELAY_CELLS       = HB*xp67_ASAP7_75t_L
export HOLD_PORTS_AT_ECO      = 1

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M7
export LAYER_ADJUSTMENTS      = M2 0.25 M3-M5 0.15 M6-M7 0.10
export PRE_GLOBAL_ROUTE_TCL   = $(SCRIPTS)/tile_route_layers.tcl

# Repair after global route buffered 22,870 nets, 11,450 of them for sharper
# edges into or over the lanes, and its incremental route began at an
# overflow of 159,132 tracks. Timing is repaired after the tree instead.
export SKIP_INCREMENTAL_REPAIR = 1

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(SCRIPTS)/tile_layer_rc.tcl
