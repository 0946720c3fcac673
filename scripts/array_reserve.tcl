# Setup reserve of the array output registers of the routed base slice at SS
#
# The metal-only ECO revision puts a spare XNOR2 into the D path of each of the 64 array output registers
# (check_2 and syndrome_2 of both lanes), and nothing can be resized then. The specification ("Timing of the
# array stage") keeps 90 ps of routed setup slack on every one of them in the base revision. This check times
# the slice's final netlist at SS with its extracted parasitics and the functional constraints, the clocks
# propagated, and fails when a register has less than the reserve, has no setup check, or is missing.
# The parasitics are the flow's extraction of the routed slice; sign-off extracts its own.
set reserve_ps 90.0
set expected_registers 64

set netlist $::env(RESERVE_NETLIST)
set spef $::env(RESERVE_SPEF)
set report $::env(RESERVE_REPORT)
set sdc constraints/ecc_slice_func.sdc
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    puts "missing input: $file"
    exit 1
  }
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# SS libraries, as the flat timing check reads them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $lib_dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_verilog $netlist
link_design ecc_slice
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# the registers' D pins, one setup path to each
set pins [get_pins -hierarchical {*u_lane.check_2*/D *u_lane.syndrome_2*/D} -quiet]
set failures 0
set slacks {}
set untimed {}
foreach pin $pins {
  set path [find_timing_paths -to $pin -path_delay max]
  set slack [expr {[llength $path] ? [get_property $path slack] : "none"}]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    lappend untimed [get_full_name $pin]
    continue
  }
  lappend slacks [list $slack [get_full_name $pin]]
}
set slacks [lsort -real -index 0 $slacks]

set file [open $report w]
foreach entry $slacks {
  puts $file [format "%8.1f %s" {*}$entry]
}
foreach name $untimed {
  puts $file "    none $name"
}
close $file

set count [llength $pins]
set verdict [expr {$count == $expected_registers ? "PASS" : "FAIL"}]
incr failures [expr {$verdict ne "PASS"}]
puts [format "FIGURE array_output_registers %d limit %d %s" $count $expected_registers $verdict]

foreach name $untimed {
  puts "no setup check at $name"
}
set verdict [expr {[llength $untimed] == 0 ? "PASS" : "FAIL"}]
incr failures [expr {$verdict ne "PASS"}]
puts [format "FIGURE array_output_registers_untimed %d limit 0 %s" [llength $untimed] $verdict]

if {[llength $slacks]} {
  puts "worst array output registers at SS:"
  foreach entry [lrange $slacks 0 4] {
    puts [format "  %8.1f ps %s" {*}$entry]
  }
  set worst [lindex $slacks 0 0]
  set verdict [expr {$worst >= $reserve_ps ? "PASS" : "FAIL"}]
  incr failures [expr {$verdict ne "PASS"}]
  puts [format "FIGURE array_output_setup_reserve_ss_ps %.1f limit %g %s" $worst $reserve_ps $verdict]
  report_checks -to [get_pins [lindex $slacks 0 1]] -path_delay max -format full -fields {slew cap fanout} -digits 1
} else {
  puts [format "FIGURE array_output_setup_reserve_ss_ps unknown limit %g FAIL" $reserve_ps]
  incr failures
}
exit [expr {$failures ? 1 : 0}]
