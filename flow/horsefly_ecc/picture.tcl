# Picture of the top from its DEF, with the slices as their abstracts
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef build/ecc_slice/views/ecc_slice.lef
read_def $::env(PICTURE_DEF)

# slices, pins and the density of the placed cells
# Single cells are below a pixel at the die's scale, so the placement shows as a density map; the
# slices read as full.
set view {}
foreach control {Rows/* Tracks/* Nets/* Instances/Physical/* Misc/Regions} {
  lappend view -display_option [list $control false]
}
lappend view -display_option [list {Heat Maps/Placement Density} true]
gui::set_heatmap Placement ShowLegend 1
save_image -width 1600 {*}$view -display_option {Misc/Instances/Names true} $::env(PICTURE_PNG)
