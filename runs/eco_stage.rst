Post-route repair stage
=======================

The lane's routed database went to the final stage without any repair on
its routed wires, and the top's repair sat inside its route script, in one
command of the router's own. Both levels now pass through a stage of their
own, ``12_eco`` (``flow/eco.tcl``), between routing (11) and the final
stage (13), written in OpenROAD's commands. Its setup and hold margins are
read from the Layout margins table of the specification, so the stage's
stamp follows ``doc/spec.rst``.

What the stage does
-------------------

The stage reads the routed DEF with both corners, extracts the routed wires
with the kit's rules and reports slack. It then takes out the fill and
repairs in rounds: ``repair_design`` against a load limit of 260 fF,
``repair_timing -setup`` and ``repair_timing -hold`` with the margins of the
table (hold only at ends that miss it), ``detailed_placement`` with the
untouched cells locked, ``odb::dbWire_destroy`` on every net whose pins
changed or moved, an incremental global route and ``detailed_route``. A new
extraction ends each round, and the rounds go on while setup, hold or a
slew or load limit of a standard cell misses, eight at most. Fill goes back
in, the lanes' input gate area is put on every layer at the top,
``repair_antennas`` and ``detailed_route`` run again, and
``check_antennas`` counts what is left. ``reports/eco.rpt`` gives slack
before and after at both corners, each round, the cells added, removed and
resized, and the routing and antenna violations.

Three findings shaped the rounds:

* One round was not enough at the top. The repair's own estimate reached
  +0.604 ns, but the new buffers' routed wires left +0.127 ns, on
  ``u_reset_ctrl.census_reset_n`` to ``u_census1.u_update_gate``, with a
  buffer of the smallest size driving 238 fF.
* A detailed route after a round can stop with violations left (205 in
  the first round, DRT-9910), and the next extraction then saw shorts. The
  stage calls the router again, up to three times, until it is clean.
* Rounds that met the margins still left two or three buffers over 300 fF
  (441 fF at ``max_cap342/X`` at sign-off, which failed ``electrical``).
  Their nets ran 2,000 to 2,700 um for pins 240 to 330 um apart, because
  the router had led them round a census bank. The routed top already had
  13 such nets (``net7614`` 2,197 um for 568 um of extent). Routed again
  from scratch, all 13 went straight across (651 um), so the stage does
  that before the repair and after every round's route, for nets over
  three times their extent plus 200 um.

Margins
-------

The top's setup margin is the 0.6 ns that its routed repair had used
(``runs/top_routed_repair.rst``). Its hold margin went up as sign-off
showed the scan hops from ``u_report.queue`` to the census entries
(``u_census1.entry[59]`` and others) about 0.02 ns under the flow:

.. list-table::
   :header-rows: 1

   * - Top stage
     - Sign-off setup
     - Sign-off hold
     - Electrical
     - Run
   * - hold 0.11 ns, five rounds, routes left open between rounds, no check
       of limits
     - +0.295
     - +0.1055
     - pass
     - ``so_eco_top1``
   * - hold 0.11 ns, each route clean, rounds end on margins only
     - +0.294
     - +0.1039
     - 3 slew, 2 load over
     - ``so_eco_top2``
   * - hold 0.12 ns, rounds end on limits too, detours routed again
     - +0.355
     - +0.1029
     - pass
     - ``so_eco_top3``
   * - hold 0.13 ns, same (taken)
     - +0.365
     - +0.1208
     - pass
     - ``so_eco_top4``

At the lane no margin moved the binding paths. Its worst setup and hold are
both on scan inputs (``scan_in[3]`` to ``u_hdr_out.hdr_signal[2]``,
``scan_in[0]`` to ``u_rm_decoder.transform[1].butterfly_stage[0].line[8][8]``),
whose budgets of 0 and 7.5 ns leave a narrow window, and a buffer of the
smallest size costs them about 2.5 times as much setup at the slow corner
as it gains hold at the fast one. The repair left them alone, but every
repair that changed the lane moved wires beside their flops (the clock net
``clknet_leaf_194__00065_`` kept its wire and gained 2 fF of coupling), and
their hold at sign-off fell:

.. list-table::
   :header-rows: 1

   * - Lane margins (setup, hold) in ns, and repair
     - Cells added, resized
     - Sign-off setup
     - Sign-off hold
   * - routed, no repair (883fe39)
     - 
     - +0.0669
     - +0.0376
   * - 0.1, 0.05, hold padded
     - 141, 14
     - +0.0668
     - +0.0347
   * - 0.1, 0.08, hold padded within the setup margin
     - 373, 23
     - +0.0680
     - +0.0360
   * - 0.09, 0.03, same
     - 48, 9
     - +0.0667
     - +0.0375
   * - 0.09, 0.05, same
     - 140, 14
     - +0.0668
     - +0.0347
   * - 0.09, 0.065, same
     - 213, 18
     - +0.0672
     - +0.0348
   * - 0.1, 0.1, same
     - 558, 32
     - +0.0679
     - +0.0351
   * - 0.09, 0.08, only ends that miss the hold margin
     - 4, 5
     - +0.0670
     - +0.0378
   * - 0.05, 0.05, same, no limit margin, antenna margin 10%
     - 0, 0 (9 nets bridged)
     - +0.0670
     - +0.0378
   * - 0.05, 0.05, same, no limit or antenna margin (taken)
     - 0, 0
     - unchanged
     - unchanged

