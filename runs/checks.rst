Project checks: first results
=============================

Sign-off does not trace scan chains, run the design in four states, time the
two levels flat, or measure the idle power ratio, the SLVT share and the
slice utilization. The project's own checks in ``scripts/checks.mk`` do, and
each prints ``FIGURE`` lines and fails on a miss or on an input it cannot
read. These are their first runs, on the slice's first routed layout and on
the first routed top built on it.

.. list-table::
   :header-rows: 1

   * - make target
     - input
     - figure
     - result
   * - ``scan-shift``
     - slice ``placed.v``
     - ``scan_chain_failures 0``
     - pass
   * - ``scan-shift``
     - slice ``final.v``
     - ``scan_chain_failures 0``
     - pass
   * - ``four-state-rtl``
     - RTL of both levels
     - ``unknown_control_samples 0``
     - fail on an assertion at first, pass after the fix (below)
   * - ``four-state-netlist``
     - top ``synth.v``, slice ``final.v``
     - ``unknown_control_samples 65117``, then 0
     - fail at first, pass after the fix (below)
   * - ``slvt-share``
     - slice ``final.def``
     - ``slvt_pct 0.3``
     - pass
   * - ``slvt-share``
     - top ``placed.def``
     - ``slvt_pct 3.3``
     - pass, to be repeated on the routed top
   * - ``utilization``
     - slice ``final.def``
     - ``utilization_pct 50.7``
     - fail, 1.3 points under the 52% target
   * - ``idle-power``
     - slice ``final.v`` and ``final.spef``, instance ``u_slice_0``
     - ``idle_power_pct 0.8``
     - pass
   * - ``scan-shift``
     - top ``final.v`` with slice ``final.v``
     - ``scan_chain_failures 0``
     - pass
   * - ``four-state-netlist``
     - top ``final.v`` with slice ``final.v``
     - ``unknown_control_samples 0``
     - pass
   * - ``slvt-share``
     - top ``final.def``
     - ``slvt_pct 2.7``
     - pass
   * - ``idle-power``
     - top and slice ``final.v`` and ``final.spef``, the whole block
     - ``idle_power_pct 5.2``
     - pass
   * - ``flat-timing``
     - top and slice ``final.v``, the top's SPEF and each slice's with ``-path``
     - ``flat_setup_slack_func_ss_ps -159.6``
     - fail, the other eleven slack and clock figures pass
   * - ``clock-skew``
     - the same, functional mode
     - ``clk_core_skew_ss_ps 128.5``, ``clk_core_skew_ff_ps 94.7``
     - fail at SS, pass at FF

Scan shift
----------

The chains are traced from the netlist, through repair buffers and
inverters, and each is then shifted at 10 ns with ``scan_en`` held high for
its length plus 320 cycles of a pseudo-random stream of its own. Each of the
slice's four chains holds 395 flops, with an odd parity, so its output is
inverted::

   chain 0: 395 flops, 16 inverters, inverted, last read_data_in[1]$_DFF_P_
   chain 1: 395 flops, 4 inverters, inverted, last u_staging.g_word[7].word[13]$_DFF_P_
   chain 2: 395 flops, 6 inverters, inverted, last g_lane[1].u_lane.data_2[62]$_DFF_P_
   chain 3: 395 flops, 46 inverters, inverted, last write_data_0[1]$_DFF_P_
   FIGURE scan_chain_failures 0 limit 0 PASS

On the routed top all 64 chains shift, 25,408 flops in all. Chains 0 to 31
are the slices' and pass through the root clock gates. The top's own chains
32 to 61 hold 410 flops each, chain 62 holds 382 and the ``clk_reg`` chain 63
holds 86. With an even count and no inverters each of them comes out true.
No chain ends on a synchronizer's first stage.

Four-state power-up
-------------------

The run holds both resets for exactly their minimum length (10 cycles of
each clock), loads one region and one variant through the register port, and
sends 12 writes and 12 reads on every channel.

