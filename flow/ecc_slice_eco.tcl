# Check inversion ECO on the routed base slice
set corners {SS FF}
source flow/corners.tcl
read_db $::env(BASE_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source flow/dont_use.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# base cells
set base_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set base_cells [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# array output timing
proc array_output_slack {side scene} {
  set pins [get_pins -hierarchical {*u_lane.check_2*/D *u_lane.syndrome_2*/D}]
  set path [find_timing_paths -to $pins -path_delay $side -scenes $scene]
  return [get_property $path slack]
}

extract_for_timing $platform/rcx_patterns.rules
set setup_before [array_output_slack max SS]
set hold_before [array_output_slack min FF]

# array output registers
set array_outputs {}
foreach inst [$block getInsts] {
  if {[string match {*u_lane.check_2*} [$inst getName]] || [string match {*u_lane.syndrome_2*} [$inst getName]]} {
    lappend array_outputs $inst
  }
}
if {[llength $array_outputs] != 64} {
  error "expected 64 array output registers, found [llength $array_outputs]"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# routing session
set base_fillers [expr {[llength [$block getInsts]] - [dict size $base_cells]}]
remove_fillers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# groups of eight registers
# Plain k-means on the register centers, seeded with every eighth register in order of height.
set group_count [expr {[llength $array_outputs] / 8}]
set points [lmap inst $array_outputs {center $inst}]
set by_height [lsort -integer -index 1 $points]
set means {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend means [lindex $by_height [expr {$group * 8 + 4}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
  set members [lrepeat $group_count {}]
  set index 0
  foreach point $points {
    lassign $point x y
    set best 0
    set best_distance inf
    set group 0
    foreach mean $means {
      lassign $mean mx my
      set distance [expr {hypot($x - $mx, $y - $my)}]
      if {$distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
      incr group
    }
    lset members $best [concat [lindex $members $best] $index]
    incr index
  }
  set means [lmap group_members $members mean $means {
    if {![llength $group_members]} {
      set mean
    } else {
      set sum_x 0
      set sum_y 0
      foreach index $group_members {
        lassign [lindex $points $index] x y
        incr sum_x $x
        incr sum_y $y
      }
      list [expr {$sum_x / [llength $group_members]}] [expr {$sum_y / [llength $group_members]}]
    }
  }]
}

# clock leaf and scan neighbour
# The new register sits beside the flop nearest the middle of the array outputs that hangs on one of
# their own clock leaves, takes that leaf, and enters the scan chain just ahead of that flop.
set middle_x 0
set middle_y 0
foreach point $points {
  lassign $point x y
  incr middle_x $x
  incr middle_y $y
}
set middle_x [expr {$middle_x / [llength $points]}]
set middle_y [expr {$middle_y / [llength $points]}]
set leaves {}
foreach inst $array_outputs {
  dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
}
set neighbour NULL
set best_distance inf
foreach leaf [dict keys $leaves] {
  foreach iterm [[$block findNet $leaf] getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [center $inst] x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$distance < $best_distance} {
      set neighbour $inst
      set best_distance $distance
    }
  }
}
set clock_net [[$neighbour findITerm CLK] getNet]
set scan_input [$neighbour findITerm SI]
set old_scan_net [$scan_input getNet]

# invert_1
set invert [odb::dbInst_create $block [$db findMaster SDFHx2_ASAP7_75t_R] {invert_1$_DFF_P_}]
set invert_n [odb::dbNet_create $block invert_1_n]
[$invert findITerm D] connect [[[$block findInst u_map.u_ram] findITerm {rd_out[63]}] getNet]
[$invert findITerm CLK] connect $clock_net
[$invert findITerm SE] connect [[$neighbour findITerm SE] getNet]
[$invert findITerm SI] connect $old_scan_net
[$invert findITerm QN] connect $invert_n
$scan_input disconnect
$scan_input connect $invert_n
set new_cells [list $invert]
set placements [list $invert {*}[$neighbour getLocation]]

# fanout tree
# QN holds the complement of invert_1, so every array output gets an XNOR of its old D and the tree.
set root [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] invert_1_root]
set root_net [odb::dbNet_create $block invert_1_n_root]
[$root findITerm A] connect $invert_n
[$root findITerm Y] connect $root_net
lappend new_cells $root
lappend placements $root {*}[$neighbour getLocation]

# Each XNOR goes on the side of its register with the more free room in the row.
proc side_room {register} {
  global block
  set box [$register getBBox]
  set left [[$block getCoreArea] xMin]
  set right [[$block getCoreArea] xMax]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst eq $register || [$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} {
      continue
    }
    if {[$other xMax] <= [$box xMin]} {
      set left [expr {max($left, [$other xMax])}]
    } elseif {[$other xMin] >= [$box xMax]} {
      set right [expr {min($right, [$other xMin])}]
    }
  }
  list [expr {[$box xMin] - $left}] [expr {$right - [$box xMax]}]
}

set xnor_master [$db findMaster XNOR2x2_ASAP7_75t_R]
set group 0
foreach group_members $members mean $means {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] invert_1_buffer_$group]
  set branch [odb::dbNet_create $block invert_1_n_$group]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $branch
  lappend new_cells $buffer
  lappend placements $buffer {*}$mean

  foreach index $group_members {
    set register [lindex $array_outputs $index]
    set data [$register findITerm D]
    set old_net [$data getNet]
    set xnor [odb::dbInst_create $block $xnor_master invert_1_xnor_$index]
    set new_net [odb::dbNet_create $block invert_1_d_$index]
    [$xnor findITerm A] connect $old_net
    [$xnor findITerm B] connect $branch
    [$xnor findITerm Y] connect $new_net
    $data disconnect
    $data connect $new_net
    lappend new_cells $xnor
    lassign [$register getLocation] x y
    lassign [side_room $register] left right
    if {$right >= $left} {
      lappend placements $xnor [[$register getBBox] xMax] $y
    } else {
      lappend placements $xnor [expr {$x - [$xnor_master getWidth]}] $y
    }
  }
  incr group
}

# placement of the new cells alone
foreach {inst x y} $placements {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $base_cells $name] 4]
  }
}
global_connect
check_placement

