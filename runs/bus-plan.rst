Bus plan from placed stations
=============================

Release 1.0 planned each bus segment's routed length as an upper bound, the
largest distance between two regions plus 25%, and the routed database of
run closure-1 used 4 to 50 times less (review row R23). These runs replace
that plan with stations placed by script before global placement and a
length planned for every bit from the positions of its two ends
(*Bastidon-TXC bus plan*). The RTL, the frozen outline and the pin order are
those of release 1.0.

Run bus-plan-1
--------------

Commit 01dca80, built from the power grid stage of release 1.0 on 8 threads
(placement to GDS in the working tree). Station registers stood beside their
pins and SRAM pins: read station 1 and the entry station level with the
SRAM's output and data pins, four registers a row.

Placement read +70 ps of setup slack at SS (release 1.0: +74 ps) and no slew
or capacitance violation. The first placements taught three things, each
fixed before this run:

* Timing-driven global placement keeps the buffers of its own repair, so
  the kept segments must be don't-touch before it, not only after the port
  buffers (5 buffers had appeared on a read bus).
* A kept net also carries scan links and the buffer controller's own use of
  the sequence and dropped markers, up to 126 um away, which gave 339 ps of
  slew at placement. Loads off the planned chains farther than 25 um from
  the driver now sit behind a buffer beside it (557 nets).
* The level bus, about 125 um, had 339 ps of slew from its register; it now
  has one planned repeater a bit at its middle.

The descrambled registers first stood level with their own input bit, and
the placement estimate of that segment came to 17.6 um a bit against 4.2
planned, because the XOR gates sat between three taps up to 58 bits apart.
They now stand level with the middle tap, where the XOR gates belong
(20.1 um estimated, 20.6 planned).

Global routing had no overflow and 547,914 um of wire (run closure-1:
495,465 um). The check on the routed database (``build/flow/route``):

==========================================  ==========  ==========  ==========  ==========
segment, port 0                             mean plan   mean        longest     longest
                                                        routed      plan        routed
==========================================  ==========  ==========  ==========  ==========
input register to descrambler               20.57       20.58       31.97       33.32
entry station to column write registers     64.01       86.69       121.16      247.32
request register to SRAM pins               133.68      146.28      193.75      233.80
SRAM to read station 1                      70.62       94.17       126.34      246.27
read station 1 to read station 2            31.01       30.31       55.59       53.56
level register to level station             132.94      135.23      132.94      165.76
==========================================  ==========  ==========  ==========  ==========

The read and entry buses missed by 28% to 35% on average and by up to twice
on the longest bit, and 23 to 29 bits a segment left M5 to M7 over the
SRAMs::

  FAIL read, port 0, SRAM to read station 1 mean length: 94.17 um routed, 70.62 planned (+33.3%)
  FAIL read, port 0, SRAM to read station 1 layers: wires on M2 M3 M4 M5 M6 M7,
       249 of 272 bits on M5 to M7 over the SRAMs, ...

The 272 read bits of a port, held at their SRAM pins' heights, need 272 M6
tracks in the 18 um of the pin group, which has 282 between the grid's
straps; the entry bus fills the data pins' 18 um the same way. The router
spread the bits into other heights and round the SRAMs. The fix gives every
column and bit a height of its own across the whole 42 um SRAM row, shared
by the entry bit to a column and the read bit from it (commit 091c1a5).

The ECO stage read 712 pins over the 320 ps slew limit on extracted
parasitics, all but a few on the entry bus, whose kept nets ran up to 247 um
from a SDFHx1 register (671 ps at worst)::

  routed, extracted
  max slew violations 712, max capacitance violations 0
  _49597_/B                             320.00  671.54 -351.54 (VIOLATED)

The entry station now uses SDFHx4 (commit f809e21). The clock tree stage
also put the four ungated port registers at the east edge, the request and
output valid registers, up to 46.8 ps after the mean arrival at SS, against
the 50 ps that sign-off allows: the tree builder hung them on a leaf buffer
in the band, over 100 um away. Each port register more than 20 ps late now
gets a clock buffer of its own from the tap that brings it nearest the mean
(-15.4 to +11.6 ps in a trial of the clock tree stage on this placement).