On the RTL no control output is unknown, and all 48 lines come out each way.
The run still fails, because the slice's assertion ``slot_single_user``
fails at 0.5 and 1.5 ns in all eight slices while ``reset_n`` is unknown.
``disable iff (!reset_n)`` does not disable it for an unknown ``reset_n``.
Writing ``disable iff (reset_n !== 1'b1)`` would.

On the netlists ``unit_wr_ready`` is unknown from 19 ns, eight cycles after
``rst_core_n`` rises, and ``reg_ack`` and ``reg_error`` from the first
register request. Traced back from ``unit_wr_ready[0]``::

   unit_wr_ready[0]  <- u_channel_0.commit_pending   (D unknown from 19 ns)
                     <- u_config.commit_request
                     <- u_config.run                  (D unknown from 16 ns)
                     <- the synchronized request from the clk_reg side

The core reset ends at about 10 ns, while the register side is still in its
own reset, which takes effect only at its third ``clk_reg`` edge (25 ns). In
between, the core side samples the register side's unknown request and
reset-flag acknowledge. The same run with ``rst_core_n`` held past that point
(110 cycles) passes on the netlists with every line through. Whether the
window can take a request in silicon, or the unknown is pessimism of the
gate models, was a question for the register port's design. The
specification allows the resets to be released in any order at their minimum
length.

Both were fixed in the RTL: the assertion is now disabled while ``reset_n``
is not 1, and the core side takes no register request while ``rst_reg_n`` is
asserted, watched through a synchronizer of its own (design review R17). The
same runs were repeated on the new RTL and on the top synthesized from it:

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``four-state-rtl``
     - 0 unknown samples, 16 assertion failures, simulator exit 1
     - 0 unknown samples, no assertion failure, 48 lines each way
   * - ``four-state-netlist``
     - 65,117 unknown samples, no ``reg_ack`` for the first request
     - 0 unknown samples, 48 lines each way

Utilization
-----------

The routed slice holds 2,175.5 um2 of cells, 55.4 um2 of taps and 6,926.6 um2
of macros in a core of 18,079.5 um2, which is 50.7%. The check accepts 52%
within one point. ``report_design_area`` gives the same sum (9,158 um2).

Idle power
----------

Both runs of the testbench (``+test=workload +seed=1`` and ``+test=idle
+seed=2``) pass with the routed slice netlist in all eight slices. The design
starts from a random state in two states, as in sign-off's power check. In
four states the main testbench fails on the top's netlist from 286 ns with
``unit_wr_ready`` unknown, for the reason given under the four-state run, so
that mode could not give the top's activity. Four states gave the same
slice figures to the last digit. Each run is
then repeated to write the value changes of ``dut.u_slice_0`` over the window
that the first run printed, and power is taken at the typical corner with the
slice's parasitics. Every one of the 57,754 pins is annotated in both
windows.

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - standard cells (mW)
     - macros (mW)
   * - workload
     - 19,556 to 23,556
     - 7.180
     - 14.101
   * - idle
     - 9,925 to 14,925
     - 0.054
     - 0.644

The slice's clock is stopped at its root gate for the whole idle window, so
the slice contributes only leakage and the clock pins up to its gates. The
figure that matters is the top's, where the trunk, the valid registers and
the channel controllers keep running. For the top the same runs give the
activity of the whole block (677,147 pins, all annotated), and power is taken
with the top's SPEF and each slice's on its instance:

.. list-table::
   :header-rows: 1

   * - run
     - standard cells (mW)
     - of which clock (mW)
     - macros (mW)
   * - workload
     - 79.562
     - 12.06
     - 112.809
   * - idle
     - 4.106
     - 3.77
     - 5.156

Idle power is 5.2% of the workload's, and nine tenths of it is the clock
trunk and the top's leaves that stay clocked. The workload window's value
changes of the whole block take 5.1 GB, and the run takes 26 minutes, most of
it in reading them.

Flat timing and skew
--------------------

Both netlists are linked flat in sta, with the top's SPEF and the slice's SPEF
read onto each of the eight instances, one session for each corner and mode
(about 90 seconds each). Slack is in ps.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - -159.6
     - 41.5
   * - func
     - FF
     - 120.7
     - 12.9
   * - shift
     - SS
     - 5,564.3
     - 44.7
   * - shift
     - FF
     - 5,782.4
     - 14.9

Every register is reached by a clock in every session. At SS in the
functional mode 1,447 endpoints fail setup at the top and 3 inside the
slices. The worst is the top's own path from ``dram_wr_ready[1]`` to the
enable of the DRAM write queue's head clock gate, which the top's own report
also shows (-128.0 ps against the slice's timing model, -159.6 ps flat). The
three in the slices are the scan inputs of ``u_slice_0`` (-49.3, -16.3 and
-7.5 ps), whose paths start at the top's ``scan_in`` ports on the east edge
with 300 ps of input delay and cross the die to the slice's west pins. Only
the flat analysis sees them, because each level times its own part of the
path against its own budget.

The skew is the spread of the late rising arrival over all 25,362 ``clk_core``
sinks: 12,682 top flops, 12,640 slice flops and 40 SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - sinks
     - SS (ps)
     - FF (ps)
   * - top flops
     - 674.3 to 802.8
     - 380.4 to 475.0
   * - slice flops and SRAMs, all eight
     - 729.4 to 782.3
     - 404.2 to 441.1
   * - all, the figure
     - 128.5
     - 94.7

The slices and their SRAMs sit within 53 ps of each other at SS, so the miss
is in the spread of the top's own leaves, from the DRAM-side registers of
channel 3 (earliest) to the unit read output of channel 0 (latest).

Bad inputs
----------

Each check must also fail on an input made bad on purpose. The first such
trials were made on copies that were not kept, so they are now committed as
cases in ``tests/cases`` (its README lists the damage of each). A case damages
a copy of a built file under ``build/cases`` and runs one check on it with the
check's results in the case's own folder, and ``make check-cases`` passes only
when every check fails with its expected message. We ran
``make -k -j2 check-cases`` at 72dd165 on the run H build (8 min), and all 13
cases passed with these lines:

.. list-table::
   :header-rows: 1

   * - case
     - check
     - printed
   * - ``scan_enable_tied_low``
     - ``scan-shift``, slice
     - ``chain 1: 395 flops traced, no shifted bit came out (105 unknown samples)``
   * - ``scan_ends_on_synchronizer``
     - ``scan-shift``, slice
     - ``chain 0: ends on synchronizer first stage read_data_in[3].sync_stage1``
   * - ``scan_netlist_unreadable``
     - ``scan-shift``, slice
     - ``netlist not read: ...final.v:75563: unexpected character '~'``
   * - ``scan_netlist_missing``
     - ``scan-shift``, slice
     - ``missing input: build/cases/scan_netlist_missing/final.v``
   * - ``four_state_root_gate_off``
     - ``four-state-netlist``
     - ``unit_rd_valid unknown in 29986 samples from 14.0 ns``
   * - ``four_state_rtl_no_reset``
     - ``four-state-rtl``
     - ``unit_rd_valid unknown in 29990 samples from 10.0 ns``
   * - ``slvt_every_cell``
     - ``slvt-share``, slice
     - ``FIGURE slvt_pct 99.9 limit 28 FAIL``
   * - ``utilization_core_grown``
     - ``utilization``
     - ``FIGURE utilization_pct 43.3 target 52 tolerance 1 FAIL``
   * - ``utilization_def_missing``
     - ``utilization``
     - ``missing input: build/cases/utilization_def_missing/final.def``
   * - ``idle_power_workload_activity``
     - ``idle-power``, slice
     - ``FIGURE idle_power_pct 100.0 limit 15 FAIL``
   * - ``flat_setup_delay_chain``
     - ``flat-timing-func_SS``
     - ``FIGURE flat_setup_slack_func_ss_ps -882.8 limit 0 FAIL``
   * - ``flat_netlist_missing``
     - ``flat-timing-func_SS``
     - ``missing input: build/cases/flat_netlist_missing/final.v``
   * - ``clock_skew_late_slice``
     - ``clock-skew``
     - ``FIGURE clk_core_skew_ss_ps 754.5 limit 100 FAIL``

With slice 0's root gate off, the valid, ready and poison outputs of channel 0
are unknown from 14 or 15 ns on and ``reg_ack`` and ``reg_error`` from about
1,160 ns. A register write at 1,605 ns then gets no ``reg_ack``, and the run
ends at the watchdog after 30 us with 155,691 unknown samples. The
delay chain in front of slice 0's clock moves its latest sink to 1,391.4 ps
against 636.9 ps for the earliest, and setup and hold fail in the same session.

We also ran every case with ``CASE_DAMAGE=no``, which plants undamaged copies.
Every check then passed with the run H figures (``scan_chain_failures 0``,
``unknown_control_samples 0``, ``slvt_pct 0.3``, ``utilization_pct 52.1``,
``idle_power_pct 0.7``, setup slack 0.4 ps and skew 52.8 ps at SS), and every
case reported ``FAIL, the check passed``. A recipe that cannot find what it
damages stops its case: a trial case that aimed a delay chain at
``u_root_gate_0.u_icg`` in the slice's netlist ended with ``the damage was not
planted``.

The shift-mode sessions of ``flat-timing`` and the FF session of
``clock-skew`` have no case of their own, and ``idle-power`` has one at the
slice level only.

Not checked
-----------

Every check has run on the routed levels. The activity comes from one seed of
each run, and the SRAMs' timing and power rest on their typical-only views, so
the skew and slack at the SRAM pins and the macro power are estimates. The
setup miss at SS and the top's skew are for the top's layout.

Flat timing and skew on run B
-----------------------------

``make flat-timing`` was run again on the second routed top (run B of
``runs/horsefly_ecc_first_pass.rst``, the 134.46 um slices)::

   FIGURE flat_setup_slack_func_ss_ps -72.5 limit 0 FAIL
   FIGURE flat_hold_slack_func_ss_ps 42.4 limit 0 PASS
   FIGURE clk_core_skew_ss_ps 103.8 limit 100 FAIL
   FIGURE flat_setup_slack_func_ff_ps 154.6 limit 0 PASS
   FIGURE flat_hold_slack_func_ff_ps 12.6 limit 0 PASS
   FIGURE clk_core_skew_ff_ps 56.7 limit 100 PASS
   FIGURE flat_setup_slack_shift_ss_ps 5584.9 limit 0 PASS
   FIGURE flat_hold_slack_shift_ss_ps 43.0 limit 0 PASS
   FIGURE flat_setup_slack_shift_ff_ps 5788.8 limit 0 PASS
   FIGURE flat_hold_slack_shift_ff_ps 14.4 limit 0 PASS

The setup miss and the skew at SS stay open in ``signoff/pending``. The scan,
four-state, SLVT and idle-power figures above were not repeated on run B.

Checks on run E
---------------

``make checks`` ran whole on run E of ``runs/horsefly_ecc_first_pass.rst``
(slice outline 132.73 x 132.84 um, the top's ECO stage without the leaf
balance)::

   ecc_slice     FIGURE scan_chain_failures 0 limit 0 PASS
   ecc_slice     FIGURE slvt_pct 0.3 limit 28 PASS
   ecc_slice     FIGURE utilization_pct 52.1 target 52 tolerance 1 PASS
   ecc_slice     FIGURE idle_power_pct 0.7 limit 15 PASS
   horsefly_ecc  FIGURE scan_chain_failures 65 limit 0 FAIL
   horsefly_ecc  FIGURE slvt_pct 5.6 limit 28 PASS
   horsefly_ecc  FIGURE unknown_control_samples 0 limit 0 PASS     (RTL and netlists)
   horsefly_ecc  FIGURE idle_power_pct 5.0 limit 15 PASS
   flat          FIGURE flat_setup_slack_func_ss_ps -21.0 limit 0 FAIL
   flat          FIGURE clk_core_skew_ss_ps 138.3 limit 100 FAIL
   flat          FIGURE clk_core_skew_ff_ps 114.6 limit 100 FAIL
   flat          hold 28.3 ps (SS) and 7.3 ps (FF); shift mode setup 5,438.3 ps, hold 7.3 ps

The slice's utilization, 52.1% (2,200 um2 of cells, 55 um2 of taps and
6,926.6 um2 of macros in a core of 17,632 um2), meets the 52% target.

Scan shift on the top: all 32 slice chains failed in the tracer, which found
no flop behind ``scan_in[0..31]``, while the shift run saw each chain's
stream come out after 395 bits, inverted, as on the slice. Since commit
bb4b3ed the top gates the slices' chains with ``scan_en`` (an AND gate on
each side), and the tracer followed buffers and inverters only. It now also
passes an AND or NAND gate whose other inputs all carry ``scan_en``; the top
then traces 64 chains, 25,660 flops, and ``FIGURE scan_chain_failures 0``.
With one such gate's ``scan_en`` input tied high instead, the tracer fails
again: ``chain 0: 0 scan loads after scan_in[0] (at 0 flops)``.

