Top sign-off
============

``signoff run signoff/plh_top.toml -D build=/var/cache/goosefish/flow3/build
--out /var/cache/goosefish/flow3/so_top -j 7``, from the project root, with
``patience = 2`` added to ``signoff/plh_top.toml`` because the decks read the
four lanes' layouts flat with the top.

First run (``so_top_run1``), on the database before the antenna repair:
stopped by hand after 6 minutes, once ``antenna`` had failed::

    fail nets: 3 nets break an antenna rule: net11788 on Metal4 at
      u_lane0/cfg_addr[3] (ratio 462.18, at most 200.00), net7748 on Metal4 at
      u_lane2/cfg_wdata[1] (ratio 205.61), net7780 on Metal4 at
      u_lane3/cfg_wdata[4] (ratio 228.59)

The lane's abstract gives each input's gate area on Metal5 only
(``ANTENNAGATEAREA 0.2132 LAYER Metal5``), so the router's check at the top
saw no gate under the top's Metal4 wires, while sign-off counts it there.
The top's route stage now adds each lane input's gate area without a layer
in its own session and runs ``repair_antennas`` (51 nets found, 0 left) and
detailed routing again (0 violations); ``--only antenna,slack,electrical``
then passed, and the whole run was started again.

Second run (``so_top``), on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, crossings, placement, equiv, rtl
     - pass
   * - antenna
     - pass
   * - parasitics, electrical, corners, slack
     - pass: setup +0.270 ns, hold +0.105 ns (the lanes by their views)
   * - routing, grid
     - pass
   * - bench, coverage, gatesim, mutants
     - pass
   * - power, ir
     - pass: worst static drop 0.98 mV on VDD (0.08%) and 1.03 mV on VSS
   * - constrained, clocks, exceptions, sdc, macros
     - pass
   * - lvs
     - error: ``inside/plh_lane: nothing shows that this macro is clean``
   * - drc
     - running at 05:13: the main decks (front, back, wells) and extra decks
       1, 2 and 4 finished with no item; extra decks 0, 3 and 5 still running
   * - levels, record
     - not reported yet; both are expected to fail (the lane's run is FAIL,
       and ``runs/signoff.csv`` has no row)

The ``lvs`` error and the ``levels`` check both look for an earlier run of
the lane whose inputs hold the digest of ``plh_lane/final.gds``. Sign-off
records a file's digest only when its path lies under the project's root,
and this run's build lies in ``/var/cache/goosefish/flow3/build``, so the
lane's whole run (``so_lane``) has no GDS digest at all. A run of the lane's
``drc`` and ``lvs`` alone was made with the same build named from the
project root (``-D build=doc/../../../var/cache/goosefish/flow3/build``) into
``so_lane_decks``, so that the top's LVS can see the lane's clean GDS. That run passed LVS
and DRC (853 s), and ``--only lvs`` of the top into ``so_top_lvs`` then
passed all 11 items (347 s), with ``plh_lane`` taken as clean from it. ``levels`` needs the lane's whole run to be
PASS or OPEN, which it is not (mutants, record).
