# Horsefly-ECC implementation
#
#   make synth | floorplan | place | picture | check-floorplan | equivalence   [LEVEL=ecc_slice]
#   make cts | route | final | views    the slice from its placed database to GDS and hand-off views
#   make slice-place    the slice from RTL to a placed database
#   make signoff-slice  the whole sign-off run of the routed slice
#   make ci             the slice flow with its checks, and the function and early runs of both revisions
#
# A stage runs again when the content of its inputs changes, not their dates: each stage depends on a
# stamp that holds the hashes of its inputs and settings, and the stamp is rewritten only when they differ.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= ecc_slice
MODE ?= func
BUILD := build/$(LEVEL)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

# RTL files of the level, as its design description lists them for sign-off
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(LEVEL).json'))['files']))")
SDC := constraints/$(LEVEL)_$(MODE).sdc

LAYOUT_ENV := DESIGN=$(LEVEL) BUILD_DIR=$(BUILD) SDC_FILE=$(SDC)

OPENROAD ?= openroad
KLAYOUT ?= klayout

# Whole sign-off runs use a fixed number of cores, so that they repeat exactly.
SIGNOFF_CORES ?= 12
# Sign-off compares its figures with runs/signoff.csv; SIGNOFF_FLAGS=--record renews them, and
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
# A whole sign-off run of a large level takes most of the machine's memory, so none starts while another
# whole run goes on; runs with --only are small.
no_other_signoff = @if pgrep -af "signoff[ ]run" | grep -qv -- "--only"; then \
  echo "another whole sign-off run is going on; wait for it"; exit 1; fi
# Layout runs after placement use 8 threads on these cores.
LAYOUT_CPUS ?= 0-7
PINNED := taskset -c $(LAYOUT_CPUS)

.PHONY: ci-function ci-early signoff
.PHONY: all synth floorplan place cts route final views picture check-floorplan equivalence flow-checks slice-place \
  signoff-slice ci ci-slice clean FORCE
all: place

# content stamps
# $(call stamp,SETTINGS): hashes of the prerequisites (but FORCE) and of the settings
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(notdir $@)) changed"; fi
endef

# synthesis
$(BUILD)/synth.stamp: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(call synthesize,$(LEVEL),$(SDC),x,x,$(RTL)))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	rm -rf $(BUILD)/synth_stages
	$(call synthesize,$(LEVEL),$(SDC),$@,$(BUILD)/synth_stages,$(RTL)) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	grep -A8 '^cells' $(BUILD)/synth.log

synth: $(BUILD)/synth.v

# floorplan: outline, macros, taps, power grid, pins, scan flops
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v $(SDC) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl tools/tools.mk tools/layout.tcl FORCE
	$(call stamp,$(LAYOUT_ENV))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(LAYOUT_ENV) $(call layout,flow/floorplan.tcl) > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }

floorplan: $(BUILD)/floorplan.odb

# placement: scan chains, timing-driven global placement, repair, detailed placement
$(BUILD)/place.stamp: $(BUILD)/floorplan.odb $(SDC) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/eco_room.tcl flow/spares.tcl flow/slice_spares.tcl \
    flow/report.tcl tools/tools.mk tools/layout.tcl FORCE
	$(call stamp,$(LAYOUT_ENV))

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	$(LAYOUT_ENV) $(call layout,flow/place.tcl) > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	sed -n '/^placed timing/,$$p' $(BUILD)/place.log | grep -v '^wrote'

place: $(BUILD)/placed.odb

slice-place:
	$(MAKE) place LEVEL=ecc_slice

# clock tree: register tree with the SRAMs hung on it, setup and hold repair at SS and FF
CORNER_SCRIPTS := flow/corners.tcl flow/dont_use.tcl flow/hold.tcl flow/eco_room.tcl flow/report.tcl

