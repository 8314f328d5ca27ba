Release 1.0
===========

Release 1.0 is commit 03ba9ff. On a fresh clone of it, with an empty build
folder, these ran one after the other::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make handoff THREADS=8

``make signoff`` synthesized and laid out the lane to GDS and its views,
signed it off, built the top to GDS with the four lanes merged in and its
flat netlist, signed it off, and ran ``make -k checks``. It exited 0 after
38 min 22 s. ``make handoff`` then wrote and read back every view from the
same build and exited 0 after 39 s, starting no layout stage. The record
that sign-off wrote is the committed ``runs/signoff.csv``.

::

    SIGNOFF PASS plh_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS plh_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. ``levels``
passed at the top on the lane's report of the same build. Both runs judged
setup and hold in ``func`` and ``shift`` at the slow, typical and fast
corners, and the outline goals (die area at most 1,123,600 um2 for the lane
and 8,534,000 um2 for the top) passed.

Top report, in the order the checks finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  crossings    2 of 2 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  parasitics   3 of 3 items passed, 47 s
    PASS  electrical   19 of 19 items passed, 49 s
    PASS  slack        36 of 36 items passed, 66 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  rtl          6 of 6 items passed, 148 s
    PASS  bench        15 of 15 items passed, 189 s
    PASS  macros       11 of 11 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  gatesim      24 of 24 items passed, 201 s
    PASS  power        3 of 3 items passed, 273 s
    PASS  routing      6 of 6 items passed, 318 s
    PASS  ir           2 of 2 items passed, 347 s
    PASS  mutants      2 of 2 items passed, 436 s
            note: survivor 17 (all): rtl/plh_sram_census.v:15: '~write' stuck at 1
    PASS  lvs          11 of 11 items passed, 502 s
    PASS  drc          3 of 3 items passed, 1052 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack (worst corner and mode)
     - +0.067 ns
     - +0.415 ns (lanes by their timing views)
   * - Hold slack
     - +0.038 ns
     - +0.115 ns
   * - Clock latency, skew, port skew
     - 1.863, 0.173, 0.079 ns
     - 2.590, 0.325, 0.161 ns
   * - Clock slew
     - 60.5 ps
     - 52.9 ps
   * - Static IR drop
     - 0.071%
     - 0.149%
   * - Power on the bench's workload
     - 17.79 mW
     - 84.52 mW
   * - Utilization as read by sign-off
     - 56.45%
     - 70.38%
   * - Placed cells
     - 26,465
     - 19,427
   * - DRC (extra decks included), LVS
     - 0, clean
     - 0, clean
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 100%, 99.5%
     - 100%, 98.3%

The top mutant that survives holds the census memory's read enable high
during a write. The read data of such a cycle is never loaded, and
sign-off's bench may not reach inside the design, where the pin rule that
the mutant breaks can be seen. ``make check-census-pins`` checks that rule
at every census macro and fails on that mutant (``checks.rst``).

Project checks
--------------

Every target of ``make -k checks`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (``check-flat``)
     - ``func`` slow setup +0.122, hold +0.236; ``func`` fast setup
       +3.040, hold +0.073; ``shift`` slow +25.678, +0.236; ``shift`` fast
       +28.225, +0.073 ns
   * - insertion and skew (``check-insertion``)
     - slow 2.913 ns, skew 0.364 ns; fast 1.249 ns, skew 0.175 ns, over
       22,861 flop and SRAM clock pins
   * - worst paths (``check-paths``)
     - nine sections of five paths, none negative
       (``worst_paths_release.rst``)
   * - hold buffers
     - lane 0.42%, top 5.93% of standard-cell area
   * - lane outline and channels
     - lane 54.0%, channels 34.02 um
   * - TopMetal2 spacing
     - pass, 54 lines
   * - grid current density (``check-em``)
     - lane worst Metal1 8.6%; top worst Metal1 12.7%, TopMetal1 5.0%,
       TopMetal2 3.2% of the DC limits
   * - scan shift
     - lane 4 chains, top 20 chains, all pass
   * - reset
     - lane 2, top 7 control outputs, none unknown
   * - census bank
     - 1,139,995 updates and 24,550 reads checked, saturation reached
   * - census memory pin rule (``check-census-pins``)
     - all eight macros keep the rule in the census, malformed, workload
       and reset-in-traffic runs

Hand-off
--------

``make handoff`` wrote ``build/handoff`` (345 MB with the read-back logs)
and read back each of its 23 views in a session of its own, all passing
with no warning or error: both GDS (each with one top cell, four lanes and
eight census banks placed in the top), both LEF abstracts, six Liberty
files, three netlists (the flat and the hierarchical top link to the same
468,735 leaf cells), six SPEF files (no driver with a load left
unannotated) and four SDC files. Clock insertion and skew on the hand-off's
own parasitics, which hold the kit's nominal extraction at every corner:
2.748 ns and 0.318 ns at the slow corner, 1.203 ns and 0.152 ns at the fast
corner.

The top's Liberty agrees with flat timing at every port bit within
0.008 ns at the slow corner (largest at ``scan_out[0]``), for the causes
given in ``handoff.rst``. The manifest names commit 03ba9ff and a modified
tree, because the sign-off run before it had rewritten
``runs/signoff.csv``; it lists that file as the only change.

Failures on the way
-------------------

Two clean ``make signoff`` runs came before the release. The first, on
commit 46d9884, failed the top's ``design`` check, and was stopped there::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/plh_top_tb.sv:149 bind RM_IHPSG13_1P_512x64_c2_bm_bist

The census memory pin checker had been bound into the design from the
sign-off bench, which sign-off does not allow. It moved to
``tests/census_pins.sv``, which only ``make check-census-pins`` compiles with
the bench, and the bench went back to its earlier form; ``design`` then
passed (14 of 14) and the bench 15 of 15. The second run, on commit fad4861,
passed at both levels, but the top's setup and hold at sign-off, +0.218 and
+0.102 ns, were under those of the build of 883fe39. The top's margins in
the Layout margins table went from 0.6 and 0.13 ns to 0.8 and 0.14 ns
(``eco_stage.rst``), which gave the release's +0.415 and +0.115 ns.

Against the sign-off of commit 883fe39
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 883fe39
     - Release 1.0
   * - Top setup, hold (sign-off)
     - +0.270, +0.105 ns
     - +0.415, +0.115 ns
   * - Lane setup, hold (sign-off)
     - +0.067, +0.038 ns
     - +0.067, +0.038 ns
   * - Flat ``func`` slow setup, fast hold
     - +0.122, +0.034 ns
     - +0.122, +0.073 ns
   * - Insertion, skew at the slow corner
     - 3.190, 0.420 ns
     - 2.913, 0.364 ns
   * - Top IR drop
     - 0.110%
     - 0.149%
   * - Top hold buffers
     - 5.52%
     - 5.93%
   * - Strap crossings without a via
     - 80
     - 0
   * - Top mutants caught (sign-off)
     - 29 of 30
     - 29 of 30, and the survivor fails ``check-census-pins``

The drop rose because the straps are 6 um wide instead of 10 um
(``top_power_grid.rst``), and stays far under the top's 1.0%.

Both levels were laid out a second time from the same committed files in
that build folder, by a make call from a checkout at another path, since
the stages' content stamps name their inputs' paths. Both came out with
final DEFs equal byte for byte to the signed-off ones, and the lane's views
equal to those in the hand-off folder.
