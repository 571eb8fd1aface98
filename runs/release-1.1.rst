Release 1.1
===========

Run release-1.1 built ``txc`` from a clean clone of commit f19d0ad on 8
threads and passed the release run of sign-off, the own checks and the
hand-off. The release is commit f19d0ad. Its change from release 1.0 is the
bus plan from placed stations (review row R23; record *Bus plan from placed
stations*); the RTL, the die outline and the pin order are release 1.0's.

Runs
----

The clone was made at f19d0ad, beside the specification's lock, and ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` built every stage from synthesis
and ran sign-off's release run and the own checks. ``make handoff THREADS=8
RUN=release-1.1`` followed. The sign-off figures it compares with were
written by ``--record`` in run bus-plan-6 (commit 0622df3, the same flow
inputs), and ``record`` passed all 17 of its items.

Stage times of the build, from the clone (minutes):

==============================  =======
stage                           minutes
==============================  =======
synthesis                       0.5
floorplan, pins, SRAMs, grid    0.7
placement and scan              2.6
clock trees and repair          2.7
global and detailed routing     13.9
ECO on the routed database      8.3
fill, GDS, picture              1.7
views at SS and FF              1.0
==============================  =======

The flow took 31.4 minutes and ``make signoff`` 42.5 minutes with sign-off
and the own checks.

The final DEF and netlist equal those of run bus-plan-6 byte for byte, the
SPEF differs only in its date line, and KLayout's layout comparison finds
the two GDS files identical.

Sign-off
--------

Sign-off's check lines of the release run (times left out)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed
  PASS  rebuilt      1 of 1 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  rtl          6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  macros       7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  PASS  faults       7 of 7 items passed
  PASS  record       17 of 17 items passed
  figures: bench_port_gbps=128.5 bench_write_latency_cycles=9
    bench_read_latency_cycles=5 synth_cells=34027 die_area_um2=23281
    core_area_um2=22575 cell_area_um2=6349 wire_length_um=4.2433e+05
    power_mw=68.891 period_ns=1 setup_slack_ns=0.006305 hold_slack_ns=0.006839
    timed_endpoints=33220 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS txc: 31 passed; not applicable: frozen, antenna, levels

All seven planted faults failed their check, among them the three that need
the routed database and are planted only at a release
(``bus_plan_station_moved``, ``bus_plan_repeater`` and
``bus_plan_length_short``).

Own checks, last lines::

  scan shift: all 32 chains passed
  four-state simulation: every control output known after both resets, on build/flow/final/txc.v
  PASS SLVT share: 0.00% of 37597 cells (0 SLVT, 37597 LVT, 0 RVT, 0 other), at most 25%
  PASS SRAM input hold ss: 93.7 ps at u_port1.g_column[3].u_sram.u_macro/wd_in[10], at least 25 ps, 704 inputs
  PASS SRAM input hold ff: 31.1 ps at u_port1.g_column[3].u_sram.u_macro/wd_in[10], at least 25 ps, 704 inputs
  layout measurement: all passed
  bus plan check: all passed

The bus plan check printed its 21 listed misses as ``MISS`` lines, each
with its figures, and passed every other item: stations at their planned
positions, every bit joined, exact buffer and inverter counts on the kept
segments, hold cells within their bounds and wires on M1 to M7. Planned
and measured figures of every segment are in
``runs/bus-plan/release-1.1_measured.csv`` (``make measure-bus-plan`` on
the final database), and the README's table gives the lengths.

Hand-off
--------

``make handoff THREADS=8 RUN=release-1.1`` took 5.7 minutes and wrote 49
files into ``build/handoff/`` (not committed), each named in the generated
manifest with its corner, mode, hash and source; the bus plan's tables,
its listed misses among them, are part of it. The manifest's sign-off line
reads ``build/signoff/txc/report.json judged this database and these
constraints: PASS``. The read-back, each view in a fresh OpenROAD session::

  txc.lef          macro 226.314 x 102.87 um with 989 signal pins, as the die and ports of the database
  txc.v            linked, 37613 instances (database 344791, of which 307178 fill and taps), ports as the database
  txc_physical.v   linked, 344791 instances (database 344791, of which 307178 fill and taps), ports as the database
  txc.spef         read onto txc.v, every loaded driver annotated (619 drivers without loads)
  txc_slow.lib     instantiated under a wrapper with the kit at slow
  txc_fast.lib     instantiated under a wrapper with the kit at fast

The Liberty models' port arcs against the block's own timing at the same
corner, without derates, limit 1 ps:

