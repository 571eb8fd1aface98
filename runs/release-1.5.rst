Release 1.5
===========

Run release-1.5 built ``txc``, ECO 1 and ECO 2 from a clean clone of commit
f6f8589 on 8 threads, ran sign-off's release run on the three databases and
the own checks on each, and made the hand-off of ECO 2's database. Release
1.5 is ECO 2 (record *ECO 2*): both ports stop while the register side is in
reset, and the testbench measures the write latency with fill deleted and
inserted at full rate on both ports. The RTL, the die outline, the pin order
and every frozen script are release 1.3's, and ECO 1's patches and stage are
release 1.4's. The three databases are signed off.

Runs
----

The clone was made at f6f8589, beside the specification's lock, and ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` built every stage from synthesis,
then ECO 1 on the final database and ECO 2 on ECO 1's, and ran sign-off's
release run of ``txc``, ``txc_eco1`` and ``txc_eco2`` side by side on 6, 4
and 4 threads, each followed by the own checks on its final database. It
took 123.9 minutes and exited 0. For its first 20 minutes a dry run of
``bash .ci/run`` on 4 threads shared the machine with it (7 passed, 0
failed, 19.6 minutes), which slowed placement and routing. ``make handoff
THREADS=8 RUN=release-1.5`` followed. The figures of ``txc_eco2`` that the
record check compares with were written by ``--record`` in run eco2-5
(commit 3291ba8), whose ECO stage is the release's.

Stage times from the clone (minutes):

==============================  =======
stage                           minutes
==============================  =======
synthesis                       0.7
floorplan, pins, SRAMs, grid    1.2
placement and scan              4.7
clock trees and repair          3.8
global and detailed routing     24.6
ECO on the routed database      15.5
fill, GDS, picture              3.7
views at SS and FF              2.4
ECO 1: synthesis of the patch   0.9
ECO 1: stage                    12.9
ECO 1: fill, GDS, pictures      3.7
ECO 1: views                    2.5
ECO 2: synthesis of the patch   0.7
ECO 2: stage                    11.2
ECO 2: fill, GDS, pictures      3.3
ECO 2: views                    2.3
sign-off and own checks         about 30
==============================  =======

Release 1.3's and ECO 1's final DEF and netlist came out equal, byte for
byte, to those of this machine's own build earlier the same day, and ECO 2's
to those of run eco2-5. Release 1.4's build lay on another machine and was
not compared byte for byte; the ``record`` check found every recorded figure
of ``txc`` and ``txc_eco1`` as release 1.4's runs wrote it.

Sign-off
--------

``txc`` read as in release 1.4, with ``bench`` 14 of 14, ``gatesim`` 20 of
20, ``faults`` 7 of 7 and ``record`` 17 of 17::

  SIGNOFF PASS txc: 31 passed; not applicable: frozen, antenna, levels

``txc_eco1`` read as in release 1.4, with ``frozen`` 7 of 7, ``goals`` 11 of
11 (``cells_added`` 87, ``cells_removed`` 7, ``cells_moved`` 0,
``nets_rerouted`` 136) and ``record`` 17 of 17::

  SIGNOFF PASS txc_eco1: 32 passed; not applicable: antenna, levels

``txc_eco2``, the check lines of the release run (times and notes left
out)::

  PASS  rebuilt      1 of 1 items passed
  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  crossings    2 of 2 items passed
  PASS  frozen       7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  macros       7 of 7 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed
  PASS  faults       2 of 2 items passed
  PASS  record       17 of 17 items passed
  figures: ... wire_length_um=4.2756e+05 power_mw=68.23 period_ns=1
    setup_slack_ns=0.048695 hold_slack_ns=0.006136 timed_endpoints=33220 ...
  SIGNOFF PASS txc_eco2: 32 passed; not applicable: antenna, levels

