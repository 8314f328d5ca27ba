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
The top, with eight census banks, takes ``CARRIERS`` of 6 to 8, and its
elaboration stops with an error at any other value.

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
(3,402). EN 302 307-1 has no short frames at rate 9/10 (MODCOD 11, 17, 23
and 28 with b6 = 1), and the table gives them the formula's length. The codes
that DVB-S2X adds beyond these 7 bits are out of scope: a reserved code gives
no length.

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
   candidate takes the lowest free slot, or is dropped when none is free.
   Searching candidates never take an occupied slot.

``VERIFY`` or ``LOCK``, at the expected position
   The decision is a hit when the score at the expected offset reaches
   ``THRESHOLD``. In ``VERIFY`` a hit increments the hit counter and moves to
   ``LOCK`` (misses 0) when it reaches or passes ``HIT_COUNT``; a miss
   returns to ``SEARCH`` with ``exp_pos`` invalid, and nothing is captured.
   In ``LOCK`` a hit clears the miss counter and a miss increments it; when
   the miss counter reaches or passes ``MISS_COUNT`` the carrier returns to
   ``SEARCH`` (counters 0, ``exp_pos`` invalid) and nothing is captured.
   Otherwise the header at the expected offset is captured, hit or miss, as
   an expected header, and ``exp_pos`` advances by ``len`` until its decode
   gives a new length.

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
header) adds 1 to the lane's drop counter at edge E + 5, where E is the edge
at which the beat whose decision loses it is sampled at ``in_``. A beat loses
at most one candidate.

Capture
~~~~~~~

The capture buffer is a two-port 256 x 32 SRAM in 8 slots of 32 words. Port A
writes, port B reads. Word *m* of a slot (m = 0 to 31) holds PLSC symbol
2m+2 in [31:16] and PLSC symbol 2m+1 in [15:0]. At offset 0, each of the
carrier's 32 beats after the SOF beat is written as it stands. At offset 1,
the SOF beat's symbol 1 is held, each following beat writes ``{symbol 0,
held}`` and then holds its own symbol 1. The 32nd beat after the SOF beat
completes the capture at both offsets. The capture is open up to and
including that beat, so a hit on it is compared with the open capture as
Frame lock states, and a candidate it loses is counted as a drop.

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
header at full scale (``|g| = 127 sqrt 2``) gives a signal energy of 4,032.

The slot is freed once pass 2 has read it. The event carries the slot's
carrier, code, timestamp, offset, state and expected flag, with
``hdr_counted = 1`` only for an expected header that was a hit and left the
carrier in ``LOCK``. Every served slot gives one event.

Lane counters
~~~~~~~~~~~~~

The drop counter (``DROPS``) and the event counter (``EVENTS``) are 16 bits
wide. The event counter is incremented at the edge at which each event is
seen on ``hdr_valid`` (S + 120), and the drop counter as Frame lock states.
Each is cleared by its own configuration read. The configuration port samples
a read at edge *n* into its pin register and executes it at edge n + 1, the
read's capture: ``cfg_rdata`` takes the count, and the counter takes the
increment of that same edge (0 or 1) in place of adding it. The read thus
returns the increments up to edge n, and the next read starts from the one
at n + 1. Within the interval between two reads each counter stops at 0xFFFF.
Reads of other addresses and writes leave both counters alone.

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
cycle, a cycle for the macro's read data and a write cycle. The engine holds
one waiting update and takes a new one every fourth cycle at most, which the
top never approaches, because a bank serves one lane and a lane gives at most
one header event in 108 cycles. An update waiting in the same cycle as a host
read goes first. A read with clear returns the entry and writes it as 0 in one
read-modify-write, so no update is lost.

After every reset the engines write 0 to all 512 entries of every bank. This
takes until edge 519, and every ``ready`` port is first high at edge 520.

Census memory pins
~~~~~~~~~~~~~~~~~~

Each bank is a ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind the wrapper
``plh_sram_census``, which holds the bit mask at all ones and the BIST port
off, and drives ``A_REN`` as the complement of ``A_WEN``. The enables take
only these three combinations:

.. list-table::
   :header-rows: 1

   * - ``A_MEN``
     - ``A_WEN``
     - ``A_REN``
     - Operation
   * - 0
     - 0
     - 1
     - none
   * - 1
     - 0
     - 1
     - read of the entry at ``A_ADDR``, on ``A_DOUT`` after the edge
   * - 1
     - 1
     - 0
     - write of ``A_DIN`` to the entry at ``A_ADDR``

So the read enable is never high while the write enable is, and the macro's
write-through is never used.

With edges counted as in the interface document, the accesses at the rising
edges of ``A_CLK`` are:

.. list-table::
   :header-rows: 1

   * - Edges
     - Accesses
   * - first three edges at which ``rst_n`` is sampled low
     - an access under way may still complete
   * - from the fourth such edge to edge 7
     - none
   * - 8 + *n*, for *n* from 0 to 511
     - write of 0 to entry *n* (the clear)
   * - 520 on
     - a read at edge *m* is followed by no access at *m* + 1, and at
       *m* + 2 by a write to the same entry or by no access; no other
       write occurs

At edge *m* + 1 the engine's register takes the entry from ``A_DOUT``. An
update writes the updated entry at *m* + 2 and a host census read with clear
writes 0, while a host census read without clear writes nothing. A checker
bound to each of the eight macros checks both tables while the top testbench
runs its census, malformed, workload and reset-in-traffic cases
(``make check-census-pins``). The bench that sign-off runs may not reach
inside the design, so it leaves the checker out.

Status counters
~~~~~~~~~~~~~~~

The configuration block keeps the status counters ``events_dropped``,
``malformed`` and ``beats_dropped``, 16 bits each, incremented at the edges
that the interface document gives. A status read has one word, so the parser
executes it in the cycle after that word is taken. When the report builder's
response slot is free in that cycle, the slot loads the three counts at the
edge that ends it, the read's capture, and each counter loads the increment of
that same edge (up to 4 events, one packet or up to 4 beats) in place of adding
it. While an earlier response still waits in the slot, the request stays in
execution, with ``host_in_ready`` low, until the edge at which that response's
last word is loaded for sending, and is captured at the next edge. So each
status packet holds the increments from the previous capture up to the edge
before its own. Within the interval between two status reads each counter
stops at 0xFFFF.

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

Detection performance
---------------------

