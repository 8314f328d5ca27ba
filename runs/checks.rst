Project checks and their failing runs
=====================================

``make signoff`` builds the lane to GDS with its views and signs it off,
then builds the top to GDS with its flat netlist and signs it off, each into
``$(BUILD)/signoff/LEVEL``, and then ``make -k checks``. Every step runs and
any failure fails the target. The checks read the sign-off runs' own
netlists (``layout/final.v``), parasitics and drop-analysis currents.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Target
     - Script
     - Release 1.0 (``release_1.0.rst``)
     - Release 1.4 (``release_1.4.rst``)
   * - ``check-flat-MODE-CORNER`` (func, shift; slow, fast)
     - ``checks/flat_timing.tcl`` with ``checks/flat.tcl``
     - func slow setup +0.122, hold +0.236; func fast setup +3.040, hold
       +0.073; shift slow +25.678, +0.236; shift fast +28.225, +0.073 ns
     - func slow setup +0.122, hold +0.371; func fast setup +2.967, hold
       +0.116; shift slow +26.407, +0.371; shift fast +28.521, +0.116 ns
   * - ``check-insertion-CORNER``
     - ``checks/insertion.tcl``, report
       ``$(BUILD)/checks/insertion_CORNER.rpt``
     - slow 2.913 ns, skew 0.364 ns; fast 1.249 ns, skew 0.175 ns, over
       22,861 flop and SRAM clock pins
     - slow 3.120 ns, skew 0.380 ns; fast 1.325 ns, skew 0.200 ns, over
       22,861 pins
   * - ``check-paths`` (sections ``check-paths-SCOPE-MODE-CORNER``: lane,
       top, flat)
     - ``checks/worst_paths.tcl``, then ``checks/worst_paths.py`` for
       ``$(BUILD)/checks/paths/worst_paths.rst``
     - five worst paths a section; setup lane +0.067, top +0.411, flat
       +0.122; hold lane +0.037, top +0.113, flat +0.073 ns
     - setup lane +0.039, top +0.858, flat +0.122; hold lane +0.067, top
       +0.125, flat +0.116 ns (``worst_paths_release.rst``)
   * - ``check-hold-buffers``
     - ``checks/hold_buffers.py``
     - lane 0.42%, top 5.93% of standard-cell area
     - lane 0.65% (380 buffers), top 6.68% (1,341)
   * - ``check-floorplan``
     - ``checks/floorplan.py``
     - lane 54.00% placed; channels 34.02 um
     - lane 54.00%; channels 30.24 um
   * - ``check-topmetal2``
     - ``checks/tm2_spacing.py``
     - 54 lines, none closer than 5 um where one is over 5 um wide and
       they run together over 50 um
     - 52 lines, all 4.5 um wide, so none is bound
   * - ``check-em``
     - ``checks/em.py``
     - worst share of the technology LEF's DCCURRENTDENSITY: lane Metal1
       8.6%; top Metal1 12.7%, TopMetal1 5.0%, TopMetal2 3.2%
     - lane Metal1 8.6%; top TopVia2 10.9%, Metal1 10.5%, TopMetal1 2.4%,
       TopMetal2 4.2%
   * - ``check-scan-LEVEL`` (lane, top)
     - ``checks/scan_chains.py`` and ``checks/scan_tb.sv``
     - lane 4 chains, top 20 (16 of them through the lanes); every chain
       gives its pattern back after exactly its traced length
     - the same
   * - ``check-reset-LEVEL`` (lane, top)
     - ``checks/reset_tb.sv``
     - no control output unknown from the end of the 8-edge reset to edge
       599; every ready low until edge 520 and high from it
     - the same, with 2 control outputs at the lane and 7 at the top
   * - ``check-census``
     - ``tests/census_bank_tb.sv`` on one census bank's RTL
       (``census_bank.rst``)
     - 1,139,995 updates and 24,550 reads checked, saturation reached
     - the same
   * - ``check-census-pins-RUN`` (census, malformed, workload,
       reset_traffic)
     - ``tests/census_pins.sv``, bound to every census macro of the top
       testbench's RTL design
     - all eight macros keep the pin rule in all four runs, each ending in
       ``BENCH PASS``
     - the same
   * - ``check-antenna-strict``
     - ``checks/antenna_probe.py`` and ``checks/antenna_strict.py``
     - not run (the check came with release 1.4)
     - the probe layout fails with 14 markers, the top's GDS with the
       lanes merged in gives none (31 rules)
   * - ``check-gate-duty-LEVEL`` (lane, top) and ``check-gate-duty-tied``
     - ``checks/gate_duty.sv``, bound to every clock gate of the workload
       run of each level's testbench, and ``checks/gate_duty.py``
     - not run (the check came with release 1.5)
     - every gate within the specification's bound at both levels
       (Clock-gate enabled shares, below)
   * - ``check-spares`` and ``check-spares-probe``
     - ``checks/spares.py`` and ``checks/spares_probe.py``
       (``spares.rst``)
     - not run (the check came with release 1.6)
     - not run; in release 1.6 both levels pass (51 and 24 groups, 1.95%
       and 1.71%, furthest function cell 108.7 and 483.6 um), and the
       lane with group 0 removed and with one input floating fails; in
       release 1.7 the spares in use are listed apart, and each must be
       one that its level's patch names
   * - ``check-gds-xor`` and ``check-gds-xor-probe``
     - ``checks/gds_xor.py`` and ``checks/gds_xor_probe.py``
       (``eco_1.7.rst``)
     - not run (the check came with release 1.7)
     - not run; in release 1.7 only metal and via layers differ from
       release 1.6 (lane Via1 to Metal5, top Via1 to TopMetal1), and the
       lane with one cell moved by one site, and with one master swapped,
       fails with Activ and GatPoly named. Release 1.6 against itself
       passes with no layer differing
   * - ``check-eco-paths-LEVEL-CORNER``
     - ``checks/eco_paths.tcl``
     - not run (the check came with release 1.7)
     - not run; in release 1.7 setup through the patches' nets +2.972 ns
       (lane) and +0.371 ns (top), hold +0.175 and +0.183 ns. A patch
       naming nets that the netlist lacks fails it
   * - ``check-clear-mutants``
     - ``checks/clear_mutants.py``
     - not run (the check came with release 1.7)
     - not run; in release 1.7 the testbenches catch all 22 hand-written
       mutants of the clear-on-read logic, and a mutant that changes
       nothing survives every lane run and fails the check
   * - ``check-carriers``
     - ``tb/plh_top_tb.sv`` (``+test=carriers``) with
       ``tests/plh_top_tb_at_8.sv`` (``carriers.rst``)
     - not run (the check came with release 1.8)
     - not run; in release 1.8 each of the 8 carriers gives 5 events and 3
       counted headers, every event 4 edges after its lane shows it

