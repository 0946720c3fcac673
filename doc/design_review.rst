Horsefly-ECC design review
==========================

The architecture was reviewed against the block implementation specification
before design work began, and a second review of it found R15 and R16. R17
came from the project's own four-state run, and R18 from the top's first
sign-off run. The check inversion ECO was reviewed the same way before its
release (R19 and R20), with its specification section and RTL patch, and the
plan for release 1.1, with spare cells in the base and the ECO revision as a
metal-only change, found P1 to P6. The plan for release 1.2, which recovers
the top's clock insertion and hold padding, found P7 to P12. Each
finding below has a failing case worked through the design, and the fix now
in *Horsefly-ECC specification* or the reason for none. Bench runs are named
by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Writes back to back, then a stalled edge. The region map re-reads the
       next address from the held input register and the matrix follows its
       new output, so the held line is encoded with the next line's variant.
       Two lines are corrupted per stall.
     - serious
     - A stall closes the slice's pipeline clock gate. No stage register and
       no SRAM sees an edge, and the SRAM outputs keep their words.
     - ``backpressure``, with random ``unit_rd_ready`` on every channel,
       stalls at each pipeline position and every line checked against the
       reference model
   * - R2
     - A read accepted at edge 10, edge 11 held, a write accepted at 12. Both
       reach the region map at 13, because the refusal was tied to the cycle
       after a read.
     - serious
     - A unit write is refused while a read sits in the top's DRAM-side input
       register and has not moved on.
     - ``slots`` (this sequence), and the slice's assertion that a slot has
       one user
   * - R3
     - The unit holds ``unit_rd_ready`` low for 4 cycles. The channel stalls,
       and a write in flight leaves after 9 cycles although its own output
       was ready.
     - serious
     - None to the structure. Buffers for every line in flight would cost
       about 17,000 flops. The fixed delay holds with both outputs ready, and
       the unit must keep ``unit_rd_ready`` high while reads are outstanding.
     - ``workload`` (5 and 6 cycles with outputs ready), ``backpressure``
       (order and data)
   * - R4
     - Power-up with every channel idle. The root gates are closed, so the
       slices' synchronous resets see no edge and their state stays unknown.
       Staging words broadcast while idle reach slices whose clocks are off.
     - serious
     - The root gate enable includes the synchronized reset, the slice's
       reset depth after it, and staging broadcasts. The staging register
       has a gate of its own.
     - Four-state simulation with no control output unknown after reset,
       ``registers`` (tables loaded while idle, then traffic)
   * - R5
     - ``rst_core_n`` asserts in mid-traffic. ``unit_wr_ready`` is a register
       on the same synchronous reset, so it is still high in the cycle before
       the logic clears, and a line is taken and lost. ``dram_rd_ready``
       likewise.
     - serious
     - The ready outputs fall in the cycle in which the channel's registered
       copy of the synchronized reset asserts, before the logic behind them
       clears.
     - ``resets``, each domain alone in mid-traffic with valid high through
       the reset edge, and an access in the first cycle after each reset
   * - R6
     - A commit is stalled on one channel, so its acknowledge is owed.
       ``rst_reg_n`` pulses, firmware starts access X, and the old
       acknowledge completes X, which is never carried out.
     - serious
     - The core side latches address and data when it takes a request, a
       started commit completes, and after its reset the register side
       forwards nothing until it sees the core side idle.
     - ``resets``, with a ``clk_reg`` reset during a stalled commit, resets at
       minimum length alone and together at each cycle of a register
       transfer
   * - R7
     - Utilization was counted without macros at global placement (52%).
       Sign-off counts macros and would print about 80%, and routing adds 8 to
       24% of cell area.
     - serious
     - Utilization counts standard cells plus macros over the core on the
       routed slice. The slice core is 132.73 x 132.84 um and the die
       613.44 x 306.72 um, derived at RTL freeze from the routed slice.
     - Sign-off's utilization figure on the routed slice (52.07% in run D of
       the first pass), ``make utilization``, and the derivation in the
       specification (Area and utilization)
   * - R8
     - The ECO adds one XOR2 at the array output, 46 to 58 ps at SS with
       derate, which is more than the 40 ps reserve.
     - minor
     - Routed setup slack is kept on the array output registers in the base
       revision, at least 90 ps since P2.
     - Routed timing of those registers in the slice's final stage (+214.9
       ps at SS in run D of the first pass); the functional ECO's sign-off
       is still to come
   * - R9
     - A read accepted at edge e uses the matrix at e+3. A matrix commit in
       the slot at e+3 writes instead, and the read's check bits are wrong.
     - minor
     - The region map is written at the slot edge and a matrix macro one
       advancing edge later.
     - ``slots``, with matrix words written during traffic and reads of that
       variant before and after
   * - R10
     - The unit read register was counted at 257 bits, with no room for
       poison.
     - minor
     - 258 bits.
     - Port table of *Horsefly-ECC interface*, and ``errors``
   * - R11
     - The kit's 256x64 SRAM model ORs a write into the old word, so a region
       remapped from variant 3 to 4 reads back 7. The 64x256 model is an
       empty stub.
     - minor
     - The project keeps its own models of both SRAMs with a plain
       overwrite.
     - ``registers``, which rewrites a region entry and checks the new
       variant in traffic
   * - R12
     - At 1.5% per level, a top fed at bump points at about 1.4 W/mm2 has no
       margin, while a slice fed at every M6 strap needs a fraction of its
       share.
     - minor
     - 2.0% for the top and 1.0% for each slice. The top is fed at bump
       points 40 um apart on M9.
     - Sign-off's ``ir`` check at both levels (run D of the first pass:
       slice 0.17%, top 1.29%)
   * - R13
     - Registered readies need three cross-die paths in one cycle. If each
       input first lands in a register near its pin, they act a cycle late.
     - minor
     - The three paths are named in the specification with their budgets.
     - Placed and final timing of those paths in the top's first-pass
       record (run D final: +68.3 ps or more on all three)
   * - R14
     - The locked ``cells`` figure was read as a ceiling that cannot exceed
       1.5 times the estimate.
     - not a fault
     - ``cells`` is the planned size, and the size check allows 1.5 times it.
       It is set to twice each level's estimate because synthesis settings
       alone move the count by half.
     - Sign-off's ``size`` check at each level
   * - R15
     - The DRAM controller holds ``dram_wr_ready`` low during a read burst.
       The write output's skid fills, the channel stalls in both directions,
       and read returns scheduled against the fixed delay are refused or the
       channel hangs.
     - serious
     - The DRAM write output is a six-entry queue a channel, with a credit
       count on unit writes. ``dram_wr_ready`` never stalls reads, and only
       the unit read output's skid can stall a channel.
     - ``backpressure``, with ``dram_wr_ready`` held low through a read burst
   * - R16
     - ``rst_core_n`` asserts while a register request is open. The core
       side's done level and state clear while the request level is still
       high. The register side may wait forever, or the core side may take the
       same request again after the reset, and neither outcome is defined.
     - serious
     - A core-side flag set by the core reset is acknowledged by the register
       side in a four-phase exchange. A forwarded request still open when the
       register side sees the flag ends with ``reg_error`` high, and firmware
       reloads staging and repeats it.
     - ``resets``, with a core reset at each cycle of a register request
   * - R17
     - Both resets at their minimum length at power-up, from a random state.
       ``rst_core_n`` ends after 10 ns, but the register side clears its
       registers only at its third ``clk_reg`` edge, about 25 ns. In between,
       its forwarded request and flag acknowledge may hold anything, and the
       core side can take a request that firmware never made. Found by the
       project's own four-state run on the netlists, not by the plan's
       readers.
     - serious
     - The core side watches ``rst_reg_n`` through a synchronizer of its own
       and takes no request, and keeps its reset flag, while it is asserted.
     - The four-state power-up run (``make four-state-netlist``), 65,117
       unknown control samples before the fix and none after
   * - R18
     - A write line is taken while the next one waits. ``dram_wr_ready``
       comes 550 ps into the cycle and selected the load of the 320 head
       registers of the write queue, which were the output port registers.
       Every register behind the input needs about 70 ps of hold padding at
       FF, and the pads sat on the shared trunk: 155 ps of them at SS ahead
       of a 320-way select. Setup missed by 39 ps over 143 endpoints (the
       top's sign-off run B).
     - serious
     - The queue is a ring of six lines whose read pointer, kept in ten
       copies of 32 bits each, selects the port. ``dram_wr_ready`` reaches
       only 76 registers, each through one mux, and no line register waits
       for it.
     - ``backpressure`` (random ``dram_wr_ready``, held low through a read
       burst, every line checked against the reference model, and
       ``dram_wr_data`` checked unchanged while ``dram_wr_valid`` is low);
       setup at SS in the top's sign-off runs C and D, where no queue
       endpoint misses
   * - R19
     - The ECO section planned about 40 cells, which holds only with one check
       array a lane. With two, each lane has 32 array output registers, so
       the change takes 64 XOR gates, the register and a buffer tree for its
       fanout of 64, and the section gave no count against the 200-cell limit.
     - minor
     - In release 1.0 the ECO section gave the count of the built design:
       64 XNOR2, one register and nine buffers, 74 cells added and none
       moved. From release 1.1 these cells are spares of the base (P1 to P6).
     - ``eco cells`` in the ECO stage's log and sign-off's ``cells_added``,
       ``cells_moved`` and the ``eco_cells`` goal (``runs/ecc_slice_eco.rst``)
   * - R20
     - The syndrome register's input is the late array product XORed with
       the early received check bits. An XOR added after that sum puts a
       gate level on the read side's worst path, and the section quoted no
       routed slack to show that the 60 ps reserve covers it with its wire.
     - minor
     - The ECO adds the XNOR at each register's D pin, on the late path, so
       that only the 64 D nets are rewired. The section now quotes the
       routed slack of the array output registers, +214.9 ps at SS before
       the ECO and +155.6 ps after it. Folding the bit into the early input
       instead was not needed.
     - the ECO stage's timing report of the array output registers and
       sign-off's ``slack`` on the ECO slice (``runs/ecc_slice_eco.rst``)
   * - P1
     - The ECO rewires about 140 nets. Region-map bit 63 to the inversion
       register and the root buffer's net cross the congested macro channel.
       On a routed database the router also moves neighbours and clock
       trunks and can stop on untouched nets without pin access, so M5 or M6
       change and the frozen layers fail, and a moved trunk shifts the
       insertion delay that the frozen top is balanced to.
     - serious
     - The long nets are wired in the spared base, where they do nothing
       (XNOR outputs open). The ECO changes only the 64 short D connections
       and routes them on M1 to M4 with every other net held as special
       wiring. The D nets and the island's ties are routed on M2 to M4 in the
       base already, so no change of them reaches V4.
     - equivalence of the spared base to the base RTL (``make
       equivalence``, sign-off's ``equiv`` and ``rtl``); the ECO stage's
       layer comparison and sign-off's ``frozen`` on the ECO slice with
       layers V4, M5, V5 and M6 and no exception; the slice's insertion
       delay before and after in the views (``runs/ecc_slice_spares.rst``)
   * - P2
     - A spared base with 60 ps on an array output register passes the 1.0
       floor, but the fixed XNOR2 costs up to 61 ps at SS with derate and
       nothing can be resized in a metal-only change.
     - minor
     - The floor is raised to 90 ps in the spared base.
     - the own check ``array-reserve`` (figure
       ``array_output_setup_reserve_ss_ps``, bound 90 ps) on the routed base
       slice at SS in ``make checks``, with its bad-input cases
       ``array_reserve_delay_chain`` and ``array_reserve_thin`` (a register
       left between 0 and 90 ps); the routed slack before and after in
       the ECO stage's log (``runs/ecc_slice_spares.rst``)
   * - P3
     - The top's spare flops on the controllers' leaves and on ``clk_reg``
       are clocked in idle, so a claim that idle power is unchanged rests on
       a wrong premise.
     - minor
     - The top's flops take a gated leaf where the anchors have one, and
       idle power is measured on both revisions rather than inferred.
     - the idle-power check (``make checks``, ``make checks-eco``)
   * - P4
     - A spare flop stitched right after a synchronizer's first stage makes
       that stage drive two flops, and the crossings check fails.
     - minor
     - Spare flops join a chain right after a flop that is not a
       synchronizer stage.
     - sign-off's crossings check at the top; the spare-cell check on the
       placed levels, with a bad-input case in ``tests/cases``
   * - P5
     - Frozen layers M5 and M6 leave the via layers V4 and V5 unchecked, and
       the ECO top's table had no netlist, clock tree or layers.
     - minor
     - Slice: V4, M5, V5 and M6. Top: a layout of its own, compared with the
       base top's DEF in netlist, clock tree, placement, pins, outline, base
       layers and every layer.
     - sign-off's ``frozen`` on both ECO levels
   * - P6
     - The inversion island's buffers read 12 against 13, and the plan's
       three flops against one.
     - minor
     - 13 buffers and one flop used (two placed).
     - the spare-cell table in *Horsefly-ECC specification*, Spare cells
   * - P7
     - The input ports' hold need comes from the 5% derate on both whole
       clock paths, about 0.1 times the insertion delay plus the 8 ps
       uncertainty: 65 ps at SS and 36 ps at FF at 584 ps, and still about
       56 and 31 ps at 480 ps. The input register sits at its pin, so every
       data input still misses hold before repair, and a shorter tree alone
       does not remove the cause.
     - serious
     - The budgets keep their minimum of 0 ps. Each input port that misses
       gets one delay cell at its pin, sized for its measured miss, instead
       of the stack of the smallest delay cells that repair grows stage by
       stage. The shorter insertion delay is kept for the paths between the
       top and the slices.
     - the delay-cell census split by what the cells pad (``make
       delay-cells``, with a bad-input case), before and after, in
       ``runs/release_1_2.rst``; sign-off's hold at FF on the input ports
   * - P8
     - The clock enters at the middle of the north edge, and about 290 um of
       the path to column 0's root gates and 150 um to columns 1 and 3 run
       east to west, where an M7 trunk cannot go. The insertion goal had no
       estimate for these legs.
     - minor
     - North-south legs on M7 and east-west legs on M6 in the horizontal
       channel, kept there by the router's layer range for the trunk's nets,
       with an estimate of each leg before the run.
     - trunk delay at SS per leg, estimated and then measured on the routed
       top (``make clock-census``), in ``runs/horsefly_ecc_trunk.rst``
   * - P9
     - A global-route goal of -50 ps was 11 ps worse than release 1.1's
       -39 ps and would leave the post-route stages more to recover than 1.1
       did, beside all the fine hold repair.
     - minor
     - Goal at least -20 ps in the functional mode.
     - the route stage's functional-mode line (``global_route timing,
       functional mode``) in the run table
   * - P10
     - Halving the delay cells leaves about 57,000 top cells with the same
       SLVT cells, so the share rises by about a quarter.
     - minor
     - None needed at 7.5% (about 9.4% after). The share is reported before
       and after against the 28% limit.
     - the SLVT check (``make slvt-share``) and sign-off's threshold limit
       at the top
   * - P11
     - Release 1.2 changes the top's base layers. A 1.2 ECO revision matches
       no 1.1 base, so a stepping on 1.1's base masks would need a full mask
       set.
     - minor
     - Base masks made from now on come from 1.2's base. A stepping on 1.1's
       base keeps 1.1's ECO revision, which stays buildable from 1.1's
       commit.
     - *Horsefly-ECC integration notes*, "Releases and base masks"; the
       README's rebuild instructions for 1.1
   * - P12
     - With the one repair on the extracted top using no margin beyond the
       8 ps uncertainty, repaired ends stop at 0 to +1 ps, and the gap
       between the flow's extraction and sign-off's puts them lower, so the
       keep rule (hold at least +1.0 ps) rejects the change.
     - minor
     - The one margin is at least 1 ps plus the measured extraction gap;
       1.1's 5 ps, applied once, meets this. From run P3 the repairs on
       extracted wires pad only the ends that miss: 5 ps in the route stage
       and 3 ps in the last hold stage (1 ps plus run S1's gap of 1.5 ps).
     - the flow's and sign-off's hold at FF on the same routed top, in
       ``runs/release_1_2.rst`` (run P3: +4.0 ps in the flow's last hold
       stage, +3.3 ps at sign-off)
