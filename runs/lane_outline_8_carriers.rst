Lane outline from the first synthesis
=====================================

The plan sized the lane for about 17,000 cells at 1,816 x 445 um. The first
full synthesis of ``plh_lane`` at ``CARRIERS`` = 8 gave 25,773 cells, 5,931
of them registers, and 574,789 um2 with the capture buffer (478,522 um2 of
standard cells). A trial placement in a 2,637.6 x 548.1 um outline measured
585,068 um2 of placed cells after scan and repair (+3.6% over the scan
netlist), so the cell size of the plan holds (20.6 um2) and the count does
not.

The outline was fixed at 54% of 681,335 um2 (cells and capture buffer):
2,367.36 x 532.98 um (4,932 sites by 141 rows). The height is set by the
3:2 top, whose width grows with the lane. The plan's outline would have
been 84% full.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Synthesis
     - Placed cells (um2)
     - Utilization
     - WNS (ns)
   * - 2,637.60 x 548.10 (trial)
     - 25,773 cells
     - 585,068
     - 47.3%
     - +0.833
   * - 2,367.36 x 532.98
     - 25,773 cells
     - 584,191
     - 54.1%
     - +0.573
   * - 2,367.36 x 532.98, RTL of 0087c2742fa4aa8e
     - 24,633 cells
     - 572,572
     - 53.0%
     - +0.242

WNS is at the slow corner at placement, with ideal clocks, 5% derates and
260 ps of setup uncertainty. The RTL was still changing between these runs,
and the last row carries the budgets of the port-budget run. ``CARRIERS``
was not varied: the architects' choice within 6 to 12 is still open.
