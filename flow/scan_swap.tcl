# Scan flops: every DFFHQN becomes the SDFH of its size and threshold, in place and under its name
# SDFH has pins of its own (SE, SI), so each flop is rebuilt rather than swapped. SE goes to scan_en,
# and SI stays open until the chains are stitched after the first placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  lappend connections SE $scan_enable
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan flops: $swapped"
