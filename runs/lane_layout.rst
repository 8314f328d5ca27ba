Lane clock tree, routing and GDS
================================

The lane now runs from placement to a final DEF, GDS and views:
``9_cts`` (tree from the clock pin, budgets from the mean arrival, setup
and hold repair at the slow and fast corners, detailed placement),
``10_global_route`` (Metal2 to Metal5, adjustments 0.65, 0.5, 0.15, 0.15,
repair on global-route parasitics), ``11_route`` (fill without decap cells,
detailed routing), ``12_final`` (extraction and reports), then
``final.gds`` by KLayout and the abstract and three timing views.

Tree: clusters of 8, 160 um between buffers (the builder's least is 40
rows), ``-max_skew 0.15``. It gave 1,006 buffers on 22 levels for 5,531
sinks, latency 1.70 to 1.81 ns and 116 ps of skew at the slow corner.
SRAM clock pins get 0.1 ns of extra hold uncertainty in the flow only, the
registers 0.03 ns of hold margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow
     - Setup fast
     - Hold fast
     - Utilization
   * - 8_repair (ideal clocks)
     - +0.159
     -
     -
     -
     - 54.0%
   * - 9_cts
     - +0.133
     - +0.131
     - +0.574
     - +0.039
     -
   * - 10_global_route
     - +0.136
     - +0.049
     - +0.589
     - +0.016
     - 55.8%
   * - 12_final (extracted)
     - +0.167
     - +0.148
     - +0.603
     - +0.023
     -

Global route left no overflow; detailed routing ended with 0 violations,
1.30 m of wire and 208,641 vias. The hold buffers are 213 (122 after the
tree, 90 at global route).

Three faults were found on the way and mended:

* The fill was placed after the global connections, so 98,834 supply pins
  of the fill were on no net (sign-off ``grid``). The route stage now joins
  the supplies after ``filler_placement``.
* The VSS TopMetal1 straps reached 0.63 um past the lane, because the vias
  on the edge rails at y = 0 and at the top edge pushed them out. The
  abstract's obstructions then reached into the channels, and at the top
  every lane's clock wire shorted against them (4 Metal2 shorts). The rows
  now stop one row inside the north and south edges, and the straps end on
  the edge.
* The abstract closed TopMetal1 over the whole lane, which left the top no
  layer over the lanes. The flow now takes the TopMetal1 obstruction out of
  the abstract; the straps stay as pins.

The GDS merge first failed on four empty bit-cell frames of the capture
buffer's own GDS; cells that are empty in the kit's files are now accepted,
and any other cell without a layout stops the merge.
