Slice sizing
============

The slice was synthesized alone at the SS corner with RVT cells, a 1.0 GHz
clock with 30 ps setup uncertainty and 5% OCV, and the five SRAMs as black
boxes from their Liberty views, with a further 10% on their clock-to-output.
Both settings of ``CHECK_ARRAYS`` come in well under the plan's 22,000 cells,
and two arrays a lane is the nearer, so the parameter defaults to 2. Cells
include the five SRAMs and the eleven clock gates, and the area includes the
SRAMs' 6,758 um2.

.. list-table::
   :header-rows: 1

   * - ``CHECK_ARRAYS``
     - cells
     - flops
     - area (um2)
     - standard-cell area (um2)
   * - 1
     - 9,015
     - 1,548
     - 8,016
     - 1,258
   * - 2
     - 12,137
     - 1,580
     - 8,418
     - 1,660

These figures come from a synthesis of the RTL at commit 254f3be with a
synthesis script that was not committed then, so they cannot be rebuilt.
The committed script (``make synth``) gives the same RTL, and the RTL at
freeze (99554d6), which synthesizes identically, these figures:

.. list-table::
   :header-rows: 1

   * - ``CHECK_ARRAYS``
     - cells
     - flops
     - area (um2)
   * - 1
     - 9,014
     - 1,548
     - 8,043
   * - 2
     - 13,334
     - 1,580
     - 8,559

Cells here include the five SRAMs. Sign-off's ``size`` check counts the
standard cells only, 13,329 at two arrays a lane (``synth_cells``, run H of
``runs/horsefly_ecc_first_pass.rst``). The planned size of a slice in the
documents is about 13,000 cells.
