Release 1.3
===========

Run release-1.3 built ``txc`` from a clean clone of commit 5dfbd6c on 8
threads and passed the release run of sign-off, the own checks and the
hand-off. The release is commit 5dfbd6c. Its changes from release 1.2 are
the bus plan's third designed attempt (review rows R30 to R32; record *Bus
plan, third attempt*), the ``scan_en`` tree's slew repair in every stage,
and hand-off models whose clock-to-output tables are timed on the block and
read back at two loads, with every table of the integration notes measured
on the release layout (record *Early and late timing models*). The RTL, the
die outline and the pin order are release 1.0's.

Runs
----

The clone was made at 5dfbd6c, beside the specification's lock, and ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` built every stage from synthesis
and ran sign-off's release run and the own checks. ``make handoff THREADS=8
RUN=release-1.3`` followed. The sign-off figures it compares with were
written by ``--record`` in run bus-plan-16 (commit 1f49d3c), and ``record``
passed all 17 of its items. Between 1f49d3c and 5dfbd6c only the bus plan
check's length measurement (commit ce96d6c), the hand-off's model script
and documents changed.

A first candidate, commit 4da3514, passed the same release run from a clean
clone (the same check lines, 47.1 minutes), but ``make handoff`` failed its
read-back on four output pins, since the model script read a bus group's
own capacitance as that of the pin before it (record *Early and late timing
models*). Commit 5dfbd6c mends the script, and the release run was made
again from a clean clone of it.

Stage times of the build, from the clone (minutes):

==============================  =======
stage                           minutes
==============================  =======
synthesis                       0.4
floorplan, pins, SRAMs, grid    0.7
placement and scan              2.4
clock trees and repair          2.6
global and detailed routing     14.9
ECO on the routed database      9.9
fill, GDS, picture              2.1
views at SS and FF              1.9
==============================  =======

The flow took 34.9 minutes and ``make signoff`` 47.3 minutes with sign-off
and the own checks; DRC seeds ran on the machine at the same time. The
final DEF and netlist equal those of run bus-plan-16 and of the first
candidate byte for byte, the SPEF differs only in its date line, and
KLayout's layout comparison finds the GDS files identical.

Sign-off
--------

Sign-off's check lines of the release run (times left out)::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed
  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  placement    4 of 4 items passed
  PASS  corners      11 of 11 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  PASS  macros       7 of 7 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  PASS  faults       7 of 7 items passed
  PASS  record       17 of 17 items passed
  figures: bench_port_gbps=128.5 bench_write_latency_cycles=9
    bench_read_latency_cycles=5 synth_cells=34027 die_area_um2=23281
    core_area_um2=22575 cell_area_um2=6364.8 wire_length_um=4.2652e+05
    power_mw=69.295 period_ns=1 setup_slack_ns=0.048683 hold_slack_ns=0.006139
    timed_endpoints=33220 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS txc: 31 passed; not applicable: frozen, antenna, levels

All seven planted faults failed their check, among them the three that need
the routed database and are planted only at a release
(``bus_plan_station_moved``, ``bus_plan_repeater`` and
``bus_plan_length_short``). The worst setup path at SS is a counter's carry
chain (``u_counters0.increment_q[16]_reg`` to counter 8's
``count_q[31]``), +48.7 ps. The worst hold paths are a scan input at SS
(+10.3 ps, ``scan_in[24]``) and an entry bit to column 2 at FF (+6.1 ps,
``u_port0.u_compactor.entry_blk_q[91]_reg`` to its write register).

Own checks, last lines::

  scan shift: all 32 chains passed
  four-state simulation: every control output known after both resets, on build/flow/final/txc.v
  PASS SLVT share: 0.00% of 37714 cells (0 SLVT, 37714 LVT, 0 RVT, 0 other), at most 25%
  PASS SRAM input hold ss: 105.9 ps at u_port1.g_column[4].u_sram.u_macro/ce_in, at least 25 ps, 704 inputs
  PASS SRAM input hold ff: 34.0 ps at u_port1.g_column[6].u_sram.u_macro/ce_in, at least 25 ps, 704 inputs
  layout measurement: all passed
  bus plan check: all passed

The bus plan check printed no ``MISS`` line: every segment meets the plan on
its mean and its longest bit, and ``doc/bus_plan_misses.csv`` holds no row.
Planned and measured figures of every segment are in
``runs/bus-plan/bus-plan-16_measured.csv``, whose layout the release run
rebuilt.

Hand-off
--------

