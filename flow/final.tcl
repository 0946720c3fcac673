# Slice final: database and DEF for sign-off, netlist, parasitics, timing on extracted wires
set corners {SS FF}
source flow/corners.tcl
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

# reports
# The insertion delay of each corner is measured in the view sessions, one corner each, because a
# session with both corners mixes their clock latencies.
puts "clock tree"
report_clock_skew -digits 1
source flow/report.tcl
report_stage final $corners
check_routed_wiring