The figures in this section were computed with the reference model, whose
correlators, decoder, estimator and frame lock are bit-exact to this
specification. Every table was made by one run of
``python3 model/study.py --seed 20241`` with its default sample sizes
(20,000 headers a point, about 2,000,000 correlator positions a false alarm
row and 40 acquisitions a row), on 4 processes in about two minutes.

Each header has a random PLS code (all 128 codes) and a random carrier phase,
is preceded by random QPSK payload, and is given AWGN and a residual
frequency offset, stated as a fraction of the symbol rate. The input power is
held at 45 RMS (31.8 RMS per part) whatever the Es/N0, as an AGC ahead of the
channelizer would hold it, and the symbols are rounded and clipped to 8 bits.
An entry such as ``<5e-05`` means that no event was seen in the sample.

PLS code error rate
~~~~~~~~~~~~~~~~~~~

The code is decoded at the true header position with R taken from the same
beat, which is how frame lock decodes an expected header. Every code that
differs from the one sent counts as an error. Made by
``python3 model/study.py --seed 20241``, 20,000 headers a point.

==========  =======  =======  =======  =======  =======  =======  =======  =======  =======
Es/N0 (dB)  0.00%    0.10%    0.15%    0.20%    0.25%    0.30%    0.40%    0.50%    1.00%
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======
-3          1.0e-04  1.0e-04  3.0e-04  5.5e-04  2.7e-03  9.4e-03  7.0e-02  3.0e-01  1.0e+00
-2          <5e-05   <5e-05   1.0e-04  4.0e-04  4.5e-04  4.0e-03  5.1e-02  2.7e-01  1.0e+00
-1          <5e-05   <5e-05   <5e-05   5.0e-05  1.5e-04  1.6e-03  3.6e-02  2.5e-01  1.0e+00
+0          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   7.5e-04  2.4e-02  2.2e-01  1.0e+00
+1          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   1.0e-04  1.3e-02  2.0e-01  1.0e+00
+2          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   5.0e-05  8.1e-03  1.9e-01  1.0e+00
+3          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   5.9e-03  1.8e-01  1.0e+00
+4          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   6.0e-03  1.7e-01  1.0e+00
+5          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   4.4e-03  1.7e-01  1.0e+00
+6          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   3.4e-03  1.8e-01  1.0e+00
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======

Nearly every error at a frequency offset is in b6, which is decided against
the phase reference R. R is measured over SOF symbols 2 to 26 and the
transform peak over PLSC symbols 1 to 64, so their centres are 44 symbols
apart and an offset f turns one against the other by 44 x 360 x f degrees
(79 degrees at 0.5%). At 1% the turn passes 90 degrees and the transform
itself loses most of its gain, so the other bits fail too. The table below
counts the errors in b6 alone, from the same run and headers.

==========  =======  =======  =======  =======  =======  =======  =======  =======  =======
Es/N0 (dB)  0.00%    0.10%    0.15%    0.20%    0.25%    0.30%    0.40%    0.50%    1.00%
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======
-3          1.0e-04  1.0e-04  3.0e-04  5.0e-04  2.7e-03  9.1e-03  6.8e-02  2.8e-01  6.7e-02
-2          <5e-05   <5e-05   1.0e-04  4.0e-04  4.5e-04  4.0e-03  5.1e-02  2.6e-01  4.9e-02
-1          <5e-05   <5e-05   <5e-05   5.0e-05  1.5e-04  1.6e-03  3.5e-02  2.5e-01  3.4e-02
+0          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   7.5e-04  2.4e-02  2.2e-01  1.7e-02
+1          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   1.0e-04  1.3e-02  2.0e-01  9.5e-03
+2          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   5.0e-05  8.1e-03  1.9e-01  3.9e-03
+3          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   5.9e-03  1.8e-01  1.9e-03
+4          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   6.0e-03  1.7e-01  3.5e-04
+5          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   4.4e-03  1.7e-01  5.0e-05
+6          <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   <5e-05   3.4e-03  1.8e-01  5.0e-05
==========  =======  =======  =======  =======  =======  =======  =======  =======  =======

SOF miss probability
~~~~~~~~~~~~~~~~~~~~

A miss is a score under ``THRESHOLD`` at the true SOF, which is also how
frame lock counts a miss at an expected position. The offset turns each
differential product by only 360 x f degrees (3.6 degrees at 1%), so the
sign of its imaginary part, and with it the miss probability, hardly changes
up to 1%. Made by ``python3 model/study.py --seed 20241``, 20,000 headers a
point.

Frequency offset 0%:

==========  =======  =======  =======  =======  =======  =======  =======
Es/N0 (dB)  13       15       17       19       21       23       25
==========  =======  =======  =======  =======  =======  =======  =======
-3          6.5e-01  7.8e-01  8.8e-01  9.4e-01  9.8e-01  9.9e-01  1.0e+00
-2          5.1e-01  6.6e-01  7.9e-01  9.0e-01  9.6e-01  9.9e-01  1.0e+00
-1          3.5e-01  5.1e-01  6.6e-01  8.0e-01  9.0e-01  9.6e-01  9.9e-01
+0          2.0e-01  3.3e-01  4.9e-01  6.6e-01  8.1e-01  9.2e-01  9.8e-01
+1          9.1e-02  1.7e-01  3.0e-01  4.8e-01  6.6e-01  8.3e-01  9.4e-01
+2          2.9e-02  7.0e-02  1.5e-01  2.8e-01  4.6e-01  6.8e-01  8.6e-01
+3          6.9e-03  1.9e-02  5.2e-02  1.3e-01  2.7e-01  5.0e-01  7.3e-01
+4          7.5e-04  3.7e-03  1.2e-02  4.0e-02  1.1e-01  3.0e-01  5.4e-01
+5          <5e-05   3.5e-04  2.0e-03  8.6e-03  3.3e-02  1.4e-01  3.4e-01
+6          <5e-05   5.0e-05  1.5e-04  1.8e-03  7.5e-03  5.7e-02  1.6e-01
==========  =======  =======  =======  =======  =======  =======  =======

Frequency offset 0.5%:

