# Picture of the routed top from its DEF, with the slices as their abstracts
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef build/ecc_slice/views/ecc_slice.lef
read_def $::env(PICTURE_DEF)

# signal routing over the slices and cells, without fillers, tracks and the supply straps
set view {}
foreach control {Rows/* Tracks/* Instances/Physical/* Nets/Power Nets/Ground} {
  lappend view -display_option [list $control false]
}
save_image -width 1600 {*}$view $::env(PICTURE_PNG)
