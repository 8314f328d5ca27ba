Release 1.7: change of function in the metal layers
=====================================================

Release 1.7 is design revision 2 (``ID`` 0x504C4802). A status read now
returns the three status counters and starts them again, and a
configuration read of a lane's ``DROPS`` or ``EVENTS`` does the same for
that counter (interface document, Lane registers and Host packets;
specification, Lane counters and Status counters). The change is
made on the routed databases of release 1.6 in the metal and via layers
alone, from the spare cells that release 1.6 placed. Every cell of release
1.6 keeps its place and master, fill and taps included.

Start
-----

``make`` takes release 1.6's sources from commit faa293a (``git
archive``), lays both levels out in ``build/base`` at the release's pinned
8 threads, and holds the two final DEFs to the digests of the release
record (``runs/release_1.6.rst``) before anything is changed:
``611df6ddd8934c56...`` (lane) and ``6ad7727f7f0f0846...`` (top). Both
matched in every build of this release. The change then runs as one stage,
``flow/metal_eco.tcl``, with each level's patch,
``flow/plh_lane/metal_eco_patch.tcl`` and
``flow/plh_top/metal_eco_patch.tcl``.

Logic difference
----------------

``make eco-difference`` compares release 1.6's final netlist of each level
with the changed RTL, point by point, and lists every point that differs.
The lane differs at 34 points and the top at 53, and no other point
differs. The list comes from the equivalence job's own report with every
differing point reported, and ``tools/difference.py`` fails if the report
lists fewer points than the job found, as the job's default of 16 did for
the top's 53. Two lane points (the carrier context's two product registers)
were left undecided by that search, and the patched netlist's own proof
decides them.

.. list-table::
   :header-rows: 1

   * - Level
     - Points that differ
     - Change of function
   * - ``plh_lane``
     - ``u_config.drops[15:0]`` and ``u_config.events[15:0]`` (next
       state); the enables of ``u_config.u_drops_gate`` and
       ``u_config.u_events_gate``
     - cleared by a read of their address, the capture cycle's increment
       loaded instead
   * - ``plh_top``
     - ``u_config.events_dropped_count[15:0]``,
       ``u_config.malformed_count[15:0]`` and
       ``u_config.g_beats.count[15:0]``; the enables of their three clock
       gates
     - cleared by a status read, the capture cycle's arrivals loaded
       instead
   * - ``plh_top``
     - ``u_report.response_data_q[32]`` and ``[33]``
     - ``ID`` bits 0 and 1 (0x01 to 0x02 in the low byte)

Patch
-----

The counters' bits each end in a gate that takes the reset as the term
that forces the bit to 0 (an AOI or NOR input), and the reset reaches them
through buffers that feed nothing else. So each counter is cleared by
driving those buffers with "reset or read" instead of the reset: one gate
for the clear in place of a gate for every bit. The bits that must load the
capture cycle's increment, the last bit of some counters (whose reset term
sits one gate earlier), the clock-gate enables and the two ``ID`` bits are
patched one by one. The patch files give each entry with its function, and
each pin with the net it leaves and the net it joins.

