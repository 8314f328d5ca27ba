Top global-route overflow
=========================

The top's global-route stage stopped on its overflow gate. On this run's
rebuild (lane rebuilt with the five-bit ``cfg_wdata``) it left 18
congested gcell edges (21 tracks before the repair's reroute), against 26
on the previous database.

Cause
-----

The congestion report (``reports/congestion.rpt``) was read edge by edge
and the nets in each edge were traced to their pins. 13 of the 18 edges
were upright (vertical) edges over census banks, each one track over a
capacity of 1 to 5:

* x 2,714 to 2,851 um, y 712.8 um: the top row of bank 1, crossed by nets
  between the pair-0 channel, the south band and cells in the gap above
  bank 1 (``u_census1.read_cycle``, ``u_host_parser.single``);
* x 2,873 um, y 784 to 806 um: the bottom edge of bank 2;
* x 2,880 um, y 1,231 to 1,260 um: over bank 3, a net from the pair-1
  channel to the gap above bank 3;
* x 2,844 um, y 979 um: the pin edge of bank 2.

The banks close Metal1 to Metal4 and Metal5 runs east-west, so over a bank
TopMetal1 is the only upright layer. A 7.2 um gcell holds three TopMetal1
tracks; the flow's TopMetal1 reserve of 0.15 and the census grid's
TopMetal1 straps left one or two. The other 5 edges were east-west edges at
the east end of the pair-2 channel and upright edges in the east strip,
each one track over.

Fix
---

* TopMetal1 keeps no reserve at the top (``route_adjustments``): over the
  banks it carries only the grid's straps and vias besides signal wires,
  and its 2.28 um pitch has no pin access to protect.
* Metal2 keeps 0.55 in place of 0.65 at the top. With TopMetal1 freed, the
  one edge that stayed over in every trial was at bank 1's pin cluster
  (``A_CLK``, ``A_MEN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_ADDR[1]`` within
  3 um at x 2,747 um), where Metal4 is closed by the bank and Metal2 alone
  reaches the pins (capacity 8, usage 8 plus one).

Trials
------

Each trial is the flow from the floorplan to the global-route gate, one
placement each, with the new power grid where noted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over after repair
     - Tracks
   * - rebuild, previous settings
     - 18
     - 21 (first route)
   * - no cells between census pairs (hard blockage)
     - 43
     - 56
   * - TopMetal1 reserve 0
     - 10
     - 10
   * - TopMetal1 0, new grid
     - 1
     - 2
   * - same, Metal2 0.5
     - 3
     - 6
   * - same, Metal4 0.1
     - 1
     - 2
   * - same, Metal3 0.45
     - 4
     - 5
   * - same, one more free row along each bank's pin edge
     - 11
     - 13
   * - same, full reroute after the repair with 100 rounds
     - 1
     - 2
   * - TopMetal1 0, new grid, Metal2 0.6
     - 1
     - 1
   * - TopMetal1 0, new grid, Metal2 0.55 (taken)
     - 0
     - 0

The flow build with the taken settings passed the gate (0 edges after the
repair) and routed with 0 violations.

Not checked: a second placement of the taken settings. Earlier trials of
this floorplan differed by up to 2.5 times between placements, and the
trials above moved by one to three edges for small changes, so the margin
is thin.
