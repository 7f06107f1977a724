# =============================================================================
# config.mk
# Lane partition settings for the stock flow
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCRIPTS     := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME     = ntt_lane
export DESIGN_NICKNAME = ntt_lane
export WORK_HOME       = $(PROJECT_DIR)/build/ntt_lane
export NUM_CORES       = 4

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

include $(PROJECT_DIR)/flow/common.mk

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS += $(SRAM_LEF)
export ADDITIONAL_LIBS += $(SRAM_LIB)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# The typical libraries serve only the lane's typical timing view, which
# the tile's sign-off reads beside the slow and fast ones.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/ntt_lane.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/ntt_lane.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export CORE_UTILIZATION    = 52
export CORE_MARGIN         = 1.08
export PRE_FLOORPLAN_TCL   = $(SCRIPTS)/lane_outline.tcl
export POST_FLOORPLAN_TCL  = $(SCRIPTS)/scan_swap.tcl

export SRAM_GAP            = 6.0
export SRAM_ORDER          = u_bank_a* u_bank_b* g_table*
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/lane_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export ROW_MIN_WIDTH       = 5.0
export TAPCELL_TCL         = $(SCRIPTS)/tapcell.tcl

export PDN_TCL             = $(SCRIPTS)/lane_pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.62
export SCAN_CHAINS                   = {clk_core 0 12}
export SCAN_MAX_LENGTH               = 1000
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/scan_stitch.tcl

export PIN_CLUSTER                   = 27.0
export PRE_IO_PLACEMENT_TCL          = $(SCRIPTS)/lane_pins.tcl
export PLACE_PINS_ARGS               = -min_distance 4 -min_distance_in_tracks

export POST_DETAIL_PLACE_TCL         = $(SCRIPTS)/place_repair.tcl

# Spare cells for metal-only ECOs, one group in every 16 um square
export SPARE_PITCH                   = 16
export SPARE_CELLS                   = nand1 NAND2x1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L \
                                       nor1 NOR2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
                                       inv1 INVx2_ASAP7_75t_L inv2 INVx2_ASAP7_75t_L \
                                       buf BUFx2_ASAP7_75t_L ao AO21x1_ASAP7_75t_L \
                                       oa OA21x2_ASAP7_75t_L mux AO22x1_ASAP7_75t_L \
                                       flop DFFHQNx1_ASAP7_75t_L
export SPARE_TIE_CELL                = TIELOx1_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL         = $(SCRIPTS)/spare_cells.tcl

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree below the clock gate is built by lane_clock_tree.tcl: a root
# beside the gate drives eight group buffers over the lane on wide wires,
# and each group drives the leaf buffers of its clusters of at most 64
# registers. The builder then only times the pin's own net, where the gate
# and the two ungated registers sit, and pads those two with small LVT
# buffers to the gated registers' depth.
export CTS_ARGS               = -clk_nets clk_core -max_slew 60 -max_skew 25 \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
export LANE_CLOCK_TREE_TCL    = $(SCRIPTS)/lane_clock_tree.tcl
export LANE_CLOCK_LEAF_SINKS  = 64
export LANE_CLOCK_GROUPS      = 8
export LANE_CLOCK_DRIVER_CELL =
export LANE_CLOCK_ROOT_CELL   = BUFx24_ASAP7_75t_SL
export LANE_CLOCK_GROUP_CELL  = BUFx16f_ASAP7_75t_SL
export LANE_CLOCK_LEAF_CELL   = BUFx8_ASAP7_75t_SL
export PRE_CTS_TCL            = $(SCRIPTS)/lane_cts_prepare.tcl
export POST_CTS_TCL           = $(SCRIPTS)/lane_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(SCRIPTS)/lane_route_layers.tcl
export SKIP_REPORT_METRICS    = 1
