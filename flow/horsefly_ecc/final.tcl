# Top final: database and DEF for sign-off, netlist, parasitics, timing on extracted wires
set corners {SS FF}
source flow/corners.tcl
set views build/ecc_slice/views
read_lef $views/ecc_slice.lef
read_liberty -corner SS $views/ecc_slice_ss.lib
read_liberty -corner FF $views/ecc_slice_ff.lib
read_db $build/eco_hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source flow/horsefly_ecc/report.tcl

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
report_clock_balance $corners
report_top_stage final $corners
set cross_stage final
source flow/horsefly_ecc/cross_paths.tcl
check_routed_wiring
