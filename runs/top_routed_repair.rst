Top setup and limits at sign-off
================================

With the congestion and grid fixes the top routed with 0 violations, and
the flow's final report (nominal extraction) gave setup +0.034 ns at the
slow corner. ``signoff run --only slack`` on that database failed:

::

    fail setup/func/slow_1p08V_125C: -0.48667 ns (at least 0),
      u_host_parser.request[2]$_DFFE_PP_/Q to u_report.response_data_q[32]$_DFFE_PP_/D

The path runs from the host parser in the south band to the report
builder in the east strip, through repair buffers of the smallest size
that drive long routed wires (``rebuffer3356/X`` 217 fF with a 1.37 ns
slew, ``_09691_/Y`` 201 fF, ``_13533_/Y`` 106 fF with 1.60 ns). At global
route the same path had +0.72 ns, so the repair there left it alone.
Sign-off's slow corner takes the kit's rules with 1.12 times the
capacitance, which costs the long wires about 0.5 ns more.

The top now has a route stage of its own (``flow/plh_top/route.tcl``):
after detailed routing it runs the router's repair on its own extraction
with 0.6 ns of setup margin. A first try left four pins over their limits
at sign-off (slew 2.697 ns against 2.507, load 304.7 fF against 300), so
the repair also works to a design limit of 260 fF and 15% of slew margin.

.. list-table::
   :header-rows: 1

   * - Database
     - Flow setup slow
     - Sign-off setup
     - Sign-off hold
     - Electrical
   * - routed, no repair
     - +0.034
     - -0.487
     - +0.080
     - 
   * - routed repair, 0.6 ns margin
     - +0.613
     - +0.416
     - +0.105
     - 2 slew, 2 load over
   * - same, 260 fF and 15% limits (taken)
     - +0.612
     - +0.270
     - +0.105
     - pass

The repair added 136 hold buffers and resized cells; the top has 1,260 hold
buffers (5.52% of its cell area). Detailed routing after the repair ended
with 0 violations. The lane's route stage is unchanged.
