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
(`horsefly_ecc`), 616.68 x 308.34 um.

<img src="runs/horsefly_ecc_routed.png" width="640" alt="routed top level: eight slices in two rows of four, port-register bands north and south">

## Status

The slice is signed off: its whole sign-off run ends `SIGNOFF PASS` (28
checks) at commit cb31c94, on the layout that the flow built at 7883c8e. The
top level is routed and has been through the sign-off command, but it is not
signed off: setup at SS misses by 39 ps, and its layout predates the last RTL
change (0214b55). RTL freeze is not declared yet, the functional ECO has
not been started, and no make target collects the top's own LEF and Liberty
views yet (`doc/integration.rst`). The open items stand in `signoff/pending`
with their figures.

Figures below are from the runs named in the last column; run B is the second
routed top of `runs/horsefly_ecc_first_pass.rst` (top flow at ebc058b, RTL at
bb4b3ed, slices of 134.46 um).

| target (specification) | limit | measured | run | state |
|---|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, 30 ps uncertainty | 0 ps | slice +118.9 ps; top -39.0 ps (143 endpoints, `dram_wr_ready` into the write queue head); flat -72.5 ps | slice sign-off cb31c94; top sign-off run B; `make flat-timing` on run B | slice met, top open |
| hold at FF, 8 ps uncertainty | 0 ps | slice +13.1 ps; top +10.7 ps; flat +12.6 ps | as above | met |
| `clk_reg` 100 MHz, modes func and shift | 0 ps | shift setup +3.74 ns (slice), +5.58 ns (flat); clk_reg +5.5 ns | as above | met |
| port budgets: unit 400 ps, DRAM 550 ps, register 4.0 ns | SDC no easier | sign-off `sdc` passes at both levels | slice sign-off, top run B | met |
| outline 2:1, channels at most 12 um | 2:1, 12 um | 616.68 x 308.34 um; channels 11.988 and 10.26 um | top run B | met |
| slice utilization | 52% | 50.7% (52.1% on a smaller core that the top could not route) | slice sign-off; `runs/ecc_slice_outline.rst` | open |
| layers: slice M1 to M6, top M1 to M7, M8 and M9 power | | sign-off `routing` top layers pass | both levels | met |
| SLVT share | 28% | slice 0.3%, top 2.7% | `make slvt-share`, first routed top | met |
| `clk_core` skew across the hierarchy | 100 ps | 103.8 ps at SS, 56.7 ps at FF; slice alone 24 ps, top's own registers 81 ps | `make clock-skew` on run B | open at SS |
| standard-cell idle power against workload | 15% | 5.2% (top), 0.8% (slice) | `make idle-power`, first routed top | met |
| static IR drop, 2.0% top and 1.0% slice | 2.0%, 1.0% | top 1.29% (VDD), 1.05% (VSS); slice 0.16% | top run B; slice sign-off | met |
| throughput, sustained workload | 102.4 B/cycle | 121.54 B/cycle | bench `+test=workload +seed=1` | met |
| latency, writes and reads | 8 cycles | 5 and 6, asserted every line | bench | met |
| cells | plan 22,000 a slice, 16,000 top | synthesis 13,329 a slice, 26,752 top, 133,311 in all | sign-off `size` | planned sizes corrected in `doc/specification.rst` |
| testbench, coverage, mutants | 90%; 26 of 30, 14 of 20 | all runs pass; coverage passes; mutants 30 of 30 and 19 of 20 at both levels | CI | met |
| DRC, LVS | stock classes only | slice pass; top pass on run A (decks not rerun on run B) | slice sign-off; top run A | slice met, top to rerun |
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
SLVT share, utilization). Single stages are `make synth | floorplan | place |
cts | route | final | views LEVEL=ecc_slice` and `make top-synth | top-floorplan
| top-place | top-cts | top-route | top-final`. Each stage is redone when the
content of its inputs changes.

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
