# Checks of a placed level: constraints that match nothing, unconstrained endpoints, macro
# placement and supply connections. Every failed check is listed, then the session fails.
source flow/setup.tcl
read_db $::env(CHECK_DB)

set failures {}

# constraints
# A query of the SDC with a pattern that finds nothing is an error here, where read_sdc would only warn.
namespace eval ::strict {}
proc ::strict::query {query args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-of_objects -filter}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      set patterns $word
    }
  }
  if {"-quiet" ni $options} {
    foreach pattern $patterns {
      if {![llength [::strict::$query {*}$options $pattern]]} {
        error "$query $pattern matches nothing"
      }
    }
  }
  return [::strict::$query {*}$args]
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::strict::$query
  interp alias {} ::$query {} ::strict::query $query
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  lappend failures "constraints: $message"
}
foreach query $queries {
  interp alias {} ::$query {}
  rename ::strict::$query ::$query
}

with_output_to_variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
  lappend failures "check_setup:\n$setup_report"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# The SRAMs' rails are M4 stripes inside their outline, so each must carry vias up to the M5 straps.
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        lassign [$wire getViaXY] x y
        if {[[$via getBottomLayer] getName] eq "M4" && [$box xMin] < $x && $x < [$box xMax]
            && [$box yMin] < $y && $y < [$box yMax]} {
          incr vias
        }
      }
    }
    if {!$vias} {
      lappend failures "macro [$inst getName] has no via from its $net rails to the grid"
    }
  }
}

if {[llength $failures]} {
  puts "FAILED checks:"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "checks passed: constraints, endpoints, [llength $macros] macros, supplies"
