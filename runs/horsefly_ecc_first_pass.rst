Top first pass: clock tree to sign-off
======================================

This run took the placed ``horsefly_ecc`` top through its clock tree, routing,
the final database and the GDS with the slices' own layout, and then through one
whole sign-off run (run A). The misses of run A were mended in a second layout
(run B), on which only the failing groups were run again. The slices are taken
as their hand-off views throughout, so the top's slack leaves out paths inside
them.

Clock tree
----------

``clk_core`` must reach the top's registers when it reaches the slices' own
registers, which is the slice pin plus the clock tree path in the slice model
(219.6 ps at SS, the middle of its early and late value). The tree builder, given
the whole net, put the root gates at 335 to 429 ps and spread the top's registers
from 406 to 828 ps. Its trees behind single port-register gates alone spread by
up to 100 ps along the 148 um bands, and neither ``-no_timing`` nor ignoring the
sinks' insertion delay helped.

We now lay the tree out by location (``flow/horsefly_ecc/clock_tree.tcl``): a
trunk down the channel under the clock pin, a hub in the middle of each column,
taps in the bands and beside the root gates, and for each register group a
driver, mids and leaves of 12 to 24 registers. Behind a port-register gate every
mid is a copy of the gate, so the gate sees the clock one leaf before its
registers. Five passes then delay the early groups with buffers in front of them
until all meet the latest, which is the slices'. On the final database:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean
     - slice pins
     - slice registers (pin plus model)
   * - SS
     - 651 ps
     - 442 to 463 ps
     - 662 to 683 ps
   * - FF
     - 374 ps
     - 256 to 273 ps
     - about 376 to 393 ps

Congestion
----------

The first global route overflowed by 628,914 tracks. The router named the cause:
14,123 nets crossed the edge of columns 1 and 2 where it counted 5,400 tracks.
The placement picture showed the vertical channels half full from end to end. The
band fences held only the port registers, and the legalizer keeps every cell of
no group out of a fenced band, so the muxes in front of the registers and the
port buffers had gone to the channels, and their wires to the bands crossed the
slices on M7. Three changes, each seen in the congestion report:

- free cells whose loads all stand in one band join that band's group, and the
  fences go once global placement is done (overflow 4,911 tracks);
- repeaters of wires that cross a slice, which the legalizer had taken to the
  channel beside it, move to the channel or band at their wire's own x (231);
- no buffering for sharper edges on global routes: it added 10,600 buffers to
  nets over the slices, which no limit asks for, and 14,000 tracks of overflow.

Run B's global route ends 87 tracks over the derated capacity (25% held back on
every layer) at 87 gcell edges, each with raw tracks to spare, most where the
channel between the rows meets the channel east of column 0 (105% of what
detailed routing can fill). The error counters of all four channels and the
register port's read logic gather there. Detailed routing ended with 0
violations in both runs.

Sign-off, run A
---------------

Run A passed everything but three checks::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: dram_rd_valid[1]
    FAIL  slack        34 of 36 items passed
            fail setup/func/SS: -0.11314 ns (at least 0), dram_wr_ready[1] to clock_gate_32_copy_1/ENA; 142 of 28619 endpoints miss, by 4.152 ns in all
            fail output_setup/func/SS: -0.065974 ns (at least 0), u_slice_0/scan_out[1] to scan_out[1]; 3 of 2422 endpoints miss, by 0.1419 ns in all
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.3389 % (at most 2), 16.4 mV at u_slice_5 (386.262, 83.673)

Repair had rebuilt a cone onto the net of ``dram_rd_valid[1]`` itself during
placement. Run B checks every port after placement and after the repairs on
global routes, and gives a bare one a buffer at its pin. The drop on VSS came
from M8 every 20 um with 1.6 um straps; run B has an M8 strap of each rail every
10 um, and M8 and M9 straps 2.0 um wide, the most the layers allow. The bump
sites are unchanged, one source point each.

Sign-off, run B
---------------

Run B also took the RTL changes that run A's paths asked for (slice scan chains
gated with ``scan_en`` at the top, the write queue's and the stall's ready
paths moved to registers). Only the groups that had failed and those that a
new layout touches were run again (timing, layout, logic, gate simulation,
levels). The excerpt is in ``runs/horsefly_ecc_signoff.txt``::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.038981 ns (at least 0), dram_wr_ready[2] to
            u_channel_2.u_dram_queue.dram_wr_data[300]/D; 143 of 28587 endpoints miss, by 2.048 ns in all
    PASS  electrical, clocks (port skew 38 ps, register skew 81 ps), routing (0 violations)
    PASS  ir           VDD 1.29 %, VSS 1.05 % (at most 2)
    FAIL  levels       the slice's own report was older than the RTL; after the slice's
                       whole run was repeated (SIGNOFF PASS), --only levels passes

