# Horsefly-ECC implementation
#
#   make synth | floorplan | place | picture | check-floorplan | equivalence   [LEVEL=ecc_slice]
#   make slice-place    the slice from RTL to a placed database
#   make ci             the slice flow with its checks, for continuous integration (ci-slice)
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

.PHONY: all synth floorplan place picture check-floorplan equivalence flow-checks slice-place ci ci-slice clean FORCE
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
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v $(SDC) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl tools/tools.mk FORCE
	$(call stamp,$(LAYOUT_ENV))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(LAYOUT_ENV) $(call layout,flow/floorplan.tcl) > $(BUILD)/floorplan.log 2>&1 || { tail -30 $(BUILD)/floorplan.log; exit 1; }

floorplan: $(BUILD)/floorplan.odb

# placement: scan chains, timing-driven global placement, repair, detailed placement
$(BUILD)/place.stamp: $(BUILD)/floorplan.odb $(SDC) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl tools/tools.mk FORCE
	$(call stamp,$(LAYOUT_ENV))

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	$(LAYOUT_ENV) $(call layout,flow/place.tcl) > $(BUILD)/place.log 2>&1 || { tail -30 $(BUILD)/place.log; exit 1; }
	sed -n '/^placed timing/,$$p' $(BUILD)/place.log | grep -v '^wrote'

place: $(BUILD)/placed.odb

slice-place:
	$(MAKE) place LEVEL=ecc_slice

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

check-floorplan: $(BUILD)/placed.odb
	CHECK_DEF=$(BUILD)/placed.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 \
	  || { sed -n '/^utilization/,$$p' $(BUILD)/check_floorplan.log; tail -3 $(BUILD)/check_floorplan.log; exit 1; }
	tail -2 $(BUILD)/check_floorplan.log

equivalence: $(BUILD)/placed.odb
	$(call equivalence,$(LEVEL),$(BUILD)/placed.v,$(BUILD)/synth_stages,$(BUILD)/equivalence,$(RTL)) \
	  > $(BUILD)/equivalence.log 2>&1 || { tail -5 $(BUILD)/equivalence.log; exit 1; }
	tail -1 $(BUILD)/equivalence.log

# continuous integration: the slice through placement, its checks, and the placed netlist against the RTL
ci: ci-slice

ci-slice:
	$(MAKE) LEVEL=ecc_slice place
	$(MAKE) LEVEL=ecc_slice flow-checks
	$(MAKE) LEVEL=ecc_slice check-floorplan
	$(MAKE) LEVEL=ecc_slice equivalence

clean:
	rm -rf $(BUILD)
