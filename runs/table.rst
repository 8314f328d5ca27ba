Runs
====

WNS and hold are the worst slack over the slow and fast corners (hold
worst at fast), in ns, from the flow's own reports: placement parasitics up
to the tree, global-route parasitics at global route, extracted after
detailed routing. Area is placed cells and macros. Overflow is in tracks
after the stage's last global route; DRC is the router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - lane synthesis, ``CARRIERS`` = 8, first RTL
     - synthesis
     - not judged
     - 
     - 
     - 
     - 
     - 574,789 (25,773 cells)
   * - lane synthesis, same RTL with ``CARRIERS`` = 6
     - synthesis
     - -1.669 (ideal wires, before repair)
     - -12.7
     - 
     - 
     - 
     - 541,859 (23,672 cells)
   * - lane, 8 carriers RTL (previous outline 2,367.36 x 532.98)
     - placed
     - +0.242
     - 0
     - not judged
     - not run
     - not run
     - 668,839
   * - lane, 6 carriers by parameter, 2,274.24 x 521.64
     - final, GDS
     - +0.120
     - 0
     - +0.034
     - 0
     - 0
     - about 660,000
   * - same, full sign-off
     - sign-off
     - +0.101
     - 0
     - +0.031
     - 0
     - DRC and LVS pass
     - 
   * - lane, 6 carriers RTL, 2,201.76 x 510.30, rows inset 3.78
     - final, GDS, views
     - +0.167
     - 0
     - +0.023
     - 0
     - 0
     - 626,601
   * - same, full sign-off
     - sign-off
     - +0.170
     - 0
     - +0.013
     - 0
     - DRC and LVS pass
     - 
   * - top, 3,577.92 x 2,385.18, routed lane views
     - global route (gate fails)
     - +0.655
     - 0
     - +0.087
     - 26
     - not run
     - 5,987,029
   * - top, same database routed outside the gate
     - final, GDS
     - +0.555
     - 0
     - +0.096
     - 26 (before routing)
     - 0
     - 5,987,029
   * - lane, 5-bit ``cfg_wdata``
     - final, GDS, views
     - +0.086
     - 0
     - +0.050
     - 0
     - 0
     - 624,868
   * - same, whole sign-off
     - sign-off (FAIL: mutants, record)
     - +0.067
     - 0
     - +0.038
     - 0
     - 0 (deck)
     - 624,868
   * - top, previous flow settings
     - global route (gate stops)
     - +0.720
     - 0
     - +0.040
     - 18
     - not run
     - 
   * - top, TopMetal1 reserve 0, new grid, Metal2 0.55
     - final, GDS
     - +0.034
     - 0
     - +0.070
     - 0
     - 0
     - 5,983,013
   * - same, sign-off slack only
     - sign-off (partial)
     - -0.487
     - -0.487
     - +0.080
     - 
     - 
     - 
   * - top, routed repair 0.6 ns, 260 fF, 15% slew
     - final, GDS
     - +0.612
     - 0
     - +0.104
     - 0
     - 0
     - 
   * - same, sign-off slack and electrical
     - sign-off (partial)
     - +0.270
     - 0
     - +0.105
     - 
     - 
     - 
   * - same, whole sign-off, first run
     - stopped after antenna failed (3 nets into lanes)
     - +0.270
     - 0
     - +0.105
     - 
     - 
     - 
   * - top, antenna repair with the lanes' gate area
     - final, GDS, flat netlist
     - +0.612
     - 0
     - +0.104
     - 0
     - 0
     - 
   * - same, whole sign-off (DRC extra decks still running when recorded)
     - all checks but drc, levels, record pass or run; lvs error on the
       lane's missing digest, passed in a separate lvs run; main DRC decks 0
     - +0.270
     - 0
     - +0.105
     - 
     - 
     - 
   * - flat, both levels, sign-off parasitics
     - project check
     - +0.122 (func slow)
     - 0
     - +0.034 (func fast)
     - 
     - 
     - 
   * - ``make signoff`` on a clean checkout of a464593
     - both levels to GDS, whole sign-off, project checks; lane ``OPEN``
       (mutants 24 of 30, record), top ``OPEN`` (levels, record)
     - lane +0.067, top +0.270
     - 0
     - lane +0.038, top +0.105
     - 0
     - 0
     - lane 528,602, top 288,245 (cells)
   * - ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of def61bf
     - both levels ``SIGNOFF PASS``, every project check passes
     - lane +0.067, top +0.270
     - 0
     - lane +0.038, top +0.105
     - 0
     - 0
     - lane 528,602, top 288,245 (cells)
   * - ``make signoff`` on a clean checkout of e367f6e, against the record
     - both levels ``SIGNOFF PASS`` with ``record``, every project check
       passes, census bank testbench included
     - lane +0.067, top +0.270
     - 0
     - lane +0.038, top +0.105
     - 0
     - 0
     - lane 528,602, top 288,245 (cells)
   * - ``make signoff`` on a clean checkout of 883fe39 (top testbench cases)
     - both levels ``SIGNOFF PASS`` with ``record``, every project check
       passes; top mutants 29 of 30
     - lane +0.067, top +0.270
     - 0
     - lane +0.038, top +0.105
     - 0
     - 0
     - lane 528,602, top 288,245 (cells)
   * - top grid from the block outlines (pdn to final on the lane of
       883fe39), ``--only levels,ir``, ``slack``, ``drc``
     - top signed off in part; 0 crossings without a via
     - top +0.471
     - 0
     - top +0.047
     - 0
     - 0
     - top 0.149% drop
   * - post-route repair stage, margins 0.6 and 0.13 ns, previous grid
     - lane ``SIGNOFF PASS``; top ``slack``, ``electrical``, ``drc`` pass
     - lane +0.067, top +0.365
     - 0
     - lane +0.038, top +0.121
     - 0
     - 0
     - top hold buffers 5.81%
   * - ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of fad4861
       (new grid, repair stage, margins 0.6 and 0.13 ns)
     - both levels ``SIGNOFF PASS``, every project check passes
     - lane +0.067, top +0.218
     - 0
     - lane +0.038, top +0.102
     - 0
     - 0
     - top hold buffers 5.72%
   * - ``make signoff SIGNOFF_ARGS=--record`` and ``make handoff`` on a clean
       checkout of 03ba9ff (release 1.0, top margins 0.8 and 0.14 ns)
     - both levels ``SIGNOFF PASS``, every project check passes, 23 views
       read back
     - lane +0.067, top +0.415
     - 0
     - lane +0.038, top +0.115
     - 0
     - 0
     - lane 528,602, top 292,318 (cells)
   * - lane margins by path class (``scan_in*`` 0.05 and 0.065 ns, other
       paths 0.05 and 0.13 ns), commit 84bb335, flat on the release top
     - lane ``SIGNOFF PASS``, lane checks and flat timing pass
     - lane +0.039
     - 0
     - lane +0.067, flat +0.109
     - 0
     - 0
     - lane 530,164 (cells)
   * - ``make signoff`` and ``make handoff`` on a clean checkout of 1782984
       (release 1.1: census column at the east edge, read corridor, pair
       buffers, lane margins by path class, scaled hand-off SPEF), record
       committed first
     - both levels ``SIGNOFF PASS`` with ``record`` passing, every project
       check passes, 23 views read back; the hand-off's Liberty comparison
       fails on ``scan_out`` at slow by 0.0019 ns over its tolerance
     - lane +0.039, top +0.754
     - 0
     - lane +0.067, top +0.125
     - 0
     - 0
     - lane 530,164, top 289,954 (cells)
   * - ``make signoff`` and ``make handoff`` on a clean checkout of 3ebb9c7
       (release 1.2: lane views on sign-off's parasitics, the top's Liberty
       with the lanes flat, scan strips split at the lanes), record
       committed first
     - both levels ``SIGNOFF PASS`` with ``record`` passing, every project
       check passes, 23 views read back and every comparison within
       0.01 ns
     - lane +0.039, top +0.845
     - 0
     - lane +0.067, top +0.136
     - 0
     - 0
     - lane 530,164, top 287,804 (cells)
   * - ``make signoff SIGNOFF_ARGS=--record`` of 98b0542 (lanes on the
       router's gcell grid, pair-local read gates, placement repair by
       sizing, registers 12 sites apart)
     - lane ``SIGNOFF PASS``; top ``SIGNOFF FAIL`` on ``ir`` alone: the
       drop sources of the sign-off configuration lay at the old strap
       positions, on no wire; moved to the straps in 85bb539
     - lane +0.039, top +0.788
     - 0
     - lane +0.067, top +0.130
     - 0
     - 0
     - top 284,835 (cells)
   * - ``make signoff`` and ``make handoff`` on a clean checkout of 7ab3e11,
       record committed first
     - both levels ``SIGNOFF PASS`` with ``record`` passing, every project
       check passes; ``make handoff`` fails: the top's Liberty reads
       ``rst_n``'s setup 0.017 ns off flat timing at both corners, over the
       0.01 ns tolerance, its net running 735 um from the pin to a second
       load; a buffer at the pin in c0af124
     - lane +0.039, top +0.788
     - 0
     - lane +0.067, top +0.130
     - 0
     - 0
     - lane 530,164, top 284,835 (cells)
   * - ``make signoff`` and ``make handoff`` on a clean checkout of a70227e
       (release 1.3: lanes on the router's gcell grid, pair-local read
       gates, placement repair by sizing, registers 12 sites apart, inputs
       buffered at their pins), record committed first
     - both levels ``SIGNOFF PASS`` with ``record`` passing, every project
       check passes, 23 views read back and every comparison within
       0.01 ns
     - lane +0.039, top +0.628
     - 0
     - lane +0.067, top +0.130
     - 0
     - 0
     - lane 530,164, top 284,881 (cells)
   * - ``make signoff SIGNOFF_ARGS=--record`` of f1bca82 (the top's placer
       aiming at 0.8 of the tracks, the annealing pass after the placement
       repair, the stricter antenna check)
     - both levels ``SIGNOFF PASS``; ``make -k checks`` stopped at the
       stricter antenna check, whose deck found no report where it was
       given a relative path (made absolute in 5178bd0); with it every
       project check passes, the stricter antenna check with no marker
     - lane +0.039, top +0.967
     - 0
     - lane +0.067, top +0.127
     - 0
     - 0
     - lane 530,164, top 289,364 (cells)
   * - ``make signoff`` and ``make handoff`` on a clean checkout of 48f2443,
       record committed first
     - both levels ``SIGNOFF PASS`` with ``record`` passing, every project
       check passes (the stricter antenna check with no marker); ``make
       handoff`` fails: the top's Liberty reads the ``chN_ready`` outputs
       0.012 ns and four other output groups 0.0101 to 0.0103 ns off flat
       timing at slow, the clock tree's root standing 450 um from the clock
       pin; a buffer at the pin in ea6e4e3
     - lane +0.039, top +0.967
     - 0
     - lane +0.067, top +0.127
     - 0
     - 0
     - lane 530,164, top 289,364 (cells)
   * - ``make signoff SIGNOFF_ARGS=--record`` of 54f8e27 (the clock entry
       buffer at the top's clock pin)
     - both levels ``SIGNOFF PASS``, every project check passes; ``make
       handoff`` of the same build passes, every port group within 0.005 ns
     - lane +0.039, top +0.859
     - 0
     - lane +0.067, top +0.125
     - 0
     - 0
     - lane 530,164, top 289,544 (cells)
   * - ``make signoff`` and ``make handoff`` on a clean checkout of ce404ae
       (release 1.4: the top's placer aiming at 0.8 of the tracks, the
       annealing pass after the placement repair, the clock entry buffer,
       the stricter antenna check), record committed first
     - both levels ``SIGNOFF PASS`` with ``record`` passing, every project
       check passes, 23 views read back and every comparison within
       0.01 ns
     - lane +0.039, top +0.859
     - 0
     - lane +0.067, top +0.125
     - 0
     - 0
     - lane 530,164, top 289,544 (cells)
   * - ``make signoff`` of a8fb0fb (clock gates in the RTL, release 1.4's
       flow and outline)
     - both levels pass every check but ``record``; ``make checks`` fails
       ``check-floorplan``: the placed lane at 52.83% against 54% within 1
       (``power.rst``)
     - lane +0.056, top +0.783
     - 0
     - lane +0.055, top +0.114
     - 0
     - 0
     - lane 519,875, top 282,607 (cells)
   * - seven layouts of the gated RTL with the clock tree's slew aim, buffer
       distance and gate placement changed, judged by sign-off's ``power``
       check (``power.rst``, Trials)
     - final, each level
     - lane +0.050 to +0.069 (flow)
     - 0
     - not judged
     - 0
     - 0
     - not judged
   * - ``make signoff`` of 43e06c0 (the clock tree's leaves at 120 ps,
       buffers 300 um apart, gates at their registers, the lane narrowed to
       2,154.24 um)
     - both levels pass every check but ``record`` (and ``levels``, which
       follows the lane's), every project check passes; block power
       53.67 mW
     - lane +0.045, top +0.956
     - 0
     - lane +0.074, top +0.119
     - 0
     - 0
     - lane 516,728, top 280,314 (cells)
   * - ``make signoff SIGNOFF_ARGS=--record`` of 945349e (the specification's
       clock-gate bounds and clock text, the review rows)
     - both levels ``SIGNOFF PASS``, every project check passes; the same
       figures as 43e06c0
     - lane +0.045, top +0.956
     - 0
     - lane +0.074, top +0.119
     - 0
     - 0
     - lane 516,728, top 280,314 (cells)
   * - ``make signoff`` and ``make handoff`` on a clean checkout of 1b60ece
       (release 1.5: clock gates, the clock tree's slew aim and buffer
       distance, gates at their registers, the narrower lane, the
       clock-gate enable check), record committed first
     - both levels ``SIGNOFF PASS`` with ``record`` passing, every project
       check passes, 23 views read back and every comparison within
       0.01 ns; block power 53.67 mW
     - lane +0.045, top +0.956
     - 0
     - lane +0.074, top +0.119
     - 0
     - 0
     - lane 516,728, top 280,314 (cells)
   * - ``make signoff`` of e1263a2 (spare cells in both levels, the lane
       widened to 2,186.40 um)
     - both levels pass every check but ``record`` (and ``levels``, which
       follows the lane's); ``make checks`` fails ``check-scan`` at both
       levels, whose chain trace counted the spare registers as scan flops
       on no chain (fixed in 4438887); block power 56.01 mW
     - lane +0.110, top +0.651
     - 0
     - lane +0.047, top +0.112
     - 0
     - 0
     - lane 527,526, top 283,090 (cells)
   * - ``make signoff SIGNOFF_ARGS=--record`` of 86c0574 (the spare pool
       check and its probe, the specification's Spare cells section, the
       scan checks with the spare registers counted apart)
     - both levels ``SIGNOFF PASS``, every project check passes; the same
       figures and final DEFs as e1263a2
     - lane +0.110, top +0.651
     - 0
     - lane +0.047, top +0.112
     - 0
     - 0
     - lane 527,526, top 283,090 (cells)
   * - ``make signoff`` and ``make handoff`` on a clean checkout of bdf215a
       (the first release 1.6 build), record committed first
     - both levels ``SIGNOFF PASS`` with ``record`` passing, every project
       check passes; ``make handoff`` fails its SPEF read-back on two
       warnings for each spare cell's open output (``handoff.rst``)
     - lane +0.110, top +0.651
     - 0
     - lane +0.047, top +0.112
     - 0
     - 0
     - lane 527,526, top 283,090 (cells)
   * - ``make signoff`` and ``make handoff`` on a clean checkout of faa293a
       (release 1.6: spare cells in both levels, the wider lane, the pool
       check, the read-back of open outputs)
     - both levels ``SIGNOFF PASS`` with ``record`` passing, every project
       check passes, 23 views read back and every comparison within
       0.01 ns; block power 56.01 mW; the final DEFs of both levels equal
       those of every other build of the same flow
     - lane +0.110, top +0.651
     - 0
     - lane +0.047, top +0.112
     - 0
     - 0
     - lane 527,526, top 283,090 (cells)
