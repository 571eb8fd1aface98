Full pass: routing, GDS and the whole sign-off
==============================================

Two runs took the design from the placed netlist to GDS and through
``signoff run signoff/txc.toml`` (every check, both modes). Both used 8
threads. Figures are sign-off's unless a line says otherwise; SS is
0.63 V / 100 C, FF 0.77 V / 0 C, TT 0.7 V / 25 C.

Run full-pass-1
---------------

Scripts of commit 3aad30e: ``make route`` and ``make final``, then
``signoff run signoff/txc.toml -j 8`` (20 minutes).

The SRAM rows had been moved in from the core edges (north row 6 nm, south
row 24 nm) so that every SRAM pin centre lies on an M4 track. Detailed
routing then converged in 33 minutes: 9,456 violations after the first
pass, 1,765, 1,503, 64, 1, 1 and 0. Timing by the flow's own extraction
(OpenRCX) after routing: setup +19.7 ps at SS, hold +3.7 ps at SS and
+0.8 ps at FF.

Verdict::

  SIGNOFF FAIL txc (not signed off): 27 passed; failed: ir, electrical, record;
  not applicable: frozen, antenna, rebuilt, levels

The tool's lines for each class of check:

=========== ========================================================================
class       sign-off line
=========== ========================================================================
setup       ``setup/func/SS  0.01967 ns (at least 0), u_counters0.increment_q[16]_reg/QN
            to u_counters0.g_counter[8].count_q[31]_reg/D``
hold        ``hold/func/FF  0.001578 ns (at least 0),
            u_port1.g_column[4].u_write.write_data_q[24]_reg/QN to
            u_port1.u_compactor.entry_blk_q[156]_reg/SI``
slew        ``FAIL electrical ... slew/func/FF: 4 pins over; worst _43908_/A 0.3319 ns
            (at most 0.32), _43240_/A 0.3277 ns``; the same 4 pins in the shift
            mode, and 4 at SS (worst ``place1392/A`` 0.324 ns)
clocks      ``PASS clocks 16 of 16``; port skew at SS 37.2 ps for ``clk`` (at most
            50) and 14.9 ps for ``axi_clk`` (at most 100); clock slew 38.6 ps at
            TT (at most 60)
DRC         ``PASS drc 3 of 3``; the deck ran on 51 of 253 windows; 28,929
            markers in 16 rules that stock blocks break too, not judged
antennas    ``N/A antenna  the kit has no antenna rules``
IR          ``FAIL ir ... drop/VSS: 7.9374 % (at most 3), 55.6 mV at
            u_port0.g_column[1].u_sram.u_macro``; ``drop/VDD: 1.9094 %``
LVS         ``PASS lvs 7 of 7``; no LVS deck for ASAP7: metal and vias traced
            from the GDS to the cells' pins, SRAMs taken as their LEF pins
equivalence ``PASS equiv 6 of 6`` and ``PASS rtl 6 of 6``, compared with
            ``scan_en`` at 0
record      ``ERROR record ... runs/signoff.csv has no row for txc``
=========== ========================================================================

