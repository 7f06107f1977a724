# =============================================================================
# handoff.mk
# Hand-off views of the lane and the tile
# =============================================================================

.PHONY: handoff handoff-rejects

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_WORK    ?= $(BUILD_DIR)/h_handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

STA             ?= sta
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# -----------------------------------------------------------------------------
# Final databases
# -----------------------------------------------------------------------------

# The hand-off takes each level's final database as it stands, the one that
# sign-off read, and must never rebuild it. The paths are therefore absolute,
# which none of the back ends' rules names, and a missing file stops here.
HANDOFF_FINAL   := 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef
HANDOFF_LANE_DB := $(abspath $(LANE_RESULTS))
HANDOFF_TILE_DB := $(abspath $(TILE_SIGNED_RESULTS))
HANDOFF_LANE_SPEF := $(HANDOFF_LANE_DB)/6_final_extracted.spef
HANDOFF_TILE_SPEF := $(HANDOFF_TILE_DB)/6_final_extracted.spef
HANDOFF_SOURCES := $(HANDOFF_FINAL:%=$(HANDOFF_LANE_DB)/%) $(HANDOFF_FINAL:%=$(HANDOFF_TILE_DB)/%) \
                   $(HANDOFF_LANE_SPEF) $(HANDOFF_TILE_SPEF) $(HANDOFF_CORNERS:%=$(HANDOFF_LANE_DB)/ntt_lane_%.lib)

$(HANDOFF_SOURCES):
	@echo "FAIL  handoff: $@ is missing, so the level's final stage must run first"; exit 1

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# $(call handoff_views,DESIGN): the files of one level
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1),.odb .def .gds .lef .v .pg.v _pins.txt _budgets.txt \
                  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) \
                  $(HANDOFF_MODES:%=_%.sdc) $(HANDOFF_MODES:%=_budgets_%.sdc))

HANDOFF_VIEWS := $(call handoff_views,ntt_lane) $(call handoff_views,ntt_tile)

HANDOFF_FLOW_ARGS = -j1 --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(OPENROAD_EXE) \
                    NUM_CORES=$(HANDOFF_THREADS) HANDOFF_OUT=$(abspath $(HANDOFF_DIR)) \
                    HANDOFF_CORNERS="$(HANDOFF_CORNERS)"

# The tile's sessions take the lane's hand-off views for its eight lanes.
HANDOFF_LANE_FLOW = $(MAKE) $(HANDOFF_FLOW_ARGS) DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) \
                    WORK_HOME=$(abspath $(HANDOFF_WORK)/ntt_lane) HANDOFF_ODB=$(HANDOFF_LANE_DB)/6_final.odb
HANDOFF_TILE_FLOW = $(MAKE) $(HANDOFF_FLOW_ARGS) DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) \
                    WORK_HOME=$(abspath $(HANDOFF_WORK)/ntt_tile) HANDOFF_ODB=$(HANDOFF_TILE_DB)/6_final.odb \
                    LANE_VIEWS=$(abspath $(HANDOFF_DIR))

# Database, DEF and GDS as they stand, the tile's GDS with the lanes merged
$(addprefix $(HANDOFF_DIR)/ntt_lane,.odb .def .gds): $(HANDOFF_DIR)/ntt_lane.%: $(HANDOFF_LANE_DB)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/ntt_tile,.odb .def .gds): $(HANDOFF_DIR)/ntt_tile.%: $(HANDOFF_TILE_DB)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
$(addprefix $(HANDOFF_DIR)/ntt_lane,.lef .v .pg.v) &: $(HANDOFF_LANE_DB)/6_final.odb flow/scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_layout.tcl RUN_LOG_NAME_STEM=handoff_layout

$(addprefix $(HANDOFF_DIR)/ntt_tile,.lef .v .pg.v) &: $(HANDOFF_TILE_DB)/6_final.odb flow/scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_layout.tcl RUN_LOG_NAME_STEM=handoff_layout

