Top routing congestion
======================

At 8 carriers the placed top overflowed by 26,211 tracks at global route.
At 6 carriers, with the first redrawn outline (south band 37.80 um, east
strip 178 um), it overflowed by 37,137. Each idea below was judged by a
global route with the flow's adjustments, on the placed top, and the causes
were read from the congestion report (the nets in the worst gcells, traced
through buffers to their real ends) and a map of placed area by unit.

Causes, in the order found:

1. One tie cell drove the tied pins of all eight census banks (bit masks
   among them), and repair strung buffer chains of up to 22 stages from the
   west strip across the census column. ``repair_tie_fanout`` now gives each
   tied pin its own tie cell before placement (37,137 to 11,000 at the same
   outline with a 113 um south band).
2. The lane abstract closed TopMetal1 over the lanes, leaving the top no
   layer there at all. Opened: TopMetal1 capacity rose from 56,136 to
   142,542 tracks (11,000 to 8,666).
3. The lane-to-census channel (35 um) carried the configuration bus, which
   the four lanes share and whose trunk runs along their east edges, the
   lanes' read data down to the configuration registers by the host pins,
   and the scan chains to the south pins, beside the access to every east
   pin. Repair buffers were also placed in it. The channel now has no rows
   and is 70.08 um wide (4,276 to 1,603).
4. The report builder's queue takes the events of all four lanes and sat
   densely at the east ends of the pair channels. Its registers are spread
   (12 free sites each side), the pair channels are 90.72 um, the south band
   226.80 um and the east strip 431 um, at a density of 0.40.

Tried and dropped, because they made it worse: fencing the report builder,
parser and configuration by the host pins (70,704), fencing only the
configuration registers in the middle of the east strip (19,272), lane east
pins gathered round the pair channel (16,945), a 98.28 um pair channel
before the channel fix (24,427), no cells in the census column between pairs
(2,693 against 1,158). Single placements differ by up to 2.5 times, so the
decisive settings were judged on two placements (``-random_seed``).

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow (tracks)
   * - 6 carriers, first outline, one tie cell
     - 37,137
   * - south band 113.40 um
     - 23,272
   * - tie cell per pin
     - 11,000
   * - TopMetal1 open over the lanes
     - 8,666
   * - south band 189.00 um, two placements
     - 6,035, 15,234
   * - lane-to-census channel without rows, two placements
     - 4,640, 4,276
   * - same, 70.08 um, two placements
     - 1,603, 1,783
   * - pair channel 75.60 um, report registers spread
     - 588
   * - south band 226.80, pair channel 90.72, after the tree and repair
     - 5 to 26 (flow stage)

The flow's global route stage still ends with one track over on a few
gcells at the edges of census banks (26 tracks on 26 edges on the current
database; 4 to 22 on earlier runs of this outline), with no gcell short of
tracks. It fails its gate there. Detailed routing of that database, run
outside the gate, ended with 0 violations.
