Release 1.0
===========

Release 1.0 holds both revisions of the block: the base revision and the
ECO revision with the check inversion. It rests on one run of
``make signoff SIGNOFF_FLAGS=--release`` at cf535b9, in a fresh clone with an
empty build folder (179 minutes on 15 cores). The run
built both revisions, ran the sign-off command whole with the release bars
on each of the four configurations, one at a time, then the project's own
checks of both revisions, the bad-input cases of the checks and the hand-off
folders. The release bars allow nothing open, and ``record`` compared each
run's figures with ``runs/signoff.csv`` from runs J and E1 (without
``--record``). The commits after cf535b9 up to the release change documents,
run records and the text of the specification patch only.

::

   SIGNOFF PASS ecc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS horsefly_ecc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ecc_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS horsefly_ecc-eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-cases: all 13 checks failed as expected
   46 FIGURE lines of the own checks of both revisions, all PASS
   build/handoff/base/ecc_slice: 15 files, sign-off PASS, FIGURE idle_power_pct 0.7 limit 15 PASS
   build/handoff/base/horsefly_ecc: 15 files, sign-off PASS, FIGURE idle_power_pct 5.0 limit 15 PASS
   build/handoff/eco/ecc_slice: 15 files, sign-off PASS, FIGURE idle_power_pct 0.7 limit 15 PASS
   build/handoff/eco/horsefly_ecc: 15 files, sign-off PASS, FIGURE idle_power_pct 4.9 limit 15 PASS

Every report says ``release: true``. ``lock`` compared the locked limits and
``record`` passed at all four levels (19 or 20 figures each). At the ECO
slice ``frozen`` passed 7 of 7 items with ``invert_1`` as the only new clock
sink, and at the ECO top 3 of 3 (ports, netlist and clock tree unchanged
against the base top's netlist).

.. list-table::
   :header-rows: 1

   * - figure (release run)
     - base slice
     - base top
     - ECO slice
     - ECO top
   * - setup at SS, hold at FF (sign-off)
     - +77.0, +12.4 ps
     - +9.9, +7.5 ps
     - +76.9, +13.2 ps
     - +9.9, +7.5 ps
   * - static IR drop (limit 1.0% slice, 2.0% top)
     - 0.17%
     - 1.29%
     - 0.17%
     - 1.30%
   * - utilization
     - 52.07%
     - 83.6%
     - 52.14%
     - 83.6%
   * - sign-off clock skew
     - 29.3 ps
     - 43.7 ps
     - 30.2 ps
     - 43.7 ps
   * - workload throughput
     - 121.54 B/cycle
     - 121.54 B/cycle
     - 122.07 B/cycle
     - 122.07 B/cycle
   * - ECO cells added and moved (limit 200)
     -
     -
     - 74 and 0
     -

The own checks' figures of both revisions are those of runs J and E1
(``runs/checks.rst``), repeated exactly. The hand-off folders are in the run's
build folder under ``handoff/base`` and ``handoff/eco``, with a sign-off
verdict of PASS in each.