# Parasitics and timing views: the lane's are those that its build wrote on
# sign-off's extraction and the tile was built on, and the tile's come from
# the extraction of its ECO stage. One session a corner writes the tile's
# views, because a session with several corners loaded writes the slow
# clock-to-output into every view.
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ntt_lane_%.lib): $(HANDOFF_DIR)/ntt_lane_%.lib: $(HANDOFF_LANE_DB)/ntt_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ntt_lane_%.spef): $(HANDOFF_LANE_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ntt_tile_%.spef $(HANDOFF_DIR)/ntt_tile_%.lib: $(HANDOFF_TILE_DB)/6_final.odb \
    $(HANDOFF_TILE_SPEF) constraints/ntt_tile_view.sdc $(TILE_SDC) flow/scripts/handoff_corner.tcl \
    $(HANDOFF_DIR)/ntt_lane_%.lib
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_corner.tcl RUN_LOG_NAME_STEM=handoff_$* \
	  HANDOFF_CORNER=$* HANDOFF_VIEW_SDC=$(CURDIR)/constraints/ntt_tile_view.sdc HANDOFF_SPEF_IN=$(HANDOFF_TILE_SPEF)

# Constraints of each mode, written with the port delays resolved
$(HANDOFF_MODES:%=$(HANDOFF_DIR)/ntt_lane_%.sdc): $(HANDOFF_DIR)/ntt_lane_%.sdc: constraints/ntt_lane_%.sdc \
    $(LANE_SDC) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ntt_lane_%.spef) flow/scripts/handoff_mode.tcl
	$(HANDOFF_LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_mode.tcl RUN_LOG_NAME_STEM=handoff_$* \
	  HANDOFF_MODE=$* HANDOFF_MODE_SDC=$(CURDIR)/$<

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/ntt_tile_%.sdc): $(HANDOFF_DIR)/ntt_tile_%.sdc: constraints/ntt_tile_%.sdc \
    $(TILE_SDC) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ntt_tile_%.spef) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/ntt_lane_%.lib) \
    flow/scripts/handoff_mode.tcl
	$(HANDOFF_TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_mode.tcl RUN_LOG_NAME_STEM=handoff_$* \
	  HANDOFF_MODE=$* HANDOFF_MODE_SDC=$(CURDIR)/$<

# Budgets and pin order
$(HANDOFF_DIR)/%_budgets.txt $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/%_budgets_$(mode).sdc): \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/%_$(mode).sdc) scripts/handoff_budgets.py
	$(PYTHON) scripts/handoff_budgets.py --design $* --dir $(HANDOFF_DIR) --modes "$(HANDOFF_MODES)"

$(HANDOFF_DIR)/%_pins.txt: $(HANDOFF_DIR)/%.def scripts/handoff_pins.py
	$(PYTHON) scripts/handoff_pins.py $< $@

# -----------------------------------------------------------------------------
# Pins against release 1.2
# -----------------------------------------------------------------------------

# Both levels keep every pin and the pin order of release 1.2, and each pin
# its place along its edge. The lane keeps its die too. The tile's outline
# took its channels down to 11.976 um, so its north and east edges moved in
# and their pins with them. The pin orders written from the release 1.2
# databases are kept in tests/cases.
HANDOFF_PIN_BASE := tests/cases/release_1_2_ntt_lane_pins.txt tests/cases/release_1_2_ntt_tile_pins.txt
HANDOFF_PIN_COMPARE := $(PYTHON) scripts/handoff_pin_compare.py

$(HANDOFF_DIR)/pins_release_1_2.txt: $(HANDOFF_PIN_BASE) $(HANDOFF_DIR)/ntt_lane_pins.txt $(HANDOFF_DIR)/ntt_tile_pins.txt \
    scripts/handoff_pin_compare.py
	@{ $(HANDOFF_PIN_COMPARE) --design ntt_lane --same-die --base tests/cases/release_1_2_ntt_lane_pins.txt \
	     --new $(HANDOFF_DIR)/ntt_lane_pins.txt; \
	   $(HANDOFF_PIN_COMPARE) --design ntt_tile --base tests/cases/release_1_2_ntt_tile_pins.txt \
	     --new $(HANDOFF_DIR)/ntt_tile_pins.txt; } > $@.new
	@cat $@.new
	@! grep -q '^FAIL' $@.new && mv $@.new $@

# -----------------------------------------------------------------------------
# Readback and manifest
# -----------------------------------------------------------------------------

# $(call handoff_kit,CORNER TAG): the kit's Liberty of one corner, banks included
handoff_kit = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) $(LIB_DIR)/fakeram_256x64.lib

