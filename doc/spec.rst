GOOSEFISH-PLH specification
===========================

GOOSEFISH-PLH finds the DVB-S2X physical-layer header (PLHEADER) of every
carrier that the monitor's channelizer delivers, decodes its PLS code,
estimates its signal and noise energy, and keeps a census of frames and
energies per carrier and PLS code. The block is built in IHP SG13G2 for one
clock of 115 MHz (period 8.695 ns). The top level ``plh_top`` holds four
instances of one hardened lane partition ``plh_lane`` (``u_lane0`` to
``u_lane3``), the input stations, the census memory and the host packet
logic. Ports, registers and packet formats are given in the interface
document. This document gives the function to the bit and the cycle, and the
implementation plan.

The sizing parameter ``CARRIERS`` is 6. Each lane serves 6 carriers, numbered
by the beat's tag, so a stream of 230 Msym/s gives each carrier up to 38
Msym/s. The first synthesis of the lane gave 25,773 cells at 8 carriers and
23,672 at 6. The architecture allows 6 to 12 carriers, and 6 is the value
that brings the lane nearest its planned 17,000 cells. The decoder and
estimator, which do not depend on ``CARRIERS``, are about 12,600 of them.

DVB-S2 constants
----------------

The constants below are typed in from ETSI EN 302 307-1, "Digital Video
Broadcasting (DVB); Second generation framing structure, channel coding and
modulation systems", clause 5.5.2 (PL signalling), which DVB-S2X (ETSI EN 302
307-2) keeps for the codes used here.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - SOF, 26 bits, first transmitted bit is the MSB
     - ``0x18D2E82``
   * - PLSC scrambling sequence, 64 bits, first bit is the MSB
     - ``0x719D83C953422DFA``
   * - Generator rows of the (32,6) code, first column is the MSB
     - ``0x55555555``, ``0x33333333``, ``0x0F0F0F0F``, ``0x00FF00FF``,
       ``0x0000FFFF``, ``0xFFFFFFFF``

Symbols of the header are numbered from 1: SOF symbols 1 to 26, then PLSC
symbols 1 to 64 (frame symbols 27 to 90). Both SOF and PLSC are pi/2-BPSK. A
header bit *y* at an odd symbol index is sent as (1 - 2y)(1 + j)/sqrt(2), and
at an even index as (1 - 2y)(-1 + j)/sqrt(2). Because 26 is even, a PLSC
symbol's index and its frame index have the same parity.

The 7-bit PLS code is written ``code[6:0]``. Following clause 5.5.2.4, bits
b1 to b5 (the MODCOD, b1 first) are ``code[6:2]``, b6 (frame size, 1 for
short frames) is ``code[1]`` and b7 (pilots on) is ``code[0]``. Bits b1 to b6
select the (32,6) codeword *u* (``u = b1.row1 xor ... xor b6.row6``), so
bit *m* of *u* (m = 0 to 31, first column first) is
``parity(w AND m) xor b6``, where ``w`` is the 5-bit number
``{b5, b4, b3, b2, b1}`` (b1 in bit 0). The 64 code bits are
``c[2m+1] = u[m]`` and ``c[2m+2] = u[m] xor b7`` (PLSC index from 1). The
code bits are XORed with the scrambling sequence before modulation.

Frame length
~~~~~~~~~~~~

The expected distance from one header to the next, in symbols, comes from a
128-entry table indexed by the PLS code, built from clauses 5.5.2 and 5.5.3:

.. list-table::
   :header-rows: 1

   * - MODCOD (``code[6:2]``)
     - Modulation
     - Bits per symbol
   * - 0
     - dummy frame
     - length 3,330 symbols whatever b6 and b7
   * - 1 to 11
     - QPSK
     - 2
   * - 12 to 17
     - 8PSK
     - 3
   * - 18 to 23
     - 16APSK
     - 4
   * - 24 to 28
     - 32APSK
     - 5
   * - 29 to 31
     - reserved here
     - no length (0)

For MODCOD 1 to 28, the number of 90-symbol slots is
S = 64,800 / (90 x bits) for normal frames (b6 = 0) and 16,200 / (90 x bits)
for short frames (b6 = 1). The frame length is L = 90 (S + 1), plus
36 x floor((S - 1) / 16) when pilots are on (b7 = 1). Examples: QPSK normal
32,490 (33,282 with pilots), QPSK short 8,190 (8,370), 32APSK short 3,330
(3,402). The codes that DVB-S2X adds beyond these 7 bits are out of scope: a
reserved code gives no length.

Lane function
-------------

A beat carries two consecutive symbols of one carrier, symbol 0 first. A
symbol is ``(I, Q)``, each 8-bit signed. The lane keeps a per-carrier symbol
position ``pos`` (16 bits, modulo 65,536): the position of a beat is the
position of its symbol 0, and ``pos`` advances by 2 with each beat of that
carrier. After reset every carrier's position is 0.

