# ECO revision: check inversion
#
#   make eco-src      the base sources copied to build/eco/src with the patches in eco/ applied, each hunk
#                     exactly where it stands (no fuzz, no offset), so that a base change under a hunk stops
#
# Included by the Makefile. The base revision's sources stay as they are, so that make still rebuilds
# the base database; the ECO revision reads only the patched copy.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(shell git ls-files rtl model tb doc designs 2>/dev/null || find rtl model tb doc designs -type f)

.PHONY: eco-src

# patched copy of the sources, and design descriptions that point into it
$(ECO)/src.stamp: $(ECO_PATCHES) $(ECO_BASE_FILES) scripts/eco_designs.py FORCE
	$(call stamp,eco sources)

$(ECO_SRC)/done: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) $(ECO)/designs
	mkdir -p $(ECO_SRC) $(ECO)/designs
	tar -cf - $(ECO_BASE_FILES) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO)/patch.log 2>&1 \
	    || { cat $(ECO)/patch.log; echo "$$patch does not apply without fuzz"; exit 1; }; \
	  if grep -q 'offset\|fuzz' $(ECO)/patch.log; then cat $(ECO)/patch.log; echo "$$patch applies only at an offset"; exit 1; fi; \
	done
	python3 scripts/eco_designs.py $(ECO_SRC) $(ECO)/designs
	touch $@

eco-src: $(ECO_SRC)/done

# slice of the ECO revision: the patched RTL's synthesis, the ECO script on the routed base slice, then
# the base's final and view scripts in the ECO's build folder
ECO_SLICE := build/ecc_slice_eco
ECO_SLICE_SDC := constraints/ecc_slice_func.sdc
ECO_SLICE_ENV := DESIGN=ecc_slice BUILD_DIR=$(ECO_SLICE) BASE_DIR=build/ecc_slice SDC_FILE=$(ECO_SLICE_SDC)
eco_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO)/designs/$(1).json'))['files']))")

.PHONY: eco-synth slice-eco eco-final eco-views eco-equivalence

$(ECO_SLICE)/synth.stamp: $(ECO_SRC)/done $(ECO_SLICE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(call synthesize,ecc_slice,$(ECO_SLICE_SDC),x,x,$(call eco_rtl,ecc_slice)) \
	  $(call file_hashes,$(call eco_rtl,ecc_slice)))

$(ECO_SLICE)/synth.v: $(ECO_SLICE)/synth.stamp
	rm -rf $(ECO_SLICE)/synth_stages
	$(call synthesize,ecc_slice,$(ECO_SLICE_SDC),$@,$(ECO_SLICE)/synth_stages,$(call eco_rtl,ecc_slice)) \
	  > $(ECO_SLICE)/synth.log 2>&1 || { tail -20 $(ECO_SLICE)/synth.log; exit 1; }
	grep -A2 '^cells' $(ECO_SLICE)/synth.log

eco-synth: $(ECO_SLICE)/synth.v

# the ECO on the routed spared base slice, metal only: the netlist edit, a scratch route of the
# changed nets with every other wire held, their wiring spliced into the edited DEF, and the check of
# the result against the base
ECO_SLICE_SCRIPTS := flow/ecc_slice_eco.tcl flow/eco_route_held.tcl flow/ecc_slice_eco_check.tcl flow/eco_layers.tcl \
  scripts/splice_nets.py flow/setup.tcl

$(ECO_SLICE)/eco.stamp: build/ecc_slice/routed.odb $(ECO_SLICE_SDC) $(ECO_SLICE_SCRIPTS) $(CORNER_SCRIPTS) \
    tools/tools.mk tools/layout.tcl FORCE
	$(call stamp,$(ECO_SLICE_ENV))

