Hand-off views and their read-back
==================================

``make handoff`` writes the views for chip integration into
``$(BUILD)/handoff`` from the final databases of both levels, after
``lane-final lane-views top-final top-flat``. Every Liberty and SPEF comes
from a session of its own at one corner, on the level's ``final.def`` with
the corner's cell and SRAM Liberty, and no file is taken from a sign-off
folder. Each view is then read back in a session of its own, the clock
report and the top's Liberty are held to the project's own checks, and a
``MANIFEST`` lists each file with its size and sha256, the commit, and
whether the tree was clean.

In release 1.6 (commit faa293a) ``make handoff THREADS=8`` exited 0 after
94 s on the release build and started no layout stage. All 23 views
read back with no warning or error, the folder holds 283 MB, and the
``MANIFEST`` names faa293a and a clean tree (``release_1.6.rst``). Release
1.5 (commit 1b60ece) took 80 s and 281 MB.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 17 17 40

   * - File
     - Bytes, release 1.0 build
     - Bytes, release 1.4
     - Made by
   * - ``plh_lane/plh_lane.gds``
     - 32,765,438
     - 32,852,498
     - ``final.gds`` of the lane (KLayout merge of ``final.def`` with the
       kit's cells and the capture SRAM)
   * - ``plh_lane/plh_lane.lef``
     - 79,250
     - 80,751
     - ``write_abstract_lef -bloat_occupied_layers`` in
       ``flow/views.tcl``, TopMetal1 obstruction removed
   * - ``plh_lane/plh_lane_CORNER.spef`` (3)
     - 28,197,378 to 28,212,781
     - 28,286,608 to 28,302,072
     - ``extract_parasitics``, ``adjust_rc`` and ``write_spef`` in
       ``flow/handoff_spef.tcl`` (OpenROAD)
   * - ``plh_lane/plh_lane_CORNER.lib`` (3)
     - 562,969 to 571,867
     - 565,732 to 568,578
     - ``write_timing_model`` in ``flow/handoff.tcl`` on the lane's SPEF of
       the corner, constraints without ``set_driving_cell``
   * - ``plh_lane/plh_lane.v``
     - 5,421,859
     - 5,431,958
     - ``write_verilog`` of the final stage (72,364 leaf instances in
       release 1.4, and the capture SRAM, 26,465 other cells and 45,777 fill
       cells in release 1.0)
   * - ``plh_lane/plh_lane.MODE.sdc`` (2)
     - 84,382 and 84,561
     - 84,382 and 84,561
     - ``write_sdc`` in ``flow/handoff_sdc.tcl`` after the constraints are
       read on the lane with its slow SPEF
   * - ``plh_top/plh_top.gds``
     - 70,130,758
     - 67,106,098
     - ``final.gds`` of the top, with the lane's GDS merged into its four
       instances
   * - ``plh_top/plh_top.flat.v``
     - 39,624,102
     - 39,438,427
     - ``top-flat`` (both final netlists, flattened)
   * - ``plh_top/plh_top.v``
     - 7,684,406
     - 7,456,553
     - ``write_verilog`` of the top's final stage, lanes as instances of
       ``plh_lane``
   * - ``plh_top/plh_top.lef``
     - 166,711
     - 182,522
     - ``write_abstract_lef -bloat_occupied_layers`` in
       ``flow/handoff_abstract.tcl`` on the top's ``final.def``
   * - ``plh_top/plh_top_CORNER.spef`` (3)
     - 24,118,152 to 24,133,246
     - 21,625,576 to 21,639,033
     - as for the lane, the top's own nets ending at the lane pins (20,513
       in release 1.0, 19,674 in release 1.4's read-back)
   * - ``plh_top/plh_top_CORNER.lib`` (3)
     - 879,473 to 884,257
     - 930,420 to 932,036
     - ``write_timing_model`` in ``flow/handoff.tcl`` on both levels'
       netlists and hand-off SPEF of the corner, the lanes timed flat and
       the census banks from the kit's Liberty
   * - ``plh_top/plh_top.MODE.sdc`` (2)
     - 111,486 and 111,747
     - 112,006 and 112,267
     - as for the lane, with the lanes as blocks
   * - ``clock/insertion_CORNER.rpt`` (2), ``clock/against_checks.rpt``
     - 1,939 each, 5,165
     - 1,939 each, 5,165
     - ``checks/insertion.tcl`` on the hand-off netlists and SPEF, then
       ``checks/insertion_against.py``
   * - ``liberty_vs_flat_CORNER.rpt`` (2)
     - about 3,700 each
     - 3,683 and 3,682
     - ``checks/readback_liberty.tcl`` twice a corner, then
       ``checks/readback_ports.py``

Sign-off extracts each level once with OpenROAD, from the kit's rules
(``IHP_rcx_patterns.rules``, model 0, which the platform's
``rcx_patterns.rules`` equals) and with the cut resistances of the
technology LEF, and writes the slow corner's file with ``*C_UNIT 1.12 PF``
and the fast corner's with ``*C_UNIT 0.88 PF``. Every ground and coupling
capacitance is therefore scaled and no resistance is.
``flow/handoff_spef.tcl`` does the same, one session a corner. It reads the
kit's rules with model 0 and keeps the LEF's cut resistances, so the
platform's ``setRC.tcl``, whose via values would replace them, is not
sourced, and ``adjust_rc -res_factor 1.0`` scales ``-cc_factor`` and
``-gndc_factor`` by 1.12, 1.0 and 0.88. The typical files equal sign-off's
below the header, and every value of the slow and fast files is within
1e-5 of sign-off's scaled value, which is the rounding of six significant
digits. Both levels' Liberty models are written on the corner's own SPEF,
and the top's with the lanes read by ``read_spef -path`` as flat timing
reads them. The netlist session lacks supply ports, so the script creates
``VDD`` and ``VSS`` for the model's ``pg_pin`` groups, and the top's
abstract, which needs the DEF, is written in a session of its own.

Checks against the project's own
--------------------------------

``make handoff-clock`` times the insertion report on the hand-off's
netlists and SPEF at slow and fast and sets it against
``checks/insertion_CORNER.rpt`` of ``make signoff``, 28 figures a corner:
the insertion and skew of all sinks, and the earliest and latest arrival of
every group. ``make handoff-ports`` times the top's Liberty and flat timing
at each port at slow and fast, both from the clock edge at pin ``clk`` with
``constraints/plh_top.func.sdc``, and compares each port group of the
interface document's port table. Either target fails when a figure differs
by more than 0.01 ns, or when the project's report is missing. Lines of
release 1.4's ``clock/against_checks.rpt`` and
``liberty_vs_flat_slow.rpt`` (ns, Liberty minus flat)::

    slow: largest of 28 differences: +0.000 ns, all sinks insertion
    fast: largest of 28 differences: +0.000 ns, all sinks insertion

    group              dir bits  setup/latest     flat    diff  hold/earliest     flat    diff  largest bit diff
    rst_n              in     1        -0.253   -0.252  -0.002          2.140    2.139   0.002             0.002
    ch0_ready          out    1         4.117    4.112   0.005          3.701    3.700   0.002             0.005
    host_out_data      out   32         4.379    4.377   0.002          3.418    3.416   0.002             0.002
    scan_in            in    20        -0.386   -0.388   0.002          1.987    1.985   0.002             0.007
    scan_out           out   20         6.106    6.101   0.005          3.751    3.750   0.002             0.010
    largest difference of any bit: 0.0099 ns at scan_out[0]

At the fast corner every group is within 0.003 ns and the largest bit is
0.0046 ns (``scan_in[7]``). ``scan_en`` is untimed on both sides in
``func``.

Cause and fix
-------------

Each miss below failed, or would have failed, one of these comparisons.
Each fix stands in the present flow:

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Run
     - Miss
     - Cause
     - Fix
   * - Release 1.0 hand-off (03ba9ff)
     - Slow clock insertion on the hand-off views 2.748 ns against the
       check's 2.913 ns (0.165 ns under), fast 1.203 against 1.249 ns
     - Each level's three SPEF files held one nominal extraction by the
       layout tool
     - SPEF by OpenROAD with sign-off's corner scaling, each Liberty timed
       on its corner's SPEF, and the clock comparison added (release 1.1)
   * - Top model on the lane views of ``make lane-views``
     - 0.109 ns off flat timing at ``scan_out`` and 0.045 ns at
       ``scan_in`` at slow, 0.117 ns at the bit ``scan_out[12]``
     - Those views were written on the layout tool's own unscaled
       extraction, and these paths cross a lane
     - The hand-off's lane Liberty from the lane's hand-off SPEF, and from
       release 1.2 the lane views timed the same way, one corner a session
   * - Release 1.1 (1782984)
     - ``scan_out`` group's latest output 0.0119 ns late at slow (6.801
       against 6.789 ns at ``scan_out[13]``), most bits 10 to 14 ps late
       and 14.1 ps at ``scan_out[11]``
     - The lane's Liberty inside the top's model, with its own late arcs
       and a lumped load at the lane's pin, on top of the top's late arcs
     - The top's Liberty timed with the lanes flat (release 1.2), which
       gave 0.009 ns on a copy of the release 1.1 build
   * - Release 1.3 candidate (7ab3e11)
     - ``rst_n`` setup 0.0174 ns (slow) and 0.0171 ns (fast) off flat
       timing
     - ``rst_n`` drove a second load 735 um east along the south band, and
       the model, written without the chip's driver, times the pin's own
       net otherwise than flat timing does
     - An input whose net reaches more than one load gets one buffer at its
       pin at the end of the global-route stage (``rst_n`` and
       ``scan_en``), 0.004 ns in release 1.3
   * - First release 1.4 build (48f2443)
     - ``chN_ready`` 0.012 ns late at slow (``ch0_ready`` 0.0122 ns), four
       other output groups 0.0101 to 0.0103 ns, every group 0.004 to
       0.006 ns further off than in release 1.3
     - The clock tree's root stood 450 um north of the clock pin, at (56.2,
       451.5) um against (85.0, 39.9) um in release 1.3, and the pin drove
       that wire itself, so the model's clock arrived later than flat
       timing's (inputs' setup 0.008 ns early, hold and earliest arrivals
       0.008 to 0.009 ns late)
     - The clock-tree stage gives the clock pin one ``sg13g2_buf_16`` at the
       pin, which drives the root. From the same placement every group was
       within 0.005 ns and the largest bit 0.0099 ns
   * - First release 1.6 build (bdf215a)
     - SPEF read-back of both levels failed: 576 warnings at the top and
       1,001 at the lane, every other view clean
     - The read-back asked the timer for the net of every driver without
       parasitics, and each spare cell's output, which is left open, gave
       two warnings where it has no net
     - An open output counts among the drivers without a load, 0 warnings
       at both levels on the same build