.. list-table::
   :header-rows: 1

   * - figure
     - run A
     - run B
   * - setup at SS (worst, ps)
     - -113.1
     - -39.0
   * - endpoints missing setup
     - 142 and 3 outputs
     - 143
   * - hold at FF (ps)
     - positive
     - +10.7
   * - IR drop VSS
     - 2.34% (fail)
     - 1.05%
   * - router violations
     - 0
     - 0

The remaining setup miss is ``dram_wr_ready``, which arrives 550 ps into the
cycle at the south edge, selecting the load of the 320 head registers of each
channel's write queue: a fan-out of 320 behind a late input. A register
stage on ``dram_wr_ready`` would change the queue's handshake, so it is left
for the next pass. The three budgeted cross-die paths all met in run B's
final database (SS, flow's own extraction): DRAM-side read valid to
``unit_wr_ready`` +171.6 ps, the stall to the input readies +140.9 ps and to
the slice hold pins +210.1 ps, the channel controllers to the root gate
enables +211.7 ps.

What was not run on run B: DRC and LVS (both passed on run A, on run A's
layout), the bench, coverage and mutants. In the run table the overflow column
is the tracks over the derated capacity at the first global route, and area and
utilization count the slices as macros. The
layout of run B predates commit 0214b55, which changed the unit read output's
clock gates, so the next top build must take that change.

Sign-off, run C
---------------

Run C took the DRAM write queue as a ring (commit 146e14e, design review R18)
and a new top flow (68d3052): clock groups balanced to the slices' registers
with delay chains that give buffers back when a group overshoots, logic that
drives port buffers joining its band, and hold pads released from paths that
miss setup where the extracted hold slack allows. Slices of 134.46 um, die
616.68 x 308.34 um. One whole sign-off run; it failed on:

- ``slack``: setup at SS -0.98 ps, one endpoint,
  ``u_slice_1/unit_rd_data[81]`` into the unit read output register of
  channel 0 (the queue's 143 endpoints of run B all met);
- ``gatesim``: 12 of 24 runs of the synthesized top, the slices' assertion
  ``slot_single_user`` firing at 2 ns from a random power-up state. The top's
  reset synchronizer let the slices' reset read low for one edge and high
  again; the slice and queue assertions now start once the reset has been low
  for three edges (commit 99554d6), and ``--only gatesim`` then passed 24 of 24;
- ``record``: figures were not recorded; ``make signoff`` now passes
  ``--record``.

Its other figures: hold at FF +10.4 ps, clock skew 89.7 ps, port skew 42.5 ps,
IR drop 1.29%, DRC and LVS pass, 26,977 cells from synthesis.

Run D: both levels from an empty build folder
---------------------------------------------

Run D is ``make signoff`` from an empty build folder at commit cb55dd5 (RTL
at 99554d6, the RTL freeze), on the slice outline of 132.73 x 132.84 um
(``runs/ecc_slice_outline.rst``). It took 53 minutes: the slice's flow, views
and whole sign-off run, then the top's flow and whole sign-off run. The slice
ended ``SIGNOFF PASS`` (27 checks). The top, 613.44 x 306.72 um, failed on
two items, each by under 4 ps::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst clock_channel_1_mid_3/A 0.3239 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst clock_channel_1_mid_3/A 0.3239 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.000988 ns (at least 0), dram_rd_valid[1] to
            clock_gate_30_copy_3/ENA; 2 of 29084 endpoints miss, by 0.001126 ns in all

Everything else passed: gate simulation 24 of 24, DRC (0), LVS, IR drop 1.29%,
hold at FF +7.6 ps, routing with 0 violations, the check of the levels against
the slice's passing run, the throughput goal. ``make signoff`` stopped at the
failed run, so the top's views and the project's checks were not run on D;
the target now goes on and fails at the end.

Both misses were in the flow's own reports. ``clock_channel_1_driver``
(BUFx16f) drives the eight mid buffers of channel 1's register groups, and
the slowest of them saw 324 ps at SS. The miss at ``clock_gate_30_copy_3/ENA`` read -8.5 ps
on the flow's extraction: the route stage's repair works with ``scan_en``
free, in which the slices' scan outputs at 1 GHz are the worst paths
(-104.7 ps) and the repair stops near them, so the functional path behind
stayed short. A new stage, ``top-eco`` (``flow/horsefly_ecc/eco.tcl``), works
on the routed database with the functional mode's case analysis: it sizes
and swaps cells on failing paths only, takes a clock buffer one size up where
its net's slew comes within 5% of the limit, repairs hold only where it
misses, legalizes the changed cells alone and routes again only the nets
whose pins changed, in rounds until setup reads 5 ps. On run D's routed top,
tried outside the build folder:

.. list-table::
   :header-rows: 1

   * - round
     - cells changed
     - nets routed again
     - setup at SS, flow's extraction
     - router violations
   * - before
     -
     -
     - -8.5 ps
     -
   * - 1 (``clock_channel_1_driver`` to BUFx24)
     - 189
     - 610
     - -0.4 ps
     - 0
   * - 2
     - 216
     - 693
     - +6.3 ps
     - 0

Hold at FF stayed at +7.2 ps. A first version let the repair size every cell
of the top (16,322) because the timer had no extracted wires, and a second
let hold repair pad 647 ends that met hold narrowly, which cost the DRAM read
data inputs 3 ps of setup; both are closed off in the stage.

Run E: the ECO stage
--------------------

Run E is ``make signoff`` at commit a298f17 with the ECO stage: the slice came
out bit for bit as in run D (its whole run again ``SIGNOFF PASS``), and the
top's ECO did as on the trial above. The top's whole run passed every check
but one: its setup at SS met (+10.7 ps, hold at FF +7.6 ps, slew within the
limit), so the pending row that stood for the miss of run D had nothing under
it, which the ``slack`` check fails::

    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row
            horsefly_ecc:slack:setup/func/SS: remove the row
    PASS  electrical   13 of 13 items passed

With the row removed (commit 4ec3851), ``make signoff-top`` ran the whole
sign-off again on the same layout (run E2, 10 cores beside the project's
checks): ``SIGNOFF PASS horsefly_ecc: 29 passed``.

The project's checks on run E (now run whole, since ``make signoff`` goes on
after a failed sign-off) found three things, recorded in
``runs/checks.rst``: the scan tracer failed the 32 slice chains of the top
because it stopped at the ``scan_en`` gates of commit bb4b3ed (mended in the
tracer, then 0 failures); flat setup at SS read -21.0 ps because the
constraints chose their reference register before the parasitics were read
(mended in the flat session, then +6.7 ps); and the flat ``clk_core`` skew
read 138.3 ps at SS and 114.6 ps at FF. The skew came from single leaves of
the top's tree: by the mean arrival of their registers the 751 leaves ran
from 556 to 695 ps at SS around a median of 607 ps, while the tree stage had
balanced whole register groups on estimated wires. The late leaves drive one
or two registers at the end of long wires from their gate copy (clock paths
of ``clock_gate_39_leaf_4`` and ``clock_channel_1_leaf_4``).

The ECO stage now also balances the leaves in each round. Three ways were
tried on run E's routed top, each judged by the leaves' spread after
routing and extraction:

.. list-table::
   :header-rows: 1

   * - late leaves
     - leaves after three rounds (SS)
     - result
   * - hung on the net ahead of their feeding cell
     - 527 to 654 ps
     - overshot; 63 ps of hold to repair, setup -18.3 ps
   * - leaf and feeding cell one size up
     - 596 to 712 ps
     - the latest leaf later still
   * - registers moved to the nearest leaf of the same gated clock
     - 596 to 630 ps
     - setup +7.1 ps, hold +5.2 ps at FF, 0 router violations

Early leaves get a delay buffer for each 21 ps in all three. With the third,
flat timing of the trial gave a ``clk_core`` skew of 54.6 ps at SS and
50.9 ps at FF, setup +2.5 ps at SS and hold +5.2 ps at FF, all within their
limits. Run F is ``make signoff`` with that stage.

Run F: the leaf balance, unbounded
----------------------------------

Run F is ``make signoff`` at commit ddce5a3. The slice passed again, and the
top's ECO balanced the leaves as on the trial (596 to 630 ps at SS; setup
+8.6 ps and hold +5.5 ps at sign-off, sign-off's own skew figure 67 ps against
141 ps in run E). The top's whole run failed on one check::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 115.25 ps (at most 60), u_channel_0.flight_region[4][5]$_DFF_P_/CLK;
            4 of 13020 pins over

