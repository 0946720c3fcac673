Top clock tree balanced at the tree stage
=========================================

On release 1.0 the top meets timing only after routing. The route stage
reports -165.4 ps at global route, and the ECO stage on the routed top then
adds 78 delay buffers, moves 34 registers and feeds 4 late leaves anew, with
the leaves' mean arrivals spread from 556 to 695 ps at SS before it. The
routed top also holds 29,029 hold buffers in 74,308 cells. These runs look for
the cause of both and try one change to the tree stage. The change passed
sign-off's timing and electrical groups but lost setup and hold slack, so it
was reverted.

Run K is the top built from the release commit (f0f745d) in a fresh build
folder over the released slice views. It reproduced run J, with the same ECO
log, 29,029 hold buffers and 9,675.1 um2 of cells. Run L is the same
placement with the tree and route changes below (commits 3edd944 and
0801484 on the work branch top-tree, reverted there and not landed, so main
never held them).
Both runs used release 1.0's slice, without spare cells. The trials T0 to T8 ran from run K's or run L's databases in a
scratch folder and changed nothing in the project.

Where the clock paths part
--------------------------

The hold misses before the tree stage's hold repair, counted by start and end
at FF on run K's tree, are almost all port paths::

   hold misses at FF by start and end: 2687
     port -> top          2407
     top -> top            280

No miss starts or ends at a slice pin. A port's budget counts from the
reference register that the constraints pick by the mean arrival
(``u_channel_2.read_data[240]``, on the south band of column 2). The worst path
at the tree stage (SS) shows the two clock paths::

   launch (reference)                      capture
   clock_centre/Y      119.2               clock_centre/Y       136.2
   clock_east/Y        203.6               clock_west/Y         232.4
   clock_hub_2/Y       265.0               clock_hub_0/Y        303.2
   clock_south_2/Y     344.3               clock_south_0/Y      396.0
   (6 delay buffers)                       (6 delay buffers)
   clock_gate_18_leaf_8/Y  609.8           clock_gate_42_leaf_8/Y  706.9
   dram_rd_data[246] into u_channel_0.read_data[246]/D    -96.4 slack
                                           0.0 clock reconvergence pessimism

The paths part at ``clock_centre/Y``, but the timer credits no reconvergence
pessimism to a launch at a reference pin, so both whole clock paths take the
5% derate. That is about 65 ps of hold at SS and 36 ps at FF on every input
port, and the capture leaf here came 35 ps later than the reference leaf as
well. Between a slice and the top's registers the paths part at the column's
hub (23.2 ps of reconvergence credit at FF on ``u_slice_0`` into
``u_channel_0.u_read_output.skid_data[52]``), and between two groups of the
top at their band tap, below which each group has a delay chain of its own.

The insertion delay is set as follows. The slice's own tree is 232.9 ps at SS
(its model), which is fixed. The top's trunk (port buffer, centre, west or
east, hub, root gate tap) reaches the root gates at 317 to 330 ps at SS once
routed, five stages over about 500 um of M6 and M7, and the root gate adds
54 ps up to the slice pin. Every group of the top's registers is then delayed
with about 140 ps of buffers to meet the slices' registers at about 610 ps.
For the port paths only a shorter insertion delay helps, and in proportion.

Where the hold buffers come from
--------------------------------

In run K the tree stage's hold repair inserted 12,848 buffers, the repair at
global route 12,969, and the repair on extracted wires 2,643, while the ECO
stage took 793 away. At global route only 19 ends missed hold::

   [INFO RSZ-0046] Found 19 endpoints with hold violations.
       0 |  0 |     0 | ... |  0.404 | 0.000 | u_channel_3.u_read_output.skid_data\[59\]$_DFF_P_/SI
   final | 322 | 12969 | ... |  5.751 | 0.000 | u_reg_port.request_data\[20\]$_DFFE_PP_/D

The repair's 5 ps margin pads ends that already meet hold narrowly, and the
tree stage has left thousands of ends just above its own 5 ps margin. Of the
16,526 delay cells that routing added, 8,934 drive scan inputs (``SI``) and
15,730 are HB1. So half of the hold buffers pay for the second margin, not
for the clock tree.

What was tried
--------------

