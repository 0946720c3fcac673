Release 1.1
===========

Release 1.1 is commit 0f275c0, which adds this record. It holds both revisions
of the block with spare cells in the base at both levels, and the ECO revision
as a metal-only change of the routed base slice
(``runs/spares_metal_eco.rst``). It rests on one run of ``make signoff
SIGNOFF_FLAGS=--release`` at 2e6909d (run R1), in a worktree with an empty
build folder, started at 13:36 and ended at 17:35 (239 minutes on 15 cores).
The run built both revisions, ran the sign-off command whole with the release
bars on each of the four configurations, one at a time, the project's own
checks of both revisions, the bad-input cases of those checks, and the
hand-off folders of both revisions. The release bars allow nothing open, and
``record`` compared each level's figures with ``runs/signoff.csv``, which
holds run S4's rows (``--record`` at 830b028). Between 830b028 and 2e6909d the
commits change documents, records, a comment, and the order in which ``make
signoff`` runs its steps (below); no layout script, constraint or RTL file
changed. The final DEFs of the base slice, the base top and the ECO slice are
equal byte for byte to run S4's (SHA-256 f5decf73..., be023f14... and
5ae98b0f...).

::

   SIGNOFF PASS ecc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS horsefly_ecc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ecc_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS horsefly_ecc-eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-cases: all 14 checks failed as expected
   50 FIGURE lines of the own checks of both revisions, all PASS
   build/handoff/base/ecc_slice: 15 files, sign-off PASS, FIGURE idle_power_pct 0.7 limit 15 PASS
   build/handoff/base/horsefly_ecc: 15 files, sign-off PASS, FIGURE idle_power_pct 5.0 limit 15 PASS
   build/handoff/eco/ecc_slice: 15 files, sign-off PASS, FIGURE idle_power_pct 0.7 limit 15 PASS
   build/handoff/eco/horsefly_ecc: 15 files, sign-off PASS, FIGURE idle_power_pct 4.9 limit 15 PASS
   make signoff status 0

Every report says ``release: true``. ``lock`` compared the locked limits at
each level. ``record`` passed at all four levels
(19, 20, 20 and 20 items): every recorded figure was measured and lay within
its tolerance of run S4's. At the ECO slice ``frozen`` passed 11 of 11 items
(ports, pins, pin order, outline, placement, clock tree, base layers, V4,
M5, V5 and M6, no exception) with 0 cells added, moved, resized or removed
and 136 nets rerouted, and ``goals`` read ``eco_cells`` 0 (at most 200). At
the ECO top ``frozen`` passed 27 of 27 items against the base top's DEF
(ports, netlist, clock tree, placement, pins, pin order, outline, base
layers and the 19 layers M1 to Pad), with 0 nets rerouted.

