Census bank saturation testbench
================================

A census entry saturates as a unit: the update that would make the count
all ones, or overflow either energy sum, writes the count as 0xFFFFF and
leaves both sums as they were, and a saturated entry is never changed by an
update (specification, section Census). The top testbench can't reach that
state, because one entry would need 1,025 counted full-scale headers of one
carrier. At one frame of at least 3,330 symbols each, that is about 1.7
million cycles even with the carrier's beats back to back.
``tests/census_bank_tb.sv``
therefore drives one ``plh_census_bank`` alone, with ``plh_sram_census``,
``plh_clock_gate``, the kit's cell models and the 512 x 64 SRAM's functional
model, and offers an update every 4 cycles. ``make check-census`` runs it on
the RTL. It is part of ``make checks`` and of the landing checks in
``tests/ci.sh``.

The testbench keeps its own count and sums for every entry, as integers,
and applies the rule above to them. Every host read is compared with that
reference, and a mismatch is an ``$error``. The run stops with ``$fatal``
after 20 mismatches, on a read that gets no result within 16 cycles, or
after 6,000,000 cycles.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Initialisation
     - reset for 8 edges, then ``clear`` for 512 edges
     - all 512 entries read 0
   * - Normal updates
     - two updates of entry 0 and one each of entries 128, 300 and 511
     - count + 1 and both energies added, neighbours unchanged
   * - Back-to-back updates
     - 64 random updates of entry 42, then 64 alternating between entries
       43 and 299, one every 4 cycles
     - every update counted
   * - Signal sum
     - 1,024 updates of entry 5 with signal 4,095, then one more
     - count 1,024 and signal 4,193,280, then count 0xFFFFF with both sums
       unchanged
   * - Noise sum
     - the same with noise 4,095 on entry 389
     - the same for the noise sum
   * - Sum limit
     - entries 6 and 7 brought to sums of exactly 4,194,303, then one more
       unit of noise (6) or signal (7)
     - not saturated at 4,194,303, saturated one unit over
   * - Saturated entries
     - 8 more updates each on entries 5, 389 and 6 (4,095, small values
       and 0)
     - entries unchanged
   * - Count
     - 1,048,574 updates of entry 200 with energies 0 to 3, then three more
     - count 0xFFFFE with the sums, then 0xFFFFF with the sums unchanged,
       then unchanged
   * - Read with clear
     - each of the five saturated entries read with clear, read again and
       updated once
     - the saturated word, then 0, then count 1 with that update's energies
   * - Update and read at one edge
     - on one entry with and without clear, and on two entries
     - the update goes first: a read of its entry includes it, and a read
       of another entry is unaffected
   * - Update and read waiting together
     - a read with clear in service, then an update and a second read with
       clear of the same entry at one edge, also on an entry saturated again
       by 1,025 full-scale updates
     - the first read returns the old entry, the second the update alone,
       and the entry is 0 afterwards
   * - Random traffic
     - 100,000 operations on entries 0, 1, 255, 256, 384 and 511: updates
       with random spacing of 4 to 8 cycles, reads, reads with clear, and
       updates with a read at one edge
     - reference model on every read

The host address and clear are held from the request until the edge after
the result, which is when a clearing write takes them, and one read is
requested at a time except in the case of two reads waiting together.

Result
------

``make check-census BUILD=/var/cache/goosefish/census THREADS=4`` passed::

    initialisation, 512 entries read 0: pass
    normal and back-to-back updates: pass
    sum saturation after 1024 frames at full scale: pass
    saturated entries unchanged by updates: pass
    count saturation, 1048577 updates in 4194403 cycles: pass
    read with clear of saturated entries: pass
    updates waiting with a read go first: pass
    random traffic, 100000 operations: pass
    updates 1139995, to saturated entries 36440, saturations by signal 14, by noise 14, by count 1
    reads 24550, saturated entries cleared 25
    PASS census bank: 1139995 updates and 24550 reads checked in 4711387 cycles

The run simulates 4.7 million cycles, 4.2 million of them for the count
case. It took between 11 and 18 s of wall time with 4 threads over six
runs on a shared machine.

Runs on a broken engine
-----------------------

Each broken engine is a copy of ``rtl/plh_census_bank.v`` made in the
build folder, and ``CENSUS_BANK`` points the target at it. For the first::

    M=/var/cache/goosefish/census/mutants
    sed 's/assign saturate = (&count\[19:1\]) | signal_next\[22\] | noise_next\[22\];/assign saturate = (\&count[19:1]) | signal_next[22];/' \
        rtl/plh_census_bank.v > $M/no_noise.v
    make check-census BUILD=$M/no_noise CENSUS_BANK=$M/no_noise.v THREADS=4

It failed with exit status 2, and its log begins::

    initialisation, 512 entries read 0: pass
    normal and back-to-back updates: pass
    ERROR: tests/census_bank_tb.sv:117: noise sum overflow: entry 389 read count 0x00401 signal 516467 noise 3071, expected count 0xfffff signal 516458 noise 4193280
    ERROR: tests/census_bank_tb.sv:117: noise sum one over: entry 6 read count 0x00403 signal 4194303 noise 0, expected count 0xfffff signal 4194303 noise 4194303
    sum saturation after 1024 frames at full scale: FAIL, 2 mismatches

Every broken engine failed:

.. list-table::
   :header-rows: 1

   * - Change to ``saturate`` or the scheduling
     - First failing case
   * - noise overflow term removed
     - sum saturation (noise sum and sum limit)
   * - both overflow terms removed, so the sums wrap
     - sum saturation (all four entries)
   * - count saturation only at all ones (``&count``), so the update that
       fills the count adds its energies
     - count saturation, then read with clear
   * - count saturation only at 0xFFFFE, so a saturated entry counts on
       from 0
     - saturated entries unchanged
   * - a waiting host read goes before a waiting update
     - update and read at one edge

Open points
-----------

The bank has no ready and holds the operands of one update until its write
cycle, four edges after the request. A copy of the testbench that offered
updates every 3 cycles failed at its first normal update, with updates
landing in the wrong entries. The specification states no minimum spacing
for the bank alone. At the top a lane ends at most one header every 108
cycles (specification, section Decoder service), so the limit is not reached
there.

Not checked here: the bank's netlist, scan (``scan_en`` is held low), a
reset or ``clear`` during traffic, and the testbench in Verilator.
