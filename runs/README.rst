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
   * - bus-plan-3
     - 1539121
     - counters and classifier registers placed by script; global routing
       failed (GRT-0116, 1,257 overflows after 100 passes)
     - +73.9 (placement)
     - \-
     - +15.0 SS, +10.0 FF (clock tree stage)
     - 1,257
     - not reached
     - 594 side buffers
     - `bus-plan <bus-plan.rst>`_
   * - bus-plan-4
     - cf7ea62
     - side loads near a chain load kept on the net; GDS and sign-off (not
       a release run): FAIL on clocks, electrical, faults, record
     - +28.1
     - 0
     - +4.4 (sign-off)
     - 0
     - 0 router; DRC 0 on 51 of 253 windows
     - 81 side buffers; 436,080 um of wire
     - `bus-plan <bus-plan.rst>`_
   * - bus-plan-5
     - ba22123
     - whole M5-M7 capacity in global routing; GDS and sign-off (not a
       release run): FAIL on record only; entry and read buses within plan
     - +32.9
     - 0
     - +7.1 (sign-off)
     - 0
     - 0 router; DRC 0 on 51 of 253 windows
     - 424,390 um of wire
     - `bus-plan <bus-plan.rst>`_
   * - bus-plan-6
     - 0622df3
     - far axi_clk registers buffered; GDS and sign-off with ``--record``:
       SIGNOFF PASS; bus plan check 21 misses, listed in f19d0ad
     - +6.3
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 router; DRC 0 on 51 of 253 windows
     - 424,332 um of wire
     - `bus-plan <bus-plan.rst>`_
   * - release-1.1
     - f19d0ad
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone
       and ``make handoff``: SIGNOFF PASS, own checks pass with 21 listed
       bus plan misses, read-back pass
     - +6.3
     - 0
     - +19.3 SS, +6.8 FF
     - 0
     - 0 router; DRC 0 on 51 windows; 176 of 253 over seeds 1 to 12
     - 37,597 placed cells, 54.7%
     - `release-1.1 <release-1.1.rst>`_
   * - bus-plan-7
     - 567c3be
     - logic inside three segments placed by script, released after global
       placement; stopped in the ECO
     - +72.2 (placement)
     - 0
     - \-
     - 0
     - 0 router
     - \-
     - `bus-plan-2 <bus-plan-2.rst>`_
   * - bus-plan-8
     - 6d417cc
     - chain logic fixed through the flow; GDS
     - +59.1 (flow)
     - 0
     - +20.7 SS, +6.0 FF (flow)
     - 0
     - 0 router
     - \-
     - `bus-plan-2 <bus-plan-2.rst>`_
   * - h4-layers
     - 14568e6
     - ways of holding the band's buses on M5 to M7, on release 1.1's clock
       tree database (4 threads); route, ECO and GDS with the chosen one
     - +21.5 (flow)
     - 0
     - +6.6 SS, +6.2 FF (flow)
     - 0
     - 0 router
     - release 1.1's placement
     - `bus-plan-2 <bus-plan-2.rst>`_
   * - h2-cts
     - 25d1bda, trial edits of ``flow/cts.tcl``
     - trace of release 1.1's setup drop and port skew; clock tree trial with
       drivers and counter gates on the register tree (4 threads), to
       extraction
     - +42.7 (extracted)
     - 0
     - +4.5 FF before the ECO
     - 0
     - 0 router
     - release 1.1's placement
     - `setup-trace <setup-trace.rst>`_
   * - bus-plan-9
     - 519312e
     - counter event registers beside their counters, far register clock
       drivers, setup margins; GDS; routed again with the band's nets on M5
       to M7, whose ECO stopped with 420 violations
     - +45.6 (flow)
     - 0
     - +5.8 SS, +5.5 FF (flow)
     - 0
     - 0; 420 after the second ECO
     - \-
     - `bus-plan-2 <bus-plan-2.rst>`_
   * - bus-plan-10
     - 8d485e7
     - every change; GDS and sign-off with ``--record``: SIGNOFF PASS; bus
       plan check 13 listed misses
     - +47.9
     - 0
     - +8.4 SS, +7.5 FF (sign-off)
     - 0
     - 0 router; DRC 0 on 51 of 253 windows
     - 430,412 um of wire, 37,648 placed cells
     - `bus-plan-2 <bus-plan-2.rst>`_
   * - release-1.2
     - 6f61e4a
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone
       and ``make handoff``: SIGNOFF PASS, own checks pass with 13 listed
       bus plan misses, read-back pass; DRC seeds 2 to 12 on the same layout
     - +47.9
     - 0
     - +8.4 SS, +7.5 FF
     - 0
     - 0 router; DRC 0 on 51 windows; 180 of 253 over seeds 1 to 12
     - 37,648 placed cells, 56%
     - `release-1.2 <release-1.2.rst>`_
   * - h1-early-late
     - 3d18d3d
     - ``make views`` and ``make handoff`` on release 1.1's build: early and
       late Liberty models at SS and FF, read-back pass, margins written
     - \-
     - \-
     - \-
     - \-
     - \-
     - release 1.1's layout
     - `handoff-models <handoff-models.rst>`_
   * - h5-figures
     - 1180aa4
     - ``make measure-layout``, ``make scan-shift-sim`` and ``make handoff``
       on release 1.1's build: read-back pass, integration notes' tables
       written
     - \-
     - \-
     - \-
     - \-
     - \-
     - release 1.1's layout
     - `handoff-figures <handoff-figures.rst>`_
   * - release-1.2 hand-off
     - 8b74016
     - ``make handoff`` on release 1.2's build: both models' clock-to-output
       tables timed on the block, read-back of delay and transition at 4 fF
       and 1 fF pass (within 0.44 and 0.83 ps), power pin and edge tables
       measured
     - \-
     - \-
     - \-
     - \-
     - \-
     - release 1.2's layout
     - `handoff-models <handoff-models.rst>`_
   * - bus-plan-11
     - 3aebb06
     - port buffers and pin chains placed by script, pin rows kept clear,
       level station's scan links behind a buffer; GDS and sign-off: FAIL
       electrical (two ``scan_out`` ports without a buffer); client pins
       11.3% and 16.5% under plan at global route
     - +49.6
     - 0
     - +18.7 SS, +6.3 FF (sign-off)
     - 0
     - 0 router
     - 426,116 um of wire, 37,738 placed cells
     - `bus-plan-3 <bus-plan-3.rst>`_
   * - bus-plan-12
     - 0cf3a2b
     - planned input delay cells, entry hold cells beside their loads, band
       nets routed again after repair; every listed figure of release 1.2
       within plan at detailed route; stopped in the ECO
     - +26.9 (global route)
     - 0
     - +8.9 FF (global route)
     - 0
     - 0 router
     - \-
     - `bus-plan-3 <bus-plan-3.rst>`_
   * - bus-plan-13
     - cd0b914
     - read data gates placed by script; GDS and sign-off: FAIL electrical
       (28 clock gate SE pins up to 478 ps); 9 read bits of port 1 below the
       SRAMs at detailed route
     - +49.9
     - 0
     - +7.5 SS, +5.5 FF (sign-off)
     - 0
     - 0 router
     - 424,968 um of wire, 37,664 placed cells
     - `bus-plan-3 <bus-plan-3.rst>`_
   * - bus-plan-14
     - 92f71da
     - die margins beside the band obstructed; global routing still in
       overflow after 27 extra iterations, stopped
     - \-
     - \-
     - \-
     - overflow
     - \-
     - \-
     - `bus-plan-3 <bus-plan-3.rst>`_
   * - bus-plan-15
     - b903aa9
     - read data gates at their slot heights; bus plan check passes every
       segment at detailed route (with the pin-metal join of ce96d6c);
       stopped in the ECO
     - \-
     - \-
     - \-
     - 0
     - 0 router
     - \-
     - `bus-plan-3 <bus-plan-3.rst>`_
   * - bus-plan-16
     - 1f49d3c
     - ``scan_en`` tree repaired in every stage; GDS and sign-off with
       ``--record``: SIGNOFF PASS; bus plan check all passed (script of
       ce96d6c), no listed miss
     - +48.7
     - 0
     - +10.3 SS, +6.1 FF (sign-off)
     - 0
     - 0 router; DRC 0 on the seed-1 windows
     - 426,523 um of wire, 37,714 placed cells
     - `bus-plan-3 <bus-plan-3.rst>`_
   * - release-1.3 first candidate
     - 4da3514
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone:
       SIGNOFF PASS, own checks pass with no listed bus plan miss; ``make
       handoff`` read-back FAIL on four output pins (model script, mended
       in 5dfbd6c)
     - +48.7
     - 0
     - +10.3 SS, +6.1 FF
     - 0
     - 0 router; DRC 0 on 51 windows
     - 37,714 placed cells, 56%
     - `release-1.3 <release-1.3.rst>`_
   * - release-1.3
     - 5dfbd6c
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone
       and ``make handoff``: SIGNOFF PASS, own checks pass with no listed
       bus plan miss, read-back pass at 4 fF and 1 fF; DRC seeds 2 to 12 on
       the same layout
     - +48.7
     - 0
     - +10.3 SS, +6.1 FF
     - 0
     - 0 router; DRC 0 on 51 windows; 181 of 253 over seeds 1 to 12
     - 37,714 placed cells, 56%
     - `release-1.3 <release-1.3.rst>`_
   * - eco1-1
     - uncommitted, before aeafae6
     - ECO 1 on release 1.3's final database: 87 cells added, 7 removed;
       new loads on the leaf registers' own nets
     - -1.0 (flow's report)
     - -1.0
     - +9.3 SS, +6.1 FF
     - \-
     - 0 router; 9 slew violations
     - \-
     - `eco1 <eco1.rst>`_
   * - eco1-2
     - aeafae6
     - leaves on the nearest buffered net; ``nets_rerouted`` 140 against
       135 planned, five neighbours routed again
     - +48.5 (flow's report)
     - 0
     - +9.3 SS, +6.1 FF
     - \-
     - 0 router
     - \-
     - `eco1 <eco1.rst>`_
   * - eco1-3 to eco1-7
     - uncommitted, between aeafae6 and 61fe2a5
     - padding without holding; every other net held as special wiring:
       two shorts, then crashes where the router writes access points
     - \-
     - \-
     - \-
     - \-
     - 2 shorts (eco1-5), 0 (eco1-6)
     - \-
     - `eco1 <eco1.rst>`_
   * - eco1-8
     - 61fe2a5
     - every other net held as special wiring, padding of two sites,
       stored access points dropped: frozen figures equal to the plan (87,
       7, 0, 135); sign-off with ``--record``: routing and drc FAIL, 30
       corner spacing and end-of-line violations against held wires
     - +48.2 (sign-off)
     - 0
     - +9.4 SS, +6.1 FF
     - \-
     - 0 router; 30 routing check, 8 DRC
     - 37,794 placed cells
     - `eco1 <eco1.rst>`_
   * - eco1-9 to eco1-11
     - uncommitted, after 61fe2a5
     - twice the spacing on the changed nets (same violations); nothing
       held, four passes (four neighbours moved); rounds of three passes
       (7, then 21 violations, stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `eco1 <eco1.rst>`_
   * - eco1-12
     - 1846ded
     - no new cell in the four rows under the north pins, 64 passes: 0
       violations, three neighbours routed again (``nets_rerouted`` 138
       against 135, listed in ``signoff/pending``)
     - +48.4 (flow's report)
     - 0
     - +9.3 SS, +6.1 FF
     - \-
     - 0 router
     - 37,794 placed cells
     - `eco1 <eco1.rst>`_
   * - eco1-13, eco1-14
     - uncommitted, after 1846ded
     - padding of four sites; leaves on their least-loaded nearby net: two,
       then one neighbour routed again
     - \-
     - \-
     - \-
     - \-
     - 0 router
     - \-
     - `eco1 <eco1.rst>`_
   * - release-1.4 first candidate
     - 1846ded
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone
       and ``make handoff``: ``txc`` SIGNOFF PASS, ``txc_eco1`` SIGNOFF
       FAIL on ``goals`` (``nets_rerouted`` 138 against 135, pending); own
       checks pass on both with no listed bus plan miss; read-back pass at
       4 fF and 1 fF
     - +48.7 / +48.4
     - 0
     - +10.3 / +11.9 SS, +6.1 FF
     - 0
     - 0 router; DRC 0 on 51 windows, both databases
     - 37,714 / 37,794 placed cells
     - `release-1.4 <release-1.4.rst>`_
   * - eco1-15 to eco1-17
     - uncommitted, after c60b528
     - no cell in the eight rows under the pins: one neighbour given a
       patch; cells on sites free of other nets' M2 wiring: four
       neighbours routed again without padding, none with two free sites
       either side
     - \-
     - \-
     - \-
     - \-
     - 0 router
     - \-
     - `eco1 <eco1.rst>`_
   * - eco1-18
     - 253f241
     - the stage of eco1-17 as committed; GDS and sign-off of
       ``txc_eco1`` with ``--record``: SIGNOFF PASS, ``nets_rerouted`` 136
       as planned; own checks pass
     - +48.7
     - 0
     - +9.8 SS, +6.1 FF (sign-off)
     - \-
     - 0 router; DRC 0 on 51 windows
     - 37,794 placed cells
     - `eco1 <eco1.rst>`_
   * - release-1.4
     - 4fb7731
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone
       and ``make handoff``: SIGNOFF PASS at ``txc`` and at ``txc_eco1``;
       own checks pass on both with no listed bus plan miss; read-back
       pass at 4 fF and 1 fF
     - +48.7 / +48.7
     - 0
     - +10.3 / +9.8 SS, +6.1 FF
     - 0
     - 0 router; DRC 0 on 51 windows, both databases
     - 37,714 / 37,794 placed cells
     - `release-1.4 <release-1.4.rst>`_
   * - eco2-1 to eco2-4
     - uncommitted, after def1f9b
     - ECO 2's stage on ECO 1's database: a new load joined a port's net;
       then 5 slew violations on the ``axi_rst_n`` stage's own net and a
       repair that routed a clock net again; then the cone buffer dropped
       or placed by rules that trials 3 and 4 stopped after placement
     - \-
     - \-
     - \-
     - \-
     - 0 router (eco2-2)
     - \-
     - `eco2 <eco2.rst>`_
   * - eco2-5
     - e66a7c3
     - ECO 2's stage as committed; GDS and sign-off of ``txc_eco2`` with
       ``--record``: SIGNOFF PASS, ``cells_added`` 4, ``cells_removed`` 2,
       ``nets_rerouted`` 11 as planned; own checks pass
     - +48.7
     - 0
     - +9.8 SS, +6.1 FF (sign-off)
     - \-
     - 0 router; DRC 0 on 51 windows
     - 37,796 placed cells
     - `eco2 <eco2.rst>`_
   * - release-1.5
     - f6f8589
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean clone
       and ``make handoff``: SIGNOFF PASS at ``txc``, ``txc_eco1`` and
       ``txc_eco2``; own checks pass on the three with no listed bus plan
       miss; read-back pass at 4 fF and 1 fF
     - +48.7 / +48.7 / +48.7
     - 0
     - +10.3 / +9.8 / +9.8 SS, +6.1 FF
     - 0
     - 0 router; DRC 0 on 51 windows, each database
     - 37,714 / 37,794 / 37,796 placed cells
     - `release-1.5 <release-1.5.rst>`_
