# Picture of a routed level, from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# signal routing over the macros and cells, without fillers, tracks and the supply straps
set view {}
foreach control {Rows/* Tracks/* Instances/Physical/* Nets/Power Nets/Ground} {
  lappend view -display_option [list $control false]
}
save_image -width 1000 {*}$view $::env(PICTURE_PNG)