==========  =======  =======  =======  =======  =======  =======  =======
Es/N0 (dB)  13       15       17       19       21       23       25
==========  =======  =======  =======  =======  =======  =======  =======
-3          6.5e-01  7.8e-01  8.8e-01  9.4e-01  9.8e-01  9.9e-01  1.0e+00
-2          5.1e-01  6.6e-01  7.9e-01  8.9e-01  9.6e-01  9.9e-01  1.0e+00
-1          3.5e-01  5.0e-01  6.6e-01  8.0e-01  9.0e-01  9.7e-01  9.9e-01
+0          2.0e-01  3.3e-01  5.0e-01  6.6e-01  8.1e-01  9.2e-01  9.8e-01
+1          9.0e-02  1.7e-01  3.0e-01  4.8e-01  6.6e-01  8.4e-01  9.4e-01
+2          3.1e-02  6.9e-02  1.5e-01  2.8e-01  4.6e-01  6.8e-01  8.7e-01
+3          6.0e-03  1.9e-02  5.3e-02  1.3e-01  2.7e-01  5.0e-01  7.4e-01
+4          1.0e-03  3.4e-03  1.2e-02  4.2e-02  1.1e-01  3.0e-01  5.5e-01
+5          1.5e-04  6.5e-04  2.4e-03  1.1e-02  3.6e-02  1.5e-01  3.4e-01
+6          <5e-05   <5e-05   1.0e-04  1.1e-03  6.6e-03  5.5e-02  1.7e-01
==========  =======  =======  =======  =======  =======  =======  =======

Frequency offset 1.0%:

==========  =======  =======  =======  =======  =======  =======  =======
Es/N0 (dB)  13       15       17       19       21       23       25
==========  =======  =======  =======  =======  =======  =======  =======
-3          6.4e-01  7.7e-01  8.7e-01  9.4e-01  9.8e-01  9.9e-01  1.0e+00
-2          5.1e-01  6.7e-01  8.0e-01  8.9e-01  9.5e-01  9.8e-01  1.0e+00
-1          3.5e-01  5.0e-01  6.6e-01  8.1e-01  9.0e-01  9.7e-01  9.9e-01
+0          2.1e-01  3.3e-01  5.0e-01  6.7e-01  8.2e-01  9.2e-01  9.8e-01
+1          9.6e-02  1.8e-01  3.1e-01  4.8e-01  6.7e-01  8.4e-01  9.4e-01
+2          2.9e-02  7.0e-02  1.5e-01  2.8e-01  4.6e-01  6.9e-01  8.7e-01
+3          5.6e-03  2.0e-02  5.4e-02  1.3e-01  2.6e-01  4.9e-01  7.3e-01
+4          5.5e-04  3.1e-03  1.2e-02  4.0e-02  1.1e-01  3.0e-01  5.5e-01
+5          <5e-05   2.5e-04  1.8e-03  8.4e-03  3.4e-02  1.5e-01  3.4e-01
+6          <5e-05   <5e-05   <5e-05   1.2e-03  7.6e-03  5.8e-02  1.7e-01
==========  =======  =======  =======  =======  =======  =======  =======

SOF false alarm probability
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The false alarm probability is the chance that one correlator hits at one
beat of payload. It does not depend on the Es/N0, and it equals the
probability that 25 independent fair signs give ``|C|`` at or above
``THRESHOLD``, which is the last row (exact). Made by
``python3 model/study.py --seed 20241``, 1,995,000 positions a row.

=================  =======  =======  =======  =======  =======  =======  =======
input              13       15       17       19       21       23       25
=================  =======  =======  =======  =======  =======  =======  =======
noise only         1.5e-02  4.1e-03  9.4e-04  1.6e-04  1.9e-05  1.0e-06  <5e-07
QPSK +0 dB         1.4e-02  4.1e-03  9.0e-04  1.5e-04  1.8e-05  2.0e-06  5.0e-07
QPSK +6 dB         1.5e-02  4.1e-03  9.3e-04  1.6e-04  1.6e-05  1.0e-06  <5e-07
QPSK +12 dB        1.5e-02  4.1e-03  8.9e-04  1.5e-04  1.8e-05  1.5e-06  <5e-07
QPSK +20 dB        1.5e-02  4.0e-03  9.2e-04  1.6e-04  1.7e-05  1.0e-06  <5e-07
fair signs, exact  1.5e-02  4.1e-03  9.1e-04  1.6e-04  1.9e-05  1.5e-06  6.0e-08
=================  =======  =======  =======  =======  =======  =======  =======

Only searching carriers produce false candidates, because frame lock ignores
hits away from the expected position. At the reset ``THRESHOLD`` of 19 a lane
whose carriers all search meets a false candidate about every 3,100 beats,
which takes 3.5% of the decoder's service intervals of 108 cycles. At 15 the
same lane would fill 89% of them.

Signal-over-noise test
~~~~~~~~~~~~~~~~~~~~~~

Frame lock takes a result only when ``hdr_signal`` exceeds ``hdr_noise``.
With the estimator of this specification that condition is
``|G|^2 > 32 sum |y[i]|^2``, apart from rounding. For a true header it holds
when the estimated Es/N0 is above 0 dB. For a false candidate it needs 64
symbols of payload that match one codeword about as well as a header at 0 dB,
which random data does not do. The first column gives the share of true
headers that were decoded right and still held back, the second the share
held back whatever their code. The third gives the share of false candidates
on payload whose code has a frame length, which frame lock would take without
the test, and the last the share that has a frame length and passes the test.
Every row is at a frequency offset of 0%. Made by
``python3 model/study.py --seed 20241``, 20,000 headers and 20,000 payload
windows a row.

==========  =======================  =====================  =============================  =======================
Es/N0 (dB)  true header, right code  true header, any code  false candidate, valid length  false candidate, passes
==========  =======================  =====================  =============================  =======================
-3          9.9e-01                  9.9e-01                9.1e-01                        <5e-05
-2          9.6e-01                  9.6e-01                9.0e-01                        <5e-05
-1          8.1e-01                  8.1e-01                9.1e-01                        <5e-05
+0          4.5e-01                  4.5e-01                9.1e-01                        <5e-05
+1          1.1e-01                  1.1e-01                9.1e-01                        <5e-05
+2          7.3e-03                  7.3e-03                9.1e-01                        <5e-05
+3          5.0e-05                  5.0e-05                9.1e-01                        <5e-05
+4          <5e-05                   <5e-05                 9.0e-01                        <5e-05
+5          <5e-05                   <5e-05                 9.1e-01                        <5e-05
+6          <5e-05                   <5e-05                 9.0e-01                        <5e-05
==========  =======================  =====================  =============================  =======================

The false candidates here were taken on payload alone. A false hit that lands
close to a true header can capture part of it and pass the test, which this
table does not cover.

Acquisition
~~~~~~~~~~~

