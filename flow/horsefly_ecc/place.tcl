# Top placement: timing-driven global placement, electrical repair, legal placement
source flow/setup.tcl
set views build/ecc_slice/views
read_lef $views/ecc_slice.lef
read_liberty $views/ecc_slice_ss.lib
read_db $build/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The functional constraints hold scan_en low. Placement frees it, as in the slice flow, so that repair
# buffers its net and the shift paths from QN to SI are timed.
unset_case_analysis [get_ports scan_en]

# Repair and sizing keep to the cells that synthesis may use, and flops stay RVT with a scan twin.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* FAx1_ASAP7_75t_* ICG*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  DFF*_ASAP7_75t_* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
}

# first placement, for the scan order
global_placement -density 0.6
source flow/horsefly_ecc/scan_stitch.tcl

# placement
# The wires between the bands and the far slice pins are set by the floorplan, so setup repair runs
# here already, to show what the floorplan leaves before the clock tree.
global_placement -timing_driven -density 0.6
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts "timing before setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
# Setup repair keeps the buffers of repair_design: taken out, they left the slices' outputs, which
# are bare flops, above the slew limit.
repair_timing -setup -skip_buffer_removal
detailed_placement
check_placement

# reports
estimate_parasitics -placement
puts "placed timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/placed_paths.rpt
report_checks -path_delay max -format end -group_path_count 40 -digits 1 >> $build/placed_paths.rpt
source flow/horsefly_ecc/cross_paths.tcl

write_db $build/placed.odb
write_def $build/placed.def
