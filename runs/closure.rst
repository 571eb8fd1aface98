Closure on the frozen outline
=============================

Run closure-1 rebuilt ``txc`` from the floorplan to GDS at 8 threads with the
fixes for review rows R18 to R22 (*Bastidon-TXC design review*), on the
corrected limits of the specification (34,000 synthesized cells, die area at
most 23,281 um2). The RTL is unchanged since the freeze at 7ed8649 and the
netlist is the synthesis of run full-pass-2 (34,027 cells). Figures are
sign-off's unless a line says otherwise; SS is 0.63 V / 100 C, FF 0.77 V /
0 C, TT 0.7 V / 25 C.

Run closure-1
-------------

Scripts of commit c2d2ee3 (the flow of af7bfbf, with the SPEF read again in
the views, 56221e3): ``make final views THREADS=8``, then
``signoff run signoff/txc.toml --record -j 8`` and the own checks on the
final database.

=============  ========  ==========================================
stage          minutes   result
=============  ========  ==========================================
floorplan      0.2       51.8% of the frozen core, band 49 to 55%
place          5.4       331 write registers moved into their channel;
                         bus plan stations all passed
cts            5.6       1,642 hold buffers; setup +8.7 ps, hold +7.2 ps
                         at FF with the SRAM margin, on estimates
route          32.0      0 overflow; 0 violations after detailed routing
eco            21.1      5 new cells, 463 nets routed again
final, views   4.5       GDS, layout picture, Liberty at SS and FF
=============  ========  ==========================================

Verdict::

  SIGNOFF PASS txc: 30 passed; not applicable: frozen, antenna, levels, record

``record`` had nothing to compare, because ``--record`` wrote
``runs/signoff.csv`` in that run. The own checks all passed: ``scan shift:
all 32 chains passed``, ``four-state simulation: every control output known
after both resets``, ``layout measurement: all passed``, ``bus plan check:
all passed``.

Before and after
----------------

=====================  =========================  =========================
figure                 run full-pass-2            run closure-1
=====================  =========================  =========================
setup, SS              +17.9 ps                   +19.2 ps (counters)
hold, SS               +19.2 ps                   +8.3 ps (a scan input)
hold, FF               +5.9 ps (SRAM ``wd_in``)   +5.1 ps (a scan input)
SRAM input hold, SS    +49.0 ps                   +97.2 ps (25 ps margin)
SRAM input hold, FF    +5.9 ps                    +31.5 ps (25 ps margin)
port skew ``clk``, SS  34.8 ps                    16.1 ps
worst slew             under 0.32 ns              0.281 ns at SS
IR drop VDD / VSS      1.55% / 1.20%              1.55% / 1.20%
power, TT              68.4 mW                    68.5 mW
placed cells           38,411                     38,559
wire length            403,224 um                 412,408 um
bus plan check         no designed plan (2 rows   all passed
                       fail against it)
DRC                    0 on 51 windows a seed     0 on 51 windows a seed
=====================  =========================  =========================

Bus plan (R18)
--------------

The designed plan was first checked against the final database of run
full-pass-2. Two rows failed::

  FAIL entry, port 0, entry to column write registers stations: 264 in BAND0 and
    272 in SLOT0, 104 outside their region {u_port0.g_column[1].u_write.write_data_q[12]_reg at (112.0, 89.2)} ...
  FAIL entry, port 1, entry to column write registers stations: 264 in BAND1 and
    272 in SLOT1, 206 outside their region ...

Global placement had pulled those write registers across their SRAM into the
next channel east. The placement stage now moves every write register
outside its own slot into its channel before legalization, and checks the
stations. The first placement with the move stopped on one register whose
left edge was inside the slot and its centre 0.3 um outside (FLW-52); the
move now judges the centre. Placement timing was unchanged (+74.5 ps).

On the final database of run closure-1 the check failed once more::

  FAIL readback, port both, counters to core read register repeaters: 350 buffers,
    inverters and delay cells, at most 288 planned

