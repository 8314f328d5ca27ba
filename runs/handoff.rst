Hand-off views and their read-back
==================================

``make handoff`` builds ``$(BUILD)/handoff`` from the final databases of both
levels, after ``lane-final lane-views top-final top-flat``. It was run with
``THREADS=2`` on a copy of the clean signed-off build of commit 883fe39, and
again from a clean checkout of commit 1f0fc4d with its own copy of that
build. The second run rebuilt the two merged GDS files and the flat netlist,
whose rules compare file times and so see the fresh checkout as newer, and
no stage of either layout. Its outputs equal the first run's byte for byte,
apart from the GDS date stamps (KLayout finds both layouts equal) and the
timing lines of the read-back logs.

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
   * - ``plh_lane/plh_lane_CORNER.lib`` (3)
     - 562,086 to 572,102
     - ``write_timing_model`` in ``flow/views.tcl``, one session a corner, constraints without ``set_driving_cell``
   * - ``plh_lane/plh_lane.v``
     - 5,421,859
     - ``write_verilog`` of the final stage (the capture SRAM, 26,465 other cells and 45,777 fill cells)
   * - ``plh_lane/plh_lane_CORNER.spef`` (3)
     - 36,633,759 each
     - ``extract_parasitics`` and ``write_spef`` in ``flow/handoff.tcl``
   * - ``plh_lane/plh_lane.MODE.sdc`` (2)
     - 74,414 and 74,593
     - ``write_sdc`` in ``flow/handoff_sdc.tcl`` after the constraints are read on the extracted layout
   * - ``plh_top/plh_top.gds``
     - 69,578,364
     - ``final.gds`` of the top, with the lane's GDS merged into its four instances
   * - ``plh_top/plh_top.flat.v``
     - 39,638,883
     - ``top-flat`` (both final netlists, flattened)
   * - ``plh_top/plh_top.v``
     - 7,697,635
     - ``write_verilog`` of the top's final stage, lanes as instances of ``plh_lane``
   * - ``plh_top/plh_top.lef``
     - 166,440
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/handoff.tcl`` (slow session)
   * - ``plh_top/plh_top_CORNER.lib`` (3)
     - 875,361 to 884,402
     - ``write_timing_model`` in ``flow/handoff.tcl``, lanes and census banks timed from their own Liberty at the corner, with the top's SPEF read back
   * - ``plh_top/plh_top_CORNER.spef`` (3)
     - 29,764,438 each
     - as for the lane, the top's own 20,469 nets ending at the lane pins
   * - ``plh_top/plh_top.MODE.sdc`` (2)
     - 116,686 and 116,947
     - as for the lane, with the lanes as blocks
   * - ``clock/insertion_CORNER.rpt`` (2)
     - 1,939 each
     - ``checks/insertion.tcl`` on the hand-off netlists and SPEF
   * - ``liberty_vs_flat.rpt``
     - 3,639
     - ``checks/readback_liberty.tcl`` twice, ``checks/readback_ports.py``

The folder holds 343 MB with the read-back logs. ``MANIFEST`` lists each file
with its size and sha256, the commit, and whether the tree was clean.

Three corners of parasitics from one model
------------------------------------------

The platform's rules file (``rcx_patterns.rules``, the kit's
``IHP_rcx_patterns.rules``) holds one model, ``DensityModel 0``, which the
kit describes as made with a reference extractor. The extraction takes one
model of a rules file, and ``-corner_cnt`` has no effect. The three SPEF
files of a level therefore carry the same nominal parasitics, and only the
cells' Liberty differs between corners. The kit also ships Magic-derived
``min``, ``nom`` and ``max`` rules for LibreLane, which leaves them
commented out. Their nominal set is not the reference model: the medians of
its coupling capacitance are 2.4 to 3.8 times, and of its fringe 0.35 to
0.82 times, the reference's (over and under tables). They were not used,
and no scale was applied.

Sign-off's timing uses capacitance about 11% from nominal at the slow and
fast corners (``signoff help timing``). Figures timed on the hand-off SPEF
are therefore a little optimistic at slow and pessimistic at fast against
the signed-off ones, as the insertion report shows:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slow insertion, skew (ns)
     - Fast insertion, skew (ns)
   * - sign-off's, ``runs/clean_signoff.rst``
     - 3.190, 0.420
     - 1.304, 0.220
   * - hand-off SPEF, ``clock/insertion_*.rpt``
     - 3.050, 0.371
     - 1.289, 0.167

Both pass the 5.1 ns and 0.8 ns limits over all 22,877 flop and SRAM clock
pins.

Facts for integration
---------------------

