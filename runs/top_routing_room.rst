Top routing room
================

Over a census bank the bank closes Metal1 to Metal4, so TopMetal1 is the
only upright layer there, with two tracks to a 7.2 um gcell. Release 1.0
routed its top only just: its global-route stage ended with no edge over
capacity on one strap arrangement in twenty, and stopped on 4 to 6 edges
whenever a lane view changed. Release 1.4 leaves no gcell edge over
capacity in any of the three cases below with the flow's placement seed,
and a tightest area of 83% with release 1.0's lane.

Each case runs the top's global-route stage of the flow:

* case a, with release 1.0's lane views;
* case b, with the lane repaired to its layout margins, which from release
  1.1 on is the release's own lane and build;
* case c, the reserve case: case a with a tenth of every signal layer held
  back (``TOP_ROUTE_RESERVE=0.1``).

The maps are made by ``make top-congestion`` (``checks/congestion.py``)
from what the stage leaves: each gcell edge's routed use against the tracks
left once blockages and layer adjustments are taken, which a second route of
the same database with no net measures. Horizontal layers (Metal3, Metal5)
and upright layers (Metal2, Metal4, TopMetal1) are counted apart. The nets
of every edge at 90% or more are traced through buffers to their ends, and
logic cells, which have no module name after flat synthesis, count for the
unit of the first registers that they reach. Reports and pictures are in
``runs/congestion/``: ``release_*`` for release 1.0's floorplan (commit
a0152c2, which adds only the map's outputs to it), ``r11_*`` for release 1.1
(commit 7256ca4), and ``r12_*`` to ``r16_*`` for releases 1.2 to 1.6, with
the case as suffix. A truncated gcell file made the script stop with an
error, as a missing guide file does.

Cause
-----

In release 1.0 the census column stood beside the lanes and the report
builder east of it. The largest hot spot was the report builder (180 x
576 um at 29% cell density, 1,803 logic cells and 840 repair buffers), and
the router's tightest area lay in upright columns over the middle of banks 2
and 3 (41% and 33% cell density round them), at bank 2's pin edge. Lane
event buses made 30.2% of the uses of the edges at 90% or more, the host
parser's and report builder's nets to the engines 16.9%, the census read
tree about 12%, the configuration bus 8.9%, the report builder's own logic
8.0% and scan 5.5%, and most of them were driven by repair buffers
(``release_a.txt``). Four causes followed:

1. Every lane's event buses crossed the census column in the pair channels
   to reach the report builder.
2. The census read tree gathers 64 bits from each of eight engines bit by
   bit. Every bank has its data pins at the same x, so its bits ran
   upright over the banks, and its synthesized grouping paired distant
   banks.
3. The host parser sent its requests to every engine as one upright trunk
   over the middle of the banks.
4. Engine cells left in the gaps between pairs reached their banks over the
   banks.

