Bus plan, second attempt
========================

Release 1.1 met its bus plan on the entry and read buses but listed 21
figures as misses (record *Bus plan from placed stations*, review rows R24
to R27). These runs are the second designed attempt at the misses whose
cause lay in the plan: the logic inside the request, level and descrambler
segments, which the plan left to the placer, and the bits that left M5 to M7
over the SRAM row. Every run was built on 8 threads from the power grid
stage of release 1.1, whose inputs are unchanged, except run h4-layers (4
threads, on release 1.1's clock tree database).

Logic placed by script
----------------------

Run bus-plan-7 (commit 567c3be) placed the 596 cells on a path from each of
the three segments' first station to its ends by script, after the
stations, and planned those segments leg by leg through them (*Bastidon-TXC
bus plan*, section Logic inside segments). The cells were fixed for global
placement only. At placement, per net Manhattan, the three segments came
within -4.5% and +2.7% of the new plan, with setup +72.2 ps at SS. On the
routed database the request closed (means -2.2% and -1.9%), but
legalization and repair after global placement had moved the cells by 0.2
to 0.7 um on average, up to 2.7 um, and each move lengthened two legs of a
chain:

=====================================  ==========  ==========
segment, routed against plan           port 0      port 1
=====================================  ==========  ==========
level station to fill engine, mean     +16.0%      +31.9%
level station to fill engine, longest  +21.7%      +24.4%
descrambler, longest bit               +7.2%       +16.8%
=====================================  ==========  ==========

The run was stopped in the ECO. Making the cells don't-touch as well stopped
timing-driven global placement::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_47267_/C' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net _26848_

so in run bus-plan-8 (commit 6d417cc) the cells stay fixed through the
flow without don't-touch, each with its own width kept free beside it.
A trial repair with a 300 ps setup margin sized 12 of the 596 fixed cells
up in place, so a cell that grows past its room is released to the
legalizer before it runs; none did in any run. The XOR gates moved 1 um
into the box of their bit's ends. Placement read +107.4 ps, the final
database +59.1 ps of setup and +20.7 / +6.0 ps of hold at SS / FF, and the
request, level and descrambler segments met the plan on both ports (level
mean +0.0% and +3.8%, longest -0.1% and +5.3%).

Layers over the SRAMs
---------------------

Run h4-layers tried the means of holding the entry and read bits on M5 to M7
on release 1.1's clock tree database, judged on the global routes (bits
short of their planned crossing, entry and read, ports 0 / 1):

==========================================================  ==========  ==========  =========
method                                                      entry       read        overflow
==========================================================  ==========  ==========  =========
none (release 1.1)                                          1 / 4       28 / 28     0
M2 and M4 taken out of strips beside the rows               0 / 1 best  0 / 2 best  0
``set_nets_to_route`` on M5 to M7, then the rest            1 / 4       28 / 28     0
bus routes read back with ``read_global_route_segments``    0 / 0       0 / 0       435, unseen
nets rebuilt in an incremental window on M5 to M7           0 / 0       0 / 0       0
==========================================================  ==========  ==========  =========

A region adjustment leaves a region's first and last GCell rows at one
track whatever the adjustment, so the strips only moved the detours outward.
``set_nets_to_route`` routes the bus alone on M5 to M7, but the incremental
window routes nothing more, and a second full ``global_route`` routes the
bus again on every layer. ``read_global_route_segments`` loads the routes
without their usage (the next report reads ``Total 3060658 0 0.00%``), so
overflow is not seen. The incremental router reroutes only nets whose pins
have changed, so the chosen method rebuilds each bus net under its own name
inside the window, with the signal layers set to M5 to M7 (commit 14568e6).
It rerouted 2,157 nets, no other net's route changed, and on the detailed
routes every entry and read bit crossed the SRAMs on M5 to M7. With M6 full
along the row, three long scan links lost slew, and the ECO's slew repair,
which may use the delay cells freed for hold repair, made two of them worse
(394 and 391 ps against 320), so the delay cells are kept out of it (commit
118e74a).

Clock tree and the complete flow
--------------------------------

