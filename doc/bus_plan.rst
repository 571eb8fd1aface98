Bastidon-TXC bus plan
=====================

The long buses of ``txc`` run between the west region, the SRAM band and the
east region, and each has a fixed number of register stages, so that both
latencies stay as stated in *Bastidon-TXC specification*, section Latency
plan. This plan designs every bus between regions from the floorplan: where
its stations stand, the span and routed length that those positions allow,
the layers it uses and the repeaters it may have. The figures are derived
from the floorplan settings, never measured on a layout, and a layout is
checked against them.

Floorplan figures
-----------------

The plan starts from the frozen outline and the SRAM band settings of the
flow (*Bastidon-TXC specification*, section Floorplan).

====================================  ==========================
figure                                value
====================================  ==========================
die                                   226.314 x 102.870 um
core                                  1.080 to 225.234 um (x),
                                      1.080 to 101.790 um (y)
centre line between the port halves   y = 51.435 um
SRAM band                             79.534 to 200.574 um
slot (channel and SRAM)               15.130 um, 6.200 + 8.930
SRAM rows                             port 0 from y = 59.784 um,
                                      port 1 up to y = 43.104 um
====================================  ==========================

Regions
-------

Every station group is bound to a region, a box in die coordinates. The port
halves overlap by 5 um about the centre line, because the centre channel
between the SRAM rows carries the request and level nets and holds registers
of both ports. The table ``doc/bus_plan_regions.csv`` gives every box.

=============  ===============================================================
region         extent
=============  ===============================================================
PIN_WEST,      the west and east die edges, in the port's half
PIN_EAST
INPUT          the first 20 um of the core beside the west pins, in the
               port's half, since each client input register serves one pin
WEST           the west region, from the core edge to the SRAM band
MOUTH          the west region and the first slot, where the compare arrays
               meet the table strip at the band's mouth
NORTH          the top 25 um of the core up to the second slot, under the
               AXI pins
BAND           the SRAM band in the port's half, with 1 um west of it
SLOT           the slot of the register's own column (its channel, and the
               part of the centre channel beneath its SRAM)
EAST           the east region and the last slot, in the port's half, since
               column 7's read pins face into the last channel
CORE           the whole core, for groups that no floorplan feature bounds
=============  ===============================================================

Segments
--------

A segment runs from one station group to the next. A station group is a set
of registers, SRAMs or pins, named by a pattern in which ``*`` is the only
wildcard. The table ``doc/bus_plan.csv`` has one row a segment.

.. csv-table::
   :file: bus_plan.csv
   :header-rows: 2

Columns: the bus, the port (``both`` for a bus shared by the ports), the
segment, its width in bits, the two station groups and their regions, the
layers that its wires may use, the least routed length a bit on M5 to M7, the
largest number of repeaters, the span and the largest routed length a bit,
both in um.

Stations
~~~~~~~~

The pins are set by the pin stage and the SRAMs by the SRAM stage, both at
positions that the floorplan fixes. The write registers of each column are
moved into their own channel after global placement, where the global placer
had pulled them across their SRAM into the next channel east. Every other
station is placed by timing-driven global placement between ends that the
floorplan fixes: read station 1 between the SRAM pins and the east pins, the
input registers beside the west pins, the level station between the buffer
controller and the fill engine.

Two ways of binding the stations in the placer were tried on the placed
database of run full-pass-2 and abandoned. A region that held read station 1
of port 0 in the east region made global placement diverge (GPL-0305), and
legalizing the read stations into such regions after global placement left
1,637 cells unplaced (DPL-0036). The placement stage therefore checks every
station group against its region by query and stops the flow when one lies
outside it. The buffer controller's registers, the fill engine's mode
registers and the level register have no fixed end and are not bound
(region CORE).

Spans and lengths
~~~~~~~~~~~~~~~~~

The span is the Manhattan distance between the centres of the two regions.
The planned length is the largest Manhattan distance between a point of one
region and a point of the other, with 25% added for detours, which bounds
every bit of a point-to-point bus. It is an upper bound, not an estimate, and
it is loose wherever a region is large. The stations and repeaters carry the
plan's detail.

Layers
~~~~~~

