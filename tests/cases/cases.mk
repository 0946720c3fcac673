# Bad inputs for the project's own checks (scripts/checks.mk), included after it by the Makefile

CASES := build/cases
CASE_DAMAGE ?= yes
export CASE_DAMAGE

# For each case: the check with the overrides that point it at the damaged copy, and the message that it must
# print when it fails, as an extended regular expression.
scan_enable_tied_low.check = scan-shift CHECK_LEVEL=ecc_slice CHECK_NETLISTS=$(CASES)/scan_enable_tied_low/final.v
scan_enable_tied_low.expect = no shifted bit came out

scan_ends_on_synchronizer.check = scan-shift CHECK_LEVEL=ecc_slice \
  CHECK_NETLISTS=$(CASES)/scan_ends_on_synchronizer/final.v
scan_ends_on_synchronizer.expect = chain 0: ends on synchronizer first stage

scan_netlist_unreadable.check = scan-shift CHECK_LEVEL=ecc_slice CHECK_NETLISTS=$(CASES)/scan_netlist_unreadable/final.v
scan_netlist_unreadable.expect = netlist not read: .*unexpected character '~'

scan_netlist_missing.check = scan-shift CHECK_LEVEL=ecc_slice CHECK_NETLISTS=$(CASES)/scan_netlist_missing/final.v
scan_netlist_missing.expect = missing input: $(CASES)/scan_netlist_missing/final.v

four_state_root_gate_off.check = four-state-netlist \
  FOUR_STATE_NETLISTS="$(CASES)/four_state_root_gate_off/final.v build/ecc_slice/final.v"
four_state_root_gate_off.expect = unit_rd_valid unknown in [0-9]+ samples

four_state_rtl_no_reset.check = four-state-rtl \
  TOP_RTL_FILES="$(patsubst rtl/ecc_read_output.sv,$(CASES)/four_state_rtl_no_reset/ecc_read_output.sv,$(TOP_RTL_FILES))"
four_state_rtl_no_reset.expect = unit_rd_valid unknown in [0-9]+ samples

slvt_every_cell.check = slvt-share CHECK_LEVEL=ecc_slice CHECK_DEF=$(CASES)/slvt_every_cell/final.def
slvt_every_cell.expect = FIGURE slvt_pct [0-9.]+ limit 28 FAIL

utilization_core_grown.check = utilization UTILIZATION_DEF=$(CASES)/utilization_core_grown/final.def
utilization_core_grown.expect = FIGURE utilization_pct [0-9.]+ target 52 tolerance 1 FAIL

utilization_def_missing.check = utilization UTILIZATION_DEF=$(CASES)/utilization_def_missing/final.def
utilization_def_missing.expect = missing input: $(CASES)/utilization_def_missing/final.def

idle_power_workload_activity.check = idle-power CHECK_LEVEL=ecc_slice \
  STA="$(CASES)/idle_power_workload_activity/power_step $(STA)"
idle_power_workload_activity.expect = FIGURE idle_power_pct 100.0 limit 15 FAIL

flat_setup_delay_chain.check = flat-timing-func_SS \
  FLAT_NETLISTS="build/ecc_slice/final.v $(CASES)/flat_setup_delay_chain/final.v"
flat_setup_delay_chain.expect = FIGURE flat_setup_slack_func_ss_ps -[0-9.]+ limit 0 FAIL

flat_netlist_missing.check = flat-timing-func_SS \
  FLAT_NETLISTS="build/ecc_slice/final.v $(CASES)/flat_netlist_missing/final.v"
flat_netlist_missing.expect = missing input: $(CASES)/flat_netlist_missing/final.v

clock_skew_late_slice.check = clock-skew FLAT_NETLISTS="build/ecc_slice/final.v $(CASES)/clock_skew_late_slice/final.v"
clock_skew_late_slice.expect = FIGURE clk_core_skew_ss_ps [0-9.]+ limit 100 FAIL

