# Synthesis of a level that holds hardened blocks, with gatesyn
# gatesyn tools/synth_top.tcl TOP SDC NETLIST STAGES_DIR BLOCK_LIBERTY RTL_FILES...
# The blocks are cells of their own Liberty views, so their RTL is not among the files. With - for the
# view, the block is a black box and its RTL file gives the ports.
lassign $argv top sdc netlist stages block_liberty
set sources [lrange $argv 5 end]

set_thread_count 4

# libraries: slow corner, RVT first, macros and blocks last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib
if {$block_liberty ne "-"} {
  read_liberty $block_liberty
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
source $platform/setRC.tcl

# same cell rules as the blocks: every flop has a scan twin and stays RVT
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
  DFFHQNx*_ASAP7_75t_L DFFHQNx*_ASAP7_75t_SL DFFLQNx*_ASAP7_75t_L DFFLQNx*_ASAP7_75t_SL
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Without a block view (an early check before the block is routed) the block is a black box with the
# ports of its RTL.
set boxes {}
if {$block_liberty eq "-"} {
  set boxes [list -blackbox ecc_slice]
}
read_rtl -top $top {*}$boxes {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set_dont_touch $cell
  }
}

synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
