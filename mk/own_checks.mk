# =============================================================================
# own_checks.mk
# Flat timing, lane budgets, clocks, IR drop and SLVT share
# =============================================================================

.PHONY: own-checks own-checks-rejects own-flat-timing own-lane-budgets own-clock-report
.PHONY: own-ir-sum own-ir-top own-slvt-share own-tile-estimate bump-plan

OWN_DIR     ?= $(BUILD_DIR)/own_checks
OWN_REPORTS ?= $(OWN_DIR)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The parasitics are sign-off's extraction of each level, which the back
# ends write beside the final database.
LANE_FINAL_NETLIST ?= $(LANE_RESULTS)/6_final.v
LANE_FINAL_SPEF    ?= $(LANE_RESULTS)/6_final_extracted.spef
LANE_FINAL_DEF     ?= $(LANE_RESULTS)/6_final.def
TILE_FINAL_NETLIST ?= $(TILE_SIGNED_RESULTS)/6_final.v
TILE_FINAL_SPEF    ?= $(TILE_SIGNED_RESULTS)/6_final_extracted.spef
TILE_FINAL_DEF     ?= $(TILE_SIGNED_RESULTS)/6_final.def

LANE_SIGNOFF_REPORT ?= build/signoff/ntt_lane/report.json
TILE_SIGNOFF_REPORT ?= build/signoff/ntt_tile/report.json
TILE_SIGNOFF_CONFIG ?= signoff/ntt_tile.toml

TILE_MODES          := func shift
TILE_MODE_SDC_func  ?= constraints/ntt_tile_func.sdc
TILE_MODE_SDC_shift ?= constraints/ntt_tile_shift.sdc
LANE_MODE_SDC       ?= constraints/ntt_lane_func.sdc
LANE_BUDGET_SDC     ?= $(LANE_SDC)

LANE_INSTANCES   := $(foreach index,0 1 2 3 4 5 6 7,u_lane$(index))
LANE_CLOCK_PORTS := clk_core

OWN_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(patsubst %VT,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_%_1x_220121a.lef,$(ASAP7_USE_VT))

