# ecc_slice, functional mode (ps, fF)

# clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional operation holds scan_en low, so every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival clk_core]

# north edge: unit side, from and to the top's port registers
set_input_delay {*}$outside -max 300 [get_ports {unit_wr_valid unit_wr_region* unit_wr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {unit_wr_valid unit_wr_region* unit_wr_data*}]
set_output_delay {*}$outside -max 300 [get_ports {unit_rd_valid unit_rd_poison unit_rd_data*}]
set_output_delay {*}$outside -min 0 [get_ports {unit_rd_valid unit_rd_poison unit_rd_data*}]

# south edge: DRAM side, from and to the top's port registers
set_input_delay {*}$outside -max 300 [get_ports {dram_rd_valid dram_rd_region* dram_rd_data*}]
set_input_delay {*}$outside -min 0 [get_ports {dram_rd_valid dram_rd_region* dram_rd_data*}]
set_output_delay {*}$outside -max 300 [get_ports {dram_wr_valid dram_wr_data*}]
set_output_delay {*}$outside -min 0 [get_ports {dram_wr_valid dram_wr_data*}]

# west edge: stall from the channel controller
set_input_delay {*}$outside -max 300 [get_ports hold]
set_input_delay {*}$outside -min 0 [get_ports hold]

# west edge: reset and table writes, broadcast over the die
set_input_delay {*}$outside -max 500 [get_ports {rst_core_n cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_core_n cfg_*}]

# west edge: scan, straight from the top's pins
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
