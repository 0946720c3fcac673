# Timing, area and clock balance of a top stage at each loaded corner

# middle of the early and late arrival of the clock's rising edge at a pin, or "" where none reaches it
proc clock_arrival_at {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# The top's registers should see clk_core when the slices' own registers do: at the slice clock pin
# plus the slice's insertion delay, which its timing model holds as the clock tree path.
proc report_clock_balance {corners} {
  puts "clock tree"
  foreach corner $corners {
    set pins {}
    foreach pin [get_pins u_slice_*/clk_core] {
      lappend pins [clock_arrival_at $pin $corner clk_core]
    }
    set pins [lsort -real $pins]
    set gates {}
    foreach pin [get_pins u_root_gate_*.u_icg/CLK] {
      lappend gates [clock_arrival_at $pin $corner clk_core]
    }
    set gates [lsort -real $gates]
    set registers [lsort -real [dict values [dict get [::clock_arrival::sinks clk_core] $corner]]]
    puts [format "clock %s: top registers at %.1f ps (%.1f to %.1f, clk_reg %.1f), root gates %.1f to %.1f ps, slice pins %.1f to %.1f ps" \
      $corner [mean_clock_arrival clk_core $corner] [lindex $registers 0] [lindex $registers end] \
      [mean_clock_arrival clk_reg $corner] [lindex $gates 0] [lindex $gates end] [lindex $pins 0] [lindex $pins end]]
  }
  puts "skew of the top's registers"
  report_clock_skew -digits 1
  puts "skew with the slices' insertion delay"
  report_clock_skew -include_internal_latency -digits 1
}

proc report_top_stage {stage corners} {
  global build
  puts "$stage timing"
  foreach corner $corners {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/${stage}_paths.rpt
  report_checks -path_delay max -format end -group_path_count 40 -digits 1 >> $build/${stage}_paths.rpt
  report_checks -path_delay min -format end -group_path_count 40 -digits 1 >> $build/${stage}_paths.rpt
}