Timing the top's Liberty with the lanes flat, on a copy of the release 1.1
build (ns, Liberty minus flat):

==============================  =========================  =========================
Figure                          Release 1.1                Lanes timed flat
==============================  =========================  =========================
``scan_out`` latest, slow       0.0119 (fail)              0.009
``scan_out`` largest bit, slow  0.0141 (``scan_out[11]``)  0.0117 (``scan_out[11]``)
``scan_in`` hold, slow          0.005                      0.002
``scan_out`` latest, fast       0.005                      0.003
largest bit, fast               -0.0088 (``scan_out[4]``)  0.0039 (``ch2_ready``)
every other group               0.006 at most              unchanged
==============================  =========================  =========================

The bits through a lane moved from 1.0 to 14.1 ps to 3.7 to 11.7 ps at
slow, since the lane's Liberty had been early at some of them
(``scan_out[4]``, ``[8]`` and ``[12]``) and late at most, and the top's own
chains 16 to 19 stayed at 5.9 to 11.5 ps. The group passed with 1 ps to
spare, and the rest is the top's late arcs (below). The top's abstract, the
lane's views and the SDC files stayed byte for byte as in the release, and
the area in the top's Liberty changed by 0.12 um2 (7,987,917.757 against
7,987,917.879).

Release 1.0 against release 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.4
   * - ``make handoff``, wall time
     - 39 s
     - 83 s
   * - Views read back, with no warning or error
     - 23 of 23
     - 23 of 23
   * - SPEF at the slow and fast corners
     - the nominal extraction
     - sign-off's, capacitance scaled by 1.12 and 0.88
   * - Slow insertion and skew, hand-off against the check (ns)
     - 2.748 against 2.913, 0.318 against 0.364
     - 3.120 against 3.120, 0.380 against 0.380
   * - Fast insertion and skew (ns)
     - 1.203 against 1.249, 0.152 against 0.175
     - 1.325 against 1.325, 0.200 against 0.200
   * - Largest of the 28 clock figures, slow and fast (ns)
     - -0.173, -0.063 (``u_lane1`` flops latest)
     - 0.000, 0.000
   * - Top Liberty against flat, largest group difference, slow and fast
       (ns)
     - 0.005 (``ch1_ready``), fast not compared
     - 0.005, 0.003
   * - Largest bit difference, slow and fast (ns)
     - 0.0075 (``scan_out[0]``), fast not compared
     - 0.0099 (``scan_out[0]``), 0.0046 (``scan_in[7]``)
   * - Leaf instances of the flat and of the hierarchical top
     - 468,735
     - 463,459
   * - Folder, with the read-back logs
     - 345 MB
     - 294 MB
   * - ``MANIFEST``
     - 03ba9ff, modified tree (``runs/signoff.csv`` rewritten by the
       sign-off run before it)
     - ce404ae, clean tree

