Lane port budgets against the top
=================================

The first lane budgets gave every input 6.5 ns and every output 6.4 ns in
``func``. With the four lane abstracts placed at the top, the top's part of
each path was measured at the slow corner (placement parasitics, ideal
clocks, timing views of the placed lane):

.. list-table::
   :header-rows: 1

   * - Ports
     - Top part, worst lane (ns)
     - First budget (ns)
     - Budget now (ns)
   * - ``in_``, ``rst_n`` (arrival at the lane pin)
     - 0.94 (lane 3)
     - 6.5
     - 6.5
   * - ``cfg_`` inputs
     - 3.74 (lane 3)
     - 6.5
     - 6.5
   * - ``scan_in``, ``scan_en``
     - 6.76 (lane 3)
     - 6.5
     - 7.5
   * - ``hdr_`` (after the lane pin)
     - 6.19 (lane 0)
     - 6.4
     - 7.0
   * - ``cfg_rvalid``, ``cfg_rdata``
     - 5.09 (lane 3)
     - 6.4
     - 6.4
   * - ``scan_out``
     - 6.94 (lane 3)
     - 6.4
     - 7.5

The scan ports fail the first budget because the top wires them straight to
its own pins on the south edge, with the top's 3.5 ns budget there and
about 3 ns of wire to the lanes' east edges. The header path carries the
top's event logic and left only 0.2 ns. After the change the lane placed
with +0.242 ns (``u_rm_decoder`` to ``scan_out``, the tail of chain 0),
against +0.673 ns before; every lane part is now at most the budget's
remainder. Hold was not judged: the clock tree does not exist yet.