One carrier of dummy frames, starting at a random point of its first frame,
was run through the lane model until its frame-lock state reached ``LOCK``,
with a beat in every cycle (1/1) or in every sixth cycle (1/6, six carriers
sharing a full stream), and with the reset ``HIT_COUNT`` and ``MISS_COUNT``.
The median counts frames from the first beat. Because lock needs the first
header to reach ``VERIFY`` and two more hits, the shortest possible time is
the remainder of the first frame plus two frames, 2.5 frames on average. The
rows marked off were run with the signal-over-noise test removed from the
model, for comparison only. Made by ``python3 model/study.py --seed 20241``,
40 runs a row, seeds 20241 + 1000 x row + run.

==========  =========  =========  ===========  =====================  ======================  =======================
Es/N0 (dB)  beat rate  THRESHOLD  energy test  median frames to LOCK  locked within 5 frames  locked within 30 frames
==========  =========  =========  ===========  =====================  ======================  =======================
+4          1/1        15         on           4.0                    26 of 40                40 of 40
+4          1/1        17         on           2.6                    38 of 40                40 of 40
+4          1/1        19         on           2.6                    38 of 40                40 of 40
+4          1/1        21         on           2.6                    34 of 40                40 of 40
+4          1/1        23         on           3.6                    23 of 40                40 of 40
+4          1/6        15         on           2.5                    40 of 40                40 of 40
+4          1/6        17         on           2.5                    40 of 40                40 of 40
+4          1/6        19         on           2.7                    38 of 40                40 of 40
+4          1/6        21         on           2.7                    35 of 40                40 of 40
+4          1/6        23         on           5.2                    18 of 40                40 of 40
+10         1/1        15         on           3.8                    27 of 40                40 of 40
+10         1/1        17         on           2.8                    40 of 40                40 of 40
+10         1/1        19         on           2.4                    40 of 40                40 of 40
+10         1/1        21         on           2.5                    40 of 40                40 of 40
+10         1/1        23         on           2.6                    39 of 40                40 of 40
+10         1/6        15         on           2.7                    40 of 40                40 of 40
+10         1/6        17         on           2.6                    40 of 40                40 of 40
+10         1/6        19         on           2.7                    40 of 40                40 of 40
+10         1/6        21         on           2.5                    40 of 40                40 of 40
+10         1/6        23         on           2.6                    40 of 40                40 of 40
+4          1/1        19         off          2.8                    29 of 40                40 of 40
+4          1/6        19         off          2.8                    32 of 40                40 of 40
+10         1/1        19         off          2.6                    34 of 40                40 of 40
+10         1/6        19         off          2.7                    35 of 40                40 of 40
+4          1/1        15         off          >30                    4 of 40                 20 of 40
+4          1/6        15         off          >30                    6 of 40                 11 of 40
+10         1/1        15         off          28.8                   3 of 40                 22 of 40
+10         1/6        15         off          >30                    8 of 40                 18 of 40
==========  =========  =========  ===========  =====================  ======================  =======================

Without the test, a false candidate decodes to a random code, 116 of the 128
codes have a frame length, and the carrier moves to ``VERIFY`` with a wrong
expected position, where it ignores the true headers for up to 33,282
symbols. That is what holds acquisition at ``THRESHOLD`` 15 beyond 30 frames
in half the runs, and what costs a few runs at 19. With the test, the median
at 17 to 21 is 2.4 to 2.8 frames, close to the shortest possible time. The
remaining delay at low thresholds comes from a false hit between a true
candidate's completion and its result, which takes a new sequence number so
that the true result is discarded. At one beat a cycle that window is at
least 125 beats of the carrier, and a hit falls in it with a probability of
4% at 19, 20% at 17 and 64% at 15. At 23 the true SOFs are missed
instead (30% at +4 dB).

Operating range
~~~~~~~~~~~~~~~

With the score and the reset settings of this specification, the design
supports carriers at an Es/N0 of +4 dB or more and a residual frequency
offset within plus or minus 0.3% of the symbol rate (82 kHz at 27.5 Msym/s).
In that range the PLS code error rate is under 5e-5 (no error in 20,000
headers a point), the signal-over-noise test holds back under 1e-3 of true
headers, a header is missed with a probability of at most 4.2%, and a carrier
of dummy frames reaches ``LOCK`` in a median of 2.4 to 2.7 frames. The test
holds back true headers at an offset because the estimator remodulates the 64
PLSC symbols with one gain, so the turn of the later symbols counts as noise.
At +4 dB, ``python3 model/study.py --seed 20241 --offsets --trials 100000``
found none of 100,000 headers held back at 0% and +0.2%, 1 at -0.2%, 10 at
plus and minus 0.25%, and 70 and 66 at +0.3% and -0.3%.

A locked carrier returns to ``SEARCH`` after three consecutive misses
(``MISS_COUNT`` 3). At +4 dB that happens at 6.4e-5 of headers, about once
every 2 s for a 27.5 Msym/s carrier of dummy frames (8,258 frames per
second), at +5 dB at 6.4e-7 of headers (once every 190 s), and at +6 dB at
5.8e-9. Below +4 dB the miss probability rises to 13% at +3 dB and 28% at
+2 dB, and below +2 dB the signal-over-noise test starts to hold back true
headers, so a searching carrier rarely reaches ``VERIFY``. The frequency limit
comes from the phase reference of b6 and not from the SOF detector, whose
miss probability is the same at 1% as at 0%. The decoder alone would allow a
code error rate under 6e-4 from -3 dB within plus or minus 0.2%, and under
2e-4 from -1 dB within plus or minus 0.25%. Carriers with the lowest QPSK
code rates, which operate below +4 dB, are not covered.

The reset ``THRESHOLD`` of 19 is the best value for this score. It gives a
false alarm probability of 1.6e-4 per correlator and beat, a miss probability
of 1.8e-3 at +6 dB and 4.0e-2 at +4 dB, and acquisition at the shortest
possible time at both beat rates. A threshold of 17 cuts the miss probability
at +4 dB to 1.2e-2 and three consecutive misses to 1.7e-6 of headers, with
the same acquisition time, at the cost of six times more false candidates
(20% of the decoder's service intervals when every carrier of a lane
searches). It can be set for carriers that run near +4 dB.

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
``scan_en``) sit on every group of four or more registers that holds its
value on most cycles and shares an enable: each carrier's context and lock
entry, the capture slots, completion order, service counter and port A
registers, the frame lock's result stages, the header event, the decoder
and estimator, the census engines, the report builder's queue and response
slot, the host request word and the configuration and status registers.
Registers that load on most cycles, the beat pipeline and the stations
among them, stay on the free-running clock (Clock gates below).

