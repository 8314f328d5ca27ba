Top routing room
================

Release 1.0 routed its top only just: its global-route stage ended with no
edge over capacity on one strap arrangement in twenty, and stopped on 4 to 6
edges whenever a lane view changed. This record finds the cause with the
congestion map, moves the floorplan at that cause, and shows the room that
the top has left in three cases.

The maps are made by ``make top-congestion`` (``checks/congestion.py``) from
what the global-route stage leaves: each gcell edge's routed use against
the tracks left once blockages and layer adjustments are taken, which a
second route of the same database with no net measures. Horizontal layers
(Metal3, Metal5) and upright layers (Metal2, Metal4, TopMetal1) are counted
apart. The nets of every edge at 90% or more are traced through buffers to
their ends, and logic cells, which have no module name after flat synthesis,
count for the unit of the first registers that they reach. The report and
picture of each case are in ``runs/congestion/``; the names are
``release_*`` for the floorplan of release 1.0 (commit a0152c2, which adds
only the map's outputs to it) and ``r11_*`` for release 1.1 (commit
7256ca4), with ``a`` for release 1.0's lane, ``b`` for the lane repaired to
its layout margins and ``c`` for case a with a tenth of every signal layer
held back (``TOP_ROUTE_RESERVE=0.1``). A truncated gcell file made the script
stop with an error, as a missing guide file does.

Cause
-----

In release 1.0 the census column stood beside the lanes and the report
builder east of it. Use by region (``release_a.txt``):

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal use
     - Upright use
     - Upright edges at 90% or more
   * - Pair channels 0 to 3
     - 49 to 58%
     - 13 to 17%
     - 0 to 26 each
   * - Gaps above pairs 0 and 1
     - 55 and 61%
     - 11 and 16%
     - 19 and 41
   * - Over banks 1 to 6
     - 2 to 8%
     - 36 to 58%
     - 478 to 693 each
   * - Strip east of the column (report builder)
     - 13%
     - 26%
     - 726
   * - Channel east of the lanes
     - 11%
     - 36%
     - 104

Over a bank the banks close Metal1 to Metal4, and TopMetal1 is the only
upright layer, with two tracks to a 7.2 um gcell. The nets of the edges at
90% or more, by group:

.. list-table::
   :header-rows: 1

   * - Group
     - Share of edge uses
     - Driven by repair buffers
   * - Lane event buses
     - 30.2%
     - 5,997 of 6,808
   * - Host parser and report builder to the census engines
     - 16.9%
     - 2,135 of 3,808
   * - Census read tree between banks (logic reaching two or more engines)
     - about 12%
     - most
   * - Configuration bus
     - 8.9%
     - 1,374 of 2,008
   * - Report builder's own logic
     - 8.0%
     - 592 of 1,802
   * - Scan
     - 5.5%
     - 1,131 of 1,235
   * - Clock tree
     - 2.8%
     - none
   * - Census engine to its own bank
     - 2.8%
     - 428 of 624
   * - Tie nets
     - under 1%
     - none

The largest hot spot was the report builder in the east strip (180 x 576 um
at 29% cell density, 1,803 logic cells and 840 repair buffers). The next
were upright columns over the middle of bank 2 and bank 3 (41% and 33%
density round them), where the router's tightest area lay, at bank 2's pin
edge. Four causes follow from the records:

1. Every lane's event buses crossed the census column in the pair channels
   to reach the report builder, so the pair channels carried them beside
   the engines and the banks' pin access.
2. The census read data, 64 bits from each of eight engines, is gathered
   bit by bit by an AND-OR tree. Every bank has its data pins at the same x,
   so the tree's bits lay in columns and ran upright over the banks, and its
   synthesized grouping pairs distant banks (engines 1 and 4, 4 and 6).
3. The host parser, by the host pins, sent its requests to every engine's
   control at the middle of its bank as one upright trunk over the middle
   of the banks.
4. Engine cells left in the gaps between pairs reached their banks over the
   banks.

Fix
---

One set of changes, each argued from the maps and judged at global route
(``runs/congestion``, spec section Routing room of the top):

