model/ecc_code_pkg.sv
model/horsefly_ecc_model_pkg.sv
rtl/ecc_channel.sv
rtl/ecc_check_array.sv
rtl/ecc_clock_gate.sv
rtl/ecc_config.sv
rtl/ecc_dram_queue.sv
rtl/ecc_error_counter.sv
rtl/ecc_map_ram.sv
rtl/ecc_matrix_ram.sv
rtl/ecc_permute.sv
rtl/ecc_read_output.sv
rtl/ecc_reg_port.sv
rtl/ecc_slice.sv
rtl/ecc_slice_lane.sv
rtl/ecc_slice_staging.sv
rtl/ecc_sync.sv
rtl/ecc_unpermute.sv
rtl/horsefly_ecc.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x256.sv
tb/horsefly_ecc_tb.sv