Carrier context
~~~~~~~~~~~~~~~

Each carrier has a context in flops: the last symbol of its previous beat
(``prev``, 16 bits), a window of the last 26 quantized differential products
(1 bit each), a window of the last 26 symbol signs (2 bits each) and
``pos``. After reset every field is 0.

For a symbol ``r[k] = (I[k], Q[k])`` and its predecessor ``r[k-1]`` of the
same carrier, the differential product ``d = r[k] conj(r[k-1])`` has
``Re d = I[k] I[k-1] + Q[k] Q[k-1]`` and ``Im d = Q[k] I[k-1] - I[k] Q[k-1]``.
Its quantized form is the sign bit ``im_neg``, 1 when ``Im d`` is below zero. The sign of a symbol is ``(i_neg, q_neg)``, each 1
when that part is below zero.

A beat of carrier *t* computes the product of symbol 0 with ``prev`` and of
symbol 1 with symbol 0, shifts both products and both symbol signs into the
windows (symbol 1 newest), stores symbol 1 as ``prev`` and advances ``pos``.
The next beat of the same carrier can follow in the next cycle and sees this
update. Window entry 0 is the newest; ``p[j]`` is the product that ends at
symbol ``s[j]``.

SOF correlators
~~~~~~~~~~~~~~~

After each beat, two correlators test the window for a SOF that ends in this
beat. At offset 0 the SOF's symbol 26 is the beat's symbol 1 and the first
PLSC symbol is symbol 0 of the carrier's next beat. At offset 1 the SOF's
symbol 26 is the beat's symbol 0 and the first PLSC symbol is the beat's
symbol 1. The SOF symbols used are 2 to 26: SOF symbol *k* is window entry
``26 - k`` at offset 0 and ``27 - k`` at offset 1, and the product that ends
at SOF symbol *k* is ``p[26 - k]`` or ``p[27 - k]``.

For *k* = 2 to 26 the expected sign bit of ``Im d`` is
``e[k] = y[k] xor y[k-1] xor (k odd)``, where *y* are the SOF bits. The
correlator forms ``C = sum (1 - 2 (im_neg xor e[k]))`` over the 25 products,
and the score ``|C|`` (0 to 25, always odd). Within the supported frequency
offset a product of two SOF symbols stays near the imaginary axis, so its
real part carries only noise and is not used. A hit is a score at or above ``THRESHOLD``.

At each offset the coherent phase reference ``R = (R_i, R_q)`` is formed from
the same snapshot, over SOF symbols 2 to 26. With ``si = 1 - 2 i_neg``,
``sq = 1 - 2 q_neg`` and ``b = 1 - 2 y[k]``, an odd SOF symbol adds
``(b si, b sq)`` and an even one adds ``(b sq, -b si)``. Each part lies in
-25 to 25.

Frame lock
~~~~~~~~~~

Each carrier has a second table in flops, read and written once per beat: the
frame-lock state (``SEARCH`` 0, ``VERIFY`` 1, ``LOCK`` 2), a hit counter and a
miss counter, the expected position ``exp_pos`` of the next header's PLSC
symbol 1 with a valid bit, the frame length ``len``, a 3-bit candidate
sequence number, and the capture state. It is fed by the beat stream delayed
by exactly the correlator depth, so the decision on one beat is in the table
before that carrier's next beat reaches it. After reset every carrier is in
``SEARCH`` with every field 0.

A header candidate is identified by the position ``X`` of its PLSC symbol 1:
``X = pos + 2`` at offset 0 and ``X = pos + 1`` at offset 1, where ``pos`` is
the beat's position. A beat of a carrier with a valid ``exp_pos`` is at the
expected position when ``exp_pos = pos + 2`` (expected offset 0) or
``exp_pos = pos + 1`` (expected offset 1). ``HIT_COUNT`` and ``MISS_COUNT``
of 0 act as 1.

On each beat, by state:

``SEARCH``
   If either offset hits, the candidate is the offset with the higher score;
   on equal scores offset 1 wins, since its SOF ended earlier. If the carrier
   has a capture open, the candidate with the higher score keeps or restarts
   it and the other is dropped; on equal scores the open capture wins. A
   restart uses the same slot from word 0. With no capture open, the
   candidate takes a free slot, or is dropped when none is free. Searching
   candidates never take an occupied slot.

