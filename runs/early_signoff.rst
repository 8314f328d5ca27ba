Early sign-off of both levels
=============================

``signoff run --early`` on the placed lane first failed the check ``sdc``:
the lane's limits give no ``[[timing.port]]``, so no port had a budget, and
the clock port had no driving cell. The lane's configuration now states the
project's budgets (``*`` 6.5 ns in and 6.4 ns out, ``hdr_*`` 7.0 ns out,
``scan_*`` 7.5 ns, all 15 ns in ``shift``, driver ``sg13g2_buf_4``, 10 fF),
and every SDC sets the driver on every input, the clock too. The top's
first run stopped because the lane's ``[[macro]]`` had a slow view only;
the flow now writes the lane's timing views at the slow, typical and fast
corners, one session each.

.. list-table::
   :header-rows: 1

   * - Level
     - Input
     - Before
     - After
   * - ``plh_lane``
     - ``8_repair.def``
     - FAIL (sdc 12 of 20)
     - PARTIAL (sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3)
   * - ``plh_top``
     - synthesized netlist
     - ERROR (no typical view of the lane)
     - PARTIAL (sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3)

These runs were made in a second checkout of the project, where ``lock`` had no
locked limits to compare and reads N/A.