Floorplan
---------

The floorplan is drawn from the synthesis at ``CARRIERS`` = 6 and from the
placed and routed levels. Utilization is standard-cell plus macro area over
the lane rectangle. Every size lies on the site grid (0.48 um) or the row
grid (3.78 um).

Lane outline
~~~~~~~~~~~~

Synthesis of ``plh_lane`` gives 20,805 cells, 5,181 of them registers, and
501,498 um2 with the capture buffer. Scan twins, placement repair and the
spare cells are counted from the placed lane, since they grow the area
after synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells after synthesis
     - 405,231
   * - Standard cells after scan swap and placement repair (measured)
     - 497,452
   * - Spare cells, 51 groups (Spare cells below)
     - 10,088
   * - Capture buffer (702.83 x 136.97 um)
     - 96,267
   * - Total
     - 603,807
   * - Lane rectangle at 54%
     - 1,118,161

The height follows from the top outline below. With 135 rows (510.30 um)
the width is 4,555 sites or 2,186.40 um, set from a trial placement of the
lane with its spare cells, and the lane is 2,186.40 x 510.30 um
(1,115,720 um2). The placed lane measures 54.1%, and the clock tree and
hold repair raise this to 55.6% before routing. The clock-gated lane of
release 1.5 placed 593,600 um2 and was 2,154.24 um wide; the spare cells
widen it by 32.16 um. Rows stop one row short of the north and south edges,
because the vias of the edge rails would otherwise reach past the lane. The
capture buffer sits at the north edge of the rows, in the middle, with a
10 um keep-out.

Top outline
~~~~~~~~~~~

The die is 3:2. Its height is the south band, four lanes, three plain
channels and a margin of 5 rows above lane 3. Its width is 1.5 times the
height on the site grid. The census column stands at the east edge of the
core, and the report builder's strip takes what the west strip, the lanes,
the channel east of the lanes and the column leave.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - South band
     - 0 to 3,577.92
     - 0 to 234.36 (62 rows)
   * - West strip
     - 0 to 90.24
     - whole height
   * - Lane K (K = 0 to 3), R0
     - 90.24 to 2,276.64
     - 234.36 + 540.54 K, 510.30 high
   * - Plain channel above lanes 0 to 2
     - 90.24 to 2,276.64
     - 30.24 high (8 rows)
   * - Channel east of the lanes
     - 2,276.64 to 2,346.72
     - whole height, no rows
   * - Report builder's strip
     - 2,346.72 to 2,793.12 (446.40 wide)
     - whole height
   * - Census read corridor, in the strip
     - 2,728.12 to 2,788.12
     - lane 0's south edge to lane 3's north edge
   * - Census column
     - 2,793.12 to 3,577.60
     - banks 784.48 x 191.34
   * - Margin above lane 3
     - 90.24 to 2,276.64
     - 18.90 high

The die is 234.36 + 4 x 510.30 + 3 x 30.24 + 18.90 = 2,385.18 um high and
3,577.92 um wide. Census pair K has a 132.30 um logic channel (35 rows)
centred on lane K on the row grid, bank 2K+1 above it (R0, pins down) and
bank 2K below it (MX, pins up). A pair is 514.98 um high, so 25.56 um of the
540.54 um lane pitch stays between pairs, and those gaps hold no cells. The
census banks keep 5 um of keep-out. The top's cells are placed at a target
density of 0.40, and the report builder's registers get 12 free sites on
each side.

The global router divides the die into gcells of 7.2 um from its south-west
corner, and a lane's clock pin lies on the lane's south edge. Where the lane
covers more than half of the gcell row that holds that edge, the router
closes Metal2 and Metal4 between that row and the one below it, and reaches
the pin on TopMetal1 alone, whose two tracks there the top's clock trunk
over the lane may also need. The south band of 62 rows and the lane pitch
of 143 rows put the lanes' south edges 3.96, 4.50, 5.04 and 5.58 um above a
gcell boundary, so that each lane covers less than half of that row and its
clock pin is reached from the channel below it.

Routing room of the top
~~~~~~~~~~~~~~~~~~~~~~~

The lanes close Metal1 to Metal5 over their whole area, and TopMetal2
carries power, so signals cross a lane only north to south, on TopMetal1
between the lane's supply straps. The lane abstract therefore keeps
TopMetal1 open apart from the straps, which are its supply pins. The census
banks close Metal1 to Metal4, and the census grid's Metal5 straps run across
them, so over a bank TopMetal1 is the only upright layer, with two tracks to
a 7.2 um gcell, and one once a tenth of it is held back.

The floorplan is drawn so that little has to cross a bank north to south:

* The report builder takes the event buses of all four lanes. It stands in
  the strip between the lanes and the census column, so the buses reach it
  from the lanes' east pins without crossing the column. Each lane's census
  updates cross the strip to its own pair channel.
* The census read data, 64 bits from each of the eight engines, is gathered
  bit by bit by an AND-OR tree into the report builder's response register.
  Every bank has its data pins at the same x, so the tree, left to the
  placer, ran upright over the banks. Its cells, found back from the
  response register, are held in the census read corridor, and each
  engine's bits reach it along its pair channel. The tree's first level
  mostly joins the two engines of one pair (54 of the 64 bits in each
  pair). A cell whose inputs all come from one pair's engines is placed
  with that pair instead of in the corridor, so that one net a bit leaves
  the pair channel rather than one from each engine.
* A net that reaches more than one bank pair, such as the host parser's
  request broadcast or a lane's census update, gets a buffer for each pair
  but the driver's own, at the west end of that pair's channel in the strip.
  Its trunk runs in the strip, and each pair is reached along its channel.
  These buffers are kept through the placement and clock-tree repairs and
  the global route; the post-route repair may size them or take some out.
* An engine's logic stays in its pair channel at its banks' pins. The gaps
  between pairs hold no cells, so no engine cell reaches its bank over the
  bank, and the pair channels have the room. The bank-pair split above runs
  again after the placement repair, whose buffer trees can join pairs.
* Before the clock tree, the timing repair sizes cells and adds no
  buffers. Sizing alone leaves +0.9 ns of setup there. The buffering that
  followed it took out 914 buffers and put in 994 for +1.1 ns, most of them
  on the report builder's queue nets in the strip, where they took upright
  tracks.
