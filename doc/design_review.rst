Design review
=============

The plan was reviewed against the requirements before the RTL was written.
Each finding below was shown with a failing case. The fix is in the
specification, and the last column names the bench run or flow run that
covers it. Lane bench runs are named ``lane:CASE`` and top bench runs
``top:CASE``, after their cases in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Two decoder passes of 32 reads each, started every 64 cycles,
       over-commit port B: one candidate finishes at cycle 138 or later.
     - high
     - One candidate in service at a time. The specification fixes the
       service time at 120 cycles and the interval between starts at 108.
       A single-pass estimator was not taken, because the requirements name
       a remodulating estimator.
     - ``lane:burst`` (two and eight candidates completing close together),
       ``lane:workload`` (``FIGURE header_cycles_max``)
   * - 2
     - With capture state in the one-cycle context but the SOF decision
       behind a pipelined correlator, a carrier's back-to-back beat after
       its SOF passes while capture still reads idle, and PLSC symbols 0
       and 1 are lost.
     - high
     - Two per-carrier tables: the context before the correlators and the
       frame-lock and capture table after them, fed by the beat stream
       delayed by the correlator depth.
     - ``lane:back_to_back`` at both offsets
   * - 3
     - Census banks shared between lanes when ``CARRIERS`` is not 8, and a
       census column that does not fit the die at 10 or 12 banks.
     - high
     - ceil(CARRIERS/4) banks per lane, indexed by lane and tag; stations
       drop and count tags at or above ``CARRIERS``; the floorplan is drawn
       for 6 to 8 carriers.
     - build at ``CARRIERS`` = 6; ``top:workload`` sends tags 6 and 7,
       which are counted in ``beats_dropped`` and change no census entry
   * - 4
     - A phase reference from at most 3 raw symbols makes the frame-size
       bit err 3 to 6% at -2.35 dB, so lock expects the next SOF in the
       wrong place.
     - medium
     - R is the correlation of 25 SOF symbol signs with the known SOF,
       taken from a 26-sign window and kept with the slot.
     - model study of the PLS code error rate; ``lane:low_snr_phase``
   * - 5
     - A searching carrier's false alarms can fill all eight slots, so a
       locked carrier's header is dropped.
     - medium
     - An expected header takes a searching candidate's slot; losses are
       counted in ``DROPS``.
     - ``lane:slots_full``
   * - 6
     - A miss count above one fails on a carrier whose MODCOD changes,
       because a missed SOF gives no decode and no next frame length.
     - medium
     - In lock the header at the expected position is captured and decoded
       whatever the correlator says; a miss is a low score there.
     - ``lane:missed_sof``
   * - 7
     - Census fields saturate apart: a 10 dB carrier reads as 4 dB once
       the signal sum has saturated, with no flag.
     - medium
     - The entry saturates as a unit, marked by a count of all ones. The
       specification gives the energy scale and the longest safe read
       interval.
     - ``make check-census`` (one bank driven to sum and count saturation);
       ``top:census`` for the entries below saturation
   * - 8
     - A balanced insertion delay of 4 to 5 ns would eat the 4.3 ns host
       budget if port delays counted from the clock source.
     - medium
     - Port budgets count from the mean clock arrival, so only the 5% OCV
       share of the insertion delay counts; the clock budget is about 3 ns.
     - placed timing at the slow corner in ``func``
   * - 9
     - TopMetal2 straps running north to south would lie parallel to the
       lanes' TopMetal1 pins and leave the top's own rails without a
       crossing layer.
     - medium
     - TopMetal2 horizontal, fed at the west and east ends; TopMetal1
       straps in the top's own regions; Metal5 straps over the SRAMs.
     - power grid of both levels (flow)
   * - 10
     - A ``ready`` cleared by the same reset stage as the logic behind it
       is low one cycle late, and a beat taken at the first reset edge is
       lost silently.
     - low
     - Every ``ready`` is low from the first reset edge, and a transfer
       taken at that edge is discarded as the interface document states.
     - ``top:reset`` runs
   * - 11
     - Every decoded candidate, false SOF detections included, was counted
       in the census: a searching carrier can give tens of thousands of
       false candidates a second against at most 8,258 real frames.
     - high
     - Only an expected header that was a hit and left its carrier in
       ``LOCK`` is counted (``hdr_counted``).
     - ``lane:workload``, ``top:census``
   * - 12
     - A header captured after a missed SOF in lock had no phase reference
       of its own, so its frame-size bit was wrong half of the time and
       lock was lost.
     - high
     - R is formed at every expected position from the window, whether or
       not the correlator fires.
     - ``lane:missed_sof`` with a changed carrier phase,
       ``lane:phase_reference``
   * - 13
     - A locked carrier's header could take the slot in service, mixing
       two carriers' symbols in one event and destroying its own capture
       when that service ended.
     - high
     - A slot in service is never taken. The victim is the searching
       capture with the fewest words written, else the waiting searching
       candidate that completed last; it leaves the queue and is counted.
     - ``lane:slots_full``, ``lane:slot_order``
   * - 14
     - A second hit during a carrier's open capture had no defined outcome,
       so an early false hit could hide the true SOF in every frame.
     - medium
     - The higher score keeps or restarts the capture, the earlier SOF wins
       a tie, and the loser is counted. The same rule decides between both
       offsets of one beat; an expected header always wins.
     - ``lane:stronger_wins``
   * - 15
     - With the score ``|C_im| + |C_re|`` and a threshold of 24, the model
       gave a false alarm probability of 1.9e-3 per correlator and beat and
       a SOF miss probability of 3.3% at +6 dB, and a quarter of the
       carriers had not locked after 30 dummy frames. Within the supported
       frequency offset ``C_re`` carries only noise.
     - medium
     - The score is ``|C_im|`` over 1-bit products with a reset threshold of
       19 (false alarms 1.6e-4, misses 0.17% at +6 dB), and a decode result
       whose signal energy does not exceed its noise energy no longer moves
       a carrier to ``VERIFY``.
     - model study (specification, Detection performance);
       ``lane:workload``, ``lane:stronger_wins``
   * - 16
     - The first synthesis gave 25,773 lane cells at 8 carriers against the
       planned 17,000, so the lane outline and die grow by half.
     - medium
     - ``CARRIERS`` = 6 (23,672 cells), the value within 6 to 12 nearest the
       plan; the outline is drawn from the measured count.
     - synthesis runs in the run table
   * - 17
     - With 35 um between the lanes and the census column and 60 um pair
       channels, global routing of the top overflowed on every placement
       tried: the channel carries the lanes' east pins, the shared
       configuration bus and the scan chains, and repair buffers filled it.
     - medium
     - The lane-to-census channel is 70.08 um wide with no rows, the pair
       channels are 90.72 um, the south band 226.80 um, and every tied SRAM
       pin has its own tie cell. The plain channels between lanes stay at
       34.02 um, within the requirement of 35 um.
     - top global route in the run table; the floorplan check of the flow
   * - 18
     - The top's TopMetal2 strap pairs stood on a fixed 100 um pitch from
       the die edge, so three straps straddled a lane or census bank edge
       and 80 of their crossings with the blocks' TopMetal1 supply pins had
       no via.
     - medium
     - The strap pairs are placed from the lane and bank outlines, found
       in the database, every 90.72 um (a sixth of the lane pitch), each
       wholly inside a block or wholly between blocks. Any via that the
       grid generator cannot make stops the grid stage.
     - the grid stage's failed-via stop; sign-off's drop and DRC checks;
       ``make check-em``, ``make check-topmetal2``
       (``runs/top_power_grid.rst``)
   * - 19
     - A census memory's read enable held high during a write changed
       nothing that any test saw, since the engine never loads read data
       in a write cycle.
     - low
     - The specification states the pin rule of the census memory wrapper
       (Census memory pins), and the design keeps it unchanged.
     - a checker bound to every census macro while the top testbench runs
       ``top:census``, ``top:malformed``, ``top:workload`` and a reset in
       traffic (``make check-census-pins``)
   * - 20
     - The lane had no repair on its routed wires, and the top's sat
       inside its routing script in a command outside OpenROAD's own, so a
       late fix meant rerouting.
     - medium
     - A post-route repair stage (``12_eco``) at both levels, on extracted
       routed wires, with setup and hold margins taken from the
       specification's Layout margins table, incremental routing and
       antenna repair, and a report of its own.
     - ``build/LEVEL/reports/eco.rpt``; sign-off's slack and electrical
       checks (``runs/eco_stage.rst``)
   * - 21
     - The run records gave worst slacks but no paths, so the thinnest
       margins could not be located from the records.
     - low
     - ``make check-paths`` records the five worst setup and hold paths
       of each level and of the flat timing with what limits each, and
       fails on a negative slack.
     - ``make checks`` (``runs/worst_paths.rst``)
   * - 22
     - The top's global route left no edge over capacity only on some
       placements, and stopped on 4 edges when the lane's repair changed
       its views: the lanes' event buses crossed the census column in its
       pair channels, and the census read tree, the host parser's requests
       and engine cells in the gaps crossed the banks north to south, where
       TopMetal1 alone runs upright.
     - high
     - The census column stands at the core's east edge with the report
       builder's strip between it and the lanes, the read tree is held in a
       corridor beside the column, nets that reach several bank pairs get a
       buffer at each pair's channel, the pair channels are 132.30 um and
       the gaps between pairs hold no logic.
     - ``make top-congestion``; the global-route stage with the release 1.0
       lane, the repaired lane, and a tenth of every layer held back
       (``runs/top_routing_room.rst``)
   * - 23
     - The hand-off's slow and fast SPEF files held the nominal extraction,
       while sign-off scales capacitance by 1.12 and 0.88, so the hand-off
       views gave 0.165 ns less clock insertion than the project's check.
     - medium
     - Each corner's SPEF is extracted as sign-off does and its capacitance
       scaled as sign-off scales it, and each Liberty model is timed on
       its corner's SPEF.
     - ``make handoff``: insertion and skew on the hand-off views against
       ``make check-insertion``, and the top's Liberty against flat timing,
       each within 0.01 ns at the slow and fast corners
       (``runs/handoff.rst``)
   * - 24
     - The release record was written by the release run itself, so
       sign-off's ``record`` check had nothing to compare and the hand-off
       manifest named a modified tree.
     - low
     - The record is committed before the release, and the release run on
       a clean checkout of the release commit runs ``make signoff`` without
       ``--record``, then ``make handoff``.
     - sign-off's ``record`` check; the hand-off manifest
       (``runs/release_1.1.rst``)
   * - 25
     - The lane's post-route repair aimed at the margins that its routed
       database already met, so it changed nothing, and the lane kept
       +0.038 ns of hold at its scan inputs.
     - medium
     - The specification derives the lane's margins, for its scan inputs
       and for its other paths apart, from what sign-off and flat timing
       read, and the repair reaches them.
     - lane sign-off; ``make check-flat`` (``runs/lane_margins.rst``)
   * - 26
     - The top was laid out and signed off against lane timing views made on
       the layout tool's own nominal extraction, while the lane signs off on
       sign-off's extraction scaled by 1.12 and 0.88, which gave the lane's
       clock insertion up to 0.109 ns apart.
     - medium
     - Each corner's lane view is timed, in a session of its own, on the
       lane's SPEF of that corner as sign-off extracts and scales it.
     - the top's sign-off; ``make handoff``, whose lane Liberty is timed
       the same way (``runs/handoff.rst``)
   * - 27
     - The top's Liberty model was timed with the lanes as their own
       models, whose late arcs stand up to 2.6 ps above their timing, and
       its ``scan_out`` group came out 0.0119 ns later than flat timing.
     - low
     - The top's model is timed with the lanes flat, on their netlist and
       SPEF.
     - ``make handoff``: the top's Liberty against flat timing at every
       port group (``runs/handoff.rst``)
   * - 28
     - A scan strip that held flops on both sides of the lanes was chained
       in order along the strip alone, so its chain could cross the lanes
       at nearly every flop (124 nets over 1 mm in a trial floorplan).
     - low
     - The top chains such a strip one side of the lanes after the other.
     - ``make check-scan``; the long scan nets counted in
       ``runs/top_routing_room.rst``
   * - 29
     - Three of the four lanes covered more than half of the gcell row that
       holds their south edge, so the global router reached their clock
       pins on TopMetal1 alone, over two tracks that the top's clock trunk
       across the lane could also need; with a tenth of each layer held
       back, that edge was over capacity under lane 1.
     - medium
     - Lane pitch of 143 rows and a south band of 62 rows, so that every
       lane's south edge lies 3.96 to 5.58 um above a gcell boundary.
     - the top's global-route stage in cases a, b and c
       (``runs/top_routing_room.rst``)
   * - 30
     - The census read tree's first-level gates, each joining the two
       engines of one pair, stood in the read corridor, so both engines'
       bits crossed the pair channel's west end, whose horizontal tracks ran
       out with a tenth of each layer held back.
     - medium
     - A tree cell whose inputs all come from one pair is placed with that
       pair.
     - the top's global-route stage in case c (``runs/top_routing_room.rst``)
   * - 31
     - The top's placement repair rebuilt about a thousand buffers on paths
       that already met after sizing, most of them on the report builder's
       queue nets, and left the case b global route with an edge over
       capacity, which stops the flow.
     - medium
     - The placement repair sizes cells only; setup is met after the tree
       and repaired to its margin after routing.
     - the top's sign-off; the global-route stage in case b
   * - 32
     - In a release candidate the top's ``rst_n`` net ran 735 um from its pin
       to a second load, and the hand-off's Liberty, written without the
       chip's driver, read that input's setup 0.017 ns off flat timing, over
       the 0.01 ns that the hand-off allows.
     - low
     - An input of the top whose net reaches more than one load gets one
       buffer at its pin at the end of the global-route stage.
     - ``make handoff``: the top's Liberty against flat timing at every port
       group
   * - 33
     - The top's placer swelled cells for room only where its estimate of
       the routes passed all of a gcell's tracks, so it left the report
       builder's strip as full as the global router can fill it; with a
       tenth of each layer held back, one upright edge there stayed a track
       over capacity.
     - medium
     - The placer aims at 0.8 of the tracks, and the placement repair ends
       with the detailed placer's annealing pass.
     - the top's global-route stage in cases a, b and c and over five
       placement seeds (``runs/top_routing_room.rst``)
   * - 34
     - The lanes' abstracts give the top no gate or diffusion below their
       pins, so the layout tool's antenna check and sign-off's judge the
       nets across a lane's edge without them, and the kit's deck counts a
       net as protected by any driver's diffusion on it.
     - low
     - A stricter copy of the kit's deck, in which only a diode joined below
       the layer judged protects a gate, runs on the top's GDS with the
       lanes merged in; no change to the layout was needed.
     - ``make check-antenna-strict`` (and its probe layout, which fails it)
   * - 35
     - In a release 1.4 build the clock tree's root stood 450 um from the
       top's clock pin, which drove that wire itself, and the hand-off's
       Liberty, written without the chip's driver, read the ``chN_ready``
       outputs 0.012 ns off flat timing at the slow corner, over the
       0.01 ns that the hand-off allows.
     - low
     - The top's clock pin drives one ``sg13g2_buf_16`` at the pin, which
       drives the tree's root.
     - ``make handoff``: the top's Liberty against flat timing at every port
       group
   * - 36
     - The README ran to about 330 lines with two pictures, and its targets
       table began after some 180 lines of status, weaknesses and release
       history, so chip integration could not learn in a minute or two what
       the block is and how it measures.
     - low
     - The README opens with the design, one small picture of the routed
       top and the targets table with the release, its commit and its
       record. A status paragraph follows, with each open item and weakness
       on a line of its own with its figure and the record that holds the
       detail, and a Releases table of one or two lines a release. The lane
       picture stands in the integration document beside the lane's
       outline, and each release's narrative stays in its record.
     - the README (about 90 lines of text besides its tables); the release
       records in ``runs/``
   * - 37
     - The integration document took its figures from release 1.4 unless a
       figure named another run, but its Supply section gave release 1.3's
       drop and power (0.198% and 83.23 mW against 0.199% and 83.88 mW),
       its lane budgets release 1.2's top sign-off slacks (+0.845 and
       +0.136 ns against +0.859 and +0.125 ns), and its sources table
       named release 1.0's record. The README gave a ``ch2_ready`` hold
       figure that no record or report of the release build holds.
     - medium
     - Every hand-written figure in the documents and the README was
       checked against release 1.4's record, ``runs/signoff.csv`` and the
       release build's reports, and corrected or named by its run. The
       unsourced figure was taken out. The generated tables stay as
       ``checks/integration_tables.py`` writes them.
     - ``runs/release_1.4.rst``, ``runs/signoff.csv``;
       ``checks/integration_tables.py`` run on the release build's reports,
       which leaves the generated tables unchanged
   * - 38
     - The routing room record (716 lines) and the hand-off record (650
       lines) carried every release's trials one after another, so the
       present arrangement, the dropped trials and what stays open had to
       be gathered from five sections each.
     - low
     - Each record is one record of the present arrangement: the cause,
       the fix, release 1.4's figures beside release 1.0's, every dropped
       trial as a table row with its figures, and what stays open, with
       earlier releases' open items as table rows. The post-route repair
       and project checks records, also over 250 lines, were rewritten the
       same way. No miss, weakness, trial or cited figure was dropped.
     - ``runs/top_routing_room.rst``, ``runs/handoff.rst``,
       ``runs/eco_stage.rst``, ``runs/checks.rst``; the figures that the
       specification, the flow settings, this table and the release
       records cite from them
   * - 39
     - Findings on the documents that chip integration reads first had no
       row in this table, so their fixes and what covers them were not
       kept.
     - low
     - Rows 36 to 38 keep them. No check in CI reads the documents, so
       these rows are covered by review against the release's record.
     - rows 36 to 38
   * - 40
     - Sign-off's power table of release 1.4 showed all 763 registers of
       ``u_capture`` clocked on every cycle, 3.64 mW of the lane's
       17.80 mW, although they change only when a capture takes a slot,
       writes a word, starts or ends its service, or completes.
     - medium
     - RTL change after freeze. Each slot has one gate for its state (12
       registers) and one for its request fields (68), and the completion
       order (56), completion flags (8), service counter (16) and port A's
       address and data (40) have one each. Port A's address and data load
       only with a write, the only cycle on which port A reads them.
     - every lane testbench run, unchanged; sign-off's coverage, mutant,
       gate-level and equivalence checks; ``make check-gate-duty``; the
       power tables in ``runs/power.rst``
   * - 41
     - The same table showed the header event's 71 field registers
       (``u_hdr_out``) and the frame lock's held result and two result
       stages (96 registers, ``u_frame_lock``) clocked on every cycle,
       though they change only with a decode result or a header event.
     - low
     - RTL change after freeze. The header fields and the noise energy
       have a gate each, on their valid. The held result loads with a
       decode result, and each result stage only with its own valid, since
       every use of a stage's fields is qualified by that valid. The
       sequence bump flags have a gate of their own.
     - as row 40
   * - 42
     - At the top, the report builder's queue (584 registers, 2.51 mW) and
       response slot (91) were clocked on every cycle, and so were the host
       request word (32) and the three status counters (48), which change
       only with an event, a response or a packet.
     - medium
     - RTL change after freeze. Each queue entry has a gate on its write,
       and the response slot, request word and each counter one on their
       own enables. The stations, whose registers load a new beat on most
       cycles, stay on the free-running clock.
     - every top testbench run, unchanged; sign-off's coverage, mutant,
       gate-level and equivalence checks; ``make check-gate-duty``; the
       power tables in ``runs/power.rst``
   * - 43
     - After gating, the lane's clock tree still drew a quarter of the
       lane's power. Its leaves aimed at the libraries' slew of 84 ps and
       took size-8 and size-16 buffers for eight clock pins, and its trunk
       took a repeater every 160 um, 21 to 25 cells from the pin to a
       register.
     - low
     - The tree's leaves aim at 120 ps at the slow corner, within
       sign-off's 150 ps at typical, and its buffers stand up to 300 um
       apart (11 to 13 cells deep in release 1.5's lane).
     - sign-off's ``clocks`` check (slew at every clock pin); ``make
       check-insertion``; the clock network rows of ``runs/power.rst``
   * - 44
     - The placer put each clock gate by its enable logic, up to 376 um
       from the registers that it clocks, so the gated tree started far
       from its loads.
     - low
     - Before the tree is built, each gate moves to the centre of the
       registers that it clocks.
     - the gate distances in ``runs/power.rst``
   * - 45
     - With the gates in place of the enable multiplexers, the placed lane
       stood at 52.8% of its 2,201.76 x 510.30 um outline, outside the 54%
       that the requirements set for a lane.
     - medium
     - The lane is narrowed to 2,154.24 um (4,488 sites), and the top's
       report builder strip widens by the same 47.52 um. Heights, pitches,
       channels and the die are unchanged.
     - ``make check-floorplan``
   * - 46
     - A clock gate whose enable is stuck at one changes no output, so no
       functional test and no mutant sees it, and the power it costs shows
       only in a power run.
     - medium
     - The specification bounds each gate's enabled share of the
       workload's cycles, and a counter bound to every gate checks the
       bound at both levels. A copy of the decoder with its gate's enable
       tied high must fail the check.
     - ``make check-gate-duty`` (in ``make checks`` and, for the top's run,
       in ``make ci``)
   * - 47
     - Neither level has a spare cell, so a change of function after the
       base layers are made needs every mask again.
     - high
     - Both levels carry a pool of groups of 16 cells: two each of NAND2,
       NOR2 and inverters, one each of AOI21, OAI21, MUX2, XOR2, a size-4
       buffer and the function's scan flop, and four tie cells
       (specification, Spare cells).
     - ``make check-spares`` (the kinds and count of every group)
   * - 48
     - A pool too small leaves a change without the cells it needs near
       its logic, and one too large takes placement room and power.
     - medium
     - About 1 to 2% of each level's cell area: 51 groups in the lane
       (1.95%) and 24 in the top (1.71%).
     - ``make check-spares`` (share within 1 to 2%), ``make
       check-floorplan``
   * - 49
     - A group far from the logic to be changed needs long new wires in the
       metal layers, which can miss timing, and a group in empty area
       serves no change.
     - medium
     - Groups stand at the logic round the nodes of a staggered grid and
       wherever a function cell or input pin is still too far from one:
       every function cell within 120 um of a group in the lane and 500 um
       in the top, whose logic is sparser. The top's clock tree buffers in
       the channels between lanes stand up to about 540 um from a group.
     - ``make check-spares`` (largest distance to a group and to a spare
       register)
   * - 50
     - A floating input can draw crossbar current and oscillate, an output
       on a net loads the function, and a tie cell over 8 loads breaks the
       cells' fanout limit.
     - medium
     - Every input is on one of its group's tie cells, each with at most 8
       loads, and no output is connected.
     - ``make check-spares`` (ties, loads and outputs), sign-off's
       ``electrical`` (fanout)
   * - 51
     - A spare register with its clock tied needs a clock net wired to it
       by the change that uses it, which changes the tree's balance in the
       metal layers alone.
     - medium
     - The spare registers are sinks of ``clk``'s tree, with their reset
       held low so that their output is 0 from power-up. Their clock pins
       are counted in the insertion and skew of every release and their
       power in its power table.
     - ``make check-spares`` (clock pin on the tree), ``make
       check-insertion``, ``make power-table``
   * - 52
     - A spare register on a scan chain has its scan pins on function
       nets, and a change that uses it has a chain to mend.
     - low
     - The spare registers are on no chain. A change that uses one can take
       it into a chain in the same metal layers.
     - ``make check-scan``, ``make lane-check`` and ``make top-check``
       (every other scan flop on a chain, no spare register on one)
   * - 53
     - A repair step that sizes, moves, buffers or removes a spare cell, or
       buffers a tie net, changes the pool after it was placed.
     - medium
     - The groups are inserted in the layout after global placement, fixed,
       and kept from every repair. Synthesis and the RTL do not see them,
       and sign-off's ``equiv`` and ``rtl`` checks and the gate-level
       simulations pass with them in the netlist.
     - ``make check-spares`` (every spare cell where it was inserted),
       sign-off's ``equiv``, ``rtl`` and ``gatesim``
   * - 54
     - With its spare cells the lane placed at 54.8% of its 2,154.24 um
       outline.
     - medium
     - The lane is widened to 2,186.40 um (4,555 sites) and places at
       54.1%. The report builder's strip narrows by the same 32.16 um to
       446.40 um. Heights, pitches, channels and the die are unchanged.
     - ``make check-floorplan``, the top's routing room with a tenth of
       every layer held back
   * - 55
     - The next release is a change in the metal layers on this release's
       routed databases, which must therefore come back exactly from the
       release's commit.
     - medium
     - Every stage runs at a pinned thread count, and two builds of the
       release commit are compared.
     - the release record (two builds' final DEFs compared)
   * - 56
     - Each status packet and each read of ``DROPS`` or ``EVENTS`` gave a
       count since reset, so software had to keep the last reading and
       subtract, and lost the count once a counter saturated.
     - medium
     - RTL change after freeze, for design revision 2 (``ID`` 0x504C4802).
       A read returns the count since the previous read and starts the
       counter again; an increment at the read's capture counts in the
       next interval, and each count saturates within its interval.
     - the new testbench cases at both levels (two reads in a row, an
       increment at the capture, saturation then a read, a read just after
       reset, the new ``ID``, the lane registers read through the host
       port); sign-off's bench, coverage, mutant and gate-level checks
   * - 57
     - The change must be made in the metal layers of release 1.6, on its
       routed databases, which must be those of the release.
     - high
     - ``make`` takes release 1.6's sources from commit faa293a, lays them
       out at the release's pinned 8 threads in the build, and holds both
       final DEFs to the digests of the release record before the change is
       applied.
     - ``make base`` (sha256 of both final DEFs), sign-off's ``frozen``
       check against those databases
   * - 58
     - A hand-written patch can differ from the changed RTL in a case that
       no test reaches.
     - high
     - The points where release 1.6's netlists differ from the changed RTL
       are listed first (lane 34, top 53), and each patched netlist is
       proved equal to the changed RTL, every point decided.
     - ``make eco-difference``, ``make eco-equivalence``; sign-off's
       ``equiv`` and ``rtl``; gate-level runs of the new cases on the
       patched netlists
   * - 59
     - The patch clears each counter through the buffers of its reset. A
       buffer of that tree that also reached another register would clear
       it on every read.
     - high
     - Every load of the buffers that the patch moves was read from the
       netlist before it was moved: each is the last gate of a counter bit
       or a counter's clock-gate enable.
     - ``make eco-equivalence`` (any other register cleared would differ)
   * - 60
     - A change in the layout's base layers, or a cell moved, resized,
       added or removed, needs new base masks.
     - high
     - The patch only moves pins between nets. The stage stops if the cell
       count changes, and each spare it takes must be one of the pool with
       every input on its group's ties.
     - sign-off's ``frozen`` (``base_layers`` and the upper layers the
       change leaves alone), ``make check-gds-xor`` with its probe (one
       cell moved, one master swapped)
   * - 61
     - Spares are up to 500 um from the logic at the top, so a patched path
       can miss setup, or a long net driven by a small spare can miss its
       slew limit.
     - medium
     - Each patched function takes the spares nearest its logic, and spare
       buffers drive the two nets that run to several groups at the top
       (the status read and its load select). The status read is taken from
       the request decode, ahead of the response slot's load, whose other
       terms arrive late.
     - ``make check-eco-paths`` (slack through every net of the patches at
       both corners), sign-off's ``slack`` and ``electrical``
   * - 62
     - Every changed net is routed again in full, so every layer that its
       old or new wires take is a new mask.
     - medium
     - The global router gives the changed nets no room above Metal3. Held
       to Metal3, the detailed router would route again every net above
       it, so it keeps the level's layers. Metal1 keeps its mask, and the
       layers that change are listed from the GDS.
     - ``make check-gds-xor`` (the masks to order), sign-off's ``frozen``
       (``layers``)
   * - 63
     - Taking spares into use leaves less of the pool for the next change.
     - low
     - The pool left is measured at each level and stated with the
       release.
     - ``make check-spares`` (spares in use listed apart, pool left by
       kind)
   * - 64
     - Elaborated at ``CARRIERS`` = 8, the top passed tags 6 and 7 to lanes
       that kept their own value of 6, so carriers 6 and 7 were never
       found, reported or counted. ``TAG_W`` is 3 at both values, so
       elaboration did not fail.
     - high
     - Every instance of a module with ``CARRIERS`` or ``TAG_W`` takes it
       from its parent, and every default is 6. The top stops elaboration
       outside 6 to 8, the range that its eight census banks serve. The
       top's netlist names the lane without parameters only after each
       instance's values match those the lane is laid out with.
     - ``make check-carriers`` (the top testbench at 8 carriers, where
       carriers 6 and 7 lock and are counted), the top's synthesis
