# Slice routing on M2 to M6: global route, repair on its estimates, detailed route, fillers
set corners {SS FF}
source flow/corners.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source flow/dont_use.tcl
source flow/eco_room.tcl

# Nets of the metal-only ECO
# The ECO revision reroutes the nets at the array output registers' D pins and drops the inversion
# island's tie nets with M5 and above held as they are, so those nets keep to M2 to M4 here already.
set eco_nets [get_nets -of_objects [get_pins -hierarchical {*u_lane.check_2*/D *u_lane.syndrome_2*/D}]]
set eco_ties [get_nets spare_invert_tie_*]
if {[llength $eco_nets] != 64 || ![llength $eco_ties]} {
  error "expected the 64 array output nets and the inversion island's ties"
}
keep_nets_on_layers M2-M4 [concat $eco_nets $eco_ties]

# global route
# The platform's own adjustment of 0.25 on every layer; the top routes over the slice on M7 only.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
source flow/hold.tcl
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
source flow/report.tcl
report_stage global_route $corners

# detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# repair on extracted wires
# Extraction finds hold a few ps short at FF where the global routes foretold it met.
use_extraction_rules $platform/rcx_patterns.rules
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_extracted_timing $platform/rcx_patterns.rules 20 10
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
check_routes

# fillers
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

write_db $build/routed.odb
write_def $build/routed.def