======  ======  ====  =====  ==================  ======================================
corner  group   pins  arcs   worst difference    at
======  ======  ====  =====  ==================  ======================================
slow    client  266   1064   +0.0001 ps          ``c0_blk0[0]`` setup rise
slow    mapper  548   1100   -0.29 ps            ``m0_blk[169]`` clock to output rise
slow    AXI     106   306    -0.21 ps            ``s_axi_awready`` clock to output rise
slow    reset   2     8      +0.0002 ps          ``axi_rst_n`` setup rise
slow    scan    64    192    -0.24 ps            ``scan_out[8]`` clock to output rise
slow    clock   2     8      0.0000 ps           ``axi_clk`` insertion max fall
fast    client  266   1064   +0.0002 ps          ``c1_blk1[46]`` setup rise
fast    mapper  548   1100   -0.29 ps            ``m0_blk[169]`` clock to output rise
fast    AXI     106   306    -0.21 ps            ``s_axi_awready`` clock to output rise
fast    reset   2     8      +0.0001 ps          ``axi_rst_n`` setup rise
fast    scan    64    192    -0.24 ps            ``scan_out[8]`` clock to output rise
fast    clock   2     8      -0.0000 ps          ``axi_clk`` insertion min fall
======  ======  ====  =====  ==================  ======================================

The last line reads ``readback: pass``. Not judged: the models carry no
derate, so the block with its 5% derates needs up to 29.3 ps more at SS
(AXI setup) and 16.8 ps at FF on its inputs, and the models give only the
late clock to output, up to 47.7 ps later than the block's earliest at SS
(AXI outputs). The integration notes' margin table still gives run
closure-1's figures.

DRC beyond the release run
--------------------------

Sign-off's DRC judges 51 of the die's 253 windows a run. On the final
database of run bus-plan-6, which is the release's layout (above), ``signoff
run signoff/txc.toml --only drc --seed N`` ran seeds 2 to 12, each
with its own ``--out`` and three threads, and every seed passed with 0
violations. ``scripts/drc_windows.py`` counts the windows that they judged
together with those of run bus-plan-6's own sign-off run, which used the
default seed as the release run does:

=========================  =============  ==========
seed                       new windows    judged
=========================  =============  ==========
1 (the default)            51             51
2                          35             86
3                          27             113
4                          13             126
5                          12             138
6                          7              145
7                          9              154
8                          8              162
9                          3              165
10                         6              171
11                         3              174
12                         2              176
=========================  =============  ==========

Together they judged 176 of the 253 windows (69.6%). Of the 77 that no seed
drew, 68 lie over the SRAM columns (x 79 to 207 um), where the SRAMs are
black boxes, 7 in the column east of the band (x 207 to 217 um, read
station 1) and 2 at the west corners; they were not run. The seeds ran on
the final database of run bus-plan-6, whose GDS KLayout finds identical to
the release's.

Figures
-------

=====================  ==================  ==================  ==================
figure                 release-1.0         bus-plan-5          release-1.1
=====================  ==================  ==================  ==================
setup, SS              +19.2 ps            +32.9 ps            +6.3 ps
hold, SS / FF          +8.3 / +5.1 ps      +18.2 / +7.1 ps     +19.3 / +6.8 ps
SRAM input hold,       +97.2 / +31.5 ps    +91.7 / +31.4 ps    +93.7 / +31.1 ps
SS / FF
port skew ``clk``, SS  16.1 ps             30.9 ps             38.1 ps
clock pin slew, TT     under 60 ps         50.8 ps             46.8 ps
worst slew, SS         0.281 ns            0.287 ns            0.287 ns
IR drop VDD / VSS      1.55 / 1.20%        1.50 / 1.18%        1.50 / 1.18%
power, TT              68.5 mW             68.9 mW             68.9 mW
synthesized cells      34,027              34,027              34,027
placed cells           38,559              37,594              37,597
wire length            412,408 um          424,390 um          424,332 um
bus plan               upper bounds only   21 failures         21 listed misses
=====================  ==================  ==================  ==================

Setup at SS fell from +32.9 ps in run bus-plan-5 to +6.3 ps on the same
placement, on the same path in both runs: a counter's carry chain in
``u_counters1``, from an increment register to ``count_q[31]``. Between the
two, commit 0622df3 changed only the clock tree stage, which gave the two
far axi_clk registers a buffer of their own; how that moved the counter
path by 26.6 ps after repair was not traced. The slack is not negative,
which is the specification's limit. The bus-plan-5 column is sign-off's on
that run's final database (not a release run), and its own layout
measurement for the SRAM input hold.

Release 1.0 from its commit
---------------------------

A clean clone of commit 954fa79, release 1.0, ran ``make final THREADS=8``
on this machine: every stage to GDS in 29.3 minutes, and its ECO stage read
the same +19.2 ps of setup at SS, extracted, as release 1.0's record. Its
sign-off was not run again.

Not run
-------

LVS with device extraction (ASAP7 has no deck), SRAM timing at any corner
but the typical view, and DRC on the windows that no seed drew (above). The
figures of the integration notes are run closure-1's and were not measured
again on this layout. The bit order has not been agreed with the
neighbouring blocks.
