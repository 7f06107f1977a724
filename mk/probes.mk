# =============================================================================
# probes.mk
# Probe checks of the tile testbench on RTL and netlists
# =============================================================================

.PHONY: check-probes check-probes-rejects

PROBE_DIR    ?= $(BUILD_DIR)/probes
PROBE_REPORT  = $(PROBE_DIR)/report.txt

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

design_files  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
design_period = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')

PROBE_PERIOD   = +period_ns=$(call design_period,designs/ntt_tile.json)
PROBE_BENCH   := tb/ntt_tb_keystream.sv tb/ntt_tile_tb.sv
PROBE_PACKAGE := tb/ntt_tb_probe_pkg.sv
PROBE_FILES   := tb/ntt_tb_probes.sv

PROBE_TILE_NETLIST = $(TILE_SIGNED_RESULTS)/6_final.v
PROBE_LANE_NETLIST = $(LANE_RESULTS)/6_final.v

# The RTL run binds the register probe into ntt_registers. The netlist runs
# bind its netlist variant into the flat top, on the flop instance names.
PROBE_RTL_LIST = $(PROBE_PACKAGE) $(call design_files,designs/ntt_tile.json) $(sort $(wildcard tb/models/*.sv)) \
                 $(PROBE_BENCH) $(PROBE_FILES) tb/ntt_tb_register_probe.sv
PROBE_TILE_LIST = $(PROBE_PACKAGE) $(CHECK_CELLS) tb/models/fakeram_256x64.sv $(call design_files,designs/ntt_lane.json) \
                  $(PROBE_TILE_NETLIST) $(PROBE_BENCH) $(PROBE_FILES) tb/ntt_tb_register_netlist_probe.sv
PROBE_BOTH_LIST = $(PROBE_PACKAGE) $(CHECK_CELLS) tb/models/fakeram_256x64.sv $(PROBE_LANE_NETLIST) \
                  $(PROBE_TILE_NETLIST) $(PROBE_BENCH) $(PROBE_FILES) tb/ntt_tb_register_netlist_probe.sv

# -----------------------------------------------------------------------------
# One check of one run
# -----------------------------------------------------------------------------

# $(call probe_list,run,files): writes the run's file list, and fails where a
# file is missing.
define probe_list
	@mkdir -p $(PROBE_DIR)/$(1)
	@missing=""; for file in $(2); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "FAIL     all checks        $(1)  missing$$missing" >> $(PROBE_REPORT); rm -f $(PROBE_DIR)/$(1)/files.f; \
	else \
	  printf '%s\n' $(2) > $(PROBE_DIR)/$(1)/files.f; \
	fi
endef

# The bank latency is read in the workload run, and every other check has a
# run of its own name.
PROBE_TEST_bank_latency := workload

# $(call probe_check,run,check,simulation options,plusargs): runs the check's
# test and adds its verdict to the report. A pass needs BENCH PASS, the
# probe's own PASS line and no FAIL line from either.
define probe_check
	@log=$(PROBE_DIR)/$(1)/$(2).log; \
	tools/simulate_tb.sh $(3) $(PROBE_DIR)/$(1)/files.f $$log +test=$(or $(PROBE_TEST_$(2)),$(2)) $(4) $(PROBE_PERIOD); status=$$?; \
	verdict=$$(grep -m1 "^PROBE PASS $(2):" $$log | sed 's/^PROBE PASS $(2): //'); \
	failure=$$(grep -m1 -E "^(PROBE|BENCH) FAIL" $$log | cut -c1-240); \
	if [ $$status -eq 0 ] && [ -n "$$verdict" ] && [ -z "$$failure" ] && grep -q "^BENCH PASS" $$log; then \
	  printf 'PASS     %-17s %-14s %s\n' $(2) $(1) "$$verdict"; \
	elif [ -n "$$failure" ]; then \
	  printf 'FAIL     %-17s %-14s %s\n' $(2) $(1) "$$failure"; \
	else \
	  printf 'FAIL     %-17s %-14s no verdict, the simulator ended with status %s (%s)\n' $(2) $(1) $$status $$log; \
	fi >> $(PROBE_REPORT); \
	grep "^FIGURE bank_latency_cycles" $$log | sed 's/$$/ ($(1) run)/' >> $(PROBE_REPORT); true
endef

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# rtl: the RTL. tile_netlist: the final tile netlist with RTL lanes.
# both_netlists: the final tile netlist with the final lane netlist in every
# lane.
check-probes: $(CHECK_CELLS)
	@mkdir -p $(PROBE_DIR)
	@rm -f $(PROBE_REPORT)
	$(call probe_list,rtl,$(PROBE_RTL_LIST))
	$(call probe_check,rtl,bank_latency,,)
	$(call probe_check,rtl,done_count_wrap,,+done_start=65533)
	$(call probe_check,rtl,error_write_race,,)
	$(call probe_check,rtl,stall_positions,,)
	$(call probe_list,tile_netlist,$(PROBE_TILE_LIST))
	$(call probe_check,tile_netlist,bank_latency,--gate,)
	$(call probe_check,tile_netlist,done_count_wrap,--gate,+done_start=65533)
	$(call probe_check,tile_netlist,error_write_race,--gate,)
	$(call probe_check,tile_netlist,stall_positions,--gate,)
	$(call probe_list,both_netlists,$(PROBE_BOTH_LIST))
	$(call probe_check,both_netlists,bank_latency,--gate,)
	$(call probe_check,both_netlists,done_count_wrap,--gate,+done_start=65533)
	$(call probe_check,both_netlists,error_write_race,--gate,)
	$(call probe_check,both_netlists,stall_positions,--gate,)
	@sed 's/^/  /' $(PROBE_REPORT)
	@echo "check-probes: $$(grep -c '^PASS' $(PROBE_REPORT)) passed, $$(grep -c '^FAIL' $(PROBE_REPORT)) failed, $$(grep -c '^NOT RUN' $(PROBE_REPORT)) not run (not passed), report $(PROBE_REPORT)"
	@! grep -q '^FAIL' $(PROBE_REPORT)

# -----------------------------------------------------------------------------
# Rejects
# -----------------------------------------------------------------------------

# $(call probe_reject,run,check,simulation options,plusargs,failure,what):
# the run of the check with a bad input must print the failure line.
define probe_reject
	@log=$(PROBE_DIR)/rejects/$(1)_$(2).log; \
	tools/simulate_tb.sh $(3) $(PROBE_DIR)/rejects/$(1).f $$log +test=$(or $(PROBE_TEST_$(2)),$(2)) $(4) $(PROBE_PERIOD); \
	failure=$$(grep -m1 -E "^$(5)" $$log | cut -c1-200); \
	if [ -n "$$failure" ]; then \
	  printf 'PASS     %-17s %-12s fails %s: %s\n' $(2) $(1) "$(6)" "$$failure"; \
	else \
	  printf 'FAIL     %-17s %-12s passed %s (%s)\n' $(2) $(1) "$(6)" $$log; \
	fi >> $(PROBE_DIR)/rejects/report.txt
endef

# The netlist rejects must fail in the netlist register probe itself, since
# it is the probe under test there.
check-probes-rejects: $(CHECK_CELLS)
	@mkdir -p $(PROBE_DIR)/rejects
	@rm -f $(PROBE_DIR)/rejects/report.txt
	@printf '%s\n' $(PROBE_RTL_LIST) > $(PROBE_DIR)/rejects/rtl.f
	@printf '%s\n' $(PROBE_TILE_LIST) > $(PROBE_DIR)/rejects/tile_netlist.f
	@for file in $(PROBE_RTL_LIST) $(PROBE_TILE_LIST); do \
	  test -f $$file || echo "FAIL     missing $$file" >> $(PROBE_DIR)/rejects/report.txt; \
	done
	$(call probe_reject,rtl,bank_latency,,+bank_latency_limit=4,(PROBE|BENCH) FAIL,with the limit lowered to 4 cycles)
	$(call probe_reject,rtl,done_count_wrap,,+done_start=65533 +done_expected_start=65532,(PROBE|BENCH) FAIL,with the count expected one low)
	$(call probe_reject,rtl,error_write_race,,+race_clear_wins,(PROBE|BENCH) FAIL,with the clear expected to win)
	$(call probe_reject,rtl,stall_positions,,+stall_target_shift=1,(PROBE|BENCH) FAIL,with every target one position late)
	$(call probe_reject,tile_netlist,done_count_wrap,--gate,+done_start=100,PROBE FAIL done_count_wrap,with a start that cannot wrap)
	$(call probe_reject,tile_netlist,error_write_race,--gate,+race_clear_wins,PROBE FAIL error_write_race,with the clear expected to win)
	$(call probe_reject,tile_netlist,error_write_race,--gate,+race_lead_shift=1,PROBE FAIL error_write_race,with the lead one cycle long)
	@sed 's/^/  /' $(PROBE_DIR)/rejects/report.txt
	@! grep -q '^FAIL' $(PROBE_DIR)/rejects/report.txt
