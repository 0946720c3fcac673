# The three paths that cross the die in one cycle, worst per endpoint, summary into the log

set report $build/${cross_stage}_cross_paths.rpt
set paths [list \
  "DRAM-side read valid to the unit write ready" \
    [get_cells {u_channel_*.read_valid*}] [get_ports unit_wr_ready*] \
  "stall to the input readies" \
    [get_cells {u_channel_*.u_read_output.hold*}] [get_ports {unit_wr_ready* dram_rd_ready*}] \
  "stall to the slice hold pins" \
    [get_cells {u_channel_*.u_read_output.hold*}] [get_pins u_slice_*/hold] \
  "channel controllers to the root gate enables" \
    [all_registers] [get_pins {u_root_gate_*.u_icg/ENA}] \
]

set file [open $report w]
close $file
foreach {title from to} $paths {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "no cells or pins for the path: $title"
  }
  puts "cross-die path: $title"
  report_checks -path_delay max -from $from -to $to -format end -group_path_count 8 -endpoint_path_count 1 \
    -digits 1
  set file [open $report a]
  puts $file "\n=== $title"
  close $file
  report_checks -path_delay max -from $from -to $to -fields {slew cap fanout} -digits 1 >> $report
}
