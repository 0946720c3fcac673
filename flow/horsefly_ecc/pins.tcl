# Top pins: unit side on the north edge and DRAM side on the south edge of each column, register port
# on the west edge, scan on the east edge, clk_core in the middle of the north edge

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# x of a slice pin's centre on the top; the slice is R0 on the top's M5 tracks
proc slice_pin_x {slice pin} {
  set inst [[ord::get_db_block] findInst $slice]
  set box [[[$inst getMaster] findMTerm $pin] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2 + [lindex [$inst getLocation] 0]}]
  return [ord::dbu_to_microns $centre]
}

# Half the closest spacing of a slice's pins on one edge, on the 48 nm M5 pitch
proc half_step {slice pins} {
  set xs [lsort -real [lmap pin $pins {slice_pin_x $slice $pin}]]
  set step 1e9
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    set step [expr {min($step, $b - $a)}]
  }
  set shift [expr {floor($step / 2 / 0.048 + 1e-6) * 0.048}]
  if {$shift < 0.096} {
    error "slice pins $step um apart leave no room for a second pin between them"
  }
  return $shift
}

proc bits {bus low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

proc control_span {slice pins} {
  set xs [lsort -real [lmap pin $pins {slice_pin_x $slice $pin}]]
  return [format "%.3f-%.3f" [expr {[lindex $xs 0] - 2.0}] [expr {[lindex $xs end] + 2.0}]]
}

# data pins
# Each top data pin stands straight above or below the slice pin that its port register serves. On
# the north edge the north slice's bits take the slice pins' places and the south slice's bits sit half
# a pin step east of them; on the south edge the other way round.
set unit_pins [concat [bits unit_wr_data 0 127] [bits unit_rd_data 0 127]]
set dram_pins [concat [bits dram_rd_data 0 159] [bits dram_wr_data 0 159]]
set north_shift [half_step [lindex $slices 0] $unit_pins]
set south_shift [half_step [lindex $slices 1] $dram_pins]

for {set p 0} {$p < 4} {incr p} {
  set north [lindex $slices [expr {2 * $p}]]
  set south [lindex $slices [expr {2 * $p + 1}]]
  foreach bus {unit_wr_data unit_rd_data} {
    for {set i 0} {$i < 128} {incr i} {
      set x [slice_pin_x $north "$bus\[$i\]"]
      place_pin -pin_name "$bus\[[expr {256 * $p + $i}]\]" -layer M5 -location [list $x $die_height] \
        -force_to_die_boundary
      set x [expr {[slice_pin_x $south "$bus\[$i\]"] + $north_shift}]
      place_pin -pin_name "$bus\[[expr {256 * $p + 128 + $i}]\]" -layer M5 -location [list $x $die_height] \
        -force_to_die_boundary
    }
  }
  foreach bus {dram_rd_data dram_wr_data} {
    for {set i 0} {$i < 160} {incr i} {
      set x [slice_pin_x $south "$bus\[$i\]"]
      place_pin -pin_name "$bus\[[expr {320 * $p + 160 + $i}]\]" -layer M5 -location [list $x 0] \
        -force_to_die_boundary
      set x [expr {[slice_pin_x $north "$bus\[$i\]"] + $south_shift}]
      place_pin -pin_name "$bus\[[expr {320 * $p + $i}]\]" -layer M5 -location [list $x 0] \
        -force_to_die_boundary
    }
  }

  # stream controls over the slices' own control pins
  set unit_controls [concat unit_wr_valid unit_rd_valid unit_rd_poison [bits unit_wr_region 0 7]]
  set_io_pin_constraint -region top:[control_span $north $unit_controls] -pin_names [concat \
    "unit_wr_valid\[$p\] unit_wr_ready\[$p\] unit_rd_valid\[$p\] unit_rd_ready\[$p\] unit_rd_poison\[$p\]" \
    [bits unit_wr_region [expr {8 * $p}] [expr {8 * $p + 7}]]]
  set dram_controls [concat dram_rd_valid dram_wr_valid [bits dram_rd_region 0 7]]
  set_io_pin_constraint -region bottom:[control_span $south $dram_controls] -pin_names [concat \
    "dram_rd_valid\[$p\] dram_rd_ready\[$p\] dram_wr_valid\[$p\] dram_wr_ready\[$p\]" \
    [bits dram_rd_region [expr {8 * $p}] [expr {8 * $p + 7}]]]
}

# clock
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk_core -region top:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]

# west edge: register port and resets, level with the channel between the rows
set channel_middle [expr {($south_y + $slice_height + $north_y) / 2}]
set_io_pin_constraint -region left:[expr {$channel_middle - 30}]-[expr {$channel_middle + 30}] \
  -pin_names [get_ports {reg_* clk_reg rst_core_n rst_reg_n}]

# east edge: scan
# scan_en reaches every flop of the die, so it enters level with the channel between the rows, where its
# trunk runs.
# The chains' ports stand level with that channel too: the fenced bands take no repeaters, so a chain
# routed along them from the west column got one only every 148 um and missed its budget by 170 ps.
set_io_pin_constraint -region right:[expr {$channel_middle - 1}]-[expr {$channel_middle + 1}] -pin_names scan_en
set_io_pin_constraint -region right:[expr {$channel_middle - 50}]-[expr {$channel_middle + 50}] \
  -pin_names [get_ports {scan_in* scan_out*}]

place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2
