# =============================================================================
# signoff.mk
# Both levels rebuilt to GDS, signed off and checked
# =============================================================================

.PHONY: signoff signoff-build

SIGNOFF_DIR := $(BUILD_DIR)/signoff-all

# Extra options of the whole sign-off runs: SIGNOFF_ARGS=--record renews the
# figures in runs/signoff.csv after a change that moves them.
SIGNOFF_ARGS ?=

# Name of the clock budget and its pictures of the run's layouts
SIGNOFF_CLOCK_NAME ?= release_2_1

# $(call signoff_step,name,command): as ci_step, with the log under
# SIGNOFF_DIR, so that every step runs whatever an earlier one gave.
define signoff_step
	@echo "---- $(1)"
	@if ( $(2) ) > $(SIGNOFF_DIR)/$(1).log 2>&1; then \
	  tail -1 $(SIGNOFF_DIR)/$(1).log; \
	  echo "PASS  $(1)" | tee -a $(SIGNOFF_DIR)/results; \
	else \
	  tail -25 $(SIGNOFF_DIR)/$(1).log; \
	  echo "FAIL  $(1)" | tee -a $(SIGNOFF_DIR)/results; \
	fi
endef

# The lane is built and signed off first, since the tile takes its views
# and GDS. CI holds the lane to the floorplan rules, and the tile's placed
# design is held to them here. Only the sign-off command's SIGNOFF PASS counts for a level, so an
# open verdict fails its step here.
#
# The spare lists and the clock budget read the final layouts and the
# sign-off runs, so they come last.
#
# The probe checks carry the bank latency bound, which the command's bench
# cannot read (its bench stays outside the design). They run on the RTL and
# on the final netlists; a NOT RUN is never counted as a pass.
signoff:
	@rm -rf $(SIGNOFF_DIR)
	@mkdir -p $(SIGNOFF_DIR)
	$(call signoff_step,build-lane,$(MAKE) --no-print-directory gds-lane views-lane)
	$(call signoff_step,signoff-lane,$(MAKE) --no-print-directory signoff-lane; \
	  tail -1 build/signoff/ntt_lane.log | grep -q '^SIGNOFF PASS')
	$(call signoff_step,build-tile,$(MAKE) --no-print-directory gds-tile eco-tile)
	$(call signoff_step,floorplan-tile,$(MAKE) --no-print-directory check-floorplan-tile)
	$(call signoff_step,signoff-tile,$(MAKE) --no-print-directory signoff-tile; \
	  tail -1 build/signoff/ntt_tile.log | grep -q '^SIGNOFF PASS')
	$(call signoff_step,scan-tile,$(MAKE) --no-print-directory check-scan-tile SCAN_STAGE=6_final \
	  TILE_SCAN_RESULTS=$(TILE_SIGNED_RESULTS))
	$(call signoff_step,scan-rejects,$(MAKE) --no-print-directory check-scan-rejects SCAN_STAGE=6_final)
	$(call signoff_step,probes,$(MAKE) --no-print-directory check-probes PROBE_DIR=$(SIGNOFF_DIR)/probes)
	@sed 's/^/  /' $(SIGNOFF_DIR)/probes/report.txt 2>/dev/null || echo "  no probe report"
	$(call signoff_step,probes-rejects,$(MAKE) --no-print-directory check-probes-rejects PROBE_DIR=$(SIGNOFF_DIR)/probes)
	$(call signoff_step,xreset,$(MAKE) --no-print-directory check-xreset)
	$(call signoff_step,xreset-rejects,$(MAKE) --no-print-directory check-xreset-rejects)
	$(call signoff_step,own-checks,$(MAKE) --no-print-directory own-checks)
	$(call signoff_step,own-checks-rejects,$(MAKE) --no-print-directory own-checks-rejects)
	$(call signoff_step,hold-classes,$(MAKE) --no-print-directory own-hold-classes-rejects)
	@sed -n '/^class /,/^total /p' $(OWN_DIR)/hold_classes/ntt_hold_classes.rpt 2>/dev/null | sed 's/^/  /'
	$(call signoff_step,spare-lane,$(MAKE) --no-print-directory spare-list-lane)
	$(call signoff_step,spare-tile,$(MAKE) --no-print-directory spare-list-tile)
	$(call signoff_step,clock-budget,$(MAKE) --no-print-directory clock-budget picture-clock \
	  CLOCK_NAME=$(SIGNOFF_CLOCK_NAME) CLOCK_PICTURE_TAG=$(SIGNOFF_CLOCK_NAME))
	@passed=$$(grep -c '^PASS' $(SIGNOFF_DIR)/results); \
	failed=$$(grep -c '^FAIL' $(SIGNOFF_DIR)/results); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