TIMING_LEFS := $(OWN_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

own_libs = $(sort $(wildcard $(foreach vt,$(ASAP7_USE_VT),$(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
           $(LIB_DIR)/fakeram_256x64.lib

OWN_LIBS_slow    := $(call own_libs,SS)
OWN_LIBS_typical := $(call own_libs,TT)
OWN_LIBS_fast    := $(call own_libs,FF)

# -----------------------------------------------------------------------------
# Placed trial of the tile
# -----------------------------------------------------------------------------

# With OWN_TILE=trial the tile is a placed database with its clock tree, and
# its parasitics are estimated from the placement. Only the routed tile's
# extracted SPEF counts for sign-off.
TRIAL_DEF      ?= $(TILE_RESULTS)/4_cts.def
TRIAL_DIR      := $(BUILD_DIR)/own_checks_dev/trial
TRIAL_PHYSICAL := $(patsubst %VT,TAPCELL_ASAP7_75t_%,$(ASAP7_USE_VT))

ifeq ($(OWN_TILE),trial)
OWN_DIR            := $(BUILD_DIR)/own_checks_dev
TILE_FINAL_NETLIST := $(TRIAL_DIR)/ntt_tile.v
TILE_FINAL_SPEF    := $(TRIAL_DIR)/ntt_tile.spef
TILE_FINAL_DEF     := $(TRIAL_DEF)
OWN_TILE_INPUTS    := $(TRIAL_DIR)/ntt_tile.v
endif

own-tile-estimate: $(TRIAL_DIR)/ntt_tile.v

$(TRIAL_DIR)/ntt_tile.v: $(TRIAL_DEF) $(LANE_RESULTS)/ntt_lane.lef scripts/tile_estimate.tcl
	@mkdir -p $(@D)
	@echo "Estimating $(TRIAL_DEF)"
	@ESTIMATE_LEFS="$(OWN_LEFS) $(LANE_RESULTS)/ntt_lane.lef" \
	ESTIMATE_LIBS="$(OWN_LIBS_slow) $(LANE_RESULTS)/ntt_lane_slow.lib" \
	ESTIMATE_DEF=$(TRIAL_DEF) ESTIMATE_PHYSICAL="$(TRIAL_PHYSICAL)" PLATFORM_DIR=$(PLATFORM_DIR) \
	ESTIMATE_NETLIST=$@ ESTIMATE_SPEF=$(TRIAL_DIR)/ntt_tile.spef \
	$(PNR) -no_init -no_splash -exit scripts/tile_estimate.tcl > $(@D)/estimate.log 2>&1 \
	  || { tail -5 $(@D)/estimate.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------

FLAT_INPUTS := $(LANE_FINAL_NETLIST) $(LANE_FINAL_SPEF) $(TILE_FINAL_NETLIST) $(TILE_FINAL_SPEF) \
               $(TILE_SDC) $(foreach mode,$(TILE_MODES),$(TILE_MODE_SDC_$(mode)))
LANE_INPUTS := $(LANE_FINAL_NETLIST) $(LANE_FINAL_SPEF) $(LANE_SDC) $(LANE_MODE_SDC)

# $(call own_stamp,files): the paths and checksums of the files that exist,
# rewritten only when they change
define own_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(wildcard $(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call own_session,inputs,script,environment): runs the session once every
# input is there. A session that fails leaves no summary, which the check
# then reports.
define own_session
	@mkdir -p $(@D)
	@rm -f $@
	@missing=""; for file in $(1); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "Not run: $(@D), missing$$missing"; exit 0; fi; \
	echo "Timing $(@D)"; \
	$(3) $(PNR) -no_init -no_splash -exit $(2) > $(@D)/session.log 2>&1 \
	  || echo "Session failed: $(@D)/session.log"
endef

# Timer settings that read gates as sign-off's timer does
TIMER_TCL := tools/timer.tcl

$(OWN_DIR)/flat/inputs.sum: $(OWN_TILE_INPUTS) FORCE
	$(call own_stamp,$(FLAT_INPUTS))

$(OWN_DIR)/lane/inputs.sum: FORCE
	$(call own_stamp,$(LANE_INPUTS))

$(OWN_DIR)/flat/%/summary.txt: $(OWN_DIR)/flat/inputs.sum scripts/flat_session.tcl scripts/timing_dump.tcl $(TIMER_TCL)
	$(call own_session,$(FLAT_INPUTS),scripts/flat_session.tcl,\
	  FLAT_OUT=$(@D) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC="$(TILE_MODE_SDC_$(word 1,$(subst _, ,$*)))" FLAT_LIBS="$(OWN_LIBS_$(word 2,$(subst _, ,$*)))" \
	  TIMING_LEFS="$(TIMING_LEFS)" LANE_NETLIST=$(LANE_FINAL_NETLIST) LANE_SPEF=$(LANE_FINAL_SPEF) \
	  TILE_NETLIST=$(TILE_FINAL_NETLIST) TILE_SPEF=$(TILE_FINAL_SPEF) \
	  LANE_INSTANCES="$(LANE_INSTANCES)" LANE_CLOCK_PORTS="$(LANE_CLOCK_PORTS)" TIMER_TCL=$(TIMER_TCL))

$(OWN_DIR)/lane/%/summary.txt: $(OWN_DIR)/lane/inputs.sum scripts/lane_session.tcl scripts/timing_dump.tcl $(TIMER_TCL)
	$(call own_session,$(LANE_INPUTS),scripts/lane_session.tcl,\
	  LANE_OUT=$(@D) LANE_CORNER=$* LANE_LIBS="$(OWN_LIBS_$*)" LANE_MODE_SDC="$(LANE_MODE_SDC)" \
	  TIMING_LEFS="$(TIMING_LEFS)" LANE_NETLIST=$(LANE_FINAL_NETLIST) LANE_SPEF=$(LANE_FINAL_SPEF) \
	  TIMER_TCL=$(TIMER_TCL))

FLAT_TIMING_RUNS := $(foreach mode,$(TILE_MODES),$(mode)_slow $(mode)_fast)
CLOCK_RUNS       := $(foreach mode,$(TILE_MODES),$(mode)_slow $(mode)_typical $(mode)_fast)
LANE_RUNS        := slow typical fast

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

own-flat-timing: $(FLAT_TIMING_RUNS:%=$(OWN_DIR)/flat/%/summary.txt) \
                 $(OWN_DIR)/lane/slow/summary.txt $(OWN_DIR)/lane/fast/summary.txt
	@mkdir -p $(OWN_REPORTS)
	@rm -f $(OWN_REPORTS)/ntt_flat_timing.rpt
	@$(PYTHON) scripts/flat_timing.py --runs $(OWN_DIR)/flat --lane-runs $(OWN_DIR)/lane \
	  --config $(TILE_SIGNOFF_CONFIG) --signoff $(TILE_SIGNOFF_REPORT) --inputs $(FLAT_INPUTS) \
	  --report $(OWN_REPORTS)/ntt_flat_timing.rpt

own-lane-budgets: $(OWN_DIR)/flat/func_slow/summary.txt
	@mkdir -p $(OWN_REPORTS)
	@rm -f $(OWN_REPORTS)/ntt_lane_budgets.rpt
	@$(PYTHON) scripts/lane_budgets.py --run $(OWN_DIR)/flat/func_slow --lane-sdc $(LANE_BUDGET_SDC) \
	  --tile-sdc $(TILE_SDC) --inputs $(FLAT_INPUTS) --report $(OWN_REPORTS)/ntt_lane_budgets.rpt

own-clock-report: $(CLOCK_RUNS:%=$(OWN_DIR)/flat/%/summary.txt) $(LANE_RUNS:%=$(OWN_DIR)/lane/%/summary.txt)
	@mkdir -p $(OWN_REPORTS)
	@rm -f $(OWN_REPORTS)/ntt_clock_report.rpt
	@$(PYTHON) scripts/clock_report.py --flat-runs $(OWN_DIR)/flat --lane-runs $(OWN_DIR)/lane \
	  --lane-signoff $(LANE_SIGNOFF_REPORT) --tile-sdc $(TILE_SDC) \
	  --sdc $(sort $(wildcard constraints/*.sdc)) --inputs $(FLAT_INPUTS) \
	  --report $(OWN_REPORTS)/ntt_clock_report.rpt

# The top's drop is the project's own reading (own-ir-top), since the
# sign-off command draws each lane's power at a single node.
IR_TOP_REPORT ?= $(OWN_REPORTS)/ntt_ir_top.rpt

own-ir-sum:
	@mkdir -p $(OWN_REPORTS)
	@rm -f $(OWN_REPORTS)/ntt_ir_sum.rpt
	@$(PYTHON) scripts/ir_sum.py --lane $(LANE_SIGNOFF_REPORT) --tile $(TILE_SIGNOFF_REPORT) \
	  --top-own $(IR_TOP_REPORT) --report $(OWN_REPORTS)/ntt_ir_sum.rpt

# Each lane cell draws its power at the tile vias of its straps: a standard
# cell at the nearest via, an SRAM over the vias inside its outline. The
# lane's power comes from its sign-off power table with the configuration's
# power.macro_mw added, and IR_LANE_SCALE multiplies it. The top's cells take
# the workload's power from the tile's sign-off run. Both runs must have read
# the DEFs given here, and the bumps are the plan's.
IR_LANE_SCALE     ?= 1
IR_POWER_RUN      ?= $(patsubst %/,%,$(dir $(TILE_SIGNOFF_REPORT)))
IR_LANE_POWER_RUN ?= $(patsubst %/,%,$(dir $(LANE_SIGNOFF_REPORT)))
IR_LANE_CONFIG    ?= signoff/ntt_lane.toml signoff/ntt_lane.limits.toml
IR_TOP_DIR        ?= $(OWN_DIR)/ir_top
IR_TOP_ENV         = IR_OUT=$(IR_TOP_DIR) IR_REPORT=$(OWN_REPORTS)/ntt_ir_top.rpt \
                     IR_LIMIT_PCT=2.0 IR_LANE_SCALE=$(IR_LANE_SCALE) \
                     IR_LEFS="$(TIMING_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(LANE_RESULTS)/ntt_lane.lef" \
                     IR_DEF=$(TILE_FINAL_DEF) IR_POWER_RUN=$(IR_POWER_RUN) \
                     IR_LANE_DEF=$(LANE_FINAL_DEF) IR_LANE_POWER_RUN=$(IR_LANE_POWER_RUN) \
                     IR_LANE_CONFIG="$(IR_LANE_CONFIG)" IR_SOURCES=$(BUMP_TOML)

own-ir-top:
	@mkdir -p $(OWN_REPORTS) $(IR_TOP_DIR)
	@rm -f $(OWN_REPORTS)/ntt_ir_top.rpt
	@$(IR_TOP_ENV) $(PNR) -no_init -no_splash -exit scripts/ir_top.tcl > $(IR_TOP_DIR)/session.log 2>&1; \
	status=$$?; \
	line=$$(grep -E '^(PASS|FAIL)  ntt_ir_top:' $(IR_TOP_DIR)/session.log | tail -1); \
	if [ -z "$$line" ] || { [ $$status -ne 0 ] && echo "$$line" | grep -q '^PASS'; }; then \
	  line="FAIL  ntt_ir_top: session ended with status $$status, see $(IR_TOP_DIR)/session.log"; \
	fi; \
	echo "$$line"; \
	echo "$$line" | grep -q '^PASS'

# -----------------------------------------------------------------------------
# Bump plan
# -----------------------------------------------------------------------------

# The generator writes the bumps that sign-off and own-ir-top feed and the
# mesh that the flow draws under them. The target rewrites them and fails
# where they differ from the committed files.
BUMP_TOML  := signoff/ntt_tile_bumps.toml
BUMP_FILES := $(BUMP_TOML) flow/ntt_tile/bumps.tcl

bump-plan:
	@$(PYTHON) scripts/bump_plan.py
	@changed=$$(git status --porcelain -- $(BUMP_FILES)); \
	if [ -n "$$changed" ]; then \
	  git diff --stat -- $(BUMP_FILES); \
	  echo "FAIL  bump plan: the generated files differ from the committed ones: $$changed"; exit 1; \
	fi
	@echo "PASS  bump plan: $(BUMP_FILES) as committed"

own-slvt-share:
	@mkdir -p $(OWN_REPORTS)
	@rm -f $(OWN_REPORTS)/ntt_slvt_share.rpt
	@$(PYTHON) scripts/slvt_share.py --lef $(OWN_LEFS) --def lane=$(LANE_FINAL_DEF) tile=$(TILE_FINAL_DEF) \
	  --report $(OWN_REPORTS)/ntt_slvt_share.rpt

# Every check runs, whatever an earlier one gave.
OWN_CHECKS := flat-timing lane-budgets clock-report ir-top ir-sum slvt-share

own-checks:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/results
	@for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory own-$$check | tee -a $(OWN_DIR)/results; \
	done
	@passed=$$(grep -c '^PASS' $(OWN_DIR)/results); \
	failed=$$(grep -c '^FAIL' $(OWN_DIR)/results); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(OWN_CHECKS))

# -----------------------------------------------------------------------------
# Rejects
# -----------------------------------------------------------------------------

REJECT_DIR := $(OWN_DIR)/rejects

# $(call own_reject,key,make arguments,reason,bad input): the check must end
# with an error and give its FAIL line with the reason.
define own_reject
	@$(MAKE) --no-print-directory $(2) OWN_REPORTS=$(REJECT_DIR) > $(REJECT_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  ' $(REJECT_DIR)/$(1).log | sed 's/^/    /'; \
	if [ $$status -ne 0 ] && grep -Eq '^FAIL  $(1):.*$(3)' $(REJECT_DIR)/$(1).log; then \
	  echo "PASS  rejects $(1): failed on $(4)" | tee -a $(REJECT_DIR)/results; \
	else \
	  echo "FAIL  rejects $(1): did not fail for $(4)" | tee -a $(REJECT_DIR)/results; \
	fi
endef

BAD_INPUTS    := $(PYTHON) tests/own_checks/bad_inputs.py
OWN_REJECTS   := $(OWN_CHECKS) ir-top-power ir-top-sram flat-timing-ports
REJECT_FLAT   := own-flat-timing OWN_DIR=$(REJECT_DIR)/flat LANE_FINAL_SPEF=$(REJECT_DIR)/absent/6_final.spef
REJECT_PORTS  := $(REJECT_DIR)/ports
REJECT_INPUT  := own-flat-timing OWN_DIR=$(REJECT_PORTS) TILE_SIGNOFF_CONFIG=$(REJECT_PORTS)/ntt_tile.toml \
                 TILE_SDC=$(REJECT_PORTS)/ntt_tile.sdc \
                 $(foreach mode,$(TILE_MODES),TILE_MODE_SDC_$(mode)=$(REJECT_PORTS)/$(notdir $(TILE_MODE_SDC_$(mode))))
REJECT_BUDGET := own-lane-budgets LANE_BUDGET_SDC=$(REJECT_DIR)/ntt_lane.sdc
REJECT_CLOCK  := own-clock-report LANE_SIGNOFF_REPORT=$(REJECT_DIR)/lane_report.json
REJECT_IR     := own-ir-sum IR_TOP_REPORT=$(REJECT_DIR)/ntt_ir_top.rpt
REJECT_IR_TOP := own-ir-top IR_LANE_SCALE=20 IR_TOP_DIR=$(REJECT_DIR)/ir_top
REJECT_POWER  := own-ir-top IR_POWER_RUN=$(REJECT_DIR)/power_run IR_TOP_DIR=$(REJECT_DIR)/ir_power
REJECT_SRAM   := own-ir-top IR_LANE_POWER_RUN=$(REJECT_DIR)/lane_power_run IR_TOP_DIR=$(REJECT_DIR)/ir_sram
REJECT_SLVT   := own-slvt-share LANE_FINAL_DEF=$(REJECT_DIR)/ntt_lane.def

own-checks-rejects:
	@rm -rf $(REJECT_DIR)
	@mkdir -p $(REJECT_DIR)
	$(call own_reject,ntt_flat_timing,$(REJECT_FLAT),missing input,a lane SPEF that is missing)
	@mkdir -p $(REJECT_PORTS)
	@$(BAD_INPUTS) inputs $(TILE_SDC) $(REJECT_PORTS)/ntt_tile.sdc
	@cp $(foreach mode,$(TILE_MODES),$(TILE_MODE_SDC_$(mode))) $(REJECT_PORTS)/
	@sed 's#constraints/ntt_tile_#$(REJECT_PORTS)/ntt_tile_#' $(TILE_SIGNOFF_CONFIG) > $(REJECT_PORTS)/ntt_tile.toml
	$(call own_reject,ntt_flat_timing,$(REJECT_INPUT),port setup -?[0-9.]+ ps in func at slow,coefficient inputs that arrive 650 ps after the clock)
	@$(BAD_INPUTS) budget $(LANE_BUDGET_SDC) $(REJECT_DIR)/ntt_lane.sdc
	$(call own_reject,ntt_lane_budgets,$(REJECT_BUDGET),over the budget,lane budgets cut to 5% of the period)
	@$(BAD_INPUTS) skew $(LANE_SIGNOFF_REPORT) $(REJECT_DIR)/lane_report.json
	$(call own_reject,ntt_clock_report,$(REJECT_CLOCK),lane skew,a lane report that records 1 ps of skew)
	@sed -E 's/^(lanes at their cells +VDD +[0-9.]+ +)[0-9.]+/\12.600/' $(IR_TOP_REPORT) > $(REJECT_DIR)/ntt_ir_top.rpt
	$(call own_reject,ntt_ir_sum,$(REJECT_IR),over 3,a top report with VDD raised to 2.6%)
	$(call own_reject,ntt_ir_top,$(REJECT_IR_TOP),over 2,each lane's power multiplied by 20)
	@mkdir -p $(REJECT_DIR)/power_run/power
	@cp $(IR_POWER_RUN)/report.json $(REJECT_DIR)/power_run/
	@head -n 1000 $(IR_POWER_RUN)/power/instances.tsv > $(REJECT_DIR)/power_run/power/instances.tsv
	$(call own_reject,ntt_ir_top,$(REJECT_POWER),have no row,a power table cut to its first 999 instances)
	@mkdir -p $(REJECT_DIR)/lane_power_run/power
	@cp $(IR_LANE_POWER_RUN)/report.json $(REJECT_DIR)/lane_power_run/
	@$(BAD_INPUTS) sram $(IR_LANE_POWER_RUN)/power/instances.tsv $(REJECT_DIR)/lane_power_run/power/instances.tsv
	$(call own_reject,ntt_ir_top,$(REJECT_SRAM),add up to,a lane power table with one SRAM at 40 times its power)
	@$(BAD_INPUTS) slvt $(LANE_FINAL_DEF) $(REJECT_DIR)/ntt_lane.def
	$(call own_reject,ntt_slvt_share,$(REJECT_SLVT),lane [0-9.]+% over,a lane DEF with its LVT INVx1 and BUFx2 cells swapped to SLVT)
	@passed=$$(grep -c '^PASS' $(REJECT_DIR)/results); \
	failed=$$(grep -c '^FAIL' $(REJECT_DIR)/results); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(OWN_REJECTS))
