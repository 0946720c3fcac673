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

<img src="runs/horsefly_ecc_clock.png" width="640" alt="clock nets of the routed top over the slices: the trunk from the north port down the centre channel, the hubs and the gate drivers in the bands">

## Status

RTL freeze is declared at commit 99554d6 (`doc/specification.rst`, which also
derives the outline and the die area of 188,154 um2). The locked limits hold
that outline as goals (at most 188,155 um2 for the top and 18,211 um2 for the
slice). Later RTL changes need a reason from a sign-off report, a review
finding or a failing test.

The block comes in two revisions. The base revision ignores bit 63 of the
region map. The ECO revision inverts the check bits in regions that the bit
marks (`doc/interface.rst`). From release 1.1 the base carries spare cells at
both levels (`doc/specification.rst`, "Spare cells"), and the ECO revision
is a metal-only change of the routed base slice: it reconnects the 64 spare
XNORs beside the array output registers on M1 to M4, with every cell, filler
and other wire of the base held, so its part reuses the base layers' masks.
Its RTL, specification and bench changes are patches in `eco/`. The ECO top
is the base top's layout over the ECO slice, written as a layout of its own.

**Release 1.0** is commit f0f745d, whose records describe it; its figures come
from one `make signoff SIGNOFF_FLAGS=--release` at cf535b9 from an empty build
folder (`runs/release_1_0.rst`). The repository holds no tags. To rebuild
release 1.0, check out cf535b9 in a fresh clone, link `build` to an empty
folder, and run `make signoff SIGNOFF_FLAGS=--release`. Its ECO revision adds
74 cells a slice, so it needs base-layer masks of its own.

**Release 1.1** (spare cells and the metal-only ECO) is commit 0f275c0, whose
records describe it. To rebuild it, check out 2e6909d (the commits up to
0f275c0 add records and their excerpt script only) in a fresh clone, link
`build` to an empty folder, and run `make signoff SIGNOFF_FLAGS=--release`.
Its figures come from run R1 (`runs/release_1_1.rst`): one `make signoff
SIGNOFF_FLAGS=--release` at 2e6909d in a worktree with an empty build folder,
239 minutes on 15 cores. Report excerpts are in
`runs/release_1_1_signoff.txt`; the sign-off records of the runs before it are
in `runs/spares_metal_eco.rst`.

- `SIGNOFF PASS` at all four levels in R1, each report with `release: true`
  and `record` comparing with run S4's rows: `ecc_slice` (29 checks),
  `horsefly_ecc` (30), `ecc_slice-eco` (30) and `horsefly_ecc-eco` (31).
- The ECO revision is metal-only by sign-off's frozen check: the ECO slice's
  table holds ports, pins, pin order, outline, placement, clock tree, base
  layers, V4, M5, V5 and M6 against the spared base's DEF, with no
  exception (11 items, 0 changes; 0 cells added, moved, resized or removed,
  136 nets rerouted on M1 to M4). The ECO top's table (27 items: netlist,
  clock tree, placement, pins, pin order, outline, base layers and all 19
  layers against the base top's DEF) passed with 0 changes.
- Own checks of both revisions in R1: all 50 figures pass, the
  spare-cell check included (slice and top, 0 misses). All 14 bad-input
  cases failed their checks as expected. The hand-off folders of both
  revisions were written (`build/handoff/base` and `build/handoff/eco`,
  15 files a level, each with a sign-off verdict of PASS).
- The ECO top's DEF is written anew from the base top's and names its
  revision in a comment line. Without it the two files are equal byte for
  byte, and sign-off refuses a start that equals the layout.
- The top's tree-stage balance and the functional view for the route
  stage's repair were each tried once and not kept (runs L and M in
  `runs/horsefly_ecc_tree.rst`). Global-route timing of the top still reads
  about -150 ps, and its post-route ECO stages still close it.
- CI (`.ci/run` from a clean clone with an empty HOME) passed at 2e6909d,
  the release run's commit (988 s on seven cores beside the run's last own
  checks).