With those mended, upright routes took at most 53% of the strip's free
tracks at any height (release 1.1's case a), and the tightest windows lay
where the report builder's queue is densest, 100 to 200 um east of the
lanes. The queue writes any of the four lanes' events into any of its eight
entries, so each register has an AND-OR gate of four lane inputs and four
selects. In release 1.1's tightest window Metal2 carried 96 routes on 96
free tracks and Metal4 181 on 192, while Metal3 and Metal5 were half used,
and 106 of the 144 upright route pieces there were nets under 200 um between
the queue's gates, select buffers and registers. Three further causes were
traced in the reserve case:

5. A lane's clock pin lies on its south edge. Where a lane covered more than
   half of the gcell row of that edge, the router closed Metal2 and Metal4
   below it (15 of 15 tracks held back) and reached the pin on TopMetal1
   alone, whose two tracks there were the lane's own VDD strap and one free
   track (lane 1 covered 90% of its pin's gcell). Lanes 0, 1 and 3 stood
   3.60, 0.72 and 2.16 um above a gcell boundary, and where the top's clock
   trunk crossed lane 1 at its pin, that edge went one track over (2 of 4
   placement seeds of release 1.2). With the lane pitch of 544.32 um of that
   floorplan, no shift of the lanes brought every lane's pin gcell under
   80%.
6. The read tree's first level joins the two engines of one pair for 54 of
   the 64 bits, and those gates stood in the corridor, so both engines'
   bits crossed the west end of the pair channel. With the pin edge
   mended, four of five trial runs of case c still had three or four
   horizontal edges over there (x = 2,779 to 2,794 um). In one of them 258
   nets crossed pair 1's channel at x = 2,815 um on 18 gcell rows, about
   130 of them read bits and 42 pair feeds.
7. The placement repair's buffering took out 914 buffers and put in 994,
   for +1.145 ns of setup where sizing alone left +0.904 ns, most of them on
   the queue's nets in the strip. Case b then started its global route
   3,677 tracks over, read 94% as its tightest area and left 1 edge over
   capacity. Without that buffering it read 2,518 tracks, 91% and no edge.

The last edge of release 1.3's reserve case, at (2,505.6, 1,036.8) um, had
18 routes where the reserve leaves 17. All three upright layers, and
Metal3, were full for four gcells round it. Ten of the 18 nets ran over
150 um upright through it, among them four inverters' outputs to gates 180
to 290 um north and two chains of the placer's buffers 730 and 800 um long,
past the queue's gates to the south band. The window's cell density was
24%, under the placer's target of 0.40, so only the placer's room for
routes acts there:

8. The placer swells cells where its estimate of the routes passes a share
   of the tracks, 1.0 by default. Its last estimate put the top 5% of
   upright edges at 0.91 of the tracks and the top 1% of all edges at 1.04
   to 1.09 of its target, so it left the strip as full as the router can
   fill it. The reserve case takes about 15% of the upright and of the
   horizontal tracks that the adjustments leave, and had nowhere to go.

Fix
---

The top now has this arrangement (specification, section Routing room of
the top):

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Since
   * - The census column at the core's east edge, the report builder's
       strip between it and the lanes
     - 1
     - 1.1
   * - The read tree's 690 cells, found back from the response register,
       held in a 60 um corridor between the strip and the column
     - 2
     - 1.1
   * - A buffer for each other bank pair, at the west end of its channel, on
       a net that reaches more than one pair, kept up to routing
     - 3
     - 1.1
   * - Pair channels of 132.30 um, and no cell in the gaps between pairs,
       repair buffers included
     - 4
     - 1.1, closed to every cell in 1.3
   * - A lane pitch of 143 rows and a south band of 62 rows, so that the
       lanes' south edges lie 3.96, 4.50, 5.04 and 5.58 um above a gcell
       boundary and every clock pin has 6 Metal2 and 12 Metal4 tracks
       below it. The lane channels are 30.24 um, and the TopMetal2 pairs
       4.5 um wide and 5 um apart to fit the 25.56 um gaps between bank
       pairs
     - 5
     - 1.3
   * - A read tree cell whose inputs all come from one pair placed with that
       pair (300 of the 690)
     - 6
     - 1.3
   * - The placement repair sizes cells only, and the bank-pair split runs
       again after it
     - 7
     - 1.3
   * - The report builder's registers 12 sites apart. At 20 sites, as in
       release 1.1, case a read 92 to 93% over four seeds, and 12 sites
       shortened the top's wire by 3 to 4% over the same seeds
     - queue density
     - 1.3
   * - The placer aims at 0.8 of the tracks (the 0.85 that the reserve case
       leaves, less a margin for its estimate, whose worst 1% ended 3 to 9%
       over its target), and the placement repair ends with the detailed
       placer's annealing pass
     - 8
     - 1.4

At 0.8 the placer's last estimate of the top 5% of upright edges is 0.80 to
0.86. The annealing pass moves cells for wire length, timing and room for
routes, and shortened the top's wire at global route by 2.7 to 3.5% in case
a over five seeds (2,565,955 against 2,657,889 um with the flow's seed). The
die outline has not changed since release 1.0 (3:2, 3,577.92 x 2,385.18 um,
lanes at 54%), and the channels between lanes were 34.02 um until release
1.3.

Three faults of the flow came to light on the way and are mended. The clock
tree stage read its database without the list of cells to keep, and its
repair took out 30 of the 80 pair buffers, whose loads then joined nets that
crossed bank 1. The placement repair took the input buffer off ``rst_n``,
which sign-off's port check failed, so inputs are buffered again after it.
The tree builder drove the clock pin's 1.3 mm to the tree's root through
size-2 inverters, which raised the slow insertion to 4.805 ns, so the root
now gets the strongest buffer.

Results
-------

Release 1.0 against release 1.4, from the stage's reports and the maps
(``release_a.txt`` and ``r14_a.txt`` for the regions, case a):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.4
   * - Case a: edges over capacity at the end
     - 0
     - 0
   * - Case a: router's tightest area
     - 111%, (2,793.6, 950.4) to (2,822.4, 979.2)
     - 83%, (2,534.4, 820.8) to (2,563.2, 849.6)
   * - Case a: first-route overflow (tracks on edges)
     - 17,989 on 12,535
     - 2,324 on 1,693
   * - Wire length at global route, cases a, b and c (um)
     - 2,999,200, 2,997,643, 3,012,960
     - 2,564,500, 2,562,268, 2,580,124
   * - Case b: edges over capacity at the end
     - 4 (stage stopped)
     - 0
   * - Case b: router's tightest area
     - 114%, (2,808.0, 792.0) to (2,836.8, 820.8)
     - 84%, (2,462.4, 720.0) to (2,491.2, 748.8)
   * - Case b: first-route overflow
     - 17,873 on 12,602
     - 2,559 on 1,737
   * - Reserve case c: edges over capacity at the end
     - 62
     - 0
   * - Case c: tightest area, first-route overflow
     - 95%, 29,561 on 18,149
     - 85%, 5,491 on 3,770
   * - Upright edges at 90% or more, cases a and c
     - 4,987 and 17,362
     - 481 and 4,596
   * - Upright use over banks 1 to 6, and its edges at 90% or more
     - 36 to 58%, 478 to 693 a bank
     - 8 to 18%, 0 to 28 a bank
   * - Horizontal use of the pair channels, and of the gaps between pairs
     - 49 to 58%, and 25 to 61%
     - 32 to 37%, and 4 to 9%
   * - Report builder's strip, upright use and edges at 90% or more
     - 26.2%, 726
     - 36.8%, 298
   * - Channel east of the lanes, upright use and edges at 90% or more
     - 35.9%, 104
     - 12.6%, 0
   * - Detailed-route violations, cases a and b
     - 0, not routed
     - 0, 0

From ``release_a.txt`` (release 1.0, case a)::

    whole die upright: use 14.5%, edges at 90% or more 4987, over capacity 0
    region                                        H use  H>=90  H>100  H max    V use  V>=90  V>100  V max
    strip east of the column                       12.5      0      0     79     26.2    726      0    100
    over bank 2                                     3.0      0      0     36     57.1    664      0    100

and from ``r14_a.txt`` (release 1.4, case a)::

    whole die upright: use 14.7%, edges at 90% or more 481, over capacity 0
    region                                        H use  H>=90  H>100  H max    V use  V>=90  V>100  V max
    strip west of the column                       12.4      0      0     89     36.8    298      0    100
    over bank 2                                     0.1      0      0     11     11.3     27      0    100

The report builder's strip carries more of the top's upright routes than
before, as the floorplan intends, with fewer edges near capacity, and the
banks carry few. In release 1.4, case a's detailed routing and post-route
repair ended with no routing or antenna violation. Case b's, the release
build, ended with no routing violation, one net over the repair's own
antenna rule (``cfg_addr[1]``, which sign-off passes) and all 220 pair
buffers kept.

Each release's cases, at the end of the global-route stage (tightest area
in %, with the south-west corner of its 28.8 um window, first-route
overflow in tracks on edges, wire length in um):

=============  ==========  ======================  ====================  ===========  ==============
Release, case  Edges over  Tightest area           First-route overflow  Wire length  Detailed route
=============  ==========  ======================  ====================  ===========  ==============
1.1, a         0           97, (2,462.4, 1,108.8)  8,681 on 4,001        2,806,036    0 violations
1.1, b         0           97, (2,462.4, 1,108.8)  9,140 on 4,036        2,797,487    0 violations
1.1, c         3           88                      14,890 on 6,793       2,831,208    not routed
1.2, a         0           95, (2,462.4, 1,108.8)  8,487 on 3,894        2,785,571    0 violations
1.2, b         0           95, (2,462.4, 489.6)    8,387 on 3,921        2,802,879    release build
1.2, c         1           89                      14,684 on 6,691       2,810,353    not routed
1.3, a         0           89, (2,534.4, 1,022.4)  2,385 on 1,669        2,634,461    0 violations
1.3, b         0           91, (2,534.4, 1,022.4)  2,518 on 1,765        2,636,739    0 violations
1.3, c         1           86                      6,138 on 3,912        2,653,728    not routed
1.4, a         0           83, (2,534.4, 820.8)    2,324 on 1,693        2,564,500    0 violations
1.4, b         0           84, (2,462.4, 720.0)    2,559 on 1,737        2,562,268    0 violations
1.4, c         0           85, (2,462.4, 648.0)    5,491 on 3,770        2,580,124    not routed
1.5, b         0           87, (2,779.2, 1,252.8)  2,103 on 1,355        2,307,241    release build
1.5, c         0           81, (2,779.2, 1,252.8)  4,583 on 2,927        2,320,374    not routed
1.6, b         0           82, (2,520.0, 576.0)    1,572 on 1,150        2,317,566    release build
1.6, c         0           79, (2,534.4, 604.8)    4,277 on 2,983        2,331,174    not routed
=============  ==========  ======================  ====================  ===========  ==============

Release 1.5 narrows the lane by 47.52 um and widens the report builder's
strip by as much, so release 1.0's lane views no longer fit and cases a and
c run on the release's own lane: case c of release 1.5 is case b with a
tenth of every signal layer held back. Its maps are ``r15_b`` and
``r15_c``. The tightest area of both lies at the east edge of the census
read corridor, beside the column, and no longer among the report builder's
queue. The placement seeds were not swept for release 1.5.

Release 1.6 adds spare cells to both levels and widens the lane by
32.16 um to hold them, which narrows the report builder's strip to
446.40 um. Cases b and c again run on the release's own lane (maps
``r16_b`` and ``r16_c``). The tightest area moved into the strip, level
with lane 0, at 82% and 79%. A lane of 2,191.20 um, which would place at
53.95% rather than 54.12%, left the strip 441.60 um wide and its tightest
area at 101% in case b (``spares.rst``). The placement seeds were not swept
for release 1.6.

The single edges of case c lay upright in the report builder's strip, at
(2,491.2, 1,015.2) in release 1.2 and (2,505.6, 1,036.8) in release 1.3.
Without the clock entry buffer, release 1.4's flow gave 83%, 85% and 83%
in cases a, b and c, no edge over capacity, and 2,368, 2,447 and 5,505
tracks of first-route overflow.

Case b of release 1.1 is the build of that release's record (commit 75820de,
the same final DEF as the release build of 1782984), and case b of release
1.2 is its release build. Cases a and c ran on the release's commit with
release 1.0's lane views kept. The pair buffers were 80 in release 1.1's
case a and 92 in case b. Its post-route repair kept all 92 in case b, where
it ended at +0.857 ns setup and +0.141 ns hold in the flow's extraction, and
44 of the 80 in case a. In release 1.1's cases a and b the upright use over
banks 1 to 6 was 10 to 21%, and the gaps between pairs carried under 8%. By
the maps, the upright edges at 90% or more in case a were 1,602 in release
1.1, 1,590 in 1.2 and 562 in 1.3, and in case c 6,365 in 1.1. In the report
builder's strip they were 1,224 in 1.2, 370 in 1.3 and 298 in 1.4. The scan
stitch of release 1.2, which chains a strip with flops on both sides of the
lanes one side after the other, left 4 scan nets over 1 mm, against 5 in
release 1.1 and 124 in one trial floorplan that chained such a strip in its
order along the strip.

