# Room for the ECO
# The check inversion adds an XOR in front of the array output registers. Six free sites on either
# side of each (an XOR2x2 is eleven) keep room for it beside the register it feeds.
set array_outputs [get_cells -hierarchical {*u_lane.check_2* *u_lane.syndrome_2*}]
if {![llength $array_outputs]} {
  error "no array output registers found"
}
set_placement_padding -instances $array_outputs -left 6 -right 6
