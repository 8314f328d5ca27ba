Top power grid
==============

The top's TopMetal2 straps run from the west to the east edge of the die,
and their ends are the top's supply pins. They cross the lanes' TopMetal1
supply pins, the TopMetal1 straps over the census banks and those of the
top's own rows. This record covers the move of the straps from a fixed
pitch to positions taken from the block outlines.

Cause
-----

The previous grid placed a VSS and VDD pair every 100 um from the core's
south edge (10 um wide, 20 um apart), and added six straps where a band of
rows met no strap of a net. The 100 um pitch has no relation to the lane
pitch of 544.32 um, so five regular straps crossed a block edge:

.. list-table::
   :header-rows: 1

   * - Strap, centre (um)
     - Edge crossed (um)
   * - VSS, 223.78
     - lane 0, south, 226.80
   * - VSS, 723.78
     - bank 1, north, 720.54
   * - VSS, 1,523.78
     - bank 4, north, 1,527.12
   * - VSS, 1,823.78
     - lane 2, north, 1,825.74
   * - VDD, 2,353.78
     - bank 7, north, 2,353.50

Such a strap meets the TopMetal1 straps on one side of the edge over part
of its width only. The grid generator's failed-via report had 80 entries,
which the stage let pass as too little overlap for a via: 29 at lane 0's
south edge, 29 at lane 2's north edge and 22 at y 1,528.76 um in the pair-2
channel (11 crossings, each listed twice). From the stage log::

   [WARNING PDN-0110] No via inserted between TopMetal1 and TopMetal2 at (2380.3000, 1528.7600) - (2382.5000, 1528.7800) on VSS
   80 strap crossings at lane and bank edges have too little overlap for a via

Counted on the routed top, 90 of the 2,554 crossings of a strap with
TopMetal1 of its own net overlapped it over less than the strap's width
(0.02 to 6.96 um of 10 um), and 11 of them had no via at all.

Fix
---

The grid script reads the lane and census bank outlines from the database
and places every strap from them. The straps come in pairs, VDD below VSS,
6 um wide and 6 um apart, repeated every sixth of the lane pitch
(90.72 um), with one pair centred in the channel between lanes 0 and 1.
The bank pairs repeat at the lane pitch too, so the pattern gives five
pairs over each lane, two over each bank, one in each lane channel and each
bank pair channel, and three in the south band. The regular straps keep
8.01 um from every lane edge and 24.57 um from every bank edge. A regular
strap that would cross an edge is left out (none is), and a band of rows
that meets no strap of a net gets one of its own, clear of every block
edge. Only the rows above bank 7 need that: VSS at 2,361.78 um (6 um) and
VDD at 2,377.23 um, 5.28 and 5.17 um from lane 3's north edge. The
generator takes a strap only with its centre at least its own width below
the core's top, which limits the last one to 4 um. The positions are given
in the specification, section Power. Any entry in the failed-via report now
stops the stage. The stage log reads::

   TopMetal2 pairs every 90.72 um from 28.35 um, 6.0 um wide and 6.0 um apart
   TopMetal2 VSS strap at 2361.78 um, 6.0 um wide, for the rows from 2353.5 to 2381.4 um
   TopMetal2 VDD strap at 2377.23 um, 4.0 um wide, for the rows from 2353.5 to 2381.4 um
   54 TopMetal2 straps

It has no PDN-0110 warning, and no failed-via report is written. To see the
stage stop, a scratch copy of the script moved the VSS strap at 215.79 um
onto lane 0's south edge. The stage then ended with "29 power grid vias
missing, see build/plh_top/reports/pdn_failed_vias.rpt", and make failed.

The top's global route is close to its limit, and the placement, which is
driven by routability, sees the grid's TopMetal1 straps, so every change of
the grid gives another placement. The first arrangement tried (9 um straps,
VSS below VDD) left 5 gcell edges one track over their adjusted capacity
after repair, which stops the global-route stage. Of 20 arrangements of
width (6 to 9 um), spacing (6 to 10 um) and order, 19 left 1 to 8 such edges
and only the one above left none. Four small changes of the previous grid
(moved up or down by 0.02 um, 9.9 um straps, 20.5 um spacing) left 2 or 3
such edges in three cases, so the margin of the top's routing, not the new
grid, is what these trials show.

Results
-------

Before: the signed-off build of the previous grid (``make signoff``), its
stage reports and its sign-off folder. After: the top rebuilt from the grid
stage to ``final`` with the lane's build unchanged, then ``signoff run
--only levels,ir`` (so that each lane counts with its own run's power),
``--only slack`` and ``--only drc``. The current density comes from
``checks/em.py`` on each run's ``ir/*.current.csv``, and the crossings from
a count over the final DEF and the lane's LEF of every TopMetal2 strap
overlapping TopMetal1 of its own net, and of the TopVia2 vias placed there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - TopMetal2 lines, widths (um)
     - 54; 6, 8, 10
     - 54; 4, 6
   * - Straps across a lane or bank edge
     - 5
     - 0
   * - Entries in the failed-via report
     - 80
     - none
   * - Bands of rows 20 um or more high with a strap of each net inside
     - 12 of 13
     - 13 of 13
   * - Crossings with TopMetal1 of the strap's net
     - 2,554
     - 2,493
   * - Crossings over less than the strap's width
     - 90
     - 0
   * - Crossings without a via
     - 11
     - 0
   * - ``make check-topmetal2``
     - pass
     - pass
   * - Static IR drop, VDD
     - 0.106% (1.27 mV)
     - 0.149% (1.79 mV)
   * - Static IR drop, VSS
     - 0.110% (1.32 mV)
     - 0.135% (1.62 mV)
   * - Feed points per net
     - 48
     - 54
   * - Highest share of the DC current limit: TopMetal2, TopVia2, TopMetal1
     - 2.1%, 6.9%, 3.8%
     - 3.2%, 3.7%, 5.0%
   * - Highest share of the DC current limit: Metal1
     - 9.8%
     - 12.8%
   * - Gcell edges over capacity after global route
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Setup slack, ``func``, slow corner
     - 0.270 ns
     - 0.471 ns
   * - Hold slack, fast corner
     - 0.105 ns
     - 0.047 ns
   * - DRC deck
     - 0
     - 0

The drop rises because the straps are 6 um wide instead of 10 um. It stays
far under the top's share of 1.0%, and its worst point is now at lane 1's
pins. The slack figures follow the new placement.

The "after" slacks were read on the grid alone, before the post-route
repair stage existed (``eco_stage.rst``); with that stage, release 1.0
signs the top off at +0.415 ns of setup and +0.115 ns of hold, with the
same drop of 0.149% (``release_1.0.rst``).

Both sign-off settings now feed the drop analysis at the new points: the
top at the 54 strap ends of each net, and the lane at the crossings that
the specification gives. With the previous points the top's drop check
stopped with "power.sources: ['TopMetal2', 5.0, 53.78] lies on no wire of
VDD". The lane's drop at the new points is 0.071%, as before.