Placement seeds
---------------

The flow places with the placer's first seed, and the figures move as much
with the seed as with most of the trials below. The table gives cases a and
c of the same flow with the seed changed, as tightest area and edges over
in case a and edges over in case c. Release 1.3 ran without the inputs' pin
buffers, which come after the first route and left seed 1's figures
unchanged. Before buffer is release 1.4's flow before the clock entry
buffer was added:

==============  ======  ======  ===================  ======  ====================  ======  ================  ================
Seed            1.2, a  1.2, c  1.3, a               1.3, c  1.4, a                1.4, c  Before buffer, a  Before buffer, c
==============  ======  ======  ===================  ======  ====================  ======  ================  ================
1 (the flow's)  95%, 0  1       89%, 0               1       83%, 0                0       83%, 0            0
2               94%, 0  3       95%, 0               2       89%, 0                1       90%, 0            0
3               96%, 1  1       99%, 0, over bank 4  4       107%, 0, over bank 0  3       94%, 0            1
4                               92%, 0               5       90%, 1                2       88%, 0            0
5                               88%, 0               0       84%, 0                1       84%, 0            0
==============  ======  ======  ===================  ======  ====================  ======  ================  ================

The clock entry buffer changes nothing before the clock tree, yet it moves
single seeds by up to 13 points of tightest area and 3 edges: the repairs
after the tree, and the global route that follows, amplify a small change
into a different route. Every case c edge of release 1.4 lies in the report
builder's strip.

Dropped trials
--------------

Each was judged at global route on the maps rather than on the last edge,
since the stage's figures move by a few edges between nearby placements.
Cases a and c are with release 1.0's lane unless the row says otherwise.
The last three rows of release 1.1 ran with the clock-tree faults of the
Fix section mended, and the rows of release 1.2 on release 1.1's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Release
     - Trial
     - Result
   * - 1.1
     - The host parser held in the east strip level with the middle gap
       (old floorplan)
     - 9 edges left
   * - 1.1
     - The configuration registers held at the west end of the middle gap
     - 194 edges
   * - 1.1
     - A region for the whole report builder, which pushed the other cells
       out of it
     - 76,587 tracks of first-route overflow
   * - 1.1
     - The read tree's whole fan-in held in the strip
     - 69,923 tracks
   * - 1.1
     - The report builder's logic spaced out
     - 1 edge left
   * - 1.1
     - No cells in the strip south of lane 1
     - wire length +13%
   * - 1.1
     - A read corridor of 80 or 100 um
     - 2 and 22 edges in case c
   * - 1.1
     - A partial placement blockage of 18% over the strip's hottest part
     - the queue moved east as one block, 16 edges
   * - 1.1
     - The report builder's registers 8, 12 or 16 sites apart, placer's
       routability target 0.9
     - 88 to 109%, 0 to 1 edges, 1 to 5 in case c
   * - 1.1
     - Buffers for lanes 2 and 3's event buses in the strip
     - 9 edges in case c
   * - 1.2
     - The queue's fan-in (4,196 cells) padded by 4, 2 or 1 sites
     - a: 104% and 2 edges, 90% and 0 (2,931,374 um), 94% and 0
       (2,862,827 um). c: 16, 8, 5
   * - 1.2
     - The queue's gates up to four levels before its registers (3,440
       cells) padded by 1 or 2 sites
     - a: 93%, 0, 2,836,841 um (b 107%), and 106%. c: 2, 3
   * - 1.2
     - The same, 1 site, with the bank-pair split again and the gaps closed
     - a: 92%, 0, 2,891,709 um (b 93%). c: 5
   * - 1.2
     - The queue's registers as an array, a row a bit in the lanes' pin
       order between lanes 1 and 2, a column an entry
     - a: 101% over bank 1, 1 edge, 2,632,411 um, with the scan change.
       c: 14
   * - 1.2
     - That array with its gates padded by 1 or 2 sites, split and gaps
       closed
     - a: 92%, 0, 2,725,882 um, and 90%, 0, 2,805,248 um. c: 23, 48
   * - 1.2
     - The array turned, a row an entry and a column a bit
     - a: 98%, 15 edges, 2,515,359 um. c: 65
   * - 1.2
     - The array at the corridor, with or without a 10% partial blockage
       west of it
     - a: 99% and 21 edges, 118% and 74 edges
   * - 1.2
     - A partial blockage of 25% or 20% over the whole strip
     - a: 194% and 188%, 1,934 and 890 edges
   * - 1.2
     - Placement density 0.30 in place of 0.40, with either array
     - a: 91% and 11 edges, 104% and 30 edges
   * - 1.2
     - Nets of 200 or 400 um and more kept off Metal2, with the padding,
       split and closed gaps
     - a: 122%, and 92% with 0 edges. c: 3, 2
   * - 1.2
     - The read corridor's nets of 150 um and more kept off Metal2, with the
       split and closed gaps
     - a: 107%, 1 edge. c: 5
   * - 1.2
     - A read corridor of 75 um, with the padding, split and closed gaps
     - a: 91%, 2 edges. c: 10
   * - 1.2
     - The bank-pair split again after the placement repair (77 nets joined
       two pairs after it, 40 after global placement, 3 after the split)
     - a: 95%, 0, b: 1 edge, which stops the flow. With the gaps closed,
       a: 94%, 0, b: 105%. c: 7, 3
   * - 1.3
     - Registers 20 sites apart, repair without buffering (two to four
       seeds, as every 1.3 row but the last two)
     - a: 92 to 93%, 0 or 1 edge. c: 0 to 1
   * - 1.3
     - The same, the queue's gates padded by 1 site
     - a: 89 to 92%, 0 or 1 edge. c: 1 to 2
   * - 1.3
     - The same, with the channel east of the lanes 35.04 um wide
     - a: 89 to 90%, 0 edges. c: 1 to 4
   * - 1.3
     - The queue's gates padded by 2 sites, repair with buffering
     - a: 89 to 93%, 0 or 1 edge. c: 2 to 10
   * - 1.3
     - Registers 8, 16 or 30 sites apart
     - a: 93 to 96%, 0 to 2 edges. c: 1 to 19
   * - 1.3
     - Registers 12 sites apart with gates padded by 1 site, or the channel
       east of the lanes 35.04 um wide
     - a: 90 to 99%, 0 or 1 edge. c: 2 to 6
   * - 1.3
     - Placement density 0.30 or 0.35 in place of 0.40
     - a: 90 to 95%, 0 to 5 edges. c: 1 to 42, at lane 0's south-east
       corner
   * - 1.3
     - The queue's registers as an array, 20 sites apart otherwise
     - a: 92 to 96%, 0 to 2 edges. c: 10 to 78
   * - 1.3
     - The queue held in a region 500 um tall across the strip
     - a: 112 to 125%, 299 to 866 edges
   * - 1.3
     - No buffering in global placement
     - a: 94 to 112%, 0 to 2 edges. c: 2 to 17, at the pair channels
   * - 1.3
     - The placer's buffers taken out of the strip
     - a: 89 to 95%, 0 to 2 edges. c: 1 to 3
   * - 1.3
     - TopMetal1 closed over the banks (one seed, before the read tree's
       change, queue array with buffering)
     - a: 97%, at lane 0's south-east corner. c: 4
   * - 1.3
     - A read corridor of 75 or 90 um (the same conditions)
     - a: 91%, 3 edges. c: 11, and 12 or more
   * - 1.4
     - The router given all its rounds (``-congestion_iterations 50``,
       which turns its early end off), on release 1.3's flow
     - c: stopped after round 6 with the same edge
   * - 1.4
     - The placer given the router's layer adjustments (without the
       reserve), seeds 1 to 3
     - a: 101%, 98%, 94%. c: 11, 8 and 3 edges
   * - 1.4
     - The placer aiming at 0.9 of the tracks, seeds 1 to 3
     - a: 91%, 97%, 97%. c: 3, 1 and 0 edges
   * - 1.4
     - The placer aiming at 0.8 without the annealing pass, seeds 1 to 5
     - a: 80%, 87%, 98%, 87%, 81%. c: 0, 1, 1, 0 and 1 edges