Every check ran inside ``make signoff`` on the sign-off folders of the same
run. When the checks were first written, the flat checks and the
simulations were run through make with ``SIGNOFF_OUT`` pointing at links to
earlier sign-off folders. Lines of release 1.4's run::

    flat func fast: setup 2.967 ns, hold 0.116 ns
    all sinks 22861: insertion 3.120 ns (limit 5.1), skew 0.380 ns (limit 0.8)
    build/plh_top/final.def: 1341 hold buffers, 19328.8 of 289543.8 um2 standard cells, 6.68%
    all 20 chains pass after 3964 shift cycles
    all 7 control outputs pass, reset of 8 edges and 600 edges after it

Scan and reset simulations
--------------------------

Both simulations run the sign-off netlists in four states, without delays,
with the kit's cell models and the SRAMs' behavioural models. The top's run
reads the lane netlist for its four lane instances. When first written,
with 4 threads, ``check-scan-lane`` took 2.0 s, ``check-scan-top`` 3.6 s,
``check-reset-lane`` 0.6 s and ``check-reset-top`` 1.3 s.

``checks/scan_chains.py`` traces each chain from its ``scan_in`` pin through
buffers, inverters and each scan flop's ``SCD`` and ``Q`` to a ``scan_out``
pin. At the top, a chain that enters a lane continues at that lane's
``scan_out`` of the same index and takes the lane chain's length with it.
The tracer fails on a chain that stops, forks, loops or ends at another
index, and on a scan flop that is on no chain. Its lengths go to the
testbench, which holds ``scan_en`` at 1 and shifts at 25 MHz from an all-X
state. Each chain is driven with 0011 repeated over the longest chain plus 8
bits and then a single one among zeros, both offset by the chain's index.
Every ``scan_out`` must give the pattern back, with no X, exactly its traced
length later, in each of 3,916 (lane) or 3,964 (top) cycles. ``rst_n`` is
held high. It has no effect in shift, because every flop's reset pin is
tied high in both netlists and the reset reaches the flops through their
``D`` inputs only. The lane's chains hold 1,295, 1,295, 1,295 and 1,296
flops, each top chain through a lane takes that lane chain's length, and
the top's own chains hold 530, 530, 530 and 531. All 5,181 scan flops of
the lane and the top's own 2,121 are on a chain, and no top flop sits
between the top's pins and a lane chain.

