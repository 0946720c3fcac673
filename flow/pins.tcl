# Slice pins: control on the west edge, unit side on the north edge, DRAM side on the south edge

proc bits {bus low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# Pins of one lane go in bit order, evenly over a stretch of a horizontal edge, so that the top's port
# registers can stand above or below them in the same order.
proc spread_pins {names y from to} {
  set step [expr {($to - $from) / ([llength $names] - 1)}]
  set x $from
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names $a $b
  }
  return $names
}

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_width / 2}]

# north edge: lane 0 west and lane 1 east of the stream controls, write and read bits side by side
spread_pins [interleave [bits unit_wr_data 0 63] [bits unit_rd_data 0 63]] $die_height 2 [expr {$middle - 6}]
spread_pins [interleave [bits unit_wr_data 64 127] [bits unit_rd_data 64 127]] $die_height \
  [expr {$middle + 6}] [expr {$die_width - 2}]
set_io_pin_constraint -region top:[expr {$middle - 5}]-[expr {$middle + 5}] \
  -pin_names [get_ports {unit_wr_valid unit_wr_region* unit_rd_valid unit_rd_poison}]

# south edge: lanes on either side of the region map, stream controls beside its pins
set map [[ord::get_db_block] findInst [get_full_name [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]]]
set map_west [ord::dbu_to_microns [[$map getBBox] xMin]]
set map_east [ord::dbu_to_microns [[$map getBBox] xMax]]
spread_pins [interleave [bits dram_rd_data 0 79] [bits dram_wr_data 0 79]] 0 2 [expr {$map_west - 9}]
spread_pins [interleave [bits dram_rd_data 80 159] [bits dram_wr_data 80 159]] 0 \
  [expr {$map_east + 2}] [expr {$die_width - 2}]
set_io_pin_constraint -region bottom:[expr {$map_west - 8}]-[expr {$map_west - 1}] \
  -pin_names [get_ports {dram_rd_valid dram_rd_region* dram_wr_valid}]

# west edge
# The clock and the stall enter at mid-height, where the top's root gate stands; the M6 pins cross the
# west macro column above its blocked layers. Table writes come in at the south band, reset and scan
# at the north band.
set west_middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names {clk_core} -region left:[expr {$west_middle - 1}]-[expr {$west_middle + 1}]
set_io_pin_constraint -pin_names {hold} -region left:[expr {$west_middle - 4}]-[expr {$west_middle - 1}]
set_io_pin_constraint -pin_names [get_ports cfg_*] -region left:2-17
set_io_pin_constraint -pin_names [get_ports {rst_core_n scan_*}] -region left:[expr {$die_height - 17}]-[expr {$die_height - 2}]

place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2
