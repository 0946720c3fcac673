Check inversion ECO
===================

The ECO revision inverts the check bits in regions that bit 63 of the region
map marks. The RTL change is ``eco/check_inversion.patch``: one register,
``invert_1``, takes bit 63 from the region map's output at S1, and both
lanes XOR it into all 16 outputs of their arrays on the way into S2. The
bench and model change is ``eco/check_inversion_bench.patch``. Make applies
both to a copy of the sources under ``build/eco/src``. The base revision's
sources, scripts and database are unchanged.

The layout change is ``flow/ecc_slice_eco.tcl`` (``make slice-eco``), a
script on the routed base slice. It does not run the flow again.

Run E1
------

Run E1 is the ECO part of ``make signoff`` (``make signoff-eco
SIGNOFF_FLAGS=--record``) at 7bede56, on the build of run J
(``runs/horsefly_ecc_closure.rst``), whose base slice is the same
database as in runs H and I.

Synthesis of the patched RTL gives 13,397 cells (13,334 in the base, SRAMs
included) and 1,581 registers. Sign-off's ``synth_cells`` reads 13,392. The
ECO script then works on the routed base slice:

1. ``invert_1$_DFF_P_`` is created as a scan flop (SDFHx2) beside
   ``g_lane[1].u_lane.read_check_1[0]``, the flop nearest the middle of the
   array output registers that hangs on one of their own clock leaves. It
   takes that leaf (``clknet_leaf_29__02670_``) and enters scan chain 2
   just ahead of that flop. The chain grows from 395 to 396 flops.
2. Its D pin is joined to ``u_map.u_ram/rd_out[63]``, which the base left
   unconnected.
3. Its QN drives a root buffer and eight group buffers (BUFx4f), one for
   each group of array output registers found by location.
4. Each of the 64 array output registers gets an XNOR2x2 of its old D and
   the group's branch. QN is the complement of ``invert_1``, so D becomes the
   old D XOR ``invert_1``.
5. Every base cell is locked while the new cells are legalized, and only the
   142 nets on the new cells' pins lose their wires and are routed again.
   The fillers are taken out for the route and placed again afterwards.

::

   eco cells added 74 moved 0 resized 0 removed 0
   eco clock leaf clknet_leaf_29__02670_, scan neighbour g_lane\[1\].u_lane.read_check_1\[0\]$_DFF_P_
   eco scan chain scan_in[2] to scan_out[2]: 396 flops with invert_1
   eco router violations 0, detailed routes 1
   eco array outputs setup at SS 155.6 ps (base 214.9), hold at FF 93.2 ps (base 126.1)

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - cells added and moved (limit 200)
     - 
     - 74 and 0 (sign-off ``eco_cells`` 74, ``nets_rerouted`` 146)
   * - array output registers, setup at SS, flow's extraction
     - +214.9 ps
     - +155.6 ps
   * - array output registers, hold at FF, flow's extraction
     - +126.1 ps
     - +93.2 ps
   * - ``invert_1`` to the array outputs, setup at SS
     - 
     - +558.1 ps
   * - region map to ``invert_1``, setup at SS and hold at FF
     - 
     - +693.7 ps and +176.9 ps
   * - slice setup at SS and hold at FF, sign-off
     - +77.0 ps, +12.4 ps
     - +76.9 ps, +13.2 ps
   * - slice utilization, sign-off
     - 52.07%
     - 52.14%
   * - router violations
     - 0
     - 0
   * - equivalence, ECO netlist against the patched RTL
     - 
     - ``Verdict: EQUIVALENT``
   * - workload throughput, ECO bench
     - 121.54 bytes a cycle
     - 122.07 (``workload``), 121.82 (``workload_marked``)

The XNOR costs the array outputs 59 ps, close to the 60 ps that the plan
set aside for it, and they keep +155.6 ps, so the array stage is still far
from the slice's worst path. The clock leaf of
the array output registers was routed again to reach the new sink. The
slice's register clock arrivals at SS, from the SS view session, spread
210.9 to 241.3 ps (210.9 to 240.8 ps in the base).

Sign-off of the ECO slice::

   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 11 of 6170 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
         note: survivor 95 (control): ../build/eco/src/rtl/ecc_slice.sv:87: reset_n stuck at 1 in '!reset_n', in the logic of pipeline_enable
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS ecc_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The ``[frozen]`` table holds ports, pins, pin order, outline, placement and
the clock tree against the base's ``final.def``, with ``invert_1`` as the
only new clock sink. The rest of the run is in ``runs/eco_signoff.txt``.

Not tried
---------

The script handles the router's DRT-1231 stop (a pin with no access point)
by destroying the wires of the nets it names and routing again, but the
router never raised it on this slice, so that path has not run. The mutant
draws of sign-off contain no mutant of the ECO's own logic; extra draws
outside sign-off (seeds 2 to 5 on the slice) put one there, ``invert_1``
stuck at 0 on one bit of the write XOR, and the new runs killed it.

The ECO top in run E1
---------------------

The ECO top is the base top's database as it is (``final.def``, netlist,
parasitics) over the ECO slice's LEF, Liberty and GDS. Only its GDS is merged
again, and its timing views are written again over the ECO slice's views.
Its whole sign-off run in E1 passed every check but ``frozen``::

   ERROR frozen       0 of 1 items passed, 30 s
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL horsefly_ecc-eco (not signed off): 28 passed; failed: frozen

The table's start was the base top's ``final.def``, which is also the layout
that the ECO configuration reads, and the check stops on a start that equals
the final layout. A copy of the file stopped the same way, and the base top's
database could not serve as start, since sign-off's layout tool reads an
older database schema. The table now compares ports, netlist and clock tree
against the base top's netlist ``final.v``. That check passed alone on run
E1's build with 0 changes in each, and placement, pins and outline are the
base's by construction, because the ECO top is timed, checked and streamed
from the base's own DEF. The release run repeats the whole run on the new
table.

.. list-table::
   :header-rows: 1

   * - figure (run E1)
     - base top (run J)
     - ECO top
   * - setup at SS, hold at FF, sign-off
     - +9.9, +7.5 ps
     - +9.9, +7.5 ps
   * - static IR drop
     - 1.29%
     - 1.30%
   * - flat setup at SS, hold at FF
     - +5.5, +8.3 ps
     - +5.9, +8.3 ps
   * - flat ``clk_core`` skew at SS, FF
     - 54.0, 49.4 ps
     - 54.5, 49.4 ps
   * - idle power, top and slice
     - 5.0%, 0.7%
     - 4.9%, 0.7%
   * - scan shift failures, four-state unknown samples
     - 0, 0
     - 0, 0 (chain 2 of each slice 396 flops)
   * - SLVT share, top and slice
     - 5.4%, 0.3%
     - 5.4%, 0.3%

The own checks of the ECO revision ran as ``make checks-eco`` in run E1, and
all passed. The hand-off folders of both revisions were written
(``build/handoff``); the ECO top's verdict there reads FAIL, from the run
above.