**Release 1.2** (clock insertion and hold recovery at the top) is commit
f7bb68a, whose records describe it (`runs/release_1_2.rst`). To rebuild it,
check out da68f78 (the commits up to f7bb68a add records only) in a fresh
clone, link `build` to an empty folder, and run `make signoff
SIGNOFF_FLAGS=--release`. Its changes are settings of `flow/horsefly_ecc.mk`;
with `TOP_SCAN_ORDER=location TOP_HOLD_REPAIR=each_stage` the flow builds
release 1.1's top byte for byte (run B1). The default, and release 1.2's
flow, is `TOP_SCAN_ORDER=leaves TOP_HOLD_REPAIR=session`. A base mask set
made from now on takes release 1.2's base; a stepping on release 1.1's base
keeps release 1.1's ECO revision (`doc/integration.rst`, "Releases and base
masks"). The commits after f7bb68a change documents, records and the
bench's notes and comments; the netlists and layouts do not depend on them.

- Run R4, the release run: one `make signoff SIGNOFF_FLAGS=--release` at
  da68f78 in a worktree with an empty build folder (124 minutes on 15
  cores). `SIGNOFF PASS` at all four levels, each report with `release:
  true`, `lock` comparing the locked limits and the locked bench, and
  `record` equal to run R3's rows at every item: `ecc_slice` (29 checks),
  `horsefly_ecc` (30), `ecc_slice-eco` (30; frozen 11 of 11 with no
  exception, `eco_cells` 0) and `horsefly_ecc-eco` (31; frozen 27 of 27
  against R4's base top). All 63 bounded own-check figures of both
  revisions pass, all 19 bad-input cases fail their checks as expected, and
  the hand-off folders of both revisions were written (15 files a level,
  each with a sign-off verdict of PASS). Excerpts are in
  `runs/release_1_2_signoff.txt`.
- Run R3, one `make signoff SIGNOFF_FLAGS=--record` at b678440 from an
  empty build folder (134 minutes), wrote `runs/signoff.csv`; its record is
  `runs/signoff_r3.rst`, with excerpts in `runs/signoff_r3.txt` and
  `runs/signoff_r3_census.txt`. R4's final DEFs of all four levels are equal
  byte for byte to R3's, and R4's own-check figures are R3's line for line,
  so the tables below hold the figures of both runs.
- The setup reserve of the base slice's array output registers, which the
  ECO revision's XNORs spend, is an own check with its bound of 90 ps
  (`make array-reserve`; +206.0 ps). Its two bad-input cases plant a far
  miss and a register left at +65.1 ps. CI builds and checks the ECO
  revision's sources as well as the base's (`make ci`, below).
- CI (`.ci/run` from a clean clone with an empty HOME) passed at ca1b3a6
  in 20 minutes on eight cores. The design review's findings and their
  coverage are in `doc/design_review.rst`.

Release 1.2's own goals, before (release 1.1, run R1) and after (runs R3 and
R4, the same layout). They stand in the release's record, not in the locked
limits.

| goal of release 1.2 | release 1.1 | release 1.2 | state |
|---|---|---|---|
| delay cells (HB1 to HB4) in the routed top: at most half of 1.1's, about one an input port | 25,324, 3.55 an input port | 6,237 (518.1 um2), 2.49 an input port | count met (bound 12,662); one a port missed after three attempts: the ports need 50 to 80 ps at FF at this insertion delay, and the kit's largest delay cell gives 45 ps |
| insertion delay of `clk_core` at SS, port to every register: at most 480 ps | 649.9 ps | 642.2 ps (best tried 615.3 ps, run U1, not kept) | missed after three attempts; the root gate and the slice's own tree take about 280 ps, and the shorter trunks lost setup at sign-off |
| top global-route WNS, functional mode: at least -20 ps | -39.2 ps | -21.2 ps | missed by 1.2 ps |
| top sign-off setup at SS and hold at FF: at most 5 ps lower | +13.2, +6.0 ps | +9.9, +3.3 ps | met |
| skew across the hierarchy (own check): at most 100 ps | 57.4 ps at SS | 74.2 ps at SS, 57.6 ps at FF | met |
| top cell area and cells: lower | 9,492.3 um2, 71,114 cells | 8,285.8 um2, 51,234 cells | met |
| workload power at TT: lower | top cells 10.26 mW of 159.8 mW | top cells 9.74 mW of 159.25 mW | met |
| idle power: at most 15%; SLVT share: at most 28% | 5.0%; 7.5% | 5.0%; 13.5% | met |

