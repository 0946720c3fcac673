Horsefly-ECC integration notes
==============================

Horsefly-ECC (``horsefly_ecc``) is a hard block of 613.44 x 306.72 um (188,154
um2, the outline set at RTL freeze) that abuts the compute unit on its north
edge and the DRAM controller data paths of four pseudo-channels on its south
edge. These notes cover what the chip must provide around it. The ports,
formats and registers are specified in *Horsefly-ECC interface*, and the
design in *Horsefly-ECC specification*.

Clocks and resets
-----------------

``clk_core`` (1.0 GHz) enters at the middle of the north edge and
``clk_reg`` (100 MHz, asynchronous to ``clk_core``) on the west edge. The
block's clock insertion delay is in its Liberty view, so the chip's tree can be
balanced to it. Both clocks run at 10 ns in the ``shift`` mode. ``clk_reg``
may stop while ``reg_req`` and ``reg_ack`` are low.

``rst_core_n`` and ``rst_reg_n`` are active low and may assert and release at
any time, alone or together. Each must stay asserted for at least 10 cycles of
its own clock (10 ns and 100 ns) with the clock running. The tables are not
cleared by any reset.

Unit and DRAM controller
------------------------

The DRAM controller schedules write data and read returns against a fixed
delay of 5 cycles for writes and 6 for reads. The unit must keep
``unit_rd_ready`` high while it has reads outstanding, because a line that
the unit does not take stalls its channel, and a stalled channel refuses the
read returns that the DRAM controller has scheduled. ``dram_wr_ready`` can be held low at any time. Writes then wait in the
block's queue and reads go on at their fixed delay. ``scan_en`` must be held
at 0 in functional operation.

Register port and firmware
--------------------------

Firmware uses the four-phase handshake on ``clk_reg``: it raises ``reg_req``
with the fields set, waits for ``reg_ack``, drops ``reg_req`` and waits for
``reg_ack`` to fall. A request that ends with ``reg_error`` high was not
carried out, unless a core reset cut it. It then may have been, for a
``COMMIT`` in some channels only. Apart from a bad address, a write to a
read-only register or a ``COMMIT`` target above 4, only a core reset gives
the error. Firmware then repeats the request, and before repeating a
``COMMIT`` it reloads the staging words. The repeat is needed even if the old
table entry looks unchanged.

The tables hold unknown words after power-up, and a scan test can change
them. Firmware loads every variant in use and every region-map entry before
the unit starts traffic. A variant is written macro by macro, so a region can
only be moved safely in this order:

1. Write the new variant at an address that no region uses. For each matrix
   macro m (0 to 3), write ``STAGE0`` to ``STAGE7`` with its 256-bit word and
   then ``COMMIT`` with target m and the variant address.
2. Point the region-map entries at it. For each region, write ``STAGE0`` and
   ``STAGE1`` with the 64-bit entry and then ``COMMIT`` with target 4 and the
   region index.

Lines in flight use each table entry as it stands at their own slot, so
traffic can run while the tables are loaded this way.

Hand-off views
--------------

The block is handed over in two revisions. The base revision ignores bit 63
of the region map. The ECO revision inverts the check bits in regions that
bit 63 marks (*Horsefly-ECC interface*, "Encode and check"). Both have the
same outline, pins, top-level netlist, placement and clock tree, and the same
base layers. Only the slice's metal and via layers up to M4 differ, where the
ECO wired spare cells of the base (*Horsefly-ECC specification*, "Spare
cells"), so the ECO revision's part can reuse the base revision's base-layer
masks. Both levels also carry generic spare islands for later metal-only
changes.

``make handoff`` collects both revisions after ``make signoff``, one folder a
revision and level under ``build/handoff/`` (``base/ecc_slice``,
``base/horsefly_ecc``, ``eco/ecc_slice``, ``eco/horsefly_ecc``). Nothing of it
is committed, because every file is built. ``make signoff`` runs it last. Each
folder holds:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - the routed level, the top with its slices and SRAM macros merged in
   * - ``LEVEL.lef``
     - abstract with pins and blockages (slice M1 to M6, top M1 to M7), and the top's M9 power pins
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model at SS (0.63 V, 100 C), TT and FF, each written in a session with its corner alone
   * - ``LEVEL.v``
     - the routed netlist; the top's instantiates ``ecc_slice``
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the level's own wires at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
   * - ``signoff_report.json``, ``signoff_verdict.txt``
     - the figures and the verdict of the level's whole sign-off run
   * - ``idle_power.txt``
     - the idle power against the workload, from the project's check
   * - ``SHA256SUMS``
     - hashes of the files above

Each timing model is written from a copy of the functional constraints
without ``set_driving_cell``, with ``scan_en`` free so that the shift paths
stay in the model. The top's models of the two revisions differ only by the
slice models under them.

The SRAM views in the kit are typical-only, so every figure on a path through
the macros (the array stage, the SRAM clock pins in the skew, and the macro
power) is an estimate at the SS and FF corners. Sign-off times setup at SS and
hold at SS and FF. The TT model is given for the chip's own estimates.

Releases and base masks
-----------------------

Release 1.2 rebuilds the top with its scan chains in the order of the clock
leaves and a new hold repair (the clock trunk is release 1.1's), so its base
layers differ from release 1.1's. The slice is unchanged. Base masks made
from now on come from 1.2's base revision, and its ECO revision is a
metal-only change against that base. A stepping whose base masks were made
from 1.1 keeps 1.1's ECO revision, which is rebuilt from 1.1's commit (see the
README). A 1.2 ECO revision does not fit a 1.1 base.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``unit_*`` (channel p above the block's column p) and
       ``clk_core`` at the middle
   * - south
     - ``dram_*`` (channel p below column p)
   * - west
     - ``reg_*``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``
   * - east
     - ``scan_en``, ``scan_in[63:0]``, ``scan_out[63:0]``

The chip's logic may take 400 ps of the cycle at the unit ports, 550 ps at
the DRAM ports and 4.0 ns at the register port. These are the input and
output delays of the block's SDC.

Power
-----

The block's grid is M8 and M9 over the whole die, and the block routes signals
on M1 to M7, so no chip signal crosses it. The chip's supply bumps land on the
block's M9 straps, one source point a bump, with each rail's bumps 40 um
apart. The block's static IR limit of 3% per rail is counted from those
bumps, so the drop in the package and the chip's own grid comes on top of it.
