Horsefly-ECC interface
======================

Horsefly-ECC connects the buffer's compute unit (north) to the DRAM controller
data paths of four pseudo-channels (south). On the way to DRAM it adds the
host's RS(10,8) check symbols to every 64-bit codeword and scatters the ten
symbols over the devices. On the way back it gathers them, recomputes the
syndrome, and poisons every line with a nonzero syndrome. This document gives
what is seen at the ports and registers of the top level ``horsefly_ecc``. It
is complete enough to write a testbench from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - datapath clock, 1.0 GHz
   * - ``clk_reg``
     - in
     - register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - reset of the ``clk_core`` domain, active low, may assert and release at any time
   * - ``rst_reg_n``
     - in
     - reset of the ``clk_reg`` domain, active low, may assert and release at any time
   * - ``scan_en``
     - in
     - scan shift enable; held at 0 in functional operation
   * - ``scan_in[63:0]``
     - in
     - scan chain inputs; chains 0 to 31 are in the slices (chain ``4s+c`` is chain c of slice s), 32 to 63 in the top
   * - ``scan_out[63:0]``
     - out
     - scan chain outputs, numbered as ``scan_in``

Each reset is synchronized in its own domain. The minimum assertion is 10
cycles of the domain's clock (10 ns for ``rst_core_n``, 100 ns for
``rst_reg_n``), with the clock running. ``clk_reg`` may stop while ``reg_req``
and ``reg_ack`` are low.

Data ports
----------

Channel p (0 to 3) owns bits ``[256p+255:256p]`` of the unit-side data buses,
bits ``[320p+319:320p]`` of the DRAM-side data buses, bits ``[8p+7:8p]`` of the
region buses and bit p of every valid, ready and poison bus. Every stream is a
valid/ready pair: a transfer takes place at a rising edge of ``clk_core`` where
valid and ready are both high. A source may not withdraw valid or change the
payload before the transfer. A ready output may fall without a transfer.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``unit_wr_valid``
     - 4
     - in
     - write line from the unit
   * - ``unit_wr_ready``
     - 4
     - out
     - write line accepted
   * - ``unit_wr_region``
     - 32
     - in
     - region index of the write line
   * - ``unit_wr_data``
     - 1024
     - in
     - write line, four 64-bit codewords a channel
   * - ``unit_rd_valid``
     - 4
     - out
     - read line to the unit
   * - ``unit_rd_ready``
     - 4
     - in
     - read line taken
   * - ``unit_rd_data``
     - 1024
     - out
     - read line, four 64-bit codewords a channel
   * - ``unit_rd_poison``
     - 4
     - out
     - the read line had a nonzero syndrome in at least one codeword; low while ``unit_rd_valid`` is low
   * - ``dram_rd_valid``
     - 4
     - in
     - read return from the DRAM controller
   * - ``dram_rd_ready``
     - 4
     - out
     - read return accepted
   * - ``dram_rd_region``
     - 32
     - in
     - region index of the read return
   * - ``dram_rd_data``
     - 1280
     - in
     - read return in device order, four 80-bit codewords a channel
   * - ``dram_wr_valid``
     - 4
     - out
     - write data to the DRAM controller
   * - ``dram_wr_ready``
     - 4
     - in
     - write data taken
   * - ``dram_wr_data``
     - 1280
     - out
     - write data in device order, four 80-bit codewords a channel

Data outputs hold their last value while their valid is low, and are
undefined before the first transfer after a reset.

Data format
-----------

Within a channel's bus, codeword c (0 to 3) sits at ``[64c+63:64c]`` on the unit
side and at ``[80c+79:80c]`` on the DRAM side. Codewords 0 and 1 are served by
slice 2p, and codewords 2 and 3 by slice 2p+1.

A logical codeword has ten 8-bit symbols. Symbols 0 to 7 are the data bytes
(symbol j is bits ``[8j+7:8j]`` of the 64-bit codeword), symbol 8 is check bits
7 to 0 and symbol 9 is check bits 15 to 8. On the DRAM side, device k (0 to 9)
carries its symbol at ``[80c+8k+7:80c+8k]``.

The region index is ``{bank[4:0], row[2:0]}``, where row is the top three bits
of the row address. It selects one of 256 region-map entries.

