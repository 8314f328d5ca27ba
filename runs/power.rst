Block power and clock gating
============================

Release 1.4 signed off at 83.88 mW on the workload: four lanes at
17.80 mW each and 12.68 mW of the top's own cells and census banks. Release
1.5 aims at 85% of that, 71.3 mW, with the testbench, the workload, the
period and the activity that sign-off reads unchanged. It signs off at
53.67 mW, the lane at 11.58 mW.

The tables come from sign-off's per-instance power table of each level,
summarised by ``make power-table`` (``checks/power_table.py``). Release 1.4's
are in ``runs/power_tables_1.4.rst`` and release 1.5's in
``runs/power_tables_1.5.rst``, both written by the script from the release
builds. The script fails where its rows do not add up to sign-off's
``power_mw``. It was seen to fail on a table cut short, a missing activity
file, an unparsed activity line, a cell of no class and a ``power_mw``
0.1 mW off.

Cause
-----

In release 1.4 most registers that hold their value were clocked on every
cycle. Synthesis built each enable as a multiplexer that feeds the register
back, so the register drew the clock power of an idle flop, about 4.9 uW,
against 0.15 to 0.6 uW behind a clock gate. Lines of release 1.4's tables::

    ``u_capture``     763    763      0    3.644    763    3.644
    ``u_report``      726    726      0    3.199    726    3.199
    total (lane)     5181   1544   3637   11.128   2074    9.970
    total (top)      2121   1340    781    7.102   1345    7.089

(registers, clocked every cycle, gated, power in mW, registers at 2 uW or
more, their power). The capture unit's slot records, completion order and
service counter change only when a capture takes a slot, writes a word,
completes or is served, which the workload does on a few cycles in a
thousand. The report builder's queue and response slot change with an event
or a host response. The header event's fields, the frame lock's held result
and result stages, the host request word and the status counters are
alike. The decoder and estimator, whose registers were gated from the
start, drew 1.01 and 0.08 mW with 2,384 and 334 gated registers.

