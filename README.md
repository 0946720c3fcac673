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
derives the outline and the die area of 188,154 um2). The locked limits hold
that outline as goals (at most 188,155 um2 for the top and 18,211 um2 for the
slice). Later RTL changes need a reason from a sign-off report, a review
finding or a failing test.

The block comes in two revisions. The base revision ignores bit 63 of the
region map. The ECO revision inverts the check bits in regions that the bit
marks (`doc/interface.rst`). It is made as a script on the routed base slice,
with its RTL and bench changes as patches in `eco/`, and the top is the base
top over the ECO slice.

**Release 1.0** is the commit tagged `v1.0`. Its figures come from
one `make signoff SIGNOFF_FLAGS=--release` at cf535b9 from an empty build
folder (`runs/release_1_0.rst`). The commits after cf535b9 change documents
only. The same figures came first from runs J and E1 with `--record`
(`runs/horsefly_ecc_closure.rst`, `runs/ecc_slice_eco.rst`, `runs/checks.rst`),
and the release run repeated them exactly. Report excerpts are in
`runs/*_signoff.txt`.

- Base: `SIGNOFF PASS ecc_slice` (29 checks) and `SIGNOFF PASS horsefly_ecc`
  (30 checks), with the outline goals, at the release bars.
- ECO: `SIGNOFF PASS ecc_slice-eco` (30 checks, its `[frozen]` table and the
  200-cell goal included), 74 cells added and none moved, and
  `SIGNOFF PASS horsefly_ecc-eco` (31 checks).
- Every one of the project's own checks passes on both revisions, and each
  fails on its committed bad input (`make check-cases`).
- Not judged by sign-off: at the ECO top, its frozen check compares ports,
  netlist and clock tree against the base top's netlist. Placement, pins and
  outline are the base's by construction, because the ECO top's sign-off
  reads the base top's own DEF, and a start equal to the layout is refused
  (`runs/ecc_slice_eco.rst`).

`signoff/pending` is empty.

| target (specification) | limit | base revision | ECO revision | state |
|---|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, 30 ps uncertainty | 0 ps | slice +77.0 ps, top +9.9 ps, flat +5.5 ps | slice +76.9 ps, top +9.9 ps, flat +5.9 ps | met |
| hold at FF, 8 ps uncertainty | 0 ps | slice +12.4 ps, top +7.5 ps, flat +8.3 ps | slice +13.2 ps, top +7.5 ps, flat +8.3 ps | met |
| `clk_reg` 100 MHz, modes func and shift | 0 ps | shift setup at SS +5.47 ns (top), +5.44 ns flat | +5.47 ns (top), +5.44 ns flat | met |
| outline 2:1, channels at most 12 um | 2:1, 12 um | 613.44 x 306.72 um (188,154 um2); channels 11.988 and 11.88 um | the same | met |
| slice utilization | 52% | 52.07% (sign-off), 52.1% (own check) | 52.14% (sign-off), 52.1% (own check) | met |
| SLVT share | 28% | slice 0.3%, top 5.4% | slice 0.3%, top 5.4% | met |
| `clk_core` skew across the hierarchy | 100 ps | 54.0 ps at SS, 49.4 ps at FF (flat); sign-off's 43.7 ps | 54.5 ps at SS, 49.4 ps at FF (flat); sign-off's 43.7 ps | met |
| standard-cell idle power against workload | 15% | top 5.0%, slice 0.7% | top 4.9%, slice 0.7% | met |
| static IR drop, 2.0% top and 1.0% slice | 2.0%, 1.0% | top 1.29%, slice 0.17% | top 1.30%, slice 0.17% | met |
| throughput, sustained workload | 102.4 B/cycle | 121.54 B/cycle | 122.07, and 121.82 with marked regions | met |
| cells | about 13,000 a slice, 27,000 top | 13,329 a slice (standard cells), 27,000 top, 133,632 in all | 13,392 a slice | met |
| ECO cells added and moved | 200 a slice | | 74 added, 0 moved | met |
| testbench, coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 100%, branches 98.5% (top); mutants 30 of 30, 19 of 20 | the same, with 3 runs on marked regions | met |
| DRC, LVS, gate simulation, scan shift, four-state power-up | | all pass at both levels | all pass at both levels | met |

Figures on paths through the SRAMs (the array stage, the skew at their clock
pins and the macro power) rest on the kit's typical-only SRAM views and are
estimates at SS and FF.

Where the sign-off command cannot judge something, the project's own scripts
(`scripts/checks.mk`, records in `runs/checks.rst`) stand in: scan shift through
every chain, four-state power-up, flat timing and skew across the hierarchy,
idle power, SLVT share and slice utilization. Their misses would carry keys
without a colon in `signoff/pending`. `tests/cases/` holds the bad input with
which each of them must fail.

## Using the repository

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the testbench, coverage and mutants of both levels on the RTL, the
slice flow through placement with its flow checks, floorplan check and
equivalence proof, and the early constraint check of both levels.

    make signoff

rebuilds both revisions from a clean checkout: the base slice and top to
GDS and hand-off views, the ECO on the routed slice (`slice-eco`) with its
views and equivalence proof, the ECO top's GDS and views, the sign-off
command whole on each of the four configurations in `signoff/`, the project's
own checks of both revisions (scan shift, four-state power-up, flat timing and
skew across the hierarchy, idle power, SLVT share, utilization), the
bad-input cases of those checks, and the hand-off folders
(`build/handoff/base` and `build/handoff/eco`, described in
`doc/integration.rst`). `make signoff-base` and `make signoff-eco` run its two
halves. A failed step does not stop the steps after it; the target fails at
the end. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars.

Single stages are `make synth | floorplan | place | cts | route | final |
views LEVEL=ecc_slice`, `make top-synth | top-floorplan | top-place |
top-cts | top-route | top-eco | top-final | top-views`, and `make eco-src |
eco-synth | slice-eco | eco-final | eco-views | eco-equivalence | eco-top |
eco-top-views`. `top-eco` is the scripted ECO on the routed top (setup and
clock slew by sizing, clock leaf balance, new mids for far late leaves,
surplus hold pads trimmed, then only the changed nets routed again). Each
stage is redone when the content of its inputs changes. The release run took
179 minutes on 15 cores, one whole sign-off run at a time.

The project needs the machine's `signoff` command (its sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA, KLayout,
Verilator and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

| folder | content |
|---|---|
| `rtl/` | the design, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench (`tb/README.rst`) |
| `constraints/` | SDC of each level and mode |
| `flow/`, `tools/` | layout scripts, the slice's ECO script and the tool layer |
| `eco/` | the ECO revision's RTL, specification and bench changes, as patches |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