The records of the trials behind the missed goals are in
`runs/release_1_2.rst`, `runs/horsefly_ecc_trunk.rst` and
`runs/horsefly_ecc_scan_order.rst`.

The figures of the targets table below are runs R3's and R4's, at b678440
and da68f78.

`signoff/pending` is empty: no target is open in either revision. What
was not run or is not understood is listed under "Not run or open" in
`runs/signoff_r3.rst`, `runs/release_1_2.rst` and `runs/release_1_1.rst`.

| target (specification) | limit | base revision (runs R3, R4) | ECO revision (runs R3, R4) | state |
|---|---|---|---|---|
| `clk_core` setup at SS, 5% OCV, 30 ps uncertainty | 0 ps | slice +95.3 ps, top +9.9 ps, flat +1.3 ps | slice +95.9 ps, top +9.9 ps, flat +2.9 ps | met |
| hold at FF, 8 ps uncertainty | 0 ps | slice +8.4 ps, top +3.3 ps, flat +4.8 ps | slice +8.4 ps, top +3.3 ps, flat +4.8 ps | met |
| clock slew | 60 ps | top 33.9 ps at TT, 0 of 13,038 pins over | top 33.9 ps at TT | met |
| `clk_reg` 100 MHz, modes func and shift | 0 ps | shift setup at SS +5.73 ns (top), +5.72 ns flat | as base | met |
| outline 2:1, channels at most 12 um | 2:1, 12 um | 613.44 x 306.72 um (188,154 um2), slice 18,210 um2, unchanged | the same | met |
| slice utilization | 52% | 52.19% (sign-off), 52.2% (own check), spares included | the same | met |
| spare cells | under 2% of each level's cells | slice 163 (1.06% placed, 0.96% final), top 225 (0.53% placed, 0.44% final) | the same cells, 64 XNORs wired | met |
| array output registers' setup at SS | 90 ps in the base | +206.0 ps (own check `array-reserve`) | +154.0 ps (ECO stage) | met |
| ECO cells added and moved | 200 a slice | | 0 added, 0 moved, 0 resized, 0 removed | met |
| ECO layers | metal and vias only | | M1 to M4 and V1 to V3 changed; V4, M5, V5, M6 and the base layers unchanged (frozen) | met |
| SLVT share | 28% | slice 0.1%, top 13.5% | slice 0.1%, top 13.5% | met |
| `clk_core` skew across the hierarchy | 100 ps | 74.2 ps at SS, 57.6 ps at FF (flat); sign-off's slice 25.0 ps, top 60.8 ps | 74.2 ps at SS, 57.6 ps at FF (flat); sign-off's slice 24.9 ps, top 60.8 ps | met |
| standard-cell idle power against workload | 15% | top 5.0%, slice 0.7% | top 4.9%, slice 0.7% | met |
| static IR drop, 2.0% top and 1.0% slice | 2.0%, 1.0% | top 1.29%, slice 0.17% | top 1.30%, slice 0.17% | met |
| throughput, sustained workload | 102.4 B/cycle | 121.54 B/cycle | 122.07 B/cycle | met |
| cells | about 13,000 a slice, 27,000 top | 13,329 a slice synthesized and 163 spares, 26,978 top synthesized and 225 spares | 13,392 a slice synthesized | met |
| testbench, coverage, mutants | 90%; 26 of 30, 14 of 20 | lines 100%, branches 98.5% (top); mutants 100% and 95% | the same, with 3 runs on marked regions | met |
| DRC, LVS, gate simulation, scan shift, four-state power-up | | pass at both levels | pass at both levels | met |

