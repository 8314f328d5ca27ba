Hand-off views and their read-back
==================================

``make handoff`` builds ``$(BUILD)/handoff`` from the final databases of both
levels, after ``lane-final lane-views top-final top-flat``. It was first run
with ``THREADS=2`` on a copy of the clean signed-off build of commit 883fe39,
and again from a clean checkout of commit 1f0fc4d with its own copy of that
build. The second run rebuilt the two merged GDS files and the flat netlist,
whose rules compare file times and so see the fresh checkout as newer, and
no stage of either layout. Its outputs equal the first run's byte for byte,
apart from the GDS date stamps (KLayout finds both layouts equal) and the
timing lines of the read-back logs.

The latest run wrote each corner's SPEF with sign-off's scaling, as the
section on parasitics below describes. It ran with ``THREADS=4`` on
``/var/cache/goosefish/h-spef/build``, a copy of the release 1.0 build of
commit 03ba9ff, and its ``MANIFEST`` names commit 5f7336f with a clean tree.
No layout stage ran. The figures below are from that run unless a section
says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Result
   * - ``make handoff BUILD=build THREADS=2``, copied build, views present
     - 56 s
     - 23 views read back, all pass
   * - the same from a clean checkout, ``MANIFEST`` says ``tree clean``
     - 87 s
     - 23 views read back, all pass
   * - ``make handoff THREADS=4`` with scaled SPEF, copy of the release build
     - 109 s
     - 23 views read back, all pass, clock and ports within 0.01 ns of the
       project's checks at slow and fast

Release 1.1
-----------

On a clean checkout of commit 1782984, after ``make signoff``, ``make
handoff THREADS=8`` wrote every view in 61 s and stopped at the comparison
of the top's Liberty with flat timing: at the slow corner the model gives
the ``scan_out`` group's latest output 0.0119 ns later than flat timing
(6.801 against 6.789 ns; 0.0141 ns at ``scan_out[11]``), over the tolerance
of 0.01 ns. Every other group agrees within 0.01 ns at both corners, and the
fast corner's largest difference is 0.005 ns at a group and 0.009 ns at a
bit. The model is late there, the safe side for the chip's setup. The clock
report equals the project's insertion check to the last digit at both
corners (3.454 and 1.405 ns, skew 0.329 and 0.143 ns). ``make
handoff-readback`` and ``make handoff-manifest``, run after it, read back
all 23 views (0 warnings, 0 errors) and wrote a ``MANIFEST`` naming commit
1782984 with a clean tree.

Views and how they are made
---------------------------

