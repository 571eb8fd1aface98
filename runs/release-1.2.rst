Release 1.2
===========

Run release-1.2 built ``txc`` from a clean clone of commit 6f61e4a on 8
threads and passed the release run of sign-off, the own checks and the
hand-off. The release is commit 6f61e4a. Its changes from release 1.1 are
the bus plan's second attempt (review rows R24 to R27; record *Bus plan,
second attempt*), the clock tree and repair fixes that follow the trace of
release 1.1's setup drop and port skew (review row R28; record *Setup margin
and port skew of release 1.1*), and early and late timing models with the
integration notes' figures measured by the hand-off (review row R29; record
*Early and late timing models*). The RTL, the die outline and the pin order
are release 1.0's.

Runs
----

The clone was made at 6f61e4a, beside the specification's lock, and ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` built every stage from synthesis
and ran sign-off's release run and the own checks. ``make handoff THREADS=8
RUN=release-1.2`` followed. The sign-off figures it compares with were
written by ``--record`` in run bus-plan-10 (commit 8d485e7, the same flow
inputs), and ``record`` passed all 17 of its items.

Stage times of the build, from the clone (minutes):

==============================  =======
stage                           minutes
==============================  =======
synthesis                       0.5
floorplan, pins, SRAMs, grid    0.7
placement and scan              2.8
clock trees and repair          2.9
global and detailed routing     14.8
ECO on the routed database      9.2
fill, GDS, picture              1.8
views at SS and FF              1.4
==============================  =======

The flow took 32.6 minutes and ``make signoff`` 44.6 minutes with sign-off
and the own checks; a CI run and DRC seeds ran on the machine at the same
time. The final DEF and netlist equal those of run bus-plan-10 byte for
byte, the SPEF differs only in its date line, and KLayout's layout
comparison finds the two GDS files identical.

Sign-off
--------

Sign-off's check lines of the release run (times left out)::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed
  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  placement    4 of 4 items passed
  PASS  crossings    2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  macros       7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  power        4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  PASS  faults       7 of 7 items passed
  PASS  record       17 of 17 items passed
  figures: bench_port_gbps=128.5 bench_write_latency_cycles=9
    bench_read_latency_cycles=5 synth_cells=34027 die_area_um2=23281
    core_area_um2=22575 cell_area_um2=6365.1 wire_length_um=4.3041e+05
    power_mw=69.686 period_ns=1 setup_slack_ns=0.047882 hold_slack_ns=0.007531
    timed_endpoints=33220 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS txc: 31 passed; not applicable: frozen, antenna, levels

All seven planted faults failed their check, among them the three that need
the routed database and are planted only at a release
(``bus_plan_station_moved``, ``bus_plan_repeater`` and
``bus_plan_length_short``). The worst setup path at SS is still a counter's
carry chain (``u_counters0.increment_q[4]_reg`` to counter 2's
``count_q[31]``), now with its event register beside it; the worst hold
paths are scan links (+8.4 ps at SS, +7.5 ps at FF).

Own checks, last lines::

  scan shift: all 32 chains passed
  four-state simulation: every control output known after both resets, on build/flow/final/txc.v
  PASS SLVT share: 0.00% of 37648 cells (0 SLVT, 37648 LVT, 0 RVT, 0 other), at most 25%
  PASS SRAM input hold ss: 99.4 ps at u_port1.g_column[2].u_sram.u_macro/wd_in[9], at least 25 ps, 704 inputs
  PASS SRAM input hold ff: 34.4 ps at u_port1.g_column[7].u_sram.u_macro/we_in, at least 25 ps, 704 inputs
  layout measurement: all passed
  bus plan check: all passed

The bus plan check printed its 13 listed misses as ``MISS`` lines, each
with the figures of both attempts, and passed every other item. Planned
and measured figures of every segment are in
``runs/bus-plan/bus-plan-10_measured.csv``, which ``make measure-bus-plan``
on the release's final database reproduced line for line.

Hand-off
--------

