# Top floorplan: outline from the slice size, slices in two rows of four, bands, taps, grid, pins, scan flops
source flow/setup.tcl
set views build/ecc_slice/views
read_lef $views/ecc_slice.lef
read_liberty $views/ecc_slice_ss.lib
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ecc_slice"] {get_full_name $cell}]]
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# grid
# Slice origins sit on 0.432 um in x, a multiple of the site and of the M1, M3 and M5 track pitches,
# and on 8.64 um in y, a multiple of the row height and the M6 pitch. The slice's own tracks then fall
# on the top's, and its edges on row boundaries.
set x_grid 0.432
set y_grid 8.64
set margin 1.08
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# outline
# Columns repeat at the largest grid step that keeps the vertical channels within 12 um, and the rows
# likewise. The south band holds the DRAM-side registers and the write queues, about 3,900 um2 of cells
# once the flops have their scan twins: 12 um of rows at 60% over the die width, which the y grid rounds
# up to 16.2 um. The north band holds the unit-side registers, about 1,400 um2 in 24 rows. The die is
# 2:1, and the west and east strips take what the width leaves beyond the four columns.
set column_pitch [snap_down [expr {$slice_width + 12.0}] $x_grid]
set row_pitch [snap_down [expr {$slice_height + 12.0}] $y_grid]
set south_y [snap_up [expr {$margin + 12.0}] $y_grid]
set north_y [expr {$south_y + $row_pitch}]
set north_band [expr {24 * 0.27}]
set core_top [expr {$north_y + $slice_height + $north_band}]
set die_height [expr {$core_top + $margin}]
set die_width [expr {2 * $die_height}]
set span [expr {3 * $column_pitch + $slice_width}]
set east_strip 12.0
set west_x [snap_down [expr {$die_width - $margin - $east_strip - $span}] $x_grid]
if {$west_x < $margin + 8.0} {
  error "west strip of [expr {$west_x - $margin}] um is too narrow for the register port"
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, columns at %.3f um pitch (channel %.3f), rows at %.3f and %.3f (channel %.3f)" \
  $die_width $die_height $column_pitch [expr {$column_pitch - $slice_width}] $south_y $north_y \
  [expr {$row_pitch - $slice_height}]]

set_routing_layers -signal M2-M7 -clock M4-M7

# slices
# Column p serves pseudo-channel p: slice 2p in the north row, 2p+1 in the south row, all R0.
set column_x {}
for {set p 0} {$p < 4} {incr p} {
  set x [expr {$west_x + $p * $column_pitch}]
  lappend column_x $x
  place_macro -macro_name [lindex $slices [expr {2 * $p}]] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [lindex $slices [expr {2 * $p + 1}]] -location [list $x $south_y] -orientation R0 -exact
}
foreach name $slices {
  [$block findInst $name] setPlacementStatus FIRM
}

# scan flops
# The swap rebuilds every flop, so it comes before the flops are put into the band groups.
source flow/scan_swap.tcl

# bands
# Each column's port registers are fenced into the band strip above or below it, out to the middle of
# the channels beside it, so that they stand between their pins and the slices. The bands stay open to
# other cells (inclusive regions), which lets the muxes and buffers of the registers join them.
# dram_rd_ready is a port register of the channel controller: left in the channel, channel 0's missed
# its output budget by 93 ps on the wire down to its pin.
proc fence {name x0 y0 x1 y1 pattern} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "$name: $members cells"
}

set core_right [expr {$die_width - $margin}]
set half_channel [expr {($column_pitch - $slice_width) / 2}]
for {set p 0} {$p < 4} {incr p} {
  set x [lindex $column_x $p]
  set left [expr {$p == 0 ? $margin : $x - $half_channel}]
  set right [expr {$p == 3 ? $core_right : $x + $slice_width + $half_channel}]
  fence north_band_$p $left [expr {$north_y + $slice_height}] $right $core_top \
    "^u_channel_$p\\.(write_(data|region)|u_write_gate|u_read_output\\.(unit_rd_data|skid_data|u_output_gate|u_skid_gate))"
  fence south_band_$p $left $margin $right $south_y \
    "^u_channel_$p\\.(read_(data|region)|dram_rd_ready|u_read_gate|u_dram_queue\\.)"
}

# taps
# Rows stop 0.54 um short of the slices; every row piece in a channel keeps its endcap taps.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 0.54 -halo_width_y 0.54

# root clock gates
# Each slice's gate is the driver of its clock pin. It stands at the east end of the row piece west of
# the slice, level with the pin, just inside that row's endcap, so the gated clock is a stub.
set endcap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
set site_width [ord::microns_to_dbu 0.054]
foreach name $slices {
  set slice [$block findInst $name]
  lassign [$slice getLocation] slice_x slice_y
  set pin_box [[[$slice getMaster] findMTerm clk_core] getBBox]
  set pin_y [expr {$slice_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gate NULL
  foreach iterm [[[$slice findITerm clk_core] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "no clock gate drives $name/clk_core"
  }
  set gate_row NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMax] <= $slice_x
        && $slice_x - [$box xMax] < [ord::microns_to_dbu 2.0]} {
      set gate_row $row
    }
  }
  if {$gate_row eq "NULL"} {
    error "no row beside the clock pin of $name"
  }
  set x [expr {[[$gate_row getBBox] xMax] - $endcap_width - [[$gate getMaster] getWidth]}]
  set x [expr {$x - $x % $site_width}]
  $gate setOrient [$gate_row getOrient]
  $gate setLocation $x [[$gate_row getBBox] yMin]
  $gate setPlacementStatus FIRM
  puts "[$gate getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns [[$gate_row getBBox] yMin]]"
}

# power grid
source flow/horsefly_ecc/pdn.tcl

# pins
source flow/horsefly_ecc/pins.tcl

global_connect

report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
