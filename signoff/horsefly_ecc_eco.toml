include = "signoff/horsefly_ecc.limits.toml"
name = "horsefly_ecc-eco"
design = "build/eco/designs/horsefly_ecc.json"
patience = 3

# ECO revision: the base top's routed layout over the ECO slice, written as a layout of its own
[files]
synth = "build/horsefly_ecc/synth.v"
def = "build/horsefly_ecc_eco/final.def"
gds = "build/horsefly_ecc_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/horsefly_ecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/horsefly_ecc_shift.sdc"]

[[macro]]
name = "ecc_slice"
lef = "build/ecc_slice_eco/views/ecc_slice.lef"
report = "build/signoff/ecc_slice-eco/report.json"
gds = "build/ecc_slice_eco/final.gds"
lib = { slow = "build/ecc_slice_eco/views/ecc_slice_ss.lib", typical = "build/ecc_slice_eco/views/ecc_slice_tt.lib", fast = "build/ecc_slice_eco/views/ecc_slice_ff.lib" }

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

# Clock-domain crossings of the register port and the two resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "the core reset enters only its two-stage synchronizer u_core_reset_sync on clk_core, and every flop behind it uses the synchronized reset"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
reason = "the register-port reset enters its two-stage synchronizer u_reg_reset_sync on clk_reg, behind which every flop uses the synchronized reset, and a second one, u_config.u_register_reset_sync on clk_core, through which the core side sees the register side in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.flag_acknowledge"]
reason = "the forwarded request and the acknowledge of the core reset flag are four-phase levels from clk_reg, each into a two-stage synchronizer in u_config"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data"]
reason = "the handshake holds them from before the request rises until the acknowledge has come back, and u_config latches them through u_request_gate, whose enable follows the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.busy", "u_config.reset_flag"]
reason = "acknowledge, busy and the core reset flag are four-phase levels from clk_core, each into a two-stage synchronizer in u_reg_port"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_data", "u_config.error"]
reason = "they are written before the acknowledge rises and held until the request falls, and u_reg_port loads them only while the synchronized acknowledge is high"

# The top is frozen: only the inside of the slice under it is the ECO's, so the top's netlist, clock tree,
# placement, pins and every layer stay as in the base.
[frozen]
start = "build/horsefly_ecc/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline", "base_layers"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[power]
workload = "test=workload,seed=1"