The reset testbench starts from an all-X state with no random
initialisation, holds ``rst_n`` low at exactly 8 rising edges (the minimum
reset length) at 115 MHz and then runs edges 0 to 599 in the interface's
numbering. Every valid is low, ``host_out_ready`` is high, ``scan_en`` is
low and every data input is 0. Reset edge *n* is the *n*-th edge that
samples ``rst_n`` low, and an output is judged by the value that an edge
samples. Every ready and ``host_out_valid`` must be 0 from reset edge 2,
since the first reset edge clears them, until edge 519, and every ready
must be 1 from edge 520. The other control outputs must be 0 or 1 from
edge 0, once the minimum reset has acted.

.. list-table::
   :header-rows: 1

   * - Level
     - Output
     - Judged from
     - Known from
     - Result
   * - lane
     - ``hdr_valid``
     - edge 0
     - reset edge 3
     - pass
   * - lane
     - ``cfg_rvalid``
     - edge 0
     - reset edge 2
     - pass
   * - top
     - ``ch0_ready`` to ``ch3_ready``, ``host_in_ready``
     - reset edge 2 (0), edge 520 (1)
     - reset edge 2
     - pass
   * - top
     - ``host_out_valid``
     - reset edge 2 (0 to edge 519)
     - reset edge 2
     - pass
   * - top
     - ``host_out_last``
     - edge 0
     - reset edge 3
     - pass

The event fields and read data are not judged, because they are data that
their valid qualifies. With no traffic, 75 of the lane's 89 data output bits
and 36 of the top's 52 (``host_out_data`` and ``scan_out``) are still X at
edge 599 in release 1.4, where release 1.0 left 34 of the top's.

Mutant survivors
----------------

Sign-off's mutant check leaves one survivor at each level, the same in
every release since 1.0. Lines of release 1.4's run::

    note: survivor 103 (control): rtl/plh_esn0.v:41: lane_rst_n stuck at 1 in 'noise_valid <= 1'b0;', in the logic of u_esn0.noise_valid
    note: survivor 17 (all): rtl/plh_sram_census.v:15: '~write' stuck at 1, in the logic of u_census3.u_sram.rdata

The lane's survivor (19 of 20 control mutants caught) drops the reset of
the estimator's ``noise_valid``. It changes only the ``hdr_`` fields while
``hdr_valid`` is low, which the interface leaves open, unless the reset is
shorter than its minimum. The top's survivor (29 of 30 caught) holds a
census memory's read enable high during a write. The engine never loads
the read data of such a cycle, and sign-off's bench may not reach inside
the design, so ``make check-census-pins`` checks that pin rule at every
census macro apart and fails on this mutant (table below).

