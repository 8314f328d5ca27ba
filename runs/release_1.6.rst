Release 1.6
===========

Release 1.6 is commit faa293a. Its record (``runs/signoff.csv``) was written
by a whole ``make signoff SIGNOFF_ARGS=--record`` of commit 86c0574 and
committed first, as bdf215a. The commits after 86c0574 change no layout
script, setting, constraint or RTL: the record, a picture script with its
make target, and a fix to the hand-off's read-back. On a fresh clone of
faa293a, with an empty build folder, these then ran one after the other::

    make signoff THREADS=8
    make handoff THREADS=8

``make signoff`` built both levels from synthesis to GDS, signed them off
and ran ``make -k checks``. It exited 0 after 49 min 2 s. ``make handoff``
exited 0 after 94 s.

::

    SIGNOFF PASS plh_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS plh_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed at both levels, ``levels`` at the top on the lane's
report of the same build, and the outline goals at both.

The first release build, of bdf215a, signed off the same way (``make
signoff`` exited 0 after 46 min 37 s, with the same final DEFs), but ``make
handoff`` failed its read-back of the SPEF files of both levels: for each
spare cell's open output the read-back asked the timer for the output's
net, and got two warnings where there is none (576 at the top, two for
each of its 288 open outputs, and 1,001 at the lane, where the timer stops
repeating the message). Every other
view read back clean, and the clock and Liberty comparisons passed. The
read-back now counts such an output among the drivers without a load
(``handoff.rst``).

What changed
------------

* Spare cells in both levels (``spares.rst``; specification, Spare cells;
  review rows 47 to 53). After global placement, groups of 16 cells are
  placed at the logic round the nodes of a staggered grid and wherever a
  function cell or input pin is still further than the level's distance
  from one, fixed, and kept from every repair: 51 groups in the lane and
  24 in the top. Every input is on a tie cell of its group, no output is
  connected, and the register is a sink of ``clk``'s tree, held in reset
  and on no scan chain.
* The lane is widened from 2,154.24 to 2,186.40 um so that it places at 54%
  with its spare cells; the report builder's strip narrows by the same
  32.16 um (review row 54). The lane's drop sources in its sign-off
  configuration take the strap that the wider lane adds.
* ``make check-spares`` measures the pool from each level's final layout
  against the specification and against the places of insertion, and
  ``make check-spares-probe`` runs it on the lane with one group removed and
  with one input floating, each of which must fail it. The scan checks
  count the spare registers apart, the power table gives the spare cells a
  row of their own, and the integration tables list the groups.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Block power on the workload (top with its lanes)
     - 53.67 mW
     - 56.01 mW
   * - Lane power
     - 11.58 mW
     - 12.07 mW
   * - Lane setup, hold (sign-off)
     - +0.045, +0.074 ns
     - +0.110, +0.047 ns
   * - Lane setup in ``shift`` (sign-off, slow corner)
     - +23.49 ns
     - +23.02 ns
   * - Top setup, hold (sign-off, lanes by their views)
     - +0.956, +0.119 ns
     - +0.651, +0.112 ns
   * - Flat ``func`` slow setup, fast hold
     - +0.459, +0.107 ns
     - +0.135, +0.084 ns
   * - Flat ``shift`` slow setup, fast hold
     - +26.542, +0.107 ns
     - +25.675, +0.084 ns
   * - Insertion, skew (slow)
     - 3.838, 0.341 ns
     - 3.863, 0.313 ns
   * - Insertion, skew (fast)
     - 1.513, 0.147 ns
     - 1.537, 0.172 ns
   * - Top clock latency, skew (sign-off)
     - 3.539, 0.307 ns
     - 3.602, 0.298 ns
   * - Static IR drop, lane and top
     - 0.074%, 0.133%
     - 0.069%, 0.131%
   * - Lane outline, placed utilization
     - 2,154.24 x 510.30 um, 53.94%
     - 2,186.40 x 510.30 um, 54.12%
   * - Spare groups, lane and top
     - none
     - 51 and 24
   * - Spare cell area and share, lane and top
     - none
     - 10,086.2 um2 (1.95%), 4,746.5 um2 (1.71%)
   * - Furthest function cell from a group, lane and top
     - none
     - 108.7 um, 483.6 um
   * - Furthest function cell from a spare register, lane and top
     - none
     - 109.8 um, 487.0 um
   * - Synthesized cells, lane and top
     - 20,804, 9,721
     - 20,804, 9,721
   * - Cell area, lane and top (sign-off, spare cells included)
     - 516,728, 280,314 um2
     - 527,526, 283,090 um2
   * - Top wire length (sign-off)
     - 1.967 m
     - 1.978 m
   * - Hold buffers, lane and top
     - 0.66%, 7.60%
     - 0.61%, 7.09%
   * - Grid current density, worst
     - 10.0% (lane Metal1)
     - 10.6% (top Metal1)
   * - Top global route: first-route overflow, tightest area, edges over
     - 2,103 tracks, 87%, 0
     - 1,572 tracks, 82%, 0
   * - DRC (extra decks included), LVS, router violations
     - 0, clean at both levels, 0
     - 0, clean at both levels, 0
   * - Stricter antenna deck on the top's GDS
     - no marker (31 rules)
     - no marker (31 rules)
   * - Mutants caught, lane and top
     - 30 of 30 and 19 of 20, 28 of 30 and 18 of 20
     - 30 of 30 and 19 of 20, 28 of 30 and 18 of 20
   * - Coverage (lines, branches), lane and top
     - 100% and 97.9%, 100% and 97.9%
     - 100% and 97.9%, 100% and 97.9%

