include = "signoff/horsefly_ecc.limits.toml"
design = "designs/horsefly_ecc.json"
patience = 3

[files]
synth = "build/horsefly_ecc/synth.v"
def = "build/horsefly_ecc/final.def"
gds = "build/horsefly_ecc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/horsefly_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/horsefly_ecc_shift.sdc"]

[[macro]]
name = "ecc_slice"
lef = "build/ecc_slice/views/ecc_slice.lef"
gds = "build/ecc_slice/final.gds"
lib = { slow = "build/ecc_slice/views/ecc_slice_ss.lib", typical = "build/ecc_slice/views/ecc_slice_tt.lib", fast = "build/ecc_slice/views/ecc_slice_ff.lib" }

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
