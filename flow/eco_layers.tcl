# Wiring by layer, for the metal-only ECO: every wire, via and special shape of the block as rectangles

# A via's boxes, each on its layer, at the via's place.
proc via_shapes {shape} {
  lassign [$shape getViaXY] x y
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lappend shapes {*}[via_shapes $shape]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach part [$via getBoxes] {
          lappend shapes [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# One line a shape: layer, net, rectangle.
proc write_layer_shapes {file} {
  set handle [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    set shapes [special_shapes $net]
    if {[$net getWire] ne "NULL"} {
      lappend shapes {*}[wire_shapes [$net getWire]]
    }
    foreach shape $shapes {
      puts $handle [list [lindex $shape 0] [$net getName] {*}[lrange $shape 1 end]]
    }
  }
  close $handle
}

# Shapes by layer that are in one file and not in the other: a dict of layer {removed added}. Both
# files are sorted whole and walked side by side.
proc compare_layer_shapes {base_file now_file} {
  foreach {file key} [list $base_file base $now_file now] {
    set handle [open $file]
    set lines($key) [lsort [split [string trimright [read $handle] "\n"] "\n"]]
    close $handle
  }
  set changes {}
  set i 0
  set j 0
  set before_count [llength $lines(base)]
  set after_count [llength $lines(now)]
  while {$i < $before_count || $j < $after_count} {
    set before [expr {$i < $before_count ? [lindex $lines(base) $i] : ""}]
    set after [expr {$j < $after_count ? [lindex $lines(now) $j] : ""}]
    if {$i < $before_count && $j < $after_count && $before eq $after} {
      incr i
      incr j
      continue
    }
    if {$j >= $after_count || ($i < $before_count && [string compare $before $after] < 0)} {
      set layer [lindex $before 0]
      set counts [expr {[dict exists $changes $layer] ? [dict get $changes $layer] : {0 0}}]
      dict set changes $layer [list [expr {[lindex $counts 0] + 1}] [lindex $counts 1]]
      incr i
    } else {
      set layer [lindex $after 0]
      set counts [expr {[dict exists $changes $layer] ? [dict get $changes $layer] : {0 0}}]
      dict set changes $layer [list [lindex $counts 0] [expr {[lindex $counts 1] + 1}]]
      incr j
    }
  }
  return $changes
}
