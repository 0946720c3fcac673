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