Block power rose by 2.34 mW. The spare registers draw 0.246 mW in each
lane and 0.116 mW in the top, their clock pins' power on every cycle, and
the tree that reaches them draws the rest (``power_tables_1.6.rst``). The
lane's setup and hold moved with its new placement: its worst setup is the
path from the header event's ``hdr_code[5]`` to ``scan_out[1]`` against
the output budget, and its worst hold a scan hop from ``scan_in[0]``. The
flat worst hold is now an input path of the top, from
``host_in_data[29]`` to the host parser's request register, with 0.198 ns
of clock skew (``worst_paths_release.rst``).

Spare cells
-----------

``make check-spares`` passed at both levels, and ``make
check-spares-probe`` saw it fail on the lane with group 0 removed (50
groups where 51 are specified, and cells 136.8 um from a group) and with
an input of group 0 floating::

    groups: 51, specified 51
    spare area: 10086.2 um2 over 517439.7 um2 of other cells, 1.95%, specified 1 to 2%
    largest distance to a group: 108.7 um from u_rm_decoder.transform\[1\].butterfly_stage\[2\].line\[2\]\[12\]$_DFF_P_, specified 120
    204 tie nets, at most 8 loads on one
    816 spare cells compared with build/plh_lane/6_global_place.def, 0 moved

    groups: 24, specified 24
    spare area: 4746.5 um2 over 283089.9 um2 of other cells, 1.71%, specified 1 to 2%
    largest distance to a group: 483.6 um from rebuffer4371, specified 500
    clock tree, largest distance to a group: 543.8 um from clkbuf_leaf_3_clk, unbounded
    384 spare cells compared with build/plh_top/6_global_place.def, 0 moved

The top's clock tree buffers in the channels between lanes stand further
from a group than the function cells' bound; they are reported and not
bounded, since a change of function does not use them.

Project checks
--------------

Every target of ``make -k checks`` passed: flat timing as above; insertion
over 23,089 flop and SRAM clock pins, the 75 spare registers among them;
worst paths in nine sections, none negative; hold buffers; lane at 54.12%
and channels of 30.24 um; TopMetal2 spacing; grid current density; scan
shift through 4 lane chains and 20 top chains, with 51 and 24 spare
registers off the chains; reset with 2 and 7 control outputs known; the
census bank to saturation (1,139,995 updates); the census memory pin rule
in four top testbench runs; the clock gates' enabled shares at both levels,
with the tied copy failing; the stricter antenna deck, whose probe layout
failed it and whose run on the top's GDS found no marker; and the spare
pool check with its probe.

Global route
------------

The top's global-route stage of this build (case b) left no gcell edge
over capacity, with a tightest area of 82% at (2,520.0, 576.0) um, in the
report builder's strip, and 1,572 tracks of first-route overflow on 1,150
edges. Case c, the same flow with a tenth of every signal layer held back,
left none either, with a tightest area of 79% and 4,277 tracks on 2,983
edges (``top_routing_room.rst``, maps ``r16_b`` and ``r16_c``). The
placement seeds were not swept.

Rebuilding the routed databases
-------------------------------

The next release is a change in the metal layers on this release's routed
databases, so they must come back exactly. Every stage runs at the thread
count that ``THREADS`` pins. Four builds gave the same final DEF at both levels, byte
for byte:

.. list-table::
   :header-rows: 1

   * - Build
     - Threads
     - ``plh_lane/final.def`` (sha256)
     - ``plh_top/final.def`` (sha256)
   * - Record build, 86c0574
     - 8
     - ``611df6ddd8934c56...``
     - ``6ad7727f7f0f0846...``
   * - First release build, bdf215a
     - 8
     - ``611df6ddd8934c56...``
     - ``6ad7727f7f0f0846...``
   * - Release build, faa293a
     - 8
     - ``611df6ddd8934c56...``
     - ``6ad7727f7f0f0846...``
   * - Layout only (``make lane-final top-final``), bdf215a
     - 4
     - ``611df6ddd8934c56...``
     - ``6ad7727f7f0f0846...``

The full digests are
``611df6ddd8934c56d54822145bd261fd9e82e67d5691aa7a3a374a0820f952bc``
(lane) and
``6ad7727f7f0f0846391d172156fc8783889b8ee279c16b33bd37d4efefe2ceba``
(top). The build at 4 threads gave the same bytes too; the thread count
stays pinned all the same.

To rebuild them, check out faa293a and run ``make lane-final top-final
THREADS=8`` (or ``make signoff``); ``build/plh_lane/final.def`` and
``build/plh_top/final.def`` are the start databases, and the ``MANIFEST`` of
``make handoff`` gives the sha256 of the views made from them.

Hand-off
--------

``make handoff`` read back all 23 views with no warning or error. The
folder holds 283 MB, and the ``MANIFEST`` names faa293a and a clean tree.
The clock report equals the project's insertion check at both corners (the
largest of 28 differences is 0.001 ns). The top's Liberty agrees with flat
timing within 0.008 ns at every port group at the slow corner
(``host_out_data``) and 0.004 ns at the fast corner (``scan_in``). The
largest single bit is 0.0098 ns at ``scan_out[5]`` at the slow corner
(``handoff.rst``).

A CI trial (``.ci/run`` with an empty ``HOME`` and ``THREADS=4``) on a clean
clone of 86c0574, run beside the record build, passed 8 of 8 checks in
18 min 58 s, and one on 585d6e9, whose later commits change only documents
and run records, passed 8 of 8 in 19 min 54 s.
