# =============================================================================
# checks.mk
# Scan shift and four-state reset simulations
# =============================================================================

.PHONY: check-scan-lane check-scan-tile check-scan-rejects
.PHONY: check-xreset check-xreset-tile check-xreset-rejects

CHECK_DIR  := $(BUILD_DIR)/checks
SCAN_STAGE ?= 3_place

LANE_LOGS := $(LANE_DIR)/logs/asap7/ntt_lane/base
TILE_LOGS := $(TILE_DIR)/logs/asap7/ntt_tile/base

LANE_STITCH := $(LANE_LOGS)/3_1_place_gp_skip_io.log
TILE_STITCH := $(TILE_LOGS)/3_1_place_gp_skip_io.log

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The platform models only the RVT cells, so every model is copied at run
# time under the LVT and SLVT names that the netlists use.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
CHECK_CELLS    := $(CHECK_DIR)/asap7_cells.v

$(CHECK_CELLS): $(CELL_MODELS)
	@mkdir -p $(@D)
	@for vt in L SL; do sed -E "s/\b(\w+)_ASAP7_75t_R\b/\1_ASAP7_75t_$$vt/g" $^; done > $@

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# $(call stage_netlist,flow,results,log): writes the netlist of SCAN_STAGE
# from its database, and fails where the database is missing. The final
# stage keeps the flow's own netlist, which the flat timing reads too.
define stage_netlist
	@mkdir -p $(dir $(3))
	@test -f $(2)/$(SCAN_STAGE).odb || { echo "FAIL  netlist: no $(2)/$(SCAN_STAGE).odb"; exit 1; }
	@if [ $(SCAN_STAGE) = 6_final ]; then \
	  test -f $(2)/6_final.v || { echo "FAIL  netlist: no $(2)/6_final.v"; exit 1; }; \
	else \
	  $(1) run RUN_SCRIPT=$(CURDIR)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=$(SCAN_STAGE)_netlist \
	    NETLIST_STAGE=$(SCAN_STAGE) > $(3) 2>&1 || { tail -5 $(3); echo "FAIL  netlist: $(2)/$(SCAN_STAGE).v"; exit 1; }; \
	fi
endef

LANE_STAGE_NETLIST := $(LANE_RESULTS)/$(SCAN_STAGE).v
# The tile's final netlist is that of its ECO variant (TILE_SCAN_RESULTS).
TILE_SCAN_RESULTS  ?= $(TILE_RESULTS)
TILE_STAGE_NETLIST  = $(TILE_SCAN_RESULTS)/$(SCAN_STAGE).v

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# The trace and the shift both run, so that a broken chain shows in both.
check-scan-lane: $(CHECK_CELLS)
	$(call stage_netlist,$(LANE_FLOW),$(LANE_RESULTS),$(CHECK_DIR)/scan-lane/netlist.log)
	@$(PYTHON) scripts/scan_shift.py --netlist $(LANE_STAGE_NETLIST) --report $(LANE_STITCH) \
	  --cells $(CHECK_CELLS) --out $(CHECK_DIR)/scan-lane; trace=$$?; \
	tools/simulate.sh --gate scan_shift_tb $(CHECK_DIR)/scan-lane/files.f $(CHECK_DIR)/scan-lane/shift.log; \
	test $$? -eq 0 -a $$trace -eq 0

# Every lane runs as its own netlist inside the tile netlist.
check-scan-tile: $(CHECK_CELLS)
	$(call stage_netlist,$(LANE_FLOW),$(LANE_RESULTS),$(CHECK_DIR)/scan-tile/lane_netlist.log)
	$(call stage_netlist,$(TILE_FLOW),$(TILE_SCAN_RESULTS),$(CHECK_DIR)/scan-tile/netlist.log)
	@$(PYTHON) scripts/scan_shift.py --netlist $(TILE_STAGE_NETLIST) --report $(TILE_STITCH) \
	  --lane-netlist $(LANE_STAGE_NETLIST) --lane-report $(LANE_STITCH) \
	  --cells $(CHECK_CELLS) --out $(CHECK_DIR)/scan-tile; trace=$$?; \
	tools/simulate.sh --gate scan_shift_tb $(CHECK_DIR)/scan-tile/files.f $(CHECK_DIR)/scan-tile/shift.log; \
	test $$? -eq 0 -a $$trace -eq 0

# Lane netlist copies with two scan inputs swapped and with one tied low
# must fail the shift.
check-scan-rejects: $(CHECK_CELLS)
	$(call stage_netlist,$(LANE_FLOW),$(LANE_RESULTS),$(CHECK_DIR)/scan-rejects/netlist.log)
	@for fault in swap tie; do \
	  folder=$(CHECK_DIR)/scan-rejects/$$fault; \
	  mkdir -p $$folder; \
	  $(PYTHON) tests/scan/break_chain.py $(LANE_STAGE_NETLIST) $$folder/ntt_lane.v --fault $$fault || exit 1; \
	  $(PYTHON) scripts/scan_shift.py --netlist $$folder/ntt_lane.v --report $(LANE_STITCH) \
	    --cells $(CHECK_CELLS) --out $$folder; \
	  if tools/simulate.sh --gate scan_shift_tb $$folder/files.f $$folder/shift.log; then \
	    echo "FAIL  scan rejects: the shift passed with the $$fault fault"; exit 1; \
	  fi; \
	  echo "PASS  scan rejects: the shift failed with the $$fault fault"; \
	done

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

XRESET_DESIGN ?= designs/ntt_tile.json

check-xreset:
	@$(PYTHON) scripts/xreset.py --out $(CHECK_DIR)/xreset --design $(XRESET_DESIGN)
	@tools/simulate.sh xreset_tb $(CHECK_DIR)/xreset/files.f $(CHECK_DIR)/xreset/xreset.log

check-xreset-tile: $(CHECK_CELLS)
	$(call stage_netlist,$(LANE_FLOW),$(LANE_RESULTS),$(CHECK_DIR)/xreset-tile/lane_netlist.log)
	$(call stage_netlist,$(TILE_FLOW),$(TILE_SCAN_RESULTS),$(CHECK_DIR)/xreset-tile/netlist.log)
	@$(PYTHON) scripts/xreset.py --out $(CHECK_DIR)/xreset-tile --netlist $(TILE_STAGE_NETLIST) \
	  --lane-netlist $(LANE_STAGE_NETLIST) --cells $(CHECK_CELLS)
	@tools/simulate.sh --gate xreset_tb $(CHECK_DIR)/xreset-tile/files.f $(CHECK_DIR)/xreset-tile/xreset.log

# An RTL copy whose head slot flags have no reset must leave coef_out_valid
# unknown.
XRESET_BAD := rtl/ntt_beat_buffer.sv:slot_full

check-xreset-rejects:
	@$(PYTHON) scripts/xreset.py --out $(CHECK_DIR)/xreset-rejects --drop-reset $(XRESET_BAD)
	@if tools/simulate.sh xreset_tb $(CHECK_DIR)/xreset-rejects/files.f $(CHECK_DIR)/xreset-rejects/xreset.log; then \
	  echo "FAIL  xreset rejects: the bench passed without the reset of $(XRESET_BAD)"; exit 1; \
	fi
	@grep -q '^FAIL  xreset: coef_out_valid unknown' $(CHECK_DIR)/xreset-rejects/xreset.log || \
	  { echo "FAIL  xreset rejects: coef_out_valid was not found unknown"; exit 1; }
	@echo "PASS  xreset rejects: coef_out_valid unknown without the reset of $(XRESET_BAD)"
