Top clock tree, routing and insertion delay
===========================================

The top was built from the routed lane's views: four lane instances, eight
census banks, the tree from the south-west clock pin with clusters of 8,
160 um between buffers and ``-max_skew 0.3``, which balances against the
lanes' insertion delay from their views' clock tree paths.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow
     - Setup fast
     - Hold fast
   * - 8_repair (ideal clocks)
     - +1.165
     -
     -
     -
   * - 9_cts
     - +0.037
     - +0.221
     - +2.939
     - +0.056
   * - 10_global_route
     - +0.655
     - +0.281
     - +2.795
     - +0.087
   * - 12_final, outside the gate (extracted)
     - +0.555
     - +0.297
     - +2.890
     - +0.096

The tree has 529 buffers on 20 levels. Hold repair added 1,213 buffers after
the tree and 90 at global route. Detailed routing to TopMetal1 ended with 0
violations and 2.50 m of wire, and the GDS merged with the lane's GDS.

Insertion delay on the routed top, late arrivals at the slow corner, with
5% derates. A lane register's insertion is its lane pin's arrival plus the
lane's own tree (1.52 to 1.89 ns in the lane's final report, from its own
clock port), so the lane rows are estimates from the views.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow (ns)
     - Fast (ns)
   * - top registers
     - 2.71 to 3.01
     - 1.17 to 1.29
   * - census bank clock pins
     - 2.71 to 2.75
     - 1.17 to 1.18
   * - lane clock pins
     - 1.11 to 1.15
     - 0.49 to 0.51
   * - lane registers (pin plus the lane's tree)
     - about 2.8 to 3.0
     - about 1.2 to 1.3

Every sink is under the 5.1 ns limit, and the spread over both levels is
about 0.35 ns at the slow corner. Not checked: flat timing of both levels
with extracted parasitics, which alone gives the skew at the lane ports.

Open on this database: the top's grid adds TopMetal2 straps in the channels
between lanes 1 and 2 (VDD at y 1,294 and VSS at 1,306, 2 um apart over
2,300 um) and between lanes 2 and 3 (VSS at 1,838, 4.2 um from the VSS
strap at 1,823.78), below the kit's spacing and TM2.bR, and reports
TopMetal1 to TopMetal2 vias it could not place over census pair 2. The
top's DRC, LVS, IR and sign-off were not run.
