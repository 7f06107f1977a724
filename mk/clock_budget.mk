# =============================================================================
# clock_budget.mk
# Clock tree stages, loads and power of both levels
# =============================================================================

.PHONY: clock-budget picture-clock

CLOCK_NAME        ?= release
CLOCK_DIR         ?= $(BUILD_DIR)/clock_budget/$(CLOCK_NAME)
CLOCK_PICTURE_TAG ?= $(CLOCK_NAME)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Layouts of both levels and the sign-off runs whose extraction, library
# copies, activity and power tables are read.
CLOCK_LANE_RESULTS ?= $(LANE_RESULTS)
CLOCK_TILE_RESULTS ?= $(TILE_SIGNED_RESULTS)
CLOCK_LANE_SIGNOFF ?= build/signoff/ntt_lane
CLOCK_TILE_SIGNOFF ?= build/signoff/ntt_tile

CLOCK_CORNERS  := SS TT FF
CLOCK_LEVELS   := lane tile
CLOCK_ROLE_SS  := slow
CLOCK_ROLE_TT  := typical
CLOCK_ROLE_FF  := fast
CLOCK_KIT_VT   := RVT LVT SLVT

CLOCK_DEF_lane   := $(CLOCK_LANE_RESULTS)/6_final.def
CLOCK_DEF_tile   := $(CLOCK_TILE_RESULTS)/6_final.def
CLOCK_SDC_lane   ?= $(LANE_MODE_SDC)
CLOCK_SDC_tile   ?= $(TILE_MODE_SDC_func)
CLOCK_PORTS_lane := clk_core
CLOCK_PORTS_tile := clk_core clk_fabric
CLOCK_RUN_lane   := $(CLOCK_LANE_SIGNOFF)
CLOCK_RUN_tile   := $(CLOCK_TILE_SIGNOFF)
CLOCK_LEFS_lane  := $(TIMING_LEFS)
CLOCK_LEFS_tile  := $(TIMING_LEFS) $(CLOCK_LANE_RESULTS)/ntt_lane.lef

# Sign-off times with its own copies of the register libraries, whose clock
# gate has no condition on its power tables.
# $(call clock_libs,sign-off run,corner)
clock_libs = $(foreach lib,$(sort $(wildcard $(foreach vt,$(CLOCK_KIT_VT),$(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(2)_nldm_2*.lib*))), \
               $(if $(findstring _SEQ_,$(lib)),$(1)/liberty$(lib),$(lib))) $(LIB_DIR)/fakeram_256x64.lib

# The tile reads the lanes through their timing views of the same corner.
CLOCK_VIEWS_lane :=
CLOCK_VIEWS_tile  = $(CLOCK_LANE_RESULTS)/ntt_lane_$(CLOCK_ROLE_$(1)).lib

CLOCK_TIMER_TCL := tools/timer.tcl
CLOCK_SCRIPTS   := scripts/clock_budget.tcl $(CLOCK_TIMER_TCL)

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# One timer session for each level and corner. Power is read at the typical
# corner only, where sign-off reads it.
define clock_session
$(CLOCK_DIR)/$(1)_$(2)/summary.tsv: $(CLOCK_SCRIPTS) FORCE
	@mkdir -p $$(@D)
	@echo "Tracing the $(1) tree at $(2)"
	@CLOCK_OUT=$$(@D) CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_PORTS="$(CLOCK_PORTS_$(1))" \
	  CLOCK_LEFS="$(CLOCK_LEFS_$(1))" CLOCK_LIBS="$(call clock_libs,$(CLOCK_RUN_$(1)),$(2)) $(call CLOCK_VIEWS_$(1),$(2))" CLOCK_DEF=$(CLOCK_DEF_$(1)) \
	  CLOCK_SPEF=$(CLOCK_RUN_$(1))/parasitics/$(2).spef CLOCK_SDC="$(CLOCK_SDC_$(1))" \
	  CLOCK_TIMER_TCL=$(CLOCK_TIMER_TCL) \
	  $(if $(filter TT,$(2)),CLOCK_ACTIVITY=$(CLOCK_RUN_$(1))/activity/activity.tcl) \
	  $(PNR) -no_init -no_splash -exit scripts/clock_budget.tcl > $$(@D)/session.log 2>&1 \
	  || { grep -h '^FAIL\|^Error' $$(@D)/session.log; \
	       echo "FAIL  ntt_clock_budget: session $(1) $(2) ended with an error, see $$(@D)/session.log"; exit 1; }
endef

$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_session,$(level),$(corner)))))

CLOCK_SUMMARIES := $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(level)_$(corner)/summary.tsv))

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

clock-budget: $(CLOCK_SUMMARIES)
	@rm -f $(CLOCK_DIR)/clock_budget.rpt
	@$(PYTHON) scripts/clock_budget.py --runs $(CLOCK_DIR) --corners $(CLOCK_CORNERS) \
	  --lane-def $(CLOCK_DEF_lane) --tile-def $(CLOCK_DEF_tile) \
	  --lane-signoff $(CLOCK_LANE_SIGNOFF) --tile-signoff $(CLOCK_TILE_SIGNOFF) \
	  --report $(CLOCK_DIR)/clock_budget.rpt

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

CLOCK_PICTURES := $(PICTURE_DIR)/ntt_lane_clock_$(CLOCK_PICTURE_TAG).png \
                  $(PICTURE_DIR)/ntt_tile_clock_$(CLOCK_PICTURE_TAG).png

CLOCK_PIXELS_lane := 1000
CLOCK_PIXELS_tile := 2000

picture-clock: $(CLOCK_PICTURES)

$(PICTURE_DIR)/ntt_%_clock_$(CLOCK_PICTURE_TAG).png: $(CLOCK_DIR)/%_TT/summary.tsv scripts/clock_picture.tcl
	@echo "Drawing the $* tree"
	@QT_QPA_PLATFORM=offscreen CLOCK_PICTURE_PIXELS=$(CLOCK_PIXELS_$*) CLOCK_LEFS="$(CLOCK_LEFS_$*)" CLOCK_DEF=$(CLOCK_DEF_$*) \
	  CLOCK_TREE=$(CLOCK_DIR)/$*_TT/tree.tsv CLOCK_PICTURE=$@ \
	  $(PICTURE_EXE) -no_init -no_splash -exit scripts/clock_picture.tcl > $(CLOCK_DIR)/picture_$*.log 2>&1 \
	  || { tail -5 $(CLOCK_DIR)/picture_$*.log; rm -f $@; exit 1; }
	@test -s $@
