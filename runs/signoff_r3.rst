Run R3: the array-output reserve as an own check, and the ECO revision in CI
============================================================================

Two checks were weaker than the specification asks. The setup reserve that
the metal-only ECO spends on the array output registers (90 ps of routed
slack at SS in the base, *Horsefly-ECC specification*, "Timing of the array
stage") was only printed by the placement and ECO stages, with no bound. And
CI never applied the ECO patches or ran the ECO revision's bench and early
checks, so a base change that broke a patch hunk would first show in a whole
``make signoff``. Both are mended at b678440, and run R3 built and signed off
both revisions once with them.

What changed
------------

- ``make array-reserve`` (``scripts/array_reserve.tcl``) times the base
  slice's final netlist at SS with the flow's extracted parasitics and the
  functional constraints, clocks propagated. It fails when fewer or more than
  64 array output registers are found, when one has no setup check, or when
  the worst slack is under 90 ps. It runs in ``make checks`` with the slice's
  other checks. Its bad-input case ``array_reserve_delay_chain`` puts eight
  delay cells in front of ``D`` of the first ``check_2`` register.
- ``make eco-src`` applies each patch with ``--fuzz=0`` and fails when
  ``patch`` reports an offset. The first try failed: the specification hunk
  of ``eco/check_inversion.patch`` had applied 3 lines off since the spare
  cells' section grew, which ``patch -s`` had hidden. Its header was moved to
  where the hunk applies.
- ``make ci`` adds ``ci-eco``: ``lock,design,bench,coverage,mutants`` on
  ``signoff/ecc_slice_eco.toml`` and ``signoff/horsefly_ecc_eco.toml`` with the
  patched sources, and ``--early`` on the ECO slice's synthesized netlist and
  on the top synthesized from the patched sources with black-box slices. In a
  work folder at cebce2e the function runs took 6.3 minutes (slice mutants
  106 s, top mutants 269 s) and the early runs 1.5 minutes, all passing.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` at b678440 from an empty build
folder, 13:12 to 15:26 (134 minutes on 15 cores). It is the first whole
``make signoff`` of the top flow with ``TOP_HOLD_REPAIR=session``, the
default since 0caf6b3. Report excerpts are in ``runs/signoff_r3.txt``, and the
top's delay cells, clock census and power in ``runs/signoff_r3_census.txt``
(both with their generators, ``scripts/signoff_excerpt.py`` and
``scripts/census_excerpt.py``).

- ``SIGNOFF PASS`` at all four levels, each with ``record`` writing its rows
  to ``runs/signoff.csv``: ``ecc_slice`` (28 checks), ``horsefly_ecc`` (29),
  ``ecc_slice-eco`` (29; frozen 11 of 11 with no exception, 0 cells added,
  moved, resized or removed) and ``horsefly_ecc-eco`` (30; frozen 27 of 27
  against R3's base top).
- All 63 bounded figures of the own checks of both revisions pass, and all
  18 bad-input cases fail their checks as expected. The hand-off folders of
  both revisions were written, 15 files a level, each with a sign-off verdict
  of PASS.
- The array-output reserve on the base slice::

     FIGURE array_output_registers 64 limit 64 PASS
     FIGURE array_output_registers_untimed 0 limit 0 PASS
     worst array output registers at SS:
          206.0 ps g_lane[1].u_lane.syndrome_2[6]$_DFF_P_/D
          206.3 ps g_lane[1].u_lane.syndrome_2[5]$_DFF_P_/D
     FIGURE array_output_setup_reserve_ss_ps 206.0 limit 90 PASS

  It equals the ECO stage's reading of the same slice (``eco base array
  outputs setup at SS 206.0 ps``). The ECO slice reads +154.0 ps there after
  the XNORs are wired.
- The bad-input case reads ``FIGURE array_output_setup_reserve_ss_ps -567.9
  limit 90 FAIL``. With ``CASE_DAMAGE=no`` on the same slice the check passed
  and the case reported ``FAIL``, as the harness needs.

The slice is unchanged from run R2, and its figures are R2's. The top's
clock slew at TT is 33.9 ps at worst (0 of 13,038 clock pins over 60 ps). Its
figures equal those of run P3, which had sign-off's slack and electrical
groups alone; R3 is the first whole sign-off of that top.

.. list-table::
   :header-rows: 1

   * - top figure
     - R2 (f0f582d, ``TOP_HOLD_REPAIR=once``)
     - R3 (b678440, ``session``)
   * - sign-off setup at SS, hold at FF
     - +12.4, +2.3 ps
     - +9.9, +3.3 ps
   * - sign-off clock skew, port skew
     - 65.7 ps, 35.9 ps
     - 60.8 ps, 31.5 ps
   * - cells, cell area
     - 55,473, 8,537.9 um2
     - 51,234, 8,285.8 um2
   * - delay cells, a port
     - 10,590, 3.84
     - 6,237, 2.49
   * - workload power (ECO top)
     - 159.67 (160.57) mW
     - 159.25 (160.16) mW
   * - flat setup at SS, hold at FF (own check)
     - +1.0, +2.8 ps
     - +1.3, +4.8 ps
   * - skew across the hierarchy at SS, FF (own check)
     - 78.0, 59.3 ps
     - 74.2, 57.6 ps
   * - IR drop
     - 1.30%
     - 1.29% (ECO top 1.30%)

After the run
-------------

- CI (``.ci/run`` from a clean clone with an empty HOME, eight cores) passed
  at 1e68427 in 19.8 minutes and at 7a64219 in 20.9 minutes, with the
  function runs of all four configurations and the early runs of all four
  levels ending ``SIGNOFF PARTIAL`` with every check that ran passing.
- ``make -k -j2 check-cases`` on R3's build, with the new case
  ``array_reserve_thin``: all 19 cases failed their checks as expected (8.6
  minutes). The thin case reads ``FIGURE array_output_setup_reserve_ss_ps
  65.1 limit 90 FAIL``, and with ``CASE_DAMAGE=no`` it reports ``FAIL``.

Not run or open
---------------

- The reserve check reads the flow's extraction of the routed slice, not
  sign-off's own parasitics. On the top the two extractions have differed by
  a few ps (design review P12). The slice's margin over the bound is 116 ps.
- The bad-input case misses by 658 ps, so a check that compared with a
  lower bound would also have failed it. A second case,
  ``array_reserve_thin`` (three HB2 cells in front of the worst register),
  was added after the run and leaves that register at +65.1 ps, between 0
  and 90 ps; its expected message needs a positive slack. It ran with the
  other cases on R3's build (below), outside ``make signoff``.
- CI's early run of the ECO top judges the top with black-box slices, as the
  base's does, so the ECO slice's paths and views are not judged there. CI
  places no ECO slice: the metal-only ECO needs the routed base slice.
- The documents and comments changed after b678440 (the interface,
  specification and integration notes, and one RTL comment of the channel).
  The netlists do not depend on them, and the run was not repeated. The
  testbench is a locked file. Its code is R3's; its notes and one comment of
  its reset test changed after the run.