# One source point at each bump site over the block, on the M9 strap of its rail. VDD bumps stand at
# (31.08 + 40i, 16.08 + 40j) um for i = 0 to 14 and j = 0 to 7, VSS bumps at (11.08 + 40i, 36.08 + 40j)
# um for i = 0 to 15 and j = 0 to 6.
sources.VDD = [
  ["M9", 31.08, 16.08], ["M9", 71.08, 16.08], ["M9", 111.08, 16.08], ["M9", 151.08, 16.08], ["M9", 191.08, 16.08],
  ["M9", 231.08, 16.08], ["M9", 271.08, 16.08], ["M9", 311.08, 16.08], ["M9", 351.08, 16.08], ["M9", 391.08, 16.08],
  ["M9", 431.08, 16.08], ["M9", 471.08, 16.08], ["M9", 511.08, 16.08], ["M9", 551.08, 16.08], ["M9", 591.08, 16.08],
  ["M9", 31.08, 56.08], ["M9", 71.08, 56.08], ["M9", 111.08, 56.08], ["M9", 151.08, 56.08], ["M9", 191.08, 56.08],
  ["M9", 231.08, 56.08], ["M9", 271.08, 56.08], ["M9", 311.08, 56.08], ["M9", 351.08, 56.08], ["M9", 391.08, 56.08],
  ["M9", 431.08, 56.08], ["M9", 471.08, 56.08], ["M9", 511.08, 56.08], ["M9", 551.08, 56.08], ["M9", 591.08, 56.08],
  ["M9", 31.08, 96.08], ["M9", 71.08, 96.08], ["M9", 111.08, 96.08], ["M9", 151.08, 96.08], ["M9", 191.08, 96.08],
  ["M9", 231.08, 96.08], ["M9", 271.08, 96.08], ["M9", 311.08, 96.08], ["M9", 351.08, 96.08], ["M9", 391.08, 96.08],
  ["M9", 431.08, 96.08], ["M9", 471.08, 96.08], ["M9", 511.08, 96.08], ["M9", 551.08, 96.08], ["M9", 591.08, 96.08],
  ["M9", 31.08, 136.08], ["M9", 71.08, 136.08], ["M9", 111.08, 136.08], ["M9", 151.08, 136.08], ["M9", 191.08, 136.08],
  ["M9", 231.08, 136.08], ["M9", 271.08, 136.08], ["M9", 311.08, 136.08], ["M9", 351.08, 136.08], ["M9", 391.08, 136.08],
  ["M9", 431.08, 136.08], ["M9", 471.08, 136.08], ["M9", 511.08, 136.08], ["M9", 551.08, 136.08], ["M9", 591.08, 136.08],
  ["M9", 31.08, 176.08], ["M9", 71.08, 176.08], ["M9", 111.08, 176.08], ["M9", 151.08, 176.08], ["M9", 191.08, 176.08],
  ["M9", 231.08, 176.08], ["M9", 271.08, 176.08], ["M9", 311.08, 176.08], ["M9", 351.08, 176.08], ["M9", 391.08, 176.08],
  ["M9", 431.08, 176.08], ["M9", 471.08, 176.08], ["M9", 511.08, 176.08], ["M9", 551.08, 176.08], ["M9", 591.08, 176.08],
  ["M9", 31.08, 216.08], ["M9", 71.08, 216.08], ["M9", 111.08, 216.08], ["M9", 151.08, 216.08], ["M9", 191.08, 216.08],
  ["M9", 231.08, 216.08], ["M9", 271.08, 216.08], ["M9", 311.08, 216.08], ["M9", 351.08, 216.08], ["M9", 391.08, 216.08],
  ["M9", 431.08, 216.08], ["M9", 471.08, 216.08], ["M9", 511.08, 216.08], ["M9", 551.08, 216.08], ["M9", 591.08, 216.08],
  ["M9", 31.08, 256.08], ["M9", 71.08, 256.08], ["M9", 111.08, 256.08], ["M9", 151.08, 256.08], ["M9", 191.08, 256.08],
  ["M9", 231.08, 256.08], ["M9", 271.08, 256.08], ["M9", 311.08, 256.08], ["M9", 351.08, 256.08], ["M9", 391.08, 256.08],
  ["M9", 431.08, 256.08], ["M9", 471.08, 256.08], ["M9", 511.08, 256.08], ["M9", 551.08, 256.08], ["M9", 591.08, 256.08],
  ["M9", 31.08, 296.08], ["M9", 71.08, 296.08], ["M9", 111.08, 296.08], ["M9", 151.08, 296.08], ["M9", 191.08, 296.08],
  ["M9", 231.08, 296.08], ["M9", 271.08, 296.08], ["M9", 311.08, 296.08], ["M9", 351.08, 296.08], ["M9", 391.08, 296.08],
  ["M9", 431.08, 296.08], ["M9", 471.08, 296.08], ["M9", 511.08, 296.08], ["M9", 551.08, 296.08], ["M9", 591.08, 296.08],
]
sources.VSS = [
  ["M9", 11.08, 36.08], ["M9", 51.08, 36.08], ["M9", 91.08, 36.08], ["M9", 131.08, 36.08], ["M9", 171.08, 36.08],
  ["M9", 211.08, 36.08], ["M9", 251.08, 36.08], ["M9", 291.08, 36.08], ["M9", 331.08, 36.08], ["M9", 371.08, 36.08],
  ["M9", 411.08, 36.08], ["M9", 451.08, 36.08], ["M9", 491.08, 36.08], ["M9", 531.08, 36.08], ["M9", 571.08, 36.08],
  ["M9", 611.08, 36.08], ["M9", 11.08, 76.08], ["M9", 51.08, 76.08], ["M9", 91.08, 76.08], ["M9", 131.08, 76.08],
  ["M9", 171.08, 76.08], ["M9", 211.08, 76.08], ["M9", 251.08, 76.08], ["M9", 291.08, 76.08], ["M9", 331.08, 76.08],
  ["M9", 371.08, 76.08], ["M9", 411.08, 76.08], ["M9", 451.08, 76.08], ["M9", 491.08, 76.08], ["M9", 531.08, 76.08],
  ["M9", 571.08, 76.08], ["M9", 611.08, 76.08], ["M9", 11.08, 116.08], ["M9", 51.08, 116.08], ["M9", 91.08, 116.08],
  ["M9", 131.08, 116.08], ["M9", 171.08, 116.08], ["M9", 211.08, 116.08], ["M9", 251.08, 116.08], ["M9", 291.08, 116.08],
  ["M9", 331.08, 116.08], ["M9", 371.08, 116.08], ["M9", 411.08, 116.08], ["M9", 451.08, 116.08], ["M9", 491.08, 116.08],
  ["M9", 531.08, 116.08], ["M9", 571.08, 116.08], ["M9", 611.08, 116.08], ["M9", 11.08, 156.08], ["M9", 51.08, 156.08],
  ["M9", 91.08, 156.08], ["M9", 131.08, 156.08], ["M9", 171.08, 156.08], ["M9", 211.08, 156.08], ["M9", 251.08, 156.08],
  ["M9", 291.08, 156.08], ["M9", 331.08, 156.08], ["M9", 371.08, 156.08], ["M9", 411.08, 156.08], ["M9", 451.08, 156.08],
  ["M9", 491.08, 156.08], ["M9", 531.08, 156.08], ["M9", 571.08, 156.08], ["M9", 611.08, 156.08], ["M9", 11.08, 196.08],
  ["M9", 51.08, 196.08], ["M9", 91.08, 196.08], ["M9", 131.08, 196.08], ["M9", 171.08, 196.08], ["M9", 211.08, 196.08],
  ["M9", 251.08, 196.08], ["M9", 291.08, 196.08], ["M9", 331.08, 196.08], ["M9", 371.08, 196.08], ["M9", 411.08, 196.08],
  ["M9", 451.08, 196.08], ["M9", 491.08, 196.08], ["M9", 531.08, 196.08], ["M9", 571.08, 196.08], ["M9", 611.08, 196.08],
  ["M9", 11.08, 236.08], ["M9", 51.08, 236.08], ["M9", 91.08, 236.08], ["M9", 131.08, 236.08], ["M9", 171.08, 236.08],
  ["M9", 211.08, 236.08], ["M9", 251.08, 236.08], ["M9", 291.08, 236.08], ["M9", 331.08, 236.08], ["M9", 371.08, 236.08],
  ["M9", 411.08, 236.08], ["M9", 451.08, 236.08], ["M9", 491.08, 236.08], ["M9", 531.08, 236.08], ["M9", 571.08, 236.08],
  ["M9", 611.08, 236.08], ["M9", 11.08, 276.08], ["M9", 51.08, 276.08], ["M9", 91.08, 276.08], ["M9", 131.08, 276.08],
  ["M9", 171.08, 276.08], ["M9", 211.08, 276.08], ["M9", 251.08, 276.08], ["M9", 291.08, 276.08], ["M9", 331.08, 276.08],
  ["M9", 371.08, 276.08], ["M9", 411.08, 276.08], ["M9", 451.08, 276.08], ["M9", 491.08, 276.08], ["M9", 531.08, 276.08],
  ["M9", 571.08, 276.08], ["M9", 611.08, 276.08],
]
