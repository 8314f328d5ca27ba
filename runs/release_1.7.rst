Release 1.7
===========

Release 1.7 is commit 6bb49cf, design revision 2, made in the metal and via
layers of release 1.6 (``eco_1.7.rst``). Its record (``runs/signoff.csv``)
was written by a whole ``make signoff SIGNOFF_ARGS=--record`` of commit
7a6d772 (45 min 46 s) and committed first, as a16652c. The commits after
7a6d772 change no layout script, setting, constraint, patch or RTL: the
record, the tools' README, the clear-on-read mutant check with its make
target, and the integration tables' script. On a fresh clone of 6bb49cf,
with an empty build folder, these then ran one after the other::

    make signoff THREADS=8
    make handoff THREADS=8

``make signoff`` rebuilt release 1.6's layouts from commit faa293a and held
both final DEFs to the digests of its record, applied each level's patch,
signed both levels off and ran ``make -k checks``. It exited 0 after 59 min
30 s, with a CI trial running beside it. ``make handoff`` exited 0 after
96 s.

::

    SIGNOFF PASS plh_lane: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS plh_top: 32 passed; not applicable: rebuilt, faults

``frozen``, ``equiv``, ``rtl`` and ``record`` passed at both levels, and
``levels`` at the top on the lane's report of the same build.

What changed
------------

* Design revision 2 (review row 56; interface document, Lane registers and
  Host packets; specification, Lane counters and Status counters): a
  status read returns the three status counters and starts them again, a
  configuration read of ``DROPS`` or ``EVENTS`` does the same for that
  counter, an increment at the read's capture counts in the next interval,
  and ``ID`` reads 0x504C4802. The model, the two unlocked top cases that
  read a counter twice or read the ``ID`` (``config``, ``malformed``), both
  testbenches and the RTL follow; the locked workload cases are unchanged.
* ``make`` rebuilds release 1.6's layouts from faa293a in ``build/base``
  (``make base``) and applies the change as one stage,
  ``flow/metal_eco.tcl``, with a patch for each level (review rows 57 to
  63). The final layouts are those of the stage.