Every Liberty and SPEF comes from a session of its own at one corner, on the
level's ``final.def`` with the corner's cell and SRAM Liberty. No file is
taken from a sign-off folder.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Made by
   * - ``plh_lane/plh_lane.gds``
     - 32,765,438
     - ``final.gds`` of the lane (KLayout merge of ``final.def`` with the kit's cells and the capture SRAM)
   * - ``plh_lane/plh_lane.lef``
     - 79,250
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/views.tcl``, TopMetal1 obstruction removed
   * - ``plh_lane/plh_lane_CORNER.spef`` (3)
     - 28,197,378 to 28,212,781
     - ``extract_parasitics``, ``adjust_rc`` and ``write_spef`` in ``flow/handoff_spef.tcl`` (OpenROAD)
   * - ``plh_lane/plh_lane_CORNER.lib`` (3)
     - 562,969 to 571,867
     - ``write_timing_model`` in ``flow/handoff.tcl`` on the lane's SPEF of the corner, constraints without ``set_driving_cell``
   * - ``plh_lane/plh_lane.v``
     - 5,421,859
     - ``write_verilog`` of the final stage (the capture SRAM, 26,465 other cells and 45,777 fill cells)
   * - ``plh_lane/plh_lane.MODE.sdc`` (2)
     - 84,382 and 84,561
     - ``write_sdc`` in ``flow/handoff_sdc.tcl`` after the constraints are read on the lane with its slow SPEF
   * - ``plh_top/plh_top.gds``
     - 70,130,758
     - ``final.gds`` of the top, with the lane's GDS merged into its four instances
   * - ``plh_top/plh_top.flat.v``
     - 39,624,102
     - ``top-flat`` (both final netlists, flattened)
   * - ``plh_top/plh_top.v``
     - 7,684,406
     - ``write_verilog`` of the top's final stage, lanes as instances of ``plh_lane``
   * - ``plh_top/plh_top.lef``
     - 166,711
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/handoff_abstract.tcl`` on the top's ``final.def``
   * - ``plh_top/plh_top_CORNER.spef`` (3)
     - 24,118,152 to 24,133,246
     - as for the lane, the top's own 20,513 nets ending at the lane pins
   * - ``plh_top/plh_top_CORNER.lib`` (3)
     - 879,473 to 884,257
     - ``write_timing_model`` in ``flow/handoff.tcl`` on both levels' netlists and hand-off SPEF of the corner, lanes timed flat and census banks from the kit's Liberty
   * - ``plh_top/plh_top.MODE.sdc`` (2)
     - 111,486 and 111,747
     - as for the lane, with the lanes as blocks
   * - ``clock/insertion_CORNER.rpt`` (2), ``clock/against_checks.rpt``
     - 1,939 each, 5,165
     - ``checks/insertion.tcl`` on the hand-off netlists and SPEF, then ``checks/insertion_against.py``
   * - ``liberty_vs_flat_CORNER.rpt`` (2)
     - about 3,700 each
     - ``checks/readback_liberty.tcl`` twice a corner, then ``checks/readback_ports.py``

The folder holds 304 MB with the read-back logs. ``MANIFEST`` lists each file
with its size and sha256, the commit, and whether the tree was clean.

Parasitics at each corner
-------------------------

Until this run each level's three SPEF files held one nominal extraction by
the layout tool. Sign-off extracts each level once with OpenROAD, from the
kit's rules (``IHP_rcx_patterns.rules``, model 0, which the platform's
``rcx_patterns.rules`` equals) and with the cut resistances of the
technology LEF. It then writes the slow corner's file with
``*C_UNIT 1.12 PF`` and the fast corner's with ``*C_UNIT 0.88 PF``. The three
files in its parasitics folder differ in that header line alone, so every
ground and coupling capacitance is scaled and no resistance is. Timed on the
nominal files, the hand-off gave a slow clock insertion 0.165 ns under the
project's check on sign-off's parasitics.

``flow/handoff_spef.tcl`` now does the same in OpenROAD, one session a
corner. It reads the kit's rules with model 0 and keeps the LEF's cut
resistances, so the platform's ``setRC.tcl``, whose via values would replace
them, is not sourced. ``adjust_rc -res_factor 1.0`` then scales
``-cc_factor`` and ``-gndc_factor`` by 1.12, 1.0 and 0.88 for slow, typical
and fast. Both levels' Liberty models are written on the corner's own SPEF,
and the SDC picks its reference pin on the slow one. The typical files equal
sign-off's typical files below the header, and every value of the slow and
fast files is within 1e-5 of sign-off's scaled value, which is the rounding
of six significant digits.

The layout tool could not stand in. It has no ``adjust_rc``, and its own
extraction differs from sign-off's even when scaled the same, with either
via resistance. The scaled rows below come from copies of its SPEF with the
``*C_UNIT`` line edited by hand, timed with ``checks/insertion.tcl``. The
release hand-off extracted after ``setRC.tcl``, which sets Via1 to 2 ohm
where the technology LEF gives 20:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slow insertion, skew (ns)
     - Typical insertion, skew (ns)
     - Fast insertion, skew (ns)
   * - sign-off's (``make check-insertion``, typical by ``make integration-tables``)
     - 2.913, 0.364
     - 1.831, 0.229
     - 1.249, 0.175
   * - layout tool's extraction, nominal at every corner (release hand-off)
     - 2.748, 0.318
     - 1.770, 0.218
     - 1.203, 0.152
   * - the same, capacitance scaled by 1.12 and 0.88
     - 2.888, 0.365
     - not run
     - 1.149, 0.135
   * - layout tool's extraction with the LEF's cut resistances, scaled
     - 3.022, 0.421
     - 1.904, 0.273
     - 1.274, 0.185
   * - OpenROAD, scaled as sign-off (this run)
     - 2.913, 0.364
     - 1.831, 0.229
     - 1.249, 0.175

