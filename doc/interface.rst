Interface
=========

GOOSEFISH-PLH has one clock (``clk``) and one synchronous, active-low reset
(``rst_n``). Every port is sampled or driven on the rising edge of ``clk``.
Stream ports use valid/ready handshakes: a transfer takes place at a rising
edge at which both ``valid`` and ``ready`` are high. Once ``host_out_valid``
is high it stays high, with ``host_out_data`` and ``host_out_last``
unchanged, until the word is taken or ``rst_n`` is sampled low. Numbers in
this document assume ``CARRIERS`` = 6, so the tag is 3 bits wide (``TAG_W`` =
``$clog2(CARRIERS)``).

Edges are counted by a synchronous observer. Where a time is given as "edge
*k*", *k* counts rising edges from the first edge at which ``rst_n`` is
sampled high after a reset (that edge is edge 0).

Top level ports (``plh_top``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge of die
     - Description
   * - ``clk``
     - in
     - 1
     - south-west corner
     - clock, 115 MHz in mode ``func``
   * - ``rst_n``
     - in
     - 1
     - south-west corner
     - synchronous reset, active low
   * - ``chK_valid`` (K = 0 to 3)
     - in
     - 1
     - west, level with lane K
     - beat valid
   * - ``chK_ready``
     - out
     - 1
     - west
     - station K takes beats
   * - ``chK_sym``
     - in
     - 32
     - west
     - two symbols of one carrier: symbol 0 in [15:0], symbol 1 in [31:16];
       in each symbol, I in the low byte and Q in the high byte, both signed
       two's complement
   * - ``chK_tag``
     - in
     - ``TAG_W``
     - west
     - carrier number within stream K
   * - ``host_in_valid``
     - in
     - 1
     - south, east half
     - host word valid
   * - ``host_in_ready``
     - out
     - 1
     - south, east half
     - parser takes words
   * - ``host_in_data``
     - in
     - 32
     - south, east half
     - host packet word
   * - ``host_in_last``
     - in
     - 1
     - south, east half
     - last word of a packet
   * - ``host_out_valid``
     - out
     - 1
     - south, east half
     - report word valid
   * - ``host_out_ready``
     - in
     - 1
     - south, east half
     - host takes words
   * - ``host_out_data``
     - out
     - 32
     - south, east half
     - report packet word
   * - ``host_out_last``
     - out
     - 1
     - south, east half
     - last word of a packet
   * - ``scan_en``
     - in
     - 1
     - south, west half
     - scan shift enable, 0 in mode ``func``
   * - ``scan_in``
     - in
     - 20
     - south, west half
     - scan chain inputs; bits 4K to 4K+3 feed lane K, bits 16 to 19 the
       top's own chains
   * - ``scan_out``
     - out
     - 20
     - south, west half
     - scan chain outputs, numbered as ``scan_in``

In the RTL the scan outputs are tied low. Scan flops and chains are inserted
after the floorplan.

Lane partition ports (``plh_lane``)
-----------------------------------

Every lane input is captured in a flop at the pin, and every lane output
leaves a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge of lane
     - Description
   * - ``clk``
     - in
     - 1
     - south, centre
     - clock
   * - ``rst_n``
     - in
     - 1
     - west
     - lane reset from the top's reset pipeline
   * - ``in_valid``
     - in
     - 1
     - west
     - beat valid; a lane takes a beat in every cycle
   * - ``in_sym``
     - in
     - 32
     - west
     - two symbols, laid out as ``chK_sym``
   * - ``in_tag``
     - in
     - ``TAG_W``
     - west
     - carrier, always below ``CARRIERS``
   * - ``in_time``
     - in
     - 32
     - west
     - timestamp of the beat
   * - ``cfg_valid``
     - in
     - 1
     - east
     - configuration access
   * - ``cfg_write``
     - in
     - 1
     - east
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 4
     - east
     - lane register address
   * - ``cfg_wdata``
     - in
     - 5
     - east
     - write data; no lane register is wider than 5 bits
   * - ``cfg_rvalid``
     - out
     - 1
     - east
     - read data valid, exactly 2 cycles after the read is sampled
   * - ``cfg_rdata``
     - out
     - 16
     - east
     - read data
   * - ``hdr_valid``
     - out
     - 1
     - east
     - header event, one cycle; the top always takes it
   * - ``hdr_tag``
     - out
     - ``TAG_W``
     - east
     - carrier
   * - ``hdr_code``
     - out
     - 7
     - east
     - decoded PLS code
   * - ``hdr_time``
     - out
     - 32
     - east
     - timestamp of the beat in which the SOF ended
   * - ``hdr_offset``
     - out
     - 1
     - east
     - symbol offset of the header within its beats
   * - ``hdr_signal``
     - out
     - 12
     - east
     - signal energy of the header
   * - ``hdr_noise``
     - out
     - 12
     - east
     - noise energy of the header
   * - ``hdr_state``
     - out
     - 2
     - east
     - carrier's frame-lock state after the decision on this header
   * - ``hdr_expected``
     - out
     - 1
     - east
     - header captured at the expected position of a carrier in verify or
       lock
   * - ``hdr_counted``
     - out
     - 1
     - east
     - header enters the census
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - east
     - scan chain outputs, tied low in the RTL

Lane registers
--------------

A lane register is written when ``cfg_valid`` and ``cfg_write`` are sampled
high, and read when ``cfg_valid`` is sampled high with ``cfg_write`` low. A
read at edge *n* gives ``cfg_rvalid`` and ``cfg_rdata`` at edge n + 2. A
write takes effect for beats that reach frame lock after it; beats within 8
cycles of the write may see either value, so software must change settings
only on a quiet carrier or accept one decision with either value. At the
top's pins, a beat taken at the ``chK_`` pins more than 8 edges before the
edge at which the write's last word is taken sees the old value, and one
taken more than 8 edges after it the new value. Unused addresses read 0 and
ignore writes.

``DROPS`` and ``EVENTS`` (access RC) count over intervals. A read of either
register returns its count since the previous read of that register, or
since reset, and starts a new count. A read sampled at edge *n* returns what
was counted up to edge n, and edge n + 1 is the read's capture, at which the
lane's configuration port loads the read data and the new count starts.
An increment at the capture is the first of the new count, so no increment
is returned twice or lost between reads. ``EVENTS`` is incremented at each
edge at which ``hdr_valid`` is seen high. ``DROPS`` is incremented 5 edges
after the beat whose decision loses a candidate is sampled at ``in_`` (see
the specification, Frame lock). Each count saturates at 0xFFFF within its
interval, and the count that follows a saturated read starts from the
increment at its capture, if there is one. A read of another register, or a
write to any address, changes neither count.

A read of ``LOCKED`` sampled at edge *n* shows the frame-lock state after the
decisions on beats sampled at ``in_`` up to edge n - 4.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0
     - ``THRESHOLD``
     - RW [4:0]
     - 19
     - SOF score (0 to 25) at or above which a correlator hits
   * - 0x1
     - ``HIT_COUNT``
     - RW [2:0]
     - 2
     - hits at expected positions that take ``VERIFY`` to ``LOCK`` (0 acts as 1)
   * - 0x2
     - ``MISS_COUNT``
     - RW [2:0]
     - 3
     - consecutive misses that take ``LOCK`` to ``SEARCH`` (0 acts as 1)
   * - 0x3
     - ``DROPS``
     - RC [15:0]
     - 0
     - header candidates lost since the previous read
   * - 0x4
     - ``LOCKED``
     - RO [5:0]
     - 0
     - bit *t* is 1 while carrier *t* is in ``LOCK``
   * - 0x5
     - ``EVENTS``
     - RC [15:0]
     - 0
     - header events sent since the previous read

Top registers
-------------

Host configuration addresses are 16 bits. Bits [15:12] select the target: 0
for the top, 1 to 4 for lanes 0 to 3 (bits [3:0] are then the lane register
address and bits [11:4] must be 0, or the access reads 0 and writes nothing).
Lane registers are returned in bits [15:0] of a 32-bit word.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO [31:0]
     - 0x504C4802
     - design identifier: ``PLH`` in ASCII in [31:8] and the design
       revision (2) in [7:0]
   * - 0x0001
     - ``EVENT_ENABLE``
     - RW [0]
     - 1
     - send header event packets to the host; the census counts either way
   * - 0x0002
     - ``CARRIERS``
     - RO [7:0]
     - 6
     - carriers per lane

Other top addresses and targets 5 to 15 read 0 and ignore writes.

While ``EVENT_ENABLE`` is 0, new events are neither queued nor counted in
``events_dropped``, and queued events are still sent. A write whose last word
is taken at edge *T* applies to events seen on ``hdr_valid`` from edge T + 2
on.

Host packets
------------

A packet is a run of 32-bit words on one port, ending with the word that has
``last`` high. In the tables, w0 is the first word.

Requests on ``host_in_``:

.. list-table::
   :header-rows: 1

   * - Request
     - Words
     - Layout
   * - configuration write
     - 2
     - w0 = ``{8'h01, 8'h00, address[15:0]}``, w1 = data
   * - configuration read
     - 1
     - w0 = ``{8'h02, 8'h00, address[15:0]}``
   * - census read
     - 1
     - w0 = ``{8'h03, 7'b0, clear, 2'b0, lane[1:0], tag[3:0], 1'b0, code[6:0]}``
   * - status read
     - 1
     - w0 = ``{8'h04, 24'h0}``

A packet with another opcode, with a length other than the table's, or a
census read of a tag at or above ``CARRIERS`` is malformed: it is discarded
whole and counted. Bits shown as 0 are not checked. A configuration write
has no response.

Packets on ``host_out_``:

.. list-table::
   :header-rows: 1

   * - Packet
     - Words
     - Layout
   * - header event
     - 3
     - w0 = ``{8'h81, lane[1:0], tag[3:0], state[1:0], counted, expected,
       offset, 6'b0, code[6:0]}``, w1 = time, w2 = ``{8'h00, signal[11:0],
       noise[11:0]}``
   * - configuration data
     - 2
     - w0 = ``{8'h82, 8'h00, address[15:0]}``, w1 = data
   * - census data
     - 3
     - w0 = ``{8'h83, bits [23:0] of the request}``, w1 = entry[63:32],
       w2 = entry[31:0]
   * - status
     - 3
     - w0 = ``{8'h84, 24'h0}``, w1 = ``{events_dropped[15:0],
       malformed[15:0]}``, w2 = ``{beats_dropped[15:0], 16'h0}``

Packets on ``host_out_`` are never interleaved. Responses come in the order
of their requests. At each packet boundary a waiting response goes before
any queued header event. Header events wait in a queue of 8 in the order in
which the lanes gave them, lower lane first within a cycle. An event keeps
its place in the queue until its last word has been loaded for sending, so
the queue counts the event being sent. An event that finds the queue full
is dropped and counted in ``events_dropped``. An event seen on ``hdr_valid``
at edge *H* is dropped when 8 events are queued at H, counting one whose last
word is loaded at H and those of lower lanes seen at H.
``beats_dropped`` counts station beats with a tag at or above ``CARRIERS``.

With ``host_out_ready`` high and nothing ahead of it, an event's first word is
seen on ``host_out_data`` 2 edges after the event is seen on ``hdr_valid``,
and a response's first word 3 (status read), 4 (top register), 6 (lane
register) or 7 (census read, its bank idle) edges after its request's last
word is taken.

A status read returns the three counters and starts each of them again, so
every status packet gives the counts since the previous status read, or
since reset. The parser executes a request in the cycle after its last word
is taken, and a status read takes the counters when it is executed with the
response slot free. For a status read taken at edge *T* that capture is edge
T + 1 when no earlier response is waiting to be sent, or else the first edge
at which the last word of the earlier response is seen on
``host_out_data``. In both cases the capture is the last edge at which
``host_in_ready`` is seen low after the request. The packet gives what was
counted up to the edge before the capture. An increment at the capture is
the first of the new count, so no increment is returned twice or lost
between status reads. Each counter saturates at 0xFFFF within its interval,
and the count that follows a saturated read starts from the increment at its
capture, if there is one.

.. list-table::
   :header-rows: 1

   * - Counter
     - Incremented at
   * - ``events_dropped``
     - the edge after the one at which the event is seen on its lane's
       ``hdr_valid`` (up to 4 at one edge)
   * - ``malformed``
     - the edge after the packet's last word is taken, which is never a
       status read's capture, because the parser executes one request at a
       time
   * - ``beats_dropped``
     - 2 edges after the beat is taken at the ``chK_`` pins (up to 4 at one
       edge)

A configuration or census read is executed at the edge *C* at which a status
read in its place would be captured. A lane register read is sampled at the
lane's configuration port (edge *n* of Lane registers) at C + 1. A census read
returns the updates of events seen on ``hdr_valid`` up to edge C, and none
later.

Responses are never dropped. The parser holds ``host_in_ready`` low while a
response can't be queued, so a stalled ``host_out_`` stops the parser but
never the census.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - update and census read with clear on one entry
     - the engine serialises them; an update waiting in the same cycle as the
       read goes first; no update is lost: each is either in the data
       returned or in the entry after the clear
   * - back-to-back updates of one entry
     - serialised; each sees the one before
   * - status read and a status counter increment
     - an increment at the read's capture goes to the next status packet,
       one at an earlier edge to this one
   * - read of ``DROPS`` or ``EVENTS`` and an increment of that counter
     - an increment at the read's capture goes to the next read, one at an
       earlier edge to this one
   * - census read without clear and an update in flight
     - the read returns the update when its event was seen on ``hdr_valid``
       no later than the read's execution (Host packets)
   * - all capture slots busy
     - a searching candidate is dropped; an expected header takes a
       searching candidate's slot as the specification states, else is
       dropped; every loss adds 1 to ``DROPS``
   * - two hits on one carrier while its capture is open, or at both
       offsets of one beat
     - the higher score keeps the capture; the earlier SOF wins a tie
   * - ``host_out_ready`` held low
     - header events queue and are then dropped and counted; responses
       hold the parser; the census keeps counting
   * - malformed packet
     - discarded whole and counted; the next packet is parsed normally
   * - tag at or above ``CARRIERS``
     - the station drops and counts the beat; no lane or census entry
       changes
   * - configuration write and traffic
     - beats within 8 cycles of the write may see either value
   * - reset in mid-transfer
     - every ``ready`` is low from the first edge at which reset is sampled;
       a transfer taken at that edge is discarded; partial packets on either
       host port are lost and ``host_out_valid`` is low during reset and
       initialisation
   * - first cycle after reset ends
     - no port takes a transfer until edge 520, when initialisation ends
