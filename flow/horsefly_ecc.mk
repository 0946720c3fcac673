# Top level with the eight slices as hardened blocks, up to a placed database
#
#   make slice-views | top-synth | top-floorplan | top-place | top-picture
#
# Included by the Makefile, whose stamp rule, tool layer and slice rules these use.

include tools/top.mk

TOP := horsefly_ecc
TOP_BUILD := build/$(TOP)
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_RTL := $(addprefix rtl/,horsefly_ecc.sv ecc_sync.sv ecc_reg_port.sv ecc_config.sv ecc_channel.sv \
  ecc_read_output.sv ecc_dram_queue.sv ecc_error_counter.sv ecc_clock_gate.sv)
TOP_LAYOUT_ENV := DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC)

SLICE_BUILD := build/ecc_slice
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_LIBERTY := $(SLICE_VIEWS)/ecc_slice_ss.lib
SLICE_VIEW_ENV := DESIGN=ecc_slice BUILD_DIR=$(SLICE_BUILD) SDC_FILE=constraints/ecc_slice_func.sdc \
  LAYOUT_DEF=$(SLICE_BUILD)/placed.def

.PHONY: slice-views top-synth top-floorplan top-place top-picture

# slice abstract and timing models, one session a corner, from the placed slice
$(SLICE_VIEWS)/views.stamp: $(SLICE_BUILD)/placed.odb constraints/ecc_slice_func.sdc \
    flow/horsefly_ecc/slice_views.tcl tools/tools.mk FORCE
	$(call stamp,$(SLICE_VIEW_ENV))

$(SLICE_VIEWS)/ecc_slice_%.lib: $(SLICE_VIEWS)/views.stamp
	$(SLICE_VIEW_ENV) CORNER=$(shell echo $* | tr a-z A-Z) $(call layout,flow/horsefly_ecc/slice_views.tcl) \
	  > $(SLICE_VIEWS)/views_$*.log 2>&1 || { tail -30 $(SLICE_VIEWS)/views_$*.log; exit 1; }
	tail -1 $(SLICE_VIEWS)/views_$*.log

slice-views: $(addprefix $(SLICE_VIEWS)/ecc_slice_,ss.lib tt.lib ff.lib)

# synthesis of the top, the slices as cells of their model
$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(SLICE_LIBERTY) tools/synth_top.tcl tools/top.mk FORCE
	$(call stamp,$(call synthesize_top,$(TOP),$(TOP_SDC),x,x,$(SLICE_LIBERTY),$(TOP_RTL)))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	rm -rf $(TOP_BUILD)/synth_stages
	$(call synthesize_top,$(TOP),$(TOP_SDC),$@,$(TOP_BUILD)/synth_stages,$(SLICE_LIBERTY),$(TOP_RTL)) \
	  > $(TOP_BUILD)/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	grep -A8 '^cells' $(TOP_BUILD)/synth.log

top-synth: $(TOP_BUILD)/synth.v

# floorplan: outline, slices, bands, taps, root gates, power grid, pins, scan flops
$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth.v $(TOP_SDC) $(SLICE_LIBERTY) flow/setup.tcl flow/scan_swap.tcl \
    $(addprefix flow/horsefly_ecc/,floorplan.tcl pdn.tcl pins.tcl) tools/tools.mk FORCE
	$(call stamp,$(TOP_LAYOUT_ENV))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/horsefly_ecc/floorplan.tcl) > $(TOP_BUILD)/floorplan.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/floorplan.log; exit 1; }
	grep '^die ' $(TOP_BUILD)/floorplan.log

top-floorplan: $(TOP_BUILD)/floorplan.odb

# placement: scan chains, timing-driven global placement, repair, detailed placement, cross-die paths
$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.odb $(TOP_SDC) flow/setup.tcl \
    $(addprefix flow/horsefly_ecc/,place.tcl scan_stitch.tcl cross_paths.tcl) tools/tools.mk FORCE
	$(call stamp,$(TOP_LAYOUT_ENV))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/horsefly_ecc/place.tcl) > $(TOP_BUILD)/place.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/place.log; exit 1; }
	sed -n '/^placed timing/,$$p' $(TOP_BUILD)/place.log | grep -v '^wrote'

top-place: $(TOP_BUILD)/placed.odb

# picture of the placed top
runs/$(TOP)_placed.png: $(TOP_BUILD)/placed.odb flow/horsefly_ecc/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -exit flow/horsefly_ecc/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

top-picture: runs/$(TOP)_placed.png
