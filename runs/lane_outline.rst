Lane outline at 6 carriers
==========================

``CARRIERS`` became 6. The first redraw used the 8-carrier RTL with the
parameter changed, which gave 23,694 cells and 544,331 um2 of placed cells
after scan and repair, so a lane of 2,274.24 x 521.64 um. The RTL then lost
cells in the context and correlators: 22,299 cells, 5,181 registers, and
510,436 um2 placed, which left that outline at 51.7%. The outline was drawn
again from this synthesis.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Placed cells (um2)
     - Outline (um)
     - Utilization
   * - 8 carriers
     - 24,633
     - 572,572
     - 2,367.36 x 532.98
     - 53.0%
   * - 6 carriers by parameter
     - 23,694
     - 544,331
     - 2,274.24 x 521.64
     - 54.2%
   * - 6 carriers, new RTL
     - 22,299
     - 510,436
     - 2,274.24 x 521.64
     - 51.7%
   * - 6 carriers, new RTL
     - 22,299
     - 510,712
     - 2,201.76 x 510.30
     - 54.0%

The height of 135 rows comes from the top outline, which keeps an east
strip of about 430 um at 3:2. The clock tree and hold repair raise the
lane to 55.8% at global route (cells 530,335 um2).
