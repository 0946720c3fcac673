# Spare cells: procedures that build islands of spare gates and scan flops beside anchor registers
#
# The placement scripts of both levels source this file after timing-driven global placement and
# before repair and legal placement, so that the legalizer places the spares with the rest and the
# spare flops are sinks of the clock tree from the start. Each level's islands are listed in its own
# file (flow/slice_spares.tcl, flow/horsefly_ecc/spares.tcl).
#
# Rules that every island keeps:
# - every spare cell's name starts with spare_<island>_ (the inversion island's wired register is
#   invert_1, the name that the ECO's RTL gives it);
# - combinational spares have each input on a tie cell of their own island, at most 16 inputs a tie
#   cell, and are dont_touch, so that no repair sizes, moves or removes them;
# - spare flops are left free for the tree builder, take the clock net of the anchors beside them
#   (a gated one where the anchors have one), have D on a tie cell, and join a scan chain right after
#   the nearest flop of the same clock net that is not a synchronizer stage.

set spare_row_height [ord::microns_to_dbu 0.27]
set spare_pitch [ord::microns_to_dbu 1.2]
set spare_flop_master SDFHx2_ASAP7_75t_R
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
# cells made so far, by island: {island {name ...}}
set spare_cells {}

proc spare_block {} {
  ord::get_db_block
}

