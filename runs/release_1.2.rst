Release 1.2
===========

Release 1.2 is commit 3ebb9c7. Its record (``runs/signoff.csv``) was written
by a whole ``make signoff SIGNOFF_ARGS=--record`` of the same tree and
committed first. On a fresh clone of 3ebb9c7, with an empty build folder,
these then ran one after the other::

    make signoff THREADS=8
    make handoff THREADS=8

``make signoff`` built both levels from synthesis to GDS, signed them off
and ran ``make -k checks``. It exited 0 after 30 min 39 s. ``make handoff``
exited 0 after 82 s.

::

    SIGNOFF PASS plh_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS plh_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed at both levels (16 of 16 figures at the lane, 15 of 15 at
the top), ``levels`` at the top on the lane's report of the same build, and
the outline goals at both.

What changed
------------

* The lane's timing views are timed, one corner a session, on the lane's
  SPEF of that corner as sign-off extracts and scales it, in place of the
  layout tool's nominal extraction (``handoff.rst``). The top is laid out
  and signed off against them. They equal the hand-off's lane Liberty,
  apart from its header.
* The top's Liberty in the hand-off is timed with the lanes flat, on their
  netlist and SPEF, rather than through the lane's Liberty
  (``handoff.rst``).
* The top's scan stitch chains a strip with flops on both sides of the lanes
  one side after the other (``top_routing_room.rst``).
* No RTL, floorplan or limit changed. The lane's layout is byte for byte
  that of release 1.1.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Lane setup, hold (sign-off)
     - +0.039, +0.067 ns
     - +0.039, +0.067 ns
   * - Top setup, hold (sign-off, lanes by their views)
     - +0.754, +0.125 ns
     - +0.845, +0.136 ns
   * - Flat ``func`` slow setup, fast hold
     - +0.122, +0.116 ns
     - +0.122, +0.063 ns
   * - Flat ``shift`` slow setup, fast hold
     - +25.883, +0.116 ns
     - +26.567, +0.063 ns
   * - Insertion, skew (slow)
     - 3.454, 0.329 ns
     - 3.620, 0.338 ns
   * - Insertion, skew (fast)
     - 1.405, 0.143 ns
     - 1.425, 0.174 ns
   * - Top clock latency, skew (sign-off)
     - 3.196, 0.223 ns
     - 3.344, 0.188 ns
   * - Static IR drop, lane and top
     - 0.071%, 0.151%
     - 0.071%, 0.151%
   * - Power on the bench's workload, top
     - 83.75 mW
     - 83.47 mW
   * - Top wire length (sign-off)
     - 2.362 m
     - 2.372 m
   * - Top placed cells, cell area
     - 19,012, 289,954 um2
     - 18,945, 287,804 um2
   * - Hold buffers, lane and top
     - 0.65%, 5.13%
     - 0.65%, 4.74%
   * - Grid current density, worst
     - 11.7% (top Metal1)
     - 8.7% (top Metal1)
   * - DRC (extra decks included), LVS, router violations
     - 0, clean at both levels, 0
     - 0, clean at both levels, 0
   * - Mutants caught, lane and top
     - 30 of 30 and 19 of 20, 29 of 30 and 20 of 20
     - 30 of 30 and 19 of 20, 29 of 30 and 20 of 20
   * - Coverage, lane and top
     - 100% and 99.5%, 100% and 98.3%
     - 100% and 99.5%, 100% and 98.3%

Every group of clock sinks arrives about 0.2 ns later than in release 1.1,
lanes and top alike (the lanes' registers at 3.33 to 3.55 ns, against 3.14
to 3.34 ns), so the slow insertion rose by 0.166 ns. The lane views now
give the lane's own tree on sign-off's scaled parasitics, and the top's tree
is balanced to it.

The flat fast hold fell from +0.116 to +0.063 ns, and the top's own worst
hold path in the project's path check from +0.124 to +0.046 ns. Both are
now the top's output ``ch2_ready`` from ``u_station2.ch_ready`` (clock skew
0.132 ns flat, 0.150 ns at the top), where release 1.1's were a scan hop
inside lane 3 and ``host_in_data[3]``. Sign-off's own hold at the top is
+0.136 ns. The port's output delay counts from the clock's mean arrival,
at a register in lane 2 (1.337 ns at the fast corner, flat), while
``u_station2.ch_ready`` is clocked at 1.205 ns and adds 0.206 ns of clock
to output and output buffer, so the margin is the station register's early
clock. Why the tree now clocks it earlier against the mean was not traced.

Project checks
--------------

Every target of ``make -k checks`` passed: flat timing as above; insertion
over 22,861 flop and SRAM clock pins; worst paths in nine sections, none
negative; hold buffers; lane at 54.0% and channels of 34.02 um; TopMetal2
spacing (52 lines); grid current density; scan shift through 4 lane chains
and 20 top chains; reset with 2 and 7 control outputs known; the census
bank to saturation (1,139,995 updates); and the census memory pin rule in
four top testbench runs.

Global route
------------

The top's global-route stage of this build left no gcell edge over
capacity, with a tightest area of 95% at (2,462.4, 489.6) to (2,491.2,
518.4) um and 8,387 tracks of first-route overflow; detailed routing and
the post-route repair ended with no router violation, and all pair buffers
that global route had were kept. Cases a and c are in
``top_routing_room.rst``.

Hand-off
--------

``build/handoff`` (300 MB) holds both levels' GDS, LEF, Liberty and SPEF at
three corners, netlists and SDC for both modes. All 23 views were read back
with no warning or error. The clock report on the hand-off's own views
equals the project's insertion check at both corners (largest difference of
28, 0.000 ns). The top's Liberty agrees with flat timing within 0.005 ns at
every port group at both corners but ``scan_out`` at the slow corner, whose
latest output it gives 0.009 ns later, under the tolerance of 0.01 ns; its
largest single bit is 0.0116 ns (``scan_out[11]``). The ``MANIFEST`` names
commit 3ebb9c7 and a clean tree.

Open
----

* With a tenth of every signal layer held back the top's global route
  leaves 1 gcell edge over capacity, and the router's tightest area is 95%
  with either lane, against 90% (``top_routing_room.rst``).
* The ``scan_out`` comparison passes with 1 ps to spare, and single bits of
  the top's Liberty stand up to 11.6 ps above flat timing.
* The top's output ``ch2_ready`` has +0.046 ns of fast-corner hold in the
  project's path check of the top, down from the top's worst +0.124 ns in
  release 1.1.

A continuous-integration trial (``.ci/run`` on a clean clone of 3ebb9c7,
empty ``HOME``, ``THREADS=4``, while the release run went on) passed 7 of 7
checks in 16 min 14 s.