The 350 are 346 hold delay cells and 4 buffers, where the plan had budgeted
fan-out buffers only. The budget became one a bit (commit c2d2ee3, listed in
the plan's changes), and the check then passed. The planned and measured
figures of every segment are in ``runs/closure/bus_plan_measured.csv``.

Two ways of binding stations in the placer were tried on the placed database
and abandoned: an inclusive region for read station 1 of port 0 made global
placement diverge (GPL-0305), and legalizing the read stations into regions
after global placement left 1,637 cells unplaced (DPL-0036). The check was
seen to fail on the full-pass-2 layout with read station 1 of port 0 moved
20 um west (99 registers outside EAST0) and with a buffer on a read bus net
(``1 buffers ... at most 0 planned``).

The router takes no layer range for one net, so a bus taken down to lower
layers outside the band is not caught. Over the band the read bus is held to
at least 36.2 um a bit on M5 to M7 (measured 60.1 um for port 0 and 53.6 um for
port 1).

Frozen outline (R19)
--------------------

The floorplan took the die as 226.314 x 102.870 um and reported 51.8% of the
core in cells and SRAMs, inside the band of 49 to 55%. The floorplan database
was identical to full-pass-2's, so pins, SRAMs and grid were not rebuilt.
The planted fault ``frozen_outline`` (a 2.0:1 die setting) failed the
floorplan check (``FAIL die setting``).

SRAM input hold (R20)
---------------------

With 25 ps beyond the SRAM view at both corners, hold repair after the clock
tree put delay cells on the SRAM inputs that needed them. The layout
measurement reads 97.2 ps at SS (worst
``u_port0.g_column[7].u_sram.u_macro/wd_in[17]``) and 31.5 ps at FF (worst
``u_port0.g_column[4].u_sram.u_macro/wd_in[18]``). On full-pass-2's database
the same measurement failed with a 60 ps margin (49.0 and 5.9 ps), which was
its bad input. The worst hold of the block at FF is now a scan input,
``u_port0.g_column[0].u_write.write_data_q[19]_reg/QN`` to
``u_port0.u_compactor.entry_blk_q[26]_reg/SI``, +5.1 ps, timed in both modes.

DRC coverage (R21)
------------------

``scripts/drc_windows.py`` names each window by the grid square of the die
that holds its small shapes, from the window files that each sign-off DRC
run leaves. On the layout of run full-pass-2, seeds 1 to 7 had judged 163 of
the 253 windows (64%). On the final layout of run closure-1, sign-off's DRC
ran with seeds 1 (the sign-off run) to 10 (``--only drc --seed N``, each
with its own ``--out``, three threads each), and every seed passed with 0
violations::

  seed   1   2   3   4   5   6   7   8   9   10
  new   51  34  31  17  12  10   8   7   4    6
  total 51  85 116 133 145 155 163 170 174  180

That is 180 of 253 windows (71.1%), in ``runs/closure/drc_windows.txt``.
The draw favours windows with many signal wires. Of the 73 windows that no
seed drew, 63 lie over the SRAM columns (x 79 to 207 um), where the SRAMs are
black boxes and only M5 to M7 carry signals, and 10 at the die's corners and
east edge. At four to six new windows a seed of 19 minutes, the rest would
have taken some hours more, so the count stopped there. The layout of the
release run is the same (record *Release 1.0*).

Mutants (R22)
-------------

A checker bound into the counters of both ports failed the testbench on each
mutation applied by hand to a copy of the RTL (``clock gate of counter 0
opened with no count or clear``) and passed on the RTL. Sign-off refused it
(``fail bench/inside: 1 places where the bench reaches inside the design``),
and the mutants run on a flattened netlist without the gate's names, so no
test is possible. A sign-off run with four times the time limits
(``patience = 4`` in a copy of the configuration) left both survivors. The
testbench is unchanged.

Hand-off views
--------------

The read-back of ``make handoff`` found every output arc of the Liberty
models 5 to 13 ps later than the block's own timing: the views read the SPEF
before the SDC, whose port loads were then counted twice. The views now read
the SPEF again after the SDC.

Not run
-------

LVS with device extraction (no ASAP7 deck), SRAM timing at other corners (no
view), and DRC on the windows that no seed drew.
