Spare cells
===========

Release 1.6 adds a pool of spare cells to both levels, so that a change of
function after the base layers are made can be wired in the metal layers
alone. The function, the testbench and the workload are unchanged. The
pool is specified in the specification, section Spare cells, and measured
from each level's final layout by ``make check-spares``
(``checks/spares.py``).

Choices
-------

The groups are inserted in the layout, not in the RTL. After global
placement the placed logic shows where a group belongs, and a group
inserted there is fixed before the placement repair, so that every later
step places and times the function around it. Written in the RTL, the
cells would have needed keeping through synthesis, which drops logic that
drives nothing, and their places would still have been set in the layout.

A group follows the kinds that a metal-only change most often needs, with
the function's own scan flop as its register. The register is on the
clock tree, so that a change that uses it touches no clock net, and is
held in reset, so that its output is 0 from power-up. Every input is on a
tie cell of its own group, at most 8 loads to a tie cell, which is the
cells' fanout limit. The spare registers are kept off the scan chains.

Sign-off's ``frozen`` check with ``keep = ["base_layers"]`` compares the
cells and their places, fill included, of a later layout with its start
database. The pool is built for that comparison: a change moves wires only,
and every cell it uses, the tie cells included, stays where it stands.

Placement of the groups
-----------------------

``flow/spares.tcl`` takes the centres of a staggered grid over the core,
keeps a node with enough logic round it, and moves it to the function cell
nearest the centre of that logic. It then adds a group at the logic round
whichever function cell or input pin is furthest from every group, until
none is further than the level's distance. Input pins count, because the
placement repair gives every input a buffer at its pin after the groups
are placed. Each group goes to the nearest place on two free rows that
overlaps no hard blockage, region or other group. The top's channels
between lanes are soft blockages, which keep logic out of global placement
only; the repairs place buffers there, and groups may stand there too.

Trials, judged after global placement and, for the kept settings, on the
routed levels (figures of the global placement log; share of the level's
other cells after routing):

.. list-table::
   :header-rows: 1

   * - Level
     - Grid (um)
     - Distance (um)
     - Groups
     - Result
   * - lane
     - 180 x 127.5
     - 100
     - 57
     - 2.3% of the cell area, over the 2% aimed at
   * - lane
     - 190 x 127.5
     - 110
     - 47
     - input buffers at the west edge ended 134 um from a group, since they
       are placed after the groups
   * - lane
     - 190 x 127.5, input pins counted
     - 110
     - 51
     - kept: 1.95%, every function cell within 109 um after routing
   * - lane
     - 200 x 127.5, input pins counted
     - 110
     - 57
     - more groups added at the edges than saved on the grid
   * - lane
     - 210 x 127.5, input pins counted
     - 110
     - 58
     - as above
   * - top
     - 500 x 500, soft blockages closed
     - 400
     - 25
     - 21 cells over the lanes found no room within 120 um, and the
       channels' buffers ended 1,150 um from a group
   * - top
     - 550 x 550
     - 400
     - 31
     - 2.2% of the cell area
   * - top
     - 650 x 600
     - 450
     - 25
     - 1.8%
   * - top
     - 700 x 600, input pins counted
     - 500
     - 24
     - kept: 1.69%, every function cell within 484 um after routing

Lane outline
------------

With 51 groups (10,086 um2) the lane placed at 54.8% of release 1.5's
2,154.24 um outline. Two widths were built through routing:

.. list-table::
   :header-rows: 1

   * - Lane width (um)
     - Placed lane
     - Top, tightest area at global route
     - Top, furthest function cell from a group
   * - 2,186.40 (4,555 sites)
     - 54.12%
     - 82%
     - 484 um
   * - 2,191.20 (4,565 sites)
     - 53.95%
     - 101%
     - 556 um, over the 500 um bound

The 2,191.20 um lane leaves the report builder's strip 441.60 um wide, and
the top's global route then filled one area of the strip past what the
router can fill, with no edge over capacity. The lane is 2,186.40 um wide.

Pool check
----------

``make check-spares`` reads the specification's two tables (the group's
kinds and the level's groups, share and distance bounds) and measures the
final layout of each level. It fails on a group count or a group's kinds
other than specified, a share outside 1 to 2%, a function cell further
than the bound from a group or a spare register, a floating input, an input
on anything but its own group's tie net, a tie net with more than 8 loads
or a load outside its group, a connected output, a register clock off the
clock tree, and a spare cell moved, changed or removed since insertion.
``make check-spares-probe`` writes two damaged copies of the lane's final
layout and passes only if the check fails each for its own reason::

    FAIL 50 groups where the specification gives 51
    FAIL u_carrier_ctx.g_window\[4\].entry\[40\]$_SDFF_PP0_ is 136.8 um from the nearest group, over 120 um
    FAIL input u_spare_0_nand2_0 A is floating

Hand-made copies with a moved, flipped, resized or unfixed spare cell, a
connected output, a foreign load on a tie net, too many loads, a clock pin
on a tie net, a NAND2 input held low, an extra or misnamed spare cell, or no
NETS section each failed the check too, as did copies of the specification
with the section, a column or a row missing or a bound tightened.

Power
-----

On the locked workload the block draws 56.01 mW against 53.67 mW in
release 1.5 (``power_tables_1.5.rst`` and ``power_tables_1.6.rst``):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.5 (mW)
     - Release 1.6 (mW)
   * - Lane, spare cells
     - none
     - 0.246
   * - Lane, clock tree
     - 2.165
     - 2.378
   * - Lane, in all
     - 11.582
     - 12.067
   * - Top's own cells, spare cells
     - none
     - 0.116
   * - Top's own cells, clock tree
     - 2.085
     - 2.355

The spare registers draw the clock power of an idle flop, about 4.8 uW
each, and their logic and tie cells only leakage. Each lane's tree grew
by 0.21 mW and the top's by 0.27 mW, with 51 and 24 more sinks spread
through the logic, though the placements differ too. A tied clock would
have saved the registers' 1.10 mW and part of the trees' growth, at the
price of a clock net for every register that a later change uses.

Open
----

* The top's clock tree buffers in the channels between lanes stand up to
  544 um from a group, beyond the 500 um that bounds the function cells.
* The spare registers are on no scan chain; a change that uses one must
  stitch it in the same metal layers.
* The lane's pool takes 1.95% of its cell area, near the top of the range.
* The groups were placed for the flow's placement seed only.

