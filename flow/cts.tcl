# Slice clock tree, then setup and hold repair at SS and FF
set corners {SS FF}
source flow/corners.tcl
read_db $build/placed.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
source flow/dont_use.tcl

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would put the five SRAMs on a macro tree of their own and clock them about 150 ps
# ahead of the registers. They are taken off here and hung on the register tree once it stands.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend srams $pin [$pin getNet]
  $pin disconnect
}

# tree
# The skew bound keeps the slice well inside the 100 ps of the whole hierarchy. Without inverters every
# leaf net has the polarity of the clock pin, so any of them can take an SRAM.
build_clock_tree 40

# SRAMs onto the tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the branch above the nearest leaf,
# so that it sits at the depth of the registers without a long wire from a leaf.
proc leaf_nets {net} {
  set leaves {}
  set register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } else {
      set register 1
    }
  }
  if {$register} {
    lappend leaves $net
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
foreach {pin net} $srams {
  set sram [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest inf
  foreach leaf [leaf_nets $net] {
    lassign [[driver $leaf] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set branch [[[driver $leaf] findITerm A] getNet]
    }
  }

  # just outside the macro halo, level with the pin
  set sram_box [$sram getBBox]
  set gap [ord::microns_to_dbu 2.5]
  if {abs($pin_x - [$sram_box xMax]) < abs($pin_x - [$sram_box xMin])} {
    set x [expr {[$sram_box xMax] + $gap}]
  } else {
    set x [expr {[$sram_box xMin] - $gap - [$buffer_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  puts "[$sram getName] clocked by [$buffer getName] from [$branch getName]"
  incr index
}
global_connect
detailed_placement

# The tree is balanced again with the SRAM loads on its leaves.
rebalance_clock_tree 40

# constraints behind the tree
# Port budgets now count from the mean register clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
source flow/hold.tcl

# The array output registers keep the free sites that placement gave them.
source flow/eco_room.tcl
detailed_placement
check_placement

# reports
estimate_parasitics -placement
puts "clock tree"
report_clock_skew -digits 1
foreach corner $corners {
  puts "insertion delay $corner [format %.1f [mean_clock_arrival clk_core $corner]]"
  foreach {pin net} $srams {
    report_arrival -scene $corner -digits 1 [get_pins [[$pin getInst] getName]/clk]
  }
}
source flow/report.tcl
report_stage cts $corners

write_db $build/cts.odb
write_def $build/cts.def
