Carriers per lane
=================

The plan sized the lane at about 17,000 cells for 8 carriers and lets
``CARRIERS`` be set between 6 and 12 after the first synthesis, to the value
that brings the lane nearest that count.

.. list-table::
   :header-rows: 1

   * - ``CARRIERS``
     - Lane cells
     - Area with the capture buffer (um2)
   * - 8
     - 25,773
     - 574,789
   * - 6
     - 23,672
     - 541,859

Both runs synthesized the same RTL, changed only in the parameter. About
1,050 cells go with each carrier (the two per-carrier tables and their
multiplexers), and the decoder and estimator, which no carrier count
changes, are about 12,600. No value in the range reaches 17,000, and 6 comes
nearest, so ``CARRIERS`` is 6. Each carrier can then run at up to 38 Msym/s,
the census keeps two banks a lane, and stations drop tags 6 and 7. The
later change of the SOF score to one-bit products took the lane to 22,299
cells.

Carriers 6 and 7 at the top
---------------------------

The top instantiated its lanes without a parameter, so each lane kept its
own ``CARRIERS`` of 6 whatever the top was given. At 8 the stations passed
tags 6 and 7 to lanes with six context and frame-lock entries, which took
those beats and selected no entry. The delivered value of 6 was not
affected. The lanes now take the top's value, every module's default is 6,
and the top stops elaboration outside 6 to 8.

``make check-carriers`` runs the top testbench at 8 carriers, with stream K
carrying carriers K and K + 4 from edge 520 on, and checks every event bit
for bit and the census entries of every tag at the end. Before the change:

.. code-block:: text

   ERROR edge 1172 (abs 1183): no event for lane 2 tag 6 where due: header 1 of 5, 81980000 000003b1 00400000, due at edge 1138
   BENCH FAIL no event for lane 2 tag 6 where due: header 1 of 5, 81980000 000003b1 00400000, due at edge 1138

After it, each of the 8 carriers gives 5 events and 3 counted headers:

.. code-block:: text

   carrier pairs: every event arrived 4 to 4 edges after its lane showed it
   lane 2 tag 6: 5 events, 3 counted in census entry 256 of bank 5
   lane 3 tag 7: 5 events, 3 counted in census entry 384 of bank 7

The testbench that sign-off builds may not override the design's
parameters, so the run takes a second top whose ``defparam`` lines set the
testbench and its design to 8. Verilator takes no such ``defparam``, so the
run is the simulator's alone. The testbench's other runs at 6 carriers pass
unchanged at both levels, and sign-off's bench, coverage and mutants at the
top pass with it.

.. list-table::
   :header-rows: 1

   * - Check at ``CARRIERS`` = 6
     - Before
     - After
   * - Lane netlist from synthesis (sha256)
     - ``d16af151...a750``
     - the same bytes
   * - Top netlist from synthesis (sha256)
     - ``caa52a54...4ee4``
     - the same bytes
   * - Released layouts against the RTL
     - equivalent
     - equivalent (lane 1 box, top 12 boxes compared at their pins)

Synthesis writes the parameters that the top gives its lanes on the
instances, where the layout tools and timers may refuse them, so the
top's netlist is written with the lane instances bare once their values
match those the lane is laid out with. The step refuses a top synthesized
at 8 carriers, naming all four instances (``u_lane3 sets CARRIERS = 8,
plh_lane was laid out with 6``). Elaboration at 5 and at 9 stops in the
simulator and in synthesis with ``plh_top takes CARRIERS of 6 to 8``.
Verilator reports it as a user fatal, which stops the build unless warnings
are made non-fatal.
