Post-route repair stage
=======================

Both levels pass through a post-route repair stage of their own, ``12_eco``
(``flow/eco.tcl``), between routing (11) and the final stage (13), written
in OpenROAD's commands. Before it, the lane's routed database went to the
final stage without any repair on its routed wires, and the top's repair
sat inside its route script, in one command of the router's own, so a late
fix meant rerouting. The stage's setup and hold margins are read from the
specification's Layout margins table, so its stamp follows
``doc/spec.rst``. They are 0.8 and 0.14 ns at the top, and 0.05 and
0.13 ns at the lane, with 0.05 and 0.065 ns on the paths from
``scan_in*`` (``lane_margins.rst``).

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
resized, and the routing and antenna violations. Hold counts 0.1 ns more at
the memories' clock pins, as in the clock-tree stage.

Three findings on the first builds of the stage shaped the rounds:

* One round was not enough at the top. The repair's own estimate reached
  +0.604 ns, but the new buffers' routed wires left +0.127 ns, on
  ``u_reset_ctrl.census_reset_n`` to ``u_census1.u_update_gate``, with a
  buffer of the smallest size driving 238 fF.
* A detailed route after a round can stop with violations left (205 in
  the first round), and the next extraction then saw shorts. The stage
  calls the router again, up to three times, until it is clean.
* Rounds that met the margins still left two or three buffers over 300 fF
  (441 fF at ``max_cap342/X`` at sign-off, which failed ``electrical``).
  Their nets ran 2,000 to 2,700 um for pins 240 to 330 um apart, because
  the router had led them round a census bank. The routed top had 13 such
  nets (``net7614`` 2,197 um for 568 um of extent). Routed again from
  scratch, all 13 went straight across (651 um), so the stage does that
  before the repair and after every round's route, for nets over three
  times their extent plus 200 um.

Release 1.4
-----------

The top's ``reports/eco.rpt`` of the release build::

    worst slack (ns), extracted    before    after
    slow setup                      1.124    0.913
    slow hold                       0.128    0.419
    fast setup                      3.060    2.966
    fast hold                      -0.010    0.141

    margins (ns): setup 0.8, hold 0.14
    cells added: 186 (170 hold buffers)
    cells resized: 158
    nets led round a blocked region, routed again first: 0
    nets routed again: 662
    routing violations: 0
    antenna violations: 1

