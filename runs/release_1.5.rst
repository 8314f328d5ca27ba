Release 1.5
===========

Release 1.5 is commit 1b60ece. Its record (``runs/signoff.csv``) was written
by a whole ``make signoff SIGNOFF_ARGS=--record`` of the same tree and
committed first. On a fresh clone of 1b60ece, with an empty build folder,
these then ran one after the other::

    make signoff THREADS=8
    make handoff THREADS=8

``make signoff`` built both levels from synthesis to GDS, signed them off
and ran ``make -k checks``. It exited 0 after 47 min 32 s. ``make handoff``
exited 0 after 80 s.

::

    SIGNOFF PASS plh_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS plh_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed at both levels, ``levels`` at the top on the lane's
report of the same build, and the outline goals at both.

What changed
------------

* Clock gates in the RTL (commit a8fb0fb), on every group of four or more
  registers that holds its value on most cycles and shares an enable: the
  capture unit's slots, completion order, service counter and port A
  registers, the frame lock's held result, result stages and bump flags,
  the header event, the report builder's queue entries and response slot,
  the host request word and the top's status counters. 39 gates were added,
  20 in each lane and 19 at the top (``power.rst``; review rows 40 to 42).
* The clock tree's leaves aim at 120 ps at the slow corner and its buffers
  stand up to 300 um apart, and each clock gate is placed at the centre of
  its registers before the tree is built (review rows 43 and 44).
* The lane is narrowed from 2,201.76 to 2,154.24 um, so that the gated lane
  places at 54% again; the report builder's strip widens by the same
  47.52 um (review row 45). The lane's drop sources in its sign-off
  configuration follow the straps that remain, at the TopMetal2 crossings
  of the specification.
* ``make check-gate-duty`` holds each gate's enabled share of the workload's
  cycles to its bound in the specification and must fail a copy with the
  decoder's enable tied high (review row 46). ``make power-table`` writes
  the power tables by unit and class.
* The README, the integration document and the long run records were
  rewritten to the form that the hand-off asks for (review rows 36 to 39).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Block power on the workload (top with its lanes)
     - 83.88 mW
     - 53.67 mW
   * - Lane power
     - 17.80 mW
     - 11.58 mW
   * - Lane setup, hold (sign-off)
     - +0.039, +0.067 ns
     - +0.045, +0.074 ns
   * - Lane setup in ``shift`` (sign-off, slow corner)
     - +23.48 ns
     - +23.49 ns
   * - Top setup, hold (sign-off, lanes by their views)
     - +0.859, +0.125 ns
     - +0.956, +0.119 ns
   * - Flat ``func`` slow setup, fast hold
     - +0.122, +0.116 ns
     - +0.459, +0.107 ns
   * - Flat ``shift`` slow setup, fast hold
     - +26.407, +0.116 ns
     - +26.542, +0.107 ns
   * - Insertion, skew (slow)
     - 3.120, 0.380 ns
     - 3.838, 0.341 ns
   * - Insertion, skew (fast)
     - 1.325, 0.200 ns
     - 1.513, 0.147 ns
   * - Top clock latency, skew (sign-off)
     - 2.806, 0.362 ns
     - 3.539, 0.307 ns
   * - Static IR drop, lane and top
     - 0.071%, 0.199%
     - 0.074%, 0.133%
   * - Lane outline, placed utilization
     - 2,201.76 x 510.30 um, 54.00%
     - 2,154.24 x 510.30 um, 53.94%
   * - Synthesized cells, lane and top
     - 22,302, 10,932
     - 20,804, 9,721
   * - Cell area, lane and top
     - 530,164, 289,544 um2
     - 516,728, 280,314 um2
   * - Top wire length (sign-off)
     - 2.189 m
     - 1.967 m
   * - Hold buffers, lane and top
     - 0.65%, 6.68%
     - 0.66%, 7.60%
   * - Grid current density, worst
     - 10.9% (top TopVia2)
     - 10.0% (lane Metal1)
   * - Top global route: first-route overflow, tightest area, edges over
     - 2,559 tracks, 84%, 0
     - 2,103 tracks, 87%, 0
   * - DRC (extra decks included), LVS, router violations
     - 0, clean at both levels, 0
     - 0, clean at both levels, 0
   * - Stricter antenna deck on the top's GDS
     - no marker (31 rules)
     - no marker (31 rules)
   * - Mutants caught, lane and top
     - 30 of 30 and 19 of 20, 29 of 30 and 20 of 20
     - 30 of 30 and 19 of 20, 28 of 30 and 18 of 20
   * - Coverage (lines, branches), lane and top
     - 100% and 99.5%, 100% and 98.3%
     - 100% and 97.9%, 100% and 97.9%

