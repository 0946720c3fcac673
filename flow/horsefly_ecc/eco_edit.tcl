# Shared by the top's ECO stages on the routed database: the layout before an edit, and the
# legalization and routing of what the edit changed. Needs block, build and the router's layers set.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# master, location and status of every cell but the fillers, and the pins of every signal net
proc layout_state {} {
  global block fillers
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fillers} {
      continue
    }
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set nets [$net getName] [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return [list $cells $nets]
}

# After an edit that began with global_route -start_incremental and the layout state before it: only
# the new and changed cells are placed again, the others locked where they stand; nets whose pins
# changed, or whose cells moved or changed size, lose their wires and are routed again. LABEL names
# the edit in the log, DRC_REPORT takes the router's violations, and any violation stops the stage.
proc place_and_route_changes {cells_before nets_before label drc_report} {
  global block fillers
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fillers} {
      continue
    }
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne $master} {
      incr changed_cells
    } elseif {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
      $inst setPlacementStatus [lindex [dict get $cells_before $name] 3]
    }
  }
  check_placement

  lassign [layout_state] cells_after nets_after
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: $changed_cells cells changed or new, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  check_routes $drc_report
  set handle [open $drc_report]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  puts "$label routed: $violations router violations"
  if {$violations} {
    error "$label left $violations router violations"
  }
}
