Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a fresh clone of
commit def61bf with an empty build folder. It synthesized and laid out the
lane to GDS and its views, built the top to GDS with the four lanes merged
in and its flat netlist, ran ``signoff run`` whole on the lane and then the
top, and then ``make -k checks``. The target exited 0 after about 39
minutes, of which the layout of both levels took under two and the two
sign-off runs 17 minutes each (DRC 916 s at the lane). The figures went to
``runs/signoff.csv``, which is committed.

::

    SIGNOFF PASS plh_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS plh_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. ``levels`` is
not applicable at the lane, which holds no hardened block; at the top it
passed on the lane's report of the same build. Both runs judged setup and
hold in ``func`` and ``shift`` at the slow, typical and fast corners.

Lane report, in the order the checks finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  structure    6 of 6 items passed, 21 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  corners      12 of 12 items passed, 94 s
    PASS  electrical   19 of 19 items passed, 96 s
    PASS  slack        30 of 30 items passed, 99 s
    PASS  clocks       10 of 10 items passed, 190 s
    PASS  routing      6 of 6 items passed, 207 s
    PASS  lvs          10 of 10 items passed, 249 s
    PASS  bench        15 of 15 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 349 s
    PASS  mutants      2 of 2 items passed, 406 s
    PASS  ir           2 of 2 items passed, 486 s
    PASS  drc          3 of 3 items passed, 916 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack (worst corner and mode)
     - +0.067 ns
     - +0.270 ns (lanes by their timing views)
   * - Hold slack
     - +0.038 ns
     - +0.105 ns
   * - Clock latency, skew, port skew
     - 1.863, 0.173, 0.079 ns
     - 2.903, 0.251, 0.130 ns
   * - Clock slew
     - 60.5 ps
     - 57.0 ps
   * - Static IR drop
     - 0.071%
     - 0.110%
   * - Power
     - 17.79 mW
     - 83.92 mW (lanes included)
   * - Outline, utilization in sign-off
     - 2,201.76 x 510.30 um, 56.45%
     - 3,577.92 x 2,385.18 um
   * - Synthesized cells, registers
     - 22,302, 5,181
     - 10,932, 2,121
   * - Mutants caught, all and control
     - 100%, 95%
     - 90%, 95%
   * - Coverage, lines and branches
     - 100%, 99.5%
     - 100%, 98.3%
   * - DRC
     - 0
     - 0

The project's checks on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, ``func``
     - slow setup +0.122, hold +0.236 ns; fast setup +3.041, hold +0.034 ns
   * - flat timing, ``shift``
     - slow setup +25.635, hold +0.236 ns; fast setup +28.333, hold +0.034 ns
   * - insertion and skew, 22,877 flop and SRAM clock pins
     - slow 3.190 ns, skew 0.420 ns; fast 1.304 ns, skew 0.220 ns
   * - hold buffers
     - lane 0.42%, top 5.52% of standard-cell area
   * - lane utilization and channels
     - 54.00% placed, channels 34.02 um
   * - TopMetal2 spacing
     - 54 lines, none too close
   * - grid current density
     - worst 9.8% of the limit (top Metal1)
   * - scan shift
     - lane 4 chains of 1,295 or 1,296 flops, top 20 chains, all pass
   * - four-state reset
     - lane 2 and top 7 control outputs known and correct after reset

Repeat against the record
-------------------------

``make signoff THREADS=8`` ran again on a fresh clone of commit e367f6e,
which holds the record, in about 37 minutes, with the lane signed off
before the top was built on its views. It exited 0::

    SIGNOFF PASS plh_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS plh_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed at both levels, every figure above came out the same, and
the checks, now with the census bank testbench, all passed::

    all 4 chains pass after 3916 shift cycles
    all 20 chains pass after 3964 shift cycles
    all 2 control outputs pass, reset of 8 edges and 600 edges after it
    all 7 control outputs pass, reset of 8 edges and 600 edges after it
    PASS census bank: 1139995 updates and 24550 reads checked in 4711387 cycles

An earlier clean run of commit a464593, before the lane's new bench cases,
gave the same layout figures, with the lane ``OPEN`` on its mutants (24 of
30) and on the missing record, and the top ``OPEN`` on ``levels`` and its
record.

Top testbench cases
-------------------

Commit 883fe39 added three top testbench cases (a restart by one score step
at offset 1, eight searching candidates filling every capture slot of each
lane, census reads one to three cycles after an update). ``make signoff
THREADS=8`` on a fresh clone of it exited 0 in about 33 minutes::

    SIGNOFF PASS plh_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS plh_top: 31 passed; not applicable: frozen, rebuilt, faults

The top now catches 29 of 30 mutants and 20 of 20 in control logic (90% and
95% before); every other figure is unchanged. The survivor is a census
SRAM's read enable held high during a write, whose read data the engine
never loads.