* The census column stands at the east edge of the core and the report
  builder's strip between the lanes and the column (cause 1).
* The read tree's 690 cells, found back from the response register, are
  held in a 60 um corridor between the strip and the column (cause 2).
* A net that reaches more than one bank pair gets a buffer for each other
  pair at the west end of its channel, west of the corridor, kept through
  the repairs up to routing (cause 3).
* Pair channels of 132.30 um, and no logic in the gaps between pairs
  (cause 4).
* The report builder's registers are 20 sites apart.

The outline is unchanged: 3:2, 3,577.92 x 2,385.18 um, lanes at 54% with
34.02 um channels between them, and the host pins where they were.

Tried at global route and dropped: the host parser held in the east strip
level with the middle gap (old floorplan, 9 edges left), the configuration
registers held at the west end of the middle gap (194 edges), a region for
the whole report builder, which pushed the other cells out of it (76,587
tracks of first-route overflow), the read tree's whole fan-in held in the
strip (69,923), the report builder's logic spaced out (1 edge left), no cells in the strip south of lane 1 (wire length +13%), and a
corridor of 80 or 100 um (2 and 22 edges left with a tenth held back). With
the clock-tree fix below in place, these were tried against the report
builder's strip and dropped: a partial placement blockage of 18% over its
hottest part, which moved the queue east as one block (16 edges left), the
report builder's registers 8, 12 or 16 sites apart with the placer's
routability target at 0.9 (tightest area 88 to 109%, 0 to 1 edges left, 1 to
5 with a tenth held back), and buffers for lanes 2 and 3's event buses in
the strip (9 edges with a tenth held back). The stage's figures move by a
few edges between nearby placements, so each of these was judged on the maps
rather than on the last edge.

Room, shown
-----------

Each case ran the global-route stage of the flow; cases a and b went on to
detailed routing and the post-route repair. Case b of release 1.1 is the
build of the release run's record (commit 75820de with the lane of its own
repair stage, the same final DEF as the release build of 1782984); cases a and c of release 1.1 ran on the same commit with
release 1.0's lane views kept.

.. list-table::
   :header-rows: 1

   * - Case
     - Edges over capacity at the end
     - Router's tightest area
     - First-route overflow (tracks on edges)
     - Wire length (um)
     - Detailed-route violations
   * - a, release 1.0
     - 0
     - 111%, (2,793.6, 950.4) to (2,822.4, 979.2)
     - 17,989 on 12,535
     - 2,999,200
     - 0
   * - a, release 1.1
     - 0
     - 97%, (2,462.4, 1,108.8) to (2,491.2, 1,137.6)
     - 8,681 on 4,001
     - 2,806,036
     - 0
   * - b, release 1.0
     - 4 (stage stopped)
     - 114%, (2,808.0, 792.0) to (2,836.8, 820.8)
     - 17,873 on 12,602
     - 2,997,643
     - not routed
   * - b, release 1.1
     - 0
     - 97%, (2,462.4, 1,108.8) to (2,491.2, 1,137.6)
     - 9,140 on 4,036
     - 2,797,487
     - 0
   * - c, release 1.0
     - 62
     - 95%
     - 29,561 on 18,149
     - 3,012,960
     - not routed
   * - c, release 1.1
     - 3
     - 88%
     - 14,890 on 6,793
     - 2,831,208
     - not routed

By the maps, the upright edges at 90% or more fell from 4,987 to 1,602 in
case a and from 17,362 to 6,365 in case c. Over banks 1 to 6 upright use
fell from 36 to 58% to 10 to 21% in cases a and b, and the gaps between
pairs carry under 8%. The pair buffers were 80 in case a and 92 in case b;
the post-route repair kept all 92 in case b and 44 of the 80 in case a. The
post-route repair of case b ended at +0.857 ns setup and +0.141 ns hold in
the flow's extraction, with no routing or antenna violation.

