Release 1.3
===========

Release 1.3 is commit a70227e. Its record (``runs/signoff.csv``) was written
by a whole ``make signoff SIGNOFF_ARGS=--record`` of the same tree and
committed first. On a fresh clone of a70227e, with an empty build folder,
these then ran one after the other::

    make signoff THREADS=8
    make handoff THREADS=8

``make signoff`` built both levels from synthesis to GDS, signed them off
and ran ``make -k checks``. It exited 0 after 32 min 36 s. ``make handoff``
exited 0 after 78 s.

::

    SIGNOFF PASS plh_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS plh_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed at both levels (16 of 16 figures at the lane,
15 of 15 at the top), ``levels`` at the top on the lane's report of the
same build, and the outline goals at both.

What changed
------------

* The lanes stand every 143 rows from a south band of 62 rows, with
  channels of 30.24 um, so that every lane's south edge, where its clock
  pin lies, is 3.96 to 5.58 um above a boundary of the global router's
  gcells. The router then reaches every clock pin on Metal2 and Metal4
  from the channel below it. The die is unchanged.
* The TopMetal2 pairs are 4.5 um wide and 5 um apart, every 90.09 um, to
  fit the 25.56 um gaps between bank pairs that the new pitch leaves. The
  sign-off configuration's drop sources follow the straps.
* The census read tree's cells whose inputs all come from one bank pair
  (300 of 690) are placed with that pair instead of in the read corridor.
* The placement repair sizes cells and adds no buffers, the bank-pair split
  runs again after it, and the gaps between bank pairs are closed to every
  cell.
* The report builder's registers are 12 sites apart instead of 20.
* An input of the top whose net reaches more than one load gets one buffer
  at its pin, at the end of the global-route stage (``rst_n`` and
  ``scan_en`` in this layout). A first release candidate, 7ab3e11,
  signed off with its record, but its ``rst_n`` ran 735 um from the pin to
  a second load, and the hand-off's Liberty read that input's setup
  0.017 ns off flat timing, over the tolerance of 0.01 ns.
* No RTL, limit or lane changed. The lane's layout is byte for byte that of
  release 1.2.

The causes and the trials behind each change are in
``top_routing_room.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Lane setup, hold (sign-off)
     - +0.039, +0.067 ns
     - +0.039, +0.067 ns
   * - Top setup, hold (sign-off, lanes by their views)
     - +0.845, +0.136 ns
     - +0.628, +0.130 ns
   * - Flat ``func`` slow setup, fast hold
     - +0.122, +0.063 ns
     - +0.122, +0.074 ns
   * - Flat ``shift`` slow setup, fast hold
     - +26.567, +0.063 ns
     - +25.534, +0.074 ns
   * - Insertion, skew (slow)
     - 3.620, 0.338 ns
     - 3.336, 0.392 ns
   * - Insertion, skew (fast)
     - 1.425, 0.174 ns
     - 1.334, 0.196 ns
   * - Top clock latency, skew (sign-off)
     - 3.344, 0.188 ns
     - 3.038, 0.242 ns
   * - Static IR drop, lane and top
     - 0.071%, 0.151%
     - 0.071%, 0.198%
   * - Power on the bench's workload, top
     - 83.47 mW
     - 83.23 mW
   * - Top wire length (sign-off)
     - 2.372 m
     - 2.224 m
   * - Top placed cells, cell area
     - 18,945, 287,804 um2
     - 18,435, 284,881 um2
   * - Hold buffers, lane and top
     - 0.65%, 4.74%
     - 0.65%, 6.04%
   * - Grid current density, worst
     - 8.7% (top Metal1)
     - 10.9% (top TopVia2)
   * - Top global route: first-route overflow, tightest area, edges over
     - 8,387 tracks, 95%, 0
     - 2,518 tracks, 91%, 0
   * - DRC (extra decks included), LVS, router violations
     - 0, clean at both levels, 0
     - 0, clean at both levels, 0
   * - Mutants caught, lane and top
     - 30 of 30 and 19 of 20, 29 of 30 and 20 of 20
     - 30 of 30 and 19 of 20, 29 of 30 and 20 of 20
   * - Coverage, lane and top
     - 100% and 99.5%, 100% and 98.3%
     - 100% and 99.5%, 100% and 98.3%

The slow insertion fell by 0.284 ns and the skew rose by 0.054 ns, and the
top's clock latency in sign-off from 3.344 to 3.038 ns; what in the new
placement gives the shorter tree was not traced. The top's worst setup is
+0.628 ns in sign-off (+0.630 ns in the project's path check), from the
port ``scan_in[0]`` to lane 0's scan input in ``func``, a path that
carries nothing while scan is off (+0.788 ns in 7ab3e11, on
``scan_in[3]``).

The top's hold buffers rose from 4.74% to 6.04% of its cell area, under the
10% limit. The narrower TopMetal2 straps raise the top's drop from 0.151%
to 0.198% (limit 1.0%) and the current in the TopVia2 cuts under them to
10.9% of the kit's limit.

Project checks
--------------

Every target of ``make -k checks`` passed: flat timing as above; insertion
over 22,861 flop and SRAM clock pins; worst paths in nine sections, none
negative; hold buffers; lane at 54.0% and channels of 30.24 um; TopMetal2
spacing (52 lines, 4.5 um wide); grid current density; scan shift through
4 lane chains and 20 top chains; reset with 2 and 7 control outputs known;
the census bank to saturation (1,139,995 updates); and the census memory
pin rule in four top testbench runs.

Global route
------------

The top's global-route stage of this build left no gcell edge over
capacity, with a tightest area of 91% at (2,534.4, 1,022.4) to (2,563.2,
1,051.2) um and 2,518 tracks of first-route overflow; detailed routing and
the post-route repair ended with no router violation, and all 174 pair
buffers were kept. Cases a and c are in ``top_routing_room.rst``: with
release 1.0's lane the tightest area is 89%, and with a tenth of every
layer held back one edge stays over capacity.

Hand-off
--------

``build/handoff`` (295 MB) holds both levels' GDS, LEF, Liberty and SPEF at
three corners, netlists and SDC for both modes. All 23 views were read back
with no warning or error. The clock report on the hand-off's own views
equals the project's insertion check at both corners (largest difference of
28, 0.000 ns). The top's Liberty agrees with flat timing within 0.006 ns at
every port group at both corners but ``scan_out`` at the slow corner, whose
latest output it gives 0.009 ns later, under the tolerance of 0.01 ns; its
largest single bit is 0.0118 ns (``scan_out[10]``). ``rst_n``, 0.017 ns off
in the candidate 7ab3e11, is 0.004 ns off. The ``MANIFEST`` names commit
a70227e and a clean tree. The lane's final DEF equals release 1.2's byte
for byte.

Open
----

* With a tenth of every signal layer held back the top's global route
  leaves 1 gcell edge over capacity (``top_routing_room.rst``).
* The router's tightest area of 89% holds for the flow's placement seed;
  seeds 2 and 3 give 95% and 99%.
* The flat design's worst hold is +0.074 ns, on the top's output
  ``ch3_ready``.

A continuous-integration trial (``.ci/run`` on a clean clone of a70227e,
empty ``HOME``, ``THREADS=4``, while the release run went on) passed 7 of 7
checks in 16 min 34 s, as one on 7ab3e11 had.