The clock figures of release 1.0 were compared after its release, when the
clock comparison was written, on a copy of its hand-off.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Run
     - Wall time
     - Result
   * - ``THREADS=2`` on a copy of the clean signed-off build of 883fe39
     - 56 s
     - 23 views read back
   * - A clean checkout of 1f0fc4d with its own copy of that build
     - 87 s
     - 23 views read back, ``tree clean``. It rebuilt the two merged GDS
       and the flat netlist, whose rules compare file times, and no layout
       stage. Its outputs equal the first run's byte for byte, apart from
       the GDS date stamps (KLayout finds both layouts equal) and the timing
       lines of the read-back logs
   * - Release 1.0, 03ba9ff
     - 39 s
     - 23 views read back (``release_1.0.rst``)
   * - 5f7336f, scaled SPEF, ``THREADS=4`` on a copy of the release 1.0
       build
     - 109 s
     - pass, clock figures equal to the check, groups within 0.007 ns
       (``ch0_ready``) at slow and 0.004 ns at fast, largest bit -0.0117
       and -0.0119 ns (``scan_out[12]``), every other bit within 10.1 ps.
       304 MB with the read-back logs
   * - Release 1.1, 1782984
     - 61 s
     - stopped at the Liberty comparison (``scan_out`` 0.0119 ns). Clock
       3.454 and 1.405 ns, skew 0.329 and 0.143 ns, equal to the check.
       ``make handoff-readback handoff-manifest`` after it: 23 views, 0
       warnings, clean tree
   * - Lanes timed flat, ``THREADS=4`` on a copy of the release 1.1 build
     - 56 s, 22 s, under 1 s
     - every target passed, ``scan_out`` 0.009 ns at slow
   * - Release 1.2, 3ebb9c7
     - 82 s
     - pass, every group within 0.005 ns but ``scan_out`` 0.009 ns at slow,
       largest bit 0.0116 ns (``scan_out[11]``). Clock 3.620 and 1.425 ns,
       skew 0.338 and 0.174 ns
   * - Release 1.3 candidate, 7ab3e11
     -
     - failed at ``rst_n`` (0.0174 ns)
   * - Release 1.3, a70227e
     - 78 s
     - pass, ``rst_n`` 0.004 and 0.003 ns, every other group within
       0.006 ns but ``scan_out`` 0.009 ns at slow, largest bit 0.0118 ns
       (``scan_out[10]``). Clock 3.336 and 1.334 ns, skew 0.392 and
       0.196 ns
   * - First release 1.4 build, 48f2443
     -
     - failed at ``chN_ready`` (0.0122 ns)
   * - Release 1.4, ce404ae
     - 83 s
     - pass, every group within 0.005 ns at slow and 0.003 ns at fast,
       largest bit 0.0099 ns (``scan_out[0]``). Clock 3.120 and 1.325 ns,
       skew 0.380 and 0.200 ns
   * - 43e06c0, the clock-gated release candidate, ``THREADS=4`` on its
       own build
     - 90 s
     - pass, the same figures as release 1.5
   * - Release 1.5, 1b60ece
     - 80 s
     - pass, every group within 0.008 ns (``host_out_data``) at slow and
       0.003 ns at fast, largest bit 0.0102 ns (``scan_out[10]``). Clock
       3.838 and 1.513 ns, skew 0.341 and 0.147 ns, equal to the check
   * - First release 1.6 build, bdf215a
     - 100 s
     - failed at the SPEF read-back (open spare outputs); clock and Liberty
       comparisons passed
   * - Release 1.6, faa293a
     - 94 s
     - pass, every group within 0.008 ns (``host_out_data``) at slow and
       0.004 ns at fast, largest bit 0.0098 ns (``scan_out[5]``). Clock
       3.863 and 1.537 ns, skew 0.313 and 0.172 ns, equal to the check.
       SPEF read-back: 644 drivers without a load in the lane (612 spare
       outputs and the 32 of release 1.5) and 288 in the top, 0 warnings

