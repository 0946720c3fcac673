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
