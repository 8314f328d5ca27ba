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
