Release 1.4
===========

Release 1.4 is commit ce404ae. Its record (``runs/signoff.csv``) was written
by a whole ``make signoff SIGNOFF_ARGS=--record`` of the same tree and
committed first. On a fresh clone of ce404ae, with an empty build folder,
these then ran one after the other::

    make signoff THREADS=8
    make handoff THREADS=8

``make signoff`` built both levels from synthesis to GDS, signed them off
and ran ``make -k checks``. It exited 0 after 44 min 46 s. ``make handoff``
exited 0 after 83 s.

::

    SIGNOFF PASS plh_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS plh_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed at both levels (16 of 16 figures at the lane,
15 of 15 at the top), ``levels`` at the top on the lane's report of the
same build, and the outline goals at both.

What changed
------------

* The top's placer makes room for routes where its estimate passes 0.8 of
  a gcell's tracks rather than all of them, and the placement repair ends
  with the detailed placer's annealing pass (``top_routing_room.rst``).
* The top's clock pin drives one ``sg13g2_buf_16`` at the pin, which
  drives the clock tree's root. A first release build, of 48f2443, signed
  off with its record and passed every project check, but its tree's root
  stood 450 um from the pin, and ``make handoff`` failed: the top's
  Liberty read the ``chN_ready`` outputs 0.012 ns off flat timing at the
  slow corner, over the tolerance of 0.01 ns (``handoff.rst``).
* ``make check-antenna-strict``, part of ``make checks``, runs a stricter
  copy of the kit's antenna deck, written at run time, on the top's GDS
  with the lanes merged in, after a probe layout that must fail it. The
  lanes' abstracts hide their gates and diffusion from the layout tool's
  antenna check and from sign-off's, and the kit's deck counts a net as
  protected by any driver's diffusion on it.
* No RTL, limit, floorplan or lane changed. The lane's layout is byte for
  byte that of releases 1.2 and 1.3.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Lane setup, hold (sign-off)
     - +0.039, +0.067 ns
     - +0.039, +0.067 ns
   * - Top setup, hold (sign-off, lanes by their views)
     - +0.628, +0.130 ns
     - +0.859, +0.125 ns
   * - Flat ``func`` slow setup, fast hold
     - +0.122, +0.074 ns
     - +0.122, +0.116 ns
   * - Flat ``shift`` slow setup, fast hold
     - +25.534, +0.074 ns
     - +26.407, +0.116 ns
   * - Insertion, skew (slow)
     - 3.336, 0.392 ns
     - 3.120, 0.380 ns
   * - Insertion, skew (fast)
     - 1.334, 0.196 ns
     - 1.325, 0.200 ns
   * - Top clock latency, skew (sign-off)
     - 3.038, 0.242 ns
     - 2.806, 0.362 ns
   * - Static IR drop, lane and top
     - 0.071%, 0.198%
     - 0.071%, 0.199%
   * - Power on the bench's workload, top
     - 83.23 mW
     - 83.88 mW
   * - Top wire length (sign-off)
     - 2.224 m
     - 2.189 m
   * - Top placed cells, cell area
     - 18,435, 284,881 um2
     - 18,588, 289,544 um2
   * - Hold buffers, lane and top
     - 0.65%, 6.04%
     - 0.65%, 6.68%
   * - Grid current density, worst
     - 10.9% (top TopVia2)
     - 10.9% (top TopVia2)
   * - Top global route: first-route overflow, tightest area, edges over
     - 2,518 tracks, 91%, 0
     - 2,559 tracks, 84%, 0
   * - DRC (extra decks included), LVS, router violations
     - 0, clean at both levels, 0
     - 0, clean at both levels, 0
   * - Stricter antenna deck on the top's GDS
     - not run
     - no marker (31 rules)
   * - Mutants caught, lane and top
     - 30 of 30 and 19 of 20, 29 of 30 and 20 of 20
     - 30 of 30 and 19 of 20, 29 of 30 and 20 of 20
   * - Coverage, lane and top
     - 100% and 99.5%, 100% and 98.3%
     - 100% and 99.5%, 100% and 98.3%

The top's worst setup in sign-off is +0.859 ns, from a census engine's
entry register to its bank's data input (+0.858 ns in the project's path
check); release 1.3's worst, the port ``scan_in[0]`` into lane 0, is no
longer among the five worst. The flat design's worst hold moved from the
top's output ``ch3_ready`` (+0.074 ns) to a scan hop inside lane 1
(+0.116 ns, 0.133 ns of clock skew flat); ``ch3_ready`` now has
+0.175 ns. The top's hold buffers rose from 6.04% to 6.68% of its cell
area, under the 10% limit, and the top's sign-off clock skew from 0.242 to
0.362 ns, under 0.8 ns; the tree's new placement was not traced further.

The post-route repair's own antenna check counts one net over its rule:
``cfg_addr[1]`` into lanes 2 and 3, at a Metal3 ratio of 399 against 200,
with each lane input's gate area counted on every layer; the channel east
of the lanes has no rows for a diode. Sign-off's antenna check passes, and
the stricter deck finds no marker in the GDS.

Project checks
--------------

Every target of ``make -k checks`` passed: flat timing as above; insertion
over 22,861 flop and SRAM clock pins; worst paths in nine sections, none
negative; hold buffers; lane at 54.0% and channels of 30.24 um; TopMetal2
spacing (52 lines, 4.5 um wide); grid current density; scan shift through
4 lane chains and 20 top chains; reset with 2 and 7 control outputs known;
the census bank to saturation (1,139,995 updates); the census memory pin
rule in four top testbench runs; and the stricter antenna deck, whose probe
layout failed it with 14 markers and whose run on the top's GDS found none.

Global route
------------

The top's global-route stage of this build left no gcell edge over
capacity, with a tightest area of 84% at (2,462.4, 720.0) to (2,491.2,
748.8) um and 2,559 tracks of first-route overflow; detailed routing and
the post-route repair ended with no router violation, and all 220 pair
buffers were kept. Cases a and c are in ``top_routing_room.rst``: with
release 1.0's lane the tightest area is 83%, and with a tenth of every
layer held back no edge is over capacity. With the other four of five
placement seeds, case c leaves 1 to 3 edges over capacity.

Hand-off
--------

``build/handoff`` (294 MB) holds both levels' GDS, LEF, Liberty and SPEF at
three corners, netlists and SDC for both modes. All 23 views were read back
with no warning or error. The clock report on the hand-off's own views
equals the project's insertion check at both corners (largest difference of
28, 0.000 ns). The top's Liberty agrees with flat timing within 0.005 ns at
every port group at the slow corner and within 0.003 ns at the fast corner;
its largest single bit is 0.0099 ns at the slow corner (``scan_out[0]``)
and 0.0046 ns at the fast (``scan_in[7]``). ``rst_n`` is 0.002 ns off. The
``MANIFEST`` names commit ce404ae and a clean tree. The lane's final DEF
equals release 1.3's byte for byte, and the top's equals that of the build
that wrote the record.

Open
----

* With placement seeds 2 to 5, case c of the routing room leaves 1 to 3
  edges over capacity, and case a 1 edge with seed 4
  (``top_routing_room.rst``).
* The post-route repair's own antenna check counts ``cfg_addr[1]`` into
  lanes 2 and 3 over its rule; sign-off and the stricter deck pass it.
* Single bits of the top's Liberty stand up to 9.9 ps later than flat
  timing, against a tolerance of 10 ps on each port group.

A continuous-integration trial (``.ci/run`` on a clean clone of ce404ae,
empty ``HOME``, ``THREADS=4``, while the release run went on) passed 7 of 7
checks in 19 min 4 s.