Run bus-plan-9 (commit 519312e) added the counters' event registers to the
stations, the far register groups' clock drivers and the setup margins of
record *Setup margin and port skew of release 1.1*. Placement read
+123.9 ps and the final database +45.6 ps. At the clock tree stage the
request and output valid registers of port 0, at the north-east corner,
clocked 68.6 ps after the mean: they hung on a wire repeater of
``repair_clock_nets``, whose net the far register search did not take
(fixed in commit 7c62634). Its clock tree, routed again with the band's nets
on M5 to M7, held every entry and read bit on M5 to M7, but in the ECO a pin
without access stopped the first detailed route (DRT-1231) and the retry
kept 420 violations through 60 iterations::

  [ERROR DRT-1231] Pin u_port1.u_fill.skid_blk0_q\[30\]_reg/D does not have access point
  [ERROR FLW-0101] detailed route left 420 violations after the ECO

The ECO now routes every signal net again from its guides when the
incremental route leaves violations (commit 2033f20); run bus-plan-10 did
not need it.

Run bus-plan-10 (commit 8d485e7) has every change:

=============  ========  ==================================================
stage          minutes   result
=============  ========  ==================================================
place          2.5       setup +123.9 ps; 4,290 stations and 596 logic cells
                         at the plan's positions
cts            3.3       87 far registers on 14 buffers, 1 repeater removed;
                         ``clk`` port registers -16.4 to +28.4 ps of the
                         mean, scan ports included
route          14.2      2,272 band nets routed again on M5 to M7, no
                         overflow, 505,503 um; setup +30.7 ps, hold +17.9 /
                         +9.6 ps after repair; 0 violations
eco            9.0       10 new cells, 1,195 nets routed again, 0
                         violations; setup +47.9 ps, hold +7.0 / +7.0 ps
final          1.8       GDS and layout picture
=============  ========  ==================================================

Planned against routed
----------------------

Mean and longest bit, planned / routed in um, on the final databases of run
release-1.1 and run bus-plan-10 (whose final database the release run of
release 1.2 rebuilt byte for byte, record *Release 1.2*), from ``make measure-bus-plan``
(``runs/bus-plan/release-1.1_measured.csv`` and
``runs/bus-plan/bus-plan-10_measured.csv``). The plan of the request, level
and descrambler segments changed between the two.

