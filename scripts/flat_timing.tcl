# Both levels timed flat at one corner in one mode, with the parasitics of every level
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set design $::env(FLAT_DESIGN)
set report_dir $::env(FLAT_REPORTS)
set skew_limit_ps 100.0

set instance_spefs [expr {[info exists ::env(FLAT_INSTANCE_SPEFS)] ? $::env(FLAT_INSTANCE_SPEFS) : {}}]
set sdc constraints/${design}_$mode.sdc
foreach file [concat $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) [dict values $instance_spefs] $sdc] {
  if {![file readable $file]} {
    puts "missing input: $file"
    exit 1
  }
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count 4
}

# libraries
# A layout tool needs the abstracts before it reads a netlist; sta does not.
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info commands read_lef] ne ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $platform/lef/fakeram_256x64.lef
}

# The FF corner has two SIMPLE libraries of different dates: the older one is the one sign-off reads.
set lib_dir $platform/lib/NLDM
set lib_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  dict for {group date} $lib_dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

# design, constraints and parasitics
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $design
# Parasitics come before the constraints: the port budgets count from the register at the mean clock
# arrival, which the constraints choose as they are read. Chosen without wires, that was a slice register
# behind its write output gate, 30 ps later than the mean with wires.
foreach spef $::env(FLAT_SPEF) {
  read_spef $spef
}
dict for {instance spef} $instance_spefs {
  read_spef -path $instance $spef
}
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists core_side]} {
  puts "port budgets of clk_core count from [get_full_name [lindex $core_side end]]"
}

# slack
set name [string tolower ${mode}_$corner]
set failures 0
foreach {side kind} {max setup min hold} {
  set slack [worst_slack -$side]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  incr failures [expr {$verdict ne "PASS"}]
  puts [format "FIGURE flat_%s_slack_%s_ps %.1f limit 0 %s" $kind $name $slack $verdict]
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $report_dir/${kind}_$name.rpt

  # failing endpoints by level, and the worst inside the slices
  set top_count 0
  set slice_ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set end_slack [sta::time_sta_ui [$path_end slack]]
    if {$end_slack >= 0} {
      continue
    }
    set endpoint [get_full_name [$path_end pin]]
    if {[string match u_slice_* $endpoint]} {
      lappend slice_ends [list $end_slack $endpoint]
    } else {
      incr top_count
    }
  }
  puts "$kind endpoints failing: $top_count at the top, [llength $slice_ends] in the slices"
  foreach entry [lrange [lsort -real -index 0 $slice_ends] 0 4] {
    puts [format "  %8.1f ps %s" {*}$entry]
    report_checks -path_delay $side -to [get_pins [lindex $entry 1]] -format full -digits 1 \
      >> $report_dir/${kind}_$name.rpt
  }
}

# Every register must be reached by a clock, or the slack above would leave it out.
set unclocked [llength [all_registers -clock_pins]]
foreach clock [all_clocks] {
  incr unclocked -[llength [all_registers -clock $clock -clock_pins]]
}
set verdict [expr {$unclocked == 0 ? "PASS" : "FAIL"}]
incr failures [expr {$verdict ne "PASS"}]
puts [format "FIGURE flat_unclocked_registers_%s %d limit 0 %s" $name $unclocked $verdict]

# clk_core skew
# The spread of the late rising arrival over every clk_core sink: the top's flops, the slices' flops and the
# SRAMs' clock pins, in the functional mode, where the clock gates follow their enables.
if {$mode eq "func"} {
  set sinks {}
  set macro_pins {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set sinks [get_full_name $pin] $pin
        dict set macro_pins [get_full_name $pin] 1
      }
    }
  }
  set arrivals {}
  set missing 0
  dict for {pin_name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr missing
      continue
    }
    lappend arrivals [list $arrival $pin_name]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  if {$missing || [llength $arrivals] < 2} {
    puts "clk_core skew: $missing of [dict size $sinks] sinks have no clock arrival"
    puts [format "FIGURE clk_core_skew_%s_ps unknown limit %g FAIL" [string tolower $corner] $skew_limit_ps]
    incr failures
  } else {
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts [format "clk_core sinks %d: earliest %.1f ps at %s, latest %.1f ps at %s" \
      [llength $arrivals] $earliest $earliest_pin $latest $latest_pin]
    set skew [expr {$latest - $earliest}]
    set verdict [expr {$skew <= $skew_limit_ps ? "PASS" : "FAIL"}]
    incr failures [expr {$verdict ne "PASS"}]
    puts [format "FIGURE clk_core_skew_%s_ps %.1f limit %g %s" [string tolower $corner] $skew $skew_limit_ps $verdict]
    set file [open $report_dir/arrivals_$name.txt w]
    foreach entry $arrivals {
      puts $file [format "%8.1f %s" {*}$entry]
    }
    close $file

    # spread by group: the top's own sinks, each slice's flops and each slice's SRAMs
    set groups {}
    foreach entry $arrivals {
      lassign $entry arrival pin_name
      set group [lindex [split $pin_name /] 0]
      if {![string match u_slice_* $group]} {
        set group top
      }
      if {[dict exists $macro_pins $pin_name]} {
        append group " SRAMs"
      }
      if {![dict exists $groups $group]} {
        dict set groups $group [list $arrival $arrival 0]
      }
      lassign [dict get $groups $group] low high count
      dict set groups $group [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
    }
    foreach group [lsort [dict keys $groups]] {
      lassign [dict get $groups $group] low high count
      puts [format "  %-16s %6d sinks %7.1f to %7.1f ps" $group $count $low $high]
    }
  }
}

exit [expr {$failures > 0}]