* The placer swells cells where its estimate of the routes passes 0.8 of a
  gcell's tracks rather than all of them: the reserve case holds back about
  15% of the tracks that the layer adjustments leave, and the estimate runs
  a few percent over its aim. The placement repair ends with the detailed
  placer's annealing pass, for wire length and room for routes.

The channel east of the lanes holds their east pins and the trunks of the
configuration bus, and has no rows, which keeps repair buffers out of it.
Every census bank's tied inputs (the bit masks among them) get a tie cell of
their own before placement.

The arrangement was judged at the flow's global-route stage with the flow's
layer adjustments (Metal2 0.55, Metal3 0.5, Metal4 and Metal5 0.15,
TopMetal1 0), from the congestion map (``make top-congestion``):

.. list-table::
   :header-rows: 1

   * - Floorplan and lane
     - Overflow of the first routes (tracks)
     - Edges over capacity at the end of the stage
   * - Release 1.0, its own lane
     - 17,989
     - 0
   * - Release 1.0, lane repaired to its layout margins
     - 17,873
     - 4
   * - Release 1.1, lane of release 1.0
     - 8,681
     - 0
   * - Release 1.1, lane repaired to its layout margins
     - 9,140
     - 0
   * - Release 1.3, lane of release 1.0
     - 2,385
     - 0
   * - Release 1.3, lane repaired to its layout margins
     - 2,518
     - 0
   * - Release 1.4, lane of release 1.0
     - 2,324
     - 0
   * - Release 1.4, lane repaired to its layout margins
     - 2,559
     - 0
   * - Release 1.5, its own lane (2,154.24 um wide)
     - 2,103
     - 0
   * - Release 1.6, its own lane with spare cells (2,186.40 um wide)
     - 1,572
     - 0

Lane port budgets
-----------------

Every lane input is captured in a flop at the pin and every output leaves a
flop, so a lane port path has one register at each end and crosses the top
between them. Delays count from the mean clock arrival, so clock insertion
costs a port only its 5% derate. Of the 8.435 ns left after the setup
uncertainty, the top needs about 2.4 ns in the worst of the four placements
(0.45 ns of clock to output and about 1.9 ns of buffered wire over some
2.3 mm, from the report builder to lane 3), and the lane needs about 0.4 ns for
an input and 0.6 ns for an output. The budgets give the top the rest, so the
port registers stay at the pins:

.. list-table::
   :header-rows: 1

   * - Mode
     - Lane ports
     - Input delay, max (ns)
     - Output delay, max (ns)
   * - ``func``
     - ``in_``, ``rst_n``, ``cfg_``
     - 6.5
     - 6.4
   * - ``func``
     - ``hdr_``
     - 
     - 7.0
   * - ``func``
     - ``scan_``
     - 7.5
     - 7.5
   * - ``shift``
     - every port
     - 15.0
     - 15.0

Minimum delays are 0 ns, so the lane holds its inputs against an arrival at
the clock edge. The scan ports run straight to the top's own pins, whose
budget is 10 ns in ``shift``, so the lane's scan budget adds the top's wire
to them. Drivers are ``sg13g2_buf_4`` and loads 10 fF, as at the top.

Layout margins
--------------

Once routed, each level is repaired on an extraction of its routed wires
for slew and load, and for setup and hold at the slow and fast corners. The
repair aims at these slacks. A row that names input ports gives the margins
of the paths from those ports, whose hold is then repaired after that of the
level's other paths and must not have the larger margin:

.. list-table::
   :header-rows: 1

   * - Level
     - Paths
     - Setup margin (ns)
     - Hold margin (ns)
   * - ``plh_lane``
     - from ``scan_in*``
     - 0.05
     - 0.065
   * - ``plh_lane``
     - every other path
     - 0.05
     - 0.13
   * - ``plh_top``
     - every path
     - 0.8
     - 0.14

The flow extracts with the kit's nominal rules, while sign-off times setup
at the slow corner on its maximum wires, with 12% more capacitance, and hold
at the fast corner on its minimum wires, with 12% less. Each margin is the
slack that the paths must keep at sign-off, plus what sign-off has been seen
to take from the flow's figure on those paths.

The long nets from the census engines and the host parser to the report
builder lose about 0.5 ns of setup at sign-off: with
0.6 ns the flow read +0.697 ns and sign-off +0.218 ns, on a path from
census bank 2 to the report builder. The top keeps 0.8 ns in hand, which
sign-off reads as +0.415 ns. The top's scan hops between the report builder
and the census engines run over long wires and lose up to 0.03 ns of hold
at sign-off (+0.130 ns in the flow against +0.102 ns with a margin of
0.13 ns), and flat timing adds the skew between the levels to the paths
that cross a lane boundary, so the top keeps 0.14 ns.

Every lane path other than the scan inputs keeps 0.1 ns of hold at
sign-off, close to the +0.106 ns at which flat timing reads the paths from
the top's stations into the lanes, so that no path inside a lane sets the
worst hold of the flat design. On these paths sign-off has read hold up to
0.028 ns under the flow (on scan hops into the Reed-Muller decoder), so
their margin is 0.13 ns. Flat timing adds nothing to a path inside a lane,
because the top's tree up to the lane's clock pin is common to both of its
ends: the scan hop from ``u_carrier_ctx`` to ``u_rm_decoder.result_x[15]``
read +0.073 ns at sign-off and the same in each of the four lanes flat. The
lane's register paths and outputs read more setup at sign-off than in the
flow (+0.142 against +0.107 ns on the worst register path), so their setup
margin of 0.05 ns is kept at sign-off as well.

The scan inputs carry data only in ``shift``, where their setup has over
23 ns to spare. In ``func`` the scan enable is low, but sign-off still times
them against the 7.5 ns budget, which leaves them little setup. A buffer of
the smallest size on a scan input adds about 0.036 ns of hold at the fast
corner and costs about 0.093 ns of setup at the slow one. Unrepaired,
``scan_in[0]`` and ``scan_in[2]`` read +0.155 and +0.134 ns of setup at
sign-off, room for one buffer each, against +0.038 and +0.044 ns of hold.
``scan_in[1]`` (+0.109 ns of setup, +0.067 ns of hold) and ``scan_in[3]``
(+0.067 and +0.090 ns) have no such room and need none. The scan inputs keep
0.05 ns of hold at sign-off, which has read up to 0.015 ns under the flow
on them, hence their margin of 0.065 ns. Their padding stops at the setup
margin of 0.05 ns, and sign-off has read their setup up to 0.032 ns under
the flow, so they keep at least 0.018 ns of setup. Their budget assumes an
arrival at the clock edge, whereas in flat timing their nets run from the
top's own pins and read 0.36 ns or more of hold in every lane.

