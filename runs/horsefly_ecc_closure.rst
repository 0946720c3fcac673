Closure of the base revision
============================

Both levels passed sign-off in run H (``runs/horsefly_ecc_first_pass.rst``).
These runs keep them there under the outline fixed at RTL freeze, which the
locked limits now hold as ``die_area_um2`` goals (at most 18,211 um2 for the
slice and 188,155 um2 for the top), and look at the thin setup margin of the
top before the ECO freezes it.

Margins on run H
----------------

``make flat-timing`` on run H, the five worst paths of the functional mode
(clock network delay of launch and capture in ps, the launch of an input port
being that of the register the port budgets count from):

.. list-table::
   :header-rows: 1

   * - corner
     - slack (ps)
     - from
     - to
     - launch
     - capture
   * - SS setup
     - 0.4
     - ``dram_rd_data[541]``
     - ``u_channel_1.read_data[221]``
     - 659.0
     - 568.3
   * - SS setup
     - 2.7
     - ``dram_rd_data[554]``
     - ``u_channel_1.read_data[234]``
     - 659.0
     - 568.9
   * - SS setup
     - 3.6
     - ``dram_rd_data[540]``
     - ``u_channel_1.read_data[220]``
     - 659.0
     - 568.4
   * - SS setup
     - 4.0
     - ``dram_rd_data[613]``
     - ``u_channel_1.read_data[293]``
     - 659.0
     - 563.4
   * - SS setup
     - 4.2
     - ``dram_rd_data[1148]``
     - ``u_channel_3.read_data[188]``
     - 659.0
     - 572.3
   * - FF setup
     - 190.6
     - ``dram_wr_ready[1]``
     - ``u_channel_1.u_dram_queue.read_select[7][4]``
     - 377.9
     - 324.7
   * - FF setup
     - 191.9
     - ``dram_wr_ready[1]``
     - ``u_channel_1.u_dram_queue.read_select[2][4]``
     - 377.9
     - 325.1
   * - FF setup
     - 196.0
     - ``dram_wr_ready[3]``
     - ``u_channel_3.u_dram_queue.read_select[9][4]``
     - 377.9
     - 326.7
   * - FF setup
     - 196.4
     - ``dram_wr_ready[3]``
     - ``u_channel_3.u_dram_queue.read_select[8][4]``
     - 377.9
     - 326.8
   * - FF setup
     - 198.3
     - ``dram_wr_ready[1]``
     - ``u_channel_1.u_dram_queue.read_select[3][4]``
     - 377.9
     - 331.2
   * - FF hold
     - 5.2
     - ``u_channel_3.u_read_output.skid_data[213]``
     - ``u_channel_3.u_read_output.skid_data[87]`` (SI)
     - 319.5
     - 373.4
   * - FF hold
     - 6.4
     - ``u_channel_3.u_read_output.skid_data[96]``
     - ``u_channel_3.u_read_output.skid_data[113]`` (SI)
     - 320.1
     - 373.2
   * - FF hold
     - 8.2
     - ``u_channel_1.u_read_output.skid_data[59]``
     - ``u_channel_1.u_read_output.skid_data[60]`` (SI)
     - 315.0
     - 366.4
   * - FF hold
     - 8.3
     - ``u_channel_3.u_read_output.skid_data[247]``
     - ``u_channel_3.u_read_output.skid_data[227]`` (SI)
     - 314.6
     - 372.8
   * - FF hold
     - 8.8
     - ``reg_addr[0]``
     - ``u_reg_port.request_address[0]``
     - 86.3
     - 97.8

The capture clock in a setup check is the early arrival, so the 91 ps
between launch and capture at SS is mostly the 5% derate on the two branches
of the tree, which part at ``clock_west``. The capture registers are not
late. Their late arrival at SS is 655.7 ps, against 659.0 ps for the register
the port budgets count from. What makes the path thin is its delay: an input
buffer and three hold pads, 310 ps at SS::

   input771/Y   (HB2xp67)   52.6   1262.9
   hold50399/Y  (HB1xp67)   38.0   1300.9
   hold24084/Y  (HB4xp67)  108.9   1409.9
   hold24085/Y  (HB4xp67)  109.4   1519.3

The same endpoints had 55 ps of hold slack at FF, both flat and on the top
alone. The pads came from the tree stage (``hold24084``) and from an early
round of the ECO stage (``hold50399``), against the clock tree as it stood
then. The ECO stage's later rounds feed late leaves anew, and the read data
registers of channel 1 came out on time, but nothing took their pads away.

Run I: surplus hold pads trimmed
--------------------------------

The top's ECO stage now trims hold pads in each round, after the leaves are
balanced. A pad goes when its path has under 25 ps of functional setup slack
at SS and the hold slack at FF, in both modes, stays at least 10 ps without
the pad's delay. The hold repair after it still pads any end that misses.