Figures on paths through the SRAMs (the array stage, the skew at their clock
pins and the macro power) rest on the kit's typical-only SRAM views and are
estimates at SS and FF.

Where the sign-off command cannot judge something, the project's own scripts
(`scripts/checks.mk`, records in `runs/checks.rst`) stand in: scan shift through
every chain, four-state power-up, flat timing and skew across the hierarchy,
idle power, SLVT share, slice utilization, the spare islands of each level
on its placed and final layout, the delay cells in the top's netlist by
what they pad (bound at release 1.2's goal of 12,662), and the setup slack of
the base slice's 64 array output registers at SS against the reserve of 90 ps
that the ECO revision's XNORs spend (`make array-reserve`). `make clock-census`
gives the clock arrivals of both levels at SS and FF without a bound. Their misses would carry keys
without a colon in `signoff/pending`. `tests/cases/` holds the bad input with
which each of them must fail.

## Using the repository

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the testbench, coverage and mutants of both levels on the RTL, the
slice flow through placement with its flow checks, floorplan and spare-cell
check and equivalence proof, and the early constraint check of both levels.
It then does the same for the ECO revision: its sources are patched with no
fuzz and no offset (`make eco-src`), the testbench, coverage and mutants run
on the patched sources of both levels, and the early constraint check runs
on the ECO slice's synthesized netlist and on the top with black-box slices.

    make signoff

rebuilds both revisions from a clean checkout: the spared base slice and top
to GDS and hand-off views, the metal-only ECO on the routed slice
(`slice-eco`) with its views and equivalence proof, the ECO top's layout, GDS
and views, the sign-off
command whole on each of the four configurations in `signoff/`, the project's
own checks of both revisions (scan shift, four-state power-up, flat timing and
skew across the hierarchy, idle power, SLVT share, utilization, spare islands,
and the base slice's array-output setup reserve), the
bad-input cases of those checks, and the hand-off folders
(`build/handoff/base` and `build/handoff/eco`, described in
`doc/integration.rst`). `make signoff-base` and `make signoff-eco` run its two
halves. A failed step does not stop the steps after it; the target fails at
the end. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. After the base levels
and the ECO slice, `make signoff` runs the ECO revision's sign-off (one
whole sign-off run on the machine at a time) beside the own checks of both
revisions and their bad-input cases, each branch logging to
`build/signoff_branch_*.log`. Start no other sign-off run while it goes: the
Makefile refuses to start a whole run beside another, and the step fails.

Single stages are `make synth | floorplan | place | cts | route | final |
views LEVEL=ecc_slice`, `make top-synth | top-floorplan | top-place |
top-cts | top-route | top-eco | top-eco-hold | top-final | top-views`, and
`make eco-src | eco-synth | slice-eco | eco-final | eco-views |
eco-equivalence | eco-top | eco-top-views`. `top-eco` is the scripted ECO on
the routed top (setup by sizing, clock slew by sizing against 320 ps at SS
and 60 ps at TT, clock leaf balance, new mids for far late leaves, then only
the changed nets routed again); `top-eco-hold` follows it (surplus hold pads
on setup-thin paths taken out, then one hold repair with setup at SS
guarding it). Each stage is redone when the content of its inputs changes.
Release 1.0's run took 179 minutes on 15 cores, release 1.1's 239
(with both revisions spared and the ECO's own checks and sign-off side by side),
the record runs R2 230 and R3 134, and release 1.2's run R4 124.

The project needs the machine's `signoff` command (its sign-off), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA, KLayout,
Verilator and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

| folder | content |
|---|---|
| `rtl/` | the design, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench (`tb/README.rst`) |
| `constraints/` | SDC of each level and mode |
| `flow/`, `tools/` | layout scripts, spare cells, the slice's metal-only ECO and the tool layer |
| `eco/` | the ECO revision's RTL, specification and bench changes, as patches |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
