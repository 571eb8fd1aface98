Bus plan, third attempt
=======================

Release 1.2 listed 13 figures of its bus plan as misses, in three classes
(review rows R30 to R32): the short segments at the pins, two entry bits a
port that left M5 to M7 over the SRAMs, and the longest level bit of port 1.
These runs are the third designed attempt at them. Each was built on 8
threads from the power grid stage of release 1.2, whose inputs are
unchanged.

Causes, read on release 1.2's layout
------------------------------------

The routed segments of release 1.2's final database (run bus-plan-10, which
the release run rebuilt byte for byte) were read bit by bit before any
change.

*Pin segments.* The worst client bit of port 1 (``c1_blk0[38]``, 8.44 um
against 3.70 um) runs from the pin at y 36.50 um to a delay cell one row up,
a second delay cell two rows down, the port buffer at y 34.83 um and back up
to its input register at y 36.93 um: hold repair put two HB4xp67 on the
port's net, and ``buffer_ports`` and the legalizer had put the buffer and the
cells wherever they found room, up to 1.7 um off the pin's row. The request
pin of port 0 passes two delay cells and its buffer on two rows below its
register before the AND gate in front of the register's D pin. The worst
output bit of port 0 (``m0_blk[103]``, 4.15 um against 1.93 um) leaves its
register's QN pin westward along the scan link to the next output register
and comes back to the inverter. At FF a client register's clock arrives
about 150 ps after the port's, against a minimum input delay of 0, so every
client and request bit takes one to three HB4xp67 (1.8 on average).

*Entry bits.* Hold repair put delay cells on 40 entry bits to column 5, 17
of port 0 and 23 of port 1, and as many to columns 4 and 6. At FF the
write registers of columns 4 to 6 capture at 180.7 to 183.8 ps, while the
entry station launches at 149 to 162 ps: their clock gates hang one tree
delay buffer later (``delaybuf_0_clk`` and ``delaybuf_2_clk``, 20 to 23 ps)
than those of the other columns. Shift mode gives the same figures on the
D path, and the write registers' scan inputs need no cell (13.5 and
12.9 ps of hold slack). The clock tree stage's repair added 5 of the 40
cells, the routing stage's repair 35; on the final parasitics none was
still needed (+18.2 and +10.2 ps without them at FF). Moving the three
columns' gates to the earlier tap would remove that skew, but column 7,
whose gate hangs there, needs 63 and 64 hold cells on its SRAM write data
pins, which columns 4 to 6 now do without, so the clock was left as it is.
The legalizer put the delay cells in column 2's channel at x 114.5 um, about
halfway, and two bits a port dropped to M1 there. All figures are from
sessions with one corner loaded on the final database and its SPEF.

*Level bit.* The first leg of port 1's longest level bit, from the level
station register to the first comparison cell, routes 7.57 um against
5.79 um. The same QN pin drives the scan input of port 0's level station
4 um north, and the route to the comparison cell branches off that link.
The legs between the comparison cells route within about 0.3 um of their
distance on average.

Changes and runs
----------------

Every run below was built on 8 threads from release 1.2's power grid stage
and its figures are from the bus plan check on the routed database of the
routing stage unless a line says otherwise.

*Pin segments* (commit 3aebb06, run bus-plan-11). Each client, request and
mapper pin gets its own port buffer before global placement, placed by
script on its register's row with the chain's synthesized cells (an
output's inverter, the request's AND gate), and the rows between the edge
pins and their registers carry placement blockages until fill. Hold repair's
later cells on a pin chain are placed between their chain neighbours. Every
load of a level station register other than a comparison cell goes behind
a buffer beside the register, which took the scan links off the level
bits' first legs (18 buffers).
``check_placement`` counts a cell inside a placement blockage as off its
row (DPL-0004 on 1,992 cells), so the blockages are lifted while it runs.
The output pins and the request pin of port 1 met the plan, but the client
bits routed 11.3% and 16.5% under it: with one to three hold cells in line,
part of each bit lies inside the cells. Sign-off failed its port buffer
item on ``scan_out[18]`` and ``scan_out[19]``, whose nets had been made
don't-touch before ``buffer_ports`` along with the plan's pins.