The four registers were those of late leaves that the balance had moved to
the nearest leaf of the same gated clock, far away. The ECO now moves a
register only to a leaf within 20 um, and leaves the others where they are.
On run E's routed top that version gave a worst register clock slew of
42.7 ps at TT (0 pins over 60 ps), setup +10.0 ps and hold +4.9 ps on the
flow's extraction, leaves from 596 to 693 ps, and a flat ``clk_core`` skew of
100.8 ps at SS: the registers that stay late (the root gate enables of
channel 2, 737 ps late arrival flat) hold it 0.8 ps over the limit. Feeding
such a leaf from ahead of its buffer in the first round (tried as well) left
the latest leaf at 692.5 ps and setup at +1.8 ps, so it was not kept. Run F's
own ``make top-views`` step, which came after the bounded version was
written, rebuilt the top's ECO and final stages with it (the stamps saw the
changed script); its checks were then stopped, the slice's having passed as
in run E.

Run G
-----

Run G is ``make signoff`` at a69e12d with the bounded leaf balance. The slice
passed (``SIGNOFF PASS``, 27 checks). ``make signoff`` skipped the top's
sign-off run, because a CI run's sign-off was going on at that moment (the
target allows one at a time) and went on to the views and checks; the top's
whole run was then made by ``make signoff-top`` on the same layout:
``SIGNOFF PASS horsefly_ecc: 29 passed`` (setup at SS +8.7 ps, hold at FF
+5.2 ps, IR drop 1.29%, DRC and LVS pass). The project's checks on run G pass
but one: flat ``clk_core`` skew 100.8 ps at SS and 106.6 ps at FF against
100 ps (pending). Flat setup +4.7 ps at SS, hold +4.9 ps at FF, scan shift 0
failures at both levels, four-state 0 unknown samples, idle power 5.1% (top)
and 0.7% (slice), SLVT 5.6% and 0.3%, slice utilization 52.1%.

