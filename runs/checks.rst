Project checks and their failing runs
=====================================

``make signoff`` builds both levels to GDS (lane, views, top, flat
netlist), runs ``signoff run`` on the lane and then the top, each into
``$(BUILD)/signoff/LEVEL``, and then ``make -k checks``. Every step runs and
any failure fails the target. The checks read the sign-off runs' own
netlists (``layout/final.v``), parasitics and drop-analysis currents.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result on this build
   * - ``check-flat-MODE-CORNER`` (func, shift; slow, fast)
     - ``checks/flat_timing.tcl`` with ``checks/flat.tcl``
     - func slow setup +0.122, hold +0.236; func fast setup +3.041, hold
       +0.034; shift slow +25.635, +0.236; shift fast +28.333, +0.034 ns
   * - ``check-insertion-CORNER``
     - ``checks/insertion.tcl``, report ``$(BUILD)/checks/insertion_CORNER.rpt``
     - slow 3.190 ns, skew 0.420 ns; fast 1.304 ns, skew 0.220 ns, over
       22,877 flop and SRAM clock pins
   * - ``check-hold-buffers``
     - ``checks/hold_buffers.py``
     - lane 0.42%, top 5.52% of standard-cell area
   * - ``check-floorplan``
     - ``checks/floorplan.py``
     - lane 54.00% placed; channels 34.02 um
   * - ``check-topmetal2``
     - ``checks/tm2_spacing.py``
     - 54 lines, none closer than 5 um where one is over 5 um wide and
       they run together over 50 um
   * - ``check-em``
     - ``checks/em.py``
     - lane: worst Metal1 8.6%, Via1 to Via4 2.2%, TopVia1 1.6% of the
       technology LEF's DCCURRENTDENSITY; top: see the sign-off summary

The flat checks were run through make with ``SIGNOFF_OUT`` pointing at
links to this run's sign-off folders (``so_lane``, ``so_top``).

Failing runs on bad inputs
--------------------------

Each script was run once on an input made wrong on purpose, and failed
(exit 1):

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Output
   * - flat_timing.tcl
     - top SDC with the period cut to 8.0 ns
     - ``flat func slow: setup -0.670 ns, hold 0.222 ns``, error
   * - insertion.tcl
     - top SDC with 2.5 ns of clock source latency
     - ``all sinks 22877: insertion 5.672 ns (limit 5.1), skew 0.447 ns``, error
   * - hold_buffers.py
     - top DEF with every repair buffer renamed as a hold buffer
     - ``5819 hold buffers ... 17.50%``, FAIL
   * - floorplan.py
     - top DEF with lane 3 moved 5 um north
     - ``channel between u_lane2 and u_lane3 is 39.02 um, at most 35.0 um``
   * - tm2_spacing.py
     - the previous top grid (flow2 ``5_pdn.def``)
     - VDD and VSS 2.00 um apart over 2,303.8 um; VSS 4.22 um apart over
       2,306.9 um
   * - em.py
     - the lane's VDD currents times 30
     - ``VDD Metal1 ... 2.5930 mA/um, limit 1.0``

The inputs and outputs are in ``/var/cache/goosefish/flow3/exp/demo``. The flat-timing and insertion
failures were run on the top's parasitics from an extraction of my own
(nominal rules), since the top's sign-off had not yet written its own.

Limits of the checks
--------------------

* Insertion and skew are taken on late arrivals with the SDC's 5% derates;
  the spread of early to late is not counted as skew.
* em.py takes a segment of a wire that is not in the DEF's supply wires
  (cell and block pins) at the net's narrowest wire on that layer, and a via
  it cannot find as one cut; Metal4 segments inside the SRAMs' pins are not
  judged (288 on the lane's VDD).
* The lane utilization is read from the placed lane (``8_repair.def``), as
  the floorplan derives it; the routed lane is higher with the tree and hold
  buffers.
