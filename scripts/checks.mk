# The project's own checks beside sign-off, included after the Makefile. Each prints FIGURE lines and
# fails on a miss, a missing input, or a run that fails or times out. CHECK_LEVEL names the level
# (ecc_slice or horsefly_ecc), and CHECK_NETLISTS or CHECK_DEF point a check at an earlier stage.

include tools/simulation.mk

CHECKS ?= build/checks
DESIGN_DIR ?= designs
CHECK_LEVEL ?= $(LEVEL)
OPENROAD ?= openroad
STA ?= sta
CHECK_SECONDS ?= 3600
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
SLICE_BUILD ?= build/ecc_slice
SLICE_LEF := $(SLICE_BUILD)/views/ecc_slice.lef

netlists_ecc_slice := $(SLICE_BUILD)/final.v
netlists_horsefly_ecc := build/horsefly_ecc/final.v $(SLICE_BUILD)/final.v
CHECK_NETLISTS ?= $(netlists_$(CHECK_LEVEL))
level_build_ecc_slice := $(SLICE_BUILD)
level_build_horsefly_ecc := build/horsefly_ecc
CHECK_DEF ?= $(level_build_$(CHECK_LEVEL))/final.def
abstracts_horsefly_ecc := $(SLICE_LEF)
slice_spefs_horsefly_ecc := $(foreach slice,0 1 2 3 4 5 6 7,u_slice_$(slice) $(SLICE_BUILD)/final.spef)

.PHONY: checks checks-eco scan-shift four-state-rtl four-state-netlist slvt-share utilization idle-power flat-timing clock-skew \
  delay-cells clock-census array-reserve

# $(call check,LOG,COMMAND): runs COMMAND into LOG and shows its figures; fails when COMMAND fails or
# times out, when a figure fails, and when there is no figure
define check
	@mkdir -p $(dir $(1))
	@status=0; timeout --kill-after=30 $(CHECK_SECONDS) $(2) > $(1) 2>&1 || status=$$?; \
	grep '^FIGURE ' $(1) || { tail -5 $(1); echo "$(1): no figure"; }; \
	if [ $$status -ne 0 ]; then echo "$(1): run ended with status $$status"; exit 1; fi; \
	grep -q '^FIGURE ' $(1) && ! grep -q '^FIGURE .* FAIL$$' $(1) || { tail -12 $(1); exit 1; }
endef

# inputs that must exist
present = @for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done

# Kit cell models for every threshold flavour. The kit ships RVT models only, and the LVT and SLVT cells
# have the same functions, so the models are copied under their names.
CELL_MODELS := $(CHECKS)/cells/cells.v
kit_models := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
$(CELL_MODELS):
	@mkdir -p $(@D)
	for flavour in R L SL; do \
	  for file in $(kit_models)/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v $(kit_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	      $(kit_models)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file; \
	  done; \
	done > $@

# scan shift through every chain
SCAN := $(CHECKS)/scan_$(CHECK_LEVEL)
scan-shift: $(CELL_MODELS)
	$(call present,$(CHECK_NETLISTS))
	@mkdir -p $(SCAN)
	python3 scripts/scan_chains.py --top $(CHECK_LEVEL) --clock clk_core --clock clk_reg \
	  --header $(SCAN)/scan_chains.svh --instance $(SCAN)/scan_instance.svh $(CHECK_NETLISTS) > $(SCAN)/chains.log 2>&1 \
	  || { cat $(SCAN)/chains.log; exit 1; }
	cat $(SCAN)/chains.log
	$(call check,$(SCAN)/shift.log,$(call simulate_gates,scan_shift_tb,$(SCAN),scripts/scan_shift_tb.sv \
	  $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLISTS)))

# four-state power-up of the top, on the RTL and on the netlists of both levels
TOP_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_DIR)/horsefly_ecc.json'))['files']))")
FOUR_STATE_NETLISTS ?= $(netlists_horsefly_ecc)

four-state-rtl:
	$(call check,$(CHECKS)/four_state/rtl.log,$(call simulate_rtl,four_state_tb,$(TOP_RTL_FILES) $(MACRO_MODELS) \
	  scripts/four_state_tb.sv $(kit_models)/asap7sc7p5t_SEQ_RVT_TT_220101.v))