* New checks: ``make eco-difference`` and ``make eco-equivalence`` (the
  logic difference and the patched netlists' proof), ``make
  check-gds-xor`` with its probe, ``make check-eco-paths``, ``make
  check-clear-mutants``, and sign-off's ``frozen``. The spare pool check
  lists the spares in use and the pool left. CI rebuilds release 1.6,
  applies the change and runs its proof, the pool check and the XOR.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Block power on the workload (top with its lanes)
     - 56.01 mW
     - 56.02 mW
   * - Lane power
     - 12.07 mW
     - 12.07 mW
   * - Lane setup, hold (sign-off)
     - +0.110, +0.047 ns
     - +0.110, +0.047 ns
   * - Lane setup in ``shift`` (sign-off, slow corner)
     - +23.02 ns
     - +23.02 ns
   * - Top setup, hold (sign-off, lanes by their views)
     - +0.651, +0.112 ns
     - +0.371, +0.114 ns
   * - Flat ``func`` slow setup, fast hold
     - +0.135, +0.084 ns
     - +0.127, +0.083 ns
   * - Flat ``shift`` slow setup, fast hold
     - +25.675, +0.084 ns
     - +25.675, +0.083 ns
   * - Insertion, skew (slow)
     - 3.863, 0.313 ns
     - 3.864, 0.314 ns
   * - Insertion, skew (fast)
     - 1.537, 0.172 ns
     - 1.538, 0.172 ns
   * - Top clock latency, skew (sign-off)
     - 3.602, 0.298 ns
     - 3.604, 0.299 ns
   * - Static IR drop, lane and top
     - 0.069%, 0.131%
     - 0.069%, 0.131%
   * - Synthesized cells, lane and top
     - 20,804, 9,721
     - 20,822, 9,465
   * - Cell area, lane and top (sign-off)
     - 527,526, 283,090 um2
     - 527,526, 283,090 um2
   * - Lane and top wire length (sign-off)
     - 1.265, 1.978 m
     - 1.268, 1.990 m
   * - Cells added, removed, resized, moved (``frozen``)
     - none judged
     - 0, 0, 0, 0 at both levels
   * - Nets routed again (``frozen``), lane and top
     - none judged
     - 29, 58
   * - Spare cells in use, lane and top
     - none
     - 9, 22
   * - Pool left, lane and top
     - 10,086.2 um2 (1.95%), 4,746.5 um2 (1.71%)
     - 9,999.2 um2 (1.93%), 4,539.6 um2 (1.63%)
   * - Hold buffers, lane and top
     - 0.61%, 7.09%
     - 0.61%, 7.09%
   * - Grid current density, worst
     - 10.6% (top Metal1)
     - 10.6% (top Metal1)
   * - DRC (extra decks included), LVS, router violations
     - 0, clean at both levels, 0
     - 0, clean at both levels, 0
   * - Stricter antenna deck on the top's GDS
     - no marker
     - no marker
   * - Mutants caught, lane and top
     - 30 of 30 and 19 of 20, 28 of 30 and 18 of 20
     - 30 of 30 and 19 of 20, 28 of 30 and 18 of 20
   * - Hand-written mutants of the new logic
     - none
     - 22 of 22
   * - Coverage (lines, branches), lane and top
     - 100% and 97.9%, 100% and 97.9%
     - 100% and 98.0%, 100% and 98.6%

The top's setup fell by 0.28 ns, to a path through the patch: the parser's
state, the status read, 1,000 um of new wire and the beats counter's adder
(``eco_1.7.rst``). The synthesized cell counts are those of the changed
RTL, which sign-off's ``equiv`` compares the patched layouts with; the
layouts keep release 1.6's cells. Block power moved by 0.01 mW.

Project checks
--------------

Every target of ``make -k checks`` passed: flat timing as above; insertion
over 23,089 flop and SRAM clock pins; worst paths in nine sections, none
negative; hold buffers; lane at 54.12% (release 1.6's placement) and
channels of 30.24 um; TopMetal2 spacing; grid current density; scan shift
through 4 lane chains and 20 top chains, no spare register used; reset with
2 and 7 control outputs known; the census bank to saturation; the census
memory pin rule in four top testbench runs; the clock gates' enabled shares
at both levels, with the tied copy failing; the stricter antenna deck; the
spare pool check with its probe; the GDS XOR with its probe; the slack
through the patches' nets (lane +2.972 and +0.175 ns, top +0.371 and
+0.183 ns, setup at slow and hold at fast); and the 22 hand-written mutants
with the probe that changes nothing surviving. Lines of the run::

    PASS only metal and via layers differ, masks to order: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
    PASS only metal and via layers differ, masks to order: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
    pool left: 807 cells, 9999.2 um2 (1.93% of the other cell area), 49 of 51 groups untouched
    pool left: 362 cells, 4539.6 um2 (1.63% of the other cell area), 20 of 24 groups untouched
    22 of 22 mutants caught

Rebuilding
----------

Release 1.6's final DEFs matched the digests of its record in every build
of this release: the record build, the release build and two CI trials
(one at 4 threads for the change; the start is always built at 8). The
change gave the same final DEFs in the record build, the release build and
the CI trial of 6bb49cf at 4 threads:

* ``plh_lane/final.def``:
  ``4bc55ab34eced8336c6b708a7cf63c0e18c1d4fcb0f3ee75ce5af226836a913c``
* ``plh_top/final.def``:
  ``d447e7387964320c07bd9709fd320c6b8ad3902c1a9c7b783f43cae0181a643a``

Hand-off
--------

``make handoff`` read back all 23 views with no warning or error. The
folder holds 283 MB, and the ``MANIFEST`` names 6bb49cf and a clean tree.
The clock report equals the project's insertion check at both corners (the
largest of 28 differences is 0.000 ns). The top's Liberty agrees with flat
timing within 0.008 ns at every port group at the slow corner
(``host_out_data``) and 0.004 ns at the fast corner (``scan_in``). The largest
single bit is 0.0098 ns at ``scan_out[5]`` at the slow corner and 0.0067
ns at ``scan_in[14]`` at the fast corner.

CI
--

``.ci/run`` with an empty ``HOME`` and ``THREADS=4`` on a clean clone of
6bb49cf passed 9 of 9 checks in 27 min 48 s, the new one rebuilding release
1.6 and proving the change among them. An earlier trial of af9f0da failed
that check, which read the GDS files before any step had written them;
``check-gds-xor`` now names them as its inputs.

Open
----

Nothing is open in ``signoff/pending``. The weaknesses that the README
lists stand, with the top's setup through the patch, the ten masks, the
top's one MUX2 a group, and the untested saturation of ``events_dropped``
and ``EVENTS`` added.