spares_xnor_moved_away.check = check-spares CHECK_LEVEL=ecc_slice SPARES_DEF=$(CASES)/spares_xnor_moved_away/placed.def
spares_xnor_moved_away.expect = spare_invert_xnor_0 is [0-9.]+ um from .*, more than 5

spares_final_tie_removed.check = check-spares-final CHECK_LEVEL=ecc_slice \
  SPARES_FINAL_DEF=$(CASES)/spares_final_tie_removed/final.def
spares_final_tie_removed.expect = spare_unit_nand2x1_0 A moved from spare_unit_tie_[0-9]+_lo to no net after placement

delay_cells_port_stacks.check = delay-cells DELAY_CELLS_NETLIST=$(CASES)/delay_cells_port_stacks/final.v \
  DELAY_CELL_LIMIT=$$(cat $(CASES)/delay_cells_port_stacks/limit)
delay_cells_port_stacks.expect = FIGURE delay_cells [0-9]+ limit [0-9]+ FAIL

clock_census_netlist_missing.check = clock-census-SS \
  CENSUS_NETLISTS="build/ecc_slice/final.v $(CASES)/clock_census_netlist_missing/final.v"
clock_census_netlist_missing.expect = missing input: $(CASES)/clock_census_netlist_missing/final.v

array_reserve_delay_chain.check = array-reserve RESERVE_NETLIST=$(CASES)/array_reserve_delay_chain/final.v
array_reserve_delay_chain.expect = FIGURE array_output_setup_reserve_ss_ps -?[0-9.]+ limit 90 FAIL

array_reserve_thin.check = array-reserve RESERVE_NETLIST=$(CASES)/array_reserve_thin/final.v
array_reserve_thin.expect = FIGURE array_output_setup_reserve_ss_ps [0-9]+\.[0-9] limit 90 FAIL

case_names := scan_enable_tied_low scan_ends_on_synchronizer scan_netlist_unreadable scan_netlist_missing \
  four_state_root_gate_off four_state_rtl_no_reset slvt_every_cell utilization_core_grown utilization_def_missing \
  idle_power_workload_activity flat_setup_delay_chain flat_netlist_missing clock_skew_late_slice spares_xnor_moved_away \
  spares_final_tie_removed delay_cells_port_stacks clock_census_netlist_missing array_reserve_delay_chain \
  array_reserve_thin
case_targets := $(addprefix case-,$(case_names))

.PHONY: check-cases $(case_targets)

check-cases: $(case_targets)
	@echo "check-cases: all $(words $(case_names)) checks failed as expected"

# Each case plants its damage in a folder of its own and runs its check there, with the check's results in
# out/, away from build/checks. The case passes only when the check fails and the expected message is in its
# output or in one of its logs. The check runs with -S, so that a check of several sessions stops at its first
# failure as it does when called alone, even under make -k.
$(case_targets): case-%:
	@rm -rf $(CASES)/$* && mkdir -p $(CASES)/$*
	@bash tests/cases/$*.sh $(CASES)/$* > $(CASES)/$*/plant.log 2>&1 \
	  || { cat $(CASES)/$*/plant.log; echo "case $*: FAIL, the damage was not planted"; exit 1; }
	@status=0; $(MAKE) -S --no-print-directory -f Makefile $($*.check) CHECKS=$(CASES)/$*/out \
	  > $(CASES)/$*/check.log 2>&1 || status=$$?; \
	rm -f $(CASES)/$*/out/*/*.vcd; \
	if [ $$status -eq 0 ]; then \
	  echo "case $*: FAIL, the check passed (see $(CASES)/$*/check.log)"; exit 1; \
	fi; \
	grep -r -s -h -E -e "$($*.expect)" --include='*.log' $(CASES)/$*/check.log $(CASES)/$*/out | head -1 \
	  > $(CASES)/$*/caught.txt || true; \
	if [ ! -s $(CASES)/$*/caught.txt ]; then \
	  tail -5 $(CASES)/$*/check.log; \
	  echo "case $*: FAIL, the check failed without printing '$($*.expect)'"; exit 1; \
	fi; \
	echo "case $*: pass, $$(cat $(CASES)/$*/caught.txt)"
