Release 1.2
===========

Release 1.2 recovers the area and power that the top spends on its clock,
without changing the RTL, its freeze, the function of either revision, the
outline, the port budgets, the locked limits or any target. Release 1.1's top
holds 25,324 delay cells (HB1 to HB4) in 71,114 cells of its own, and its
registers see ``clk_core`` 595 to 650 ps after the port at SS. Three changes
were planned: the scan chains in the order of the clock leaves, one hold margin
applied once on the extracted top with one sized delay cell a missing input
port, and a shorter trunk. Each is a setting of ``flow/horsefly_ecc.mk``
(``TOP_SCAN_ORDER``, ``TOP_HOLD_REPAIR``, ``TOP_TRUNK``); with release 1.1's
settings the flow builds release 1.1's top byte for byte (run B1). The scan
order and the hold repair once were kept together (run S1), and run R2, one
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, signed
off all four levels on that flow. Two more attempts at the input ports
followed (runs P2 and P3); run P3, which repairs hold on extracted wires at
the ends that miss alone, is kept, and the flow takes it by default
(``TOP_HOLD_REPAIR=session``) from 0caf6b3. Run R3 (``runs/signoff_r3.rst``),
one ``make signoff SIGNOFF_FLAGS=--record`` at b678440 from an empty build
folder, signed off that flow whole at all four levels and renewed
``runs/signoff.csv``. Run R4, one ``make signoff SIGNOFF_FLAGS=--release``
at da68f78 from an empty build folder, is the release run (below). Release
1.2 is the commit that adds R4's record. The bench is the locked one, as it
was in every run of this release, and ``signoff/pending`` is empty.

