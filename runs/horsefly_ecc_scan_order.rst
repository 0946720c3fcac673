Top scan chains in the order of the clock leaves
================================================

Placement stitches the top's chains by location, in slabs across the whole
die width, before any clock tree exists. Once the tree is built, almost every
shift path of release 1.1 runs between two leaves, and most between two groups
of the tree (different clock gates or regions). Counted on release 1.1's tree
stage::

   shift paths 13,006, between leaves 9,832, between groups 7,591

Hold repair pads those paths. In release 1.1's final netlist 14,013 of the
25,324 delay cells (HB1 to HB4) sit on chains of delay cells whose loads are
only SI pins, and 7,480 drive an SI pin directly.

Run O1 is release 1.1's build (copied, so the unchanged stages are
identical) with the change below, taken through the tree, route, ECO and final
stages. The placed DEF came out equal to release 1.1's.

The change
----------

The tree stage now stitches the top's chains again after the tree is built and
balanced and before any repair (``flow/horsefly_ecc/scan_order.tcl``, sourced
from ``cts.tcl``). It traces each top chain from its ``scan_in`` port buffer to
its ``scan_out`` port buffer and takes the flops off. Repeaters that served the
old chains alone then drive nothing and are removed (162 of them). For each
clock domain, we walk the tree from the scan pins: groups (the net that feeds
the mids), then mids, then leaves. Each time, the part holding the leaf nearest
to the current point comes next, and the flops of a leaf go nearest first. The
walk is cut into the domain's chains with lengths balanced to one flop. A spare
flop that would follow a synchronizer stage, or start a chain, is moved behind
the nearest other flop, and a chain that would end on a ``sync_stage1`` flop has
its last two flops swapped. The procedures shared with the placement stitch are
in ``flow/horsefly_ecc/scan_chain.tcl``.

::

   scan order clk_core: 12950 flops on 781 leaves in 31 chains
   scan order clk_reg: 88 flops on 5 leaves in 1 chains
   scan order: 162 repeaters of the old chains removed
   scan order: 780 shift paths between leaves, 56 of them between groups

Results
-------

Delay cells are counted on the stage databases. A cell counts for SI when the
loads behind it, through further delay cells, are SI pins only.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run O1
   * - delay cells on SI paths: tree stage, routed, final
     - 6,619, 13,963, 14,013
     - 42, 159, 182
   * - delay cells driving SI directly: routed, final
     - 7,456, 7,480
     - 76, 92
   * - delay cells in all: tree stage, routed, final
     - 12,343, 25,375, 25,324
     - 6,020, 17,376, 17,275
   * - hold buffers inserted: tree stage, route stage, ECO stage
     - 12,046, 11,739, 1
     - 5,492, 10,792, 1
   * - ECO hold stage: pads removed, cells changed or new
     - 722, 1,037
     - 868, 980
   * - global route: WNS at SS as the stage reports it (``scan_en`` free),
       TNS, gcells over capacity
     - -152.4 ps, -1,903.8 ps, 87
     - -151.4 ps, -976.9 ps, 16
   * - ECO stage: setup at SS (functional), hold at FF before the hold stage
     - +0.4 ps, -28.3 ps
     - +1.1 ps, -3.9 ps
   * - hold at FF after the ECO hold stage
     - +6.6 ps
     - +9.1 ps
   * - router violations after route, ECO and ECO hold stages
     - 0, 0, 0
     - 0, 0, 0
   * - standard cells in the final top netlist, design area
     - 71,114, 155,521 um2
     - 62,156, 155,019 um2
   * - sign-off setup at SS, hold at FF (``--only slack,electrical``)
     - +13.2 ps, +6.0 ps
     - +8.2 ps, +8.1 ps
   * - scan shift simulation, every chain
     - pass
     - pass

Release 1.1's sign-off figures are those of release run R1. Sign-off's slack
and electrical groups passed on run O1 (36 and 13 items).

Delay cells on scan inputs fell from 14,013 to 182, and the tree stage inserts
5,492 hold buffers instead of 12,046. The route stage still inserts about 9,500
at global route, where 3 ends missed hold, because its 5 ps margin pads every
end under it. On run O1 those buffers went to functional paths instead of SI,
mostly into the DRAM write queues' read muxes in front of ``dram_wr_data``
(about 3,300 at ``OAI22x1`` inputs against about 200). The final netlist holds 8,049 fewer
delay cells (32%).