.. list-table::
   :header-rows: 1

   * - Level
     - Entry
     - Nets cut from
     - New nets
     - Spares
   * - ``plh_lane``
     - read strobe
     - none
     - ``eco_read_n``
     - ``u_spare_5_nand2_0``
   * - ``plh_lane``
     - ``DROPS`` clear (bits 1 to 14 through ``rebuffer3017``)
     - ``net3034`` (reset buffer)
     - ``eco_drops_clear``
     - ``u_spare_5_o21ai``
   * - ``plh_lane``
     - ``DROPS`` bit 15 and clock-gate enable
     - ``_01313_`` (reset, active low)
     - ``eco_drops_keep``
     - ``u_spare_5_inv_0``
   * - ``plh_lane``
     - ``DROPS`` bit 0 loads the capture cycle's drop
     - ``_09127_`` (bit 0's next state)
     - ``eco_drops_load_n``, ``eco_drops_next0``
     - ``u_spare_5_nand2_1``, ``u_spare_5_mux2``
   * - ``plh_lane``
     - ``EVENTS`` clear (bits 0 to 14 through ``rebuffer3018``) and
       clock-gate enable
     - ``net3017``, ``net3012`` (reset buffers)
     - ``eco_events_clear``
     - ``u_spare_18_o21ai``
   * - ``plh_lane``
     - ``EVENTS`` bit 15
     - ``_01313_``
     - ``eco_events_keep``
     - ``u_spare_18_inv_0``
   * - ``plh_lane``
     - ``EVENTS`` bit 0 loads the capture cycle's event
     - ``_09161_``
     - ``eco_events_load_n``, ``eco_events_next0``
     - ``u_spare_18_nand2_0``, ``u_spare_18_mux2``
   * - ``plh_top``
     - status read, from the request decode (``_03700_``, ``_03702_``)
     - none
     - ``eco_status_read_local_n``, ``eco_status_read_n``
     - ``u_spare_0_nand2_0``, ``u_spare_0_buf``
   * - ``plh_top``
     - clear of all three counters (``rebuffer2759``, ``rebuffer7143`` and
       three bits)
     - ``_03898_`` (reset)
     - ``eco_status_clear``
     - ``u_spare_4_nand2_1``
   * - ``plh_top``
     - malformed and beats clock-gate enables, beats bit 14
     - ``net6252`` (reset, active low)
     - ``eco_status_keep``
     - ``u_spare_4_inv_0``
   * - ``plh_top``
     - load select for the capture cycle's arrivals
     - none
     - ``eco_status_load_local``, ``eco_status_load``
     - ``u_spare_4_nor2_0``, ``u_spare_4_buf``
   * - ``plh_top``
     - malformed bit 0
     - ``_07770_``
     - ``eco_malformed``, ``eco_malformed_next0``
     - ``u_spare_4_inv_1``, ``u_spare_4_mux2``
   * - ``plh_top``
     - events_dropped bits 0 to 2
     - ``_07825_``, ``_07828_``, ``_07831_``
     - ``eco_events_dropped_next0`` to ``next2``
     - ``u_spare_3_mux2``, ``u_spare_7_mux2``, ``u_spare_4_a21oi``,
       ``u_spare_4_nor2_1``
   * - ``plh_top``
     - beats_dropped bits 0 to 2: the adder sees them as 0 under the read,
       and they keep the plain reset
     - ``u_config.g_beats.count[2:0]`` (adder inputs), ``net6545``
     - ``eco_beats_held0`` to ``held2`` and their complements
     - ``u_spare_4_nand2_0``, ``u_spare_4_xor2``, ``u_spare_7_nand2_0``,
       ``u_spare_7_inv_0``, ``u_spare_7_nand2_1``, ``u_spare_7_inv_1``
   * - ``plh_top``
     - ``ID`` bit 0: address 0 no longer sets it
     - ``_04974_``
     - ``eco_local_read_n``
     - ``u_spare_0_inv_0``
   * - ``plh_top``
     - ``ID`` bit 1: set by a top read of address 0
     - ``net9197`` (bit 33's next state)
     - ``eco_id_address_n``, ``eco_id_bit1_n``, ``eco_id_bit1``
     - ``u_spare_0_inv_1``, ``u_spare_0_nor2_0``, ``u_spare_0_o21ai``

No spare register is used, so no scan chain changes. An inverter that the
group lacked was taken from an XOR with one input moved to the group's
``tiehi`` (``u_spare_4_xor2``) or a NOR with one input left on ``tielo``.

The spares used, with the farthest cell that each one's inputs come from
or its output goes to (``make eco-tables``; generated by
``checks/eco_table.py`` from the final layouts of the release build):

.. include:: eco_1.7_spares.rst

Layers
------

Each net whose pins the patch moves is routed again in full, on the
routing of release 1.6 (``flow/metal_eco.tcl``): its old wires are taken
away, the global router gives it no room above Metal3, and the detailed
router routes it among the wires that stand. Every other net keeps its
wires, apart from two top nets that the detailed router moved aside. The
XOR of each level's GDS against release 1.6's (``make check-gds-xor``)
gives the layers that differ.

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane
     - Top (lanes included)
     - Why it changes
   * - Metal1
     - same
     - same
     - every moved pin is reached by a via on the pin's own shape
   * - Via1
     - differs
     - differs
     - the new and moved pins are reached from Metal2
   * - Metal2, Via2, Metal3
     - differ
     - differ
     - the layers of the new wires
   * - Via3, Metal4, Via4, Metal5
     - differ
     - differ
     - the old wires of rerouted nets are taken away, and the detailed
       router leads some new wires over blocked Metal2 and Metal3
   * - TopVia1, TopMetal1
     - same
     - differ
     - the detailed router takes TopMetal1 for short vertical hops on four
       new nets of the top (``eco_status_read_n``, ``eco_status_load``,
       ``eco_beats_held0``, ``eco_id_bit1``)
   * - TopVia2, TopMetal2
     - same
     - same
     - supply straps only
   * - every base layer
     - same
     - same
     - no cell moves or changes master

Two ways of keeping fewer layers were tried and dropped. Held to Metal3 by
the detailed router's top layer, the route took every net with wire above
Metal3 as one to route again: more than 6,000 nets differed at each level,
and the top was left with 6,068 routing violations. Keeping the
old wires of the changed nets left the spare cells' inputs shut in by
their tie wires (no access point), and the route stopped. Steering the
global router alone (the setting ``metal_eco_top_layer``) cut the top's
new nets on TopMetal1 from 10 to 4.

Sign-off's ``frozen`` check holds each level to its start database with
``keep = ["base_layers"]`` and the upper layers that the change leaves
alone.

.. list-table::
   :header-rows: 1

   * - Figure (``frozen``)
     - Lane
     - Top
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 29
     - 58
   * - layers held unchanged
     - TopVia1, TopMetal1, TopVia2, TopMetal2
     - TopVia2, TopMetal2

Timing
------

``make check-eco-paths`` times setup at the slow corner and hold at the
fast corner through every net that a patch adds or moves a pin of, on
sign-off's netlist and parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets
     - Worst setup (slow)
     - Worst hold (fast)
   * - ``plh_lane``
     - 21
     - +2.972 ns
     - +0.175 ns
   * - ``plh_top``
     - 43
     - +0.371 ns (``_03702_`` to ``u_config.g_beats.count[2]``)
     - +0.183 ns

Every net with its worst path at both corners:

.. include:: eco_1.7_paths.rst

The top's path through the patch is now its worst setup path: from the
parser's state through the status read, 1,000 um to the beats counter's
adder inputs, and along the adder's carry chain. It leaves the top's setup
at +0.371 ns, against +0.651 ns in release 1.6. Sign-off's ``slack`` and
``electrical`` checks pass at both levels with no limit raised.

Trials of the top's status read, each timed by the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Status read taken from
     - Worst setup through the patch
   * - the response slot's load and the executing state, at group 4
     - -2.712 ns: the load's other terms come from the census memories and
       the lanes, and arrive late
   * - the decoded status request and the free slot, at group 4
     - -1.187 ns: the decode's NOR3 drove 700 um of new wire (2.07 ns
       slew)
   * - the same, at group 0 beside the decode, with that group's buffer
       driving the 1,400 um net
     - +0.428 ns (sign-off's parasitics: +0.371 ns)

In the lane, bit 0 of ``EVENTS`` first took ``hdr_valid`` from the output
port's own net, which put the lane's path to the ``hdr_valid`` port at
+0.066 ns. It now takes the copy of ``hdr_valid`` that the clock-gate
enable already holds.

Pool
----

``make check-spares`` lists the spares in use apart from the rest and
states the pool that remains; no spare register is used.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares used
     - Pool left
     - Groups untouched
   * - ``plh_lane``
     - 9 (3 NAND2, 2 OAI21, 2 INV, 2 MUX2 in groups 5 and 18)
     - 807 cells, 9,999 um2 (1.93% of the other cell area)
     - 49 of 51
   * - ``plh_top``
     - 22 (5 NAND2, 3 NOR2, 6 INV, 3 MUX2, 1 AOI21, 1 OAI21, 1 XOR2, 2
       BUF4 in groups 0, 3, 4 and 7)
     - 362 cells, 4,540 um2 (1.63%)
     - 20 of 24

What the pool lacked: the top's groups have one MUX2 each, so the three
counter bits that load the capture cycle's arrivals through a MUX took
three groups, and a fourth took an AOI21 and an inverter. The beats
counter's arrivals are summed inside its adder, so its three low bits
could only be cleared at the adder's inputs, which put the read on the
adder's carry chain.
