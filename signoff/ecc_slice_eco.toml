include = "signoff/ecc_slice.limits.toml"
name = "ecc_slice-eco"
design = "build/eco/designs/ecc_slice.json"

# ECO revision: the routed spared base slice with the check inversion wired by script
[files]
synth = "build/ecc_slice_eco/synth.v"
def = "build/ecc_slice_eco/final.def"
gds = "build/ecc_slice_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecc_slice_shift.sdc"]

# Slice port budgets, derived from the top's timing in the specification
[[timing.port]]
name = ["unit_*", "dram_*", "hold"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_core_n", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload,seed=1"

# Metal-only change: every base cell, filler and clock wire stays, and V4 and above are untouched. The
# ECO only reconnects the spare XNORs beside the array output registers, on M1 to M4.
[frozen]
start = "build/ecc_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6"]

# the ECO's own limit
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
