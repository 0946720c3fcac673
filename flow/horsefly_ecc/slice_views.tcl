# Slice views for the top: LEF abstract and slow-corner Liberty model
source flow/setup.tcl
set views $build/views
file mkdir $views

read_def $::env(LAYOUT_DEF)
source $platform/setRC.tcl

# abstract
# Every layer that the slice uses (M1 to M6) is blocked over its whole outline, so that the top routes
# over it on M7 only and reaches the edge pins from the channels.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the model (about 25 ps), so the
# model is written from a copy of the constraints without set_driving_cell.
set source [open $::env(SDC_FILE)]
set copy [open $views/${design}_model.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trimleft $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $views/${design}_model.sdc

# A placed slice gets wire estimates; a floorplan has no cell places, and its arcs hold cells only.
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# slow corner
# One corner is loaded in this session, so the clock-to-output arcs are the slow corner's own.
write_timing_model -library_name ${design}_ss $views/${design}_ss.lib
puts "slice views from $::env(LAYOUT_DEF), placed: $placed"
