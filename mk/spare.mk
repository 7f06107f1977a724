# =============================================================================
# spare.mk
# Spare cell lists and their distance check
# =============================================================================

.PHONY: spare-list-lane spare-list-tile

# The placement stages rerun when the spare cell script changes.
LANE_PLACE_INPUTS += flow/scripts/spare_cells.tcl
TILE_PLACE_INPUTS += flow/scripts/spare_cells.tcl

SPARE_DIR      ?= $(BUILD_DIR)/spare
SPARE_DISTANCE ?= 40
SPARE_SHARE    ?= 1

SPARE_LANE_DEF  ?= $(LANE_RESULTS)/6_final.def
SPARE_LANE_LEFS ?= $(TIMING_LEFS)
SPARE_TILE_DEF  ?= $(TILE_ECO_RESULTS)/6_final.def
SPARE_TILE_LEFS ?= $(TIMING_LEFS) $(LANE_RESULTS)/ntt_lane.lef

# -----------------------------------------------------------------------------
# List and check
# -----------------------------------------------------------------------------

# $(1) level, $(2) DEF, $(3) LEFs
define spare_list
	@mkdir -p $(SPARE_DIR)/$(1)
	@SPARE_DEF=$(2) SPARE_LEFS="$(3)" SPARE_OUT=$(SPARE_DIR)/$(1) \
	  $(OPENROAD_EXE) -no_init -no_splash -exit scripts/spare_list.tcl > $(SPARE_DIR)/$(1)/list.log 2>&1; \
	  status=$$?; sed -n '/^group /,$$p' $(SPARE_DIR)/$(1)/list.log; grep '^FAIL' $(SPARE_DIR)/$(1)/list.log; \
	  test $$status -eq 0 || { tail -5 $(SPARE_DIR)/$(1)/list.log; exit 1; }
	@$(PYTHON) scripts/spare_check.py $(SPARE_DIR)/$(1) --distance $(SPARE_DISTANCE) --share $(SPARE_SHARE)
endef

spare-list-lane:
	$(call spare_list,lane,$(SPARE_LANE_DEF),$(SPARE_LANE_LEFS))

spare-list-tile:
	$(call spare_list,tile,$(SPARE_TILE_DEF),$(SPARE_TILE_LEFS))
