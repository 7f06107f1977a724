# =============================================================================
# eco_probes.mk
# Revision 2 bench and probe runs on RTL and netlist
# =============================================================================

.PHONY: check-eco-probes check-eco-probes-rejects check-eco-bench-netlist

ECO_PROBE_DIR     ?= $(BUILD_DIR)/eco_probes
ECO_SIM_NETLIST   ?= $(TILE_DIR)/results/asap7/ntt_tile/rev2/6_final.v

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The patched bench and probes, as make eco-sources writes them
ECO_TB            := $(ECO_SOURCES)/tb
ECO_PROBE_BENCH   := $(ECO_TB)/ntt_tb_keystream.sv $(ECO_TB)/ntt_tile_tb.sv
ECO_PROBE_PACKAGE := $(ECO_TB)/ntt_tb_probe_pkg.sv
ECO_PROBE_FILES   := $(ECO_TB)/ntt_tb_probes.sv

# The RTL run binds the register probe into ntt_registers. The netlist run
# binds its netlist variant into the flat top, on the flop instance names.
ECO_PROBE_RTL_LIST     = $(ECO_PROBE_PACKAGE) $(call design_files,designs/ntt_tile_eco.json) \
                         $(sort $(wildcard tb/models/*.sv)) $(ECO_PROBE_BENCH) $(ECO_PROBE_FILES) \
                         $(ECO_TB)/ntt_tb_register_probe.sv
ECO_PROBE_NETLIST_LIST = $(ECO_PROBE_PACKAGE) $(CHECK_CELLS) tb/models/fakeram_256x64.sv \
                         $(call design_files,designs/ntt_lane.json) $(ECO_SIM_NETLIST) $(ECO_PROBE_BENCH) \
                         $(ECO_PROBE_FILES) $(ECO_TB)/ntt_tb_register_netlist_probe.sv

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# rtl: the patched RTL. netlist: the ECO's tile netlist with RTL lanes. The
# checks and the report are those of mk/probes.mk, in a folder of their own.
check-eco-probes: PROBE_DIR := $(ECO_PROBE_DIR)
check-eco-probes: eco-sources $(CHECK_CELLS)
	@mkdir -p $(ECO_PROBE_DIR)
	@rm -f $(ECO_PROBE_DIR)/report.txt
	$(call probe_list,rtl,$(ECO_PROBE_RTL_LIST))
	$(call probe_check,rtl,bank_latency,,)
	$(call probe_check,rtl,done_count_wrap,,+done_start=65533)
	$(call probe_check,rtl,error_write_race,,)
	$(call probe_check,rtl,stall_positions,,)
	$(call probe_list,netlist,$(ECO_PROBE_NETLIST_LIST))
	$(call probe_check,netlist,bank_latency,--gate,)
	$(call probe_check,netlist,done_count_wrap,--gate,+done_start=65533)
	$(call probe_check,netlist,error_write_race,--gate,)
	$(call probe_check,netlist,stall_positions,--gate,)
	@sed 's/^/  /' $(ECO_PROBE_DIR)/report.txt
	@echo "check-eco-probes: $$(grep -c '^PASS' $(ECO_PROBE_DIR)/report.txt) passed, $$(grep -c '^FAIL' $(ECO_PROBE_DIR)/report.txt) failed, netlist $(ECO_SIM_NETLIST), report $(ECO_PROBE_DIR)/report.txt"
	@! grep -q '^FAIL' $(ECO_PROBE_DIR)/report.txt

# -----------------------------------------------------------------------------
# Rejects
# -----------------------------------------------------------------------------

ECO_REJECT_DIR = $(ECO_PROBE_DIR)/rejects

# $(call eco_probe_reject,run,check,simulation options,plusargs,failure,what):
# the run of the check with a bad input must print the failure line.
define eco_probe_reject
	@log=$(ECO_REJECT_DIR)/$(1)_$(2).log; \
	tools/simulate_tb.sh $(3) $(ECO_REJECT_DIR)/$(1).f $$log +test=$(or $(PROBE_TEST_$(2)),$(2)) $(4) $(PROBE_PERIOD); \
	failure=$$(grep -m1 -E "^$(5)" $$log | cut -c1-200); \
	if [ -n "$$failure" ]; then \
	  printf 'PASS     %-17s %-8s fails %s: %s\n' $(2) $(1) "$(6)" "$$failure"; \
	else \
	  printf 'FAIL     %-17s %-8s passed %s (%s)\n' $(2) $(1) "$(6)" $$log; \
	fi >> $(ECO_REJECT_DIR)/report.txt
endef

# The netlist rejects must fail in the netlist probe itself, since it is
# the probe under test there.
check-eco-probes-rejects: eco-sources $(CHECK_CELLS)
	@mkdir -p $(ECO_REJECT_DIR)
	@rm -f $(ECO_REJECT_DIR)/report.txt
	@printf '%s\n' $(ECO_PROBE_RTL_LIST) > $(ECO_REJECT_DIR)/rtl.f
	@printf '%s\n' $(ECO_PROBE_NETLIST_LIST) > $(ECO_REJECT_DIR)/netlist.f
	@for file in $(ECO_PROBE_RTL_LIST) $(ECO_PROBE_NETLIST_LIST); do \
	  test -f $$file || echo "FAIL     missing $$file" >> $(ECO_REJECT_DIR)/report.txt; \
	done
	$(call eco_probe_reject,rtl,bank_latency,,+bank_latency_limit=4,(PROBE|BENCH) FAIL,with the limit lowered to 4 cycles)
	$(call eco_probe_reject,rtl,done_count_wrap,,+done_start=65533 +done_expected_start=65532,(PROBE|BENCH) FAIL,with the count expected one low)
	$(call eco_probe_reject,rtl,error_write_race,,+race_clear_wins,(PROBE|BENCH) FAIL,with the clear expected to win)
	$(call eco_probe_reject,rtl,stall_positions,,+stall_target_shift=1,(PROBE|BENCH) FAIL,with every target one position late)
	$(call eco_probe_reject,netlist,done_count_wrap,--gate,+done_start=100,PROBE FAIL done_count_wrap,with a start that cannot wrap)
	$(call eco_probe_reject,netlist,error_write_race,--gate,+race_clear_wins,PROBE FAIL error_write_race,with the clear expected to win)
	$(call eco_probe_reject,netlist,error_write_race,--gate,+race_lead_shift=1,PROBE FAIL error_write_race,with the lead one cycle long)
	@sed 's/^/  /' $(ECO_REJECT_DIR)/report.txt
	@! grep -q '^FAIL' $(ECO_REJECT_DIR)/report.txt

# -----------------------------------------------------------------------------
# Bench on the netlist
# -----------------------------------------------------------------------------

ECO_NETLIST_RUNS ?= idle ahb
ECO_BENCH_DIR     = $(ECO_PROBE_DIR)/bench
ECO_BENCH_LIST    = $(CHECK_CELLS) tb/models/fakeram_256x64.sv $(call design_files,designs/ntt_lane.json) \
                    $(ECO_SIM_NETLIST) $(ECO_PROBE_BENCH)

# A run passes on BENCH PASS with no BENCH FAIL line.
check-eco-bench-netlist: eco-sources $(CHECK_CELLS)
	@mkdir -p $(ECO_BENCH_DIR)
	@rm -f $(ECO_BENCH_DIR)/report.txt
	@printf '%s\n' $(ECO_BENCH_LIST) > $(ECO_BENCH_DIR)/files.f
	@for file in $(ECO_BENCH_LIST); do \
	  test -f $$file || echo "FAIL     missing $$file" >> $(ECO_BENCH_DIR)/report.txt; \
	done
	@for run in $(ECO_NETLIST_RUNS); do \
	  log=$(ECO_BENCH_DIR)/$$run.log; \
	  tools/simulate_tb.sh --gate $(ECO_BENCH_DIR)/files.f $$log +test=$$run $(PROBE_PERIOD); \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then verdict=PASS; else verdict=FAIL; fi; \
	  printf '%-8s %-15s %s\n' $$verdict $$run "$$(grep -m1 -E '^(BENCH FAIL|IDLE reads)' $$log | cut -c1-180)"; \
	done >> $(ECO_BENCH_DIR)/report.txt
	@sed 's/^/  /' $(ECO_BENCH_DIR)/report.txt
	@echo "check-eco-bench-netlist: netlist $(ECO_SIM_NETLIST), report $(ECO_BENCH_DIR)/report.txt"
	@! grep -q '^FAIL' $(ECO_BENCH_DIR)/report.txt

# -----------------------------------------------------------------------------
# Bench on the release 1.1 RTL
# -----------------------------------------------------------------------------

.PHONY: check-eco-bench-release

# The revision 2 bench must fail on the RTL of release 1.1, which has no
# IDLE bit and reads ID revision 1. The first failing lines of each run are
# kept in the report.
ECO_RELEASE_RUNS ?= idle ahb
ECO_RELEASE_DIR   = $(ECO_PROBE_DIR)/release_1_1
ECO_RELEASE_LIST  = $(call design_files,designs/ntt_tile.json) $(sort $(wildcard tb/models/*.sv)) $(ECO_PROBE_BENCH)

check-eco-bench-release: eco-sources
	@mkdir -p $(ECO_RELEASE_DIR)
	@rm -f $(ECO_RELEASE_DIR)/report.txt
	@printf '%s\n' $(ECO_RELEASE_LIST) > $(ECO_RELEASE_DIR)/files.f
	@for run in $(ECO_RELEASE_RUNS); do \
	  log=$(ECO_RELEASE_DIR)/$$run.log; \
	  tools/simulate_tb.sh $(ECO_RELEASE_DIR)/files.f $$log +test=$$run $(PROBE_PERIOD); \
	  failures=$$(grep -c '^BENCH FAIL' $$log); \
	  if [ $$failures -gt 0 ]; then \
	    echo "PASS     $$run fails on the release 1.1 RTL with $$failures failing lines, the first:"; \
	    grep -m4 '^BENCH FAIL' $$log | cut -c1-200 | sed 's/^/           /'; \
	  else \
	    echo "FAIL     $$run shows no failing line on the release 1.1 RTL ($$log)"; \
	  fi; \
	done >> $(ECO_RELEASE_DIR)/report.txt
	@cat $(ECO_RELEASE_DIR)/report.txt
	@! grep -q '^FAIL' $(ECO_RELEASE_DIR)/report.txt
