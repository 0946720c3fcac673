# Horsefly-ECC

Horsefly-ECC is the host-ECC and device-remap datapath of a near-memory MRDIMM
buffer. It sits between the buffer's compute unit and the DRAM controller data
paths of four pseudo-channels. On writes it adds the host's RS(10,8) chipkill
check symbols to every 64-bit codeword and scatters the ten symbols over the
x4 devices through a per-region permutation. On reads it gathers them back,
recomputes the syndrome, and poisons every line with a nonzero syndrome. The
check matrix (64 variants) and the region map are loaded by firmware through
a register port.

The block is built in ASAP7 for `clk_core` at 1.0 GHz: eight identical
hardened slices (`ecc_slice`, 5 SRAM macros each) under one top level
(`horsefly_ecc`), 613.44 x 306.72 um.

<img src="runs/horsefly_ecc_routed.png" width="640" alt="routed top level: eight slices in two rows of four, port-register bands north and south">

## Status

RTL freeze is declared at commit 99554d6 (`doc/specification.rst`, which also
derives the outline and the die area of 188,154 um2). Later RTL changes need a
reason from a sign-off report, a review finding or a failing test.

The first full pass is done: `make signoff` builds both levels from an empty
build folder to GDS and hand-off views, runs the sign-off command whole on the
slice and then on the top, and then the project's own checks. The figures
below are from its last run, run H (`make signoff` at c7eeb83 from an empty
build folder), recorded in `runs/horsefly_ecc_first_pass.rst`,
`runs/checks.rst` and the report excerpts `runs/ecc_slice_signoff.txt` and
`runs/horsefly_ecc_signoff.txt`.

- The slice is signed off: `SIGNOFF PASS ecc_slice` (27 checks), in runs D to
  H alike, on a core of 132.73 x 132.84 um at 52.07% utilization.
- The top is signed off: `SIGNOFF PASS horsefly_ecc` (29 checks), after a
  scripted ECO stage on the routed database (`top-eco`).
- Every one of the project's own checks passes on run H, the flat `clk_core`
  skew included (52.8 ps at SS, 49.4 ps at FF).
- Open: the functional ECO has not been started. The die area is stated in
  the specification, but the locked limits hold no goal on `die_area_um2`
  yet.

`signoff/pending` is empty.

| target (specification) | limit | measured | run | state |
|---|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, 30 ps uncertainty | 0 ps | slice +77.0 ps; top +8.1 ps; flat +0.4 ps | sign-off run H; `make flat-timing` run H | met |
| hold at FF, 8 ps uncertainty | 0 ps | slice +12.4 ps; top +5.5 ps; flat +5.2 ps | run H | met |
| `clk_reg` 100 MHz, modes func and shift | 0 ps | shift setup at SS +5.78 ns (top, sign-off), +5.44 ns flat | run H | met |
| outline 2:1, channels at most 12 um | 2:1, 12 um | 613.44 x 306.72 um; channels 11.988 and 11.88 um | run H | met |
| slice utilization | 52% | 52.07% (sign-off), 52.1% (`make utilization`) | run H | met |
| SLVT share | 28% | slice 0.3%, top 5.6% | `make slvt-share`, run H | met |
| `clk_core` skew across the hierarchy | 100 ps | 52.8 ps at SS, 49.4 ps at FF (flat); sign-off's own figure 43.8 ps | `make clock-skew`, run H | met |
| standard-cell idle power against workload | 15% | top 5.1%, slice 0.7% | `make idle-power`, run H | met |
| static IR drop, 2.0% top and 1.0% slice | 2.0%, 1.0% | top 1.29%, slice 0.17% | run H | met |
| throughput, sustained workload | 102.4 B/cycle | 121.54 B/cycle | bench | met |
| cells | plan corrected to about 13,000 a slice, 27,000 top | synthesis 13,329 standard cells a slice (13,334 with the SRAMs), 27,000 top, 133,632 in all | sign-off `size`, run H | met |
| testbench, coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 100%, branches 98.5%; mutants 100% and 95% (one known survivor, `tb/README.rst`) | run H, CI | met |
| DRC, LVS, gate simulation, scan shift, four-state power-up | | all pass at both levels | run H | met |
| functional ECO | 200 cells a slice | not started | | open |

Where the sign-off command cannot judge something, the project's own scripts
(`scripts/checks.mk`, records in `runs/checks.rst`) stand in: scan shift through
every chain, four-state power-up, flat timing and skew across the hierarchy,
idle power, SLVT share and slice utilization. Their misses carry keys without a
colon in `signoff/pending`.

## Using the repository

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the testbench, coverage and mutants of both levels on the RTL, the
slice flow through placement with its flow checks, floorplan check and
equivalence proof, and the early constraint check of both levels.

    make signoff

rebuilds both levels from a clean checkout to GDS and hand-off views, runs the
sign-off command on each level, then the project's own checks (scan shift,
four-state power-up, flat timing and skew across the hierarchy, idle power,
SLVT share, utilization). A failed sign-off run does not stop the steps after
it; the target fails at the end. Single stages are `make synth | floorplan |
place | cts | route | final | views LEVEL=ecc_slice` and `make top-synth |
top-floorplan | top-place | top-cts | top-route | top-eco | top-final |
top-views`. `top-eco` is the scripted ECO on the routed top (setup and clock
slew by sizing, clock leaf balance and new mids for far late leaves, then only
the changed nets routed again).
Each stage is redone when the content of its inputs changes. Run H took 72
minutes on 15 cores, one sign-off run at a time.

The project needs the machine's `signoff` command (its sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA, KLayout,
Verilator and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

| folder | content |
|---|---|
| `rtl/` | the design, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench (`tb/README.rst`) |
| `constraints/` | SDC of each level and mode |
| `flow/`, `tools/` | layout scripts and the tool layer |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
