Bastidon-TXC bus plan
=====================

The long buses of ``txc`` run between the west region, the SRAM band and the
east region, and each has a fixed number of register stages, so that both
latencies stay as stated in *Bastidon-TXC specification*, section Latency
plan. This plan lists every bus between regions with its width, its pipeline
stations, the layers it may use, its repeaters and its length. The table that
the bus plan check reads is ``doc/bus_plan.csv``, one row a segment, with the
stations named as in the database.

.. note::

   Every figure in the table was measured on the final database of run
   full-pass-2 (record *Full pass: routing, GDS and the whole sign-off*) by
   ``make measure-bus-plan``, after the clock tree, timing repair, detailed
   routing and the ECO. The first version of this plan was measured on the
   placed database; the routed figures replaced it.

Segments
--------

A segment runs from one station group to the next. A station group is a set
of registers, SRAMs or pins, named by a pattern in which ``*`` is the only
wildcard (``u_port0.u_read.station1_data_q[*]_reg``). Segments of the two ports
are alike, and each has a row of its own.

.. csv-table::
   :file: bus_plan.csv
   :header-rows: 1

Columns: the bus; the port (``both`` for a bus shared by the ports); the
segment; its width in bits; the first and the second station group; the
metal layers that its routed wires use; the repeaters between the two
station groups; the span and the routed length a bit, in um.

The table bus also carries the table's words to the AXI read data, through
the register read multiplexer. It is one segment because the same nets feed
the compare arrays and the multiplexer. The counters reach the AXI read data
through the core read register, a station on ``clk``, so that the crossing to
``axi_clk`` starts from one 32-bit register.

Stations and latency
--------------------

Every station is a register stage that the latency plan counts, at the edges
given there.

==========  ========================================  ==================
bus         stations                                  edges
==========  ========================================  ==================
client      input register, descrambled pair, class   1 to 3
            register
entry       entry register, column write register     5 to 6
request     request register, SRAM address            1 to 2
read        read station 1, read station 2, output    3 to 5
            register
level       level register, level station, mode       3 to the decision
            registers
readback    core read register, read data register    1, then the read
                                                      data edge
==========  ========================================  ==================

Layers and repeaters
--------------------

The router is given M1 to M7 for every signal; M8 and M9 carry only power.
Over the SRAMs only M5 to M7 are free, because the SRAMs block M1 to M4. The
layers column lists the layers that each segment's routed wires use, and the
check holds a routed database to exactly that set.

A repeater is a buffer, an inverter or a delay cell on a segment's nets
between its two stations. The counts include the port buffers (one input
buffer a bit on the client buses; on the east pins one inverter after each
register's QN and one output buffer a bit) and the hold buffers that timing
repair put after the clock tree and at global route, which are most of the
repeaters on the entry, table and readback rows.

Lengths
-------

Two lengths are given for each segment, both in um:

* span: the Manhattan distance between the centres of the two station groups
  (pins at the centre of their shapes, cells and SRAMs at the centre of their
  outline);
* length: the routed wire length of every net that leaves the first station
  group, followed through its repeaters, divided by the width.

The check holds a routed database to the planned length within 10%. On a
database without routed wires the measurement writes the sum of the
half-perimeters of the same nets instead, a lower bound of the routed length;
the first version of the plan held those.

Check
-----

``make check-bus-plan`` runs ``scripts/check_bus_plan.tcl`` on the final
database, or on the routed database before it exists. For each segment it
prints one line for the stations (every pattern must match an instance or a
pin) and, on a routed database, one line each for the repeaters (exactly the
planned count), the layers (exactly the planned set) and the length (within
10%). On a database without routed wires it prints ``FAIL routing:
not routed``, which fails the check. ``make measure-bus-plan`` writes the rows
again with the figures of a database, in ``build/own_checks/bus_plan.csv``;
the plan's table is that file without its two comment lines. The check was
seen to fail on a plan that names a register the database lacks (planted
fault ``bus_plan_station``, run only in a release run because it needs the
final database).