The insertion delay rose by 0.72 ns at the slow corner: every gated
register is now clocked through its gate, and the lane's latency is set by
the decoder's gated tree of 2,384 registers, to which the rest of the lane
and the top's own registers are balanced. The gates alone, with release
1.4's tree settings, gave 4.047 ns (``power.rst``). Clock-gate enable paths
are timed by sign-off at both corners like any other path, as gating
checks of its ``slack`` group.

Line coverage stays at 100% at both levels, and three branches of the lane
are no longer reached (branch coverage 97.9%, against the bar of 90%). The
service counter's hold arm (``plh_capture.v``, ``else if (!spacing_ok)``)
is reached only when its gate opens with the spacing run out and no start,
which no cycle after reset gives. The first result stage's choice of the
decode result over the held one (``plh_frame_lock.v``, ``result_valid ?``)
is reached only when a decode result and a header event come on one edge,
and the stage now loads only with the event, which follows the result.
Both branches were reached in release 1.4 only on cycles whose values
nothing used. The saturation arms of the counters stay unreached, as
before.
The top's three new mutant survivors and how each is caught outside the
locked testbench are in ``checks.rst``.

The post-route repair's own antenna check now counts no net over its rule,
where release 1.4 counted one (``cfg_addr[1]``). All 192 pair buffers
that the placement leaves were kept up to the final layout.

Project checks
--------------

Every target of ``make -k checks`` passed: flat timing as above; insertion
over 22,861 flop and SRAM clock pins; worst paths in nine sections, none
negative; hold buffers; lane at 53.94% and channels of 30.24 um; TopMetal2
spacing (52 lines, 4.5 um wide); grid current density; scan shift through
4 lane chains and 20 top chains; reset with 2 and 7 control outputs known;
the census bank to saturation (1,139,995 updates); the census memory pin
rule in four top testbench runs; the clock gates' enabled shares at both
levels, with the tied copy failing; and the stricter antenna deck, whose
probe layout failed it with 14 markers and whose run on the top's GDS found
none.

Global route
------------

The top's global-route stage of this build (case b) left no gcell edge
over capacity, with a tightest area of 87% at (2,779.2, 1,252.8) um and
2,103 tracks of first-route overflow on 1,355 edges. Case c, the same flow
with a tenth of every signal layer held back, left none either, with a
tightest area of 81% and 4,583 tracks on 2,927 edges. Release 1.0's lane
views no longer fit the narrower lane's slot, so case a, and case c on
release 1.0's lane, were not run. The placement seeds were not swept in
this release.

Hand-off
--------

``make handoff`` read back all 23 views with no warning or error. The
folder holds 281 MB, and the ``MANIFEST`` names 1b60ece and a clean tree. The
clock report equals the project's insertion check at both corners (the
largest of 28 differences is 0.000 ns). The top's Liberty agrees with flat
timing within 0.008 ns at every port group at the slow corner
(``host_out_data``) and 0.003 ns at the fast corner (``scan_out``). The
largest single bit is 0.0102 ns at ``scan_out[10]`` at the slow corner; the
hand-off holds each group's figures to 0.01 ns, not single bits
(``handoff.rst``).

A CI trial (``.ci/run`` with an empty ``HOME`` and ``THREADS=4``) on a clean
clone of 1b60ece, run beside the release build, passed 8 of 8 checks in
21 min 15 s.
