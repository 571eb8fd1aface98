Release 1.4
===========

Run release-1.4 built ``txc`` and ECO 1 from a clean clone of commit 4fb7731
on 8 threads, ran sign-off's release run on both databases and the own
checks on both, and made the hand-off of ECO 1's database. Release 1.4 is
ECO 1 (record *ECO 1*): an access to an unmapped register address answers
SLVERR. The RTL, the die outline, the pin order and every frozen script are
release 1.3's, and ``txc`` is rebuilt from them. Both databases are signed
off. A first candidate at 1846ded failed one goal of the ECO (section First
candidate below).

Runs
----

The clone was made at 4fb7731, beside the specification's lock, and ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` built every stage from synthesis,
then ECO 1 on the final database, and ran sign-off's release run of ``txc``
and of ``txc_eco1`` side by side, each followed by the own checks on its
final database. It took 60.7 minutes and exited 0. ``make handoff THREADS=8
RUN=release-1.4`` followed. The figures of ``txc_eco1`` that the record check
compares with were written by ``--record`` in run eco1-18 (commit 8da6947),
whose ECO stage differs from the release's only in its message numbers.

Stage times from the clone (minutes):

==============================  =======
stage                           minutes
==============================  =======
synthesis                       0.5
floorplan, pins, SRAMs, grid    0.8
placement and scan              3.0
clock trees and repair          2.9
global and detailed routing     14.2
ECO on the routed database      10.0
fill, GDS, picture              2.0
views at SS and FF              1.6
ECO 1: synthesis of the patch   0.5
ECO 1: stage                    8.7
ECO 1: fill, GDS, pictures      2.3
ECO 1: views                    1.7
==============================  =======

Release 1.3's final DEF and netlist came out equal, byte for byte, to those
of the release 1.3 build and of the first candidate's run, and ECO 1's final
DEF and netlist to those of run eco1-18.

Sign-off
--------

``txc``, the check lines of the release run (times and notes left out)::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed
  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  crossings    2 of 2 items passed
  PASS  grid         7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  PASS  faults       7 of 7 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS txc: 31 passed; not applicable: frozen, antenna, levels

``txc_eco1``::

  PASS  rebuilt      1 of 1 items passed
  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  equiv        6 of 6 items passed
  PASS  crossings    2 of 2 items passed
  PASS  frozen       7 of 7 items passed
  PASS  coverage     3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  bench        15 of 15 items passed
  PASS  placement    4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  macros       7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed
  PASS  faults       1 of 1 items passed
  PASS  record       17 of 17 items passed
  figures: ... wire_length_um=4.2733e+05 power_mw=69.296 period_ns=1
    setup_slack_ns=0.048693 hold_slack_ns=0.006139 timed_endpoints=33220 ...
  SIGNOFF PASS txc_eco1: 32 passed; not applicable: antenna, levels

``frozen`` compares ECO 1's final database with release 1.3's, as the same
run built it: ports, pins, pin order, outline, clock tree and placement are
unchanged, and the seven swept gates are its only placement changes. Its
figures in the run's ``report.json`` (``cells_added`` 87, ``cells_removed``
7, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 136) equal the
plan's targets (record *ECO 1*, section Plan): 87 cells
added, 7 removed, none moved, and 136 nets rerouted, the 87 new, the 7 of
the removed cells and the 42 start nets whose pins changed. ``equiv`` proves
the ECO's netlist against the patched RTL's synthesized netlist, ``rtl``
against the patched RTL, and ``gatesim`` runs the eleven runs of the patched
testbench on both netlists. The planted fault ``eco1_write_okay`` (every
write address taken for a mapped one) failed the bench.

Own checks
----------

