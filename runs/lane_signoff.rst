Lane sign-off
=============

Three runs of ``signoff run signoff/plh_lane.toml`` on routed lanes, each
in its own output folder. All were made
in a second checkout of the project, so ``lock`` had no locked limits and reads
N/A, and ``record`` fails until ``runs/signoff.csv`` has a row.

The first full run, on the 2,274.24 x 521.64 um lane with the 8-carrier RTL
at ``CARRIERS`` = 6, failed ``grid``: 98,834 supply pins of the fill were on
no net, since the fill was placed after the global connections. The route
stage now joins them. ``bench``, ``gatesim``, ``power`` and ``ir`` failed
there because the bench and its cases still used tags 6 and 7. DRC, LVS,
routing and antenna passed.

The last run (``so_lane_full``), on the 2,201.76 x 510.30 um lane from the
new RTL, passed 26 checks and failed three:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, corners, parasitics, electrical, clocks
     - pass: setup +0.170 ns, hold +0.013 ns (fast), clock latency 1.78 ns,
       skew 0.175 ns, port skew 0.098 ns, clock slew 54 ps
   * - placement, macros, grid, routing, antenna, drc, lvs
     - pass (DRC 1,102 s)
   * - power, ir
     - pass: 17.8 mW, static drop 0.068% (0.82 mV) with the sources at the
       crossings of the top's TopMetal2 straps
   * - bench, gatesim, coverage, equiv, rtl, crossings, sdc, constrained,
       exceptions
     - pass
   * - structure
     - fail: 11 unread inputs, ``cfg_wdata[10]`` to ``[15]`` and 5 more
       (RTL)
   * - mutants
     - fail: 70% caught, at least 85 needed (bench)
   * - record
     - error: no row in ``runs/signoff.csv``

``--only slack,electrical`` on the same lane (``so_lane``) gave the same
slacks. Hold at sign-off is 10 ps below the flow's final report (0.023 ns),
so the lane's hold margin is thin; the inputs of the capture buffer keep
0.13 ns or more.