All trials started from a database of run K or run L.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - T0
     - run K's route stage, reported in the functional mode at global route
     - -39.4 ps (the -165.4 ps of run K is a slice scan output with
       ``scan_en`` free)
   * - T1
     - setup repair at global route in the functional mode
     - -15.1 ps at global route. The repair resized 9,030 cells, and the hold
       repair then added 13,423 buffers
   * - T2
     - T1 without setup repair
     - 13,792 hold buffers at global route, so the resizing does not cause them
   * - T3
     - T1 with a hold margin of -0.5 ps at global route
     - no hold buffer at global route, hold +0.3 ps there
   * - T4
     - run L's tree with the margin of T3, to the final database
     - 24,921 hold buffers, but the ECO stage ended at -2.8 ps of setup after
       three rounds. Not pursued
   * - T5
     - root gates on the hub, without their tap (-27 ps at the slice pins in
       a test on run K's tree)
     - the balance chains in front of the root gates then stood at the hub and
       drove the long wires. The top's registers came out at 697.5 ps
       against 648 ps at SS, with 14,547 hold buffers at the tree stage.
       Dropped
   * - T6
     - a driver for each part of a group (8 mids within 80 um, then within
       120 um)
     - each part took a delay chain of its own (962 and 633 chain buffers
       against 366), and the slices' registers came about 36 ps later.
       Dropped
   * - T7
     - run L's ECO stage with a 5 ps hold margin
     - 1,652 hold buffers at the 1% limit, setup -2.3 and -3.9 ps between
       rounds, then +8.4 ps setup and +7.7 ps hold. Not pursued
   * - T8
     - the functional-mode repair alone, from run K's placement
     - the route stage stopped in ``release_hold_pads``
       (``flow/horsefly_ecc/repeaters.tcl``): the test for a pad at a port
       has one bracket too many (``invalid character "]"``), in a branch
       that run K never reached. Not mended here

Run L: leaf balance at the tree stage
-------------------------------------

On run K's tree the placement estimates are 41 ps slow against the routed and
extracted wires, but only 6 ps apart leaf by leaf (the global route estimates
8.5 ps), and the late leaves were already late on the estimates
(``clock_channel_1_leaf_4`` at 693.0 ps against 695.4 ps routed). So the
leaves can be balanced at the tree stage. Run L:

- takes leaves within 40 um under a mid, instead of 80 um,
- feeds a leaf on the clock itself that stays over 20 ps late after the group
  balance from the nearest on-time group driver net, as the ECO stage does
  (``clock_channel_1_leaf_4``, from ``clock_channel_2_driver_net`` 31.2 um
  away), and gives a leaf over 12 ps early a delay buffer for each 21 ps
  (87 buffers),
- repairs setup in the tree and route stages in the functional mode, and hold
  in both modes.

::

   leaf balance pass 5 at SS: 751 leaves from 634.8 to 664.4 ps against 646.6 ps, 0 over 20 ps late
   global_route timing   clk_core  -31.6   (functional mode)
   eco round 1 clock leaves: 751, means 582.9 to 644.3 ps around a median register arrival of 608.8 ps
     at SS; 29 delay buffers added, 15 registers moved from late leaves, 3 late leaves fed anew

The three leaves that the ECO stage fed anew are behind ``clock_gate_39``.
They were on time on the estimates (644 to 653 ps) and came out 30 ps late
once routed, so the tree stage could not see them.

Sign-off's slack and electrical groups passed on both runs (``--only
slack,electrical``), but run L lost slack::

   run K  setup/func/SS  0.009929 ns, u_config.op_data[7]$_DFF_P_/QN to u_slice_6/cfg_commit_address[7]
          hold/func/FF   0.007535 ns, reg_addr[0] to u_reg_port.request_address[0]$_DFFE_PP_/D
   run L  setup/func/SS  0.000609 ns, u_config.op_data[7]$_DFF_P_/QN to u_slice_6/cfg_commit_address[7]
          hold/func/FF   0.003763 ns, u_channel_3.u_read_output.skid_data[122]$_DFF_P_/QN to
                         u_channel_3.u_read_output.skid_data[125]$_DFF_P_/SI

