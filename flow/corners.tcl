# Libraries of the slice at the corners in $corners (SS, TT, FF), one scene each
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8
source tools/layout.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef

# The FF corner has two SIMPLE libraries of different dates: take the one that sign-off reads.
set lib_dir $platform/lib/NLDM
set lib_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    dict for {group date} $lib_dates {
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
    }
  }
  # The SRAMs have a typical view only, which stands at every corner.
  read_liberty {*}$scene $lib_dir/fakeram7_64x256.lib
  read_liberty {*}$scene $lib_dir/fakeram_256x64.lib
}