Region-map entry (64 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[4k+3:4k]``, k = 0 to 9
     - ``perm[k]``
     - logical symbol carried by device k
   * - ``[45:40]``
     - ``variant``
     - check matrix variant, 0 to 63
   * - ``[62:46]``
     - reserved
     - ignored; write as zero
   * - ``[63]``
     - ``invert``
     - base revision: reserved and ignored, write as zero. ECO revision: 1 marks a region whose check bits are stored inverted (below)

Matrix word (256 bits) of matrix macro m (0 to 3) at address v: bit ``64r+i``
is ``H[4m+r][i]`` of variant v, for r = 0 to 3 and i = 0 to 63. Macro m holds
check bits 4m to 4m+3.

Encode and check
----------------

For a codeword with data bits ``d[63:0]`` and variant v, check bit j (0 to 15) is
the XOR over i of ``H[j][i] AND d[i]``.

Write (unit to DRAM). The block computes the 16 check bits of each codeword
and forms the ten logical symbols. Device k then carries logical symbol
``perm[k]``. A device whose ``perm[k]`` is above 9 carries zero. A logical symbol
may go to several devices, or to none.

Read (DRAM to unit). Logical symbol s is the OR of the symbols of every device
k with ``perm[k] = s``, and zero if there is none. The data bytes of the read
line are logical symbols 0 to 7. The syndrome is the check bits computed from
those data bytes XORed with the received check bits (logical symbols 8 and 9).
A nonzero syndrome in any of the line's four codewords sets ``unit_rd_poison``
for the line and counts one poisoned line. A poisoned line is counted at the
edge at which it enters the unit read output. The data is delivered as
received either way.

The mapping is defined for every table content, so a bad table never produces
an unknown value at an output.

Check inversion (ECO revision only). In a region whose entry has bit 63 set,
a write carries the inverted check bits (NOT of check bits 15 to 0) in
logical symbols 8 and 9, and a read's syndrome is the computed check bits
XORed with the received check bits and with all ones. A line written in a
marked region therefore reads clean there, and a line of all zeros read from
a marked region is poisoned, counted and logged. The entry is used as it
stood at the transfer's region-map slot, as for the permutation and the
variant. The base revision ignores the bit, so the same firmware tables
serve both revisions as long as no region is marked.

Latency and flow control
------------------------

A transfer is accepted at the edge where valid and ready are both high. With
both outputs of the channel ready, a write line accepted at edge a appears
with ``dram_wr_valid`` high from edge a+5, and a read return accepted at edge
b appears with ``unit_rd_valid`` high from edge b+6. Lines leave each output in
the order in which they were accepted, and the two directions are independent
in order.

``dram_rd_ready`` is low only while the core is in reset (see below) or the
channel is stalled. The channel stalls when the unit read output holds two
lines (its output register and one skid entry) that the unit has not taken.
It stalls from the edge at which the second line arrives to the edge at which
the unit takes one of them. While stalled, no line enters the channel or moves
along its pipeline, so a stall delays writes as well. The write queue still
delivers to ``dram_wr_data``. The unit must keep ``unit_rd_ready`` high while
it has read returns outstanding, since the DRAM controller schedules reads
against the fixed delay.

``unit_wr_ready`` is low while:

- the core is in reset;
- the channel is stalled;
- the DRAM-side input register of the channel holds a read return that has
  not yet moved on, because a write accepted then would reach the region map
  in the same cycle as that read;
- six write lines are accepted and not yet taken at ``dram_wr_valid``;
- a table commit claims the channel's next region-map slot.

``dram_wr_ready`` low holds write lines in a six-line queue in front of
``dram_wr_data`` and never stalls reads. ``dram_wr_data`` comes from the
queue's registers through a six-way select whose control is a register, not
from a single register; it does not change while ``dram_wr_valid`` is low. ``unit_wr_ready`` depends only on
registers, never on an input in the same cycle.

The throughput at full use is one transfer a channel a cycle for reads or
mixed traffic, 32 data bytes, so 128 data bytes a cycle for the block. Writes
alone run at six lines in seven cycles.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``reg_req``
     - 1
     - in
     - request; the fields below are held while it is high
   * - ``reg_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - word address
   * - ``reg_wdata``
     - 32
     - in
     - write data
   * - ``reg_ack``
     - 1
     - out
     - the request is complete; ``reg_rdata`` and ``reg_error`` are valid while it is high
   * - ``reg_rdata``
     - 32
     - out
     - read data
   * - ``reg_error``
     - 1
     - out
     - the request was not carried out, unless a core reset cut it

Firmware raises ``reg_req`` with the fields set, waits for ``reg_ack``, drops
``reg_req``, and waits for ``reg_ack`` to fall before the next request.
Requests are carried out one at a time, in order.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x00
     - ``ID``
     - read
     - 0x48450001
   * - 0x01
     - ``CONTROL``
     - read, write
     - bits 7:0 keep the clock of slice s on while bit s is set; other bits read as zero
   * - 0x08 to 0x0F
     - ``STAGE0`` to ``STAGE7``
     - write
     - staging word w (address 0x08+w) is bits ``[32w+31:32w]`` of the 256-bit staging register in every slice; reads return zero
   * - 0x10
     - ``COMMIT``
     - write
     - bits 7:0 table address; bits 10:8 target: 0 to 3 matrix macro m, 4 region map. Writes the staging register (all 256 bits to a matrix macro, bits 63:0 to the region map) at that address in all eight slices. Targets 5 to 7 end with ``reg_error`` and write nothing. A matrix commit uses address bits 5:0. Bits 31:11 are ignored. Reads return zero
   * - 0x20+4p
     - ``ERR_COUNT[p]``
     - read, write
     - poisoned lines on channel p, saturating at 0xFFFFFFFF; a write of any value clears it and ``ERR_REGION[p]``
   * - 0x21+4p
     - ``ERR_REGION[p]``
     - read
     - bits 7:0 region index of the last poisoned line on channel p; other bits read as zero

A request to any other address, or a write to a read-only register, ends with
``reg_error`` high and changes nothing. A read of a write-only register returns
zero with ``reg_error`` low.

A ``COMMIT`` is acknowledged when all four channels have written the table. A
channel writes in a cycle in which no transfer of that channel uses the
region-map slot: it refuses unit writes for that cycle, and waits for a cycle
with no read return at the slot. A region-map write lands at the slot edge, and
a matrix write one edge later, where the matrix access of that slot would
fall. A transfer uses a table entry as it stands at its own slot. The staging
register keeps its contents after a commit. The tables and the staging
register keep their contents through any reset (they are unknown after
power-up).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a transfer and a region-map commit on the same region
     - a transfer whose slot comes before the commit's uses the old entry, every later one the new entry
   * - a transfer and a matrix commit on the variant it uses
     - a transfer whose slot comes before the commit's uses the old word of that macro, every later one the new word. A variant is changed macro by macro, so firmware rewrites a variant that no region uses, then points the region map at it
   * - a staging write and a commit
     - cannot meet: the port carries out one request at a time
   * - a poisoned line and a clear of ``ERR_COUNT[p]`` in the same cycle
     - the clear acts first, so the count reads 1 and ``ERR_REGION[p]`` holds that line's region
   * - a register request while the core is in reset
     - it waits until the core reset has ended, or ends with ``reg_error`` high
   * - ``rst_core_n`` asserted while a request is open
     - the register side learns of the reset within four ``clk_reg`` cycles. A request open then ends with ``reg_error`` high, whether or not its effect took place. A request raised less than eight ``clk_reg`` cycles after ``rst_reg_n`` or an earlier ``rst_core_n`` ended may instead still be held by the register side. It then waits and is carried out after this reset, without ``reg_error``. One whose ``reg_ack`` rose earlier completed normally, with the effect and read value from before the reset. The core side takes no new request until it has seen ``reg_req`` low. Firmware reloads the staging register and repeats the request. A commit cut by the reset may have written some channels and not others
   * - ``rst_reg_n`` asserted while a request is open
     - a request that the core side has taken is carried out. The core side has taken a request by the third ``clk_reg`` edge that samples ``reg_req`` high, unless it is still finishing an earlier request or reporting a core reset. A request cut earlier may be lost. After the reset the register side forwards no request until the core side is idle, so an acknowledge owed to the old request cannot complete a new one. A ``reg_req`` still high when ``rst_reg_n`` ends is taken as a new request
   * - backpressure on ``unit_rd_ready``
     - the channel stalls as above; no line is lost or reordered
   * - backpressure on ``dram_wr_ready``
     - writes wait in the queue; reads go on at their fixed delay; ``unit_wr_ready`` falls when six writes are outstanding

Resets
------

``rst_core_n`` alone. ``unit_wr_ready`` and ``dram_rd_ready`` are low from the
third ``clk_core`` edge that samples ``rst_core_n`` low (the fourth if its
synchronizer goes metastable), so no transfer is accepted while the logic
behind the ports is in reset. Lines in flight are lost, ``unit_rd_valid`` and
``dram_wr_valid`` fall, the error counters and regions and ``CONTROL`` clear,
and the register side is told of the reset as above. The ready outputs rise
within 8 cycles of ``clk_core`` after ``rst_core_n`` rises, and the first
transfer accepted then is carried out normally.

``rst_reg_n`` alone. ``reg_ack`` and ``reg_error`` fall, and the register side
waits as above. The core side and all traffic run on. The core side watches
``rst_reg_n`` through a synchronizer of its own and takes no request while it
is asserted, because the register side's registers are cleared only at its
third ``clk_reg`` edge and may show a request before that.

Both together. The block starts as after power-up, in either order of
release. The tables and the staging register keep their contents.

Scan
----

With ``scan_en`` high every flip-flop of the block is in a chain, and every
clock gate passes the clock. Each chain shifts on ``clk_core`` or on ``clk_reg``
alone, and inverts its data an even or odd number of times as the chain
description in the specification gives. Functional outputs are undefined
while ``scan_en`` is high.
