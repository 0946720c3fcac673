# Picture of a placed level, from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# cells, macros, pins and the upper straps
set view {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Rows/* Tracks/* Instances/Physical/* Nets/Signal Nets/Power Nets/Ground} {
  lappend view -display_option [list $control false]
}
save_image -width 900 {*}$view -display_option {Misc/Instances/Names true} $::env(PICTURE_PNG)