Hold at FF improved by 2.1 ps. The worst sign-off hold path is now a shift path
on one leaf::

   hold/func/FF   0.008138 ns, u_channel_2.u_read_output.skid_data[32]$_DFF_P_/QN to
                  u_channel_2.u_read_output.skid_data[167]$_DFF_P_/SI

Setup at SS fell by 5.05 ps, on the same kind of path as in release 1.1. That
path is an input from the DRAM side into a write queue's read select, through
hold pads for the port (two from the tree stage, two later)::

   release 1.1  setup/func/SS  0.013153 ns, dram_wr_ready[2] to u_channel_2.u_dram_queue.read_select[3][4]$_DFF_P_/D
   run O1       setup/func/SS  0.008153 ns, dram_wr_ready[3] to u_channel_3.u_dram_queue.read_select[7][2]$_DFF_P_/D
                data path 319 ps after the input delay (274 ps in 1.1), of it 165 ps in four hold pads

No scan path is involved. The flow's final extraction already read run O1's
path at +1.5 ps and release 1.1's at +6.1 ps, and sign-off adds about 7 ps to
both. The ECO stage stops at the same place in both runs (+0.4 and +1.1 ps at
its last round), so which port path ends a few picoseconds short varies from
run to run. The port hold need behind these pads is the cause that the
release's one-delay-cell-a-port change addresses.

By the release rule (no more than 5 ps lost at SS or FF), the change is not
kept as it stands. It misses by 0.05 ps.

Chains
------

The scan shift simulation (``make scan-shift CHECK_LEVEL=horsefly_ecc``)
passed on run O1's final netlist with the release slice's netlist. It traced
25,742 scan flops in 64 chains::

   chains 32 to 54: 418 flops, chains 55 to 62: 417 flops, chain 63 (clk_reg): 88 flops
   slice chains: 395 to 399 flops
   FIGURE scan_chain_failures 0 limit 0 PASS

``make check-spares-top`` passed on the placed DEF, which the change does not
touch, and on run O1's final DEF (0 misses, every spare flop in a chain).
Release 1.1's final DEF reads 42 misses in the same check because its scan walk
does not pass delay cells, which sat on the spare flops' shift paths there. The
slice's ``check-spares`` and scan shift passed unchanged.

One variant
-----------

On run O1 the chain ends lie wherever the walk is cut, up to 600 um from the
scan pins on the east edge. After the tree stage's setup repair, 6 of the top's
``scan_out`` ports missed setup in the flow's view with ``scan_en`` free (worst
-139 ps, against at least +171 ps in release 1.1), and the repair found 577
failing ends against 184. Variant O2 gave each chain a wedge of leaves as seen
from the pins, out through one half and back through the other, to bring both
ends back near the pins. It was judged at the tree stage and dropped there.
Far wedges hold no leaves near the pins, so their ends stayed far (``scan_out``
worst -88 ps). The wedges also cut across groups (675 group crossings against
56), and the tree stage inserted 5,984 hold buffers against 5,492. The long
wire to a far region has to be either a port wire or a shift path between
groups, so no layout of the chains removes it.

The slice
---------

The slice stitches its four chains by a serpentine through 8.64 um bands
(``flow/scan_stitch.tcl``), and its tree comes from the tree builder. On
release 1.1's slice, 672 of 1,584 shift paths cross leaves (42%, against 76%
at the top). Its final netlist holds 361 delay cells on SI paths among 1,529
delay cells, for 1,588 flops (0.23 a flop, against 1.07 at the top). The
slice's route stage inserted 714 hold buffers. The slice shows the cause far
less clearly, and the top's change is not kept, so the slice was not changed.

Not checked
-----------

Only sign-off's slack and electrical groups ran. Crossings, skew across the
hierarchy, flat timing, power and the other own checks did not. The ECO
revision was not rebuilt over run O1. Variant O2 was not taken past the tree
stage. The functional delay cells that the route stage adds on run O1 were
traced to their loads but not to the margin of each end, so it is open whether
the route stage's single margin (the release's other change) would remove
them.

With the single hold margin
---------------------------

The route stage's margin was removed by the release's other change
(``TOP_HOLD_REPAIR=once``). Run S1 took both changes together
(``runs/release_1_2.rst``) and kept sign-off setup at +12.4 ps and hold at
+2.3 ps with 10,590 delay cells, 111 of them on scan paths. Run O1 was made at
e888a69 on a work branch that was not landed; the same scripts are on main
from a955910, where ``TOP_SCAN_ORDER=leaves`` turns them on.

