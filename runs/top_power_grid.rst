Top power grid
==============

The top's TopMetal2 straps are a VSS and VDD pair every 100 um (10 um wide,
20 um apart), whose ends at the west and east edges are the supply pins
that sign-off feeds. The previous grid also had seven straps that the grid
generator added by itself ("Straps added or lengthened for rails whose
straps blocks cut short"), because some bands of rows met no strap of one
net:

.. list-table::
   :header-rows: 1

   * - Band of rows
     - Missing
     - Added before (centre, width)
   * - channel between lanes 0 and 1 (737.1 to 771.1 um)
     - VSS
     - 742.0, 2.5
   * - channel between lanes 1 and 2, census gap 1-2
     - VDD, VSS
     - VDD 1,294 and 1,302, VSS 1,306, all 10
   * - census pair-2 channel (1,527.1 to 1,617.8 um)
     - VSS
     - 1,574, 10
   * - channel between lanes 2 and 3
     - VSS
     - 1,838, 10
   * - above bank 7
     - VSS
     - 2,370, 10

The straps at 1,294 and 1,306 um were 2 um apart over 2,304 um, and the one
at 1,838 um 4.2 um from the regular VSS strap at 1,823.78 um, against the
kit's 5 um (TM2.bR). In the pair-2 channel the regular VSS strap ends at
1,528.78 um, 0.02 um over the channel's TopMetal1 straps, which begin
1.64 um above bank 4, so its 22 vias could not be made.

The grid script now finds the bands of rows between lanes and between
census banks by query, and gives each band that meets no strap of a net a
strap of its own, placed for the most room to its neighbours, never across
a lane or bank edge, and at least 5 um from every other TopMetal2 line. The
generator then adds nothing. Its failed-via report stops the stage, except
for crossings at a lane or bank edge whose overlap is under half a strap
width, where no via fits. On the routed top these are 80: 29 where the
regular VSS strap at 223.78 um meets lane 0's bottom edge and 29 where the
one at 1,823.78 um meets lane 2's top edge (the lanes' TopMetal1 pins stop
1.64 um inside the lane), and 22 slivers of 0.02 um at y 1,528.76 um where
the regular VSS strap at 1,523.78 um meets the pair-2 channel's straps. Over
bank 4 that strap has its 10 vias (5 cuts each); before, the pair-2 channel
had no VSS strap at all.

.. list-table::
   :header-rows: 1

   * - Strap added now
     - Centre (um)
     - Width (um)
   * - VSS, lanes 0-1 channel
     - 767.60
     - 6
   * - VSS and VDD, lanes 1-2 channel
     - 1,288.82 and 1,306.32
     - 10 and 10
   * - VSS, lanes 2-3 channel
     - 1,838.74
     - 8
   * - VSS, pair-2 channel
     - 1,588.82
     - 10
   * - VSS, above bank 7
     - 2,375.40
     - 6

``checks/tm2_spacing.py`` on the routed top: 54 lines of 6, 8 and 10 um,
every pair wider than 5 um at least 5 um apart where they run together
over 50 um. On the previous grid it fails with the two pairs above.

Not solved: a regular strap that straddles a block edge still meets the
block's or the channel's straps over 0.02 to 1.64 um and gets no via there.
The blocks and channels are fed through their other crossings. Moving the
census pairs off the strap pattern needs shifts of up to 28 um, which the
floorplan check (a pair level with its lane within 10 um) does not allow,
and the lanes' pitch is fixed by the outline.