Flat setup at SS: the port budgets count from the register at the mean clock
arrival, which the constraints choose when they are read. The session read
them before the parasitics, so the choice fell on a slice register behind its
write output gate, whose late arrival at SS is 686 ps; the input paths into
early top registers then missed by up to 21.0 ps (390 endpoints). The
session now reads the parasitics first and names the register it counts
from; on the same run the figure became +6.7 ps with 0 failing endpoints.

The skew misses were real, and came from single leaves of the top's tree
(``runs/horsefly_ecc_first_pass.rst``, run E). The leaf balance added to the
ECO stage gave 54.6 ps at SS and 50.9 ps at FF on a trial of the same layout;
run F is the whole run with it.

Checks on run H
---------------

``make checks`` ran whole as the last step of run H (``make signoff`` at
c7eeb83 from an empty build folder; ``runs/horsefly_ecc_first_pass.rst``),
and every figure passed::

   ecc_slice     FIGURE scan_chain_failures 0 limit 0 PASS
   ecc_slice     FIGURE slvt_pct 0.3 limit 28 PASS
   ecc_slice     FIGURE utilization_pct 52.1 target 52 tolerance 1 PASS
   ecc_slice     FIGURE idle_power_pct 0.7 limit 15 PASS
   horsefly_ecc  FIGURE scan_chain_failures 0 limit 0 PASS          (25660 scan flops in 64 chains)
   horsefly_ecc  FIGURE slvt_pct 5.6 limit 28 PASS
   horsefly_ecc  FIGURE unknown_control_samples 0 limit 0 PASS     (RTL and netlists)
   horsefly_ecc  FIGURE idle_power_pct 5.1 limit 15 PASS
   flat          FIGURE flat_setup_slack_func_ss_ps 0.4 limit 0 PASS
   flat          FIGURE flat_hold_slack_func_ff_ps 5.2 limit 0 PASS
   flat          FIGURE clk_core_skew_ss_ps 52.8 limit 100 PASS
   flat          FIGURE clk_core_skew_ff_ps 49.4 limit 100 PASS
   flat          hold 30.0 ps (SS); shift mode setup 5,438.8 ps (SS), hold 8.8 ps (FF); 0 unclocked registers