``frozen`` compares ECO 2's final database with ECO 1's, as the same run
built it: ports, pins, pin order, outline, clock tree and placement are
unchanged, and the two swept gates are its only placement changes. Its
figures (``cells_added`` 4, ``cells_removed`` 2, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 11) equal the plan's targets (record
*ECO 2*, section Plan). ``equiv`` proves the ECO's netlist against the
patched RTL's synthesized netlist, ``rtl`` against the patched RTL, and
``gatesim`` runs the twelve runs of the patched testbench on both netlists,
each from three random starts and from all ones; the workload read write
latency 9 and read latency 5 on both. The planted faults ``eco2_port_run``
(the register-side stages taken out of the run bit, as in ECO 1's RTL) and
``eco2_latency_window`` (the window's thresholds kept at ``LOW`` 1 and
``HIGH`` 4) both failed the bench. Mutants: 28 of 30 and 20 of 20 in control
logic caught; the two survivors only open a counter's clock gate in more
cycles (review row R22).

Own checks
----------

Last lines on ECO 2's database, the same on the other two but for the cell
count::

  scan shift: all 32 chains passed
  four-state simulation: every control output known after both resets, on build/eco2/final/txc.v
  PASS SLVT share: 0.00% of 37796 cells (0 SLVT, 37796 LVT, 0 RVT, 0 other), at most 25%
  PASS SRAM input hold ss: 105.9 ps at u_port1.g_column[4].u_sram.u_macro/ce_in, at least 25 ps, 704 inputs
  PASS SRAM input hold ff: 34.0 ps at u_port1.g_column[6].u_sram.u_macro/ce_in, at least 25 ps, 704 inputs
  layout measurement: all passed
  bus plan check: all passed

The bus plan check printed no ``MISS`` line on any of the three databases.

Hand-off
--------

``make handoff THREADS=8 RUN=release-1.5`` took 11.1 minutes and wrote 62
files of ECO 2's database into ``build/handoff/`` (not committed), each named
in the generated manifest, whose sign-off line reads PASS. The read-back::

  txc.lef          macro 226.314 x 102.87 um with 989 signal pins, as the die and ports of the database
  txc.v            linked, 37812 instances (database 344028, of which 306216 fill and taps), ports as the database
  txc_physical.v   linked, 344028 instances (database 344028, of which 306216 fill and taps), ports as the database
  txc.spef         read onto txc.v, every loaded driver annotated (595 drivers without loads)
  readback: pass
  figures: pass

Every arc of the models came within 0.08 ps of the block's own timing, and
every clock-to-output arc within 0.08 ps on delay and 0.48 ps on transition
at 4 fF and at 1 fF. The integration notes' tables are those of this run's
``integration_figures.rst`` and ``margins.rst``. Beside release 1.4's, the
changes are the power (68.2 mW, 97 mA, from the new workload window), the
setup slack into an SRAM (157.7 and 508.8 ps, from 151.3 and 503.8), 0.1 ps
of ``axi_clk`` earlier than ``clk`` at FF, and 0.1 to 0.3 ps of margin on the
mapper requests and outputs and the AXI outputs. Which paths moved the SRAM
and margin figures was not traced.

Figures
-------

============================  ===================  ===================  ===================
figure                        release 1.3's        ECO 1's database     ECO 2's database
                              database (``txc``)   (``txc_eco1``)       (``txc_eco2``)
============================  ===================  ===================  ===================
setup, SS                     +48.7 ps             +48.7 ps             +48.7 ps
setup, FF                     +320.3 ps            +320.3 ps            +320.3 ps
hold, SS / FF                 +10.3 / +6.1 ps      +9.8 / +6.1 ps       +9.8 / +6.1 ps
SRAM input hold, SS / FF      +105.9 / +34.0 ps    +105.9 / +34.0 ps    +105.9 / +34.0 ps
``clk`` port registers from   33.9 ps              34.1 ps              34.1 ps
the mean, SS
IR drop, VDD / VSS            1.50 / 1.17%         1.50 / 1.17%         1.50 / 1.17%
placed cells                  37,714               37,794               37,796
cell area                     6,364.8 um2          6,371.1 um2          6,371.3 um2
wire length                   426,523 um           427,326 um           427,558 um
power at TT on the workload   69.3 mW              69.3 mW              68.2 mW
synthesized cells             34,027               34,036               34,008
write latency (testbench)     9, no full-rate      9, no full-rate      9, full-rate
                              deletion             deletion             deletion and
                                                                        insertion
============================  ===================  ===================  ===================

The write latency figures of release 1.3's and ECO 1's databases come from
their own testbenches, whose measuring window deleted no fill at full rate;
ECO 2's comes from the new window (record *ECO 2*, section Write latency
window), on the RTL and on both netlists. ECO 2's power is lower because its
workload's last window differs, not its layout. The ECO keeps the bounds of
the releases before it: setup at SS above +25 ps, hold not negative at SS and
FF, SRAM input hold at least 25 ps beyond the view, ``clk`` port registers
within 50 ps of their mean, IR drop under 3% a rail. Its new paths, in the
ECO stage's report: at SS from ``u_reset.axi_run_q_reg`` (``axi_clk``) into
each run register (``clk``), +418.6 and +426.8 ps of setup; at FF from
``u_reset.core_stage_q_reg``, +86.3 and +77.7 ps of hold.

The pictures of ECO 2's database are ``runs/release-1.5/placement.png`` and
``layout.png``. Its four new cells are too small to show apart at that
scale; the stage's report gives their places (record *ECO 2*, section
Plan).

Not run: DRC seeds beyond the release run's 51 windows on ECO 1's and ECO
2's layouts.