The copies of the release 1.1 build ran with the eco stamps given to make
by ``-o``, since the specification's text had changed since 1782984 and
would otherwise have rerun the eco stages of both levels. Every release run
wrote a ``MANIFEST`` naming its commit and a clean tree, release 1.0 apart.

Dropped trials
--------------

The layout tool could not stand in for OpenROAD's extraction. It has no
``adjust_rc``, and its own extraction differs from sign-off's even when
scaled the same, with either via resistance. The scaled rows come from
copies of its SPEF with the ``*C_UNIT`` line edited by hand, timed with
``checks/insertion.tcl`` on the release 1.0 build. Its release hand-off
extracted after ``setRC.tcl``, which sets Via1 to 2 ohm where the
technology LEF gives 20. Insertion and skew in ns:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slow
     - Typical
     - Fast
   * - Sign-off's (``make check-insertion``, typical by ``make
       integration-tables``)
     - 2.913, 0.364
     - 1.831, 0.229
     - 1.249, 0.175
   * - Layout tool's extraction, nominal at every corner (release 1.0
       hand-off), dropped
     - 2.748, 0.318
     - 1.770, 0.218
     - 1.203, 0.152
   * - The same, capacitance scaled by 1.12 and 0.88, dropped
     - 2.888, 0.365
     - not run
     - 1.149, 0.135
   * - Layout tool's extraction with the LEF's cut resistances, scaled,
       dropped
     - 3.022, 0.421
     - 1.904, 0.273
     - 1.274, 0.185
   * - OpenROAD, scaled as sign-off (kept)
     - 2.913, 0.364
     - 1.831, 0.229
     - 1.249, 0.175

