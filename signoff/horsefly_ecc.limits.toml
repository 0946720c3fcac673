# Horsefly-ECC top level, from the block implementation specification
kind = "block"
kit = "asap7"
cells = 32000                     # twice the planned 16,000 cells of the top's own logic

# Clocks: the first entry that matches a clock and mode binds
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets: the first entry that matches a port and mode binds
[[timing.port]]
name = ["unit_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["dram_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in both modes, and the data ports while shifting
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% rail budget; each slice holds the other 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained workload over all four pseudo-channels against the 12,800 MT/s part (102.4 GB/s at 1.0 GHz)
[[goal]]
figure = "bench_bytes_per_cycle"
min = 102.4

# Outline at RTL freeze: routed slices at 52% utilization, 12 um channels, the port bands, 2:1
# (613.44 x 306.72 um in the specification's derivation)
[[goal]]
figure = "die_area_um2"
max = 188155