After the gates were added (commit a8fb0fb, release 1.4's flow), the lane
fell to 12.68 mW and the block to 58.31 mW, but the lane's clock tree still
drew 3.11 mW, a quarter of the lane. The tree builder aimed the leaves at
the libraries' slew of 84 ps at the registers, so clusters of
at most eight clock pins took size-8 and size-16 buffers, and it put a
repeater on the trunk every 160 um. The lane's tree was 21 to 25 cells deep
from the pin to a register, and the gates stood where the placer had put
them by their enable logic, up to 376 um from the centre of their
registers.

Fix
---

Every group of four or more registers that holds its value on most cycles
and shares an enable is clocked through ``plh_clock_gate`` with its test
enable on ``scan_en``. Registers that load on most cycles stay on the
free-running clock: the beat pipeline of the carrier context and frame
lock, the correlators and the stations, whose symbol registers change on
about a quarter of their bits every cycle (``runs/power_tables_1.4.rst``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers
     - Enable
   * - ``u_capture``
     - 20
     - slot states (8 x 12), slot request fields (8 x 68), completion
       order (56), completion flags (8), service counter (16), port A
       address and data (40)
     - taken, written, started or freed; taken; completing; completing or
       flag set; counting after a start; each write
   * - ``u_frame_lock``
     - 4
     - held result (19), result stages (38 and 39), bump flags (6)
     - decode result, header event, the edge after it, capture taken
   * - ``u_hdr_out``
     - 2
     - header fields (59), noise energy (12)
     - decode result, estimate
   * - ``u_report``
     - 9
     - queue entries (8 x 73), response slot (91)
     - entry written, response loaded
   * - ``u_host_parser``
     - 1
     - request word (32)
     - first word of a packet
   * - ``u_config`` (top)
     - 3
     - dropped event, malformed packet and dropped beat counters (3 x 16)
     - counting

Port A's address and data now load only with a write, the only cycle on
which port A reads them, and each frame lock result stage only with its
valid, since every use of its fields is qualified by that valid. Nothing
else in the function changes: both levels' testbenches pass unchanged.

The clock tree aims its leaves at 120 ps at the slow corner, within
sign-off's limit of 150 ps at typical, and puts its buffers up to 300 um
apart. Before the tree is built, each clock gate moves to the centre of the
registers that it clocks. The lane's tree is now 11 to 13 cells deep. The
gated lane placed at 52.8% of its old outline, so the lane is narrowed to
2,154.24 um, where it places at 53.9% (``make check-floorplan``), and the
report builder's strip widens by 47.52 um.

Before and after
----------------

Power on the workload, sign-off's figures (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Lane, release 1.4
     - Lane, release 1.5
     - Top's own, release 1.4
     - Top's own, release 1.5
   * - Clock network
     - 4.198
     - 2.165
     - 4.216
     - 2.085
   * - Clock gates
     - 0.069
     - 0.116
     - 0.029
     - 0.054
   * - Registers clocked every cycle
     - 8.229
     - 3.897
     - 7.077
     - 3.723
   * - Registers behind a gate
     - 2.899
     - 3.325
     - 0.025
     - 0.129
   * - Logic
     - 2.244
     - 2.070
     - 0.411
     - 0.420
   * - Memories
     - 0.160
     - 0.009
     - 0.924
     - 0.924
   * - Total
     - 17.799
     - 11.582
     - 12.683
     - 7.336

The block is 12.683 + 4 x 17.799 = 83.880 mW in release 1.4 and
7.336 + 4 x 11.582 = 53.665 mW in release 1.5, 64% of release 1.4.

By unit (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.4
     - Gates only (a8fb0fb)
     - Release 1.5
   * - ``u_capture``
     - 3.644
     - 0.467
     - 0.468
   * - ``u_capture_buffer``
     - 0.160
     - 0.010
     - 0.009
   * - ``u_carrier_ctx``
     - 3.715
     - 3.759
     - 3.732
   * - ``u_frame_lock``
     - 1.590
     - 1.176
     - 1.168
   * - ``u_hdr_out``
     - 0.294
     - 0.009
     - 0.009
   * - ``u_rm_decoder``
     - 1.014
     - 1.013
     - 1.011
   * - lane clock tree
     - 4.198
     - 3.110
     - 2.165
   * - ``u_report``
     - 3.199
     - 0.257
     - 0.255
   * - ``u_host_parser``
     - 0.193
     - 0.111
     - 0.111
   * - ``u_config`` (top)
     - 0.270
     - 0.074
     - 0.074
   * - stations (four)
     - 2.930
     - 2.965
     - 2.939
   * - top clock tree
     - 4.216
     - 2.327
     - 2.085
   * - lane
     - 17.799
     - 12.680
     - 11.582
   * - block
     - 83.880
     - 58.307
     - 53.665

Trials
------

Each trial below is the flow with the gated RTL, judged by sign-off's
``power`` check on the lane and on the top's own cells (``--only power``),
and by the tree builder's report. Only the last was kept whole.

.. list-table::
   :header-rows: 1

   * - Trial
     - Lane (mW)
     - Top's own (mW)
     - Lane tree
     - Outcome
   * - release 1.4's flow (a8fb0fb)
     - 12.680
     - 7.586
     - 21 to 25 cells, 1.86 to 1.95 ns
     - the starting point
   * - leaves at 120 ps
     - 11.851
     - 7.319
     - 18 to 22 cells, 1.82 to 1.95 ns
     - kept
   * - leaves at 150 ps
     - 11.493
     - 7.478
     - 16 to 23 cells, 2.15 to 2.26 ns
     - dropped: the top's tree reached 5.04 ns, against the limit of 5.1 ns
   * - gates at their registers' centre
     - 11.909
     - 7.657
     - 18 to 22 cells
     - kept
   * - leaves at 120 ps, buffers 300 um apart
     - 11.716
     - 7.212
     - 12 to 14 cells, 1.83 to 1.92 ns
     - kept
   * - the same, gates copied by the tree builder where it can
     - 11.716
     - not run
     - 12 to 14 cells
     - dropped: the tree builder made no copy, and the layout was the
       previous trial's
   * - leaves at 120 ps, buffers 300 um apart, gates at their registers
     - 11.703
     - 7.859
     - 11 to 13 cells, 1.92 to 2.01 ns
     - kept, with the narrower lane: release 1.5
       (11.582 and 7.336 mW in the whole run)

Moving the gates cut the lane by 0.77 mW with the libraries' slew, but
made no difference with the 120 ps aim, and the top's own cells came out
0.07 to 0.65 mW higher in each pair of trials. The placement stays, since
it puts each gated tree among its registers, and the top's figure moves
with the lane's insertion delay, which its tree is balanced against.

What stays open
---------------

* The lane's tree cannot be shallower than the decoder's gated tree, which
  clocks 2,384 registers across the lane, and the 611 registers clocked
  every cycle are delayed to match it. The lane's tree still takes
  2.17 mW, 19% of the lane.
* Slow clock insertion rose from 3.120 ns to 3.838 ns (limit 5.1 ns), the
  gates and the slower leaves adding to every path. With the gates alone it
  was 4.047 ns.
* The top's mutants fell from 29 of 30 and 20 of 20 to 28 of 30 and 18 of
  20 (the bars are 26 of 30 and 14 of 20), because the draw now reaches
  the new code. Two new survivors lie in capture slots 6 and 7 of a lane,
  which the top's workload never fills. Written into the RTL as source
  changes, both fail the lane testbench's ``slots_full`` run. The third
  holds the census update gate's enable high outside reset and drops it in
  reset. Written into the census bank's RTL, it fails ``make
  check-census``. The top's testbench is locked, so none of the three can
  be caught there.
* The register groups' change shares in the tables are the largest share of
  any one bit, a lower bound for the group, because sign-off's activity
  gives each bit alone.
* The gates' bounds in the specification rest on the locked workload, which
  spreads its beats over six carriers.