The lane's ran two rounds, added 161 hold buffers and resized 67 cells,
with its scan inputs' hold from +0.050 to +0.069 ns and its other fast hold
from +0.056 to +0.131 ns in the flow's extraction, and left no routing or
antenna violation. The top's one antenna violation is ``cfg_addr[1]`` into
lanes 2 and 3, at a Metal3 ratio of 399 against 200, with each lane input's
gate area counted on every layer. The channel east of the lanes has no rows
for a diode. Sign-off's antenna check and the stricter deck of ``make
check-antenna-strict`` pass the GDS (``release_1.4.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.4
   * - Top setup, hold at sign-off
     - +0.415, +0.115 ns
     - +0.859, +0.125 ns
   * - Lane setup, hold at sign-off
     - +0.067, +0.038 ns
     - +0.039, +0.067 ns
   * - Top rounds, cells added (hold buffers), resized
     - 3, 281 (208), 218
     - 2, 186 (170), 158
   * - Lane cells added, resized
     - none, the stage left the lane as routed
     - 161 hold buffers, 67
   * - Top routing and antenna violations left
     - 0, 0
     - 0, 1 (``cfg_addr[1]``)
   * - Hold buffers, lane and top
     - 0.42%, 5.93%
     - 0.65%, 6.68%
   * - Flat ``func`` slow setup, fast hold
     - +0.122, +0.073 ns
     - +0.122, +0.116 ns

The lane's repair since release 1.1 follows from its margins by path
class, which ``lane_margins.rst`` derives. The top's sign-off setup rose
with the routing room of releases 1.1 to 1.4 (``top_routing_room.rst``).

Margins tried
-------------

The top's setup margin was first the 0.6 ns that its routed repair had used
(``top_routed_repair.rst``). Its hold margin went up as sign-off showed the
scan hops from ``u_report.queue`` to the census entries
(``u_census1.entry[59]`` and others) about 0.02 ns under the flow. The
first four rows ran sign-off's ``slack``, ``electrical`` and ``drc`` checks
of the top only, the last two its whole sign-off:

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
   * - hold 0.13 ns, same (taken then)
     - +0.365
     - +0.1208
     - pass
     - ``so_eco_top4``
   * - setup 0.6 and hold 0.13 ns on the grid placed from the block
       outlines (``top_power_grid.rst``, commit fad4861)
     - +0.218
     - +0.102
     - pass
     - clean sign-off
   * - setup 0.8 and hold 0.14 ns (taken, release 1.0)
     - +0.415
     - +0.115
     - pass
     - ``release_1.0.rst``

On the new grid the stage's report showed +0.697 ns of setup in the flow's
extraction, so sign-off's slow wires took 0.48 ns from the worst path
(census bank 2 to the report builder), which set the margin at 0.8 ns.
The top's hold buffers were 5.52% of its cell area on 883fe39, 5.72% on
the new grid and 5.93% in release 1.0.

At the lane, before release 1.1, no margin moved the binding paths. Its
worst setup and hold were both on scan inputs (``scan_in[3]`` to
``u_hdr_out.hdr_signal[2]``, ``scan_in[0]`` to
``u_rm_decoder.transform[1].butterfly_stage[0].line[8][8]``), whose
budgets of 0 and 7.5 ns leave a narrow window, and a buffer of the smallest
size costs them about 2.5 times as much setup at the slow corner as it gains
hold at the fast one. Every repair that changed the lane moved wires beside
their flops (the clock net ``clknet_leaf_194__00065_`` kept its wire and
gained 2 fF of coupling), and their hold at sign-off fell. Each row is
``make lane-final`` and ``signoff run signoff/plh_lane.toml --only
slack,electrical`` (``so_eco_lane1``, ``so_eco_lane2``, ``so_eco_lane_A``
to ``_F``), with the stage's first form of one round, a 15% limit margin and
a 10% antenna margin unless the row says otherwise. Every row passed
``electrical``.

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
   * - 0.05, 0.05, same, no limit or antenna margin (taken for release 1.0)
     - 0, 0
     - unchanged
     - unchanged

Any change of the lane also changed its timing views, and with them the
top's timing-driven placement. With the last two changed lanes, the top's
global-route stage stopped with 6 and 5 congested gcell edges (one or two
tracks over, at census banks and in the east strip), so release 1.0 kept
the lane as routed.

First build
-----------

The stage was first built with ``make lane-final lane-views top-final
top-flat THREADS=4`` on the sign-off build of commit 883fe39, whose lane
and top up to routing it kept. The top's ``reports/eco.rpt``::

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

The stage took 3 s at the lane and 50 s at the top. Against the sign-off
of 883fe39 (runs ``so_eco_lane_full``, ``so_eco_top_drc`` and
``checks_eco``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 883fe39
     - With the stage
   * - Lane setup, hold at sign-off
     - +0.067, +0.038 ns
     - +0.067, +0.038 ns
   * - Top setup, hold at sign-off
     - +0.270, +0.105 ns
     - +0.365, +0.121 ns
   * - Electrical, DRC, both levels
     - pass, 0
     - pass, 0
   * - Flat func, slow setup and fast hold
     - +0.122, +0.034 ns
     - +0.122, +0.061 ns
   * - Hold buffers, top and lane
     - 1,260 (5.52%), 219 (0.42%)
     - 1,311 (5.81%), 219 (0.42%)
   * - Insertion, skew at the slow corner
     - 3.190, 0.420 ns
     - 3.185, 0.407 ns

The lane's whole sign-off (``signoff run signoff/plh_lane.toml -j 4 --out
build/so_eco_lane_full``, 29 minutes) ended::

    SIGNOFF PASS plh_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Flat timing took the lane's parasitics from the clean sign-off, since the
lane was unchanged, and the top's from ``so_eco_top4``. On the same
netlists ``make check-scan-top check-reset-top`` passed (all 20 chains
after 3,964 shift cycles, all 7 control outputs known from the second reset
edge), and so did ``check-floorplan`` and ``check-topmetal2``.

Open
----

* The top's post-route repair leaves one antenna violation by its own
  count (``cfg_addr[1]``), which sign-off and the stricter deck pass.
* The stage may size or remove the top's pair buffers, and it kept all 220
  in release 1.4 (``top_routing_room.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Open before release 1.0
     - Since
   * - The top's global-route stage stopped on a few congested edges
       whenever the lane's timing views changed, so a lane that this stage
       changed could not go to the top
     - the routing room of release 1.1, after which the lane's repair came
       in (``lane_margins.rst``)
   * - The runs of the margin trials signed the top off only in part
       (``slack``, ``electrical`` and ``drc``)
     - whole sign-off from release 1.0 on
