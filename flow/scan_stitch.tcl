# Scan chains by location: the flops are walked in a serpentine through horizontal bands, and the walk
# is cut into one chain for each scan_in pin, in order. SDFH gives only QN, so each chain links QN to SI
# and inverts once for every flop.

set block [ord::get_db_block]
set band_height 8.64

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $along $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set length [expr {([llength $flops] + $chains - 1) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # Only scan_out is timed in functional mode, so the end of the walk nearer the pins ends the chain.
  set pin [lindex [$scan_out getBPins] 0]
  set pin_box [$pin getBBox]
  set distances {}
  foreach member [list [lindex $members 0] [lindex $members end]] {
    lassign [[lindex $member 2] getLocation] x y
    lappend distances [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
  }
  if {[lindex $distances 0] < [lindex $distances 1]} {
    set members [lreverse $members]
  }
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan outputs low. Take the tie off the port, drop the cells that only fed it,
  # and hang the port on the last flop.
  set old [$scan_out getNet]
  $scan_out disconnect
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [lindex [$old getITerms] 0]
    set cell [$driver getInst]
    set input "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old
    set old $input
  }
  $scan_out connect $net
  puts "scan chain $chain: [llength $members] flops"
}
