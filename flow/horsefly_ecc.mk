# Top level with the eight slices as hardened blocks, up to a placed database
#
#   make top-synth | top-floorplan | top-place | top-picture
#
# Included by the Makefile, whose stamp rule, tool layer and slice views these use.

include tools/top.mk

TOP := horsefly_ecc
TOP_BUILD := build/$(TOP)
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_RTL := $(addprefix rtl/,horsefly_ecc.sv ecc_sync.sv ecc_reg_port.sv ecc_config.sv ecc_channel.sv \
  ecc_read_output.sv ecc_dram_queue.sv ecc_error_counter.sv ecc_clock_gate.sv)
TOP_LAYOUT_ENV := DESIGN=$(TOP) BUILD_DIR=$(TOP_BUILD) SDC_FILE=$(TOP_SDC)

# the slice's hand-off views, which the Makefile's views rule writes from the routed slice
SLICE_LIBERTY := build/ecc_slice/views/ecc_slice_ss.lib

.PHONY: top-synth top-floorplan top-place top-picture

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