$(BUILD)/cts.stamp: $(BUILD)/placed.odb $(SDC) flow/cts.tcl $(CORNER_SCRIPTS) tools/tools.mk tools/layout.tcl FORCE
	$(call stamp,$(LAYOUT_ENV))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(LAYOUT_ENV) $(PINNED) $(call layout,flow/cts.tcl) > $(BUILD)/cts.log 2>&1 || { tail -30 $(BUILD)/cts.log; exit 1; }
	sed -n '/^clock tree/,$$p' $(BUILD)/cts.log | grep -v '^wrote\|^(clk_core v)\|^$$'

cts: $(BUILD)/cts.odb

# routing: global route, repair, detailed route, fillers
$(BUILD)/route.stamp: $(BUILD)/cts.odb $(SDC) flow/route.tcl $(CORNER_SCRIPTS) tools/tools.mk tools/layout.tcl FORCE
	$(call stamp,$(LAYOUT_ENV))

$(BUILD)/routed.odb: $(BUILD)/route.stamp
	$(LAYOUT_ENV) $(PINNED) $(call layout,flow/route.tcl) > $(BUILD)/route.log 2>&1 || { tail -30 $(BUILD)/route.log; exit 1; }
	grep 'GRT-9010\|GRT-9011' $(BUILD)/route.log | head -2 || true
	sed -n '/^global_route timing/,/^array output density/p' $(BUILD)/route.log | grep -v '^wrote\|^$$\|^Group\|^---'
	grep 'Number of violations' $(BUILD)/route.log | tail -1

route: $(BUILD)/routed.odb

# final: database and DEF for sign-off, netlist, parasitics, timing on extracted wires, GDS and picture
$(BUILD)/final.stamp: $(BUILD)/routed.odb $(SDC) flow/final.tcl $(CORNER_SCRIPTS) scripts/merge_gds.py tools/tools.mk tools/layout.tcl FORCE
	$(call stamp,$(LAYOUT_ENV))

$(BUILD)/final.def: $(BUILD)/final.stamp
	$(LAYOUT_ENV) $(PINNED) $(call layout,flow/final.tcl) > $(BUILD)/final.log 2>&1 || { tail -30 $(BUILD)/final.log; exit 1; }
	sed -n '/^final timing/,$$p' $(BUILD)/final.log | grep -v '^wrote\|^$$\|^Group\|^---'

$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd design=$(BUILD)/final.def -rd out=$@ \
	  -rd cells="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)" > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; rm -f $@; exit 1; }
	tail -1 $(BUILD)/gds.log

runs/$(LEVEL)_routed.png: $(BUILD)/final.def flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/picture_routed.tcl > $(BUILD)/picture_routed.log 2>&1

final: $(BUILD)/final.gds runs/$(LEVEL)_routed.png

# hand-off views: abstract and one timing model a corner, each corner in a session of its own, because a
# session with several corners writes the slow clock-to-output into the fast model
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff

.PRECIOUS: $(VIEWS)/views_%.stamp
$(VIEWS)/views_%.stamp: $(BUILD)/final.def $(SDC) flow/views.tcl flow/corners.tcl tools/tools.mk tools/layout.tcl FORCE
	$(call stamp,$(LAYOUT_ENV) CORNER=$*)

$(VIEWS)/$(LEVEL)_%.lib: $(VIEWS)/views_%.stamp
	$(LAYOUT_ENV) CORNER=$* $(PINNED) $(call layout,flow/views.tcl) > $(VIEWS)/views_$*.log 2>&1 \
	  || { tail -30 $(VIEWS)/views_$*.log; exit 1; }
	grep '^insertion delay\|^sram clock' $(VIEWS)/views_$*.log

$(VIEWS)/$(LEVEL).lef: $(VIEWS)/$(LEVEL)_ss.lib
	test -s $@

views: $(VIEWS)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib)