$(ECO_SLICE)/routed.odb: $(ECO_SLICE)/eco.stamp
	$(ECO_SLICE_ENV) $(PINNED) $(call layout,flow/ecc_slice_eco.tcl) > $(ECO_SLICE)/eco_edit.log 2>&1 \
	  || { tail -30 $(ECO_SLICE)/eco_edit.log; exit 1; }
	$(ECO_SLICE_ENV) $(PINNED) $(call layout,flow/eco_route_held.tcl) > $(ECO_SLICE)/eco_route.log 2>&1 \
	  || { tail -30 $(ECO_SLICE)/eco_route.log; exit 1; }
	python3 scripts/splice_nets.py $(ECO_SLICE)/patched.def $(ECO_SLICE)/eco_routes.def $(ECO_SLICE)/eco_nets.txt \
	  $(ECO_SLICE)/routed_spliced.def
	$(ECO_SLICE_ENV) $(PINNED) $(call layout,flow/ecc_slice_eco_check.tcl) > $(ECO_SLICE)/eco.log 2>&1 \
	  || { tail -30 $(ECO_SLICE)/eco.log; exit 1; }
	grep '^eco ' $(ECO_SLICE)/eco_edit.log $(ECO_SLICE)/eco_route.log
	sed -n '/^eco cells/,/^eco timing/p' $(ECO_SLICE)/eco.log

slice-eco: $(ECO_SLICE)/routed.odb

# final database, netlist, parasitics, GDS
$(ECO_SLICE)/final.stamp: $(ECO_SLICE)/routed.odb $(ECO_SLICE_SDC) flow/final.tcl $(CORNER_SCRIPTS) tools/tools.mk \
    tools/layout.tcl FORCE
	$(call stamp,$(ECO_SLICE_ENV))

$(ECO_SLICE)/final.def: $(ECO_SLICE)/final.stamp
	$(ECO_SLICE_ENV) $(PINNED) $(call layout,flow/final.tcl) > $(ECO_SLICE)/final.log 2>&1 \
	  || { tail -30 $(ECO_SLICE)/final.log; exit 1; }
	sed -n '/^final timing/,$$p' $(ECO_SLICE)/final.log | grep -v '^wrote\|^$$\|^Group\|^---'

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd design=$(ECO_SLICE)/final.def -rd out=$@ \
	  -rd cells="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)" > $(ECO_SLICE)/gds.log 2>&1 \
	  || { tail -20 $(ECO_SLICE)/gds.log; rm -f $@; exit 1; }
	tail -1 $(ECO_SLICE)/gds.log

eco-final: $(ECO_SLICE)/final.gds

# views, one corner a session as in the base
ECO_VIEWS := $(ECO_SLICE)/views

.PRECIOUS: $(ECO_VIEWS)/views_%.stamp
$(ECO_VIEWS)/views_%.stamp: $(ECO_SLICE)/final.def $(ECO_SLICE_SDC) flow/views.tcl flow/corners.tcl tools/tools.mk \
    tools/layout.tcl FORCE
	$(call stamp,$(ECO_SLICE_ENV) CORNER=$*)

$(ECO_VIEWS)/ecc_slice_%.lib: $(ECO_VIEWS)/views_%.stamp
	$(ECO_SLICE_ENV) CORNER=$* $(PINNED) $(call layout,flow/views.tcl) > $(ECO_VIEWS)/views_$*.log 2>&1 \
	  || { tail -30 $(ECO_VIEWS)/views_$*.log; exit 1; }
	grep '^insertion delay\|^sram clock' $(ECO_VIEWS)/views_$*.log

$(ECO_VIEWS)/ecc_slice.lef: $(ECO_VIEWS)/ecc_slice_ss.lib
	test -s $@

eco-views: $(ECO_VIEWS)/ecc_slice.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/ecc_slice_$(corner).lib)

