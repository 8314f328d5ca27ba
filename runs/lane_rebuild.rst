Lane rebuild with five-bit configuration data
=============================================

The lane was rebuilt from the current RTL (``cfg_wdata`` now 5 bits) with
the committed flow, unchanged, into ``/var/cache/goosefish/flow3/build``:
synthesis, floorplan to final DEF, GDS and the abstract and three timing
views, in about one minute on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow
     - Setup fast
     - Hold fast
   * - 9_cts
     - +0.053
     - +0.168
     - +0.572
     - +0.045
   * - 10_global_route
     - +0.070
     - +0.129
     - +0.591
     - +0.015
   * - 12_final (extracted)
     - +0.086
     - +0.200
     - +0.588
     - +0.050
   * - sign-off
     - +0.067
     - 
     - 
     - +0.038

Synthesis gave 22,303 cells (5,181 registers), one cell more than the
16-bit bus; the placed lane is at 54.00% of its 2,201.76 x 510.30 um
outline, and the routed lane has 26,465 cells (528,602 um2) and 219 hold
buffers (0.42% of cell area). The global route left no overflow after its
repair, detailed routing ended with 0 violations, and the tree's skew is
0.32 ns at the slow corner with 1.63 to 1.95 ns of insertion.

Three builds of experiments wrote through a link into this build folder
while the lane's sign-off ran. A separate rebuild gave the same final DEF
(sha256 05a3bb2c...), so the lane's layout is reproducible, but the GDS
written again carried new time stamps (960 bytes differ, every one in the
GDS time records). The GDS that the lane's sign-off read (0c4a1476...) was
put back, so that the top's ``levels`` check finds the same file.

The lane's whole sign-off is in ``lane_signoff.rst``.
