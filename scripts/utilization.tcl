# Utilization of the routed slice, counted as report_design_area counts it
source [file join [file dirname [info script]] read_layout.tcl]

set target_pct 52.0
set tolerance_pct 1.0

set block [ord::get_db_block]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch [$master getType] {
    CORE_SPACER { continue }
    CORE_WELLTAP { dict set areas taps [expr {[dict get $areas taps] + $area}] }
    BLOCK { dict set areas macros [expr {[dict get $areas macros] + $area}] }
    default { dict set areas cells [expr {[dict get $areas cells] + $area}] }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [tcl::mathop::+ {*}[dict values $areas]]
dict for {kind area} $areas {
  puts [format "%-6s %9.1f um2" $kind $area]
}
puts [format "core   %9.1f um2" $core_area]
report_design_area

# The sum above must be the one that report_design_area divides by the core.
set reported [expr {[rsz::design_area] * 1e12}]
if {abs($reported - $used) > 1.0} {
  puts [format "report_design_area counts %.1f um2 where the cells add up to %.1f" $reported $used]
  exit 1
}

set utilization [expr {100.0 * $used / $core_area}]
set verdict [expr {abs($utilization - $target_pct) <= $tolerance_pct ? "PASS" : "FAIL"}]
puts [format "FIGURE utilization_pct %.1f target %g tolerance %g %s" $utilization $target_pct $tolerance_pct $verdict]
exit [expr {$verdict ne "PASS"}]
