include = "signoff/ecc_slice.limits.toml"
design = "designs/ecc_slice.json"

[files]
synth = "build/ecc_slice/synth.v"
def = "build/ecc_slice/final.def"
gds = "build/ecc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecc_slice_shift.sdc"]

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
workload = "test=workload"