The typical figures of the kept row were timed by hand on that run's
typical SPEF, since ``make handoff`` compares the slow and fast corners
only. The top's Liberty timed through the lane's Liberty, as in release
1.1, was dropped for the lanes timed flat (table above). Upsizing the weak
drivers at the ends of ``scan_out[11]`` and ``scan_out[19]`` in the
model's session took 5 ps off their falling arcs' late offset and about
1 ps off their rising ones, so no layout change at the chain ends was made.

Late arcs of the timing models
------------------------------

The largest single bits that remain come from the timing models
themselves. On the release 1.1 hand-off, ``scan_out[11]`` was timed stage
by stage in flat timing, in a session like the one that writes the model
(top DEF, hand-off lane Liberty, top SPEF), and in the model, at set clock
transitions and loads (latest, ns):

=======================================  =================  ==========================
Session                                  Clock 0, no load   Clock 0.0586 ns, 0.010 pF
=======================================  =================  ==========================
flat timing                              5.6520             5.7333
model's session, lanes by their Liberty  5.6545             5.7357
top's Liberty                            5.6651             5.7435
=======================================  =================  ==========================

The stages in the top agree to the picosecond between flat timing and the
model's session, and OpenSTA (``sta``) gives flat timing within 0.5 ps of
the layout tool. The layout tool writes each output arc twice. The group
with an ``sdf_cond`` holds the early times and equals its session's timing
exactly (4.4823 ns at ``scan_out[16]``, a table point), and the other group
holds the late times, which the reader takes for setup. The late group
stands above the early one by a fixed amount per arc, the same at every
clock transition and load in its tables, from 0.4 to 13.5 ps in the top
and from 1.0 to 2.6 ps in the lane. The amount did not change with the
derates, with coupling capacitance kept, grounded or dropped, with reduced
parasitics or with any of the timer's settings that were tried. Written
without the SPEF it fell to 1.9 ps (rise) and 0.5 ps (fall) at
``scan_out[19]``, and with the parasitics of the three chain end nets of
``scan_out[11]`` left out it fell from 11.6 to 5.9 ps, so it grows with the
wires on the path, chain ends and clock tree alike. At ``scan_out[11]``
lane 2's hold buffer (``sg13g2_buf_1``) drives 0.048 pF out of the lane,
then an ``sg13g2_inv_2`` in the top drives 0.242 pF with a transition of
0.77 ns and an ``sg13g2_inv_4`` drives 0.172 pF. Its 14.1 ps were made up
of:

