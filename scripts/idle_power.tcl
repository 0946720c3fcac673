# Standard-cell power of the idle window against the workload window, on the final netlist with its parasitics
package require json

set limit_pct 15.0
set design $::env(POWER_DESIGN)
set scope $::env(POWER_SCOPE)
set build $::env(POWER_BUILD)

set instance_spefs [expr {[info exists ::env(POWER_INSTANCE_SPEFS)] ? $::env(POWER_INSTANCE_SPEFS) : {}}]
set inputs [concat $::env(POWER_NETLISTS) $::env(POWER_SPEF) [dict values $instance_spefs] $::env(POWER_SDC) \
  $build/workload.vcd $build/idle.vcd]
foreach file $inputs {
  if {![file readable $file]} {
    puts "missing input: $file"
    exit 1
  }
}

# typical corner, as sign-off's power check
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $design
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

read_spef $::env(POWER_SPEF)
dict for {instance spef} $instance_spefs {
  read_spef -path $instance $spef
}

set powers {}
foreach run {workload idle} {
  read_vcd -scope $scope $build/$run.vcd
  report_activity_annotation
  report_power -digits 3 > $build/power_$run.rpt
  report_power -format json -digits 6 > $build/power_$run.json
  set file [open $build/power_$run.json]
  set report [json::json2dict [read $file]]
  close $file
  set total [dict get $report Total total]
  set macro [dict get $report Macro total]
  set cells [expr {($total - $macro) * 1e3}]
  puts [format "%-8s standard cells %.3f mW, macros %.3f mW" $run $cells [expr {$macro * 1e3}]]
  lappend powers $cells
}

lassign $powers workload idle
if {$workload <= 0} {
  puts "no standard-cell power in the workload run"
  exit 1
}
set ratio [expr {100.0 * $idle / $workload}]
set verdict [expr {$ratio <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "FIGURE idle_power_pct %.1f limit %g %s" $ratio $limit_pct $verdict]
exit [expr {$verdict ne "PASS"}]