.. list-table::
   :header-rows: 1

   * - figure (run R1)
     - base slice
     - base top
     - ECO slice
     - ECO top
   * - sign-off checks passed
     - 29
     - 30
     - 30
     - 31
   * - setup at SS, hold at FF (sign-off)
     - +95.3, +8.4 ps
     - +13.2, +6.0 ps
     - +95.9, +8.4 ps
     - +13.2, +6.0 ps
   * - clock skew, clock slew (sign-off)
     - 25.0 ps, 28.0 ps
     - 60.3 ps, 51.5 ps
     - 24.9 ps, 28.0 ps
     - 60.3 ps, 51.5 ps
   * - insertion delay at SS (the level's timing views)
     - 209.1 ps
     - 584.2 ps
     - 209.1 ps
     - 593.5 ps
   * - static IR drop (limit 1.0% slice, 2.0% top)
     - 0.17%
     - 1.30%
     - 0.17%
     - 1.30%
   * - utilization (sign-off)
     - 52.19%
     - 83.54%
     - 52.19%
     - 83.54%
   * - placed cells (the top's without the slices')
     - 16,995
     - 71,114
     - 16,995
     - 71,114
   * - workload power at TT (sign-off)
     - 18.69 mW
     - 159.78 mW
     - 18.79 mW
     - 160.69 mW
   * - workload throughput
     - 121.54 B/cycle
     - 121.54 B/cycle
     - 122.07 B/cycle
     - 122.07 B/cycle
   * - idle power against workload (own check, limit 15%)
     - 0.7%
     - 5.0%
     - 0.7%
     - 4.9%
   * - flat setup at SS, hold at FF (own check, whole hierarchy)
     -
     - +2.4, +6.6 ps
     -
     - +4.3, +6.6 ps
   * - flat clk_core skew at SS and FF (own check, limit 100 ps)
     -
     - 57.4, 48.6 ps
     -
     - 57.3, 48.6 ps
   * - spare cells (own check, limit 2%)
     - 163, 1.06%
     - 225, 0.53%
     - the same cells
     - the same cells
   * - ECO cells added, moved, resized, removed (limit 200 added and moved)
     -
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - array output registers' setup at SS, hold at FF (ECO stage)
     - +206.0, +124.2 ps
     -
     - +154.0, +92.1 ps (1.0: +155.6 ps)
     -
   * - layers changed against the base
     -
     -
     - M1 to M4, V1 to V3
     - none in the top's own DEF (the slices inside are the ECO slice)

The order of the steps
----------------------

Run S4, with every step one after another, took about five and a half
hours, and its last steps had not ended when it was stopped. Two commits
before the release run changed only the order of the steps:

- 8bf8307: the own checks of the slice run beside the top's, and the top's
  two at a time (each check uses up to 4 threads). The top's idle power,
  two gate-level bench runs, is the longest check.
- 2e6909d: after the ECO slice is built, the ECO revision's two sign-off
  runs (still one whole run at a time) and the own checks of both
  revisions with the bad-input cases run as two branches side by side. The
  ECO revision's own checks read the ECO slice under the base top, so they
  wait for no ECO sign-off. The hand-off folders come last.

A first release attempt at 8bf8307 (run R0, 12:51) was stopped after 43
minutes: the base top's sign-off step refused to start, because a CI run
from a clean clone was running its early sign-off check at the same time
and the Makefile allows one whole sign-off run on the machine at a time.
That CI run passed (1,286 s on three cores). R0 left no figures that this
record uses.

Own checks
----------

``make checks`` (base revision) and ``make checks-eco`` (the ECO slice under
the base top, with the patched sources) gave 50 FIGURE lines (27 and 23), all
PASS: scan shift through every chain of both levels with the spare flops in
(0 failures), four-state power-up on the RTL and the netlists (0 unknown
control samples), SLVT share (slice 0.1%, top 7.5%), slice utilization
(52.2%, target 52% within 1 point), idle power against the workload, flat
timing and clk_core skew across the hierarchy in both modes at SS and FF,
and, on the base, the spare islands of both placed levels (0 misses). The
base revision's figures equal run S4's. The ECO revision's flat timing and
its top's idle power have their first result in this run, since S4 was
stopped before them: idle power 4.9% (base 5.0%), flat setup at SS +4.3 ps (base +2.4 ps), hold at FF
+6.6 ps, shift-mode hold +9.1 ps at FF, skew 57.3 ps at SS and 48.6 ps at
FF. ``make -j2 check-cases``: all 14 bad-input cases failed their checks as expected. The hand-off folders: four folders of 15 files each (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF of each corner, SDC of each mode,
sign-off verdict and report, idle-power figure, and their SHA-256 sums),
each with a sign-off verdict of PASS, in the run's build folder under
``handoff/base`` and ``handoff/eco``.

Run table rows are in ``runs/runs.csv`` (``release_r1``) and the sign-off
excerpts in ``runs/release_1_1_signoff.txt``
(``scripts/signoff_excerpt.py`` on each level's ``report.json``). The layout
pictures of the spared slice (``runs/ecc_slice_routed.png``) and the spared
top (``runs/horsefly_ecc_routed.png``) were drawn by this run from its final
DEFs.

Not run or open
---------------

- The spare-cell check reads placed layouts (before the clock tree), as
  before; the scan shift simulation covers the routed chains.
- The top's global-route timing still reads about -150 ps, and its
  post-route ECO stages close it; the one attempt at a balanced tree at the
  clock tree stage and the functional view for the route stage's repair
  were not kept (``runs/horsefly_ecc_tree.rst``).
- Why run S1's ECO rounds read +3.4 ps of hold on ``dram_rd_data[95]``
  where sign-off read -0.2 ps was not found.
- The ECO top's timing views give an insertion delay at SS of 593.5 ps
  against the base top's 584.2 ps, the same as in S4; the cause was not
  looked into.
- CI (``.ci/run`` from a clean clone with an empty HOME) passed at 2e6909d
  in 988 s, run on seven cores beside the run's last own checks; the clone
  had no locked limits beside it, so ``lock`` was not applicable there.