Run bus-plan-1 was not taken to sign-off.

Run bus-plan-2
--------------

Commit f809e21, from a clean clone on 8 threads, stopped after the route
stage when the counters were found in the band (below). Read station 1 and
the entry station stood at one height a column and bit across the SRAM row,
and the entry station used SDFHx4. Placement read +61.7 ps and no slew or
capacitance violation, the clock tree stage put the port registers from -6.4
to +12.5 ps of the mean at SS, and global route found no overflow with
544,681 um of wire. Detailed routing ended with no violation.

The spread bits did not cure the detours. On the routed database the read
bus of port 0 came to 90.33 um a bit against 81.85 planned (+10.4%) and
its longest bit to 234.13 um against 150.76 (+55.3%); the entry bus of port
0 to 90.13 against 70.74 (+27.4%). The worst entry bit ran 227.7 um on its
first net between x 74.0 and 188.2 and y 53.0 and 89.1, down into the
band's centre channel and back. M6 over the SRAMs is not full: at x = 181
um, over column 6 of port 0, 230 M6 wires cross the row, at most 15 in any
2 um of its 31 tracks. The cause was not found. Two other
faults showed: hold repair had put one BUFx2 on a kept entry bit, which the
check took for a repeater (hold repair's cells are now counted by their
names), and the placement picture showed the counters in the band's centre
channel, whose read-back would cross into the west region. The counters and
then the classifier's output registers are now placed by script in the
west region (commit 2d7731b).

Run bus-plan-3
--------------

Commit 1539121 (the counters and the classifier's output registers placed
by script, the far clock sinks on buffers of their own), from a clean clone
on 8 threads with ``make signoff THREADS=8 SIGNOFF_ARGS="--release
--record"``. Placement read +73.9 ps with 594 side buffers; the clock tree
stage +31.4 ps setup and +15.0 / +10.0 ps hold at SS / FF after repair. The
route stage stopped after 39 minutes, when global routing had spent its 100
congestion passes::

  Total          2682657        897973           33.47%             6 /  0 / 1257
  [INFO GRT-0018] Total wirelength: 619420 um
  [ERROR GRT-0116] Global routing finished with congestion.

Global routing of the same clock tree database without congestion passes
(``global_route -congestion_iterations 0 -allow_congestion``) gave 3,731
overflowed GCell edges, all horizontal and all between x = 80 and 125 um:
over SRAMs 0 and 1 of each port, where M6 is the only horizontal layer, and
at the band's mouth. The nets in those GCells were the entry bits, the read
bits of the first columns and the side nets of the entry bits
(``bus_side_net_*``): each entry bit's load on its column's parity gate,
beside the column's write register, had been moved behind a buffer at the
entry station, so that every entry bit crossed the band twice. Over SRAM 0
that is 238 entry bits, 238 side nets and 34 read bits on M6, against about
7 tracks a 0.57 um GCell.

A side load near a chain load now stays on the net (commit cf7ea62). On the
placement and clock tree of that commit, built on 4 threads in a separate
work tree, side buffers fell from 594 to 81, placed HPWL from 390,658 to
359,959 um, placement slack stayed +73.9 ps, and global routing without
congestion passes overflowed 183 GCell edges, at the band's mouth; with
them it converged in 11 passes (1 min 22 s) with no overflow.

On that global route the entry and read bits' guides still reached into
the centre channel between the two SRAM rows: the bounding box of a bit's
guides, summed over its nets, came to 8% to 10% over its pins' bounding box
on the entry bus and 6% to 8% on the read bus, up to 38 um more on single
bits (port 0 read bits at y = 94 um with guides down to y = 54 um). A trial
that cut the centre channel's capacity (region adjustments 0.8, 0.5, 0.7
and 0.5 on M2, M3, M4 and M6 over x 95 to 200 um, y 44 to 59 um) had not
converged after 33 congestion passes (13 minutes) and was stopped; the
channel carries the buffer controller's and the fill engine's own wiring.