HANDOFF_READBACK = HANDOFF_KIT_SLOW="$(call handoff_kit,SS)" HANDOFF_KIT_TYPICAL="$(call handoff_kit,TT)" \
                   HANDOFF_KIT_FAST="$(call handoff_kit,FF)" \
                   $(KLAYOUT_PYTHON) scripts/handoff_readback.py --corners "$(HANDOFF_CORNERS)" \
                   --modes "$(HANDOFF_MODES)" --sta "$(STA) -no_splash -threads $(HANDOFF_THREADS) -exit" \
                   --lane-db $(HANDOFF_LANE_DB) --tile-db $(HANDOFF_TILE_DB)

# The report is kept only once every check has passed.
$(HANDOFF_DIR)/readback.txt: $(HANDOFF_VIEWS) scripts/handoff_readback.py scripts/handoff_readback.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "Readback of $(HANDOFF_DIR), session log in $(HANDOFF_WORK)/readback"
	@$(HANDOFF_READBACK) --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK)/readback --report $(HANDOFF_WORK)/readback.txt
	cp $(HANDOFF_WORK)/readback.txt $@

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/readback.txt $(HANDOFF_DIR)/pins_release_1_2.txt \
    $(HANDOFF_SOURCES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --output $@ \
	  --database ntt_lane=$(HANDOFF_LANE_DB) --database ntt_tile=$(HANDOFF_TILE_DB) \
	  --files $(notdir $(HANDOFF_VIEWS) $(HANDOFF_DIR)/readback.txt $(HANDOFF_DIR)/pins_release_1_2.txt)

handoff: $(HANDOFF_DIR)/manifest.txt
	@head -24 $<

# -----------------------------------------------------------------------------
# Rejects
# -----------------------------------------------------------------------------

HANDOFF_REJECTS := $(HANDOFF_WORK)/rejects
HANDOFF_SPOIL   := $(PYTHON) $(CURDIR)/scripts/handoff_spoil.py

# $(call handoff_reject,NAME,CHANGE,FAIL TEXT): the readback of a copy of the
# hand-off with one file spoiled must end with an error and that FAIL line.
define handoff_reject
	@rm -rf $(HANDOFF_REJECTS)/$(1) && mkdir -p $(HANDOFF_REJECTS)/$(1)/views
	@for file in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF_DIR))/$$file $(HANDOFF_REJECTS)/$(1)/views/$$file; done
	@cd $(HANDOFF_REJECTS)/$(1)/views && $(2)
	@$(HANDOFF_READBACK) --dir $(HANDOFF_REJECTS)/$(1)/views --work $(HANDOFF_REJECTS)/$(1)/work \
	  --report $(HANDOFF_REJECTS)/$(1)/readback.txt > $(HANDOFF_REJECTS)/$(1).log 2>&1; status=$$?; \
	grep -E '^FAIL' $(HANDOFF_REJECTS)/$(1).log | sed 's/^/    /'; \
	if [ $$status -ne 0 ] && grep -Eq '^FAIL .*$(3)' $(HANDOFF_REJECTS)/$(1).log; then \
	  echo "PASS  rejects $(1)" | tee -a $(HANDOFF_REJECTS)/results; \
	else \
	  echo "FAIL  rejects $(1): the readback did not fail" | tee -a $(HANDOFF_REJECTS)/results; \
	fi
endef

handoff-rejects: $(HANDOFF_VIEWS)
	@rm -f $(HANDOFF_REJECTS)/results
	$(call handoff_reject,missing_lef,rm ntt_lane.lef,files: .*ntt_lane.lef)
	$(call handoff_reject,sourcing_sdc,$(HANDOFF_SPOIL) source ntt_tile_func.sdc,sdc ntt_tile_func.sdc)
	$(call handoff_reject,truncated_spef,$(HANDOFF_SPOIL) truncate ntt_tile_slow.spef,spef ntt_tile slow)
	$(call handoff_reject,unknown_cell,$(HANDOFF_SPOIL) rename ntt_tile.v,sta ntt_tile netlist)
	$(call handoff_reject,slow_fast_view,rm ntt_lane_fast.lib && cp ntt_lane_slow.lib ntt_lane_fast.lib,lib ntt_lane: clock to output)
	@passed=$$(grep -c '^PASS' $(HANDOFF_REJECTS)/results); failed=$$(grep -c '^FAIL' $(HANDOFF_REJECTS)/results); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -eq 5