All other checks passed, among them gatesim (every run of the bench on the
synthesized and on the final netlist, 20 of 20), power (68.4 mW at TT on the
workload, 45.9 mW of it in the SRAMs' Liberty power), goals, faults and
mutants.

Diagnosis and fixes:

* IR drop on VSS. The worst points were the SRAMs of columns 1 and 6 of both
  ports (40 to 56 mV), against 6 to 10 mV for the other columns and 13 mV on
  VDD. A count of the supply shapes over each SRAM showed that over columns
  1 and 6 the regular M7 pitch (10.8 um) put only a VDD strap: their M6 VSS
  pairs joined nothing above, and the SRAMs' ground current ran down the M5
  straps to the nearest M6 pair outside. Fix: the grid puts one M7 pair over
  each SRAM column and one over each write channel, and keeps the 10.8 um
  pitch over the west and east regions only; the grid stage now stops
  (FLW-41) when an SRAM lacks a VDD or VSS strap on M7 above it. Run on the
  grid of this run, the new check stopped on column 1 of port 0.
* Slew. Eight pins were up to 3.7% over the 320 ps limit of the cells'
  Liberty; the repair at global route had no slew margin. Fix: repair at
  global route with a 10% slew and capacitance margin, and an ECO stage on
  the routed database that repairs slew, capacitance and hold on extracted
  parasitics and routes only the touched nets again.
* Hold. 1.6 ps at FF after a 5 ps margin at global route. Fix: a 10 ps
  margin at global route.
* Record. ``runs/signoff.csv`` is written once the figures settle.

The own checks on this run's final database: the scan shift simulation
passed all 32 chains (241 flops each, inverting); the four-state simulation
found every control output known after both resets; the layout measurement
gave 0% SLVT of 38,205 cells, 54.8% utilization, and a ``clk`` insertion
delay of 285.6 ps (mean) at SS and 173.0 ps at FF, with 82.5 and 45.8 ps of
skew over all registers.

An ECO trial on this run's routed database, before the fixes above, put 4
buffers on the 3 nets over the slew limit and 3 hold buffers, and routed 13
nets again; its detailed routing stopped at once with DRT-1231 (``Pin
u_regs.g_entry[6].class_q[0]_reg/SI does not have access point``), a pin of a
net that the ECO had touched, boxed in by the fixed wires that stayed. The
ECO stage now also frees the nets of the cells within 1 um of every touched
cell, and on DRT-1231 frees the nets within 2 um of the named pin's cell and
routes again, at most three more times.

Run full-pass-2
---------------

Scripts of commit 1aa5ae8 (the fixes above): ``make final`` from the power
grid on, then ``signoff run signoff/txc.toml -j 6`` (22 minutes).

Flow figures (the flow's own extraction):

========================================  ===============  ===============
figure                                    SS               FF
========================================  ===============  ===============
setup / hold at global route, repaired    +9.0 / +21.4     +347.2 / +9.8
setup / hold after detailed routing       +18.7 / +5.4     +349.7 / +3.0
setup / hold after the ECO                +17.9 / +16.9    +349.7 / +5.9
========================================  ===============  ===============

Detailed routing converged in 34 minutes (9,332 violations after the first
pass, 1,852 after the second, 0 at the end). Extraction still showed 9 pins
over the slew limit (worst 347 ps against 320), all loads of one net: a
BUFx6f driving 26 gates, most of them XOR2x2, whose wire the global route
had underestimated. The ECO put 1 buffer on that net and 3 hold buffers,
routed 1,272 nets again (the touched nets and those of the cells within
1 um of them) in 20 minutes with no pin-access failure, and left no slew or
capacitance violation.

Verdict::

  SIGNOFF FAIL txc (not signed off): 30 passed; failed: record;
  not applicable: frozen, antenna, levels

=========== ========================================================================
class       sign-off line
=========== ========================================================================
setup       ``setup/func/SS  0.017902 ns (at least 0),
            u_port1.u_descrambler.descrambled_blk0_q[13]_reg/QN to
            u_port1.u_classifier.class0_q[1]_reg/D``
hold        ``hold/func/FF  0.00587 ns (at least 0),
            u_port1.g_column[2].u_write.write_data_q[18]_reg/QN to
            u_port1.g_column[2].u_sram.u_macro/wd_in[18]``; at SS 0.019176 ns
slew        ``PASS electrical 13 of 13``, no pin over in either mode at SS, TT
            or FF
clocks      ``PASS clocks 16 of 16``; port skew at SS 34.8 ps for ``clk`` (at most
            50) and 15.6 ps for ``axi_clk`` (at most 100); clock slew 37.9 ps
            at TT (at most 60)
DRC         ``PASS drc 3 of 3``; ``deck  ran 258 rules``; 51 of 253 windows;
            28,660 markers in 16 rules that stock blocks break too, not judged
antennas    ``N/A antenna  the kit has no antenna rules``
IR          ``drop/VDD 1.5486 % (at most 3), 10.8 mV at
            u_port0.g_column[3].u_sram.u_macro``; ``drop/VSS 1.2041 %, 8.43 mV``
LVS         ``PASS lvs 7 of 7``, traced as in full-pass-1
equivalence ``PASS equiv 6 of 6`` and ``PASS rtl 6 of 6``, compared with
            ``scan_en`` at 0
record      ``ERROR record ... runs/signoff.csv has no row for txc: run once with
            --record, and commit it``
=========== ========================================================================

Also passed: lock, rebuilt (the pin order of the final database equals the
frozen one), design, size, structure, bench, coverage, crossings, placement,
grid, macros, routing (0 opens, 0 shorts, 0 rule violations, no signal net
above M7), parasitics, corners, slack (36 of 36), constrained, exceptions,
sdc, power (68.4 mW at TT), gatesim (20 of 20), mutants, goals and faults.

Figures: 38,411 placed cells, cell area 6,390.8 um2 and SRAMs 6,001.0 um2,
55.7% of the core; 403,224 um of signal wire (M2 71,073, M3 127,050, M4
84,210, M5 46,960, M6 73,137, M7 795) and 459,290 vias.

The record file ``runs/signoff.csv`` was then written by ``signoff run
signoff/txc.toml --record`` on the same build.

DRC beyond the drawn windows
----------------------------

Sign-off runs the deck on 51 of the die's 253 windows, drawn by a seed. On
the final database of full-pass-2, ``signoff run signoff/txc.toml --only drc
--seed N`` for seeds 2, 3 and 4 each passed (0 violations; 27,089, 29,244 and
28,500 markers in 15 rules that stock blocks break too, not judged). How far
the four draws overlap was not counted, so some windows may still not have
been run.

Run clean-checkout
------------------

A fresh clone of commit 1aa5ae8 built every stage with ``make final views
THREADS=8`` in 72.5 minutes (synthesis 1, floorplan to grid 1.4, placement
5.6, clock tree 5.1, routing 34.2, ECO 19.8, fill, GDS and views 5.4). Its clock
tree, routing and ECO reports equal those of full-pass-2.

The clone was then brought to later commits that change only records and
the Makefile, and ``make signoff THREADS=8`` was run there:

* At commit db0ea22: sign-off read ``FAIL faults 3 of 4 items passed``:
  ``fail aspect_ratio: the command exited with 0 and did not print 'FAIL
  aspect setting'``. The planted fault changes the default of
  ``ASPECT_RATIO`` in the Makefile of a copy, but sign-off, started from
  make, inherited the exported ``ASPECT_RATIO=2.2``, which the copy's make
  took over its own default. Fixed in 85d38f3: make signoff starts sign-off
  without make's settings in its environment. All other checks passed, and
  so did the own checks.
* At commit 85d38f3 the ECO stage ran again at once: its margins, now
  exported ahead of their definition, were read as empty. Stopped, and fixed
  in 2dc978b; the stopped stage had removed its checkpoint, so the ECO stage
  was built again.
* At commit 2dc978b: ``make signoff`` rebuilt the ECO, fill, GDS and views
  (identical reports: 4 new cells, 1,272 nets routed again, setup +17.9 ps
  at SS, hold +5.9 ps at FF), ran sign-off and the own checks, and exited 0
  in 37 minutes::

    SIGNOFF PASS txc: 31 passed; not applicable: frozen, antenna, levels

  The own checks on its final database: all 32 scan chains shift; every
  control output is known after both resets in the four-state simulation;
  SLVT 0% of 38,411 cells; the bus plan check passed every segment. Clock
  figures (own measurement, registers only): ``clk`` insertion 285.3 ps
  mean at SS and 173.0 ps at FF, skew 87.0 and 46.1 ps, port registers
  within 22.4 and 18.7 ps; ``axi_clk`` 290.0 and 171.3 ps, skew 40.5 and
  26.4 ps.

Sign-off's check lines of this run are kept in
``runs/full-pass/make-signoff.txt``. Its figures equal those of full-pass-2
and of ``runs/signoff.csv``.
