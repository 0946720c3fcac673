# One slice partition of Horsefly-ECC, from the block implementation specification
kind = "block"
kit = "asap7"
cells = 44000                     # twice the planned 22,000 cells of one slice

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

[limits]
ir_drop_pct = 1.0                 # the slice's share of the 3% rail budget; the top holds the other 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x64 = 2.0 }

# Slice outline at RTL freeze: the routed slice at 52% utilization (134.892 x 135.0 um die)
[[goal]]
figure = "die_area_um2"
max = 18211
