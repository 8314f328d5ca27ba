Release 1.8
===========

Release 1.8 is commit 2db99eb. Its RTL (commit 58a692f) passes the top's
``CARRIERS`` to the four lanes and stops elaboration outside 6 to 8
(``carriers.rst``). At the delivered 6 carriers both levels synthesize to
the same netlists as release 1.7's RTL, byte for byte, so the release keeps
release 1.7's layouts, built as before from release 1.6's with the
metal-only patches (``eco_1.7.rst``). No layout script, setting, patch or
constraint changed. The record (``runs/signoff.csv``) is release 1.7's,
unchanged. On a fresh clone of 2db99eb, with an empty build folder, these
ran one after the other::

    make signoff THREADS=8
    make handoff THREADS=8

``make signoff`` exited 0 after 68 min 49 s, with a CI trial running
beside it for the first 34 min. ``make handoff`` exited 0 after 2 min 2 s.

::

    SIGNOFF PASS plh_lane: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS plh_top: 32 passed; not applicable: rebuilt, faults

``frozen``, ``equiv``, ``rtl`` and ``record`` (16 of 16 and 15 of 15 items)
passed at both levels, so the changed RTL is proved against the released
layouts and every recorded figure was met again.

What changed
------------

* Every module with a ``CARRIERS`` or ``TAG_W`` parameter takes it from
  its parent, every default is 6, and the top stops elaboration outside 6
  to 8, the range that its eight census banks serve (review row 64).
* The top's netlist names the lane without parameters once each
  instance's values match those the lane is laid out with
  (``flow/box_parameters.py``).
* ``make check-carriers`` runs the top testbench at 8 carriers, where
  carriers 6 and 7 lock and are counted. It is among ``make checks`` and
  the CI checks.
* Documents: the specification (sizing, frame lock, frame length, operating
  range), the interface document (edges and latencies at the top's host
  port, the event queue, top registers) and the model's README.

Figures
-------

Both final DEFs have release 1.7's digests, and every figure of sign-off
and of the project's checks equals release 1.7's
(``release_1.7.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
   * - Lane setup, hold (sign-off)
     - +0.110, +0.047 ns
   * - Top setup, hold (sign-off, lanes by their views)
     - +0.371, +0.114 ns
   * - Flat ``func`` slow setup, fast hold
     - +0.127, +0.083 ns
   * - Flat ``shift`` slow setup, fast hold
     - +25.675, +0.083 ns
   * - Insertion, skew (slow; fast)
     - 3.864, 0.314 ns; 1.538, 0.172 ns
   * - Block power, lane power
     - 56.017 mW, 12.068 mW
   * - Synthesized cells, lane and top
     - 20,822, 9,465
   * - Coverage (lines, branches), lane and top
     - 100% and 97.959%, 100% and 98.611%
   * - Mutants caught, lane and top
     - 30 of 30 and 19 of 20, 28 of 30 and 18 of 20
   * - Pool left, lane and top
     - 9,999.2 um2 (1.93%), 4,539.6 um2 (1.63%)

Project checks
--------------

Every target of ``make -k checks`` passed, with the same lines as release
1.7 and the new one::

    PASS only metal and via layers differ, masks to order: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
    PASS only metal and via layers differ, masks to order: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
    22 of 22 mutants caught
    lane 2 tag 6: 5 events, 3 counted in census entry 256 of bank 5
    lane 3 tag 7: 5 events, 3 counted in census entry 384 of bank 7

Rebuilding
----------

Release 1.6's final DEFs matched the digests of its record, and the final
DEFs of the release build are those of release 1.7:

* ``plh_lane/final.def``:
  ``4bc55ab34eced8336c6b708a7cf63c0e18c1d4fcb0f3ee75ce5af226836a913c``
* ``plh_top/final.def``:
  ``d447e7387964320c07bd9709fd320c6b8ad3902c1a9c7b783f43cae0181a643a``

Hand-off
--------

``make handoff`` read back all 23 views with no warning or error. The
folder holds 283 MB, and the ``MANIFEST`` names 2db99eb and a clean tree.
The clock report equals the project's insertion check at both corners
(largest of 28 differences 0.000 ns). The top's Liberty agrees with flat
timing within 0.008 ns at every port group at the slow corner
(``host_out_data``) and 0.004 ns at the fast corner (``scan_in``). The
largest single bit is 0.0098 ns at ``scan_out[5]`` (slow) and 0.0067 ns at
``scan_in[14]`` (fast).

CI
--

``.ci/run`` with an empty ``HOME`` and ``THREADS=4`` on a clean clone of
2db99eb passed 10 of 10 checks in 33 min 56 s, beside the release build,
and a trial of 9deb920, after this record's first commit, passed 10 of 10
in 34 min 14 s alone.
A trial of 4ad24dc failed ``top_function``: sign-off's design check refused
the testbench's override of the design's ``CARRIERS``, and its mutant runs
could not build the testbench. Since 2db99eb the testbench instantiates the
design without parameters and the run at 8 carriers takes its values from
a second top.

Open
----

Nothing is open in ``signoff/pending``. The weaknesses that the README
lists stand, with the run at 8 carriers (clean carriers only, code 0 only,
the simulator alone) and the top laid out at 6 carriers only added.