The setup path is the configuration broadcast to slice 6, 19 repeaters over
about 500 um. Its launch clock is the same in both runs (673 and 675 ps), but
its wires came out 16 ps slower in run L, and the flow's own extraction
reported +8.2 ps for run L. The hold path is a scan neighbour on another
leaf, 18 ps later at FF after the ECO stage's leaf changes. Hold read 11.4 ps
before the ECO stage, which repairs hold only where it misses.

.. list-table::
   :header-rows: 1

   * - figure
     - run K
     - run L
   * - global route WNS, as the route stage reports it
     - -165.4 ps (``scan_en`` free)
     - -31.6 ps (functional)
   * - global route WNS, functional mode
     - -39.4 ps (T0)
     - -31.6 ps
   * - routed WNS before the ECO stage (functional, flow's extraction)
     - -8.5 ps
     - +1.3 ps
   * - routed WNS after the ECO stage
     - +9.9 ps
     - +8.2 ps
   * - ECO stage: delay buffers, registers moved, leaves fed anew
     - 78, 34, 4
     - 29, 15, 3
   * - leaf means at SS: tree stage (estimates), before ECO, after ECO
     - 607-693, 556-695, 596-625 ps
     - 635-664, 583-644, 598-628 ps
   * - sign-off setup at SS
     - +9.9 ps
     - +0.6 ps
   * - sign-off hold at FF (``clk_core`` alone)
     - +7.5 ps (+8.8 ps)
     - +3.8 ps (+3.8 ps)
   * - hold buffers: tree stage, routed, final
     - 13,537, 29,822, 29,029
     - 13,399, 28,645, 27,936
   * - cells (slices included), top cell area
     - 74,308, 9,675.1 um2
     - 71,550, 9,575.7 um2
   * - workload power (``--only power``, whole run at TT), of it clock
       and leakage
     - 10.12, 3.74 and 0.09 mW
     - 10.28, 3.84 and 0.13 mW

Setup and hold at sign-off are both worse, so run L is not kept, and both
commits are reverted. The tree stage now balances its leaves well enough
that the ECO stage does less (29 delay buffers against 78), but the hold
buffers fell by 4% only, because the port paths' need comes from the whole
insertion delay and half of the buffers come from the route stage's margin.

Run L also drew 1.6% more power, from its 87 leaf delay buffers and from
the threshold swaps of the functional-mode setup repair. The power figures
come from ``--only power`` runs, which average over the
whole workload run without the bench's window, so they are not comparable
with the 159.6 mW of the release record.

Not checked
-----------

The functional-mode repair was not judged on its own to the final database,
because of the fault in ``release_hold_pads`` (T8). T3 and T4 show that a
hold margin near 0 ps at global route would save about 3,000 hold buffers
against run L, but the ECO stage then did not close setup, so the route
stage's margin is still open. A shorter trunk was tried only as T5. Flat timing, skew
across the hierarchy and the whole sign-off run were not run on run L.

Run M: the functional view alone
--------------------------------

Run M took the functional-mode setup repair of the tree and route stages
(3edd944) on its own, with the extra bracket in ``release_hold_pads`` mended,
over the spared base of release 1.1 (slice and top with spare cells). Run S1
is the same top without the change. Both are the flow's own figures, from
the route stage's and the ECO stage's logs, not sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - run S1 (scan_en free)
     - run M (functional)
   * - global-route WNS at SS, as the stage reports it
     - -152.4 ps (scan_en free)
     - -3.7 ps (functional)
   * - gcells over capacity at global route
     - 87
     - 67
   * - ECO stage, round 1: delay buffers, registers moved, leaves fed anew
     - 93, 44, 9
     - 68, 72, 8
   * - after the ECO stage, functional: setup at SS, hold at FF
     - +6.4 ps, +4.6 ps
     - -5.5 ps, +10.8 ps
   * - delay cells (HB1 to HB4) in the final netlist
     - 25,642
     - 29,827
   * - design area after the ECO stage
     - 155,500 um2
     - 155,859 um2

The functional view brings global-route timing within 4 ps of the period,
as intended, but the routed top ends 5.5 ps short of setup after the ECO
stage and holds 16% more delay cells, so run M is not kept. Its worst
functional path after the ECO stage was not traced, and sign-off was not run
on it. The mended bracket is kept, since the branch that it is in was never
reached in runs K, L or S1.
