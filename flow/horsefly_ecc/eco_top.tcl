# Top of the ECO revision: the base top's routed layout over the ECO slice, written as a layout of its
# own so that sign-off compares it with the base top
set corners {SS}
source flow/corners.tcl
read_lef $::env(SLICE_VIEWS)/ecc_slice.lef
read_def $::env(BASE_DIR)/final.def

write_db $build/final.odb
write_def $build/final.def
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v
