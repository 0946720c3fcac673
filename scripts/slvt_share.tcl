# SLVT share of one level's standard cells, from its DEF
source [file join [file dirname [info script]] read_layout.tcl]

set limit_pct 28.0

# Taps, fill and decap count at no level, and hardened blocks count at their own.
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    puts "no threshold flavour in cell [$master getName] ([$inst getName])"
    exit 1
  }
  dict incr counts $flavour
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "no standard cells in $::env(CHECK_DEF)"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%-3s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "FIGURE slvt_pct %.1f limit %g %s" $share $limit_pct $verdict]
exit [expr {$verdict ne "PASS"}]