Each row is ``make lane-final`` and ``signoff run signoff/plh_lane.toml
--only slack,electrical`` in ``/var/cache/goosefish/eco/build``
(``so_eco_lane1``, ``so_eco_lane2``, ``so_eco_lane_A`` to ``_F``), with the
stage's first form of one round, a 15% limit margin and a 10% antenna
margin unless the row says otherwise.
Every row passed ``electrical``. Any change of the lane also changes its
timing views, and with them the top's timing-driven placement: with the
last two changed lanes, the top's global-route stage stopped with 6 and 5
congested gcell edges (one or two tracks over, at census banks and in the
east strip). The lane's margins are therefore the ones that its routed
database already meets, it passes sign-off's limits and antenna check
without a margin, and the stage leaves its database byte for byte as
routed.

Results
-------

Built with ``make lane-final lane-views top-final top-flat THREADS=4`` in
``/var/cache/goosefish/eco/build``; the lane and the top up to routing are
the same as in the clean sign-off of commit 883fe39.

Top's ``reports/eco.rpt``::

    worst slack (ns), extracted    before    after
    slow setup                      0.034    0.607
    slow hold                       0.245    0.383
    fast setup                      3.089    3.082
    fast hold                       0.048    0.131

    round     changes slow setup  slow hold fast setup  fast hold   limits
    1             415      0.184      0.377      3.084      0.070        2
    2              17      0.607      0.383      3.082      0.129        0
    3               1      0.607      0.383      3.082      0.131        0

    cells added: 268 (187 hold buffers)
    cells resized: 164
    nets led round a blocked region, routed again first: 13
    routing violations: 0
    antenna violations: 0

Hold here counts 0.1 ns more at the census banks' clock pins, as in the
clock-tree stage. The stage took 3 s at the lane and 50 s at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (883fe39)
     - After
     - Run
   * - Lane setup, hold at sign-off
     - +0.067, +0.038 ns
     - +0.067, +0.038 ns
     - ``so_eco_lane_full``
   * - Top setup, hold at sign-off
     - +0.270, +0.105 ns
     - +0.365, +0.121 ns
     - ``so_eco_top_drc``
   * - Electrical, both levels
     - pass
     - pass
     - ``so_eco_lane_full``, ``so_eco_top_drc``
   * - DRC, lane and top
     - 0, 0
     - 0, 0
     - ``so_eco_lane_full``, ``so_eco_top_drc``
   * - Flat func, slow setup
     - +0.122 ns
     - +0.122 ns
     - ``make check-flat``, ``checks_eco``
   * - Flat func, fast hold
     - +0.034 ns
     - +0.061 ns
     - ``make check-flat``, ``checks_eco``
   * - Top hold buffers
     - 1,260, 5.52%
     - 1,311, 5.81%
     - ``make check-hold-buffers``
   * - Lane hold buffers
     - 219, 0.42%
     - 219, 0.42%
     - ``make check-hold-buffers``
   * - Insertion, skew at the slow corner
     - 3.190, 0.420 ns
     - 3.185, 0.407 ns
     - ``make check-insertion``, ``checks_eco``

The lane's whole sign-off (``signoff run signoff/plh_lane.toml -j 4 --out
build/so_eco_lane_full``, 29 minutes) ended::

    SIGNOFF PASS plh_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Flat timing took the lane's parasitics from the clean sign-off, since the
lane is unchanged, and the top's from ``so_eco_top4``, whose layout is the
same as the committed flow's. On the same netlists ``make check-scan-top
check-reset-top`` passed (all 20 chains after 3,964 shift cycles, all 7
control outputs known from the second reset edge), and so did
``check-floorplan`` and ``check-topmetal2``.

With the new grid
-----------------

The figures above were made on the previous TopMetal2 grid. On the grid
placed from the block outlines (``top_power_grid.rst``) the top's layout
changed, and a clean sign-off with margins of 0.6 and 0.13 ns read setup
+0.218 ns and hold +0.102 ns, under the +0.270 and +0.105 ns of the build
of 883fe39. The stage's report showed +0.697 ns of setup in the flow's
extraction on that build, so sign-off's slow wires took 0.48 ns from the
worst path (census bank 2 to the report builder). The specification's
Layout margins table now gives the top 0.8 ns of setup and 0.14 ns of hold.
In release 1.0 the stage ran three rounds at the top (281 cells added, 208
of them hold buffers, and 218 resized, with no routing or antenna
violation left) and left the lane unchanged:

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - 883fe39
     - New grid, 0.6 and 0.13 ns
     - Release 1.0, 0.8 and 0.14 ns
   * - Setup, ``func``, slow
     - +0.270 ns
     - +0.218 ns
     - +0.415 ns
   * - Hold, fast
     - +0.105 ns
     - +0.102 ns
     - +0.115 ns
   * - Hold buffers
     - 5.52%
     - 5.72%
     - 5.93%

The release's whole sign-off of both levels passed (``release_1.0.rst``).

Open
----

* The top's global-route stage stops on a few congested edges whenever the
  lane's timing views change, so a lane that this stage does change cannot
  go to the top until that gate has room.
* The runs of this record before release 1.0 signed the top off only in
  part (``slack``, ``electrical`` and ``drc``).