# the ECO netlist against the patched RTL
eco-equivalence: $(ECO_SLICE)/final.def $(ECO_SLICE)/synth.v
	$(call equivalence,ecc_slice,$(ECO_SLICE)/final.v,$(ECO_SLICE)/synth_stages,$(ECO_SLICE)/equivalence,$(call eco_rtl,ecc_slice)) \
	  > $(ECO_SLICE)/equivalence.log 2>&1 || { tail -5 $(ECO_SLICE)/equivalence.log; exit 1; }
	tail -1 $(ECO_SLICE)/equivalence.log

# top of the ECO revision: the base top's database as it is, over the ECO slice. Only its GDS, which
# holds the slice's layout, and its views, which hold the slice's timing, are built again.
ECO_TOP := build/horsefly_ecc_eco
ECO_TOP_ENV := DESIGN=horsefly_ecc BUILD_DIR=$(ECO_TOP) SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(ECO_VIEWS)

.PHONY: eco-top eco-top-views signoff-slice-eco signoff-top-eco

# the base top's routed layout over the ECO slice's abstract, as a database and DEF of its own
$(ECO_TOP)/final.stamp: $(TOP_BUILD)/final.def $(ECO_VIEWS)/ecc_slice.lef flow/horsefly_ecc/eco_top.tcl flow/horsefly_ecc/layer_rc.tcl flow/corners.tcl \
    tools/tools.mk tools/layout.tcl FORCE
	$(call stamp,$(ECO_TOP_ENV) BASE_DIR=$(TOP_BUILD) $(call file_hashes,$(TOP_BUILD)/final.def $(ECO_VIEWS)/ecc_slice.lef))

$(ECO_TOP)/final.def: $(ECO_TOP)/final.stamp
	$(ECO_TOP_ENV) BASE_DIR=$(TOP_BUILD) $(PINNED) $(call layout,flow/horsefly_ecc/eco_top.tcl) > $(ECO_TOP)/final.log 2>&1 \
	  || { tail -30 $(ECO_TOP)/final.log; exit 1; }

$(ECO_TOP)/gds.stamp: $(ECO_TOP)/final.def $(ECO_SLICE)/final.gds $(ECO_VIEWS)/ecc_slice.lef \
    flow/horsefly_ecc/merge_gds.py FORCE
	$(call stamp,$(TOP_CELL_GDS) $(call file_hashes,$(ECO_TOP)/final.def $(ECO_SLICE)/final.gds $(ECO_VIEWS)/ecc_slice.lef))

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.stamp
	$(KLAYOUT) -zz -r flow/horsefly_ecc/merge_gds.py -rd design=$(ECO_TOP)/final.def -rd out=$@ \
	  -rd cells="$(TOP_CELL_GDS)" -rd blocks="$(ECO_SLICE)/final.gds" -rd lefs=$(ECO_VIEWS)/ecc_slice.lef \
	  > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; rm -f $@; exit 1; }
	tail -1 $(ECO_TOP)/gds.log

eco-top: $(ECO_TOP)/final.gds

# the top's views over the ECO slice's views, one corner a session
.PRECIOUS: $(ECO_TOP)/views/views_%.stamp
$(ECO_TOP)/views/views_%.stamp: $(ECO_TOP)/final.def $(ECO_VIEWS)/ecc_slice_%.lib $(ECO_VIEWS)/ecc_slice.lef $(TOP_SDC) \
    flow/horsefly_ecc/views.tcl flow/horsefly_ecc/layer_rc.tcl flow/corners.tcl tools/tools.mk tools/layout.tcl FORCE
	$(call stamp,$(ECO_TOP_ENV) CORNER=$* $(call file_hashes,$(ECO_TOP)/final.def $(ECO_VIEWS)/ecc_slice_$*.lib \
	  $(ECO_VIEWS)/ecc_slice.lef))

$(ECO_TOP)/views/horsefly_ecc_%.lib: $(ECO_TOP)/views/views_%.stamp
	$(ECO_TOP_ENV) CORNER=$* $(PINNED) $(call layout,flow/horsefly_ecc/views.tcl) > $(ECO_TOP)/views/views_$*.log 2>&1 \
	  || { tail -30 $(ECO_TOP)/views/views_$*.log; exit 1; }
	grep '^insertion delay' $(ECO_TOP)/views/views_$*.log

