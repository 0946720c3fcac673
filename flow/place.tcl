# Slice placement: scan chains, timing-driven global placement, electrical repair, legal placement
source flow/setup.tcl
read_db $build/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The functional constraints hold scan_en low. Placement frees it, so that repair buffers its net
# and times the shift paths from QN to SI, which need hold repair later.
unset_case_analysis [get_ports scan_en]

# Repair and sizing keep to the cells that synthesis may use, and flops stay RVT with a scan twin.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* FAx1_ASAP7_75t_* ICG*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  DFF*_ASAP7_75t_* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
}

# first placement, for the scan order
# The cells fill a fifth of the free core. A local density of one half keeps them near the macro pins
# and still leaves room for the clock tree, hold buffers and the cells of later changes.
global_placement -density 0.5
source flow/scan_stitch.tcl

# port buffers
# Every switching port meets a buffer first, so that the top drives one known pin; the scan ports
# exist only once the chains are stitched.
buffer_ports

# placement
source flow/eco_room.tcl
global_placement -timing_driven -density 0.5
source flow/slice_spares.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# reports
estimate_parasitics -placement
puts "placed timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/placed_paths.rpt
report_checks -path_delay max -format end -group_path_count 40 -digits 1 >> $build/placed_paths.rpt

# The array output registers keep the specification's reserve of 90 ps of routed setup slack for the XNOR
# that the ECO revision adds; this prints their slack, and the own check array-reserve holds the bound
# on the routed slice.
set array_outputs [get_pins -hierarchical {*u_lane.check_2*/D *u_lane.syndrome_2*/D *u_lane.*code_2*/D} -quiet]
if {![llength $array_outputs]} {
  error "no array output registers found"
}
report_checks -to $array_outputs -path_delay max -format end -group_path_count 3 -digits 1
report_checks -to $array_outputs -path_delay max -digits 1 >> $build/placed_paths.rpt
source flow/report.tcl
report_array_density

write_db $build/placed.odb
write_def $build/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/placed.v