=========================================  ====  ========================  ========================  ========================  ========================
segment                                    port  mean, release 1.1         mean, bus-plan-10         longest, release 1.1      longest, bus-plan-10
=========================================  ====  ========================  ========================  ========================  ========================
client, pins to input register             0     3.63 / 3.31 (-8.8%)       3.63 / 3.76 (+3.6%)       3.70 / 4.97 (+34.3%)      3.70 / 7.91 (+113.8%)
client, input register to descrambler      0     20.55 / 20.74 (+0.9%)     22.88 / 23.05 (+0.7%)     31.98 / 36.37 (+13.7%)    40.18 / 40.13 (-0.1%)
entry, entry station to write registers    0     70.74 / 66.78 (-5.6%)     70.74 / 67.78 (-4.2%)     139.85 / 130.07 (-7.0%)   139.85 / 131.38 (-6.1%)
request, pin to request register           0     2.75 / 4.93 (+79.3%)      2.75 / 4.72 (+71.6%)      2.75 / 4.93 (+79.3%)      2.75 / 4.72 (+71.6%)
request, register to SRAM pins             0     133.68 / 153.09 (+14.5%)  136.75 / 131.69 (-3.7%)   193.75 / 200.64 (+3.6%)   199.17 / 194.48 (-2.4%)
read, SRAM to read station 1               0     81.85 / 79.14 (-3.3%)     81.85 / 78.30 (-4.3%)     150.76 / 156.06 (+3.5%)   150.76 / 144.66 (-4.0%)
read, read station 1 to read station 2     0     28.11 / 27.54 (-2.0%)     28.11 / 27.52 (-2.1%)     57.29 / 54.20 (-5.4%)     57.29 / 54.21 (-5.4%)
read, read station 2 to output register    0     4.95 / 4.84 (-2.2%)       4.95 / 4.85 (-2.0%)       6.91 / 7.56 (+9.4%)       6.91 / 7.40 (+7.1%)
read, output register to pins              0     3.76 / 4.15 (+10.4%)      3.76 / 4.18 (+11.2%)      4.73 / 6.47 (+36.8%)      4.73 / 7.03 (+48.6%)
level, level register to level station     0     132.94 / 126.96 (-4.5%)   132.94 / 125.79 (-5.4%)   132.94 / 133.29 (+0.3%)   132.94 / 128.70 (-3.2%)
level, level station to fill engine        0     11.29 / 26.65 (+136.0%)   22.99 / 23.37 (+1.7%)     17.49 / 33.72 (+92.8%)    30.39 / 31.19 (+2.6%)
client, pins to input register             1     3.63 / 3.35 (-7.7%)       3.63 / 4.18 (+15.2%)      3.70 / 6.12 (+65.4%)      3.70 / 8.44 (+128.1%)
client, input register to descrambler      1     20.54 / 21.06 (+2.5%)     23.01 / 23.29 (+1.2%)     31.98 / 34.45 (+7.7%)     40.16 / 40.66 (+1.2%)
entry, entry station to write registers    1     70.73 / 67.51 (-4.6%)     70.73 / 68.03 (-3.8%)     139.85 / 139.71 (-0.1%)   139.85 / 129.93 (-7.1%)
request, pin to request register           1     2.74 / 4.08 (+48.9%)      2.74 / 4.15 (+51.5%)      2.74 / 4.08 (+48.9%)      2.74 / 4.15 (+51.5%)
request, register to SRAM pins             1     104.73 / 125.96 (+20.3%)  107.55 / 104.43 (-2.9%)   165.18 / 156.84 (-5.0%)   169.35 / 161.36 (-4.7%)
read, SRAM to read station 1               1     81.84 / 79.64 (-2.7%)     81.84 / 78.26 (-4.4%)     150.74 / 152.96 (+1.5%)   150.74 / 140.68 (-6.7%)
read, read station 1 to read station 2     1     31.17 / 30.31 (-2.8%)     31.17 / 30.28 (-2.9%)     65.51 / 62.30 (-4.9%)     65.51 / 62.59 (-4.5%)
read, read station 2 to output register    1     4.96 / 4.76 (-4.0%)       4.96 / 4.73 (-4.6%)       6.91 / 7.86 (+13.7%)      6.91 / 7.13 (+3.2%)
read, output register to pins              1     3.76 / 3.65 (-2.9%)       3.76 / 3.64 (-3.2%)       4.73 / 5.54 (+17.1%)      4.73 / 6.88 (+45.5%)
level, level register to level station     1     132.94 / 127.60 (-4.0%)   132.94 / 126.01 (-5.2%)   132.94 / 130.71 (-1.7%)   132.94 / 126.80 (-4.6%)
level, level station to fill engine        1     11.29 / 27.10 (+140.0%)   24.38 / 26.19 (+7.4%)     17.49 / 39.46 (+125.6%)   34.36 / 37.98 (+10.5%)
=========================================  ====  ========================  ========================  ========================  ========================

The percentages are taken from the rounded figures. Over the SRAMs,
release 1.1 left 1 and 4 entry bits and 27 and 28 read bits off M5 to M7;
run bus-plan-10 leaves 2 entry bits a port and no read bit.

What still misses
-----------------

Run bus-plan-10 has 13 listed misses (``doc/bus_plan_misses.csv``), each
with the figures of both attempts:

* The short segments at the pins, 10 figures. The longest pin bits grew
  (client pins to the input registers +114% and +128%), since the XOR gates
  and their room now fill the rows beside the input registers and the
  port buffers find their sites further off. The plan adds no pin-access
  term (*Bastidon-TXC bus plan*, section Lengths).
* Two entry bits a port, both to column 5, leave M5 to M7 for 1 to 6 um:
  hold repair put a delay cell on each in column 2's channel at x 114.5 um,
  and the bit drops to the cell's M1 pin there. Their global routes held
  M5 to M7 over the whole row.
* The longest level bit of port 1 routes 37.98 um against 34.36 um
  (+10.5%). The comparison cells stand exactly where planned, but the legs
  between them, in a cluster of about 3 by 2 um, route up to a quarter over
  their Manhattan distance.

Not done: hold cells on the entry bus held to the chain's ends, and a
pin-access term from the west and east edges' own pins, which the plan may
not take from the nets it is checked on.