$(ECO_TOP)/views/horsefly_ecc.lef: $(ECO_TOP)/views/horsefly_ecc_ss.lib
	test -s $@

eco-top-views: $(ECO_TOP)/views/horsefly_ecc.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/views/horsefly_ecc_$(corner).lib)

# sign-off of the ECO revision, each level in one whole run, one run on the machine at a time
signoff-slice-eco: eco-final eco-views
	$(no_other_signoff)
	rm -rf build/signoff/ecc_slice-eco
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/ecc_slice_eco.toml

signoff-top-eco: eco-top
	$(no_other_signoff)
	rm -rf build/signoff/horsefly_ecc-eco
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) signoff/horsefly_ecc_eco.toml

# hand-off views of both revisions, each level with the verdict of its whole sign-off run and the idle
# power figure of the project's check
HANDOFF := build/handoff
.PHONY: handoff handoff-base handoff-eco

handoff-base:
	scripts/handoff.sh $(HANDOFF)/base/ecc_slice ecc_slice build/ecc_slice build/ecc_slice/views build/ecc_slice/final.gds \
	  build/signoff/ecc_slice/report.json build/checks/power_ecc_slice/power.log
	scripts/handoff.sh $(HANDOFF)/base/horsefly_ecc horsefly_ecc build/horsefly_ecc build/horsefly_ecc/views \
	  build/horsefly_ecc/final.gds build/signoff/horsefly_ecc/report.json build/checks/power_horsefly_ecc/power.log

handoff-eco:
	scripts/handoff.sh $(HANDOFF)/eco/ecc_slice ecc_slice $(ECO_SLICE) $(ECO_VIEWS) $(ECO_SLICE)/final.gds \
	  build/signoff/ecc_slice-eco/report.json build/checks_eco/power_ecc_slice/power.log
	scripts/handoff.sh $(HANDOFF)/eco/horsefly_ecc horsefly_ecc $(ECO_TOP) $(ECO_TOP)/views $(ECO_TOP)/final.gds \
	  build/signoff/horsefly_ecc-eco/report.json build/checks_eco/power_horsefly_ecc/power.log

handoff: handoff-base handoff-eco

# continuous integration of the ECO revision, as ci-function and ci-early do for the base: bench, coverage
# and mutants of both levels on the patched sources, and the constraints of both levels in every mode and
# corner, the slice on its synthesized netlist and the top on a netlist whose slices are black boxes
.PHONY: ci-eco ci-eco-function ci-eco-early
ci-eco: ci-eco-function ci-eco-early

ci-eco-function: eco-src
	signoff run signoff/ecc_slice_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/ecc_slice_eco_function
	signoff run signoff/horsefly_ecc_eco.toml --only lock,design,bench,coverage,mutants \
	  --out build/ci/horsefly_ecc_eco_function

ECO_EARLY := build/horsefly_ecc_eco/early
ci-eco-early: $(ECO_SLICE)/synth.v
	signoff run signoff/ecc_slice_eco.toml --early $(ECO_SLICE)/synth.v --out build/ci/ecc_slice_eco_early
	mkdir -p $(ECO_EARLY)
	$(call synthesize_top,horsefly_ecc,constraints/horsefly_ecc_func.sdc,$(ECO_EARLY)/synth.v,$(ECO_EARLY)/stages,-,\
	  $(addprefix $(ECO_SRC)/,$(TOP_RTL) rtl/ecc_slice.sv)) > $(ECO_EARLY)/synth.log 2>&1 \
	  || { tail -20 $(ECO_EARLY)/synth.log; exit 1; }
	signoff run signoff/horsefly_ecc_eco.toml --early $(ECO_EARLY)/synth.v --out build/ci/horsefly_ecc_eco_early
