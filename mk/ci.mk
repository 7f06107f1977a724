# =============================================================================
# ci.mk
# Checks run on every landing
# =============================================================================

.PHONY: ci ci-sources ci-layout

CI_DIR    := build/ci
CI_CHECKS := lock,design,bench,coverage,mutants

# $(call ci_step,name,command): runs the command with its output in a log,
# and records PASS or FAIL for it, so that every step runs whatever failed.
define ci_step
	@echo "---- $(1)"
	@if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then \
	  tail -1 $(CI_DIR)/$(1).log; \
	  echo "PASS  $(1)" | tee -a $(CI_DIR)/results; \
	else \
	  tail -25 $(CI_DIR)/$(1).log; \
	  echo "FAIL  $(1)" | tee -a $(CI_DIR)/results; \
	fi
endef

# The sources' sign-off and the layout checks run side by side, since the
# mutants take most of the sign-off's time and the layout uses four threads.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j2 ci-sources ci-layout
	@passed=$$(grep -c '^PASS' $(CI_DIR)/results); \
	failed=$$(grep -c '^FAIL' $(CI_DIR)/results); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of the sources
ci-sources:
	$(call ci_step,signoff-lane,signoff run signoff/ntt_lane.toml --only $(CI_CHECKS) --out build/signoff-ci-lane)
	$(call ci_step,signoff-tile,signoff run signoff/ntt_tile.toml --only $(CI_CHECKS) --out build/signoff-ci-tile)

# Lane flow through global placement
ci-layout:
	$(call ci_step,gpl-lane,$(MAKE) -j1 --no-print-directory gpl-lane)
	$(call ci_step,netlist-lane,$(LANE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=3_3_place_gp_netlist NETLIST_STAGE=3_3_place_gp)
	$(call ci_step,equiv-lane,tools/equiv.sh $(LANE_RESULTS)/3_3_place_gp.v $(LANE_DIR)/equiv $(LANE_DIR)/synth/stages)

# Early sign-off of the constraints
	$(call ci_step,early-lane,signoff run signoff/ntt_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.def \
	  --out build/signoff-early-lane)
	$(call ci_step,synth-tile,$(MAKE) -j1 --no-print-directory synth-tile)
	$(call ci_step,early-tile,signoff run signoff/ntt_tile.toml --early $(TILE_NETLIST) --out build/signoff-early-tile)

# Bump plan, mesh and feed points as generated
	$(call ci_step,bump-plan,$(MAKE) --no-print-directory bump-plan)

# Floorplan and scan rules, and their rejection of a bad lane
	$(call ci_step,floorplan-lane,FLOORPLAN_LEVEL=lane openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)
	$(call ci_step,floorplan-rejects,FLOORPLAN_LEVEL=lane FLOORPLAN_DEF=tests/cases/floorplan_bad_lane.def \
	  FLOORPLAN_NETLIST=tests/cases/floorplan_bad_lane.v FLOORPLAN_CONFIG=tests/cases/floorplan_bad_lane.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; test $$? -eq 1)

# Legal macros and connected supplies after global placement, and their
# rejection of a bad lane
	$(call ci_step,placed-lane,PLACED_LEVEL=lane openroad -no_init -no_splash -exit scripts/check_placed.tcl)
	$(call ci_step,placed-rejects,PLACED_LEVEL=lane PLACED_DEF=tests/cases/floorplan_bad_lane.def \
	  openroad -no_init -no_splash -exit scripts/check_placed.tcl; test $$? -eq 1)

# -----------------------------------------------------------------------------
# Floorplan rules outside CI
# -----------------------------------------------------------------------------

.PHONY: check-floorplan-lane check-floorplan-tile

check-floorplan-lane: $(LANE_RESULTS)/3_place.def
	FLOORPLAN_LEVEL=lane FLOORPLAN_DEF=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-tile: $(TILE_RESULTS)/3_place.def
	FLOORPLAN_LEVEL=tile FLOORPLAN_DEF=$< openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