Run R4: the release run
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` ran at da68f78 in a worktree with an
empty build folder, from 17:24 to 19:28 (124 minutes on 15 cores, the layout
steps pinned to eight). It built both revisions, ran the sign-off command
whole with the release bars on each of the four configurations, one at a
time, the project's own checks of both revisions, the bad-input cases of
those checks, and the hand-off folders of both revisions. The release bars
allow nothing open. ``lock`` compared the locked limits and the locked bench
at each level, and ``record`` compared each level's figures with
``runs/signoff.csv``, which holds run R3's rows. Between b678440 and da68f78
the commits change documents, records, CI, one comment of the channel's RTL
and the bad-input cases (one added). The bench's comments and notes were
changed and then taken back, so its files are R3's. No layout script,
constraint or RTL logic changed. The final DEFs of the base slice, the base
top, the ECO slice and the ECO top are equal byte for byte to R3's (SHA-256
f5decf73..., c8aff89c..., 5ae98b0f... and caee4e12...). The GDS files of the
base slice and top differ from R3's only in the dates of their library and
structure headers (record types BGNLIB and BGNSTR).

::

   SIGNOFF PASS ecc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS horsefly_ecc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ecc_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS horsefly_ecc-eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-cases: all 19 checks failed as expected
   63 bounded FIGURE lines of the own checks of both revisions, all PASS
   build/handoff/base/ecc_slice: 15 files, sign-off PASS, FIGURE idle_power_pct 0.7 limit 15 PASS
   build/handoff/base/horsefly_ecc: 15 files, sign-off PASS, FIGURE idle_power_pct 5.0 limit 15 PASS
   build/handoff/eco/ecc_slice: 15 files, sign-off PASS, FIGURE idle_power_pct 0.7 limit 15 PASS
   build/handoff/eco/horsefly_ecc: 15 files, sign-off PASS, FIGURE idle_power_pct 4.9 limit 15 PASS
   make signoff status 0

Every report says ``release: true``. ``record`` passed at all four levels
(19, 20, 20 and 20 items): every recorded figure was measured and equalled
R3's. At the ECO slice ``frozen`` passed 11 of 11 items (ports, pins, pin
order, outline, placement, clock tree, base layers, V4, M5, V5 and M6, no
exception), and ``goals`` read ``eco_cells`` 0 (at most 200). At the ECO top
``frozen`` passed 27 of 27 items against R4's base top. The 71 FIGURE lines
of the own checks are R3's, line for line (the log prints them in another
order); the 63 with a bound all pass, among them the array-output reserve at
+206.0 ps. The excerpt of the four reports is ``runs/release_1_2_signoff.txt``
(``scripts/signoff_excerpt.py``, with the items of ``frozen``, ``goals`` and
``record``). The figures of R3's record and of the README's tables therefore
stand for R4, and R3's layout pictures show R4's top. Run table rows are in
``runs/runs.csv`` (``release_r4``).

Release 1.1, counted
--------------------

``runs/release_1_2_before.txt`` holds the figures of release 1.1's release
build (run R1, 2e6909d), made by ``make delay-cells`` and ``make
clock-census`` and written by ``scripts/census_excerpt.py``. Run B1 took
release 1.1's tree-stage database through the route stage again with the
functional-mode report added, and its routed DEF equals R1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R1, B1)
   * - delay cells in the top's netlist, count and area
     - 25,324, 1,677.0 um2
   * - of them on scan inputs, input ports, slice boundary, between registers
     - 14,080, 8,474 (3.55 a port), 131, 2,639
   * - ``clk_core`` at SS (census, no derate): root gates, top registers, slice registers
     - 328.0 to 343.7, 595.2 to 649.4, 606.8 to 649.9 ps
   * - the same at FF
     - 205.0 to 216.5, 336.9 to 383.2, 342.8 to 377.0 ps
   * - top standard cells and area
     - 71,114, 9,492.3 um2
   * - workload power at TT (sign-off), of it the top's cells; idle power
     - 159.8 mW, 10.26 mW; 5.0%
   * - SLVT share of the top
     - 7.5%
   * - global-route WNS, functional mode (B1)
     - -39.2 ps
   * - sign-off setup at SS, hold at FF
     - +13.2, +6.0 ps

The census times both levels flat without the derate, so its arrivals are not
the 584.2 ps of release 1.1's timing views. The goal of 480 ps is judged on the
census's figures.

Runs
----

Every run started from a copy of release 1.1's build, so stages that a change
does not reach are release 1.1's. Sign-off ran with ``--only
slack,electrical``; both groups passed wherever slack did.

.. list-table::
   :header-rows: 1

   * - run
     - changes
     - delay cells (scan, ports)
     - global route, functional
     - sign-off setup SS, hold FF
   * - R1
     - release 1.1
     - 25,324 (14,080, 8,474)
     - -39.2 ps (B1)
     - +13.2, +6.0 ps
   * - O1
     - scan order (``runs/horsefly_ecc_scan_order.rst``)
     - 17,275 (182 on scan paths)
     - not reported
     - +8.2, +8.1 ps
   * - H
     - hold repair once
     - 20,292 (10,803, 8,684)
     - -27.1 ps
     - -5.5, +5.7 ps
   * - T2
     - trunk, hold repair once (``runs/horsefly_ecc_trunk.rst``)
     - 16,508 (6,262, 5,934)
     - -36.6 ps
     - -11.1, -3.7 ps
   * - C1
     - all three
     - not finished: the last hold repair stopped at its buffer budget
     - -92.1 ps
     - not run
   * - S1
     - scan order, hold repair once
     - 10,590 (111, 9,229)
     - -21.2 ps
     - +12.4, +2.3 ps
   * - U1
     - all three, the trunk of buffers (``TOP_TRUNK=short``)
     - 13,838 (95, 10,055; 1,737 at the slice boundary)
     - +10.4 ps
     - -3.0, +9.0 ps

Judged alone, no change meets the keep rule (setup and hold at most 5 ps
below release 1.1). The scan order loses 5.05 ps of setup on a DRAM
write-ready port path through four hold pads, and the hold repair alone loses
18.7 ps of setup on the same kind of path, whose port had no room for a delay
cell at its pin. Run O1's record found that the route stage's 5 ps margin then
pads about 9,500 functional ends that meet hold, which the single margin
removes. Together (run S1) they keep setup within 0.8 ps and hold within
3.7 ps of release 1.1 and hold 10,590 delay cells, under the goal of half, so
the flow now takes both by default. The trunk (``runs/horsefly_ecc_trunk.rst``)
is not kept: its best run, U1, ends 3.0 ps short of setup at sign-off on a DRAM
write-ready input, although the flow's own extraction read +8.2 ps there. The
ECO revision over the new base is described at the end.

Run R2: make signoff with --record on run S1's flow
---------------------------------------------------

Run R2 was one ``make signoff SIGNOFF_FLAGS=--record`` at f0f582d from an
empty build folder, 23:54 to 03:44 (230 minutes on 15 cores; runs P2 and P3
ran beside it on cores 8 to 14). Its slice and top DEFs equal run S2's byte
for byte. Report excerpts are in ``runs/release_1_2_record_signoff.txt``,
and the top's delay cells, clock census and power in
``runs/release_1_2_record.txt`` (both with their generators).

- ``SIGNOFF PASS`` at all four levels, each with ``record`` writing its rows
  to ``runs/signoff.csv``: ``ecc_slice`` (28 checks), ``horsefly_ecc`` (29),
  ``ecc_slice-eco`` (29, frozen 11 of 11: ports, pins, pin order, outline,
  placement, clock tree, base layers, V4, M5, V5 and M6 against the base
  slice, no exception; 0 cells added, moved, resized or removed, 136 nets
  rerouted) and ``horsefly_ecc-eco`` (30, frozen 27 of 27 against R2's base
  top).
- Top: setup +12.4 ps at SS, hold +2.3 ps at FF, clock skew 65.7 ps and
  port skew 35.9 ps (sign-off's figures), IR drop 1.30%, cell area
  8,537.9 um2, workload power 159.67 mW (ECO top 160.57 mW). The slices'
  figures equal release 1.1's.
- Own checks of both revisions: all 60 bounded figures pass (flat timing of
  the base at SS +1.0 ps setup and at FF +2.8 ps hold, of the ECO revision
  +2.7 and +2.8 ps; skew 78.0 ps at SS and 59.3 ps at FF; idle power 4.9%
  at the top and 0.7% at the slice; SLVT 12.3%; delay cells 10,590; spares
  with 0 misses on the placed and final layouts). The hand-off folders of
  both revisions were written, 15 files a level, each with a sign-off
  verdict of PASS.
- ``make signoff`` ended failed on one step: the bad-input case
  ``delay_cells_port_stacks`` did not plant its damage, because its script
  refused a netlist that already held cells named ``port_delay_``, and release
  1.2's flow names its port pads so. With ``make -j2`` the case after it,
  ``clock_census_netlist_missing``, then did not start. The other 15 cases
  failed their checks as expected. The planted cells now take a prefix of
  their own (0c53e40), and on R2's build both cases fail their checks as
  expected (``make case-delay_cells_port_stacks
  case-clock_census_netlist_missing``); a whole ``make check-cases`` has not
  run since.

Hold repair of the missing ends alone (runs P2, P3a, P3b, P3)
-------------------------------------------------------------

After run S1 most input ports still carried three or four delay cells. The
port pad of the tree stage was short of the need on 2,342 of 2,372 ports,
and two further attempts at the port goal were made on run S2's top (the
same DEFs as S1), each from its tree stage, in work folders with eight
threads on cores 8 to 14 beside run R2.

- Run P2 (``TOP_PORT_PADS=two``, made at d3f811d on a work branch that was
  not landed, so the setting is not in this repository) gave a port
  whose need exceeds the largest cell two cells in series at its pin: 2,372
  ports took 4,713 cells and 231 stayed short of their need. The top then
  held 14,657 delay cells (10,126 on input ports, 4.23 a port), and the
  delay-cell check failed its bound of 12,662. The flow's final timing read
  setup +33.7 ps and hold +10.9 ps. Not kept; not signed off.
- Timing of run S2's top in the route stage's own session (two corners,
  extracted wires) showed the cause. Before the rounds of repair on
  extracted wires the worst hold read -1.1 ps and the input ports stood 0 to
  25 ps over hold at FF (27 ports under 5 ps); the rounds' hold repair with
  its 5 ps margin then added 4,836 delay cells and resized 1,091 cells, and
  left the ports 15 to 55 ps over hold at FF. On the final top 1,326 of
  2,458 ports were 40 ps or more over hold at FF. The repair keeps slack in
  hand at ends that meet its margin narrowly, and with most ports a few
  picoseconds over the margin it padded nearly all of them.
- Run P3a (``TOP_HOLD_REPAIR=session`` in its first form) repaired setup
  alone in the rounds and hold once afterwards in the stage's session, with
  the same margin: 5,268 cells, 10,443 delay cells in all (3.85 a port). The
  padding follows the repair, not the session.
- Run P3b repaired only the ends that miss the 5 ps margin (111 cells) in
  the route stage, and only ends under 3 ps in the last hold stage (2 cells):
  6,235 delay cells. Sign-off's slack group read setup +10.1 ps and hold
  +2.1 ps, but its electrical group failed on one pin, ``load_slew16464/A``,
  at 321.7 ps of slew at SS against 320 ps, behind a BUFx2 that setup repair
  had added; the flow's extraction read 299.0 ps there.
- Run P3 adds to the ECO stage a size up for a buffer or inverter whose load
  pin comes within 10% of 320 ps at SS (one cell changed, the BUFx2 above).
  It was made at f52e8cc on a work branch that was not landed, with
  ``TOP_HOLD_REPAIR=session``; main holds the same flow from 0081db0 and
  takes the setting by default from 0caf6b3, and run R3 rebuilt it from
  b678440.

Run P3, against run S1 and release 1.1 (``--only slack,electrical`` and
``--only power`` of sign-off in the work folder, the own checks with
``CHECKS=build/checks_p3``; the slice is release 1.2's, unchanged):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R1)
     - S1
     - P3
   * - delay cells (ports, a port)
     - 25,324 (8,474, 3.55)
     - 10,590 (9,229, 3.84)
     - 6,237 (5,904, 2.49)
   * - top cells, area
     - 71,114, 9,492.3 um2
     - 55,473, 8,537.9 um2
     - 51,234, 8,285.8 um2
   * - sign-off setup at SS, hold at FF
     - +13.2, +6.0 ps
     - +12.4, +2.3 ps
     - +9.9, +3.3 ps
   * - flat setup at SS, hold at FF; skew at SS, FF
     - +2.4, +6.6; 57.4, 48.6 ps
     - +1.0, +2.8; 78.0, 59.3 ps
     - +1.3, +4.8; 74.2, 57.6 ps
   * - top cells' workload power at TT (sign-off), clock, leakage
     - 10.264, 3.763, 0.101 mW
     - 10.156, 3.686, 0.114 mW
     - 9.741, 3.680, 0.114 mW
   * - idle power, SLVT share
     - 5.0%, 7.5%
     - 4.9%, 12.3%
     - 5.0%, 13.5%
   * - registers' clk_core arrival at SS (census, no derate)
     - 595.2 to 649.9 ps
     - 568 to 642 ps
     - 571.5 to 642.2 ps
   * - global route, functional mode
     - -39.2 ps
     - -21.2 ps
     - -21.2 ps (the stage is S1's up to global routing)

Run P3 meets the keep rule (setup 3.3 ps and hold 2.7 ps below release 1.1)
and every own check of the top passes (scan shift, four-state on the
netlist, SLVT, idle power, flat timing, spares on the placed and final
layouts, delay cells). Of its 2,373 padded ports, 36 have one delay cell,
1,315 two, 859 three, 154 four and 9 five. Besides the 2,372 pads, hold
repair sized 982 of the ports' input buffers into delay cells, and the
repairs of the tree stage (1,790 cells, with margin -6 ps) and of global
routing (763 cells, margin -8.5 ps) put most of the rest on port paths. The flow takes
``TOP_HOLD_REPAIR=session`` by default from 1.2's next record run. Run P4
rebuilt the top at 0caf6b3 from synthesis, over run R2's slice, and its
final DEF equals run P3's byte for byte. The sign-off command ran whole on
P4's top in that work folder, without ``--record`` (-j 8, 80 minutes): 27
checks passed, among them slack (setup +9.9 ps, hold +3.3 ps), electrical,
clocks, drc, lvs, routing, ir and power, and its verdict is ``SIGNOFF FAIL``
on two checks that the folder decides: ``levels``, since no run of the
slice's own had judged the slice's GDS in that folder, and ``record``, whose
rows at 0caf6b3 were release 1.1's (cell area 8,285.8 against 9,492.3 um2,
wire length 884,500 against 952,240 um, and power 9.74 mW, which leaves the
slices out without their own run, against 159.78 mW). It is not a sign-off
of the flow; the record run is. In a copy of that folder the ECO
revision was built over it (``make eco-top``, with run R2's ECO slice, which
the unchanged slice leaves valid), and sign-off's ``frozen`` group on the ECO
top (``--only frozen``) passed 27 of 27 items against P4's base top, with 0
cells added, moved, resized or removed. The ECO revision's other groups and
own checks were not run on it.

Goals
-----

.. list-table::
   :header-rows: 1

   * - goal
     - release 1.1
     - best so far
     - state
   * - delay cells at most half of 1.1's (12,662), input ports at about one each
     - 25,324, 3.55 a port
     - 6,237, 2.49 a port (P3, kept); 10,590, 3.84 a port (S1, R2)
     - count met; about one a port missed after three attempts (the sized
       pad of S1, two cells at the pin in P2, the repair of missing ends in
       P3): the ports need 50 to 80 ps at FF at this insertion delay, and
       the kit's largest delay cell gives 45 ps
   * - insertion delay at SS at most 480 ps at every register
     - 649.9 ps
     - 615.3 ps (U1), 642.3 ps on S1 and R2, 642.2 ps on P3
     - missed after three attempts (``runs/horsefly_ecc_trunk.rst``); the
       root gate and the slice's own tree take about 280 ps
   * - global-route WNS at least -20 ps, functional mode
     - -39.2 ps
     - +10.4 ps (U1, not kept), -21.2 ps (S1, P3)
     - missed by 1.2 ps on the kept flow
   * - sign-off setup and hold at most 5 ps below 1.1
     - +13.2, +6.0 ps
     - +9.9, +3.3 ps (P3, and whole in R3); +12.4, +2.3 ps (R2)
     - met, whole on R2 and R3
   * - skew across the hierarchy at most 100 ps
     - 57.4 ps
     - 78.0 ps at SS, 59.3 ps at FF (R2); 74.2, 57.6 ps (P3, R3)
     - met
   * - top cell area and power lower, idle power at most 15%
     - 9,492.3 um2 and 71,114 cells; top cells 10.26 mW of 159.8 mW; 5.0%
     - 8,285.8 um2 and 51,234 cells; top cells 9.74 mW of 159.25 mW;
       5.0% (P3, R3); 8,537.9 um2, 10.16 mW of 159.67 mW, 4.9% (R2)
     - met
   * - SLVT share at most 28%
     - 7.5%
     - 12.3% (R2), 13.5% (P3, R3)
     - met

Findings on release 1.1
-----------------------

- The spare-cell check now also reads the final layouts of both levels and of
  the ECO slice against the placed ones. Release 1.1 passes with 0 misses; 76
  top spares moved at most 2.6 um and six slice spare flops were resized at
  the tree stage, and no spare changed nets.
- The ECO top's timing views read 9.3 ps more insertion delay than the base
  top's because its database had no layer resistances
  (``runs/eco_top_views.rst``). The flow now sets them, and sign-off was not
  affected.
- The flow's and sign-off's hold at FF on the same routed top differ by
  1.1 ps on run H (+6.8 against +5.7 ps), 1.5 ps on run S1 (+3.8 against
  +2.3 ps), 8.2 ps on run T2 (+4.5 against -3.7 ps) and 0.2 ps on run U1
  (+9.2 against +9.0 ps). Setup differs more: 6.6 ps on H, 11.4 ps on T2 and
  11.2 ps on U1, against 7 ps in release 1.1. The one hold margin of 5 ps
  covers the gaps of the kept flow (P12). The cause of the gaps, and of the
  earlier reading of run S1 of release 1.1 (+3.4 against -0.2 ps), was not
  traced.
- The integration notes say which base a stepping keeps
  (*Horsefly-ECC integration notes*, "Releases and base masks"), and the
  design review lists P7 to P12.

Not run or open
---------------

- The release run R4 was made once; it was not repeated at the commit that
  adds its record, which changes records and the README only.
- The bench of run R4 is the locked bench of da68f78. Its notes then said
  that the specification claims full rate for writes alone, and one comment
  of its reset test was older than the interface's wording. Both were
  corrected after the run, in notes and comments only; the bench's code and
  this run's figures are unchanged. The bench leaves ``CONTROL`` after a
  write that ended without ``reg_error`` beside a core reset unchecked.
- Runs H, T2, C1, S1, P2, P3a, P3b and P3 ran in work folders that no longer
  exist; their figures were copied from their logs at the time.
- Runs O1, S1, P2 and P3 were made at commits of work branches that were not
  landed (e888a69, f0c2c22, d3f811d and f52e8cc), which ``runs/runs.csv``
  keeps. The flows of O1, S1 and P3 are on main from a955910, 3d85374 (run
  S2, the same DEFs as S1) and 0081db0; P2's setting is not.
- The trunk goal is missed after three attempts; the port goal after three.
- The flow's and sign-off's slew differ by 7.6% on the one net that failed
  run P3b (299.0 against 321.7 ps); the flow now sizes at 10% below the
  limit. The cause of the gap was not traced.
- The workload power of run S1 comes from sign-off's power group alone
  (``--only power``) in run S1's layout rebuilt at 3d85374 (run S2): the
  top's cells draw 10.156 mW (clock 3.686, leakage 0.114 mW) against
  10.264 mW (clock 3.763, leakage 0.101 mW) in the same group on release
  1.1's build. That build folder held no slice sign-off, so S2's report
  leaves the slices out; the slice is unchanged, and in release 1.1 its
  views drew 149.5 mW.

Own checks of run S1
--------------------

The top's own checks ran on run S1's final netlist and layout with release
1.1's slice (``make CHECK_LEVEL=horsefly_ecc`` with the targets below). The
slice is unchanged, so its checks are release 1.1's.

::

   FIGURE scan_chain_failures 0 limit 0 PASS
   FIGURE unknown_control_samples 0 limit 0 PASS
   FIGURE slvt_pct 12.3 limit 28 PASS
   FIGURE flat_setup_slack_func_ss_ps 1.0 limit 0 PASS
   FIGURE flat_hold_slack_func_ff_ps 2.8 limit 0 PASS
   FIGURE clk_core_skew_ss_ps 78.0 limit 100 PASS
   FIGURE clk_core_skew_ff_ps 59.3 limit 100 PASS
   FIGURE spare_misses 0 limit 0 PASS                     (placed layout)
   FIGURE spare_changes_after_placement 0 limit 0 PASS    (final layout)
   FIGURE delay_cells 10590 limit 12662 PASS
   FIGURE idle_power_pct 4.9 limit 15 PASS

Run S2 rebuilt the top from the floorplan at 3d85374, the commit that makes
run S1's settings the default, and its final DEF equals S1's byte for byte.
Its timing views give 580.9, 429.5 and 339.6 ps of insertion delay at SS, TT
and FF (release 1.1: 584.2, 432.4 and 341.8 ps). CI passed at 3d85374 (16
minutes on eight cores).

The ECO revision was then built over run S2's base in the same folder
(``make eco-top`` and ``make eco-views``). The ECO slice stage again added,
moved, resized and removed no cell. Sign-off's ``frozen`` group on the ECO
top (``--only frozen``) passed 27 of 27 items against S2's base top. Its own
checks that read the top (``CHECKS=build/checks_eco`` with the ECO slice)
read::

   FIGURE scan_chain_failures 0 limit 0 PASS
   FIGURE flat_setup_slack_func_ss_ps 2.7 limit 0 PASS
   FIGURE flat_hold_slack_func_ff_ps 2.8 limit 0 PASS
   FIGURE clk_core_skew_ss_ps 78.0 limit 100 PASS

The ECO revision's other checks and sign-off groups were not run.
