# The project's own checks beside sign-off, included after the Makefile. Each prints FIGURE lines and
# fails on a miss, a missing input, or a run that fails or times out. CHECK_LEVEL names the level
# (ecc_slice or horsefly_ecc), and CHECK_NETLISTS or CHECK_DEF point a check at an earlier stage.

include tools/simulation.mk

CHECKS := build/checks
CHECK_LEVEL ?= $(LEVEL)
OPENROAD ?= openroad
CHECK_SECONDS ?= 3600
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
SLICE_LEF := build/ecc_slice/views/ecc_slice.lef

netlists_ecc_slice := build/ecc_slice/final.v
netlists_horsefly_ecc := build/horsefly_ecc/final.v build/ecc_slice/final.v
CHECK_NETLISTS ?= $(netlists_$(CHECK_LEVEL))
CHECK_DEF ?= build/$(CHECK_LEVEL)/final.def
abstracts_horsefly_ecc := $(SLICE_LEF)

.PHONY: checks scan-shift four-state-rtl four-state-netlist slvt-share utilization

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
TOP_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/horsefly_ecc.json'))['files']))")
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
UTILIZATION_DEF ?= build/ecc_slice/final.def
utilization:
	$(call check,$(CHECKS)/utilization.log,env CHECK_DEF=$(UTILIZATION_DEF) $(OPENROAD) -no_init -exit scripts/utilization.tcl)

# all checks at both levels; the Makefile may include this file already
checks_make := $(MAKE) -f Makefile $(if $(shell grep -s '^include scripts/checks.mk' Makefile),,-f scripts/checks.mk)
checks:
	$(checks_make) -k CHECK_LEVEL=ecc_slice scan-shift slvt-share utilization
	$(checks_make) -k CHECK_LEVEL=horsefly_ecc scan-shift slvt-share four-state-rtl four-state-netlist
