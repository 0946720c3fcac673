# Check inversion ECO: the spliced layout against the base, its routing and its timing
set corners {SS FF}
source flow/corners.tcl
read_def $build/routed_spliced.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
source flow/eco_layers.tcl

set block [ord::get_db_block]

# cells against the base
set base {}
set handle [open $build/base_cells.txt]
while {[gets $handle line] >= 0} {
  dict set base [lindex $line 0] [lrange $line 1 end]
}
close $handle
set added 0
set moved 0
set resized 0
set removed 0
set fillers 0
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {[[$inst getMaster] isFiller]} {
    incr fillers
  }
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  lassign [dict get $base $name] master x y orient status
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
foreach name [dict keys $base] {
  if {![dict exists $now $name]} {
    incr removed
  }
}

# wiring against the base
write_layer_shapes $build/eco_layers.txt
set layer_changes [compare_layer_shapes $build/base_layers.txt $build/eco_layers.txt]
set handle [open $build/eco_nets.txt]
set rerouted [llength [split [string trim [read $handle]] "\n"]]
close $handle

# router's check
check_routes $build/eco_drc.rpt
set handle [open $build/eco_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
check_routed_wiring

write_db $build/routed.odb

# report
proc array_output_slack {side scene} {
  set pins [get_pins -hierarchical {*u_lane.check_2*/D *u_lane.syndrome_2*/D}]
  set path [find_timing_paths -to $pins -path_delay $side -scenes $scene]
  return [get_property $path slack]
}
extract_for_timing $platform/rcx_patterns.rules
puts "eco cells added $added moved $moved resized $resized removed $removed, fillers $fillers"
puts "eco nets rerouted $rerouted, router violations $violations"
if {![dict size $layer_changes]} {
  puts "eco layers changed: none"
}
dict for {layer counts} $layer_changes {
  puts "eco layer $layer changed: [lindex $counts 0] shapes removed, [lindex $counts 1] added"
}
puts [format "eco array outputs setup at SS %.1f ps, hold at FF %.1f ps" \
  [array_output_slack max SS] [array_output_slack min FF]]
report_checks -through [get_pins {invert_1$_DFF_P_/QN}] -path_delay max -scenes SS -fields {slew cap fanout} -digits 1
report_checks -to [get_pins {invert_1$_DFF_P_/D}] -path_delay max -scenes SS -digits 1
report_checks -to [get_pins {invert_1$_DFF_P_/D}] -path_delay min -scenes FF -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
source flow/report.tcl
report_stage eco $corners

if {$added || $moved || $resized || $removed || $violations} {
  error "the ECO changed cells or left router violations"
}
foreach layer {V4 M5 V5 M6 M7 M8 M9} {
  if {[dict exists $layer_changes $layer]} {
    error "the ECO changed $layer"
  }
}