The earliest sinks are ``u_channel_0.u_dram_queue.read_pointer[4]`` (637 ps
at SS) and ``u_config.read_data[10]`` (350 ps at FF); the latest are registers
of slice 1, ``g_lane[0].u_lane.dram_wr_data[46]`` (690 ps at SS) and
``write_permutation_1[19]`` (400 ps at FF). The top's registers that set run
G's figure now lie inside that span.

Checks on runs J and E1
-----------------------

``make checks`` ran whole in run J (the base revision after the top's
hold-pad trim) and ``make checks-eco`` in run E1 (the ECO slice under the
same top), both at the end of ``make signoff-base`` and ``make signoff-eco``
(``runs/horsefly_ecc_closure.rst``, ``runs/ecc_slice_eco.rst``). Every figure
passed:

.. list-table::
   :header-rows: 1

   * - figure
     - run J (base)
     - run E1 (ECO)
   * - ``scan_chain_failures``, slice and top
     - 0, 0
     - 0, 0 (chain 2 of each slice 396 flops)
   * - ``slvt_pct``, slice and top
     - 0.3, 5.4
     - 0.3, 5.4
   * - ``utilization_pct``
     - 52.1
     - 52.1
   * - ``idle_power_pct``, slice and top
     - 0.7, 5.0
     - 0.7, 4.9
   * - ``unknown_control_samples``, RTL and netlists
     - 0, 0
     - 0, 0
   * - ``flat_setup_slack_func_ss_ps``, ``flat_hold_slack_func_ff_ps``
     - 5.5, 8.3
     - 5.9, 8.3
   * - ``clk_core_skew_ss_ps``, ``clk_core_skew_ff_ps``
     - 54.0, 49.4
     - 54.5, 49.4
   * - shift setup and hold, SS and FF
     - 5438.8 / 30.0, 5703.7 / 8.8
     - 5438.8 / 30.0, 5703.7 / 8.8

``make check-cases`` ran on run J's build afterwards, and all 13 cases
failed their checks with the expected messages.

Array-output setup reserve
--------------------------

``make array-reserve`` was added after the checks above. It times the base
slice's 64 array output registers at SS on the routed netlist with the flow's
extracted parasitics and fails under the reserve of 90 ps. Its first run, in
run R3 (``runs/signoff_r3.rst``), read::

   FIGURE array_output_registers 64 limit 64 PASS
   FIGURE array_output_registers_untimed 0 limit 0 PASS
   FIGURE array_output_setup_reserve_ss_ps 206.0 limit 90 PASS

The worst register is ``g_lane[1].u_lane.syndrome_2[6]``, on the path from
``read_data_1[12]`` through the check array. With eight delay cells in front
of one register (``array_reserve_delay_chain``) the check reads -567.9 ps and
fails.
