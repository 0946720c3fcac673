Slice outline at 52%: tried and taken back
===========================================

The routed slice (core 134.46 um square) reads 50.7% utilization against the
52% target, because the floorplan was sized from estimates of the clock tree
and repair cells. We shrank the core to 2,458 sites by 492 rows (132.73 x
132.84 um) so that the same cells, taps and macros would fill it to 52%, and
rebuilt the slice and then the top from it in a separate work tree (commit
eeb4680).

The slice alone went well. Its whole sign-off run ended ``SIGNOFF PASS``::

    utilisation_pct 52.07   setup_slack_func_SS_ns 0.077   hold_slack_func_FF_ns 0.0124
    clock_skew_ns 0.029     ir_drop_pct 0.171             router_violations 0   drc_violations 0
    array output registers +214.9 ps at SS (60 ps needed)

The top on the smaller slices came out at 613.44 x 306.72 um. Twice, first on
the RTL of bb4b3ed and then on that of 0214b55, its detailed routing ended with
violations and its extraction refused the layout::

    [INFO DRT-0199]   Number of violations = 25.      (second build: 21)
    [ERROR RCX-0577] 9 faults of the layout; no parasitics are kept.

The same top flow on the 134.46 um slices routes with no violation (run B of
the top's first pass). We had no time left to find which part of the top's
floorplan, grid or pin scripts does not follow the new slice outline, so the
flow is back at 134.46 um (commit cb31c94) and the utilization target stays
open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - slice core
     - slice utilization
     - slice sign-off
     - top routing
   * - 134.46 x 134.46 um
     - 50.7%
     - all checks pass
     - 0 violations
   * - 132.73 x 132.84 um
     - 52.1%
     - ``SIGNOFF PASS``
     - 21 to 25 violations, 9 shorts
