Lane sign-off
=============

``signoff run signoff/plh_lane.toml -D build=/var/cache/goosefish/flow3/build
--out /var/cache/goosefish/flow3/so_lane -j 7`` on the rebuilt lane, from
the project root, in about 23 minutes (DRC 1,321 s).

::

    SIGNOFF FAIL plh_lane (not signed off): 28 passed; failed: mutants, record;
      not applicable: frozen, rebuilt, levels, faults

Every physical check passed: ``structure`` (the unread ``cfg_wdata`` bits
are gone), placement, macros, grid, routing, antenna, DRC (0), LVS, power
17.79 mW, IR drop 0.071% (0.86 mV), timing at every corner and mode
(setup +0.067 ns, hold +0.038 ns), clocks (latency 1.86 ns, skew 0.173 ns,
port skew 0.079 ns, clock slew 60 ps), electrical, sdc and constraints.
The bench, gate-level simulation, coverage, equivalence and RTL checks
passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - mutants
     - 76.7% caught, 23 of 30 (at least 85%)
     - the lane bench misses mutants in ``plh_capture`` and ``plh_esn0``
       (survivors 30, 103, 105, 108 and others); a bench matter
   * - record
     - error: ``runs/signoff.csv`` has no row for ``plh_lane``
     - the figures must be recorded with ``--record`` and committed; not done
       here

Against the previous lane (16-bit ``cfg_wdata``): setup +0.170 to +0.067 ns,
hold +0.013 to +0.038 ns, cells 22,302 (synthesis) either way.

Since the lane's verdict is FAIL and no pending list names these items,
the top's ``levels`` check cannot pass on this lane.
