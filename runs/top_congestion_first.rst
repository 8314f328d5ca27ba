Top placement and routing congestion
====================================

The first full top placement (3,430.56 x 2,286.90 um, four lane abstracts,
eight census banks, global placement at a target density of 0.62) met
setup with +0.72 ns, but a trial global route on Metal2 to TopMetal1 left
38,836 overflowed tracks. The overflow sat in the census column between
pairs 1 and 2 and at its east end, where the report builder and the census
engines had been packed, and TopMetal1 was 69% used: the lanes block every
signal layer, so the top routes only through its strips and channels.

Three changes were tried, each from the same RTL (0087c2742fa4aa8e):

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Wire (m)
     - WNS (ns)
   * - density 0.62, pair channel 60.48 um, no regions
     - 38,836
     - 3.39
     - +0.723
   * - regions for stations, census engines and host logic
     - 247,757
     - 5.25 (placement)
     - -1.789
   * - regions for stations and census engines only, pair channel 98.28 um
     - 95,914
     - 3.10 (placement)
     - -0.256
   * - no regions, pair channel 98.28 um
     - 42,976
     - 2.34 (placement)
     - +0.713
   * - no regions, pair channel 60.48 um, density 0.45
     - 27,762
     - 2.30 (placement)
     - +0.707
   * - same, density 0.35
     - 44,940
     - 2.74 (placement)
     - +0.707

Regions pulled registers away from the logic that feeds them and doubled
the wire. Without them the placer already puts each engine's registers in
its pair's channel (median y of ``u_census0`` to ``u_census7`` registers
within their channels), the stations in the west strip and the parser by
the host pins, so the flow keeps no regions and places the top at 0.45.
The final run has 26,211 overflowed tracks (Metal2 7,156, Metal3 7,799,
TopMetal1 5,556), still around the report builder (x 2,750 to 3,500 um,
y 750 to 1,250 um).

Open: the report builder (726 registers, its event queue in flops) needs
room of its own near the middle of the east side, or a smaller queue; a
wider east strip costs die area at 3:2. Global routing is not yet a flow
stage, so these figures come from a trial route of the placed database.