Two faults of the flow came to light on the way and are mended: the clock
tree stage read its database without the list of cells to keep, and its
repair took out 30 of the 80 pair buffers, whose loads then joined nets
that crossed bank 1 (the tightest area of an earlier case a); and the
placement repair's timing repair took the input buffer off ``rst_n``, which
sign-off's port check failed, so inputs are buffered again after it. The
tree builder had also driven the clock pin's 1.3 mm to the tree's root
through size-2 inverters, which raised the slow insertion to 4.805 ns; the
root now gets the strongest buffer. The figures above are those of the
flow with all three mended.

Release 1.2
-----------

Release 1.2 keeps release 1.1's floorplan. Two changes reach the top's
layout. The scan stitch now chains a strip whose flops lie on both sides of
the lanes one side after the other; ordered along the strip alone, such a
chain crossed the lanes at nearly every flop (124 scan nets over 1 mm in one
trial floorplan below, 5 in release 1.1, 4 now). The lane's timing views are
timed on sign-off's parasitics at each corner (``runs/handoff.rst``), which
changes what the top sees of the lane in case b. Maps and reports are
``runs/congestion/r12_*``; cases a and c ran with release 1.0's lane views
as before, and case b is the release build (the same global-route database,
byte for byte, in a build of its own).

.. list-table::
   :header-rows: 1

   * - Case
     - Edges over capacity at the end
     - Router's tightest area
     - First-route overflow (tracks on edges)
     - Wire length (um)
     - Detailed-route violations
   * - a
     - 0
     - 95%, (2,462.4, 1,108.8) to (2,491.2, 1,137.6)
     - 8,487 on 3,894
     - 2,785,571
     - 0
   * - b
     - 0
     - 95%, (2,462.4, 489.6) to (2,491.2, 518.4)
     - 8,387 on 3,921
     - 2,802,879
     - see the release record
   * - c
     - 1, upright at (2,491.2, 1,015.2)
     - 89%
     - 14,684 on 6,691
     - 2,810,353
     - not routed

The tightest windows of cases a and b lie where the report builder's queue
logic is densest, 100 to 200 um east of the lanes. Across the strip,
upright routes take at most 53% of the free tracks at any height (release
1.1's case a), so the shortage is local. In release 1.1's tightest window,
Metal2 carries 96 routes on 96 free tracks and Metal4 181 on 192, while
Metal3 and Metal5 are half used, and 106 of the 144 upright route pieces
there belong to nets less than 200 um tall between the queue's AND-OR gates,
their select buffers and its registers. The queue writes any of the four lanes' events
into any of its eight entries, so each register has an AND-OR gate of four
lane inputs and four selects, and each lane bit reaches all eight entries.

Tried at global route and dropped, all on release 1.1's floorplan with
release 1.0's lane unless the row says otherwise:

.. list-table::
   :header-rows: 1

   * - Trial
     - Case a: tightest area, edges over, wire length (um)
     - Case c: edges over
   * - The queue's fan-in (4,196 cells) padded by 4, 2 or 1 sites
     - 104% and 2 edges; 90%, 0, 2,931,374; 94%, 0, 2,862,827
     - 16; 8; 5
   * - The queue's gates up to four levels before its registers (3,440
       cells) padded by 1 or 2 sites
     - 93%, 0, 2,836,841 (case b 107%); 106%
     - 2; 3
   * - The same, 1 site, with the pair split and closed gaps of the last row
     - 92%, 0, 2,891,709 (case b 93%)
     - 5
   * - The queue's registers placed as an array, a row for each event bit in
       the order of the lanes' pins between lanes 1 and 2 and a column for
       each entry
     - 101% over bank 1, 1 edge, 2,632,411 (with the scan change)
     - 14
   * - The same array with its gates padded by 1 or 2 sites, with the pair
       split and closed gaps
     - 92%, 0, 2,725,882; 90%, 0, 2,805,248
     - 23; 48
   * - The array turned, a row for each entry and a column for each bit
     - 98%, 15 edges, 2,515,359
     - 65
   * - The array at the corridor, with or without a 10% partial blockage
       west of it for the lanes' wires
     - 99%, 21 edges; 118%, 74 edges
     -
   * - A partial blockage of 25% or 20% over the whole strip
     - 194% and 188%, 1,934 and 890 edges
     -
   * - Placement density 0.30 in place of 0.40, with either array
     - 91%, 11 edges; 104%, 30 edges
     -
   * - Nets of 200 or 400 um and more kept off Metal2, with the gate
       padding, pair split and closed gaps
     - 122%; 92%, 0
     - 3; 2
   * - The read corridor's nets of 150 um and more kept off Metal2, with the
       pair split and closed gaps
     - 107%, 1 edge
     - 5
   * - A read corridor of 75 um, with the gate padding, pair split and
       closed gaps
     - 91%, 2 edges
     - 10
   * - The bank-pair split done again after the placement repair
     - 95%, 0 (case b: 1 edge, which stops the flow); with the gaps
       between pairs closed to cells, 94%, 0 (case b: 105%)
     - 7; 3