four-state-netlist: $(CELL_MODELS)
	$(call present,$(FOUR_STATE_NETLISTS))
	$(call check,$(CHECKS)/four_state/netlist.log,$(call simulate_gates,four_state_tb,$(CHECKS)/four_state,\
	  $(FOUR_STATE_NETLISTS) $(MACRO_MODELS) scripts/four_state_tb.sv $(CELL_MODELS)))

# SLVT share of one level
slvt-share:
	$(call check,$(CHECKS)/slvt_$(CHECK_LEVEL).log,env CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(abstracts_$(CHECK_LEVEL))" \
	  $(OPENROAD) -no_init -exit scripts/slvt_share.tcl)

# utilization of the routed slice
UTILIZATION_DEF ?= $(SLICE_BUILD)/final.def
utilization:
	$(call check,$(CHECKS)/utilization.log,env CHECK_DEF=$(UTILIZATION_DEF) $(OPENROAD) -no_init -exit scripts/utilization.tcl)

# idle power against the workload: both bench runs on the level's final netlist, each repeated to write
# its activity window only, then power at the typical corner with the level's parasitics. The design starts
# from a random state in two states, as in sign-off's power check, because in four states the top's netlist
# keeps unknowns from the register port's reset (runs/checks.rst).
bench_json = python3 -c "import json; value = json.load(open('$(DESIGN_DIR)/$(1).json'))['bench']$(2); \
  print(' '.join(value) if isinstance(value, list) else value)"
POWER := $(CHECKS)/power_$(CHECK_LEVEL)
power_bench_ecc_slice = rtl/ecc_clock_gate.sv $(shell $(call bench_json,ecc_slice,['files']))
power_bench_horsefly_ecc = $(shell $(call bench_json,horsefly_ecc,['files']))
power_scope_ecc_slice = horsefly_ecc_tb.$(shell $(call bench_json,ecc_slice,.get('instance')))
power_scope_horsefly_ecc := horsefly_ecc_tb.dut
POWER_SPEF ?= $(level_build_$(CHECK_LEVEL))/final.spef
power_runs := workload:+test=workload+seed=1 idle:+test=idle+seed=2
power_sources = $(power_bench_$(CHECK_LEVEL)) $(CHECK_NETLISTS) $(MACRO_MODELS) $(CELL_MODELS)
idle-power: $(CELL_MODELS)
	$(call present,$(CHECK_NETLISTS) $(POWER_SPEF))
	@mkdir -p $(POWER)
	rm -f $(POWER)/*.vcd
	for run in $(power_runs); do \
	  name=$${run%%:*}; plusargs=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  timeout $(CHECK_SECONDS) $(call simulate_random_start,horsefly_ecc_tb,horsefly_ecc,$(power_sources) \
	    $$plusargs +period_ns=1) \
	    > $(POWER)/$$name.log 2>&1 || true; \
	  tail -1 $(POWER)/$$name.log | grep -q '^BENCH PASS' || { tail -5 $(POWER)/$$name.log; echo "$$name run failed"; exit 1; }; \
	  from=$$(sed -n "s/^FIGURE $${name}_start_ns //p" $(POWER)/$$name.log); \
	  to=$$(sed -n "s/^FIGURE $${name}_end_ns //p" $(POWER)/$$name.log); \
	  test -n "$$from" -a -n "$$to" || { echo "$$name run gave no window"; exit 1; }; \
	  timeout $(CHECK_SECONDS) $(call simulate_random_start,horsefly_ecc_tb activity_window,horsefly_ecc,$(power_sources) \
	    scripts/activity_window.sv $$plusargs +period_ns=1 +activity_file=$(POWER)/$$name.vcd \
	    +activity_from_ns=$$from +activity_to_ns=$$to,ACTIVITY_SCOPE=$(power_scope_$(CHECK_LEVEL))) \
	    > $(POWER)/$${name}_activity.log 2>&1 || { tail -5 $(POWER)/$${name}_activity.log; exit 1; }; \
	  echo "$$name window $$from to $$to ns"; \
	done
	$(call check,$(POWER)/power.log,env POWER_DESIGN=$(CHECK_LEVEL) POWER_BUILD=$(POWER) \
	  POWER_SCOPE=$(subst .,/,$(power_scope_$(CHECK_LEVEL))) POWER_NETLISTS="$(CHECK_NETLISTS)" \
	  POWER_SPEF=$(POWER_SPEF) POWER_INSTANCE_SPEFS="$(slice_spefs_$(CHECK_LEVEL))" \
	  POWER_SDC=constraints/$(CHECK_LEVEL)_func.sdc $(STA) -no_init -no_splash -threads 4 -exit scripts/idle_power.tcl)
	rm -f $(POWER)/*.vcd

# flat timing of both levels, each corner and mode in a session of its own; the functional sessions also
# give the clk_core skew over every sink of both levels
FLAT := $(CHECKS)/flat
FLAT_NETLISTS ?= $(SLICE_BUILD)/final.v build/horsefly_ecc/final.v
FLAT_SPEF ?= build/horsefly_ecc/final.spef
flat_sessions := func_SS func_FF shift_SS shift_FF

flat-timing: $(addprefix flat-timing-,$(flat_sessions))
clock-skew: flat-timing-func_SS flat-timing-func_FF

flat-timing-%:
	$(call present,$(FLAT_NETLISTS) $(FLAT_SPEF) $(SLICE_BUILD)/final.spef)
	$(call check,$(FLAT)/$*.log,env FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_DESIGN=horsefly_ecc FLAT_REPORTS=$(FLAT) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEF="$(FLAT_SPEF)" \
	  FLAT_INSTANCE_SPEFS="$(slice_spefs_horsefly_ecc)" $(STA) -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl)

# delay cells (HB1 to HB4) in the top's own netlist, by what they pad. The bound is release 1.2's goal,
# half of the 25,324 that release 1.1's top holds (run R1).
DELAY_CELLS_NETLIST ?= build/horsefly_ecc/final.v
DELAY_CELL_LIMIT ?= 12662
delay-cells:
	$(call present,$(DELAY_CELLS_NETLIST) $(SLICE_LEF))
	$(call check,$(CHECKS)/delay_cells.log,env DELAY_CELLS_NETLIST=$(DELAY_CELLS_NETLIST) DELAY_CELLS_DESIGN=horsefly_ecc \
	  DELAY_CELL_LIMIT=$(DELAY_CELL_LIMIT) CHECK_LEFS="$(SLICE_LEF)" $(OPENROAD) -no_init -exit scripts/delay_cells.tcl)

# routed setup slack of the base slice's 64 array output registers at SS, against the specification's
# reserve of 90 ps, which the ECO revision's spare XNORs spend
RESERVE_NETLIST ?= $(SLICE_BUILD)/final.v
RESERVE_SPEF ?= $(SLICE_BUILD)/final.spef
array-reserve:
	$(call present,$(RESERVE_NETLIST) $(RESERVE_SPEF))
	$(call check,$(CHECKS)/array_reserve.log,env RESERVE_NETLIST=$(RESERVE_NETLIST) RESERVE_SPEF=$(RESERVE_SPEF) \
	  RESERVE_REPORT=$(CHECKS)/array_reserve.txt $(STA) -no_init -no_splash -threads 4 -exit scripts/array_reserve.tcl)

# clk_core arrivals over both levels and the top's own cells, one session a corner; figures without a bound
CENSUS_NETLISTS ?= $(FLAT_NETLISTS)
CENSUS_SPEF ?= $(FLAT_SPEF)
clock-census: clock-census-SS clock-census-FF

clock-census-%:
	$(call present,$(CENSUS_NETLISTS) $(CENSUS_SPEF) $(SLICE_BUILD)/final.spef)
	$(call check,$(CHECKS)/census/$*.log,env CENSUS_CORNER=$* CENSUS_DESIGN=horsefly_ecc \
	  CENSUS_NETLISTS="$(CENSUS_NETLISTS)" CENSUS_SPEF="$(CENSUS_SPEF)" CENSUS_INSTANCE_SPEFS="$(slice_spefs_horsefly_ecc)" \
	  $(STA) -no_init -no_splash -threads 4 -exit scripts/clock_census.tcl)

# spare islands of one level: on its placed layout (check-floorplan runs the slice's as well), and on its
# final layout beside the placed one
.PHONY: check-spares check-spares-top check-spares-final check-spares-final-top check-spares-final-eco
SPARES_DEF ?= $(level_build_$(CHECK_LEVEL))/placed.def
SPARES_FINAL_DEF ?= $(level_build_$(CHECK_LEVEL))/final.def
SPARES_PLACED_DEF ?= $(SPARES_DEF)
SPARES_USED ?=
check-spares-top check-spares-final-top: CHECK_LEVEL = horsefly_ecc
check-spares check-spares-top:
	$(call check,$(CHECKS)/spares_$(CHECK_LEVEL).log,env CHECK_DEF=$(SPARES_DEF) CHECK_LEVEL=$(CHECK_LEVEL) \
	  CHECK_LEFS="$(abstracts_$(CHECK_LEVEL))" $(OPENROAD) -no_init -exit scripts/check_spares.tcl)

check-spares-final check-spares-final-top check-spares-final-eco:
	$(call present,$(SPARES_FINAL_DEF) $(SPARES_PLACED_DEF))
	$(call check,$(CHECKS)/spares_final_$(CHECK_LEVEL).log,env CHECK_DEF=$(SPARES_FINAL_DEF) \
	  CHECK_PLACED_DEF=$(SPARES_PLACED_DEF) CHECK_SPARES_USED="$(SPARES_USED)" CHECK_LEVEL=$(CHECK_LEVEL) \
	  CHECK_LEFS="$(abstracts_$(CHECK_LEVEL))" $(OPENROAD) -no_init -exit scripts/check_spares.tcl)

# The ECO slice has no placement of its own, so it is held to the base slice's, with the inversion island
# in use by the check inversion. Its other islands must be as in the base.
check-spares-final-eco: CHECK_LEVEL = ecc_slice
check-spares-final-eco: SPARES_FINAL_DEF = build/ecc_slice_eco/final.def
check-spares-final-eco: SPARES_PLACED_DEF = build/ecc_slice/placed.def
check-spares-final-eco: SPARES_USED = invert

# all checks at both levels; the Makefile may include this file already. The cell models are made first;
# then the slice's checks run one at a time beside the top's, which run two at a time (each check uses up
# to 4 threads, so at most 12 at once). The top's idle power, two gate-level bench runs of about 50
# minutes, is the longest. Each check writes into a folder of its own. The target fails when either
# level's checks fail.
checks_make := $(MAKE) -f Makefile $(if $(shell grep -s '^include scripts/checks.mk' Makefile),,-f scripts/checks.mk)
# $(call both_levels,SETTINGS,SLICE_CHECKS,TOP_CHECKS)
both_levels = $(checks_make) -k --output-sync=target CHECK_LEVEL=ecc_slice $(1) $(2) & slice=$$!; \
	$(checks_make) -k -j2 --output-sync=target CHECK_LEVEL=horsefly_ecc $(1) $(3) && top=0 || top=$$?; \
	wait $$slice && slice=0 || slice=$$?; \
	if [ $$slice -ne 0 ] || [ $$top -ne 0 ]; then echo "$@: slice checks status $$slice, top checks status $$top"; exit 1; fi
checks: $(CELL_MODELS)
	$(call both_levels,,scan-shift slvt-share utilization idle-power check-spares check-spares-final array-reserve,\
	  scan-shift slvt-share four-state-rtl four-state-netlist idle-power flat-timing delay-cells check-spares \
	  check-spares-final)

# the same checks on the ECO revision: the ECO slice under the base top, with the patched sources
# (delay-cells is left out: the top here is the base top, whose netlist the base checks count)
eco_checks := CHECKS=build/checks_eco DESIGN_DIR=build/eco/designs SLICE_BUILD=build/ecc_slice_eco
checks-eco:
	$(checks_make) $(eco_checks) build/checks_eco/cells/cells.v
	$(call both_levels,$(eco_checks),scan-shift slvt-share utilization idle-power check-spares-final-eco,\
	  scan-shift slvt-share four-state-rtl four-state-netlist idle-power flat-timing)