``make handoff THREADS=8 RUN=release-1.3`` took 6.9 minutes and wrote 62
files into ``build/handoff/`` (not committed), each named in the generated
manifest. The read-back, each view in a fresh OpenROAD session::

  txc.lef          macro 226.314 x 102.87 um with 989 signal pins, as the die and ports of the database
  txc.v            linked, 37730 instances (database 344156, of which 306426 fill and taps), ports as the database
  txc_physical.v   linked, 344156 instances (database 344156, of which 306426 fill and taps), ports as the database
  txc.spef         read onto txc.v, every loaded driver annotated (595 drivers without loads)
  txc_slow_*.lib   read -min (early) and -max (late), instantiated under a wrapper with the kit at slow
  txc_fast_*.lib   read -min (early) and -max (late), instantiated under a wrapper with the kit at fast

Every early and late arc of the models came within 0.08 ps of the block's
own timing, and every clock-to-output arc within 0.08 ps on delay and
0.48 ps on transition at 4 fF and at 1 fF; the last lines read ``readback:
pass`` and ``figures: pass``. Earliest and latest clock to output at the
constraints' load (ps):

======  ======  ========  ======  =============================
corner  group   earliest  latest  largest difference at one pin
======  ======  ========  ======  =============================
slow    mapper  328.3     370.2   19.6 (``m0_blk[251]``)
slow    AXI     370.9     458.0   26.8 (``s_axi_awready``)
slow    scan    353.3     572.6   22.9 (``scan_out[21]``)
fast    mapper  192.2     219.9   10.6 (``m0_blk[251]``)
fast    AXI     212.2     255.7   14.9 (``s_axi_awready``)
fast    scan    204.9     345.6   13.8 (``scan_out[21]``)
======  ======  ========  ======  =============================

The integration notes' tables are those of
``build/handoff/integration_figures.rst`` and ``margins.rst`` of this run.

DRC beyond the release run
--------------------------

On the final database of run bus-plan-16, whose GDS KLayout finds identical
to the release's, ``signoff run signoff/txc.toml --only drc --seed N -j 2``
ran seeds 2 to 12, each with its own ``--out``, and every seed passed with
0 violations. ``scripts/drc_windows.py`` counts the windows that they and
the release run (seed 1) judged:

=========================  =============  ==========
seed                       new windows    judged
=========================  =============  ==========
1 (the release run)        51             51
2                          33             84
3                          28             112
4                          15             127
5                          11             138
6                          9              147
7                          9              156
8                          7              163
9                          3              166
10                         8              174
11                         3              177
12                         4              181
=========================  =============  ==========

Together they judged 181 of the 253 windows (71.5%). Of the 72 that no seed
drew, 62 lie over the SRAM columns (x 90 to 210 um), where the SRAMs are
black boxes, 7 in the column at x 210 to 220 um (read station 1 and the
request logic) and 3 at the west corners; they were not run.

Figures
-------

=====================  ==================  ==================  ==================
figure                 release-1.1         release-1.2         release-1.3
=====================  ==================  ==================  ==================
setup, SS              +6.3 ps             +47.9 ps            +48.7 ps
hold, SS / FF          +19.3 / +6.8 ps     +8.4 / +7.5 ps      +10.3 / +6.1 ps
SRAM input hold,       +93.7 / +31.1 ps    +99.4 / +34.4 ps    +105.9 / +34.0 ps
SS / FF
port skew ``clk``, SS  38.1 ps             32.3 ps             33.9 ps
clock pin slew, TT     46.8 ps             38.4 ps             39.4 ps
worst slew, SS         0.287 ns            0.288 ns            0.276 ns
IR drop VDD / VSS      1.50 / 1.18%        1.48 / 1.19%        1.50 / 1.17%
power, TT              68.9 mW             69.7 mW             69.3 mW
synthesized cells      34,027              34,027              34,027
placed cells           37,597              37,648              37,714
wire length            424,332 um          430,412 um          426,523 um
bus plan misses        21                  13                  0
=====================  ==================  ==================  ==================

Every figure lies within the bounds that release 1.2 set: setup at SS at
least +25 ps, hold not negative, SRAM input hold at least 25 ps beyond the
view, the ``clk`` port registers within 50 ps of their mean and IR drop at
most 3% a rail.

Not run or not judged
---------------------

* DRC on the 72 windows that no seed drew, 62 of them over the black-box
  SRAMs.
* The SRAMs' timing beyond their typical view, which the block derates by
  10%; paths through them and the IR drop are estimates.
* The model arcs between the two loads read back (1 fF and 4 fF) and above
  5.76 fF.
* Releases 1.0 to 1.2 were not built again in this release; their commits
  are unchanged.
