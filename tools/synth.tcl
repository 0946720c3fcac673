# Synthesis of one level with gatesyn
# gatesyn tools/synth.tcl TOP SDC NETLIST STAGES_DIR RTL_FILES...
lassign $argv top sdc netlist stages
set sources [lrange $argv 4 end]

set_thread_count 4

# libraries: slow corner, RVT first, macros last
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

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram7_64x256.lef
read_lef -library $platform/lef/fakeram_256x64.lef
source $platform/setRC.tcl

# Every flop must have a scan twin (SDFH for DFFHQN) for the swap after the floorplan, and the flops stay RVT.
# Scan flops, latches and the weak cells that the kit bars for routability are left out too. FAx1 is
# barred because its sum output, taken as a three-input XOR in the parity trees, is slower than two XOR2.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
  DFFHQNx*_ASAP7_75t_L DFFHQNx*_ASAP7_75t_SL DFFLQNx*_ASAP7_75t_L DFFLQNx*_ASAP7_75t_SL
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* FAx1_ASAP7_75t_*
}

# registers keep their names and stored polarity for the register check and equivalence
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# keep every instantiated clock gate, also one that is always enabled
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