Run I is the ECO stage, the final stage, ``make flat-timing`` and sign-off's
``timing`` group, run on a copy of run H's routed top (the slice views of
run H), in a scratch folder::

   eco round 1 hold pads: 1786 of 28229 on paths under 25 ps of setup, 1437 removed
   eco round 1 hold: worst -16.3 ps at FF in both modes
   eco round 1 setup: worst -1.2 ps at SS in the functional mode
   eco round 2 hold pads: 659 of 27558 on paths under 25 ps of setup, 197 removed
   eco round 2 hold: worst 7.2 ps at FF in both modes
   eco round 2 setup: worst 9.9 ps at SS in the functional mode
   eco round 3 hold pads: 213 of 27361 on paths under 25 ps of setup, 1 removed

In the first round the pads were judged before the round's new clock
buffers were routed, so the hold repair put some back (-16.3 ps before it).
Every round routed with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run H
     - run I
   * - sign-off setup at SS, ``clk_core``
     - +8.1 ps
     - +9.9 ps (worst now an input of ``u_slice_6``)
   * - sign-off hold at FF, ``clk_core``
     - +5.5 ps
     - +8.8 ps
   * - sign-off hold at FF, ``clk_reg``
     - +7.5 ps
     - +7.5 ps
   * - flat setup at SS
     - +0.4 ps
     - +5.5 ps
   * - flat hold at FF
     - +5.2 ps
     - +8.3 ps
   * - flat ``clk_core`` skew at SS and FF
     - 52.8 and 49.4 ps
     - 54.0 and 49.4 ps
   * - flat shift setup and hold at SS, FF
     - +5438.8 / +30.0, +5703.7 / +8.8 ps
     - +5438.8 / +30.0, +5703.7 / +8.8 ps

The five worst flat setup paths at SS after the trim:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - launch
     - capture
   * - 5.5
     - ``dram_rd_valid[1]``
     - ``clock_gate_30_copy_3`` (enable)
     - 659.0
     - 471.9
   * - 5.9
     - ``dram_rd_data[1126]``
     - ``u_channel_3.read_data[166]``
     - 659.0
     - 573.4
   * - 5.9
     - ``dram_rd_data[1147]``
     - ``u_channel_3.read_data[187]``
     - 659.0
     - 571.6
   * - 6.4
     - ``dram_rd_valid[1]``
     - ``clock_gate_30_copy_2`` (enable)
     - 659.0
     - 470.4
   * - 6.9
     - ``dram_rd_data[1145]``
     - ``u_channel_3.read_data[185]``
     - 659.0
     - 571.5

Both the flat and the sign-off slack improved, so the trim is kept. Run I ran
only the timing checks. The whole run on the result is below.

The route stage still repairs with ``scan_en`` free. The top was not routed
again for this change (the trim acts in the ECO stage, on the routed
database), so giving the route stage the functional mode's view was not
tried.

Run J: the base revision from an empty build folder
---------------------------------------------------

Run J is ``make signoff-base SIGNOFF_FLAGS=--record`` at 72dd165 in a fresh
clone with an empty build folder (16:26 to 17:45, 79 minutes on 15 cores): both
levels to GDS and views, the sign-off command whole at each level, then the
project's own checks and the base hand-off folders. The clone had no copy of
the locked limits' source beside it, so sign-off's ``lock`` check was not
applicable there. It passes in the project's own checkout on the same files
(``signoff run --only lock`` on each configuration). The bad-input cases
(``make check-cases``) were run on the same build afterwards, at 7bede56, and
all 13 checks failed as expected.

::

   SIGNOFF PASS ecc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS horsefly_ecc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   check-cases: all 13 checks failed as expected

The outline goals passed in both whole runs and again in runs of their own
(``--only placement,goals``, and ``bench`` at the top, whose goals include
the throughput)::

   ecc_slice     PASS  goals  1 of 1 items passed    die_area_um2=18210
   horsefly_ecc  PASS  goals  2 of 2 items passed    die_area_um2=1.8815e+05 bench_bytes_per_cycle=121.54

.. list-table::
   :header-rows: 1

   * - figure
     - run H
     - run J
   * - slice setup at SS, hold at FF (sign-off)
     - +77.0, +12.4 ps
     - +77.0, +12.4 ps
   * - top setup at SS, hold at FF (sign-off)
     - +8.1, +5.5 ps
     - +9.9, +7.5 ps
   * - top clock skew, sign-off's figure
     - 43.8 ps
     - 43.7 ps
   * - top IR drop
     - 1.29%
     - 1.29%
   * - flat setup at SS, hold at FF
     - +0.4, +5.2 ps
     - +5.5, +8.3 ps
   * - flat ``clk_core`` skew at SS, FF
     - 52.8, 49.4 ps
     - 54.0, 49.4 ps
   * - scan shift, four-state, slice utilization
     - 0, 0, 52.1%
     - 0, 0, 52.1%
   * - SLVT share, slice and top
     - 0.3%, 5.6%
     - 0.3%, 5.4%
   * - idle power, slice and top
     - 0.7%, 5.1%
     - 0.7%, 5.0%

The slice is the same database as in run H, bit for bit in its netlist. The
top differs from run H only by the ECO stage's trim, which reproduced run I
exactly. ``runs/signoff.csv`` holds run J's figures of both levels.
