# Spare cells of the slice (sourced by flow/place.tcl after timing-driven global placement)
#
# Inversion island: beside each of the 64 array output registers one XNOR2x2, the cell of the check
# inversion; a root buffer and one buffer a group of about eight registers, with four spare buffers;
# and two scan flops on the pipeline clock net that the array output registers hang on. The long nets
# of the inversion are wired already, where they do nothing: region-map output bit 63 to the first flop
# (invert_1), its QN through the root and group buffers to the B input of each XNOR, whose A input is
# tied and whose output is open. The ECO revision then only moves each array output from its
# register's D to its XNOR's A, and the XNOR's output onto the D.
#
# Generic islands: by the unit-side stage registers (north), by the DRAM-side stage registers (south),
# and by the control and configuration registers in the middle of the west half.

source flow/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# inversion island
# The XNOR of the k-th register in order of name is spare_invert_xnor_k, which the ECO relies on.
set array_outputs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [spare_anchor_flops {*u_lane.check_2* *u_lane.syndrome_2*}]]
if {[llength $array_outputs] != 64} {
  error "expected 64 array output registers, found [llength $array_outputs]"
}
set pipeline_clock [spare_clock_net $array_outputs]
foreach inst $array_outputs {
  if {[[$inst findITerm CLK] getNet] ne $pipeline_clock} {
    error "array output register [$inst getName] is not on [$pipeline_clock getName]"
  }
}

# Groups of eight: k-means on the register centers with room for eight in each group, seeded with
# every eighth register in order of height. Each pass hands the registers out nearest pair first.
set group_count [expr {[llength $array_outputs] / 8}]
set points [lmap inst $array_outputs {spare_center $inst}]
set by_height [lsort -integer -index 1 $points]
set means {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend means [lindex $by_height [expr {$group * 8 + 4}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
  set candidates {}
  set index 0
  foreach point $points {
    lassign $point x y
    set group 0
    foreach mean $means {
      lassign $mean mx my
      lappend candidates [list [expr {hypot($x - $mx, $y - $my)}] $index $group]
      incr group
    }
    incr index
  }
  set members [lrepeat $group_count {}]
  set taken {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance index group
    if {[dict exists $taken $index] || [llength [lindex $members $group]] >= 8} {
      continue
    }
    dict set taken $index 1
    lset members $group [concat [lindex $members $group] $index]
  }
  set means [lmap group_members $members {
    set sum_x 0
    set sum_y 0
    foreach index $group_members {
      lassign [lindex $points $index] x y
      incr sum_x $x
      incr sum_y $y
    }
    list [expr {$sum_x / [llength $group_members]}] [expr {$sum_y / [llength $group_members]}]
  }]
}
lassign [spare_anchor_point $array_outputs] middle_x middle_y

# invert_1 and its twin, the spare flop with D tied, by the middle of the array outputs
set map_ram [$block findInst u_map.u_ram]
if {$map_ram eq "NULL"} {
  error "no region map u_map.u_ram"
}
set bit63 [[$map_ram findITerm {rd_out[63]}] getNet]
if {$bit63 eq "NULL"} {
  error "region map output bit 63 has no net"
}
set invert [spare_create invert {invert_1$_DFF_P_} $spare_flop_master $middle_x $middle_y]
[$invert findITerm CLK] connect $pipeline_clock
[$invert findITerm D] connect $bit63
set invert_n [odb::dbNet_create $block invert_1_n]
[$invert findITerm QN] connect $invert_n
set twin [spare_create invert spare_invert_flop_1 $spare_flop_master \
  [expr {$middle_x - 2 * $spare_pitch}] $middle_y]
[$twin findITerm CLK] connect $pipeline_clock
set tied [list [$twin findITerm D]]

# root and group buffers, wired
set buffer_master BUFx4f_ASAP7_75t_R
set root [spare_create invert spare_invert_root $buffer_master $middle_x [expr {$middle_y + $spare_row_height}]]
set root_net [odb::dbNet_create $block invert_1_n_root]
[$root findITerm A] connect $invert_n
[$root findITerm Y] connect $root_net
set wired [list $root]

# four spare buffers by the root, inputs tied
for {set n 0} {$n < 4} {incr n} {
  set spare [spare_create invert spare_invert_buffer_spare_$n $buffer_master \
    [expr {$middle_x + ($n + 1) * $spare_pitch}] [expr {$middle_y + $spare_row_height}]]
  lappend tied [$spare findITerm A]
  lappend wired $spare
}
spare_tie_inputs invert $tied [expr {$middle_x - $spare_pitch}] [expr {$middle_y + 2 * $spare_row_height}]

# one XNOR beside each register, on its right past the register's padding; A tied at the group's tie
set xnor_master XNOR2x2_ASAP7_75t_R
set padding [expr {6 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set group 0
foreach group_members $members mean $means {
  lassign $mean gx gy
  set buffer [spare_create invert spare_invert_buffer_$group $buffer_master $gx $gy]
  set branch [odb::dbNet_create $block invert_1_n_$group]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $branch
  lappend wired $buffer
  set group_inputs {}
  foreach index $group_members {
    set register [lindex $array_outputs $index]
    set box [$register getBBox]
    set xnor [spare_create invert spare_invert_xnor_$index $xnor_master \
      [expr {[$box xMax] + $padding}] [$box yMin]]
    [$xnor findITerm B] connect $branch
    lappend group_inputs [$xnor findITerm A]
    lappend wired $xnor
  }
  spare_tie_inputs invert $group_inputs [expr {$gx + $spare_pitch}] $gy
  incr group
}
spare_dont_touch $wired

foreach flop [list $invert $twin] {
  set after [spare_join_chain $flop]
  puts "spare flop [$flop getName] on [$pipeline_clock getName] after [$after getName] in its scan chain"
}
puts [format "spare island invert: %d cells, %d groups, by %.1f %.1f um, clock %s" \
  [llength [dict get $spare_cells invert]] $group_count [ord::dbu_to_microns $middle_x] \
  [ord::dbu_to_microns $middle_y] [$pipeline_clock getName]]

# generic islands
spare_island unit [spare_anchor_flops {write_data_0*}] $spare_generic_content $spare_generic_flops
spare_island dram [spare_anchor_flops {read_data_in*}] $spare_generic_content $spare_generic_flops
spare_island control [spare_anchor_flops {reset_n* write_valid_0* read_valid_in* read_valid_0*
  matrix_commit_1* matrix_macro_1* matrix_address_1*}] $spare_generic_content $spare_generic_flops

spare_report