# nets whose pins changed
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco nets routed again: [dict size $touched]"
global_route -end_incremental

# detailed route
# On a routed slice the router can stop on a pin of an untouched net that it finds no access point
# for (DRT-1231). Those nets lose their wires too, and the route runs again. Where the message names
# no pin, the nets of every cell that abuts a new cell go.
proc neighbours {cells} {
  global block
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set found {}
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [expr {[$box yMin] - $height}]
    set y1 [expr {[$box yMax] + $height}]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$other xMax] < $x0 || [$other xMin] > $x1 ||
          [$other yMax] <= $y0 || [$other yMin] >= $y1} {
        continue
      }
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

set attempts 0
while {[catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 1} message]} {
  incr attempts
  set blocked {}
  foreach {match pin} [regexp -all -inline {No access point for ([^ ]+?)\.(?:\s|$)} $message] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend blocked [$iterm getNet]
      }
    }
  }
  if {![string match *DRT-1231* $message] || $attempts > 3} {
    error $message
  }
  if {![llength $blocked]} {
    foreach inst [neighbours $new_cells] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend blocked [$iterm getNet]
        }
      }
    }
  }
  foreach net [lsort -unique $blocked] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route attempt $attempts: [llength [lsort -unique $blocked]] more nets routed again after DRT-1231"
}
check_routes $build/eco_drc.rpt
set handle [open $build/eco_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations} {
  error "the ECO route left $violations router violations"
}

# fillers
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
set fillers_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fillers_placed
  }
}

write_db $build/routed.odb
write_def $build/routed.def

# cell changes against the base
set added 0
set moved 0
set resized 0
set removed 0
set now {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
foreach name [dict keys $base_cells] {
  if {![dict exists $now $name]} {
    incr removed
  }
}

# scan chain of invert_1
# Hold buffers and the inverter pairs of timing repair may stand between two flops of a chain, so
# the walk passes through both.
proc scan_source {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [list flop $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc scan_sink {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return [list end {}]
}

set length 1
set step [scan_source [[$invert findITerm SI] getNet]]
while {[lindex $step 0] eq "flop"} {
  incr length
  set step [scan_source [[[lindex $step 1] findITerm SI] getNet]]
}
set scan_in [lindex $step 1]
set step [scan_sink $invert_n]
while {[lindex $step 0] eq "flop"} {
  incr length
  set step [scan_sink [[[lindex $step 1] findITerm QN] getNet]]
}
set scan_out [lindex $step 1]

# report
extract_for_timing $platform/rcx_patterns.rules
set setup_after [array_output_slack max SS]
set hold_after [array_output_slack min FF]
puts "eco cells added $added moved $moved resized $resized removed $removed"
puts "eco clock leaf [$clock_net getName], scan neighbour [$neighbour getName]"
puts "eco scan chain $scan_in to $scan_out: $length flops with invert_1"
puts "eco fillers $base_fillers removed, $fillers_placed placed again"
puts "eco router violations $violations, detailed routes [expr {$attempts + 1}]"
puts [format "eco array outputs setup at SS %.1f ps (base %.1f), hold at FF %.1f ps (base %.1f)" \
  $setup_after $setup_before $hold_after $hold_before]
report_checks -through [get_pins {invert_1$_DFF_P_/QN}] -path_delay max -scenes SS -fields {slew cap fanout} -digits 1
report_checks -to [get_pins {invert_1$_DFF_P_/D}] -path_delay max -scenes SS -digits 1
report_checks -to [get_pins {invert_1$_DFF_P_/D}] -path_delay min -scenes FF -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
source flow/report.tcl
report_stage eco $corners
check_routed_wiring