The route stage gives every signal M1 to M7 (M2 to M7 for routing, M1 for
pin access) and M8 and M9 only to the grid. Over the SRAMs only M5 to M7 are
free, because the SRAMs block M1 to M4. The segment ends use M1 (cell pins),
M4 (SRAM pins) and M4 or M6 (block pins). OpenROAD takes no layer range for a
single net, and a non-default rule sets only widths and spacings, so the
router cannot be told a bus's layers. The plan therefore holds every segment
to the signal layers, and the read bus from the SRAMs to read station 1 to a
least length on M5 to M7. A bit of column c leaves the west edge of its SRAM
and crosses SRAMs c to 7, 4.5 SRAM widths (40.2 um) on average over the
columns, so at least 36.2 um a bit must lie on M5 to M7 (a tenth is left for
the column 7 bits that turn in the last channel).

Repeaters
~~~~~~~~~

A repeater is a buffer, an inverter or a delay cell on a segment's nets
between its two stations. Each segment has a budget:

=================================  =========  ================================
segment                            a bit      reason
=================================  =========  ================================
pins to input register             3          one input buffer, up to two hold
                                              cells for the zero minimum input
                                              delay against the clock tree
input register to descrambler      1/4        hold cells only
descrambler to compare arrays      4          fan-out tree to 48 compare bits
table to arrays and read data      1          fan-out to four arrays and the
                                              read multiplexer
entry to write registers           1          fan-out to eight columns
request to address selects         1          fan-out to eight columns
SRAM to read station 1             0          none: repair may not touch the
                                              nets (don't-touch in the clock
                                              tree, route and ECO stages)
read station 1 to 2                1/4        hold cells only
read station 2 to output register  1/2        hold cells and the parity check
output register to pins            2.5        an inverter after the flop's QN,
                                              an output buffer and hold cells
level segments                     2          hold cells
counters to core read register     1          a hold cell a bit
core read register to read data    1          one buffer a bit
=================================  =========  ================================

The delay cells that hold repair puts on the SRAM inputs for the SRAM hold
margin (*Bastidon-TXC specification*, section Sizes and margins) stand
between the write registers and the SRAMs, which is no segment of this plan.

Wire delay
~~~~~~~~~~

With the kit's wire figures for M5 (19.3 ohm and 0.172 fF a um), the longest
read bit (column 0 of a port to read station 1, about 140 um) has an Elmore
delay of about 32 ps, and a typical one (70 um) 8 ps, against the 1 ns cycle
from the SRAM's clock to read station 1. The request bus to the address
selects (up to about 120 um on M4 to M6) has about 26 ps. The broadcast buses
(descrambler to compare arrays, table to arrays) are buffered in steps well
under 50 um. No segment's wire delay is more than a few percent of its cycle.

Check
-----

``make check-bus-plan`` runs ``scripts/check_bus_plan.tcl`` on the final
database. It first checks that the database's core and SRAM band are the
plan's. For each segment it prints one line for the stations (every pattern
must match and every member must lie in its region, a write register in the
slot of its own column), and on a routed database one line each for the
repeaters (at most the budget), the layers (within the planned set), the
length on M5 to M7 where planned and the routed length a bit (at most the
planned length). The placement stage runs the same check on the stations
alone and stops on a failure. On a database without routed wires the full
check prints ``FAIL routing: not routed``, which fails it.

The check was seen to fail on two deviations of the final layout of run
full-pass-2: read station 1 of port 0 moved 20 um west (``FAIL read, port 0,
SRAM to read station 1 stations``, 99 registers outside EAST0), and one
buffer added on a read bus net (``FAIL read, port 0, SRAM to read station 1
repeaters``). Both are planted faults of the release run
(``tests/faults/bus_plan_station_moved.tcl``, ``bus_plan_repeater.tcl``).
On that same layout it failed without any fault: 104 write registers of port
0 and 206 of port 1 stood outside their own slot, which led to the write
register move in the placement stage.

``make measure-bus-plan`` writes each segment's planned and measured figures
side by side into ``build/own_checks/bus_plan_measured.csv``. A run's record
keeps that file; a measurement never rewrites the plan. ``make bus-plan``
writes the two tables again from the floorplan settings.

Changes
-------

A change of the plan needs a reason from a report, as an RTL change after the
freeze does, and is listed here.

=========  ===================================================================
commit     change
=========  ===================================================================
af7bfbf    Plan designed from the floorplan; it replaces the figures measured
           on the final database of run full-pass-2.
c2d2ee3    Counters to core read register: budget 576, one a bit, for 288.
           The final database of run closure-1 has 346 hold delay cells
           (HB4xp67) and 4 buffers on this segment, 232 repeaters in run
           full-pass-2, so the budget's reason (fan-out only) was wrong.
=========  ===================================================================