``VERIFY`` or ``LOCK``, at the expected position
   The decision is a hit when the score at the expected offset reaches
   ``THRESHOLD``. In ``VERIFY`` a hit increments the hit counter and moves to
   ``LOCK`` (misses 0) when it reaches ``HIT_COUNT``; a miss returns to
   ``SEARCH`` with ``exp_pos`` invalid, and nothing is captured. In ``LOCK`` a
   hit clears the miss counter and a miss increments it; at ``MISS_COUNT``
   misses the carrier returns to ``SEARCH`` (counters 0, ``exp_pos``
   invalid) and nothing is captured. Otherwise the header at the expected
   offset is captured, hit or miss, as an expected header, and
   ``exp_pos`` advances by ``len`` until its decode gives a new length.

``VERIFY`` or ``LOCK``, elsewhere
   Nothing happens; hits away from the expected position are ignored.

An expected header takes the lowest free slot. With none free it takes a
searching candidate's slot that is not in service: the capturing one with the
fewest words written (lowest slot on a tie), else the waiting one that
completed last. That candidate is dropped and leaves the decoder's queue.
With no such slot the expected header is dropped, and the frame-lock decision
stands.

Each capture that takes or restarts a slot increments the carrier's sequence
number, which is stored with the slot. When a header's decode completes,
frame lock applies its result only if the sequence number still matches the
carrier's: a valid length ``L`` (not 0) sets ``len = L`` and
``exp_pos = X + L``, and a searching carrier moves to ``VERIFY`` with
counters 0. A result of a reserved code, or one whose signal energy does not
exceed its noise energy (``hdr_signal`` <= ``hdr_noise``), leaves the table
unchanged, because a false candidate decodes to a random code whose energy
is mostly noise. A result
takes effect exactly from the carrier's beats sampled at ``in_`` at edge
S + 118 on, where S is the start of that header's service (see Decoder
service): those beats see it and earlier beats don't. In hardware the
result reaches frame lock in the same cycle as a beat sampled at edge
S + 118, and the two are applied result first.
Because the shortest frame is 3,330 symbols and the longest time from a
capture's completion to its result is under 1,100 cycles, a result always
arrives before its carrier's next header.

Every candidate lost (no free slot, losing a comparison, taken by an expected
header) adds 1 to the lane's drop counter.

Capture
~~~~~~~

The capture buffer is a two-port 256 x 32 SRAM in 8 slots of 32 words. Port A
writes, port B reads. Word *m* of a slot (m = 0 to 31) holds PLSC symbol
2m+2 in [31:16] and PLSC symbol 2m+1 in [15:0]. At offset 0, each of the
carrier's 32 beats after the SOF beat is written as it stands. At offset 1,
the SOF beat's symbol 1 is held, each following beat writes ``{symbol 0,
held}`` and then holds its own symbol 1. The 32nd beat after the SOF beat
completes the capture at both offsets.

With each slot the lane keeps its carrier, sequence number, ``X``, R, the
SOF beat's timestamp and offset, the expected flag, the frame-lock state
after the decision and the hit flag.

Decoder service
~~~~~~~~~~~~~~~

Completed slots wait in the order of completion. The decoder serves one slot
at a time, oldest first. Service timing, counted in edges as seen by a
synchronous observer at the lane's ports:

* The beat that carries PLSC symbol 64 is sampled at ``in_`` at edge *E*. The
  capture is complete at edge E + 6.
* Service starts at edge ``S = max(E + 7, S_prev + 108)``, where ``S_prev``
  is the previous start.
* The header event is seen on ``hdr_valid`` at edge S + 120.

Slot states change at fixed points, counted from the beats that see them.
A slot taken by the beat sampled at edge A is capturing for beats sampled
from A + 1 on. The capture whose last beat is sampled at E is waiting for
beats sampled from E + 1 on. A slot whose service starts at S is in service
for beats sampled from S - 4 on, and free again for beats sampled from
S + 105 on. Every beat of a carrier sees the decisions on all earlier beats.

The service time is 120 cycles and the interval between starts is at least
108, so the lane can end a header every 108 cycles, over ten times the
highest header rate of six carriers.

Pass 1 reads the slot's 32 words. Each symbol is descrambled and derotated:
PLSC symbol *i* gives ``y[i] = (1 - 2 scr[i]) (I, Q)`` for odd *i* and
``(1 - 2 scr[i]) (Q, -I)`` for even *i*, each part 9 bits signed. Then
``y[i]`` equals ``g (1 - 2 c[i])`` plus noise, where ``g`` is the carrier's
complex gain. The pair sums and differences are ``S[m] = y[2m+1] + y[2m+2]``
and ``D[m] = y[2m+1] - y[2m+2]``. Four 32-point fast Hadamard transforms give
``F_S[w] = sum_m S[m] (-1)^parity(w AND m)`` and ``F_D`` alike, on I and Q.
All arithmetic is exact.

The decision:

