# Tool command line for the top level, whose slices are hardened blocks

# $(call synthesize_top,TOP,SDC,NETLIST,STAGES_DIR,BLOCK_LIBERTY,SOURCES)
synthesize_top = $(SYNTHESIS) tools/synth_top.tcl $(1) $(2) $(3) $(4) $(5) $(6)