``make handoff THREADS=8 RUN=release-1.2`` took 5.9 minutes and wrote 58
files into ``build/handoff/`` (not committed), each named in the generated
manifest; the manifest's sign-off line reads ``build/signoff/txc/report.json
judged this database and these constraints: PASS``. The read-back, each view
in a fresh OpenROAD session::

  txc.lef          macro 226.314 x 102.87 um with 989 signal pins, as the die and ports of the database
  txc.v            linked, 37664 instances (database 344268, of which 306604 fill and taps), ports as the database
  txc_physical.v   linked, 344268 instances (database 344268, of which 306604 fill and taps), ports as the database
  txc.spef         read onto txc.v, every loaded driver annotated (527 drivers without loads)
  txc_slow_*.lib   read -min (early) and -max (late), instantiated under a wrapper with the kit at slow
  txc_fast_*.lib   read -min (early) and -max (late), instantiated under a wrapper with the kit at fast

Every early and late arc of the models came within 0.35 ps of the block's own
timing (worst ``m0_valid`` clock to output, -0.34 ps at SS and -0.35 ps at
FF), and the last line reads ``readback: pass``. Earliest and latest clock to
output at the constraints' load (ps):

======  ======  ========  ======  =============================
corner  group   earliest  latest  largest difference at one pin
======  ======  ========  ======  =============================
slow    mapper  319.9     367.5   19.4 (``m0_blk[15]``)
slow    AXI     364.2     440.7   27.0 (``s_axi_arready``)
slow    scan    366.6     532.9   22.5 (``scan_out[21]``)
fast    mapper  187.7     216.9   10.4 (``m0_blk[251]``)
fast    AXI     207.8     248.6   14.3 (``s_axi_arready``)
fast    scan    216.6     323.9   13.2 (``scan_out[21]``)
======  ======  ========  ======  =============================

The integration notes' clock, power, chain, SRAM slack and margin tables
are those of ``build/handoff/integration_figures.rst`` of this run, which
equals run bus-plan-10's apart from the run's name.

DRC beyond the release run
--------------------------

On the final database of run bus-plan-10, whose GDS KLayout finds identical
to the release's, ``signoff run signoff/txc.toml --only drc --seed N -j 2``
ran seeds 2 to 12, each with its own ``--out``, and every seed passed with
0 violations. ``scripts/drc_windows.py`` counts the windows that they and
the release run (seed 1) judged:

=========================  =============  ==========
seed                       new windows    judged
=========================  =============  ==========
1 (the release run)        51             51
2                          35             86
3                          29             115
4                          13             128
5                          11             139
6                          8              147
7                          11             158
8                          7              165
9                          4              169
10                         7              176
11                         2              178
12                         2              180
=========================  =============  ==========

Together they judged 180 of the 253 windows (71.1%). Of the 73 that no seed
drew, 63 lie over the SRAM columns (x 90 to 210 um), where the SRAMs are
black boxes, 7 in the column at x 210 to 220 um (read station 1 and the
request logic) and 3 at the west corners; they were not run.

Figures
-------

=====================  ==================  ==================  ==================
figure                 release-1.0         release-1.1         release-1.2
=====================  ==================  ==================  ==================
setup, SS              +19.2 ps            +6.3 ps             +47.9 ps
hold, SS / FF          +8.3 / +5.1 ps      +19.3 / +6.8 ps     +8.4 / +7.5 ps
SRAM input hold,       +97.2 / +31.5 ps    +93.7 / +31.1 ps    +99.4 / +34.4 ps
SS / FF
port skew ``clk``, SS  16.1 ps             38.1 ps             32.3 ps
clock pin slew, TT     under 60 ps         46.8 ps             38.4 ps
worst slew, SS         0.281 ns            0.287 ns            0.288 ns
IR drop VDD / VSS      1.55 / 1.20%        1.50 / 1.18%        1.48 / 1.19%
power, TT              68.5 mW             68.9 mW             69.7 mW
synthesized cells      34,027              34,027              34,027
placed cells           38,559              37,597              37,648
wire length            412,408 um          424,332 um          430,412 um
bus plan               upper bounds only   21 listed misses    13 listed misses
=====================  ==================  ==================  ==================

The release 1.0 and 1.1 columns are those of record *Release 1.1*.

Not run or not judged
---------------------

* DRC on the 73 windows that no seed drew, 63 of them over the black-box
  SRAMs.
* The SRAMs' timing beyond their typical view, which the block derates by
  10%; paths through them and the IR drop are estimates.
* Release 1.0 and 1.1 were not built again in this release; their commits
  are unchanged.