* ``E_S[w] = F_S_i[w]^2 + F_S_q[w]^2`` and ``E_D`` alike. The largest
  ``E_S`` and the largest ``E_D`` are found, the lowest ``w`` winning a tie.
* ``b7 = 1`` when the largest ``E_D`` exceeds the largest ``E_S``; on a tie
  ``b7 = 0``. The peak ``P`` is the transform value at the chosen ``w``.
* ``b6 = 1`` when ``P_i R_i + P_q R_q < 0``, with R of the slot.
* ``code = {w[0], w[1], w[2], w[3], w[4], b6, b7}``.

Pass 2 reads the slot again and remodulates it with the decoded code bits and
``G = P (1 - 2 b6)`` (which is about 64 g). The energies are

* ``N = sum_i |64 y[i] - G (1 - 2 c[i])|^2``, over the 64 symbols,
* ``hdr_signal = min(4095, floor(|G|^2 / 2^15))``,
* ``hdr_noise = min(4095, floor(N / 2^21))``.

One unit is 512 squared input steps summed over the header's 64 symbols, so a
header at full scale (|g| = 127 sqrt 2) gives a signal energy of 4,032.

The slot is freed once pass 2 has read it. The event carries the slot's
carrier, code, timestamp, offset, state and expected flag, with
``hdr_counted = 1`` only for an expected header that was a hit and left the
carrier in ``LOCK``. Every served slot gives one event.

Top function
------------

Stations
~~~~~~~~

Station K takes a beat at the ``chK_`` pins, stamps it with the time counter,
and delivers it to lane K's port register exactly 3 cycles after the pin: the
beat taken at edge P is in the lane's port register after edge P + 2. The
time counter is 32 bits and gives edge P the time P (edges counted from the
end of reset as in the interface document). A station drops, and counts,
beats whose tag is ``CARRIERS`` or more (6 and 7).

``chK_ready`` is a register. It is low from the first edge at which reset is
sampled until the census initialisation has finished, and high at all other
times: a station takes a beat in every cycle.

Census
~~~~~~

Eight single-port 512 x 64 banks hold the census. Lane K's carrier *t* uses
bank 2K + floor(t / 4), entry ``(t mod 4) x 128 + code``. Each entry holds a
frame count in [19:0], a signal energy sum in [41:20] and a noise energy sum
in [63:42].

A header event with ``hdr_counted = 1`` updates its entry by read-modify-write:
count + 1 and both energies added. A count of all ones (0xFFFFF) marks the
entry saturated, and a saturated entry is never changed by an update. An
update that would make the count all ones, or overflow either sum, leaves the
sums as they were and writes the count as all ones. So a read never gives a
ratio of sums that saturated apart. At full scale (4,095 per frame) a sum
lasts 1,024 frames, which is 0.124 s for a 27.5 Msym/s carrier of dummy
frames (8,258 frames per second); that is the longest read interval that
stays clear of saturation at full scale.

Each bank has its own engine, which serialises its requests: an update and a
host census read (with or without clear) never overlap, and each takes a read
cycle and a write cycle. An update waiting in the same cycle as a host read
goes first. A read with clear returns the entry and writes it as 0 in one
read-modify-write, so no update is lost.

After every reset the engines write 0 to all 512 entries of every bank. This
takes until edge 519, and every ``ready`` port is first high at edge 520.

Reset
~~~~~

``rst_n`` is synchronous and active low, and is registered and distributed
as a pipelined reset at most 3 flops deep to every region and lane. The
minimum reset length is 8 cycles (``rst_n`` sampled low at 8 consecutive
edges). That covers the reset pipeline, the station pipeline and every lane
pipeline, whose state registers and valid bits are all reset. A transfer
taken at the first edge at which ``rst_n`` is sampled low is discarded.
Packets and beats under way when reset comes are lost, and the host must
start a new packet after reset.

Implementation
--------------

Lane pipeline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``plh_carrier_ctx``
     - first per-carrier table: products, windows, position; read, update and
       write back in one cycle
   * - ``plh_sof_corr`` (2)
     - score and R at offsets 0 and 1, pipelined after the context
   * - ``plh_frame_lock``
     - second per-carrier table: state, counters, expected position, length,
       capture state; one cycle per update
   * - ``plh_capture``
     - slot allocation, port A writes, completion order
   * - ``plh_rm_decoder``
     - port B reads, derotation, pair sums and differences, four serial
       32-point FHTs, peak search and decision
   * - ``plh_esn0``
     - remodulating second pass, signal and noise energy
   * - ``plh_hdr_out``
     - header event register

Every SRAM output goes straight into a flop placed at its pins. Clock gates
(``plh_clock_gate``, cell ``sg13g2_slgcp_1`` with its test enable on
``scan_en``) sit on each carrier's context, on the decoder and estimator, on
the census engines and on the configuration registers.
