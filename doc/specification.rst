Horsefly-ECC specification
==========================

Horsefly-ECC sits in a near-memory MRDIMM buffer between the compute unit and
the DRAM controller data paths of four pseudo-channels. The unit writes lines
that the host later reads through its own memory controller, so every line
must carry the host's chipkill check symbols, and the unit's reads of host
data are checked against the same code. The block is built in ASAP7 for
``clk_core`` at 1.0 GHz as eight identical hardened slices (``ecc_slice``,
instances ``u_slice_0`` to ``u_slice_7``) under one top level
(``horsefly_ecc``), with 40 SRAM macros. The plan counted about 192,000
cells, and the synthesis at RTL freeze 133,632 standard cells (see "Area and
utilization").

RTL freeze is declared at commit 99554d6: the RTL under ``rtl/`` as of that
commit is the one that both levels were laid out and put through sign-off from
(run D of the first pass). A later change to ``rtl/`` needs a reason from a
sign-off report, a design review finding or a failing test, named in its
commit message.

What the ports and registers do is given in *Horsefly-ECC interface*. This
document explains how the design does it and where its sizes and margins
come from.

Function
--------

The host code is RS(10,8) over GF(2^8), with one symbol per x4 device per beat
pair, so each codeword has 64 data bits and 16 check bits. Firmware derives
the host's bit-level check matrix H and loads it into the tables. Check bit j
of a codeword is the XOR over i of ``H[j][i] AND d[i]``.

On the way to DRAM we compute the 16 check bits of each codeword and scatter
the ten symbols over the devices through a permutation. On the way back we
gather the symbols into logical order, compute the same product from the data
bytes and XOR in the received check bits. The result is the syndrome, and a
nonzero syndrome in any codeword poisons the line and is logged. Since encode
and syndrome are the same product, one AND-XOR array per lane serves both
directions behind a 64-bit direction mux. The ``CHECK_ARRAYS`` parameter of
the slice gives two arrays a lane instead (one for each direction). It is set
at the first synthesis.

Pseudo-channel p (0 to 3) is served by slices 2p and 2p+1. Slice 2p takes
codewords 0 and 1 of each line and slice 2p+1 codewords 2 and 3. Each slice
has two lanes, one codeword each. Every slice contains the following:

.. list-table::
   :header-rows: 1

   * - unit
     - content
   * - region map
     - one 256x64 SRAM (``fakeram_256x64``), indexed by the region
       ``{bank[4:0], row[2:0]}``, giving the variant and device permutation
   * - matrix bank
     - four 64x256 SRAMs (``fakeram7_64x256``), 64 variants of the
       1,024-bit matrix. Macro m holds check bits 4m to 4m+3
   * - check arrays
     - one AND-XOR array a lane (or two, see above)
   * - device remap
     - a 10x10 symbol crossbar in each direction
   * - staging register
     - 256 bits, loaded 32 bits at a time from the register port

The bus layouts, the region-map entry and the matrix word are tabled in
*Horsefly-ECC interface*, section "Data format". A permutation value above 9
drives zero onto that device on writes and contributes nothing on reads, and
two devices naming one symbol are ORed on reads. We defined this so that a bad
table never produces an unknown value.

The project keeps its own simulation models of both SRAMs, with a plain
overwrite on write. The kit's ``fakeram_256x64`` model ORs a write into the
old word, and ``fakeram7_64x256`` has only an empty stub.

Pipeline and latency
--------------------

Each channel's two slices run in lockstep under one channel controller in the
top. Inside a slice the stages are counted from the table slot S0, the edge at
which the region map captures the address. A write reaches its slot at T1,
straight from the top's input register. A read reaches it at T2, because it
first lands in the slice's DRAM-side input register.

S1 registers the logical data. For a write that is the data as it came in.
For a read it is the data gathered to logical order and the received check
bits, using the region entry straight from the region map's output. At the
same edge the matrix macros capture the variant, also straight from the region
map's output. S2 registers the array output (check bits or syndrome). S3 is
the slice's output register, where writes are scattered to device order and
reads carry data and poison. The top's output register follows.

.. list-table::
   :header-rows: 1

   * - edge
     - write (unit to DRAM)
     - read (DRAM to unit)
   * - T0
     - top input register
     - top input register
   * - T1
     - slice input register and slot S0 (region map captures the address)
     - slice DRAM-side input register
   * - T2
     - S1 data registered, matrix captures the variant
     - slot S0
   * - T3
     - S2 array output (check bits)
     - S1 gathered data and received check bits, matrix captures the variant
   * - T4
     - S3 device order, slice output register
     - S2 array output (syndrome)
   * - T5
     - top output: the write queue's line at its read pointer
     - S3 data and poison, slice output register
   * - T6
     -
     - top output register

Writes carry the permutation from the region map's output beside the data
until S3. With both outputs of the channel ready the latency is fixed at 5
cycles for writes and 6 for reads. The DRAM controller allows at most 8 each
way, with both SRAM reads and the port registers included. The two spare
cycles are kept for a repeater stage that placement may need on the longest
wires. Such a stage changes the latencies in *Horsefly-ECC interface* and is
entered there first.

The top carries each read's region index beside the line, so that the error
log can record it. The line's poison is the OR of the two slices' poison, and
each channel counts poisoned lines in a 32-bit saturating counter beside the
region of the last one.

Flow control and the slot rule
------------------------------

Read returns are never refused outside reset and a stall, because the DRAM
controller schedules them against the fixed delay. A channel stalls only when
its unit read output holds two lines (the output register and one skid entry)
that the unit has not taken. The stall is a top register (``hold`` at the
slice) set at the edge at which the second line arrives. It freezes the top's
stages and closes the pipeline clock gate of both slices, so that no pipeline
register and no SRAM of the slices sees an edge. The SRAM outputs then keep
the words they read. A re-read could not promise that, since the matrix
address comes straight from the region map's output. Because ``hold`` is
registered it has a whole cycle to reach the gate enables. A stall also delays writes. Buffers
for every line in flight would avoid that at about 17,000 flops, so instead
the unit must keep ``unit_rd_ready`` high while it has reads outstanding.

The DRAM write output never stalls the channel. A DRAM controller may hold
``dram_wr_ready`` low during a read burst, and if that froze both directions
read returns would be lost or the channel would hang. The write output is
therefore a queue of six lines per channel, a ring whose read pointer selects
the line on ``dram_wr_data``. A credit count lets a unit write in only while
fewer than six writes are outstanding, so the queue cannot overflow. A write
accepted at edge a is taken at a+6 at the earliest, and ``unit_wr_ready`` may
not look at ``dram_wr_ready`` in the same cycle, so a credit comes back one
edge after the take. A stream of writes alone therefore runs at six lines in
seven cycles (about 110 data bytes a cycle for the block). Mixed traffic keeps
full rate, because the reads fill the other slots: the workload run measures
121.5 bytes a cycle. Full rate for writes alone would need a seventh entry,
1,284 more flops.

``dram_wr_ready`` comes 550 ps into the cycle, and every register behind it
must be padded for hold (its budget counts from the mean clock arrival, and
the register behind the port sees the clock late, by the on-chip variation of
a 600 ps tree). So it reaches only the count, the two one-hot pointers, the
valid register and ten copies of the read pointer, 76 registers, each through
one mux. The lines themselves are written on push and the write pointer, and
each copy of the read pointer selects 32 bits of the port, so that no select
wire spans the queue. A first design, whose head was the output register and
took its next line on ``dram_wr_ready``, missed setup by 39 ps at SS behind
the pads on that 320-bit load select. When a take empties the queue both
pointers stay on the line just taken, so ``dram_wr_data`` does not change
while ``dram_wr_valid`` is low, and the next line is written there. The queue
costs 4 x (6 x 320 + 76) = 7,984 flops in the top.

Every edge gives the region-map slot to at most one user. At an advancing edge
that user is a write in the top's input register, a read in the slice's
DRAM-side input register, or a table commit. A unit write is refused while a
read return sits in the top's DRAM-side input register and has not moved on,
whatever stalls come between. For example, a read accepted at edge 10 with
edge 11 held moves on at edge 12 and takes its slot at 13, so a write must not
be accepted at 12. ``unit_wr_ready`` is low for the whole time the read waits.
The slice asserts that no two users meet at one slot.

A commit takes a slot in which the controller refuses the unit write and no
read return arrives at the slot. Read returns fill at most 80% of slots on a
12,800 MT/s part (102.4 of the 128 bytes a cycle), so such a slot comes. The
region map is written at the slot edge. A matrix macro is written one
advancing edge later, where that slot's matrix access would have fallen, so a
matrix write never takes the matrix access of a read in flight.

``unit_wr_ready`` is computed from registers only. Three paths cross the die
in one cycle and have budgets of their own: the DRAM-side read valid into the
unit-side ready register (about 420 ps for 235 um), the stall from the skid
state to the input readies and the slice gate enables, and the channel
controllers' terms to the root gate enable registers.

Slice boundary
~~~~~~~~~~~~~~

The slice's ``unit_wr_*``, ``dram_rd_*`` and ``cfg_commit_*`` inputs come
straight from top registers and are sampled only at advancing edges (those
with ``hold`` low in the cycle before). ``hold`` is a top register that closes
the slice's pipeline gate. ``cfg_stage_*`` writes the staging register at the
next edge through a gate of its own, whether or not ``hold`` is high. Every
slice output is a register. The slice's input and output delays are set
from these rules, as below. Every budget counts from the mean clock arrival at
the slice's registers, with a BUFx4 driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - functional
   * - ``unit_wr_*``, ``unit_rd_*``, ``dram_rd_*``, ``dram_wr_*``
     - north and south
     - 300 ps in and out
   * - ``hold``
     - west
     - 300 ps
   * - ``rst_core_n``, ``cfg_*``
     - west
     - 500 ps
   * - ``scan_in``, ``scan_out``
     - west
     - 60% of the period, in both modes
   * - ``scan_en``
     - west
     - held at 0 (functional) or 1 (shift)

The unit and DRAM ports leave the top about 210 ps for its longest wire, the
far row's 160 um on M7 over the near slice (95 ps clock to output, two
repeaters at about 45 ps and 25 ps of wire), and 90 ps of margin. The slice
keeps 670 ps, enough for the region index to reach the region map at the
south end. The reset and table-write inputs are broadcast from the west strip
to slices up to 460 um away, about 300 ps with repeaters. The scan ports add
the top's crossing of the die to its own 30% pin budget.