Clock
-----

``clk`` enters at the south-west corner, where the pin drives one
``sg13g2_buf_16`` beside it, and that buffer drives the root of the top's
tree, so that the chip's driver sees one short net whatever the tree
builder does with the root. The top's tree runs north along the
west strip to the stations and the lanes' clock pins, at the middle of each
lane's south edge, and east along the south band to the report builder's
strip and the census column. Each lane has its own tree from its pin, and
the top balances the lane pins, its own flops and the SRAM clock pins
against the insertion delay that the lane's timing view gives. The lane's
tree takes about 1.8 ns from its pin, most of it behind the decoder's clock
gate, which clocks 2,384 registers, and the top's about 1.8 ns from the
corner to the lane pins, about 3.6 ns in all against the limit of 5.1 ns,
with a skew of at most 0.8 ns across both levels at every corner, measured
flat. Every SRAM clock pin is clocked no later than the flop that captures
its output. Each clock gate stands at the centre of the registers that it
clocks, and the trees' leaves aim at a slew of 120 ps at the slow corner.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``plh_clock_gate``, which holds one
``sg13g2_slgcp_1``, and its test enable is ``scan_en``. A gate passes the
clock on the cycles whose rising edge finds ``enable`` or ``test_enable``
high. An enable stuck at one can leave the function unchanged, where no
functional test sees it, so each gate is held to the share of the
workload's cycles given below. The share is taken over the rising edges
after the testbench releases its reset, in the workload run of each
level's testbench. A gate inside a lane is named by its path below the
lane, and keeps its bound in the lane's run and in every lane of the
top's. A star in a path stands for any part of one name between dots.
Every gate must match exactly one row, so a new gate needs a row of its
own (``make check-gate-duty``).

The workload spreads its beats evenly over the six carriers of a lane, so
each carrier's context is written on about one cycle in six. Each bound
lies a fifth or more above the largest share measured in either run, and
at 0.5% or more, so that it still holds after small changes to the logic
behind an enable, and far below the 100% of an enable stuck at one.

.. list-table::
   :header-rows: 1

   * - Level
     - Gate instance
     - Registers
     - Enabled at most (%)
     - Reason
   * - lane
     - ``u_carrier_ctx.g_prev[*].u_gate``
     - the carrier's previous symbol (``prev``, 16)
     - 20
     - written on the carrier's own beats
   * - lane
     - ``u_carrier_ctx.g_window[*].u_gate``
     - the carrier's context entry (``entry``, 87)
     - 20
     - written back one stage after the carrier's own beats
   * - lane
     - ``u_frame_lock.g_carrier[*].u_gate``
     - the carrier's lock entry (``entry``, 43)
     - 20
     - written on the carrier's beats and results
   * - lane
     - ``u_rm_decoder.u_clock_gate``
     - the decoder's datapath (2,384)
     - 6
     - runs for the steps of one decoding a candidate
   * - lane
     - ``u_esn0.u_clock_gate``
     - the estimator's datapath (334)
     - 3
     - runs for the words of one estimate a candidate
   * - lane
     - ``u_config.u_settings_gate``
     - threshold, hit and miss counts (11)
     - 0.5
     - configuration writes only
   * - lane
     - ``u_config.u_drops_gate``
     - drop counter (16)
     - 0.5
     - counts dropped candidates, cleared by its reads
   * - lane
     - ``u_config.u_events_gate``
     - event counter (16)
     - 0.5
     - counts header events, cleared by its reads
   * - lane
     - ``u_capture.g_slot[*].u_state_gate``
     - the slot's state, owner, word count, expected and offset flags (12)
     - 1
     - taken, written, started or freed
   * - lane
     - ``u_capture.g_slot[*].u_record_gate``
     - the slot's request fields, score to hit (68)
     - 0.5
     - taken by a candidate
   * - lane
     - ``u_capture.u_older_gate``
     - completion order (56)
     - 0.5
     - a capture completing
   * - lane
     - ``u_capture.u_fresh_gate``
     - completion flags (8)
     - 0.5
     - a capture completing and the edge after
   * - lane
     - ``u_capture.u_service_gate``
     - service spacing counter, start and slot (16)
     - 8
     - counts the 108 cycles after each service start
   * - lane
     - ``u_capture.u_write_gate``
     - port A address and data (40)
     - 2.5
     - each word written to the capture buffer
   * - lane
     - ``u_frame_lock.u_held_gate``
     - held decode result (19)
     - 0.5
     - decode results
   * - lane
     - ``u_frame_lock.u_result1_gate``
     - first result stage (38)
     - 0.5
     - header events
   * - lane
     - ``u_frame_lock.u_result2_gate``
     - second result stage (39)
     - 0.5
     - the edge after a header event
   * - lane
     - ``u_frame_lock.u_bumped_gate``
     - sequence bump flags (6)
     - 0.5
     - a capture taken and the edge after
   * - lane
     - ``u_hdr_out.u_result_gate``
     - header event fields (59)
     - 0.5
     - decode results
   * - lane
     - ``u_hdr_out.u_noise_gate``
     - header noise energy (12)
     - 0.5
     - estimates
   * - top
     - ``u_census*.u_capture_gate``
     - census read data (``entry``, 64)
     - 0.5
     - host reads of the census
   * - top
     - ``u_census*.u_update_gate``
     - update operands and address (33)
     - 1.5
     - the 512-cycle clear after reset and one update an event
   * - top
     - ``u_config.u_wdata_gate``
     - lane write data (``cfg_wdata``, 5)
     - 0.5
     - lane configuration writes only
   * - top
     - ``u_report.g_entry[*].u_gate``
     - report queue entry (73)
     - 0.5
     - an event written to that entry
   * - top
     - ``u_report.u_response_gate``
     - response slot (91)
     - 0.5
     - a host response loaded
   * - top
     - ``u_host_parser.u_request_gate``
     - request word (32)
     - 0.5
     - the first word of each host packet
   * - top
     - ``u_config.u_events_dropped_gate``
     - dropped event counter (16)
     - 0.5
     - events that find the report queue full, and status reads
   * - top
     - ``u_config.u_malformed_gate``
     - malformed packet counter (16)
     - 0.5
     - malformed host packets, and status reads
   * - top
     - ``u_config.g_beats.u_gate``
     - dropped beat counter (16)
     - 35
     - beats whose tag is past the carriers, on 28% of the workload's
       cycles, and status reads


