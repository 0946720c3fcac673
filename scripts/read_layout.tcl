# Kit, macro and block abstracts, then the layout DEF named by CHECK_DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef

# Hardened blocks come as abstracts, listed in CHECK_LEFS.
set layout_files [list $::env(CHECK_DEF)]
if {[info exists ::env(CHECK_LEFS)]} {
  lappend layout_files {*}$::env(CHECK_LEFS)
}
foreach file $layout_files {
  if {![file readable $file]} {
    puts "missing input: $file"
    exit 1
  }
}
foreach lef [lrange $layout_files 1 end] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