*Planned delay cells* (commit 0cf3a2b, run bus-plan-12). Each client and
request input now gets two HB4xp67 between the pin and its buffer in the
plan, placed in line, and the chain's movable cells are packed again in
chain order whenever repair adds one. The clock tree stage's repair then
added no cell to any pin chain (1,022 hold cells in all, against 1,508),
and every listed figure of release 1.2 met the plan on the routed database:
the client pins' means -8.4% / -8.1% and longest bits +0.5% / +6.8%, the
request pins -5.7% / -2.4%, the output pins' means -8.1% / -8.3%, the
longest level bit of port 1 +6.2%, and all 264 entry bits of each port on
M5 to M7 over the SRAMs. Two figures that had met the plan in release 1.2
missed: one read bit of port 0 ran 72 um on M4 because its data gate,
left to the placer, stood in column 6's channel, and the longest bit from
read station 2 to the output register routed +16.0% through a gate a row
off. One hold buffer a port on an entry bit, which also drove a scan link,
stood between two SRAMs. The run was stopped in the ECO.

*Read data gates* (commit cd0b914, run bus-plan-13). The read path's data
gates after the SRAMs and after read station 2 are placed by script and
planned through, a hold buffer with a side load stands beside the bit's
driver, and the plan's pins alone are don't-touch while ``buffer_ports``
runs. On the routed database only one segment failed: 9 read bits of port 1,
whose gates stood at their pins' heights near the bottom edge of the SRAM
row, ran 66 to 77 um on M4 through the die's margin below the SRAMs.
Obstructing that margin for signal wires (commit 92f71da, run bus-plan-14)
left global routing with overflow after 27 extra iterations, and the run
was stopped there. The gates now stand at their bits' slot heights
(commit b903aa9, run bus-plan-15), so that each bit crosses the SRAMs
straight at its slot. That run's routed database met the plan on every
segment once one measurement was mended: the router joined the scan link
and the XOR gates of one descrambler bit through the scan input pin's own
metal, and the check, which followed wires only, read the bit as unjoined
(``FAIL client, port 1, input register to descrambler chains: 131 of 132
bits joined``). The wire vertices on one pin are now joined (commit
ce96d6c); sign-off's LVS item found every pin on its net.

Run bus-plan-13 also failed sign-off's slew item on 28 clock gate SE pins,
up to 478 ps against 320 ps, on one net of the ``scan_en`` tree. The
resizer skips a net held at a constant, and only the placement stage had
lifted the case analysis on ``scan_en`` for repair. The routing stage and
the ECO now lift it around their slew repair too (commit 1f49d3c).

A detour allowance that grows with a net's loads was measured on release
1.2's final database, on nets that touch no station or placed cell of its
plan (``scripts/route_detour.tcl`` with ``PLAN_DIR``): from 2 to 5 um a
two-pin net routed +1.5% over its distance, a net with three loads +5.6%
and one with four +10.2%. The plan counts a leg's loads on the synthesized
netlist, before the scan links are stitched, so such an allowance moved the
longest level bit's plan only from 34.36 to 34.47 um, and it was not taken.

Run bus-plan-16
---------------

Run bus-plan-16 (commit 1f49d3c) continued from run bus-plan-15's clock tree
database, whose inputs are unchanged, and ran ``make signoff
SIGNOFF_ARGS=--record``: ``SIGNOFF PASS txc: 30 passed; not applicable:
frozen, antenna, levels, record``, and ``runs/signoff.csv`` was written from
it. Its own bus plan check, the script of commit 1f49d3c, failed on the same
descrambler bit as run bus-plan-15; the script of commit ce96d6c passed
every item on its final database (``bus plan check: all passed``), with no
listed miss. The hold cells of hold repair numbered 1,050 in the clock tree
stage, 164 at global route and 3 in the ECO, against 1,492, 221 and 2 in
release 1.2; the 536 planned delay cells of the inputs come on top. On the
entry bus 152 and 131 cells stand outside the SRAM span, all of them.

Planned against routed
----------------------

