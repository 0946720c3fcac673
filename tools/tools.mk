# Tool command lines for the Makefile

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
EQUIVALENCE ?= eqcheck

# $(call synthesize,TOP,SDC,NETLIST,STAGES_DIR,SOURCES)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# $(call layout,SCRIPT): one OpenROAD Tcl script in a batch session
layout = $(LAYOUT) -exit $(1)

# $(call equivalence,TOP,NETLIST,SYNTH_STAGES,WORK_DIR,SOURCES): the netlist against the RTL, scan held off
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