===================================================================  =====
Part                                                                 ps
===================================================================  =====
the top's late arcs above its session, at the table points           +11.3
the top's table interpolation between 0.0006 and 0.039 pF            -3.4
the lane's late arcs and the lumped load at the lane's pin           +2.4
the clock pin's wire, lumped into the model's pin capacitance        +2.4
===================================================================  =====

The clock pin's part is the clock driver 1.2 ps slower, its transition
0.0607 against 0.0586 ns. The lane's part went with the lanes timed flat.

The smaller differences were separated earlier, on the nominal hand-off of
883fe39, by moving the conditions onto the model's table points in both
sessions, on scratch copies of the constraints. The table gives the range
over bits (ps, Liberty minus flat) for the top's own ports and for
``scan_in`` and ``scan_out`` bits 0 to 15, whose paths cross a lane (Lane
columns), with inputs' setup and hold together. The conditions are as
constrained (``sg13g2_buf_4`` drivers, 10 and 20 fF loads), output loads at
the table point of 64.8 fF, input transitions of 0 (a table point), and
both at table points (0 ns, 0.54 fF). Late and early are the latest and
earliest output arrivals:

==============  ============  ============  ============  ============  =============  ============
Conditions      Top in        Top late      Top early     Lane in       Lane late      Lane early
==============  ============  ============  ============  ============  =============  ============
as constrained  -1.2 to +1.5  +2.3 to +4.8  -4.7 to -0.7  -3.1 to +4.1  +2.7 to +6.9   -4.8 to -0.9
loads 64.8 fF   -1.2 to +1.5  +2.6 to +6.8  -1.9 to +0.3  -3.1 to +4.1  +2.8 to +9.1   -2.8 to -0.9
transitions 0   -0.1 to +0.1  +1.8 to +6.0  -3.7 to +0.1  -1.0 to +1.1  +3.8 to +8.0   -3.8 to +0.2
both            -0.1 to +0.1  +3.2 to +7.9  -0.1 to 0.0   -1.0 to +1.1  +3.8 to +10.2  -1.8 to +0.4
==============  ============  ============  ============  ============  =============  ============