The typical figures of the last row were timed by hand on the run's typical
SPEF, since ``make handoff`` compares the slow and fast corners only.

The hand-off SDC names another register than sign-off does as reference
pin, ``u_report.queue[23]$_DFFE_PP_/CLK`` in the top against sign-off's
``u_report.queue[382]$_DFFE_PP_/CLK`` at slow. Their late clock arrivals on
the slow SPEF differ by 0.2 ps (2.7182 and 2.7184 ns), so the pick is a tie
that the two timers break differently.

Checks against the project's own
--------------------------------

``make handoff-clock`` times the insertion report on the hand-off's netlists
and SPEF at slow and fast, then ``checks/insertion_against.py`` sets it
against ``checks/insertion_CORNER.rpt``, which ``make signoff`` (or ``make
check-insertion``) writes from sign-off's parasitics. It compares the
insertion and skew of all sinks and the earliest and latest arrival of every
row, 28 figures a corner. ``make handoff-ports`` writes both sides of the
top's Liberty comparison at slow and fast, and ``checks/readback_ports.py``
compares each port group's figures. Either target fails when a figure
differs by more than 0.01 ns, or when the project's report is missing.

.. list-table::
   :header-rows: 1

   * - Comparison
     - Before (nominal SPEF)
     - After
   * - slow insertion, skew (ns), hand-off against check
     - 2.748 against 2.913, 0.318 against 0.364
     - 2.913 against 2.913, 0.364 against 0.364
   * - fast insertion, skew (ns)
     - 1.203 against 1.249, 0.152 against 0.175
     - 1.249 against 1.249, 0.175 against 0.175
   * - largest of the 28 clock figures, slow and fast (ns)
     - -0.173, -0.063 (``u_lane1 flops`` latest)
     - 0.000, 0.000
   * - top Liberty against flat, largest group difference, slow (ns)
     - 0.005 (``ch1_ready``)
     - 0.007 (``ch0_ready``)
   * - the same, fast (ns)
     - not compared
     - 0.004 (``ch0_ready``)
   * - largest bit difference, slow and fast (ns)
     - 0.0075 (``scan_out[0]``), fast not compared
     - -0.0117, -0.0119 (``scan_out[12]``)

Each comparison was seen to fail on a bad input. The hand-off of the
release build, whose SPEF is nominal, was copied to
``/var/cache/goosefish/h-spef/bad_clock``, and ``make handoff-clock
HANDOFF=/var/cache/goosefish/h-spef/bad_clock`` exited 2 with 56 ``FAIL``
lines, all 28 figures at each corner:

::

    slow: largest of 28 differences: -0.173 ns, u_lane1 flops latest
    fast: largest of 28 differences: -0.063 ns, u_lane1 flops latest
    FAIL slow: all sinks insertion 2.748 ns in the hand-off, 2.913 ns in the check
    FAIL fast: all sinks insertion 1.203 ns in the hand-off, 1.249 ns in the check

A copy of this run's hand-off in ``/var/cache/goosefish/h-spef/bad_ports``,
with the top's slow and fast Liberty taken from the release hand-off, made
``make handoff-ports HANDOFF=/var/cache/goosefish/h-spef/bad_ports`` exit 2
with 54 ``FAIL`` lines at slow and 46 at fast. The largest group differences
were 0.416 ns at ``scan_out`` (slow) and 0.139 ns at ``scan_in`` (fast):

::

    FAIL group rst_n: setup/latest differs by 0.0485 ns, over 0.010 ns
    FAIL group rst_n: setup/latest differs by 0.0384 ns, over 0.010 ns

