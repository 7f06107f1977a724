# =============================================================================
# path_classes.mk
# Worst flat paths by class, bank hops and station segments
# =============================================================================

.PHONY: own-path-classes own-path-classes-rejects

PATHS_DIR       ?= $(OWN_DIR)/paths
PATHS_REPORT    ?= $(OWN_REPORTS)/ntt_path_classes.rpt
PATHS_CORNERS   := slow fast
PATHS_COUNT     ?= 5
PATHS_LANE_SPEF ?= $(LANE_FINAL_SPEF)
PATHS_LAYOUTS   ?= $(TILE_FINAL_DEF:.def=.odb) $(TILE_FINAL_DEF) $(LANE_FINAL_DEF:.def=.odb)
PATHS_LANE_LEF  ?= $(LANE_RESULTS)/ntt_lane.lef

PATHS_INPUTS := $(LANE_FINAL_NETLIST) $(PATHS_LANE_SPEF) $(TILE_FINAL_NETLIST) $(TILE_FINAL_SPEF) \
                $(TILE_SDC) $(TILE_MODE_SDC_func)

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

$(PATHS_DIR)/inputs.sum: FORCE
	$(call own_stamp,$(PATHS_INPUTS))

# Setup is read at the slow corner and hold at the fast one, in func mode.
$(PATHS_DIR)/func_%/summary.txt: $(PATHS_DIR)/inputs.sum scripts/path_classes.tcl scripts/timing_dump.tcl
	$(call own_session,$(PATHS_INPUTS),scripts/path_classes.tcl,\
	  PATHS_OUT=$(@D) PATHS_MODE=func PATHS_CORNER=$* PATHS_COUNT=$(PATHS_COUNT) \
	  PATHS_SDC="$(TILE_MODE_SDC_func)" PATHS_LIBS="$(OWN_LIBS_$*)" TIMING_LEFS="$(TIMING_LEFS)" \
	  LANE_NETLIST=$(LANE_FINAL_NETLIST) LANE_SPEF=$(PATHS_LANE_SPEF) \
	  TILE_NETLIST=$(TILE_FINAL_NETLIST) TILE_SPEF=$(TILE_FINAL_SPEF) \
	  LANE_INSTANCES="$(LANE_INSTANCES)")

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

own-path-classes: $(PATHS_CORNERS:%=$(PATHS_DIR)/func_%/summary.txt)
	@mkdir -p $(dir $(PATHS_REPORT))
	@rm -f $(PATHS_REPORT)
	@$(PYTHON) scripts/path_classes.py --runs $(PATHS_DIR) --corners $(PATHS_CORNERS) \
	  --def $(TILE_FINAL_DEF) --lane-def $(LANE_FINAL_DEF) --lane-lef $(PATHS_LANE_LEF) \
	  --inputs $(PATHS_INPUTS) --layouts $(PATHS_LAYOUTS) --report $(PATHS_REPORT)

# -----------------------------------------------------------------------------
# Rejects
# -----------------------------------------------------------------------------

PATHS_REJECT_DIR := $(PATHS_DIR)/rejects

# $(call paths_reject,name,make arguments,reason,bad input)
define paths_reject
	@$(MAKE) --no-print-directory own-path-classes $(2) > $(PATHS_REJECT_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  ' $(PATHS_REJECT_DIR)/$(1).log | sed 's/^/    /'; \
	if [ $$status -ne 0 ] && grep -Eq '^FAIL  ntt_path_classes:.*$(3)' $(PATHS_REJECT_DIR)/$(1).log; then \
	  echo "PASS  rejects ntt_path_classes: failed on $(4)" | tee -a $(PATHS_REJECT_DIR)/results; \
	else \
	  echo "FAIL  rejects ntt_path_classes: did not fail for $(4)" | tee -a $(PATHS_REJECT_DIR)/results; \
	fi
endef

# The half-annotated lane SPEF keeps every second net. The missing corner and
# the empty class are made from copies of the good sessions, which must have
# run first.
PATHS_HALF_SPEF := $(PATHS_REJECT_DIR)/half/6_final.spef
PATHS_CUT_DIR   := $(PATHS_REJECT_DIR)/cut

own-path-classes-rejects: $(PATHS_CORNERS:%=$(PATHS_DIR)/func_%/summary.txt)
	@rm -rf $(PATHS_REJECT_DIR)
	@mkdir -p $(dir $(PATHS_HALF_SPEF)) $(PATHS_CUT_DIR)
	@awk '/^\*D_NET/ { net++; skip = net % 2 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(LANE_FINAL_SPEF) > $(PATHS_HALF_SPEF)
	$(call paths_reject,half,PATHS_DIR=$(PATHS_REJECT_DIR)/half PATHS_LANE_SPEF=$(PATHS_HALF_SPEF) \
	  PATHS_REPORT=$(PATHS_REJECT_DIR)/half.rpt,with a load,a lane SPEF with every second net cut)
	@cp -r $(PATHS_DIR)/func_slow $(PATHS_CUT_DIR)/func_slow
	@cp $(PATHS_DIR)/inputs.sum $(PATHS_CUT_DIR)/inputs.sum
	@touch $(PATHS_CUT_DIR)/func_slow/summary.txt
	$(call paths_reject,corner,PATHS_DIR=$(PATHS_CUT_DIR) PATHS_REPORT=$(PATHS_REJECT_DIR)/corner.rpt \
	  -o $(PATHS_CUT_DIR)/func_fast/summary.txt,no results,a fast corner that was never timed)
	@cp -r $(PATHS_DIR)/func_fast $(PATHS_CUT_DIR)/func_fast
	@sed -i '/^Startpoint: /,$$d' $(PATHS_CUT_DIR)/func_fast/top.rpt
	$(call paths_reject,class,PATHS_DIR=$(PATHS_CUT_DIR) PATHS_REPORT=$(PATHS_REJECT_DIR)/class.rpt,no top path,a fast top report with every path cut)
	@passed=$$(grep -c '^PASS' $(PATHS_REJECT_DIR)/results); \
	failed=$$(grep -c '^FAIL' $(PATHS_REJECT_DIR)/results); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq 3