At the table points the top's inputs and earliest outputs agreed within 0.1
ps, so their differences were interpolation. Paths through a lane kept 1 to
2 ps, because the lane's own Liberty is looked up between its points, and
the latest outputs stayed 3.2 to 10.2 ps late. At ``ch0_ready`` the model's
late entry at zero clock transition and 0.54 fF was 3.3796 ns, against
3.3756 ns for the path timed without derates in a session like the one that
wrote the model (early entry 3.3731 ns), and the lookup added the model
pin's own 0.54 fF to the load, about 2.5 ps more. The model is late, which
is the safe side for the chip's setup checks.

Facts for integration
---------------------

The Liberty delay arcs (clock to output) carry no on-chip variation, and
the reader's derates apply to them. The setup and hold arcs already hold
the 5% derates of the constraints that the model was written with. With
the derates taken off both sides, the top's model and flat timing still
agree at the outputs but differ by 0.16 to 0.27 ns on the input setup and
hold figures (release 1.0's build).

Each SDC counts its port budgets from the clock arrival at one register
(``-reference_pin``), the register nearest the mean arrival of its level's
own registers at slow. In release 1.4 these are
``u_report.queue[342]$_DFFE_PP_/CLK`` in the top and
``u_rm_decoder.transform[0].butterfly_stage[0].line[4][6]$_DFF_P_/CLK`` in
the lane. Such a name contains brackets and a dollar sign, and the SDC
writes it in braces. On the release 1.0 build the hand-off picked
``u_rm_decoder.transform[1].butterfly_stage[0].line[2][8]`` in the lane,
and ``u_report.queue[23]`` in the top where sign-off picked
``u_report.queue[382]``. Those two registers' late clock arrivals on the
slow SPEF differ by 0.2 ps (2.7182 and 2.7184 ns), a tie that the two
timers break differently.

The top's LEF blocks all seven metal layers over the die. Its supply pins
are the TopMetal2 straps, which run across the die, and it has 261 signal
pins, as its Liberty has. The lane's LEF and Liberty have 179. The kit has
slow, typical and fast Liberty for both memories, so no figure rests on a
typical-only SRAM model. The memories' fast view is at -55 C, and the
cells' at -40 C.

Read-back
---------

``make handoff-readback`` reads each view in a session of its own
(``checks/readback.tcl``, GDS by ``checks/readback_gds.py``), and
``checks/readback.py`` judges each log. Any warning or error after the
context libraries are read, any failed check, or a session that stops
early gives a ``FAIL`` line, and the target fails after every view has been
read. In release 1.4:

.. list-table::
   :header-rows: 1

   * - View
     - Checked
     - Result
   * - GDS, both levels
     - one top cell of the design, every placed cell drawn, 4 ``plh_lane``
       and 8 census banks in the top, 1 capture buffer in the lane
     - pass
   * - LEF, both levels
     - read after the technology LEF, macro of class BLOCK with signal and
       supply pins
     - pass, 261 and 179 signal pins
   * - Liberty, 6
     - cell found in its library, one clock pin
     - pass, 0 warnings
   * - Netlists, 3
     - linked against the cell and SRAM Liberty (the hierarchical top with
       ``plh_lane.v``), no instance without a library cell
     - pass, flat and hierarchical top both 463,459 leaf instances
   * - SPEF, 6
     - read on the level's netlist, drivers without parasitics counted
     - pass, 0 unannotated drivers with a load
   * - SDC, 4
     - read on the level's netlist, warnings counted
     - pass, 0 warnings

In the lane 32 drivers have no parasitics: the capture buffer's port-A read
data (``A_DOUT``), which drive nets without load. The GDS merge drops the
orphan cell that the two memories' shared delay dummy once left in the
top's GDS, and no GDS has a second top cell.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Result
   * - ``make handoff-clock`` on a copy of the release 1.0 hand-off, whose
       SPEF is nominal
     - exit 2, 56 ``FAIL`` lines, all 28 figures at each corner
   * - ``make handoff-ports`` on a copy of the 5f7336f hand-off with the
       top's slow and fast Liberty of the release 1.0 hand-off
     - exit 2, 54 ``FAIL`` lines at slow and 46 at fast, largest group
       differences 0.416 ns at ``scan_out`` (slow) and 0.139 ns at
       ``scan_in`` (fast)
   * - ``make handoff-readback`` on a copy with the top's slow SPEF cut to
       half its size and the lane's ``func`` SDC given an input delay on a
       port ``cfg_missing``
     - exit 2, a ``FAIL`` line for each of the two views
   * - A lane SPEF cut cleanly before its 20,000th net, read by hand with
       the same two scripts
     - no error, and a fail on the count (6,584 loaded drivers
       unannotated)
   * - The GDS read-back given the lane's GDS as the top's
     - fail
   * - The port comparison with 161 ports missing from the Liberty side
     - fail

::

    FAIL slow: all sinks insertion 2.748 ns in the hand-off, 2.913 ns in the check
    FAIL group rst_n: setup/latest differs by 0.0485 ns, over 0.010 ns
    FAIL group rst_n: setup/latest differs by 0.0384 ns, over 0.010 ns
    FAIL plh_top/plh_top_slow_1p08V_125C.spef: 0 warnings, 2 errors; ... line 535681, syntax error at the end of the file.

Open
----

* Single bits of the top's Liberty stand up to 9.9 ps later than flat
  timing (``scan_out[0]``, slow). The tolerance of 10 ps holds each port
  group's figures, and single bits are reported but not held to it. The
  late arcs above cause it.
* ``make -n handoff`` lists every stage of both layouts, because each stage
  hangs on a content stamp that make can't judge without running it. The
  runs above started no layout stage.
* The clock comparison reads the insertion reports of the last ``make
  signoff`` (or ``make check-insertion``) and does not write them, so it
  fails after a layout change until sign-off has been run again.
* The typical corner is not compared, and the table-point separation was
  not repeated on the scaled views.

What earlier runs left open:

.. list-table::
   :header-rows: 1
   :widths: 20 54 26

   * - Run
     - Open
     - Since
   * - Release 1.0
     - The SPEF files held the nominal extraction
     - scaled from release 1.1
   * - Release 1.1
     - The top's sign-off read lane views on the layout tool's unscaled
       extraction, up to 0.117 ns off flat timing at slow on paths that
       cross a lane
     - lane views timed on the hand-off's SPEF from release 1.2, equal to
       the hand-off's lane Liberty apart from its header
   * - Release 1.1
     - ``scan_out`` group 0.0119 ns over the tolerance at slow
     - 0.009 ns in release 1.2, 0.005 ns in release 1.4
   * - 5f7336f
     - ``scan_out[12]`` 11.7 ps (slow, earliest) and 11.9 ps (fast, both
       figures) with the model early. Its path leaves lane 3 through the
       lane's output buffer, whose net of 0.193 pF runs on into the top,
       where a ``sg13g2_buf_1`` (``max_cap12``) drives 0.208 pF with a
       transition of 1.07 ns at slow. Not traced further
     - largest bit 0.0099 ns in release 1.4, and the model late
   * - Release 1.2
     - ``scan_out`` passed with 1 ps to spare, single bits up to 11.6 ps
       above flat timing
     - 0.005 ns and 9.9 ps in release 1.4
   * - Release 1.3
     - ``scan_out`` 0.009 ns at slow, largest bit 0.0118 ns
       (``scan_out[10]``)
     - 0.005 ns and 0.0099 ns in release 1.4