# Scan flops whose names match any of the patterns and none of the exceptions.
proc spare_anchor_flops {patterns {exceptions {}}} {
  set found {}
  foreach inst [[spare_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    foreach pattern $exceptions {
      if {[string match $pattern $name]} {
        set hit 0
      }
    }
    if {$hit} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The anchor nearest the middle of all anchors: islands stand beside a real register, never in the
# middle of nowhere between spread anchors (or on a macro).
proc spare_anchor_point {anchors} {
  if {![llength $anchors]} {
    error "spare island without anchors"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $anchors {
    lassign [spare_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mid_x [expr {$sum_x / [llength $anchors]}]
  set mid_y [expr {$sum_y / [llength $anchors]}]
  set best {}
  set best_distance inf
  foreach inst $anchors {
    lassign [spare_center $inst] x y
    set distance [expr {hypot($x - $mid_x, $y - $mid_y)}]
    if {$distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

# The clock net of the anchors: the most common net among those driven by a clock gate, else the most
# common of all.
proc spare_clock_net {anchors} {
  set gated {}
  set all {}
  foreach inst $anchors {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict incr all $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict incr gated $net
      }
    }
  }
  set counts [expr {[dict size $gated] ? $gated : $all}]
  if {![dict size $counts]} {
    error "spare anchors without a clock net"
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

proc spare_create {island name master x y} {
  global spare_cells
  set db [ord::get_db]
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create [spare_block] $cell $name]
  if {$inst eq "NULL"} {
    error "spare cell $name exists already"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict lappend spare_cells $island $name
  return $inst
}

# Ties the given input pins of an island, at most spare_tie_fanout to a tie cell placed at x y.
proc spare_tie_inputs {island iterms x y} {
  global spare_tie_master spare_tie_fanout spare_row_height
  set ties {}
  for {set first 0} {$first < [llength $iterms]} {incr first $spare_tie_fanout} {
    set index [expr {[dict exists $::spare_tie_count $island] ? [llength [dict get $::spare_tie_count $island]] : 0}]
    set name spare_${island}_tie_$index
    dict lappend ::spare_tie_count $island $name
    set tie [spare_create $island $name $spare_tie_master $x [expr {$y + $index * $spare_row_height}]]
    set net [odb::dbNet_create [spare_block] ${name}_lo]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $iterms $first [expr {$first + $spare_tie_fanout - 1}]] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    # Repair would give each flop's D a tie cell of its own, outside the island.
    $net setDoNotTouch 1
    lappend ties $tie
  }
  return $ties
}
set spare_tie_count {}

# The scan_en net, from the port.
proc spare_scan_enable {} {
  set bterm [[spare_block] findBTerm scan_en]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no scan_en net"
  }
  $bterm getNet
}

# Synchronizer stages are never followed by a spare: their first stage must feed only the second.
proc spare_synchronizer_stage {inst} {
  string match *_sync.* [$inst getName]
}

# A flop's successor pins in its scan chain: SI pins on its QN net, and the input of a buffer that
# drives a scan_out port.
proc spare_scan_successors {net} {
  set successors {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend successors $iterm
      continue
    }
    set inst [$iterm getInst]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        foreach bterm [[$out getNet] getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            lappend successors $iterm
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend successors $bterm
    }
  }
  return $successors
}

# Puts a spare flop into the scan chain right after the nearest flop on its clock net that is not a
# synchronizer stage and is in a chain.
proc spare_join_chain {flop} {
  set clock [[$flop findITerm CLK] getNet]
  lassign [spare_center $flop] fx fy
  set best NULL
  set best_distance inf
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]] || [spare_synchronizer_stage $inst]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL" || ![llength [spare_scan_successors $qn]]} {
      continue
    }
    lassign [spare_center $inst] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no chain flop on [$clock getName] for [$flop getName]"
  }
  # A flop that drives a net already (invert_1) hands the chain on from that net.
  set qn [[$best findITerm QN] getNet]
  set out [[$flop findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create [spare_block] [$flop getName]_scan]
    [$flop findITerm QN] connect $out
  }
  foreach successor [spare_scan_successors $qn] {
    $successor disconnect
    $successor connect $out
  }
  [$flop findITerm SI] connect $qn
  [$flop findITerm SE] connect [spare_scan_enable]
  return $best
}

# One generic island: CONTENT is a list of {master count}, and FLOPS scan flops. Cells stand in rows
# of six from the anchor point; the legalizer moves them to the nearest free sites.
proc spare_island {island anchors content flops} {
  global spare_pitch spare_row_height spare_flop_master
  lassign [spare_anchor_point $anchors] x0 y0
  set clock [spare_clock_net $anchors]
  set index 0
  set inputs {}
  set combinational {}
  foreach {master count} $content {
    regsub {_ASAP7_75t_.*} $master {} kind
    set kind [string tolower $kind]
    for {set n 0} {$n < $count} {incr n} {
      set x [expr {$x0 + ($index % 6) * $spare_pitch}]
      set y [expr {$y0 + ($index / 6) * $spare_row_height}]
      set inst [spare_create $island spare_${island}_${kind}_$n $master $x $y]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isSpecial]} {
          lappend inputs $iterm
        }
      }
      lappend combinational $inst
      incr index
    }
  }
  set placed_flops {}
  for {set n 0} {$n < $flops} {incr n} {
    set x [expr {$x0 - ($n + 1) * 2 * $spare_pitch}]
    set inst [spare_create $island spare_${island}_flop_$n $spare_flop_master $x $y0]
    [$inst findITerm CLK] connect $clock
    lappend inputs [$inst findITerm D]
    lappend placed_flops $inst
  }
  spare_tie_inputs $island $inputs [expr {$x0 - $spare_pitch}] [expr {$y0 + $spare_row_height}]
  foreach inst $placed_flops {
    set after [spare_join_chain $inst]
    puts "spare flop [$inst getName] on [[[$inst findITerm CLK] getNet] getName] after [$after getName] in its scan chain"
  }
  spare_dont_touch $combinational
  puts [format "spare island %s: %d cells at %.1f %.1f um beside %d anchors, clock %s" $island \
    [llength [dict get $::spare_cells $island]] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [llength $anchors] [$clock getName]]
}

proc spare_dont_touch {insts} {
  if {[llength $insts]} {
    set_dont_touch [get_cells [lmap inst $insts {$inst getName}]]
  }
}

# The generic content of an island (25 cells with its three ties): inverters, buffers, NAND2, NOR2,
# AOI22, OAI22 and XNOR2, and two scan flops beside.
set spare_generic_content {
  INVx2_ASAP7_75t_R 4
  BUFx2_ASAP7_75t_R 4
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  XNOR2x1_ASAP7_75t_R 2
}
set spare_generic_flops 2

# Supplies of the new cells, then the share of spares in the level's cells.
proc spare_report {} {
  global_connect
  set total 0
  dict for {island names} $::spare_cells {
    incr total [llength $names]
  }
  set cells 0
  foreach inst [[spare_block] getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts [format "spare cells %d of %d cells (%.2f%%) in %d islands" $total $cells \
    [expr {100.0 * $total / $cells}] [dict size $::spare_cells]]
}
