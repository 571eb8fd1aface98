Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) in functional mode. Before the clock tree is built the
clocks are ideal, so hold figures there say little. A dash means the stage
that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - sizing
     - 6e9127b
     - synthesis at 8, 16 and 24 table entries
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24,403 / 29,443 / 34,350 cells
     - `sizing <sizing.rst>`_
   * - trial-place
     - ce2badd
     - placement with scan chains
     - +80.5
     - 0
     - +10.9 (ideal clocks)
     - not run
     - \-
     - die 226.3 x 102.9 um, 51.8% at floorplan
     - `trial-place <trial-place.rst>`_
   * - first-pass-route
     - 35dcefc
     - global route; detailed route stopped (DRT-0206)
     - +14.9 (global route, SS)
     - 0
     - +11.9 SS, +5.1 FF
     - 0
     - not reached
     - 38,283 placed cells, 56%
     - `first-pass-route <first-pass-route.rst>`_
   * - full-pass-1
     - 3aad30e
     - GDS and the whole sign-off: FAIL on ir, electrical, record
     - +19.7
     - 0
     - +16.2 SS, +1.6 FF
     - 0
     - 0 router; DRC 0 on 51 of 253 windows
     - 38,205 placed cells
     - `full-pass <full-pass.rst>`_
   * - full-pass-2
     - 1aa5ae8
     - GDS and the whole sign-off: FAIL on record only
     - +17.9
     - 0
     - +19.2 SS, +5.9 FF
     - 0
     - 0 router; DRC 0 on 51 of 253 windows
     - 38,411 placed cells, 55.7%
     - `full-pass <full-pass.rst>`_
   * - clean-checkout
     - 2dc978b
     - ``make signoff`` from a clean clone: SIGNOFF PASS
     - +17.9
     - 0
     - +19.2 SS, +5.9 FF
     - 0
     - 0 router; DRC 0 on 51 of 253 windows
     - 38,411 placed cells, 55.7%
     - `full-pass <full-pass.rst>`_
   * - closure-1
     - c2d2ee3
     - frozen outline, designed bus plan, SRAM input margin; GDS and the
       whole sign-off with ``--record``: SIGNOFF PASS
     - +19.2
     - 0
     - +8.3 SS, +5.1 FF
     - 0
     - 0 router; DRC 0 on 51 of 253 windows
     - 38,559 placed cells, 55.8%
     - `closure <closure.rst>`_
   * - release-1.0
     - 954fa79
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone and
       ``make handoff``: SIGNOFF PASS, read-back pass
     - +19.2
     - 0
     - +8.3 SS, +5.1 FF
     - 0
     - 0 router; DRC 0 on 51 windows; 180 of 253 over ten seeds
     - 38,559 placed cells, 55.8%
     - `release-1.0 <release-1.0.rst>`_
   * - bus-plan-1
     - 01dca80
     - stations placed by script; routed and ECO stage, not taken to
       sign-off: read and entry buses 28% to 35% over plan
     - +70 (placement)
     - \-
     - \-
     - 0
     - \-
     - global route 547,914 um of wire
     - `bus-plan <bus-plan.rst>`_
   * - bus-plan-2
     - f809e21
     - read and entry bits spread over the SRAM row; detailed route, then
       stopped: read bus of port 0 +10.4% mean, +55% longest
     - +61.7 (placement)
     - \-
     - \-
     - 0
     - 0 router
     - global route 544,681 um of wire
     - `bus-plan <bus-plan.rst>`_