Tables and registers
--------------------

The register port, the register map and the order of table commits against
traffic are given in *Horsefly-ECC interface*, sections "Register port" and
"Where requests meet". Firmware writes the 256-bit staging word as eight
32-bit writes, which the top broadcasts to the staging register of every
slice. A write of ``COMMIT`` then writes the region map or one matrix macro at
one address in all eight slices, and ``reg_ack`` returns when all four
channels have written.

The register port is a four-phase ``reg_req``/``reg_ack`` handshake on
``clk_reg``. The register side holds the address, direction and data in
registers, forwards the request as a level that is synchronized into
``clk_core``, and raises ``reg_ack`` when the core side's done level comes
back through a synchronizer. The core side latches address and data when it
takes a request, and a commit that it has started completes unless a core
reset cuts it. The holding registers are stable while the levels cross, so
they need no synchronizer.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - ``rst_core_n``, ``rst_reg_n``
     - into its own domain
     - two-flop synchronizer
   * - forwarded request
     - ``clk_reg`` to ``clk_core``
     - two-flop synchronizer, four-phase
   * - done
     - ``clk_core`` to ``clk_reg``
     - two-flop synchronizer, four-phase
   * - address, direction, write data
     - ``clk_reg`` to ``clk_core``
     - held by the handshake
   * - read data, error
     - ``clk_core`` to ``clk_reg``
     - held by the handshake
   * - core reset flag and its acknowledge
     - both ways
     - two-flop synchronizers, four-phase

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - serves
   * - ``clk_core``
     - 1.0 ns (``func``), 10 ns (``shift``)
     - the datapath, the tables and the core side of the register port
   * - ``clk_reg``
     - 10 ns, asynchronous to ``clk_core``
     - the register side of the register port

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and an
uncertainty of 30 ps for setup and 8 ps for hold. In the ``shift`` mode every
clock runs at 10 ns and ``scan_en`` is held at 1. The port budgets are 400 ps
for the unit ports (north edge, where the unit abuts), 550 ps for the DRAM
ports (south edge) and 4.0 ns for the register port (west edge). Every input
lands in a register near its pin and every output leaves one.

