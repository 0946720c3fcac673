# horsefly_ecc, scan shift mode (ps, fF)

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift holds scan_en high, so every flop takes SI and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the variation of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set register_side [at_mean_arrival clk_reg]

# north edge: unit streams, 30% of the shift period
set_input_delay {*}$core_side -max 3000 [get_ports {unit_wr_valid* unit_wr_region* unit_wr_data* unit_rd_ready*}]
set_input_delay {*}$core_side -min 0 [get_ports {unit_wr_valid* unit_wr_region* unit_wr_data* unit_rd_ready*}]
set_output_delay {*}$core_side -max 3000 [get_ports {unit_wr_ready* unit_rd_valid* unit_rd_poison* unit_rd_data*}]
set_output_delay {*}$core_side -min 0 [get_ports {unit_wr_ready* unit_rd_valid* unit_rd_poison* unit_rd_data*}]

# south edge: DRAM streams
set_input_delay {*}$core_side -max 3000 [get_ports {dram_rd_valid* dram_rd_region* dram_rd_data* dram_wr_ready*}]
set_input_delay {*}$core_side -min 0 [get_ports {dram_rd_valid* dram_rd_region* dram_rd_data* dram_wr_ready*}]
set_output_delay {*}$core_side -max 3000 [get_ports {dram_rd_ready* dram_wr_valid* dram_wr_data*}]
set_output_delay {*}$core_side -min 0 [get_ports {dram_rd_ready* dram_wr_valid* dram_wr_data*}]

# west edge: register port
set_input_delay {*}$register_side -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_side -max 4000 [get_ports {reg_ack reg_rdata* reg_error}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata* reg_error}]

# east edge: scan
# Chain 63 holds the register port's flops and shifts on clk_reg, so its two ports are timed against
# clk_reg. Against clk_core its input met the clk_reg flops under the crossing's bound instead.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 63} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_side -max 3000 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 3000 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$register_side -max 3000 [get_ports {scan_in[63]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[63]}]
set_output_delay {*}$register_side -max 3000 [get_ports {scan_out[63]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[63]}]

# asynchronous resets
# Each reset may change at any time and enters only synchronizers, so it is bounded to one period of its domain
# instead of a port budget, and its hold check is dropped. rst_reg_n also has a synchronizer on clk_core, through
# which the core side sees the register side in reset; the clk_reg period bounds that branch too.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# clk_reg to clk_core
# The request crosses through a two-stage synchronizer while address and data stay held by the handshake. One
# clk_core period bounds every bit of the crossing, so the held fields settle before the synchronized request is seen.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# clk_core to clk_reg
# Acknowledge and status go back through a synchronizer on clk_reg, and read data is held until the request
# falls. The same bound keeps the read data ahead of the synchronized acknowledge.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
