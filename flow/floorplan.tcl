# Slice floorplan: outline, macros, taps, power grid, pins and scan flops
source flow/setup.tcl
read_verilog $build/synth.v
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# outline
# The core is 2,458 sites by 492 rows (132.73 by 132.84 um), inside a 1.08 um margin that keeps the
# row and track grids of the kit on the die origin. The routed slice of 134.46 um square read 50.7%;
# this core takes the same 9,158 um2 of cells, taps and macros to 52%.
set margin 1.08
set core_width [expr {2458 * 0.054}]
set core_height [expr {492 * 0.27}]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# matrix bank
# Two columns flush with the west and east core edges, the west one mirrored, so that every pin edge
# faces the central channel. Macro m holds check bits 4m to 4m+3: 0 and 1 above, 2 and 3 below.
# Heights are multiples of the 48 nm M4 pitch, so the pins sit on tracks.
set matrix [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {get_full_name $cell}]]
set matrix_width 33.25
set matrix_height 46.8
set west_x $margin
set east_x [expr {$margin + floor(($core_width - $matrix_width) / 0.054) * 0.054}]
# The upper macros' first read pins lie 48 nm above their lower edge. Abutted, the router can't reach
# them without breaking M4 spacing to the macro below, so the two rows stand 0.96 um (20 M4 tracks) apart.
set matrix_gap 0.96
set lower_y [expr {round(($margin + ($core_height - 2 * $matrix_height - $matrix_gap) / 2) / 0.048) * 0.048}]
set upper_y [expr {$lower_y + $matrix_height + $matrix_gap}]
foreach cell $matrix {x y orient} [list \
    $west_x $upper_y MY \
    $east_x $upper_y R0 \
    $west_x $lower_y MY \
    $east_x $lower_y R0] {
  place_macro -macro_name $cell -location [list $x $y] -orientation $orient -exact
}

# region map
# South end of the channel, pins to the west beside the crossbars.
set map [get_full_name [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]]
set channel_middle [expr {($west_x + $matrix_width + $east_x) / 2}]
set map_x [expr {$margin + round(($channel_middle - 16.72 / 2 - $margin) / 0.054) * 0.054}]
set map_y [expr {ceil($margin / 0.048) * 0.048}]
place_macro -macro_name $map -location [list $map_x $map_y] -orientation R0 -exact

# taps
# 2 um of halo keeps the rows off the macro pins; a 25 um step stays inside the kit's 30 um rule.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 2 -halo_width_y 2

# power grid
source flow/pdn.tcl

# pins
source flow/pins.tcl

# scan flops
source flow/scan_swap.tcl
global_connect

report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