``clk_core`` enters at the middle of the north edge and is distributed in the
top's channels to the eight root gates and to the top's own leaves. Each slice
builds its own tree from its clock pin. The skew limit holds across the
hierarchy, with the 40 macro clock pins included, so the top's leaves are
balanced to the slices' insertion delay: each register group when the tree is
built, and each leaf again on the routed top's extracted wires. There a leaf
that runs early gets delay buffers, and the registers of one that runs late
move to a leaf of the same gated clock within 20 um. A late leaf whose
registers have no such neighbour keeps its place and gets a new mid beside
it (a buffer, or a copy of its clock gate), fed from the group driver net of
the nearest leaf that is on time. ``clk_reg`` serves only the register side at
the west edge.

Resets
------

Each reset has a two-flop synchronizer in its own domain, and the flops behind
it use synchronous resets, because ASAP7 has no scan flop with an asynchronous
reset. No port accepts a transfer while the logic behind it is in reset. The
ready outputs fall one edge after the synchronized reset asserts, when the
channel's registered copy of it asserts, before the registers behind them are
cleared. What the ports show is given in *Horsefly-ECC interface*, section
"Resets".

A reset of ``clk_core`` alone clears the top's valid registers, channel
controllers, credit counts, stall state, error counters and ``CONTROL``. It
opens every root gate so that each slice clears its reset register and valid
pipeline. Lines in flight are lost. The data registers, the staging registers
and the tables are not reset. The register side keeps running. A core-side
flag, set by the core reset (its reset value is 1), is held until the
register side has seen it through a synchronizer and acknowledged it in a
four-phase exchange. A forwarded request still open at that time ends with
``reg_error`` high. One not yet forwarded waits and is carried out after the
reset. The register side forwards nothing while the flag is set, and the core
side takes no request until it has seen the forwarded request low. Firmware
then reloads staging and repeats the request. Note that a commit cut by a core
reset may have written some channels and not others.

