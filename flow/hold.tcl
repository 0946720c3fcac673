# Hold repair at SS and FF
# The SRAMs ask 50 ps of hold at every pin, and their 1,088 write data pins take most of the repair.
# The kit's delay cells (HB*xp67, barred with the other thin cells) do that with a quarter of the cells
# that plain buffers need. Hold is padded by 10 ps, because flat timing of the top reads block hold a
# few ps worse than the block alone.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
