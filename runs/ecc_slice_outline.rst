Slice outline at 52%
====================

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
the top's first pass), so the flow went back to 134.46 um for runs B and C.

Third attempt: the top's core grid
----------------------------------

The router's violation report put all 22 markers of the second build on the
west-edge pins of the slices in column 0, and the layout around them showed an
M6 strap of VSS from the top's core grid ending 0.04 um from those pins. On
the 134.46 um slices the strap had fallen elsewhere; on the 134.892 um slices
the column pitch of 146.88 um put it against the pin edge. The top's core grid
now stops a halo of 0.54 um short of each slice (``-halo`` of the slices'
macro grid in ``flow/horsefly_ecc/pdn.tcl``), as far as the rows do. In a
separate work tree on the RTL of 146e14e the top then routed with 0 violations
and extracted without faults, and the flow moved to the smaller core (commit
759fbba).

Run D of the first pass (``make signoff`` from an empty build folder, RTL at
99554d6) built both levels on it. The slice's whole sign-off run ended
``SIGNOFF PASS``::

    utilisation_pct 52.07   core 132.732 x 132.84 um   die 134.892 x 135.0 um
    cell_area_um2 2,200     macro_area_um2 6,926.6     setup +77.0 ps at SS   hold +12.4 ps at FF
    router_violations 0     drc, lvs, ir pass

The top's results on it are in ``runs/horsefly_ecc_first_pass.rst``.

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
   * - 132.73 x 132.84 um, full core grid
     - 52.1%
     - ``SIGNOFF PASS``
     - 21 to 25 violations, 9 shorts
   * - 132.73 x 132.84 um, grid halo 0.54 um
     - 52.07% (run D)
     - ``SIGNOFF PASS`` (run D)
     - 0 violations (run D)