Each channel takes its own registered copy of the synchronized core reset, so
that its two ready outputs start from a register inside the channel rather
than from the one synchronizer at the west edge. The readies fall in the cycle
in which that copy asserts, and the channel's registers clear at the next
edge.

A reset of ``clk_reg`` alone clears the register side's handshake state,
``reg_ack`` and ``reg_error``. The core side and all traffic run on, and a
request that the core side has taken is carried out. After the reset the
register side forwards no new request until it sees the core side idle
through a synchronizer, so an acknowledge still owed to an old request cannot
complete a new one. The register side's address and data holding registers
are not reset, so a ``clk_reg`` reset cannot change data that the core side
may be latching.

The core side also watches ``rst_reg_n`` through a synchronizer of its own and
takes no request while it is asserted. The register side's registers clear
only at its third ``clk_reg`` edge after ``rst_reg_n`` falls, and before that
its forwarded request and flag acknowledge can hold anything. At power-up with
both resets at their minimum the core reset ends first, and without this rule
the core side could take a request that nobody made. The project's four-state
run showed it as unknown control outputs on the netlists.

The minimum length of each reset covers every clock, pipeline and handshake
that it must clear. We count edges of the clock concerned from the first edge
that samples the reset asserted.

.. list-table::
   :header-rows: 1

   * - step
     - ``rst_core_n``
     - ``rst_reg_n``
   * - first synchronizer flop, plus one edge if it goes metastable
     - 2
     - 2
   * - second synchronizer flop, synchronized reset asserted
     - 1
     - 1
   * - channel reset copy (the core's readies fall)
     - 1
     -
   * - registers behind the synchronizer clear (in the core, the root gate
       enable register sets)
     - 1
     - 1
   * - slice reset register, through the opened root gate
     - 1
     -
   * - slice pipeline gate open, slice valid registers clear
     - 1
     -
   * - total
     - 7
     - 4

Both resets are specified at 10 cycles of their clock (10 ns and 100 ns). For
``rst_core_n`` that leaves room for a retiming stage that placement may add on
the reset path to the far slices, and we keep the same count for
``clk_reg`` to have one rule. After release the root gates stay enabled for
the slice's reset depth, so that each slice also sees the release.

Clock gating
------------

While the unit is idle, host traffic bypasses the block, and the DIMM's
standby budget needs the slice clocks gated near the root. Each slice
therefore has one integrated clock gate in the top, placed beside the slice's
clock pin. Its enable is a register, loaded one edge ahead, which is on
while:

- the channel has a valid port register, a line in flight or a pending table
  write
- a staging word is being broadcast
- the synchronized core reset is asserted, and for the slice's reset depth
  after it
- the slice's bit in ``CONTROL`` is set

A transfer accepted at edge a thus opens the gate for edge a+1. Inside the
slice the pipeline gate feeds the stage registers and the five SRAMs and is
closed by ``hold``. The staging gates (one a 32-bit word) open only for a
broadcast word, and the output registers load through gates opened by their
valid. In the top, data registers load through gates on accept. With no
traffic only the top's clock trunk up to the root gates, the valid registers,
the channel controllers, the synchronizers and the ``clk_reg`` logic stay
clocked. Every gate takes ``scan_en`` on its test enable.

The cost of root gating is in the clock tree. All 40 macro clock pins sit
behind the root gates, and the top's own leaves must be balanced to the
gate's delay plus the slice's insertion delay.

Scan
----

Chains are per clock domain and hold at most about 500 flops. Each slice has
four chains on its own ``scan_in[3:0]`` and ``scan_out[3:0]`` ports, stitched
after placement. The top has 64 scan ports on the east edge. From release 1.2
the top's chains are stitched again once the clock tree is built, in the
order of its leaves, so that a shift path crosses to another leaf about once
a leaf and needs no hold padding (``runs/horsefly_ecc_scan_order.rst``).

.. list-table::
   :header-rows: 1

   * - chains
     - contents
     - flops (estimate)
   * - 0 to 31
     - chain c of slice s is chain 4s+c
     - about 1,550 a slice, about 390 a chain
   * - 32 to 62
     - the top's ``clk_core`` flops
     - about 12,500, about 400 a chain
   * - 63
     - the top's ``clk_reg`` flops
     - about 100

ASAP7 scan flops have only an inverted output, so each flop of a chain
inverts the shifted data once. The parity of a chain is its flop count plus
the inverters that stitching leaves in it, and the scan shift simulation
predicts every chain's output from both. The ECO's new flops join existing
chains.

Partitions and floorplan
------------------------

The die is 2:1 with the long edges north and south. The slices stand in two
rows of four, all in the same orientation, with channels of at most 12 um
between them. Column p serves pseudo-channel p, with slice 2p in the north row
and 2p+1 in the south row. The unit-side pins of channel p are on the north
edge above column p and the DRAM-side pins on the south edge below it. A thin
north band holds the unit-side port registers, a south band the DRAM-side
ones and the write queues, the horizontal channel between the rows the
channel controllers, and a west strip the register port.

Every slice takes unit-side data at its north edge and DRAM-side data at its
south edge. The far row's wires run on M7 over the near row's slice, which
routes only up to M6. That is about 330 signal wires over a 136 um slice,
which has about 2,100 vertical M7 tracks at the 64 nm pitch.

Inside a slice the four matrix macros stand in two columns facing a central
channel. The left column is flipped so that all read pins face the channel.
Each 64x256 macro is 33.25 x 46.8 um, with its 256 read pins on M4 along 12.3
um of one long edge, so the macro channel and the pin access carry the
congestion, right where the arrays sit. The lanes' arrays are placed in that
channel next to the read pins, macro m feeding the four check bits it holds.
The region map macro sits at the south end of the channel beside the
crossbars. Unit-side stages run along the north edge and DRAM-side stages
along the south edge. Clock, reset, control, configuration and scan pins are
on the west edge, which is the same for both rows.

Power grid
----------

The top's grid is M8 and M9 over the whole die, with M1 and M2 rails and M5
and M6 straps in the bands and channels. It reaches each slice's M6 power pins
through M7. The slices use M1 to M6, with M5 and M6 straps over the macros to
meet their M4 rails. The top is fed at the buffer's bump sites over the block,
one source point a bump on M9, with each rail's bumps 40 um apart.

Budgets
-------

The figures here that rest on the typical-only SRAM views are estimates until
a routed run measures them.

Timing of the array stage
~~~~~~~~~~~~~~~~~~~~~~~~~

The tight path runs from the matrix macros' clock through the AND-XOR array to
the array output register (S1 to S2). The data side comes from the S1
register and arrives early, so the matrix bits set the path.

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - SRAM clock to output, 218 ps plus 10% for the typical-only view
     - 240
   * - matrix bit to both lanes (wire and fanout)
     - 60
   * - AND2
     - 45
   * - six XOR2 levels for 64 products, at 58 ps
     - 348
   * - XOR of the received check bits (reads)
     - 58
   * - register setup and setup uncertainty
     - 60
   * - kept for the spare XNOR on the array output register
     - 90
   * - total
     - 901
   * - left for OCV and local skew out of 1,000
     - 99

The reserve of 90 ps is kept as routed setup slack on every array output
register in the base revision. A later stepping puts the spare XNOR2x2 beside
each register (see Spare cells) into its D path by metal alone, so nothing on
the path can be resized then, and the XNOR costs up to 61 ps at SS with the
derate before its wire. The variant path from the region map's output
to the matrix address (240 ps, a mux, wire and a 50 ps setup) and the read
crossbar into S1 have several hundred picoseconds to spare.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Utilization counts standard cells (taps included, fill and decap excluded)
plus macros over the core area, on the routed slice, as the sign-off figure
does. The plan estimated 22,000 cells a slice. The RTL at freeze synthesizes
(``make synth``) to 9,014 cells with one check array a lane and 13,334 with
two, the five SRAMs included (1,580 flops and 1,801 um2 of standard cells with
two arrays). Sign-off counts 13,329 standard cells. The sizing parameter is
set to two and the planned size of a slice is corrected to about 13,000
cells. No logic was added to reach the old estimate.

The slice is sized from the synthesized netlist. Its 1,801 um2 of cells grow
by about 115 um2 in the scan swap, 56 um2 of taps, about 110 um2 of placement
repair and about 300 um2 of clock tree, hold buffers and routing repair, to
about 2,380 um2. With the macros' 4 x 1,556 + 702 = 6,927 um2, a first core of
134.46 um square (18,079 um2) was built from that estimate. Its routed slice
read 50.7%: 9,158 um2 of cells, taps and macros. The outline is now derived
from that routed figure: 9,158 / 0.52 = 17,612 um2, rounded up to whole sites
and rows, 2,458 sites of 0.054 um by 492 rows of 0.27 um, a core of 132.73 x
132.84 um (17,632 um2) inside a 1.08 um margin, and a die of 134.892 x 135.0
um. The routed slice on this core reads 52.07% (9,181 um2, sign-off run D of
the first pass, ``runs/ecc_slice_outline.rst``).

The top is sized from its synthesis: 27,008 cells of its own with the eight
slices, 27,000 standard cells (13,020 flops),
most of them the port registers and write queues in the south band. Slice
origins step by 0.432 um in x and 8.64 um in y, so the slices' tracks land on
the top's. The column pitch is the largest step of that grid within the slice
width plus 12 um, 146.88 um, which leaves vertical channels of 11.988 um; the
row pitch likewise is 146.88 um, which leaves a horizontal channel of 11.88
um. The south band needs about 3,900 um2 of cells at 60% over about 610 um,
10.7 um, plus room for growth, rounded to 16.2 um by the 8.64 um grid from
the 1.08 um margin; the north band holds the unit-side registers, about
1,400 um2, in 24 rows (6.48 um). The die is then 1.08 + 16.2 + 135.0 + 11.88
+ 135.0 + 6.48 + 1.08 = 306.72 um high and twice that, 613.44 um, wide:
188,154 um2. This die area is the goal for the block's outline from RTL
freeze on.

The planned sizes are therefore about 13,000 cells a slice and 27,000 at the
top, about 134,000 in all, against the plan's 22,000, 16,000 and 192,000.
The synthesized standard cells are 8 x 13,329 + 27,000 = 133,632, sign-off's
``synth_cells`` figures of run H.

IR drop
~~~~~~~

The static limit of 3% per rail is shared out, because the drops of the two
levels add. The top takes 2.0%, since it carries the whole block's current
from the bumps. Each slice takes 1.0%, since it is fed at every M6 strap
and its currents travel only a short way. The macros are counted at 3.0 mW
a 64x256 macro and 2.0 mW a 256x64 macro, which is 14 mW a slice and 112 mW
for the block.

Skew, SLVT, idle power and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - budget
     - value and derivation
   * - ``clk_core`` skew
     - 100 ps across the hierarchy, with the macros' clock pins included
   * - SLVT
     - at most 28% of cells at each level, counted on the routed netlist of
       the slice and of the top
   * - idle power
     - standard cells only, the idle run against the workload run, at most
       15%. Idle leaves a few hundred flops and the clock trunk running out of
       about 25,000 flops
   * - throughput
     - 8 slices x 2 lanes x 8 bytes = 128 bytes a cycle, against 102.4 for the
       12,800 MT/s part. The workload run prints ``FIGURE bytes_per_cycle N``
   * - latency
     - 5 cycles for writes and 6 for reads, against a limit of 8

Spare cells
-----------

The base revision carries spare cells, so that a change of a later stepping
can be made in the metal and via layers alone and reuse the base layers'
masks. Each island stands beside anchor registers that the placement script
finds by name. The spares are created after global placement and legalized
with the rest of the cells before the clock tree, so the spare flops are sinks
of the tree from the start. Combinational spares have every input on a tie
cell of their own island (at most 16 inputs a tie cell) and are dont_touch.
Spare flops have D tied, take the clock net of their anchors, and join a scan
chain right after the nearest chain flop of that net that is not a
synchronizer stage, so shift tests them.

.. list-table::
   :header-rows: 1

   * - level
     - island
     - anchor registers
     - cells
     - flops' clock
   * - slice
     - ``invert``
     - the 64 array output registers (``check_2``, ``syndrome_2``)
     - 64 XNOR2x2, 13 BUFx4f, 2 SDFHx2, 9 TIELO (88)
     - ``pipeline_clk``
   * - slice
     - ``unit``
     - ``write_data_0``
     - generic (25)
     - ``pipeline_clk``
   * - slice
     - ``dram``
     - ``read_data_in``
     - generic (25)
     - ``pipeline_clk``
   * - slice
     - ``control``
     - ``reset_n``, ``write_valid_0``, ``read_valid_in``, ``read_valid_0``,
       ``matrix_commit_1``, ``matrix_macro_1``, ``matrix_address_1``
     - generic (25)
     - ``pipeline_clk``
   * - top
     - ``channel0`` to ``channel3``
     - the channel's error counter (``u_error_counter``), beside its
       controller
     - generic (25 each)
     - the counter's gated leaf
   * - top
     - ``queue0`` to ``queue3``
     - the channel's DRAM write queue (``u_dram_queue``)
     - generic (25 each)
     - a gated leaf of the queue
   * - top
     - ``register``
     - the register port (``u_reg_port``), synchronizers excepted
     - generic (25)
     - ``clk_reg``

A generic island holds four INVx2, four BUFx2, three NAND2x1, three NOR2x1,
two AOI22x1, two OAI22x1, two XNOR2x1 and two SDFHx2. Their 42 inputs need
three tie cells, which makes 25 cells. Spare cells are named
``spare_<island>_<kind>_<n>``.

The inversion island is sized for the check inversion (see the ECO revision
below). It needs one XNOR a register, 64 in all, and a fanout tree of 64 from
one register, which is a root buffer and one buffer a group of eight
registers. Two spare buffers of each kind make 13, and a second flop is kept
beside the one that is used. The eight groups' XNOR inputs and the spares'
inputs take nine tie cells. The long nets of the inversion cross the macro
channel, and a router that works on a routed database also moves neighbours
and clock trunks, so they are wired in the base already, where they do
nothing. Region-map output bit 63 goes to the D pin of the flop
``invert_1``, and its QN goes through the root and the group buffers to the B
input of every spare XNOR, whose A input is tied and whose output is open. The
inversion register hangs on ``pipeline_clk`` like the variant pipeline,
because a stall must hold it with the transfer that it belongs to. The nets at
the array output registers' D pins and the island's tie nets are routed on M2
to M4 only, so that a change of them leaves V4 and above as they are.

The slice holds 163 spare cells in 15,311 placed cells (1.06%), and the top
225 in 39,380 (0.57%), both under 2% of their level's cells. The slice's
utilization with the spares is 52%, and the outline is unchanged.
