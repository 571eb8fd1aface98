Release 1.0
===========

Run release-1.0 built ``txc`` from a clean clone on 8 threads and passed the
release run of sign-off, the own checks and the hand-off. The release is
commit 954fa79.

Runs
----

The clone was made at commit 6cb3c7e, beside the specification's lock, and
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` built every stage and ran
sign-off's release run. That first run failed one check::

  ERROR faults       5 of 6 items passed, 94 s
        error bus_plan_repeater: the fault's build failed, which is no catch ...
        [ERROR ODB-0372] Attempt to disconnect iterm _49952_/B of dont_touch net
        u_port0.g_column\[0\].u_sram.read_data\[0\]
  SIGNOFF FAIL txc (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The planted fault could not add its buffer, because the flow leaves the read
bus nets don't-touch; by hand it had been tried only on the database of run
full-pass-2, which predates that. Commit 954fa79 lifts the don't-touch in
the fault's script and changes nothing else. It was pulled into the same
clone, where ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` rebuilt no
stage (no stage's inputs changed) and ran sign-off and the own checks again,
and ``make handoff THREADS=8 RUN=release-1.0`` followed.

Stage times of the build, from the clone (minutes):

==============================  =======
stage                           minutes
==============================  =======
synthesis                       0.7
floorplan, pins, SRAMs, grid    1.1
placement and scan              4.6
clock trees and repair          4.9
global and detailed routing     29.9
ECO on the routed database      16.3
fill, GDS, picture              3.6
views at SS and FF              1.9
==============================  =======

The flow took 63 minutes, and the first ``make signoff`` 83.5 minutes with
sign-off (15.5 minutes) and the own checks.
The second ``make signoff``, at 954fa79 with nothing to rebuild, took 21.4
minutes.

The final netlist and DEF equal those of run closure-1 byte for byte, and
KLayout finds the two GDS files identical apart from their time stamps.

Sign-off
--------

Sign-off's check lines of the release run at 954fa79 (times left out)::

  PASS  lock         2 of 2 items passed
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed
  PASS  faults       6 of 6 items passed
  PASS  record       17 of 17 items passed
  figures: bench_port_gbps=128.5 bench_write_latency_cycles=9
    bench_read_latency_cycles=5 synth_cells=34027 die_area_um2=23281
    core_area_um2=22575 cell_area_um2=6405.1 wire_length_um=4.1241e+05
    power_mw=68.53 period_ns=1 setup_slack_ns=0.019223 hold_slack_ns=0.005143
    timed_endpoints=33220 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS txc: 31 passed; not applicable: frozen, antenna, levels

All six planted faults failed their check, among them the two that need the
routed database and are planted only at a release (``bus_plan_station_moved``
and ``bus_plan_repeater``).

Own checks, last lines::

  scan shift: all 32 chains passed
  four-state simulation: every control output known after both resets, on build/flow/final/txc.v
  PASS SLVT share: 0.00% of 38559 cells (0 SLVT, 38559 LVT, 0 RVT, 0 other), at most 25%
  PASS SRAM input hold ss: 97.2 ps at u_port0.g_column[7].u_sram.u_macro/wd_in[17], at least 25 ps
  PASS SRAM input hold ff: 31.5 ps at u_port0.g_column[4].u_sram.u_macro/wd_in[18], at least 25 ps
  layout measurement: all passed
  bus plan check: all passed

Hand-off
--------

``make handoff THREADS=8 RUN=release-1.0`` took 11 minutes and wrote 46
files into ``build/handoff/`` (not committed), each named in the generated
manifest with its corner, mode, hash and source. The manifest's sign-off line
reads ``build/signoff/txc/report.json judged this database and these
constraints: PASS``. The read-back, each view in a fresh OpenROAD session::

  txc.lef          macro 226.314 x 102.87 um with 989 signal pins, as the die and ports of the database
  txc.v            linked, 38575 instances (database 344241, of which 305666 fill and taps), ports as the database
  txc_physical.v   linked, 344241 instances (database 344241, of which 305666 fill and taps), ports as the database
  txc.spef         read onto txc.v, every loaded driver annotated (464 drivers without loads)

The Liberty models' port arcs against the block's own timing at the same
corner, without derates, limit 1 ps:

======  ======  ====  =====  ==================  ====================================
corner  group   pins  arcs   worst difference    at
======  ======  ====  =====  ==================  ====================================
slow    client  266   1064   -0.0002 ps          ``c1_blk1[37]`` setup rise
slow    mapper  548   1100   -0.33 ps            ``m0_blk[211]`` clock to output rise
slow    AXI     106   306    -0.30 ps            ``s_axi_rdata[0]`` clock to output
slow    scan    64    192    -0.24 ps            ``scan_out[4]`` clock to output
fast    client  266   1064   +0.0002 ps          ``c0_blk1[52]`` setup fall
fast    mapper  548   1100   -0.34 ps            ``m0_blk[211]`` clock to output rise
fast    AXI     106   306    -0.30 ps            ``s_axi_rdata[0]`` clock to output
fast    scan    64    192    -0.24 ps            ``scan_out[4]`` clock to output
======  ======  ====  =====  ==================  ====================================

The last line reads ``readback: pass``. Not judged, and given in the
integration notes: the models carry no derate, so the block with its 5%
derates needs about 18 to 22 ps more at SS on the client and mapper pins, and
the models give only the late clock to output.

Figures
-------

=====================  ==================  ==================  ==================
figure                 full-pass-2         closure-1           release-1.0
=====================  ==================  ==================  ==================
setup, SS              +17.9 ps            +19.2 ps            +19.2 ps
hold, SS / FF          +19.2 / +5.9 ps     +8.3 / +5.1 ps      +8.3 / +5.1 ps
SRAM input hold,       +49.0 / +5.9 ps     +97.2 / +31.5 ps    +97.2 / +31.5 ps
SS / FF
port skew ``clk``, SS  34.8 ps             16.1 ps             16.1 ps
IR drop VDD / VSS      1.55 / 1.20%        1.55 / 1.20%        1.55 / 1.20%
power, TT              68.4 mW             68.5 mW             68.5 mW
synthesized cells      34,027              34,027              34,027
placed cells           38,411              38,559              38,559
wire length            403,224 um          412,408 um          412,408 um
=====================  ==================  ==================  ==================

Not run
-------

LVS with device extraction (ASAP7 has no deck), SRAM timing at any corner
but the typical view, and DRC on the windows that no seed drew: the release
run judged 51 of the die's 253 windows, and the seeds counted in record
*Closure on the frozen outline* reach 180 of the 253 windows (71.1%). The bit order has not been
agreed with the neighbouring blocks.
