# =============================================================================
# hold_classes.mk
# Hold buffers of the tile counted by class
# =============================================================================

.PHONY: own-hold-classes own-hold-classes-rejects

HOLD_DIR    ?= $(OWN_DIR)/hold_classes

# Release 2.0 keeps at most half of release 1.2's 2,208 hold buffers.
HOLD_LIMIT ?= 1104
HOLD_REPORT ?= $(HOLD_DIR)/ntt_hold_classes.rpt

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

HOLD_STAGES   := place tree route eco
HOLD_DB_place := $(TILE_RESULTS)/3_place.odb
HOLD_DB_tree  := $(TILE_RESULTS)/4_cts.odb
HOLD_DB_route := $(TILE_RESULTS)/6_final.odb
HOLD_DB_eco   := $(TILE_SIGNED_RESULTS)/6_final.odb

# Timing at the fast corner on sign-off's own extraction and power table
HOLD_SIGNOFF_RUN      ?= $(patsubst %/,%,$(dir $(TILE_SIGNOFF_REPORT)))
HOLD_LANE_SIGNOFF_RUN ?= $(patsubst %/,%,$(dir $(LANE_SIGNOFF_REPORT)))
HOLD_SPEF          ?= $(HOLD_SIGNOFF_RUN)/parasitics/FF.spef
HOLD_LANE_SPEF     ?= $(HOLD_LANE_SIGNOFF_RUN)/parasitics/FF.spef
HOLD_POWER         ?= $(HOLD_SIGNOFF_RUN)/power/instances.tsv
HOLD_SIGNOFF_PATHS ?= $(HOLD_SIGNOFF_RUN)/timing/func/FF/sta.tsv
HOLD_SIGNOFF_SLOW  ?= $(HOLD_SIGNOFF_RUN)/timing/func/SS/sta.tsv
HOLD_SDC           ?= $(TILE_MODE_SDC_func)
HOLD_LIBS          := $(OWN_LIBS_fast) $(LANE_RESULTS)/ntt_lane_fast.lib
HOLD_FLAT_LIBS     := $(OWN_LIBS_fast)

