# Check inversion as a metal-only change on the routed spared base slice: the netlist edit
#
# Each array output leaves its register's D for the A input of the spare XNOR beside the register, and
# the XNOR's output takes the D. The inversion register, its tree and the XNORs' B inputs are wired in
# the base already. No cell is added, moved, resized or removed. The patched DEF keeps every wire but
# those of the changed nets, which flow/eco_route_held.tcl routes on M2 to M4 with all else held.
set corners {SS FF}
source flow/corners.tcl
read_db $::env(BASE_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl

set block [ord::get_db_block]
source flow/eco_layers.tcl

# base cells and wiring
set handle [open $build/base_cells.txt w]
foreach inst [$block getInsts] {
  puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
close $handle
write_layer_shapes $build/base_layers.txt

# array output timing before
proc array_output_slack {side scene} {
  set pins [get_pins -hierarchical {*u_lane.check_2*/D *u_lane.syndrome_2*/D}]
  set path [find_timing_paths -to $pins -path_delay $side -scenes $scene]
  return [get_property $path slack]
}
extract_for_timing $platform/rcx_patterns.rules
puts [format "eco base array outputs setup at SS %.1f ps, hold at FF %.1f ps" \
  [array_output_slack max SS] [array_output_slack min FF]]

# registers and their spare XNORs
# The XNOR of the k-th array output register in order of name is spare_invert_xnor_k.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match {*u_lane.check_2*} $name] || [string match {*u_lane.syndrome_2*} $name])
      && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 64} {
  error "expected 64 array output registers, found [llength $registers]"
}
set pairs {}
set farthest 0
set index 0
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set xnor [$block findInst spare_invert_xnor_$index]
  if {$xnor eq "NULL"} {
    error "no spare_invert_xnor_$index"
  }
  set register_box [$register getBBox]
  set xnor_box [$xnor getBBox]
  set distance [expr {max([$xnor_box xMin] - [$register_box xMax], [$register_box xMin] - [$xnor_box xMax], 0)
    + max([$xnor_box yMin] - [$register_box yMax], [$register_box yMin] - [$xnor_box yMax], 0)}]
  set farthest [expr {max($farthest, $distance)}]
  lappend pairs $register $xnor
  incr index
}
if {[ord::dbu_to_microns $farthest] > 5.0} {
  error "a spare XNOR stands [ord::dbu_to_microns $farthest] um from its register"
}

# the edit
set changed {}
set index 0
foreach {register xnor} $pairs {
  set data [$register findITerm D]
  set array_output [$data getNet]
  set input [$xnor findITerm A]
  set tie [$input getNet]
  set branch [[$xnor findITerm B] getNet]
  if {$branch eq "NULL" || ![string match invert_1_n_* [$branch getName]]} {
    error "[$xnor getName] B is not on the inversion tree"
  }
  if {$tie eq "NULL" || ![string match spare_invert_tie_* [$tie getName]]} {
    error "[$xnor getName] A is not on a tie of the inversion island"
  }
  if {[[$xnor findITerm Y] getNet] ne "NULL"} {
    error "[$xnor getName] drives a net already"
  }
  # The spares are dont_touch against repair; the edit lifts that for the moment it takes.
  $xnor setDoNotTouch 0
  $tie setDoNotTouch 0
  $input disconnect
  $input connect $array_output
  set inverted [odb::dbNet_create $block invert_1_d_$index]
  [$xnor findITerm Y] connect $inverted
  $data disconnect
  $data connect $inverted
  $xnor setDoNotTouch 1
  dict set changed [$array_output getName] $array_output
  dict set changed [$inverted getName] $inverted
  dict set changed [$tie getName] $tie
  incr index
}

# The changed nets lose their wires; ties left without loads keep their driver and no wire.
set handle [open $build/eco_nets.txt w]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] > 1} {
    puts $handle $name
  }
}
close $handle
puts "eco nets with new pins: [dict size $changed], farthest XNOR [format %.2f [ord::dbu_to_microns $farthest]] um"

write_def $build/patched.def
