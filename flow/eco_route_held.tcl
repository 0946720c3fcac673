# Routing of the ECO's nets with every other wire held
#
# A scratch session from the patched DEF: each routed net but the ECO's becomes special, its wires and
# vias special shapes, so that the router takes them as they stand and moves no neighbour or clock
# trunk. The ECO's nets are then routed on M2 to M4. Only their wiring is taken from this session, into
# the patched DEF.
source flow/setup.tcl
read_def $build/patched.def
set block [ord::get_db_block]

set handle [open $build/eco_nets.txt]
set eco_nets [split [string trim [read $handle]] "\n"]
close $handle

# held nets
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $eco_nets} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco held nets $held, nets to route [llength $eco_nets]"

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $build/eco_drc.rpt -verbose 1
write_def $build/eco_routes.def