Spreading the queue's gates empties the strip's windows, and the tightest
area moves to the census read corridor (93% at (2,764.8, 1,051.2), where
the read tree's inputs from all four pairs run lengthwise through 60 um) or
over a bank, where a few nets fill TopMetal1's two tracks. Compacting the
queue cuts up to 10% of the wire but packs its gates more densely, which
case c does not survive. The placement repair builds new buffer trees that
join bank pairs: 77 nets reach two pairs at the end of the global-route
stage, against 40 after global placement, and splitting them again after the
repair left 3. That split is kept out of this release, since it left case b
with an edge over capacity, which stops the flow.

Case c's remaining edge changes with the placement. One edge recurs in many
placements: the gcell row below lane 1's clock pin. The lane covers 90% of
the pin's gcell, so the router reaches the pin only on TopMetal1, whose two
tracks there are the lane's own VDD strap and one free track. Where the
clock tree's trunk crosses lane 1 at the same place as the pin's own net,
that edge is one track over. The lanes' bottoms lie 3.6, 0.72, 5.04 and
2.16 um above a gcell boundary, and with the lane pitch of 544.32 um no
shift of the lanes brings every lane's pin gcell under 80%.

Release 1.3
-----------

Release 1.3 changes the floorplan and the placement at three causes that
the maps of release 1.2 and the trials below traced. The lane is release
1.2's, byte for byte. Maps and reports are ``runs/congestion/r13_*``.

Lane clock pins. A lane's clock pin lies on its south edge, and the global
router's gcells are 7.2 um square from the die's corner. Where a lane covers
more than half of the gcell row that holds its south edge, the router closes
Metal2 and Metal4 between that row and the one below it (15 of 15 tracks
held back), and the pin is reached on TopMetal1 alone. In release 1.2 that
was so for lanes 0, 1 and 3, whose south edges lay 3.60, 0.72 and 2.16 um
above a gcell boundary, and the clock leaf of each took one of TopMetal1's
two tracks there. Where the top's clock trunk crossed the lane at the same
place, the edge was over capacity in case c: under lane 1 in 2 of 4
placement seeds of release 1.2. The lane pitch is now 143 rows (channels of
30.24 um) and the south band 62 rows, so the lanes' south edges lie 3.96,
4.50, 5.04 and 5.58 um above a boundary, and every clock pin has 6 Metal2
and 12 Metal4 tracks across that edge. The die is unchanged. The gaps
between bank pairs shrink to 25.56 um with the pitch, so the TopMetal2 pairs
are 4.5 um wide and 5 um apart to fit them.

Pair channels. With the pin edge mended, four of five trial runs of case c
still had three or four edges over capacity at the west ends of the pair
channels, horizontal, at x = 2,779 to 2,794 um. In one such run, 258 nets crossed pair 1's channel at
x = 2,815 um on 18 gcell rows, about 130 of them engine read bits on their
way west to the read corridor and 42 pair feeds on their way east. The read
tree's first level joins the two engines of one pair for 54 of the 64 bits
of each pair, and those gates stood in the corridor. A cell of the tree
whose inputs all come from one pair is now placed with that pair (300 of the
tree's 690 cells), and one net a bit leaves the channel. In the trials
that followed, a few runs of case c had one or two edges there.

Placement repair. Before the clock tree, sizing alone leaves +0.904 ns of
setup (case b). The timing repair then took out 914 buffers and put in 994
for +1.145 ns, most of them on the report builder's queue nets in the strip.
On the release 1.3 floorplan with that buffering, case b started global
routing 3,677 tracks over, reported 94% as its tightest area and left 1
edge over capacity, which stops the flow. Without it: 2,518 tracks, 91% and
no edge. The repair now sizes only; the bank-pair split runs again after it,
and the gaps between pairs are closed to every cell, repair buffers
included.

Register spacing. With the changes above, the report builder's registers
20 sites apart left a tightest area of 92 to 93% in case a over four seeds.
At 12 sites the top's wire is 3 to 4% shorter over the same seeds, and case
a reads 89% with the flow's seed.

.. list-table::
   :header-rows: 1

   * - Case
     - Edges over capacity at the end
     - Router's tightest area
     - First-route overflow (tracks on edges)
     - Wire length (um)
     - Detailed-route violations
   * - a
     - 0
     - 89%, (2,534.4, 1,022.4) to (2,563.2, 1,051.2)
     - 2,385 on 1,669
     - 2,634,461
     - 0
   * - b
     - 0
     - 91%, (2,534.4, 1,022.4) to (2,563.2, 1,051.2)
     - 2,518 on 1,765
     - 2,636,739
     - 0
   * - c
     - 1, upright at (2,505.6, 1,036.8)
     - 86%
     - 6,138 on 3,912
     - 2,653,728
     - not routed

By the maps, the upright edges at 90% or more in case a fell from 1,590 in
release 1.2 to 562, and in the report builder's strip from 1,224 to 370.

The flow places with the placer's first seed. Drawn with seeds 2 and 3,
the same flow gives a different spread of the queue, and the figures move
as much as most of the trials below. Both releases over the same seeds
(release 1.3 without the inputs' pin buffers, which come after the first
route and left seed 1's figures unchanged):

.. list-table::
   :header-rows: 1

   * - Seed
     - Release 1.2, case a
     - Release 1.2, case c
     - Release 1.3, case a
     - Release 1.3, case c
   * - 1 (the flow's)
     - 95%, 0 edges
     - 1 edge
     - 89%, 0 edges
     - 1 edge
   * - 2
     - 94%, 0 edges
     - 3 edges
     - 95%, 0 edges
     - 2 edges
   * - 3
     - 96%, 1 edge
     - 1 edge
     - 99%, 0 edges (over bank 4)
     - 4 edges

Tried at global route and dropped, on release 1.3's floorplan, cases a and
c over two to four seeds (case a as tightest area and edges, case c as
edges). The last two rows ran with one seed, before the read tree's change,
and the queue array with the placement repair's buffering:

.. list-table::
   :header-rows: 1

   * - Trial
     - Case a
     - Case c
   * - Registers 20 sites apart, repair without buffering
     - 92 to 93%, 0 or 1 edge
     - 0 to 1
   * - The same, the queue's gates padded by 1 site
     - 89 to 92%, 0 or 1 edge
     - 1 to 2
   * - The same, with the channel east of the lanes 35.04 um wide
     - 89 to 90%, 0 edges
     - 1 to 4
   * - The queue's gates padded by 2 sites, repair with buffering
     - 89 to 93%, 0 or 1 edge
     - 2 to 10
   * - Registers 8, 16 or 30 sites apart
     - 93 to 96%, 0 to 2 edges
     - 1 to 19
   * - Registers 12 sites apart with gates padded by 1 site, or the
       channel east of the lanes 35.04 um wide
     - 90 to 99%, 0 or 1 edge
     - 2 to 6
   * - Placement density 0.30 or 0.35 in place of 0.40
     - 90 to 95%, 0 to 5 edges
     - 1 to 42, at lane 0's south-east corner
   * - The queue's registers as an array (as in release 1.2's trials),
       20 sites apart otherwise
     - 92 to 96%, 0 to 2 edges
     - 10 to 78
   * - The queue held in a region 500 um tall across the strip
     - 112 to 125%, 299 to 866 edges
     -
   * - No buffering in global placement
     - 94 to 112%, 0 to 2 edges
     - 2 to 17, at the pair channels
   * - The placer's buffers taken out of the strip
     - 89 to 95%, 0 to 2 edges
     - 1 to 3
   * - TopMetal1 closed over the banks
     - 97%, at lane 0's south-east corner
     - 4
   * - A read corridor of 75 or 90 um
     - 91%, 3 edges
     - 11 and 12 or more

Release 1.4
-----------

Release 1.4 changes two steps of the top's placement; the floorplan, the
lane and the rest of the flow are release 1.3's but for a clock entry
buffer at the top's clock pin (``runs/release_1.4.rst``), which the figures
below include. Maps and reports are ``runs/congestion/r14_*``.

Release 1.3's case c ended its global route with one edge one track over,
at (2,505.6, 1,036.8) um: 18 routes where a tenth held back leaves 17. All
three upright layers were full for four gcells round it, and Metal3 too;
of the 18 nets, 10 ran over 150 um upright through it, among them four
inverters' outputs to gates 180 to 290 um north and two chains of the
placer's buffers 730 and 800 um long, past the queue's gates to the south
band. The window's cell density was 24%, under the placer's target of 0.40,
so the density target does not spread the queue: only the placer's room for
routes acts there. The placer swells cells where its own estimate of the
routes passes a share of the tracks, 1.0 by default, and in its last round
that estimate put the top 5% of upright edges at 0.91 of the tracks and
the top 1% of all edges at 1.04 to 1.09 of its target. It therefore left
the strip as full as the router can fill it, and case c, which takes about
15% of the upright and of the horizontal tracks that the adjustments
leave, had nowhere to go. Giving the router all its rounds
(``-congestion_iterations 50``, which turns its early end off) changed
nothing: it stopped after round 6 with the same edge.

* The placer aims at 0.8 of the tracks: the 0.85 that case c leaves, less a
  margin for its estimate, whose worst 1% ended 3 to 9% over its target.
  Its last estimate of the top 5% of upright edges is then 0.80 to 0.86.
* The placement repair ends with the detailed placer's annealing pass,
  which the top's flow did not run. It moves cells for wire length, timing
  and room for routes, and shortens the top's wire at global route by 2.7
  to 3.5% in case a over the five seeds below (2,565,955 against
  2,657,889 um with the flow's seed).

.. list-table::
   :header-rows: 1

   * - Case
     - Edges over capacity at the end
     - Router's tightest area
     - First-route overflow (tracks on edges)
     - Wire length (um)
     - Detailed-route violations
   * - a
     - 0
     - 83%, (2,534.4, 820.8) to (2,563.2, 849.6)
     - 2,324 on 1,693
     - 2,564,500
     - 0
   * - b
     - 0
     - 84%, (2,462.4, 720.0) to (2,491.2, 748.8)
     - 2,559 on 1,737
     - 2,562,268
     - 0
   * - c
     - 0
     - 85%, (2,462.4, 648.0) to (2,491.2, 676.8)
     - 5,491 on 3,770
     - 2,580,124
     - not routed

Case a is the release flow on release 1.0's lane views, case c the same
with ``TOP_ROUTE_RESERVE=0.1``, and case b the release build. In case a,
upright edges at 90% or more fell from 562 to 481, and in the report
builder's strip from 370 to 298. Case a's detailed routing and post-route
repair ended with no routing or antenna violation. Without the clock entry
buffer, the same flow gave 83%, 85% and 83% in cases a, b and c, no edge
over capacity, and 2,368, 2,447 and 5,505 tracks of first-route
overflow.

Over five placement seeds, against release 1.3 (cases a and c, the same
flow with the placer's seed changed). The last two columns are the flow
before the clock entry buffer was added, the two before them the release
flow:

.. list-table::
   :header-rows: 1

   * - Seed
     - Release 1.3, case a
     - Release 1.3, case c
     - Release 1.4, case a
     - Release 1.4, case c
     - Without the entry buffer, case a
     - Without the entry buffer, case c
   * - 1 (the flow's)
     - 89%, 0 edges
     - 1 edge
     - 83%, 0 edges
     - 0 edges
     - 83%, 0 edges
     - 0 edges
   * - 2
     - 95%, 0 edges
     - 2 edges
     - 89%, 0 edges
     - 1 edge
     - 90%, 0 edges
     - 0 edges
   * - 3
     - 99%, 0 edges
     - 4 edges
     - 107% over bank 0, 0 edges
     - 3 edges
     - 94%, 0 edges
     - 1 edge
   * - 4
     - 92%, 0 edges
     - 5 edges
     - 90%, 1 edge
     - 2 edges
     - 88%, 0 edges
     - 0 edges
   * - 5
     - 88%, 0 edges
     - 0 edges
     - 84%, 0 edges
     - 1 edge
     - 84%, 0 edges
     - 0 edges

The clock entry buffer changes nothing before the clock tree, yet it moves
single seeds by up to 13 points of tightest area and 3 edges: the
repairs after the tree, and the global route that follows, amplify a small
change into a different route. Release 1.4 holds with the flow's seed; over
the other four its figures lie in the same band as release 1.3's, with
every case c edge in the report builder's strip, and
one edge in case a with seed 4, which would stop the flow.

Tried at global route and dropped, over seeds 1 to 3 (the third row over
five):

.. list-table::
   :header-rows: 1

   * - Trial
     - Case a
     - Case c
   * - The placer given the router's layer adjustments (without the
       reserve), so that it judges room against the same tracks
     - 101%, 98%, 94%
     - 11, 8 and 3 edges
   * - The placer aiming at 0.9 of the tracks
     - 91%, 97%, 97%
     - 3, 1 and 0 edges
   * - The placer aiming at 0.8, without the annealing pass
     - 80%, 87%, 98%, 87%, 81%
     - 0, 1, 1, 0 and 1 edges

Open
----

* With placement seeds 2 to 5, case c leaves 1 to 3 edges over capacity,
  and case a reads 84 to 107%, with 1 edge over capacity for seed 4. With
  the flow's seed there is no edge over capacity in any case and case a
  reads 83%.
* The post-route repair still sizes or removes pair buffers.

Release 1.3's open items, for the record:

* Case c leaves 1 edge over capacity, one track, upright in the report
  builder's strip at (2,505.6, 1,036.8), between the queue's gates. With
  placement seeds 2 and 3 it leaves 2 and 4, all in the strip.
* The tightest area of case a is 89% with the flow's seed and 95 and 99%
  with seeds 2 and 3, in the strip and over bank 4.

Release 1.2's open items, for the record:

* Case c leaves 1 edge over capacity, one track, upright in the report
  builder's strip at (2,491.2, 1,015.2). In other placements of the same
  floorplan it left 1 to 7, among them the gcell below lane 1's clock pin.
* The router's tightest area in cases a and b is 95%, over the 90% asked
  for, in the report builder's strip. Placements that brought it to 90 to
  92% moved the tightest area to the read corridor or over a bank and left
  case c with 5 to 48 edges.
* The post-route repair still sizes or removes pair buffers, and the
  placement repair makes new nets that join bank pairs.

Release 1.1's open items, for the record:

* Case c leaves 3 edges over capacity, one track each: one upright in the
  report builder's strip at (2,491.2, 1,036.8), where the four lanes'
  event buses run into the report builder's queue, one horizontal in pair
  channel 3 at (2,944.8, 2,080.8), and one upright below lane 1's clock
  pin at (1,188.0, 763.2), where two clock nets meet on TopMetal1. In the
  strip, Metal2 and Metal4 are at 96 to 97% of what the adjustments leave
  and TopMetal1 at 45%. Nearby placements of the same flow left 1 to 3
  such edges.
* The router's tightest area in cases a and b is 97%, over the 90% asked
  for; the tightest windows lie in the same part of the report builder's
  strip, whose queue logic (about 1,900 logic cells and 800 repair buffers
  in 170 x 860 um, 23% cell density) carries the event buses of all four
  lanes.