HOLD_INPUTS := $(foreach stage,$(HOLD_STAGES),$(HOLD_DB_$(stage))) $(HOLD_LIBS) $(HOLD_SPEF) $(HOLD_SDC) \
               $(LANE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(HOLD_LANE_SPEF) $(TIMING_LEFS) $(HOLD_SIGNOFF_PATHS)

# Timer settings that read gates as sign-off's timer does
HOLD_TIMER_TCL := tools/timer.tcl

HOLD_SCRIPTS := scripts/hold_classes.tcl scripts/timing_dump.tcl $(HOLD_TIMER_TCL)

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

$(HOLD_DIR)/inputs.sum: FORCE
	$(call own_stamp,$(HOLD_INPUTS))

# $(call hold_session,label,environment)
define hold_session
	@mkdir -p $(@D)
	@echo "Tracing $(1)"
	@HOLD_OUT=$(@D) HOLD_LABEL=$(1) $(2) HOLD_SDC="$(HOLD_SDC)" HOLD_TIMER_TCL=$(HOLD_TIMER_TCL) \
	  $(PNR) -no_init -no_splash -exit scripts/hold_classes.tcl > $(@D)/$(1).log 2>&1 \
	  || { grep -h '^FAIL' $(@D)/$(1).log; echo "FAIL  ntt_hold_classes: session $(1) ended with an error, see $(@D)/$(1).log"; exit 1; }
endef

# Only the final database is timed, with the port budget registers that
# sign-off took.
HOLD_SPEF_eco          := $(HOLD_SPEF)
HOLD_SIGNOFF_INPUT_eco := $(HOLD_SIGNOFF_PATHS)

$(HOLD_DIR)/%.summary.tsv: $(HOLD_DIR)/inputs.sum $(HOLD_SCRIPTS)
	$(call hold_session,$*,HOLD_DESIGN=$(HOLD_DB_$*) HOLD_LIBS="$(HOLD_LIBS)" HOLD_SPEF=$(HOLD_SPEF_$*) \
	  HOLD_SIGNOFF_PATHS=$(HOLD_SIGNOFF_INPUT_$*) \
	  HOLD_INPUTS="$(HOLD_DB_$*) $(HOLD_LIBS) $(HOLD_SPEF_$*) $(HOLD_SIGNOFF_INPUT_$*) $(HOLD_TIMER_TCL)")

# The chains from the lanes are timed again on the lanes' own netlists, to
# show the transmit register's clock inside the lane.
$(HOLD_DIR)/flat.summary.tsv: $(HOLD_DIR)/eco.summary.tsv
	$(call hold_session,flat,HOLD_DESIGN=flat HOLD_TRACE=$(@D)/eco HOLD_LIBS="$(HOLD_FLAT_LIBS)" \
	  HOLD_LEFS="$(TIMING_LEFS)" HOLD_LANE_NETLIST=$(LANE_FINAL_NETLIST) HOLD_NETLIST=$(TILE_FINAL_NETLIST) \
	  HOLD_LANES="$(LANE_INSTANCES)" HOLD_SPEF=$(HOLD_SPEF) HOLD_LANE_SPEF=$(HOLD_LANE_SPEF) \
	  HOLD_SIGNOFF_PATHS=$(HOLD_SIGNOFF_PATHS) \
	  HOLD_INPUTS="$(HOLD_FLAT_LIBS) $(TIMING_LEFS) $(LANE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(HOLD_SPEF) \
	               $(HOLD_LANE_SPEF) $(HOLD_SIGNOFF_PATHS) $(HOLD_TIMER_TCL)")

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

own-hold-classes: $(HOLD_STAGES:%=$(HOLD_DIR)/%.summary.tsv) $(HOLD_DIR)/flat.summary.tsv
	@rm -f $(HOLD_REPORT)
	@$(PYTHON) scripts/hold_classes.py --runs $(HOLD_DIR) --stages $(HOLD_STAGES) \
	  --power $(HOLD_POWER) --signoff-paths $(HOLD_SIGNOFF_PATHS) --signoff-slow-paths $(HOLD_SIGNOFF_SLOW) \
	  --layouts $(foreach stage,$(HOLD_STAGES),$(HOLD_DB_$(stage))) --inputs $(HOLD_SPEF) $(HOLD_LANE_SPEF) $(HOLD_SDC) \
	  --limit $(HOLD_LIMIT) --report $(HOLD_REPORT)

# -----------------------------------------------------------------------------
# Rejects
# -----------------------------------------------------------------------------

HOLD_REJECT_DIR := $(HOLD_DIR)/rejects
HOLD_CHECK       = $(PYTHON) scripts/hold_classes.py --stages $(HOLD_STAGES) \
                   --signoff-paths $(HOLD_SIGNOFF_PATHS) --signoff-slow-paths $(HOLD_SIGNOFF_SLOW)

# $(call hold_reject,name,arguments,reason,bad input)
define hold_reject
	@$(HOLD_CHECK) $(2) --report $(HOLD_REJECT_DIR)/$(1).rpt > $(HOLD_REJECT_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  ' $(HOLD_REJECT_DIR)/$(1).log | tail -1 | sed 's/^/    /'; \
	if [ $$status -ne 0 ] && grep -Eq '^FAIL  ntt_hold_classes:.*$(3)' $(HOLD_REJECT_DIR)/$(1).log; then \
	  echo "PASS  rejects ntt_hold_classes: failed on $(strip $(4))" | tee -a $(HOLD_REJECT_DIR)/results; \
	else \
	  echo "FAIL  rejects ntt_hold_classes: did not fail for $(strip $(4))" | tee -a $(HOLD_REJECT_DIR)/results; \
	fi
endef

# Each bad input is a copy of a good one with one row changed or cut.
own-hold-classes-rejects: own-hold-classes
	@rm -rf $(HOLD_REJECT_DIR)
	@mkdir -p $(HOLD_REJECT_DIR)/cell $(HOLD_REJECT_DIR)/sum $(HOLD_REJECT_DIR)/load
	@awk 'BEGIN { FS = OFS = "\t" } /^hold/ && !done { $$2 = "BUFx2_ASAP7_75t_R"; done = 1 } { print }' \
	  $(HOLD_POWER) > $(HOLD_REJECT_DIR)/cell/instances.tsv
	$(call hold_reject,cell,--runs $(HOLD_DIR) --power $(HOLD_REJECT_DIR)/cell/instances.tsv,in the power table,\
	  a power table with one buffer of another cell)
	@cp $(HOLD_DIR)/*.tsv $(HOLD_REJECT_DIR)/sum
	@awk 'BEGIN { FS = OFS = "\t" } NR == 2 { $$11 += 5 } { print }' $(HOLD_DIR)/eco.paths.tsv \
	  > $(HOLD_REJECT_DIR)/sum/eco.paths.tsv
	$(call hold_reject,sum,--runs $(HOLD_REJECT_DIR)/sum --power $(HOLD_POWER),add up to,\
	  a path whose buffers were given 5 ps more)
	@cp $(HOLD_DIR)/*.tsv $(HOLD_REJECT_DIR)/load
	@sed -i '2d' $(HOLD_REJECT_DIR)/load/eco.loads.tsv
	$(call hold_reject,load,--runs $(HOLD_REJECT_DIR)/load --power $(HOLD_POWER),loads,\
	  a trace with one load cut)
	$(call hold_reject,limit,--runs $(HOLD_DIR) --power $(HOLD_POWER) --limit 10,over the limit,\
	  a limit of 10 hold buffers)
	@passed=$$(grep -c '^PASS' $(HOLD_REJECT_DIR)/results); \
	failed=$$(grep -c '^FAIL' $(HOLD_REJECT_DIR)/results); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq 4
