Worst paths of the signed-off build
===================================

The run records give each level's worst slack and the flat timing's, but
not the paths behind them. ``make check-paths`` times the lane alone and the
top alone as sign-off does (each level's sign-off netlist, its SDC by mode,
sign-off's extracted parasitics and the Liberty of the corner, with the
lane's timing view at the top), and both levels flat as ``check-flat``
does. It keeps the five worst setup paths at the slow corner in ``func``
and the five worst hold paths at the fast corner in ``func`` and ``shift``,
each with a limit computed from the path by the rule stated in the tables.

The tables of the latest release are ``worst_paths_release.rst``,
generated in ``make signoff`` on a clean checkout of its commit and copied
unchanged: release 1.5, commit 1b60ece (``release_1.5.rst``). Earlier
releases' tables are in the file's history, each in the commit that
recorded its release (release 1.0's in de59d9c, from commit 03ba9ff). The
check was first run on a copy of the clean
signed-off build of commit 883fe39, whose figures are in the second column
below. The level figures agree with sign-off's own runs of the same build
to within a picosecond, except hold at output ports, which is explained
under `Output hold against sign-off`_.

.. list-table::
   :header-rows: 1

   * - Timing
     - Check
     - 883fe39 (ns)
     - Release 1.0 (ns)
     - Sign-off or ``check-flat``, release 1.0 (ns)
   * - lane alone
     - setup, ``func``, slow
     - +0.067 (``scan_in[3]``)
     - +0.067 (``scan_in[3]``)
     - +0.067
   * - lane alone
     - hold, ``func`` and ``shift``, fast
     - +0.037 (``scan_in[0]``)
     - +0.037 (``scan_in[0]``)
     - +0.038
   * - top alone
     - setup, ``func``, slow
     - +0.269 (host parser to report builder)
     - +0.411 (census bank 2 to report builder)
     - +0.415
   * - top alone
     - hold, ``func`` and ``shift``, fast
     - +0.070 (``ch3_ready``)
     - +0.113 (``host_in_data[23]``)
     - +0.115
   * - flat
     - setup, ``func``, slow
     - +0.122 (estimator noise sum)
     - +0.122 (estimator noise sum, lane 2)
     - +0.122
   * - flat
     - hold, ``func`` and ``shift``, fast
     - +0.034 (``ch3_ready``)
     - +0.073 (scan hop in lane 3)
     - +0.073

The lane is the same layout in both builds, so its paths and figures are
unchanged. The top was laid out again with the TopMetal2 straps placed
from the block outlines and the post-route repair stage, whose hold margin
of 0.14 ns padded the ready outputs that were the flat worst before.

Lane setup at the scan inputs
-----------------------------

The lane's worst setup path runs from ``scan_in[3]`` to the scan data pin
(``SCD``) of ``u_hdr_out.hdr_signal[2]``, the first flop of chain 3. The pin
is on the lane's east edge at y = 483.8 um. The input buffer ``input85``, a
``sg13g2_buf_8`` that the repair after the clock tree turned into a
``sg13g2_dlygate4sd1_1``, and two inverters added by setup repair sit
within 10 um of it, and the flop is 140 um to the south at
(2181.1, 344.0) um in the header formatter. Chains 0 to 2 follow at +0.110
to +0.155 ns. The path is timed in ``func`` although ``scan_en`` is held at
0, because the flop's ``SCD`` setup check carries no condition on ``SCE``.

The port budget limits it. The input delay of 7.5 ns counts from the
reference register's clock arrival (1.956 ns), which leaves 1.195 ns of the
period. The capture flop is clocked 0.170 ns before that reference, the
setup uncertainty takes 0.260 ns and the ``SCD`` setup of
``sg13g2_sdfrbpq_2`` 0.337 ns, so the lane's own 0.361 ns (0.244 ns of it in
the delay cell) leaves +0.067 ns.

The lane's scan budget is larger than the routed top needs. It was raised
from 6.5 to 7.5 ns on the placed top with ideal clocks (see
``lane_budgets.rst``). In the flat timing of the build of 883fe39 the top delivers
the scan inputs at most 5.95 ns after the flat reference arrival (lane 3,
``scan_in[0]``), 3.5 ns of it the top's own pin budget, and the path above
has +2.35 ns there. If the lane's margin went negative, the next fix is to
lower the ``func`` input delay of ``scan_en`` and ``scan_in`` in
``constraints/plh_lane.func.sdc`` to 7.0 ns, which still leaves the top
1.05 ns, together with the budget table of the specification. The lane's
worst setup path would then be the estimator's noise sum
(``u_esn0.even_energy[0]`` to ``u_esn0.noise_sum[32]``, +0.122 ns, 7.5 ns of
logic). Without a rebuild, ``input85`` can become a ``sg13g2_buf_2``, which
gains 0.137 ns of setup and costs 0.048 ns of hold at the fast corner.

Flat hold at the lanes' scan hops
---------------------------------

In release 1.0 the flat timing's worst hold paths, in ``func`` and
``shift`` alike, are the same scan hop in each of the four lanes: from
``u_carrier_ctx.g_window[4].entry[92]`` straight to the scan data pin of
``u_rm_decoder.result_x[15]``, with no cell between them (+0.073 ns in
every lane). The launch flop's clock to Q is
0.141 ns, the capture flop's hold time is -0.096 ns, and its clock arrives
0.162 to 0.165 ns after the launch flop's, which limits the path. The next
path, ``u_hdr_out.hdr_tag[2]`` to ``transform[1]...line[13][9]``, has
+0.090 ns. The lane alone reads these hops above its five worst, which are
the scan inputs at +0.037 ns.

If the hop went negative, the lane's post-route repair would pad it: a hold
margin above 0.073 ns in the lane's row of the specification's Layout
margins table puts a delay cell on the scan data net, which has no logic on
it. The lane's scan inputs, whose setup leaves no room for a delay cell
(see above), would then need their own lower margin.

The ready outputs that were the flat worst before (``ch3_ready``,
+0.034 ns on the build of 883fe39) were limited by the 0.183 ns between the
station register's clock and the flat reference register's. The top's
repair now works to 0.14 ns of hold, which covers the 0.045 ns by which the
flat mean clock arrival is later than the top's own, and no ready output is
among the five worst flat hold paths of release 1.0.

The trials below were made on the build of 883fe39, in a timing session
that loads the design as the check does, so placement and parasitics are
those of that signed-off layout.

.. list-table::
   :header-rows: 1

   * - Trial on the build of 883fe39
     - Path
     - Before (ns)
     - After (ns)
   * - lane ``func`` scan input delay 7.0 ns instead of 7.5 ns
     - lane worst setup
     - +0.067 (``scan_in[3]``)
     - +0.122 (``u_esn0.noise_sum[32]``)
   * - ``input85`` as ``sg13g2_buf_2``
     - ``scan_in[3]`` to ``hdr_signal[2]``: setup slow, hold fast
     - +0.067, +0.090
     - +0.204, +0.042
   * - ``hold2648`` as ``sg13g2_dlygate4sd1_1``
     - ``ch3_ready`` flat: hold fast, setup slow
     - +0.034, +4.018
     - +0.075, +3.889
   * - ``hold2648`` as ``sg13g2_dlygate4sd3_1``
     - ``ch3_ready`` flat: hold fast, setup slow
     - +0.034, +4.018
     - +0.231, +3.496

The budget trial ran ``make check-paths-lane-func-slow`` from a scratch
checkout with the changed SDC.

Output hold against sign-off
----------------------------

Hold at an output port comes out lower here than in sign-off's run of the
same level. The figures of this section are from the build of 883fe39. ``ch3_ready`` has +0.070 ns at the top alone against +0.161 ns
in sign-off, and the lane's ``hdr_expected`` +0.058 against +0.123 ns, while
input ports and register paths agree. The timer that runs the flow and the
project's checks counts a minimum output delay from the late arrival of the
reference register, with pessimism removal. Sign-off's figures fit a count
from the early arrival without it: its top reference ``u_report.queue[477]``
has a mean arrival of 1.138 ns and a late one of 1.195 ns, so an early one
of 1.082 ns, and 1.293 - 1.082 - 0.050 gives its +0.161 ns. At the flat
reference the arrivals are 1.122 ns early and 1.240 ns late, so by
sign-off's convention the flat ``ch3_ready`` path would have about
+0.121 ns (1.293 - 1.122 - 0.050). The flat figure of +0.034 ns therefore
errs on the safe side, and the flow's hold repair works to the same
stricter figure.

Not checked
-----------

* Each section keeps the worst path to each of its five worst endpoints.
  Other paths to those endpoints are not listed.
* At a lane view (the top alone), skew is taken at the lane's clock pin,
  and the lane's own tree is inside the view's arcs.
* The cell trials were neither placed nor routed, and the budget trial did
  not rebuild the lane.