Spare cells
-----------

Both levels carry a pool of spare cells, so that a later change of function
can be made in the metal layers alone. The pool is made of groups, and a
group holds enough kinds to build inverting and non-inverting logic, a 2:1
select, a wide AND or OR from several gates, a register and a strong driver
for a long net:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Inputs held by
     - Use
   * - ``sg13g2_nand2_1``
     - 2
     - ``tiehi``
     - inverting AND, and with a second gate any function of two inputs
   * - ``sg13g2_nor2_1``
     - 2
     - ``tielo``
     - inverting OR
   * - ``sg13g2_inv_1``
     - 2
     - ``tielo``
     - polarity, and a short delay for a hold fix
   * - ``sg13g2_a21oi_1``
     - 1
     - ``tielo``
     - AND-OR, with a NAND2 or NOR2 a wider AND or OR
   * - ``sg13g2_o21ai_1``
     - 1
     - ``tielo``
     - OR-AND
   * - ``sg13g2_mux2_1``
     - 1
     - ``tielo``
     - 2:1 select, such as a new enable on a register's data
   * - ``sg13g2_xor2_1``
     - 1
     - ``tielo``
     - parity and comparison
   * - ``sg13g2_buf_4``
     - 1
     - ``tielo``
     - driver for a long or heavily loaded net
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``tielo``
     - register, the scan flop of the function
   * - ``sg13g2_tielo``
     - 3
     - none
     - holds the inputs above at 0, at most 8 loads each (the cells' fanout
       limit)
   * - ``sg13g2_tiehi``
     - 1
     - none
     - holds the NAND2 inputs at 1

A group is 16 cells, 197.8 um2, in two abutting rows 27.36 um long. Every
input is on one of the group's tie cells, and no output is connected, so a
change uses a cell by moving its input wires from the tie net to its new
drivers and wiring its output. The tie cells stay where they are, and one
that no longer drives anything is left in place, because a metal-only change
keeps every cell of the base layers. The NAND2 inputs sit at 1 and the other
inputs at 0, so that the pool offers both constants beside every group.

The spare register is clocked by the free-running ``clk`` and is a sink of
the clock tree like any register, so that using it changes no clock net,
and its clock arrives within the same skew as the registers around it. This
costs its clock pin's power on every cycle, which the power table of the
release shows. Its reset input is held low, so that its output is 0 from
power-up whatever the clock does. The spare registers are on no scan chain,
because a chain through them would tie their scan pins to ``scan_en`` and
to the chain, and would give every change that uses one a chain to mend. A
change that uses a spare register can take it into a chain in the same
metal layers, from the scan enable and a neighbouring flop.

The groups are inserted after global placement, where the placed logic
shows where they belong, and are fixed there. Synthesis and the RTL do not
see them. Placement, the repairs, the clock tree, hold repair and the
post-route repair neither move, size, buffer nor remove a spare cell or a
tie net, and the pool check compares every spare cell of the final layout
with its place after insertion. Each cell is named
``u_spare_<group>_<kind>``, and its tie nets ``u_spare_<group>_hi`` and
``u_spare_<group>_lo0`` to ``lo2``. The layout's netlist therefore holds
cells that the RTL lacks. Sign-off's ``equiv`` and ``rtl`` checks find
nothing to compare in them, because no output or register of the function
depends on them, and the gate-level simulations run them as constants.

A group stands at the centre of the logic round each node of a staggered
grid that has logic near it, and more groups are added wherever a function
cell or an input pin is still further than the level's distance from one.
In the lane, whose logic fills the rectangle, the grid is 190 um along the
rows with four rows of nodes over the height. In the top, the logic lies in
the west strip, the south band, the report builder's strip and the census
channels, with buffers of the repairs in the channels between lanes, so the
grid is 700 x 600 um and a node needs 2,000 um2 of logic within 300 um.
Distances are straight lines between cell centres. The clock tree's own
buffers are not counted as function cells, since a change of function does
not touch them, but their largest distance is reported.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Share of cell area (%)
     - To a group (um)
     - To a spare register (um)
   * - ``plh_lane``
     - 51
     - 1 to 2
     - 120
     - 130
   * - ``plh_top``
     - 24
     - 1 to 2
     - 500
     - 510

The share is the spare cells' area over the area of every other standard
cell of the level, fill aside. About 1 to 2% is the usual size of a
production block's pool: it leaves several groups within reach of any part
of the logic for a change of a few gates and registers, and costs little
placement room. The lane is widened to hold it (Lane outline). The last two columns bound the distance
from every function cell to the centre of the nearest group and of the
nearest spare register.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Grid
   * - lane
     - Metal1 to Metal5
     - Metal1 rails, TopMetal1 straps (the lane's supply pins), Metal5
       straps over the capture buffer crossing its Metal4 supply pins
   * - top
     - Metal1 to TopMetal1
     - TopMetal2 straps over the whole die, fed at their west and east ends
       and crossing the lanes' TopMetal1 pins; Metal1 rails and TopMetal1
       straps in the top's own regions; Metal5 straps over the census banks

The top's TopMetal2 straps come in pairs, VDD below VSS, 4.5 um wide and
5 um apart. The pairs repeat every 90.09 um, a sixth of the lane pitch of
540.54 um, and one pair is centred in each 30.24 um channel between two
lanes, 8.12 um from both lane edges. The census bank pairs repeat at the
lane pitch as well, so every strap lies wholly inside a lane or census bank,
or wholly between them, at least 5 um from every block edge (5.78 um in the
25.56 um gaps between bank pairs), and each of its crossings with a block's
TopMetal1 straps carries a whole via. Every lane sees the same crossings,
with VDD at 70.22, 160.31, 250.40, 340.49 and 430.58 um above its south
edge and VSS 9.5 um above each. Each census bank carries two pairs, and
each bank pair channel and each gap between pairs one. The rows above
bank 7 are 12.78 um high, under the 20 um that gets a strap of its own.

The west and east ends of the straps, at x = 0 and x = 3,577.92 um, are the
top's supply pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Centre y (um)
     - Width (um)
   * - VDD
     - 34.31 + 90.09 k, k = 0 to 25
     - 4.5
   * - VSS
     - 43.81 + 90.09 k, k = 0 to 25
     - 4.5

The drops of the two levels add, so the 3% static IR-drop limit is split as
2.0% inside a lane and 1.0% in the top's grid. TopMetal2 lines wider than
5 um keep 5 um apart where they run side by side for over 50 um.