# sign-off of the routed slice; one whole run at a time on the machine
signoff-slice:
	$(MAKE) LEVEL=ecc_slice final
	$(no_other_signoff)
	rm -rf build/signoff/ecc_slice
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/ecc_slice.toml

# picture of the placed level
runs/$(LEVEL)_placed.png: $(BUILD)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

picture: runs/$(LEVEL)_placed.png

# checks of the placed level
flow-checks: $(BUILD)/placed.odb
	CHECK_DB=$(BUILD)/placed.odb $(LAYOUT_ENV) $(call layout,flow/checks.tcl) > $(BUILD)/checks.log 2>&1 \
	  || { sed -n '/FAILED/,$$p' $(BUILD)/checks.log; tail -3 $(BUILD)/checks.log; exit 1; }
	tail -1 $(BUILD)/checks.log

# The spare islands are checked even when the floorplan check fails, so that both lists of misses show.
check-floorplan: $(BUILD)/placed.odb
	floorplan=0; spares=0; \
	CHECK_DEF=$(BUILD)/placed.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 \
	  || floorplan=1; \
	CHECK_DEF=$(BUILD)/placed.def CHECK_LEVEL=$(LEVEL) $(OPENROAD) -no_init -exit scripts/check_spares.tcl \
	  > $(BUILD)/check_spares.log 2>&1 || spares=1; \
	if [ $$floorplan = 1 ]; then sed -n '/^utilization/,$$p' $(BUILD)/check_floorplan.log; tail -3 $(BUILD)/check_floorplan.log; \
	else tail -2 $(BUILD)/check_floorplan.log; fi; \
	if grep -q '^island' $(BUILD)/check_spares.log; then sed -n '/^island/,$$p' $(BUILD)/check_spares.log; \
	else tail -3 $(BUILD)/check_spares.log; fi; \
	[ $$floorplan = 0 -a $$spares = 0 ]

equivalence: $(BUILD)/placed.odb
	$(call equivalence,$(LEVEL),$(BUILD)/placed.v,$(BUILD)/synth_stages,$(BUILD)/equivalence,$(RTL)) \
	  > $(BUILD)/equivalence.log 2>&1 || { tail -5 $(BUILD)/equivalence.log; exit 1; }
	tail -1 $(BUILD)/equivalence.log

# continuous integration: the slice through placement, its checks, and the placed netlist against the RTL;
# the function and early constraint runs of both levels of both revisions (ci-eco in flow/eco.mk)
ci: ci-function ci-slice ci-early ci-eco

# bench, coverage and mutants of both levels on the RTL
ci-function:
	signoff run signoff/ecc_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/ecc_slice_function
	signoff run signoff/horsefly_ecc.toml --only lock,design,bench,coverage,mutants --out build/ci/horsefly_ecc_function

# constraints of both levels in every mode and corner: the slice on its placed database, the top on a
# netlist whose slices are black boxes, since CI routes no slice
EARLY := build/horsefly_ecc/early
ci-early: ci-slice
	signoff run signoff/ecc_slice.toml --early build/ecc_slice/placed.def --out build/ci/ecc_slice_early
	mkdir -p $(EARLY)
	$(call synthesize_top,horsefly_ecc,constraints/horsefly_ecc_func.sdc,$(EARLY)/synth.v,$(EARLY)/stages,-,$(TOP_RTL) rtl/ecc_slice.sv) \
	  > $(EARLY)/synth.log 2>&1 || { tail -20 $(EARLY)/synth.log; exit 1; }
	signoff run signoff/horsefly_ecc.toml --early $(EARLY)/synth.v --out build/ci/horsefly_ecc_early

ci-slice:
	$(MAKE) LEVEL=ecc_slice place
	$(MAKE) LEVEL=ecc_slice flow-checks
	$(MAKE) LEVEL=ecc_slice check-floorplan
	$(MAKE) LEVEL=ecc_slice equivalence

clean:
	rm -rf $(BUILD)

