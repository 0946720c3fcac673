# Holds a placed slice (DEF, in openroad) and the flow's settings to the floorplan and scan targets.
# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DEF set; exits 1 on any miss.

set utilization_range {0.45 0.52}
set halo 2.0
set top_layer M6
set chains 4
set longest_chain 500
set edges {
  unit_* north
  dram_* south
  clk_core west
  rst_core_n west
  hold west
  cfg_* west
  scan_* west
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}
proc um {value} {
  ord::dbu_to_microns $value
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization: cells, taps and macros over the core
set area 0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
lassign $utilization_range lowest highest
if {$utilization < $lowest || $utilization > $highest} {
  lappend failures [format "utilization %.3f outside %.2f to %.2f" $utilization $lowest $highest]
}

# keep-outs: no cell within the halo of a macro
set margin [ord::microns_to_dbu $halo]
foreach macro $macros {
  set box [$macro getBBox]
  set intruders 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] + $margin && [$cell xMax] > [$box xMin] - $margin
        && [$cell yMin] < [$box yMax] + $margin && [$cell yMax] > [$box yMin] - $margin} {
      incr intruders
    }
  }
  if {$intruders} {
    lappend failures "$intruders cells inside the halo of [$macro getName]"
  }
}

# macros: every pin edge faces the middle of the die
foreach macro $macros {
  set box [$macro getBBox]
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [lindex [$iterm getAvgXY] 1]
    }
  }
  set pins_west [expr {abs([lindex [lsort -integer $pin_x] 0] - [$box xMin]) < abs([$box xMax] - [lindex [lsort -integer $pin_x] end])}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set faces_middle [expr {$pins_west ? $centre > $die_middle : $centre < $die_middle}]
  if {!$faces_middle && abs($centre - $die_middle) > [ord::microns_to_dbu 10]} {
    lappend failures "[$macro getName] ([$macro getOrient]) turns its pins away from the channel"
  }
}

# pin sides
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  set wanted none
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$side ne $wanted} {
    lappend failures "pin $name on the $side edge, wanted $wanted"
  }
}

# lane halves: unit lane 0 west of the middle and lane 1 east of it, DRAM lanes on either side of the map
set map_box {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram_256x64"} {
    set map_box [$macro getBBox]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(unit|dram)_(wr|rd)_data\[([0-9]+)\]$} $name -> side direction bit]} {
    continue
  }
  set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  if {$side eq "unit"} {
    set lane [expr {$bit / 64}]
    set west_edge $die_middle
    set east_edge $die_middle
  } else {
    set lane [expr {$bit / 80}]
    set west_edge [$map_box xMin]
    set east_edge [$map_box xMax]
  }
  if {($lane == 0 && $x > $west_edge) || ($lane == 1 && $x < $east_edge)} {
    lappend failures "pin $name of lane $lane is on the wrong half"
  }
}

# scan: every flop is a scan flop on scan_en, in chains from scan_in to scan_out
# Repair may have put buffers and inverters on these nets, so the walks pass through them.
proc is_repeater {inst} {
  string match {[BI][UN][FV]x*} [[$inst getMaster] getName]
}

proc source_port {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return ""
    }
    set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

set flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend failures "[$inst getName] is a $master without scan"
  }
  if {[string match SDF* $master]} {
    incr flops
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend failures "[$inst getName] has SE off scan_en"
    }
  }
}
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend failures "chain $chain has no scan_in"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  while 1 {
    set next [scan_loads $net]
    set load [lindex $next 0]
    if {[llength $next] == 1 && $load eq "scan_out\[$chain\]"} {
      break
    }
    if {[llength $next] != 1 || [string match scan_* $load] || $length > $flops} {
      lappend failures "chain $chain breaks after $length flops, at net [$net getName] with [llength $next] scan loads"
      break
    }
    set net [[$load findITerm QN] getNet]
    incr length
  }
  if {$length > $longest_chain} {
    lappend failures "chain $chain has $length flops, more than $longest_chain"
  }
  incr chained $length
}
if {$chained != $flops} {
  lappend failures "chains hold $chained of $flops scan flops"
}

# routing layers: the flow's settings, pins and supply wires stay at or below the top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach script [glob flow/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_routing_layers\s.*-(signal|clock)\s+\S+-(M[0-9])} $line -> kind highest_layer]
        && [[$tech findLayer $highest_layer] getRoutingLevel] > $top_level} {
      lappend failures "$script routes $kind nets up to $highest_layer"
    }
  }
  close $file
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend failures "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "NULL" : [$box getTechLayer]}]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend failures "supply net [$net getName] has wires on [$layer getName]"
        break
      }
    }
  }
}

puts [format "utilization %.3f, %d macros, %d scan flops in %d chains" $utilization [llength $macros] $flops $chains]
if {[llength $failures]} {
  puts "FAILED floorplan checks:"
  foreach failure [lrange $failures 0 40] {
    puts "  $failure"
  }
  exit 1
}
puts "floorplan checks passed"