Spreading the queue's gates empties the strip's windows, and the tightest
area then moves to the census read corridor (93% at (2,764.8, 1,051.2),
where the read tree's inputs from all four pairs run lengthwise through
60 um) or over a bank, where a few nets fill TopMetal1's two tracks.
Compacting the queue cut up to 10% of the wire but packed its gates more
densely, which case c did not survive.

Open
----

* With placement seeds 2 to 5, case c leaves 1 to 3 edges over capacity,
  and case a reads 84 to 107%, with 1 edge over capacity for seed 4, which
  would stop the flow. With the flow's seed no case has an edge over
  capacity and case a reads 83%.
* The post-route repair may size or remove pair buffers. It kept all 220 in
  release 1.4.
* Case c is judged at global route only, and no case was detailed-routed
  with another seed than the flow's.

What earlier releases left open, each closed or narrowed by the next:

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Release
     - Open
     - Since
   * - 1.0
     - The global-route stage stopped on a few congested edges whenever the
       lane's timing views changed (4 in case b), so a changed lane could
       not go to the top
     - case b has had no edge over since 1.1
   * - 1.1
     - Case c left 3 edges over, one track each: upright in the strip at
       (2,491.2, 1,036.8), where the event buses meet the queue, horizontal
       in pair channel 3 at (2,944.8, 2,080.8), and upright below lane 1's
       clock pin at (1,188.0, 763.2), where two clock nets meet on
       TopMetal1. In the strip, Metal2 and Metal4 stood at 96 to 97% of
       what the adjustments leave and TopMetal1 at 45%. Nearby placements
       left 1 to 3 such edges
     - 1 edge in 1.2, 0 in 1.4
   * - 1.1
     - Tightest area 97% in cases a and b, over the 90% asked for, in the
       strip, whose queue logic (about 1,900 logic cells and 800 repair
       buffers in 170 x 860 um, 23% cell density) carries all four lanes'
       event buses
     - 95% in 1.2, 89% in 1.3, 83% in 1.4
   * - 1.2
     - Case c left 1 edge over, upright in the strip at (2,491.2,
       1,015.2), and 1 to 7 in other placements, among them the gcell below
       lane 1's clock pin
     - 1 in 1.3, 0 in 1.4
   * - 1.2
     - Tightest area 95% in cases a and b. Placements that brought it to 90
       to 92% moved it to the read corridor or over a bank and left case c
       with 5 to 48 edges
     - 89% in 1.3
   * - 1.2
     - The placement repair made new nets that joined bank pairs
     - the split runs again after it since 1.3
   * - 1.3
     - Case c left 1 edge over, one track, upright in the strip at
       (2,505.6, 1,036.8) between the queue's gates, and 2 and 4 with seeds
       2 and 3, all in the strip
     - 0 in 1.4 with the flow's seed
   * - 1.3
     - Case a read 89% with the flow's seed, and 95 and 99% with seeds 2
       and 3, in the strip and over bank 4
     - 83% in 1.4 with the flow's seed