# top level
include flow/horsefly_ecc.mk

# ECO revision
include flow/eco.mk

# the project's own checks beside sign-off
include scripts/checks.mk

# bad inputs with which each own check must fail (make check-cases)
include tests/cases/cases.mk

# Whole sign-off from a clean checkout: both revisions to GDS and hand-off views, the sign-off command
# whole at each level (base slice, base top, ECO slice, ECO top), the project's own checks of each
# revision, the bad-input cases of those checks, and the hand-off folders. A top's run needs its
# slice's run to have passed. A failed step does not stop the steps after it; the target fails at the
# end if any step did.
#
# make signoff runs the base levels' layouts and sign-off, then the ECO slice, and then two branches side
# by side: the ECO revision's sign-off runs (one whole run at a time, as before) and the own checks of
# both revisions with the bad-input cases. The own checks of the ECO revision read the ECO slice under
# the base top, so they need no ECO sign-off. Each branch writes its log into build/ and the log is
# shown when both have ended; the hand-off folders come last. One after another the steps took about
# 5.5 hours on run S4, of which the own checks were 2.5.
.PHONY: signoff-base signoff-eco signoff-base-steps signoff-eco-steps
signoff:
	@mkdir -p build && rm -f build/signoff_failed
	$(MAKE) LEVEL=ecc_slice final views || touch build/signoff_failed
	$(MAKE) signoff-slice || touch build/signoff_failed
	$(MAKE) signoff-top || touch build/signoff_failed
	$(MAKE) top-views || touch build/signoff_failed
	$(MAKE) eco-final eco-views eco-equivalence || touch build/signoff_failed
	{ $(MAKE) signoff-slice-eco || touch build/signoff_failed; \
	  $(MAKE) signoff-top-eco || touch build/signoff_failed; \
	  $(MAKE) eco-top-views || touch build/signoff_failed; } > build/signoff_branch_eco.log 2>&1 & \
	{ $(MAKE) checks || touch build/signoff_failed; \
	  $(MAKE) checks-eco || touch build/signoff_failed; \
	  $(MAKE) -j2 check-cases || touch build/signoff_failed; } > build/signoff_branch_checks.log 2>&1; \
	wait; cat build/signoff_branch_eco.log build/signoff_branch_checks.log
	$(MAKE) handoff-base || touch build/signoff_failed
	$(MAKE) handoff-eco || touch build/signoff_failed
	@if [ -e build/signoff_failed ]; then echo "make signoff: a step failed (see above)"; exit 1; fi

signoff-base signoff-eco: signoff-%: signoff-%-steps
	@if [ -e build/signoff_failed ]; then echo "make $@: a step failed (see above)"; exit 1; fi

signoff-base-steps:
	@mkdir -p build && rm -f build/signoff_failed
	$(MAKE) LEVEL=ecc_slice final views || touch build/signoff_failed
	$(MAKE) signoff-slice || touch build/signoff_failed
	$(MAKE) signoff-top || touch build/signoff_failed
	$(MAKE) top-views || touch build/signoff_failed
	$(MAKE) checks || touch build/signoff_failed
	$(MAKE) -j2 check-cases || touch build/signoff_failed
	$(MAKE) handoff-base || touch build/signoff_failed

signoff-eco-steps: $(if $(filter signoff,$(MAKECMDGOALS)),signoff-base-steps)
	@mkdir -p build $(if $(filter signoff,$(MAKECMDGOALS)),,&& rm -f build/signoff_failed)
	$(MAKE) eco-final eco-views eco-equivalence || touch build/signoff_failed
	$(MAKE) signoff-slice-eco || touch build/signoff_failed
	$(MAKE) signoff-top-eco || touch build/signoff_failed
	$(MAKE) eco-top-views || touch build/signoff_failed
	$(MAKE) checks-eco || touch build/signoff_failed
	$(MAKE) handoff-eco || touch build/signoff_failed