Last lines, the same on both databases but for the cell count::

  scan shift: all 32 chains passed
  four-state simulation: every control output known after both resets
  PASS SLVT share: 0.00% of 37794 cells (37714 in release 1.3's database)
  PASS SRAM input hold ss: 105.9 ps at u_port1.g_column[4].u_sram.u_macro/ce_in, at least 25 ps, 704 inputs
  PASS SRAM input hold ff: 34.0 ps at u_port1.g_column[6].u_sram.u_macro/ce_in, at least 25 ps, 704 inputs
  layout measurement: all passed
  bus plan check: all passed

The bus plan check printed no ``MISS`` line on ECO 1's database either.

Hand-off
--------

``make handoff THREADS=8 RUN=release-1.4`` took 6.7 minutes and wrote 62
files of ECO 1's database into ``build/handoff/`` (not committed), each
named in the generated manifest, whose sign-off line now reads PASS. The
read-back::

  txc.lef          macro 226.314 x 102.87 um with 989 signal pins, as the die and ports of the database
  txc.v            linked, 37810 instances (database 344031, of which 306221 fill and taps), ports as the database
  txc_physical.v   linked, 344031 instances (database 344031, of which 306221 fill and taps), ports as the database
  txc.spef         read onto txc.v, every loaded driver annotated (595 drivers without loads)
  readback: pass
  figures: pass

Every arc of the models came within 0.08 ps of the block's own timing, and
every clock-to-output arc within 0.08 ps on delay and 0.48 ps on transition
at 4 fF and at 1 fF. The integration notes' tables are those of this run's
``integration_figures.rst`` and ``margins.rst``; beside the first
candidate's, the changes are 0.1 ps of mean ``clk`` arrival at the port
registers, 0.3 ps on the latest ``axi_clk`` register, 0.4 and 0.2 ps on
``axi_clk`` against ``clk``, the FF setup slack between the domains (517.2
ps, from 519.8) and 0.2 ps less margin on ``scan_in`` at FF.

Figures
-------

============================  ===================  ===================
figure                        release 1.3's        ECO 1's database
                              database (``txc``)   (``txc_eco1``)
============================  ===================  ===================
setup, SS                     +48.7 ps             +48.7 ps
setup, FF                     +320.3 ps            +320.3 ps
hold, SS / FF                 +10.3 / +6.1 ps      +9.8 / +6.1 ps
SRAM input hold, SS / FF      +105.9 / +34.0 ps    +105.9 / +34.0 ps
``clk`` port registers from   33.9 ps              34.1 ps
the mean, SS
IR drop, VDD / VSS            1.50 / 1.17%         1.50 / 1.17%
placed cells                  37,714               37,794
cell area                     6,364.8 um2          6,371.1 um2
wire length                   426,523 um           427,326 um
power at TT                   69.3 mW              69.3 mW
synthesized cells             34,027               34,036
============================  ===================  ===================

The ECO keeps release 1.3's bounds: setup at SS above +25 ps, hold not
negative at SS and FF, SRAM input hold at least 25 ps beyond the view,
``clk`` port registers within 50 ps of their mean, IR drop under 3% a rail.
Its worst new paths, in the ECO stage's own report: at SS from
``u_reset.core_run_q_reg`` (``clk``) through five new cells into
``u_axi.bresp_q[1]_reg`` and ``u_axi.rresp_q[1]_reg`` (``axi_clk``), +404.5
and +431.0 ps of setup; at FF the registers' own hold loops, +41.4 and
+54.2 ps.

The picture ``runs/release-1.4/axi_region.png`` shows the new cells in two
groups, beside ``u_axi.bresp_q[1]_reg`` (x 16 um) and
``u_axi.rresp_q[1]_reg`` (x 48 um), set in short columns of sites that no
other net's M2 wiring crosses, below the rows under the north pins and at
most 4.9 um from their targets; the first candidate's placement, packed
under the pins by the legalizer, is ``axi_region_first_candidate.png``.

Not run: DRC seeds beyond the release run's 51 windows on ECO 1's layout.

First candidate
---------------

A clean clone of commit 1846ded ran the same release run (63.8 minutes) and
hand-off. ``txc`` read SIGNOFF PASS (31 passed) on release 1.3's database,
rebuilt byte for byte. ``txc_eco1`` passed 31 checks and failed one item::

  FAIL  goals        10 of 11 items passed
        fail nets_rerouted/max: 138 (at most 135) [open: ...]
  SIGNOFF FAIL txc_eco1 (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

The detailed router had routed three start nets outside the plan again
(``net1559``, ``net2003`` and ``u_counters0.g_counter[1].u_gate.enable``)
beside new cells that the legalizer had packed under the north pins' M2
wiring. Every own check passed on both databases, and the hand-off of that
ECO database read back within 0.08 ps of the block's own timing (0.48 ps on
transition) at 4 fF and 1 fF. Its figures: setup +48.4 / +320.4 ps at SS /
FF, hold +11.9 / +6.1 ps, 427,370 um of wire. Commit 253f241 changed the
stage's placement and leaf rule and restated the plan as 136 before any
sign-off run of it (record *ECO 1*, trials eco1-15 to eco1-18), 8da6947 wrote
the record figures, and 4fb7731 renumbered the stage's messages, so that no
flow message number is used twice.