The lane's Liberty must carry the scaling too. A top model written at slow
on the lane views of ``make lane-views``, which the layout tool writes on its
own unscaled extraction, differed from flat timing by 0.109 ns at
``scan_out`` and 0.045 ns at ``scan_in`` (largest bit 0.117 ns at
``scan_out[12]``), because those paths cross a lane. The hand-off therefore
writes the lane's Liberty from the lane's hand-off SPEF and takes only the
abstract from the lane views.

Facts for integration
---------------------

The kit has slow, typical and fast Liberty for both memories
(``RM_IHPSG13_1P_512x64_c2_bm_bist`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``),
so no figure rests on a typical-only SRAM model. The memories' fast view is
at -55 C, and the cells' at -40 C.

These figures rest on the lane abstract: the top's Liberty at each corner
(the lanes timed from ``plh_lane_CORNER.lib``), the top's LEF, the top's SPEF
(the lanes' nets are in the lane SPEF) and the top's SDC. The clock reports
and the flat side of ``liberty_vs_flat_CORNER.rpt`` are flat timing of both
final netlists.

The Liberty delay arcs (clock to output) carry no on-chip variation, and the
reader's derates apply to them. The setup and hold arcs already hold the 5%
derates of the constraints the model was written with. With the derates
taken off both sides, the top's model and flat timing still agree at the
outputs but differ by 0.16 to 0.27 ns on the input setup and hold figures.

Each SDC counts its port budgets from the clock arrival at one register
(``-reference_pin``), the register nearest the mean arrival of its level's
own registers at slow:
``u_rm_decoder.transform[1].butterfly_stage[0].line[2][8]$_DFF_P_/CLK`` in
the lane and ``u_report.queue[23]$_DFFE_PP_/CLK`` in the top. Such a name
contains brackets and a dollar sign, and the SDC writes it in braces.

The top's LEF blocks all seven metal layers over the die. Its supply pins
are the TopMetal2 straps, which run across the die, and it has 261 signal
pins, as its Liberty has. The lane's LEF has 179, as its Liberty has.

Read-back
---------

``make handoff-readback`` reads each view in a session of its own
(``checks/readback.tcl``, GDS by ``checks/readback_gds.py``) and
``checks/readback.py`` judges each log. Any warning or error after the
context libraries are read, any failed check, or a session that stops early
gives a ``FAIL`` line, and the target fails after every view has been read.

.. list-table::
   :header-rows: 1

   * - View
     - Checked
     - Result
   * - GDS, both levels
     - one top cell of the design, every placed cell drawn, 4 ``plh_lane`` and 8 census banks in the top, 1 capture buffer in the lane
     - pass
   * - LEF, both levels
     - read after the technology LEF, macro of class BLOCK with signal and supply pins
     - pass
   * - Liberty, 6
     - cell found in its library, one clock pin
     - pass, 0 warnings
   * - netlists, 3
     - linked against the cell and SRAM Liberty (the hierarchical top with ``plh_lane.v``), no instance without a library cell
     - pass, flat and hierarchical top both 468,761 leaf instances
   * - SPEF, 6
     - read on the level's netlist, drivers without parasitics counted
     - pass, 0 unannotated drivers with a load
   * - SDC, 4
     - read on the level's netlist, warnings counted
     - pass, 0 warnings

In the lane 32 drivers have no parasitics: the capture buffer's port-A read
data (``A_DOUT``), which drive nets without load.

The check was seen to fail on a copy of the folder
(``make handoff-readback HANDOFF=/var/cache/goosefish/handoff/bad_handoff``,
exit 2). The top's slow SPEF was cut to half its size and the lane's
``func`` SDC given ``set_input_delay 1.0 -clock clk [get_ports cfg_missing]``:

::

    FAIL plh_lane/plh_lane.func.sdc: 1 warnings, 0 errors; ... first fault: [WARNING STA-0366] port 'cfg_missing' not found. Near it: cfg_valid cfg_write cfg_rvalid.
    FAIL plh_top/plh_top_slow_1p08V_125C.spef: 0 warnings, 2 errors; ... first fault: [ERROR STA-1670] ... line 535681, syntax error at the end of the file.

A lane SPEF cut cleanly before its 20,000th net, read by hand with the same
two scripts, gave no error and failed on the count (6,584 loaded drivers
unannotated). The GDS read-back
failed when given the lane's GDS as the top's, and the port comparison
failed when the Liberty side lacked 161 ports.

Top Liberty against flat timing
-------------------------------

The groups are the rows of the top's port table in ``doc/interface.rst``,
with K written out. The top has no configuration ports, since configuration
arrives in host packets. Both sides read ``constraints/plh_top.func.sdc`` at
the corner as before the tree, so that every port delay counts from the
clock edge at pin ``clk``. The model is the one instance of a wrapper with
the top's ports, and flat timing reads both final netlists with the
hand-off SPEF of the corner. Each figure is taken from slack in the same way
on both sides. Lines of ``liberty_vs_flat_slow_1p08V_125C.rpt`` (ns, Liberty
minus flat):

::

    group              dir bits  setup/latest     flat    diff  hold/earliest     flat    diff  largest bit diff
    rst_n              in     1        -0.009   -0.006  -0.003          1.939    1.935   0.004             0.004
    ch0_valid          in     1        -1.530   -1.527  -0.004          2.000    1.996   0.004             0.004
    ch0_ready          out    1         3.764    3.757   0.007          3.379    3.376   0.003             0.007
    ch0_sym            in    32        -1.465   -1.462  -0.004          2.063    2.059   0.004             0.004
    host_in_ready      out    1         4.539    4.534   0.006          3.969    3.966   0.003             0.006
    host_in_data       in    32        -1.298   -1.295  -0.004          1.981    1.977   0.004             0.004
    host_out_data      out   32         3.893    3.889   0.004          3.160    3.156   0.003             0.005
    scan_in            in    20         1.006    1.010  -0.004          1.384    1.380   0.004             0.006
    scan_out           out   20         6.696    6.692   0.004          3.837    3.835   0.002             0.012
    largest difference of any bit: -0.0117 ns at scan_out[12]

and of ``liberty_vs_flat_fast_1p32V_m40C.rpt``:

::

    ch0_ready          out    1         1.574    1.570   0.004          1.420    1.418   0.002             0.004
    host_in_ready      out    1         1.829    1.826   0.003          1.610    1.607   0.002             0.003
    scan_out           out   20         2.614    2.618  -0.004          1.600    1.598   0.002             0.012
    largest difference of any bit: -0.0119 ns at scan_out[12]

Every group agrees within 7 ps at slow and 4 ps at fast, and every bit but
one within 10.1 ps (``scan_out[0]``, latest, slow). ``scan_en`` is untimed on
both sides in ``func``.

``scan_out[12]`` is the exception, at 11.7 ps (slow, earliest) and 11.9 ps
(fast, both figures), with the model early. Its path leaves lane 3 through
the lane's output buffer, whose net of 0.193 pF runs on into the top, where
a ``sg13g2_buf_1`` (``max_cap12``) drives 0.208 pF with a transition of
1.07 ns at slow. The model splits that net at the lane's pin, so the lane's
Liberty is looked up with a lumped load and the top's wire follows behind
it. The case was not traced further. The early side at the earliest figure
is the safe one for hold at the chip, while the 11.9 ps on the latest figure
at fast is not, though that port has over 2 ns of setup margin at the fast
corner.

The causes of the smaller differences were separated on the earlier
hand-off of commit 883fe39, whose parasitics were nominal, by moving the
conditions onto the model's table points in the same two sessions on
scratch copies of the constraints. This was not repeated on the scaled
views. The table gives the range over bits (ps, Liberty minus flat), for the
top's own ports and for ``scan_in`` and ``scan_out`` bits 0 to 15, whose paths
cross a lane and so go through the lane's Liberty inside the top's model.
Inputs count setup and hold together.

.. list-table::
   :header-rows: 1

   * - Conditions
     - Top ports, inputs
     - Top ports, latest out
     - Top ports, earliest out
     - Through a lane, inputs
     - Through a lane, latest out
     - Through a lane, earliest out
   * - as constrained (``sg13g2_buf_4`` drivers, 10 and 20 fF loads)
     - -1.2 to +1.5
     - +2.3 to +4.8
     - -4.7 to -0.7
     - -3.1 to +4.1
     - +2.7 to +6.9
     - -4.8 to -0.9
   * - output loads at the table point 64.8 fF
     - -1.2 to +1.5
     - +2.6 to +6.8
     - -1.9 to +0.3
     - -3.1 to +4.1
     - +2.8 to +9.1
     - -2.8 to -0.9
   * - input transitions 0, a table point
     - -0.1 to +0.1
     - +1.8 to +6.0
     - -3.7 to +0.1
     - -1.0 to +1.1
     - +3.8 to +8.0
     - -3.8 to +0.2
   * - both at table points (0 ns, 0.54 fF)
     - -0.1 to +0.1
     - +3.2 to +7.9
     - -0.1 to 0.0
     - -1.0 to +1.1
     - +3.8 to +10.2
     - -1.8 to +0.4

The differences at the top's inputs and earliest outputs were interpolation
between the model's table points, and they vanished at them. On paths
through a lane about 1 to 2 ps remained, because the lane's own Liberty is
looked up inside the top's model at transitions between its table points.

The latest outputs stayed 2 to 10 ps late in every case. At ``ch0_ready`` the
model's late entry at zero clock transition and 0.54 fF was 3.3796 ns,
against 3.3756 ns for the same path timed without derates in a session like
the one that wrote the model (its early entry was 3.3731 ns). So the model's
late entries stood about 4 ps above the path, and the lookup added the model
pin's own 0.54 fF to the load, about 2.5 ps more. Where a path crosses a
lane, the lane's model carries the same kind of offset, which made the
scan outputs the worst. The offset inside the timing model writer was not
traced further.

Late arcs of the timing models
------------------------------

In the release 1.1 hand-off the top's slow Liberty gave the ``scan_out``
group's latest output 0.0119 ns later than flat timing (6.801 against
6.789 ns at ``scan_out[13]``), with most bits 10 to 14 ps late and 14.1 ps at
``scan_out[11]``. These chains end in long wires with weak drivers. At
``scan_out[11]`` lane 2's hold buffer (``sg13g2_buf_1``) drives 0.048 pF out
of the lane, then an ``sg13g2_inv_2`` in the top drives 0.242 pF with a
transition of 0.77 ns and an ``sg13g2_inv_4`` drives 0.172 pF.

The path was timed stage by stage in flat timing, in a session like the one
that writes the model (top DEF, hand-off lane Liberty, top SPEF) and in the
model itself, and then at set clock transitions and output loads in all
three (ns, ``scan_out[11]``, latest):

.. list-table::
   :header-rows: 1

   * - Session
     - Clock 0 ns, no load
     - Clock 0.0586 ns, 0.010 pF
   * - flat timing
     - 5.6520
     - 5.7333
   * - model's session, lanes by their Liberty
     - 5.6545
     - 5.7357
   * - top's Liberty
     - 5.6651
     - 5.7435

The stages in the top agree to the picosecond between flat timing and the
model's session, and OpenSTA (``sta``) gives flat timing within 0.5 ps of the
layout tool. The difference arises in the timing models themselves. The
layout tool writes each output arc twice: the group with an ``sdf_cond``
holds the early times, and equals its session's timing exactly (4.4823 ns at
``scan_out[16]``, the table point), and the other group holds the late times,
which the reader takes for setup. The late group stands above the early one
by a fixed amount per arc, the same at every clock transition and load in
its tables, from 0.4 to 13.5 ps in the top and from 1.0 to 2.6 ps in the
lane. The amount did not change with the derates, with coupling capacitance
kept, grounded or dropped, with reduced parasitics or with any of the timer's
settings that were tried. Written without the SPEF it fell to 1.9 ps (rise)
and 0.5 ps (fall) at ``scan_out[19]``, and with the parasitics of the three
chain end nets of ``scan_out[11]`` left out it fell from 11.6 to 5.9 ps, so
most of it grows with the wires on the path, chain ends and clock tree alike.
Upsizing the weak drivers of ``scan_out[11]`` and ``scan_out[19]`` in the
model's session took 5 ps off their falling arcs' amount and about 1 ps off
their rising ones, so a layout change at the chain ends would not remove it.

At ``scan_out[11]`` the 14.1 ps are made up of:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - the top's late arcs above its session, at the table points
     - +11.3
   * - the top's table interpolation between 0.0006 and 0.039 pF
     - -3.4
   * - the lane's late arcs and the lumped load at the lane's pin
     - +2.4
   * - the clock pin's wire, lumped into the model's pin capacitance (clock driver 1.2 ps slower, its transition 0.0607 against 0.0586 ns)
     - +2.4

The part that comes from the lane is taken out: ``flow/handoff.tcl`` now
writes the top's Liberty on both levels' netlists and hand-off SPEF of the
corner, the lanes read with ``read_spef -path`` as flat timing reads them.
The netlist session lacks supply ports, so the script creates ``VDD`` and
``VSS`` for the model's ``pg_pin`` groups. The top's abstract, which needs
the DEF, is written by ``flow/handoff_abstract.tcl`` in a session of its own
and equals the release's byte for byte, as do the lane's views and the SDC
files. The area in the top's Liberty changes by 0.12 um2 (7,987,917.757
against 7,987,917.879). No layout stage ran.

``make handoff-views``, then ``make handoff-clock handoff-ports
handoff-readback`` and ``make handoff-manifest``, with ``THREADS=4``, on
``/var/cache/goosefish/h-scan/build`` (a copy of the release 1.1 build of
commit 1782984), took 56 s, 22 s and under a second. The eco stamps were
given to make with ``-o``, since the specification's text has changed since
1782984 and would otherwise rerun the eco stages of both levels. All
targets passed, and 23 views were read back:

.. list-table::
   :header-rows: 1

   * - Figure (ns, Liberty minus flat)
     - Release 1.1
     - Lanes timed flat
   * - ``scan_out`` latest, slow
     - 0.0119 (fail)
     - 0.009
   * - ``scan_out`` largest bit, slow
     - 0.0141 (``scan_out[11]``)
     - 0.0117 (``scan_out[11]``)
   * - ``scan_in`` hold, slow
     - 0.005
     - 0.002
   * - ``scan_out`` latest, fast
     - 0.005
     - 0.003
   * - largest bit, fast
     - -0.0088 (``scan_out[4]``)
     - 0.0039 (``ch2_ready``)
   * - every other group, slow and fast
     - 0.006 at most
     - unchanged

The bits through a lane moved from 1.0 to 14.1 ps to 3.7 to 11.7 ps at slow,
since the lane's Liberty had been early at some of them (``scan_out[4]``,
``[8]`` and ``[12]``) and late at most. The top's own chains 16 to 19 stay at
5.9 to 11.5 ps. The group passes with 1 ps to spare, and the rest of the
difference is the top's late arcs, which the comparison reads as any reader
would. The check itself did not change.

Release 1.2
-----------

On a clean checkout of commit 3ebb9c7, after ``make signoff``, ``make
handoff THREADS=8`` exited 0 after 82 s. The top's Liberty, timed with the
lanes flat, agrees with flat timing within 0.005 ns at every port group at
both corners but ``scan_out`` at the slow corner, at 0.009 ns (largest bit
0.0116 ns at ``scan_out[11]``). The clock report equals the project's
insertion check at both corners (3.620 and 1.425 ns, skew 0.338 and
0.174 ns). All 23 views read back with no warning or error, and the
``MANIFEST`` names commit 3ebb9c7 with a clean tree (``release_1.2.rst``).

Release 1.3
-----------

The release 1.3 candidate 7ab3e11 signed off, but ``make handoff`` failed at
one comparison: the top's Liberty read ``rst_n``'s setup 0.0174 ns (slow)
and 0.0171 ns (fast) off flat timing, over the tolerance of 0.01 ns. Its
placement had left ``rst_n`` driving two loads, one beside the pin and one
735 um east of it along the south band, so the pin's own net was long, and
the model, written without the chip's driver, times that net otherwise than
flat timing does. The global-route stage now gives an input of the top
whose net reaches more than one load a buffer at its pin for all of them
(``rst_n`` and ``scan_en`` in this layout). In release 1.3, a70227e,
``rst_n`` is 0.004 ns off at slow and 0.003 ns at fast, every group but
``scan_out`` is within 0.006 ns, and ``scan_out`` is 0.009 ns at slow
(largest bit 0.0118 ns at ``scan_out[10]``). The clock report equals the
project's insertion check at both corners (3.336 and 1.334 ns, skew 0.392
and 0.196 ns). All 23 views read back with no warning or error, and the
``MANIFEST`` names commit a70227e with a clean tree (``release_1.3.rst``).

Release 1.4
-----------

A first release 1.4 build, a clean checkout of 48f2443, signed off with its
record and passed every project check, but ``make handoff`` failed at the
Liberty comparison at the slow corner: every port group was 0.004 to
0.006 ns further off flat timing than in release 1.3, the same way for
all, and the four ``chN_ready`` outputs reached 0.012 ns (``ch0_ready``
0.0122 ns) and four other output groups 0.0101 to 0.0103 ns, over the
tolerance of 0.01 ns. Inputs' setup read 0.008 ns early and their hold and
the outputs' earliest arrivals 0.008 to 0.009 ns late: the model's clock
arrived later than flat timing's. Its new placement had moved the clock
tree's root 450 um north of the clock pin, at (56.2, 451.5) um against
(85.0, 39.9) um in release 1.3, and the pin drove that wire itself; the
model, written without the chip's driver, times the wire otherwise than
flat timing with the driver does. The clock-tree stage now gives the top's
clock pin one ``sg13g2_buf_16`` at the pin, which drives the root. In a
build of that flow from the same placement, every group is within 0.005 ns
at the slow corner and the largest bit is 0.0099 ns (``scan_out[0]``).
Release 1.4, ce404ae, with that buffer: every group within 0.005 ns at
the slow corner and 0.003 ns at the fast, ``rst_n`` 0.002 ns, the largest
bit 0.0099 ns (``scan_out[0]``, slow); the clock report equals the
project's insertion check at both corners (3.120 and 1.325 ns, skew 0.380
and 0.200 ns); all 23 views read back, and the ``MANIFEST`` names commit
ce404ae with a clean tree (``release_1.4.rst``).

Open
----

- ``make -n handoff`` lists every stage of both layouts, because each stage
  hangs on a content stamp that make can't judge without running it. The
  real runs above started no layout stage.
- The clock comparison reads the insertion reports of the last ``make
  signoff`` (or ``make check-insertion``) and does not write them, so it
  fails after a layout change until sign-off has been run again.
- The top's sign-off timing read the lane views of ``make lane-views``,
  which the layout tool then wrote on its own unscaled extraction; on
  paths that cross a lane that model was up to 0.117 ns off flat timing at
  slow. Release 1.2 times those views on the hand-off's scaled SPEF, one
  corner a session, and they now equal the hand-off's lane Liberty apart
  from its header.
- The timing models' late arcs stand above their own session's timing, by
  up to 13.5 ps in the top's model, as the section on late arcs below
  describes. Single ``scan_out`` bits still differ from flat timing by up to
  11.7 ps at slow.

Since these runs the GDS merge drops the orphan cell that the two memories'
shared delay dummy left in the top's GDS, and the read-back of release 1.0
finds no second top cell in either GDS (``release_1.0.rst``).