With the clock gates of release 1.5 the draw reaches new code, and the top
keeps three more survivors (28 of 30 and 18 of 20 caught, against bars of
26 and 14). Lines of the run of 43e06c0, which release 1.5 repeats::

    note: survivor 21 (all): rtl/plh_capture.v:294: u_lane1.u_capture.rst_n inverted in 'if (!rst_n) begin', in the logic of u_lane1.u_capture.g_slot[6].slot_expected
    note: survivor 100 (control): rtl/plh_capture.v:314: u_lane3.u_capture.starting[7] stuck at 1 as the condition of 'slot_status <= SERVING;', in the logic of u_lane3.u_capture.g_slot[7].slot_status
    note: survivor 108 (control): rtl/plh_census_bank.v:90: u_census0.reset_n inverted in '~reset_n', in the logic of u_census2.update_enable

The top's workload never fills capture slots 6 and 7 of a lane, and the
top's testbench is locked. Each survivor was written into a copy of the
RTL as a source change and run on the bench that covers its unit:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Source change
     - Run
     - Result
   * - 21
     - slot 6's expected flag cleared whenever its gate opens with the
       reset high, and loaded from the request in reset
     - lane testbench, every run (sign-off's ``bench`` on the copy)
     - ``slots_full`` fails: ``event for beat line 402f ... expected 0
       counted 0, want ... expected 1 counted 1``
   * - 100
     - slot 7 taken into service whenever its gate opens
     - lane testbench, every run
     - two runs fail, one with ``slots_full`` and one with
       ``low_snr_phase``: ``no event at edge 2445 for the capture completed
       at beat line 66f``
   * - 108
     - the census update gate's enable ``reset_n | clear | update_valid``
     - ``make check-census``
     - ``cleared after reset: entry 19 read count 0xxxxxx``, stopped after
       20 mismatches

These copies are not part of the project's checks.

Clock-gate enabled shares
-------------------------

A counter bound to every ``plh_clock_gate`` counts the rising edges after
the testbench's reset is released and those that find ``enable`` or
``test_enable`` high, in the workload run that each level's JSON names
(``+case=workload``). The top runs in the simulator, in four states. The
simulator refuses a statement of the lane's testbench, so the lane runs in
Verilator, as sign-off runs it. ``checks/gate_duty.py`` finds each gate's
row in the specification (Clock, Clock gates) by its path, below the lane
for a gate inside one, and fails on a gate with no row or two, a row with
no gate, a share over its bound and a run without ``BENCH PASS``. On the
RTL of release 1.4, with 8 threads, ``check-gate-duty-top`` took 5 s and
``check-gate-duty-lane`` 1 min 53 s, nearly all of it the compiler on the
lane's testbench. No enable was unknown after the reset in the top's run.

.. list-table::
   :header-rows: 1

   * - Gate instance
     - Lane run, 105,426 cycles (%)
     - Top run, 57,301 cycles, every lane (%)
     - Bound (%)
   * - ``u_carrier_ctx.g_prev[*].u_gate``
     - 16.442 to 16.443
     - 14.438 to 14.618
     - 20
   * - ``u_carrier_ctx.g_window[*].u_gate``
     - 16.442 to 16.443
     - 14.438 to 14.618
     - 20
   * - ``u_frame_lock.g_carrier[*].u_gate``
     - 16.449 to 16.451
     - 14.447 to 14.628
     - 20
   * - ``u_rm_decoder.u_clock_gate``
     - 4.072
     - 4.241 to 4.948
     - 6
   * - ``u_esn0.u_clock_gate``
     - 1.760
     - 1.832 to 2.138
     - 3
   * - ``u_config.u_settings_gate``
     - 0.001
     - 0.005
     - 0.5
   * - ``u_config.u_drops_gate``
     - 0.001
     - 0.005
     - 0.5
   * - ``u_config.u_events_gate``
     - 0.051
     - 0.058 to 0.066
     - 0.5
   * - ``u_census*.u_capture_gate`` (top)
     -
     - 0.010 to 0.031
     - 0.5
   * - ``u_census*.u_update_gate`` (top)
     -
     - 0.907 to 0.918
     - 1.5
   * - ``u_config.u_wdata_gate`` (top)
     -
     - 0.000
     - 0.5

The shares agree with sign-off's gate-level activity of release 1.4
(``runs/power_tables_1.4.rst``), which counts the reset cycles too: 16.45%
for a carrier's gates in the lane, 4.07% for the decoder, 1.76% for the
estimator and 0.94% for a census bank's update gate.

Failing runs on bad inputs
--------------------------

Each script was run once on an input made wrong on purpose, and failed
(exit 1):

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Output
   * - flat_timing.tcl
     - top SDC with the period cut to 8.0 ns
     - ``flat func slow: setup -0.670 ns, hold 0.222 ns``, error
   * - insertion.tcl
     - top SDC with 2.5 ns of clock source latency
     - ``all sinks 22877: insertion 5.672 ns (limit 5.1), skew 0.447 ns``, error
   * - worst_paths.tcl (``check-paths``)
     - ``SIGNOFF_OUT`` at links to the sign-off folders without the lane's
       fast parasitics
     - ``cannot read .../plh_lane/parasitics/fast_1p32V_m40C.spef``,
       ``check-paths-lane-func-fast`` stops with an error
   * - worst_paths.py (``check-paths``)
     - lane ``func`` SDC with the scan input delay raised from 7.5 to 7.6 ns
     - ``FAIL lane_func_slow: scan_in[3] to
       u_hdr_out.hdr_signal[2]$_DFFE_PP_/SCD slack -0.033 ns``, exit 1
   * - worst_paths.py
     - lane setup report with the line of ``input85/X`` deleted
     - ``rebuffer226/A takes 0.0 ns, not the step of its time``, exit 1
   * - hold_buffers.py
     - top DEF with every repair buffer renamed as a hold buffer
     - ``5819 hold buffers ... 17.50%``, FAIL
   * - floorplan.py
     - top DEF with lane 3 moved 5 um north
     - ``channel between u_lane2 and u_lane3 is 39.02 um, at most 35.0 um``
   * - tm2_spacing.py
     - the previous top grid (flow2 ``5_pdn.def``)
     - VDD and VSS 2.00 um apart over 2,303.8 um; VSS 4.22 um apart over
       2,306.9 um
   * - em.py
     - the lane's VDD currents times 30
     - ``VDD Metal1 ... 2.5930 mA/um, limit 1.0``
   * - scan_chains.py (``check-scan-lane``)
     - lane netlist with the ``SCD`` of chain 2's 600th flop
       (``u_carrier_ctx.stage_prev[15]``) tied low
     - ``scan_in[2] 599 flops FAIL, after 599 flops net
       u_carrier_ctx.stage_sym[6] reaches nothing``, ``696 scan flops on no
       chain``
   * - scan_tb.sv (``check-scan-top``)
     - top netlist with the ``SCE`` of chain 17's 200th flop
       (``u_census5.entry[14]``) tied low
     - ``chain 17: cycle 530 gave x, expected 0``, ``1 of 20 chains failed
       after 3964 shift cycles``
   * - reset_tb.sv (``check-reset-lane``)
     - lane netlist with the reset input of the gate in front of
       ``u_esn0.phase[0]`` tied inactive
     - ``hdr_valid checked from edge 0 to edge 599: FAIL, 592 unknown and 0
       wrong, first x at edge 8``
   * - reset_tb.sv (``check-reset-top``)
     - top netlist with the ``D`` of ``u_station0.ch_ready`` taken from
       ``u_reset_ctrl.ready_enable``, past its reset gate
     - ``ch0_ready checked from reset edge 2 to edge 599: FAIL, 2 unknown and
       0 wrong, first x at reset edge 2``

   * - census_pins.sv (``check-census-pins-census``)
     - ``CENSUS_WRAPPER`` at a copy of the census memory wrapper with
       ``A_REN`` tied high, the mutant that sign-off's bench cannot see
     - ``census memory plh_top_tb.dut.u_census0.u_sram.u_sram.u_pin_check
       at edge 8: read enable high during a write (men 1 wen 1 ren 1 addr
       0)``, 4,182 such errors, exit 1
   * - antenna_strict.py (``check-antenna-strict``)
     - the probe layout of ``checks/antenna_probe.py``, an inverter with a
       400 um2 Metal1 plate on its input, run first in every
       ``check-antenna-strict``
     - ``31 rules run, 14 markers`` (``Ant.b`` on each of seven layers), and
       the check goes on only because the probe fails
   * - ``check-carriers``
     - the RTL before the lanes took the top's ``CARRIERS`` (commit d5b22fb)
     - ``BENCH FAIL no event for lane 2 tag 6 where due: header 1 of 5,
       81980000 000003b1 00400000, due at edge 1138``, exit 1
   * - box_parameters.py (top synthesis)
     - the top synthesized at ``CARRIERS`` = 8, held to the lane's 6
     - ``FAIL line 10191: u_lane3 sets CARRIERS = 8, plh_lane was laid out
       with 6``, the same for the other three lanes, exit 1
   * - gate_duty.py (``check-gate-duty-tied``)
     - a copy of the decoder's RTL, written at run time, with the enable of
       ``u_rm_decoder.u_clock_gate`` tied to ``1'b1``, in the top's run;
       part of every ``make check-gate-duty``
     - the testbench still ends in ``BENCH PASS``; ``FAIL
       u_lane0.u_rm_decoder.u_clock_gate is enabled on 100.000% of 57301
       workload cycles, over its bound of 6%``, the same for lanes 1 to 3,
       exit 1

The flat-timing and insertion failures were run on top parasitics from a
separate extraction (nominal rules), since the top's sign-off had not yet
written its own.

Each simulation target was run as
``make TARGET SIGNOFF_OUT=DIR``, with a folder that holds the changed
netlist and a link to the other level's.

The ``check-paths`` failures ran ``make check-paths`` with its own
``CHECKS_OUT``, and the SDC change ran from a scratch checkout. The deleted line was
tried by running ``checks/worst_paths.py`` alone on copies of the reports.

The tracer and the scan simulation each catch a fault on their own. The
broken lane netlist, simulated with the good chain lengths, gives
``scan_in[2] to scan_out[2]: 1295 flops, FAIL (653 bad cycles from cycle
1295)``. The top's scan-enable fault passes the tracer, which follows only
the scan data path, and fails in simulation. A lane netlist in which only
``hdr_valid``'s own flop loses its reset passes, with ``hdr_valid`` known
from reset edge 4: that flop takes the estimator's reset valid bit, so the
minimum reset clears it. Every control output of the lane is such a
one-stage register, so the lane's failing case removes the reset of a state
flop behind ``hdr_valid`` instead.

Limits of the checks
--------------------

* No clock-path slew check is run, because the constraints set no
  transition limit on clock paths. Sign-off's ``electrical`` check holds
  every pin, the tree's included, to the Liberty limits, and reports the
  worst clock slew: lane 60.5 ps and top 51.5 ps in release 1.4, 52.9 ps at
  the top in release 1.0 and 57.0 ps in the first clean sign-off
  (``clean_signoff.rst``).
* Insertion and skew are taken on late arrivals with the SDC's 5% derates;
  the spread of early to late is not counted as skew.
* em.py takes a segment of a wire that is not in the DEF's supply wires
  (cell and block pins) at the net's narrowest wire on that layer, and a via
  it cannot find as one cut; Metal4 segments inside the SRAMs' pins are not
  judged (288 on the lane's VDD).
* The lane utilization is read from the placed lane (``8_repair.def``), as
  the floorplan derives it; the routed lane is higher with the tree and hold
  buffers.
* The simulations have no delays. They prove the chains' connections, the
  scan multiplexers, the clock gates' test enable and the reach of the
  reset, while shift timing rests on the sign-off's timing in ``shift``.
* ``check-paths`` lists one path to each of the five worst endpoints of a
  section. It counts hold at an output port from the reference register's
  late clock arrival, which is stricter than sign-off's count from the
  early arrival (``worst_paths.rst``, Output hold against sign-off).
* The tracer knows the kit's buffer, delay and inverter cells by name
  (``sg13g2_buf*``, ``sg13g2_dlygate*``, ``sg13g2_inv*``), and a chain
  through any other cell is reported as stopped.
* The reset run holds every data input at 0, so an X on an idle data input
  is not tried, and it runs one reset from the all-X state only.
