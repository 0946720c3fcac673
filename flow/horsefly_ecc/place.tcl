# Top placement: timing-driven global placement, electrical repair, legal placement
source flow/setup.tcl
set views build/ecc_slice/views
read_lef $views/ecc_slice.lef
read_liberty $views/ecc_slice_ss.lib
read_db $build/floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source flow/horsefly_ecc/repeaters.tcl

# The functional constraints hold scan_en low. Placement frees it, as in the slice flow, so that repair
# buffers its net and the shift paths from QN to SI are timed.
unset_case_analysis [get_ports scan_en]

# Repair and sizing keep to the cells that synthesis may use, and flops stay RVT with a scan twin.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* FAx1_ASAP7_75t_* ICG*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  DFF*_ASAP7_75t_* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
}

# first placement, for the scan order
global_placement -density 0.6
source flow/horsefly_ecc/scan_stitch.tcl

# port buffers
# Sign-off wants a buffer between every switching port and the logic or slice pin behind it. The scan
# ports exist only once the chains are stitched, so this comes after them.
buffer_ports

# band members
# The fences hold the port registers. The muxes in front of them and the port buffers belong to no
# group, and the placer kept them out of the bands: they filled the vertical channels, and their
# wires to the bands crossed the slices on M7 fourteen thousand times over two columns, where global
# routing had 5,400 tracks. So a free cell whose loads all stand in one band joins it, round by round
# for the levels of a mux. Loads on slices do not count. A cell whose only loads are port buffers joins
# the band at their pins (without that, the DRAM write queue's output select, which drives the ports
# straight, went to the channels and overflowed global routing 230,000 times); otherwise a cell with no
# loads joins the band of its drivers. Nets of more than 16 pins (enables, selects, scan_en) are passed
# by, so the controllers' logic stays in the channel.
proc band_of_cells {iterms} {
  set bands {}
  foreach iterm $iterms {
    set group [[$iterm getInst] getGroup]
    if {$group eq "NULL"} {
      return {}
    }
    dict set bands [$group getName] $group
  }
  return [expr {[dict size $bands] == 1 ? [lindex [dict values $bands] 0] : {}}]
}

proc port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

# The band whose fence holds the pin of the output port that a port buffer drives, or "" where no band
# reaches the pin (register port, scan). Logic that drives an output port straight, such as the select
# of the DRAM write queue, then joins the band at its pins.
proc port_band {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
          continue
        }
        foreach rect [$region getBoundaries] {
          set dx [expr {max([$rect xMin] - $x, 0, $x - [$rect xMax])}]
          set dy [expr {max([$rect yMin] - $y, 0, $y - [$rect yMax])}]
          if {$dx == 0 && $dy <= [ord::microns_to_dbu 5]} {
            return $group
          }
        }
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
for {set round 1} {$round <= 4} {incr round} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"
        || [string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    set drivers {}
    set port_bands {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        if {[$iterm isOutputSignal] && [$other isInputSignal]} {
          if {[port_buffer [$other getInst]]} {
            set band [port_band [$other getInst]]
            if {$band ne ""} {
              lappend port_bands $band
            }
          } elseif {![[[$other getInst] getMaster] isBlock]} {
            lappend loads $other
          }
        } elseif {[$iterm isInputSignal] && [$other isOutputSignal] && [llength [$net getITerms]] <= 16} {
          lappend drivers $other
        }
      }
    }
    if {[llength $loads] > 16} {
      continue
    }
    if {[llength $loads] == 0 && [llength [lsort -unique $port_bands]] == 1} {
      set band [lindex $port_bands 0]
    } else {
      set band [band_of_cells [expr {[llength $loads] ? $loads : $drivers}]]
    }
    if {$band ne ""} {
      $band addInst $inst
      incr joined
    }
  }
  puts "band members, round $round: $joined cells"
}

# placement
# The wires between the bands and the far slice pins are set by the floorplan, so setup repair runs
# here already, to show what the floorplan leaves before the clock tree.
global_placement -timing_driven -density 0.6

# The band fences have done their work once the port registers stand under their pins. The legalizer
# keeps every cell of no group out of a fenced band, so the fences go before repair: kept, they left
# the repeaters of long port and scan wires only the channel crossings, one every 148 um.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

source flow/horsefly_ecc/spares.tcl

estimate_parasitics -placement
repair_design
move_repeaters
detailed_placement
estimate_parasitics -placement
puts "timing before setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
# Setup repair keeps the buffers of repair_design: taken out, they left the slices' outputs, which
# are bare flops, above the slew limit.
repair_timing -setup -skip_buffer_removal
buffer_bare_ports
move_repeaters
detailed_placement
check_placement

# reports
estimate_parasitics -placement
puts "placed timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/placed_paths.rpt
report_checks -path_delay max -format end -group_path_count 40 -digits 1 >> $build/placed_paths.rpt
set cross_stage placed
source flow/horsefly_ecc/cross_paths.tcl

write_db $build/placed.odb
write_def $build/placed.def
