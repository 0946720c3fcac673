# Slice hand-off views at one corner: timing model, and the abstract from the slow session
set corner [string toupper $::env(CORNER)]
set corners [list $corner]
source flow/corners.tcl
read_db $build/final.odb
set views $build/views
file mkdir $views

# abstract
# Every layer that the slice uses (M1 to M6) is blocked over the whole outline, so the top crosses it
# on M7 and reaches the pins on the edges.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# constraints of the model
# A driving cell on the clock port would go into every arc of the model, so the model is timed from a
# copy of the constraints without set_driving_cell. scan_en is left free, so that the model keeps the
# shift paths for the top's scan mode beside the functional ones.
set source [open $::env(SDC_FILE)]
set copy [open $views/${design}_model.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trimleft $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $views/${design}_model.sdc
unset_case_analysis [get_ports scan_en]

# parasitics of this corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_[string tolower $corner].spef
read_spef $views/${design}_[string tolower $corner].spef

write_timing_model -library_name ${design}_[string tolower $corner] $views/${design}_[string tolower $corner].lib
# clock arrival at the registers and SRAMs, each the middle of its early and late arrival
set registers [lindex [dict values [::clock_arrival::sinks clk_core]] 0]
set times [lsort -real [dict values $registers]]
puts [format "insertion delay %s %.1f ps, registers %.1f to %.1f ps" $corner \
  [mean_clock_arrival clk_core] [lindex $times 0] [lindex $times end]]
foreach pin [get_pins *u_ram/clk] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    puts [format "sram clock %s %.1f ps" [get_full_name $pin] [expr {($early + $late) / 2}]]
  }
}
