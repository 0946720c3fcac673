# Slice views for the top: LEF abstract and one corner's Liberty model (CORNER: SS, TT or FF)
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set name ${design}_[string tolower $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $build/views
file mkdir $views
set_thread_count 8

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef

# Only this corner's cells are loaded: with several corners in one session every model would get the
# slow clock-to-output. The SRAMs have one view for all corners.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_def $::env(LAYOUT_DEF)
source $platform/setRC.tcl

# abstract, once, with the slow model
# Every layer that the slice uses (M1 to M6) is blocked over its whole outline, so that the top routes
# over it on M7 only and reaches the edge pins from the channels.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the model (about 25 ps), so the
# model is written from a copy of the constraints without set_driving_cell.
set source [open $::env(SDC_FILE)]
set copy [open $views/${name}_model.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trimleft $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $views/${name}_model.sdc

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

# timing model
write_timing_model -library_name $name $views/$name.lib
puts "slice view $name from $::env(LAYOUT_DEF), placed: $placed"
