# Timing, area and local density of a stage at each loaded corner
proc report_stage {stage corners} {
  global build
  puts "$stage timing"
  foreach corner $corners {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_design_area
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $build/${stage}_paths.rpt

  # The array output registers keep the specification's reserve of 90 ps of routed setup slack for the XNOR
  # that the ECO revision adds; this prints their slack, and the own check array-reserve holds the bound
  # on the routed slice.
  set array_outputs [get_pins -hierarchical {*u_lane.check_2*/D *u_lane.syndrome_2*/D}]
  report_checks -to $array_outputs -path_delay max -format end -group_path_count 3 -digits 1
  report_array_density
}

# Cell area over free area in 5 um bins that hold an array output register, against the whole core
proc report_array_density {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bin [ord::microns_to_dbu 5]
  set cells {}
  set free {}
  set macro_area 0
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    set key [expr {([$box xMin] - [$core xMin]) / $bin}],[expr {([$box yMin] - [$core yMin]) / $bin}]
    dict incr cells $key [expr {int($area)}]
  }
  set average [expr {$cell_area / (double([$core getDX]) * [$core getDY] - $macro_area)}]

  set bins {}
  foreach inst [get_cells -hierarchical {*u_lane.check_2* *u_lane.syndrome_2*}] {
    set box [[$block findInst [get_full_name $inst]] getBBox]
    dict set bins [expr {([$box xMin] - [$core xMin]) / $bin}],[expr {([$box yMin] - [$core yMin]) / $bin}] 1
  }
  set used 0
  set area 0
  foreach key [dict keys $bins] {
    lassign [split $key ,] i j
    set x [expr {[$core xMin] + $i * $bin}]
    set y [expr {[$core yMin] + $j * $bin}]
    set room [expr {double($bin) * $bin}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {min($x + $bin, [$box xMax]) - max($x, [$box xMin])}]
      set dy [expr {min($y + $bin, [$box yMax]) - max($y, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set room [expr {$room - double($dx) * $dy}]
      }
    }
    set area [expr {$area + $room}]
    if {[dict exists $cells $key]} {
      set used [expr {$used + [dict get $cells $key]}]
    }
  }
  puts [format "array output density %.1f%% in %d bins, slice average %.1f%%" \
    [expr {100.0 * $used / $area}] [dict size $bins] [expr {100.0 * $average}]]
}