The kit has slow, typical and fast Liberty for both memories
(``RM_IHPSG13_1P_512x64_c2_bm_bist`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``),
so no figure rests on a typical-only SRAM model. The memories' fast view is
at -55 C, and the cells' at -40 C.

These figures rest on the lane abstract: the top's Liberty at each corner
(the lanes timed from ``plh_lane_CORNER.lib``), the top's LEF, the top's SPEF
(the lanes' nets are in the lane SPEF) and the top's SDC. The clock reports
and the flat side of ``liberty_vs_flat.rpt`` are flat timing of both final
netlists.

The Liberty delay arcs (clock to output) carry no on-chip variation, and the
reader's derates apply to them. The setup and hold arcs already hold the 5%
derates of the constraints the model was written with. With the derates
taken off both sides, the top's model and flat timing still agree at the
outputs but differ by 0.16 to 0.27 ns on the input setup and hold figures.

Each SDC counts its port budgets from the clock arrival at one register
(``-reference_pin``), the register nearest the mean arrival of its level's
own registers: ``u_rm_decoder.sum_best[17]$_DFFE_PP_/CLK`` in the lane and
``u_report.response_data_q[35]$_DFFE_PP_/CLK`` in the top. In flat timing at
slow, the latter's clock arrives 23 ps after the mean of every register of
both levels (2.802 against 2.779 ns). Such a name contains brackets and a
dollar sign, and the SDC writes it in braces.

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
     - pass, flat and hierarchical top both 469,215 leaf instances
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
the slow corner as before the tree, so that every port delay counts from the
clock edge at pin ``clk``. The model is the one instance of a wrapper with
the top's ports, and flat timing reads both final netlists with the
hand-off SPEF. Each figure is taken from slack in the same way on both
sides. Lines of
``liberty_vs_flat.rpt`` (ns, Liberty minus flat):

::

    group              dir bits  setup/latest     flat    diff  hold/earliest     flat    diff  largest bit diff
    rst_n              in     1         0.047    0.047   0.000          2.162    2.161   0.000             0.000
    ch0_valid          in     1        -1.646   -1.645   0.000          2.170    2.169   0.001             0.001
    ch0_ready          out    1         3.636    3.632   0.004          3.276    3.278  -0.002             0.004
    ch0_sym            in    32        -1.556   -1.556   0.000          2.160    2.160   0.001             0.001
    host_in_ready      out    1         5.024    5.021   0.003          4.367    4.372  -0.005             0.005
    host_in_data       in    32        -1.310   -1.310   0.000          2.175    2.175   0.000             0.001
    host_out_data      out   32         4.015    4.013   0.003          3.342    3.343  -0.001             0.004
    scan_in            in    20         0.551    0.549   0.002          1.701    1.700   0.001             0.004
    scan_out           out   20         6.401    6.398   0.003          4.024    4.027  -0.003             0.007
    largest difference of any bit: 0.0069 ns at scan_out[0]

Every bit agrees within 7 ps. ``scan_en`` is untimed on both sides in
``func``. The causes were separated by moving the conditions onto the
model's table points, in the same two sessions on scratch copies of the
constraints. The table gives the range over bits (ps, Liberty minus flat),
for the top's own ports and for ``scan_in`` and ``scan_out`` bits 0 to 15,
whose paths cross a lane and so go through the lane's Liberty inside the
top's model. Inputs count setup and hold together.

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

The differences at the top's inputs and earliest outputs are interpolation
between the model's table points, and they vanish at them. On paths through
a lane about 1 to 2 ps remain, because the lane's own Liberty is looked up
inside the top's model at transitions between its table points.

The latest outputs stay 2 to 10 ps late in every case. At ``ch0_ready`` the
model's late entry at zero clock transition and 0.54 fF is 3.3796 ns,
against 3.3756 ns for the same path timed without derates in a session like
the one that wrote the model (its early entry is 3.3731 ns). So the model's
late entries stand about 4 ps above the path, and the lookup adds the model
pin's own 0.54 fF to the load, about 2.5 ps more. Where a path crosses a
lane, the lane's model carries the same kind of offset, which makes the
scan outputs the worst. The offset inside the timing model writer was not
traced further. The late entries err on the late side and the early ones on
the early side (2.5 ps below the path at ``ch0_ready``), so both are safe for
the chip, and every difference is under 11 ps.

Open
----

- ``make -n handoff`` lists every stage of both layouts, because each stage
  hangs on a content stamp that make can't judge without running it. The
  real runs above started no layout stage.
- The lane's three SPEF files are equal byte for byte. The top's carry the
  same nominal model but differ in the last digits of 671 coupling values
  from one corner's session to the next. The cause was not traced.

Since these runs the GDS merge drops the orphan cell that the two memories'
shared delay dummy left in the top's GDS, and the read-back of release 1.0
finds no second top cell in either GDS (``release_1.0.rst``).