Mean and longest bit, planned / routed in um, on the final databases of run
release-1.1, run bus-plan-10 (release 1.2) and run bus-plan-16 (release
1.3), from ``make measure-bus-plan``
(``runs/bus-plan/release-1.1_measured.csv``,
``runs/bus-plan/bus-plan-10_measured.csv`` and
``runs/bus-plan/bus-plan-16_measured.csv``). Between the releases the plan
changed for the request, level and descrambler segments (release 1.2) and
for the pin segments and the read segments that run through gates (release
1.3), so the planned figures differ.

=======================================  ====  ========================  =======================  =======================  =======================  =======================  =======================
segment                                  port  mean, 1.1                 mean, 1.2                mean, 1.3                longest, 1.1             longest, 1.2             longest, 1.3
=======================================  ====  ========================  =======================  =======================  =======================  =======================  =======================
client, pins to input register           0     3.63 / 3.31 (-8.8%)       3.63 / 3.76 (+3.6%)      2.93 / 2.69 (-8.2%)      3.70 / 4.97 (+34.3%)     3.70 / 7.91 (+113.8%)    3.00 / 3.14 (+4.7%)
client, input register to descrambler    0     20.55 / 20.74 (+0.9%)     22.88 / 23.05 (+0.7%)    22.88 / 23.02 (+0.6%)    31.98 / 36.37 (+13.7%)   40.18 / 40.13 (-0.1%)    40.18 / 40.00 (-0.4%)
entry, entry station to write registers  0     70.74 / 66.78 (-5.6%)     70.74 / 67.78 (-4.2%)    70.74 / 67.21 (-5.0%)    139.85 / 130.07 (-7.0%)  139.85 / 131.38 (-6.1%)  139.85 / 129.75 (-7.2%)
request, pin to request register         0     2.75 / 4.93 (+79.3%)      2.75 / 4.72 (+71.6%)     4.22 / 3.98 (-5.7%)      2.75 / 4.93 (+79.3%)     2.75 / 4.72 (+71.6%)     4.22 / 3.98 (-5.7%)
request, register to SRAM pins           0     133.68 / 153.09 (+14.5%)  136.75 / 131.69 (-3.7%)  136.75 / 133.28 (-2.5%)  193.75 / 200.64 (+3.6%)  199.17 / 194.48 (-2.4%)  199.17 / 198.81 (-0.2%)
read, SRAM to read station 1             0     81.85 / 79.14 (-3.3%)     81.85 / 78.30 (-4.3%)    80.42 / 77.75 (-3.3%)    150.76 / 156.06 (+3.5%)  150.76 / 144.66 (-4.0%)  148.56 / 145.71 (-1.9%)
read, read station 1 to read station 2   0     28.11 / 27.54 (-2.0%)     28.11 / 27.52 (-2.1%)    28.11 / 27.59 (-1.8%)    57.29 / 54.20 (-5.4%)    57.29 / 54.21 (-5.4%)    57.29 / 54.32 (-5.2%)
read, read station 2 to output register  0     4.95 / 4.84 (-2.2%)       4.95 / 4.85 (-2.0%)      4.92 / 4.82 (-2.0%)      6.91 / 7.56 (+9.4%)      6.91 / 7.40 (+7.1%)      8.38 / 8.06 (-3.8%)
read, output register to pins            0     3.76 / 4.15 (+10.4%)      3.76 / 4.18 (+11.2%)     3.73 / 3.42 (-8.3%)      4.73 / 6.47 (+36.8%)     4.73 / 7.03 (+48.6%)     6.80 / 6.65 (-2.2%)
level, level register to level station   0     132.94 / 126.96 (-4.5%)   132.94 / 125.79 (-5.4%)  132.94 / 126.62 (-4.8%)  132.94 / 133.29 (+0.3%)  132.94 / 128.70 (-3.2%)  132.94 / 128.29 (-3.5%)
level, level station to fill engine      0     11.29 / 26.65 (+136.0%)   22.99 / 23.37 (+1.7%)    22.99 / 23.43 (+1.9%)    17.49 / 33.72 (+92.8%)   30.39 / 31.19 (+2.6%)    30.39 / 30.76 (+1.2%)
client, pins to input register           1     3.63 / 3.35 (-7.7%)       3.63 / 4.18 (+15.2%)     2.93 / 2.68 (-8.5%)      3.70 / 6.12 (+65.4%)     3.70 / 8.44 (+128.1%)    3.00 / 2.88 (-4.0%)
client, input register to descrambler    1     20.54 / 21.06 (+2.5%)     23.01 / 23.29 (+1.2%)    23.01 / 23.23 (+1.0%)    31.98 / 34.45 (+7.7%)    40.16 / 40.66 (+1.2%)    40.16 / 40.24 (+0.2%)
entry, entry station to write registers  1     70.73 / 67.51 (-4.6%)     70.73 / 68.03 (-3.8%)    70.73 / 66.95 (-5.3%)    139.85 / 139.71 (-0.1%)  139.85 / 129.93 (-7.1%)  139.85 / 130.60 (-6.6%)
request, pin to request register         1     2.74 / 4.08 (+48.9%)      2.74 / 4.15 (+51.5%)     4.20 / 4.10 (-2.4%)      2.74 / 4.08 (+48.9%)     2.74 / 4.15 (+51.5%)     4.20 / 4.10 (-2.4%)
request, register to SRAM pins           1     104.73 / 125.96 (+20.3%)  107.55 / 104.43 (-2.9%)  107.55 / 103.92 (-3.4%)  165.18 / 156.84 (-5.0%)  169.35 / 161.36 (-4.7%)  169.35 / 163.39 (-3.5%)
read, SRAM to read station 1             1     81.84 / 79.64 (-2.7%)     81.84 / 78.26 (-4.4%)    80.42 / 77.90 (-3.1%)    150.74 / 152.96 (+1.5%)  150.74 / 140.68 (-6.7%)  148.54 / 146.50 (-1.4%)
read, read station 1 to read station 2   1     31.17 / 30.31 (-2.8%)     31.17 / 30.28 (-2.9%)    31.17 / 30.31 (-2.8%)    65.51 / 62.30 (-4.9%)    65.51 / 62.59 (-4.5%)    65.51 / 62.18 (-5.1%)
read, read station 2 to output register  1     4.96 / 4.76 (-4.0%)       4.96 / 4.73 (-4.6%)      4.81 / 4.73 (-1.7%)      6.91 / 7.86 (+13.7%)     6.91 / 7.13 (+3.2%)      7.67 / 8.01 (+4.4%)
read, output register to pins            1     3.76 / 3.65 (-2.9%)       3.76 / 3.64 (-3.2%)      3.74 / 3.44 (-8.0%)      4.73 / 5.54 (+17.1%)     4.73 / 6.88 (+45.5%)     7.61 / 6.91 (-9.2%)
level, level register to level station   1     132.94 / 127.60 (-4.0%)   132.94 / 126.01 (-5.2%)  132.94 / 127.02 (-4.5%)  132.94 / 130.71 (-1.7%)  132.94 / 126.80 (-4.6%)  132.94 / 129.62 (-2.5%)
level, level station to fill engine      1     11.29 / 27.10 (+140.0%)   24.38 / 26.19 (+7.4%)    24.38 / 26.12 (+7.1%)    17.49 / 39.46 (+125.6%)  34.36 / 37.98 (+10.5%)   34.36 / 37.28 (+8.5%)
=======================================  ====  ========================  =======================  =======================  =======================  =======================  =======================

The percentages are taken from the rounded figures. Over the SRAMs, release
1.1 left 1 and 4 entry bits and 27 and 28 read bits off M5 to M7, release
1.2 left 2 entry bits a port, and release 1.3 none.

What is left
------------

No figure misses the plan, and ``doc/bus_plan_misses.csv`` holds no row.
The margins that remain are small on some segments (figures of the table):
the client pins' means route 8.2% and 8.5% under plan, the output pins'
means 8.3% and 8.0%, the longest output bit of port 1 9.2% under it and the
longest level bit of port 1 8.5% over it. The short segments route under
plan because a bit's wire ends anywhere on the cells' M1 pins, while the
plan measures between pin centres.

Not done: the skew of columns 4 to 6 against the entry station stays, with
the hold cells that it takes (152 and 131 on the entry bus). With
``scan_en`` held at 1 OpenSTA disables the clock gates' CLK to GCLK arc, so
the flow's own reports time no gated register in shift mode; sign-off times
them, and its shift-mode hold is +10.3 ps at SS and +6.1 ps at FF.