Run H: late leaves fed anew
---------------------------

In run G the flat skew was set by five registers. The two root-enable
registers of channel 2 (737 ps at SS) sat on a leaf of the channel 1 group
whose mid hung 200 um from that group's driver, and a leaf of clock gate 39
lay 103 um from its gate copy, so the long wire made the copy's other leaf
late as well (709 to 719 ps). Without them the latest sink was a slice
register at 690 ps. No leaf of the same clock lay within 20 um of these
registers, so the bounded move left them.

The ECO stage now gives such a leaf a new mid beside it: a buffer, or behind
a gate a copy of that gate, fed from the group driver net of the nearest
leaf that is on time, where the mids of that group take the clock. The old
feed goes once it drives nothing. One leaf a feed is done in each round, the
latest first, because a sibling can come back on time once the far leaf is
off its copy (gate 39's second leaf did). A first version took the new gate
copy's enable from the shared net, and sign-off's timing group on the trial
failed only on that net (30 fF on the enable's driver against 23.04 fF,
364 ps on the gate's enable pins against 320 ps). A new copy now takes its
enable through a buffer of its own beside the enable's driver (f112d6d).

Run H is ``make signoff`` at c7eeb83 from an empty build folder. The ECO stage
fed four late leaves anew in its first round and balanced the rest in three
rounds. Both levels passed sign-off, and so did every one of the project's
checks::

   SIGNOFF PASS ecc_slice: 27 passed
   SIGNOFF PASS horsefly_ecc: 29 passed
   FIGURE clk_core_skew_ss_ps 52.8 limit 100 PASS
   FIGURE clk_core_skew_ff_ps 49.4 limit 100 PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run G
     - run H
   * - top leaves at SS after the ECO
     - 596 to 693 ps
     - 596 to 625 ps
   * - flat ``clk_core`` skew, SS and FF
     - 100.8 ps, 106.6 ps
     - 52.8 ps, 49.4 ps
   * - sign-off's skew figure (top)
     - 106.3 ps
     - 43.8 ps
   * - setup at SS, sign-off and flat
     - +8.7 ps, +4.7 ps
     - +8.1 ps, +0.4 ps
   * - hold at FF, sign-off and flat
     - +5.2 ps, +4.9 ps
     - +5.5 ps, +5.2 ps
   * - register clock slew at TT (sign-off)
     - 42.7 ps
     - 41.4 ps

Flat setup at SS fell to +0.4 ps, still within its limit. Its worst paths run
from ``dram_rd_data`` inputs through two or three hold pads (the clock tree
stage's and one of the ECO's) into channel 1's read data registers, whose clock
arrives at 568 ps there against the 659 ps that the input budget counts
from. Which round of the ECO added the pads on these paths was not traced.
The slice was the same as in runs D to G, with the same figures.
