Bastidon-TXC integration notes
==============================

``txc`` is a flat hard block on ASAP7 that the muxponder places three times,
one instance for each pair of 128GFC clients on the 800G line. An instance
takes its two clients on the west edge and serves the OTN mapper on the east
edge. Its register interface, scan, clock and reset pins are on the north
edge. Port and register behaviour is given in *Bastidon-TXC interface*, and the
design behind it in *Bastidon-TXC specification*. Release 1.5 is ECO 2 on
ECO 1's layout, which is itself ECO 1 on release 1.3's: an unmapped register
address answers SLVERR (*Bastidon-TXC interface*, section Registers), and
both ports stop while the register side is in reset (section Resets and
enables). The ports, pins, pin order, outline and clock tree are release
1.3's.

Figures that a new run of the block can change are kept in the tables below,
each named with the run that gave it. The power pin, edge distance, clock,
power, scan chain, SRAM slack and margin tables are those of ECO 2's
layout, which release 1.5 hands off (run release-1.5, record *Release 1.5*),
written by ``make handoff`` into ``build/handoff/integration_figures.rst``. The read-back
table comes from the same run. SS is 0.63 V and 100 C, TT 0.7 V and 25 C, FF 0.77 V and 0 C.

Outline and placement
---------------------

The die is 226.314 um wide (west to east) and 102.870 um tall, 2.2:1, with its
origin at the lower left corner. The core, which holds every row, tap and SRAM,
lies 1.080 um inside the die on all four sides. The outline and the pin order
were frozen with the RTL (record *RTL freeze*).

Every instance is placed in orientation R0, so that the client pins face the
receive path to the west and the mapper pins face the mapper to the east. MY
and R180 would swap those edges. MX keeps them, but then no origin puts both
the M4 pins and the M6 pins on the kit's tracks, and the detailed router cannot
always reach a pin that lies between tracks. In R0 every signal pin is on a
track of its layer when the instance origin is at an x that is a multiple of
0.048 um and a y that is a multiple of 0.192 um, with the kit's track offsets
at the chip's origin.

Signal pins
-----------

Signal pins are rectangles 0.4 um deep at the die edge. They are 0.024 um wide
on M4 and 0.032 um wide on M6 along the west and east edges, and 0.024 um wide
on M5 along the north edge. The south edge has no pins.

On the west and east edges each port holds one half of the edge, port 0 the
north half. Its pins run from north to south in the order of the table below.
Neighbouring pins alternate between M4 and M6, starting with M4 at the north
end of each half, so each layer carries every second pin. The pitch along the
edge is about 0.379 um on the west and 0.184 um on the east. The north pins are
on M5, from west to east in the order of the table, at about 0.448 um, and lie
west of the SRAM band.

=====  ===================================================  ====  ==========  ==================
edge   ports in order                                       pins  layers      span (um)
=====  ===================================================  ====  ==========  ==================
west   ``c0_valid``                                         1     M4          y 101.628
west   ``c0_blk0[0]`` to ``[65]``                           66    M6, M4      y 101.264 to 76.620
west   ``c0_blk1[0]`` to ``[65]``                           66    M6, M4      y 76.240 to 51.660
west   ``c1_valid``                                         1     M4          y 51.276
west   ``c1_blk0[0]`` to ``[65]``                           66    M6, M4      y 50.896 to 26.268
west   ``c1_blk1[0]`` to ``[65]``                           66    M6, M4      y 25.936 to 1.308
east   ``m0_req``, ``m0_valid``                             2     M4, M6      y 101.724, 101.520
east   ``m0_blk[0]`` to ``[256]``                           257   M4, M6      y 101.340 to 54.300
east   ``m0_mark[0]`` to ``[6]``                            7     M6, M4      y 54.160 to 53.008
east   ``m0_par[0]`` to ``[7]``                             8     M4, M6      y 52.860 to 51.536
east   ``m1_req``, ``m1_valid``                             2     M4, M6      y 51.372, 51.216
east   ``m1_blk[0]`` to ``[256]``                           257   M4, M6      y 50.988 to 3.948
east   ``m1_mark[0]`` to ``[6]``                            7     M6, M4      y 3.792 to 2.704
east   ``m1_par[0]`` to ``[7]``                             8     M4, M6      y 2.460 to 1.232
north  ``s_axi_awvalid``, ``awready``, ``awaddr[11:0]``     14    M5          x 1.308 to 7.164
north  ``s_axi_wvalid``, ``wready``, ``wdata[31:0]``,       38    M5          x 7.596 to 24.204
       ``wstrb[3:0]``
north  ``s_axi_bvalid``, ``bready``, ``bresp[1:0]``         4     M5          x 24.636 to 25.980
north  ``s_axi_arvalid``, ``arready``, ``araddr[11:0]``     14    M5          x 26.412 to 32.268
north  ``s_axi_rvalid``, ``rready``, ``rdata[31:0]``,       36    M5          x 32.700 to 48.396
       ``rresp[1:0]``
north  ``scan_en``                                          1     M5          x 48.828
north  ``scan_in[0]`` to ``[31]``                           32    M5          x 49.308 to 63.180
north  ``scan_out[0]`` to ``[31]``                          32    M5          x 63.660 to 77.532
north  ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``       4     M5          x 78.012 to 79.356
=====  ===================================================  ====  ==========  ==================

Spans give pin centres. Buses within a row are in bit order, lowest bit first.
Every pin with its layer and centre is listed in ``runs/rtl-freeze-pins.csv``,
the pin order of record *RTL freeze*, which sign-off compares with the final
layout of every run.

Power pins
----------

``VDD`` and ``VSS`` are brought out on M9 only, as vertical straps across the
core from south to north. The grid script places them from the core outline, so
they stay where they are while the outline is frozen. Each pin is the whole of
its strap.

Power pins of run release-1.5, as they stand in the final database:

===  =====  ======  ==========  =================  ================
net  layer  straps  width (um)  west edges x (um)  span y (um)
===  =====  ======  ==========  =================  ================
VSS  M9     12      1.600       3.280 + 19.44 n    1.071 to 102.080
VDD  M9     12      1.600       6.880 + 19.44 n    1.071 to 101.799
===  =====  ======  ==========  =================  ================

Here n runs from 0 to 11. Each net repeats every 19.44 um, and the VSS and VDD
straps of a pair are 2.0 um apart. Below them the block has its own M8 straps
on the same pitch, M7 pairs over every SRAM column and write channel and every
10.8 um elsewhere, M5 and M6 straps and the M1 and M2 rails, all inside the
core.

The block's IR drop was analysed with all 24 M9 straps held at the ideal supply
over their whole length. The chip's grid must therefore connect to every strap,
at several points along it. The abstract LEF obstructs M9 over the whole
outline, so a chip M9 strap cannot run onto the pins. The chip's grid reaches
them from the Pad layer above, through V9 vias where its horizontal straps
cross them.

Routing and keep-outs
---------------------

Signals use M1 to M7, and M8 and M9 carry the block's grid. The abstract LEF
obstructs M1 to M9 over the whole outline, so the chip routes nothing across
an instance. The only layer that the block leaves free is the kit's top layer,
Pad, which the chip's grid needs for the M9 pins.

Inside the outline, cells, rows and supply shapes stand at least 0.79 um from
the die edge, and only the signal pins reach it, so the block needs no
placement halo of its own. The nearest of each kind in the final database of
run release-1.5:

==============================  ==========  =====  ===========
objects                         least (um)  edge   nearest
==============================  ==========  =====  ===========
cells (fill and taps included)  1.080       south  ``_31368_``
rows                            1.080       west   ``ROW_1_1``
supply shapes (vias included)   0.790       north  ``VSS M9``
==============================  ==========  =====  ===========

Around each instance the chip must allow for the following:

* The client and mapper buses leave the west and east edges on M4 and M6,
  which are both horizontal, so each bit runs straight out of its pin on its
  own layer.
* The 175 north pins on M5 must turn onto horizontal layers just north of the
  edge. That takes about 175 horizontal tracks, which at half the M4 and M6
  tracks is a channel about 10 um high. Instances stacked north to south leave
  at least that much between the north edge of one and the south edge of the
  next.
* The outputs were signed off with the 4 fF load of the port budgets, which
  is a BUFx4 input (0.53 fF) and about 18 um of M4 or M6 wire (0.19 fF/um in
  the kit's RC). The first gate that each output drives must therefore sit
  within about 18 um of its pin.

Clocks
------

``clk`` runs at 1.0 GHz. ``axi_clk`` must be ``clk`` divided by two outside the
block, with its rising edges aligned with every second rising edge of ``clk``
at the block's pins. The block has no synchronizer between the two. Every path
between them (the table to the compare arrays, the counters to the AXI read
data) is a synchronous path of 1 ns. A free-running or independently generated
``axi_clk`` is not supported. In scan shift both clocks run at 100 MHz, again
with aligned rising edges.

The two trees start at adjacent north pins and are balanced to each other
inside the block. The hand-off Liberty models contain no arc between the two
clock pins, so chip timing on those models cannot see the paths between the
domains. The chip must hold the skew between the ``clk`` and ``axi_clk`` pins
of each instance within the margins of the table below, at both corners.

Port budgets count from the mean clock arrival at the block's port registers,
which are the registers that an input reaches, or an output leaves, through
logic alone. Each input and output delay in the block's constraints is set
against that mean at every corner. A 400 ps budget is therefore what the chip's
launch register has after its own clock edge, when that edge falls at the mean
arrival inside the block. Counting from the registers keeps the budgets apart
from the block's clock tree, since the chip then compares its own clock with
one arrival for each clock and corner rather than with every tap of the tree.
Sign-off holds every port register within 50 ps (``clk``) or 100 ps
(``axi_clk``) of the mean, so that one reference serves all of them.

Sign-off drives every input, the two clock pins included, from the BUFx4 of
the port budgets (see Port timing), and it takes the two clocks as aligned at
the inputs of those drivers, not at the pins. Into the large ``clk`` pin the
driver takes about 19 ps at SS, and into ``axi_clk`` under 2 ps (driver rows
of the table), so in the timed case ``axi_clk`` reaches its pin first. Every
timed clock figure of the table counts from the drivers' inputs. From the
pins, the insertion delay of each clock is about its mean arrival less its
driver row. At the pins, ``axi_clk`` may be later than ``clk`` by the first
skew row less the difference of the driver rows, and earlier by the second
skew row plus that difference.

The chip must balance each instance's ``clk`` and ``axi_clk`` pins as sinks
with that insertion delay, at SS and at FF. Both hand-off Liberty models of a
corner also carry the same minimum and maximum clock tree path on both pins.
They bound the tree as the models time it, SRAM clock pins included, without
the derates and from the pins. For ``clk`` their midpoint lies well away from the mean arrival at
the port registers. Set the pins' insertion delay explicitly rather than
balancing by those values.

Clock figures of run release-1.5, in ps unless marked:

==========================================================  ===================  ===================
figure                                                      SS                   FF
==========================================================  ===================  ===================
``clk`` mean arrival at the port registers                  271.6                164.9
``axi_clk`` mean arrival at the port registers              285.6                169.8
``clk`` port registers, largest distance from the mean      34.1                 24.2
``axi_clk`` port registers, largest distance from the mean  31.7                 18.1
``clk`` all registers, least, mean and most                 266.3, 290.8, 331.7  155.1, 176.3, 204.7
``axi_clk`` all registers, least, mean and most             268.0, 306.6, 342.7  157.5, 181.8, 203.0
``clk`` at the SRAM clock pins (early tap), least           118.4                67.7
Liberty clock tree path of ``clk``, min and max (rise)      101.5, 292.2         62.7, 186.3
Liberty clock tree path of ``axi_clk``, min and max (rise)  240.3, 321.7         142.4, 191.0
BUFx4 driver into the ``clk`` pin                           19.1                 9.4
BUFx4 driver into the ``axi_clk`` pin                       1.4                  0.7
``axi_clk`` later than ``clk``, at most                     77.7                 38.1
``axi_clk`` earlier than ``clk``, at most                   82.7                 30.9
setup slack between the domains, worst                      137.1                517.2
``clk`` pin capacitance (fF)                                12.7                 13.1
largest other input capacitance (fF)                        0.9                  1.1
==========================================================  ===================  ===================

The mean arrivals and the distances from the mean are sign-off's, and the
port budgets use them. The all-register figures are the layout measurement of
the final database, which extracts and times the tree on its own and so
differs from sign-off by a few percent. The SRAM figure is the flow's final
report, and the Liberty and capacitance rows are the hand-off views. The
driver rows are the rising delay of the BUFx4 into each clock pin of the
model, without derates, as the hand-off read-back times it. The two skew rows
are the worst hold slack of the register paths from ``clk`` to ``axi_clk`` and
from ``axi_clk`` to ``clk``, and the setup row is the worst of both
directions, all timed on the final database and its SPEF with the functional
constraints. They already include the 8 ps hold and 30 ps setup uncertainty.
The ``clk`` pin drives the first buffers of the register and gate trees
directly, and most of its capacitance is the wire to them.

Port timing
-----------

=============================  ===================  ===================
interface                      input delay (max)    output delay (max)
=============================  ===================  ===================
client buses ``c0_ c1_``       400 ps on clk        none
mapper ``m0_ m1_``             500 ps on clk        500 ps on clk
                               (request)
AXI ``s_axi_``                 1.0 ns on axi_clk    1.0 ns on axi_clk
``rst_n``                      500 ps on clk        none
``axi_rst_n``                  1.0 ns on axi_clk    none
scan ports, functional mode    200 ps on both       200 ps on both
scan ports, scan shift         5.0 ns on both       5.0 ns on both
=============================  ===================  ===================

Every minimum delay is zero, so an input launched at a clock edge must not
change at its pin before that edge's mean arrival in the block. Every port is
specified against a BUFx4 driver and a 4 fF load. While shifting, the
functional ports keep their budgets. In functional mode the scan ports carry no
data, and their budgets only keep the chain ends timed.

Timing models
-------------

Each corner has two hand-off Liberty models of the cell ``txc``, an early and
a late one, with the same pins and arcs:

=======  ======================  ======================
corner   early model             late model
=======  ======================  ======================
SS       ``txc_slow_early.lib``  ``txc_slow_late.lib``
FF       ``txc_fast_early.lib``  ``txc_fast_late.lib``
=======  ======================  ======================

The chip must read both models of a corner, the early one for its hold
analysis and the late one for setup. In OpenSTA that is
``read_liberty -min txc_slow_early.lib`` and
``read_liberty -max txc_slow_late.lib``, with ``-corner`` where the chip
defines several corners. Either model read alone gives one side of the
block only.

=========================  ===============================  ===============================
arcs                       early model                      late model
=========================  ===============================  ===============================
clock to output            earliest arrival and least       latest arrival and greatest
                           transition at the output         transition at the output
setup and hold at inputs   the block's setup and hold       the same values
clock tree paths           minimum and maximum              the same values
=========================  ===============================  ===============================

Both models start from OpenROAD's ``write_timing_model``, run by the views
stage on the final database, its SPEF and the functional constraints without
their driving cells, so that every arc starts or ends at a pin. It gives
each input one setup and one hold value against its clock, the largest over
the registers that the input reaches, independent of the input transition,
and each clock pin a minimum and a maximum clock tree path. It sets the
constraints' derates, port delays, port loads and clock latencies aside. Its
clock-to-output arcs follow the latest path only, and their tables are built
from the output buffer's own table at a lumped load, so they leave out the
wire between the buffer and the pin.

``make handoff`` therefore writes every clock-to-output table of both models
again from the block itself. At each load of the tables' index (1.44 to
92.16 fF) every output is given that load less its own capacitance in the
model, which the timer adds back, and the block is timed on the final
database and its SPEF without derates or driving cells. The early model takes
the earliest arrival at the output after the launching edge and the
output's least transition, the late model the latest arrival and the
greatest transition. The other arcs and every pin capacitance are
``write_timing_model``'s in both models. A Liberty arc holds only one delay
table for each edge, so one model cannot carry both sides without two
parallel arcs on every output, which tools read differently.

In run release-1.2 the late tables differed from ``write_timing_model``'s by
under 0.8 ps in delay and 2.2 ps in transition at the index loads up to
5.76 fF, which bracket the 4 fF that an output may drive. At the largest load
the wire shows. At 92.16 fF the late arcs of run release-1.2 were 5.5 to
12.1 ps later and their transitions 21 to 52 ps longer than
``write_timing_model`` gave, at SS and FF. Those rows lie far outside the
load that the block allows.

Even without derates an output's early arc can lie well before its late arc.
The kit's cells give their inputs a capacitance range, and the timer takes
its low end on early paths. ``s_axi_awready``, which comes from one register
through an inverter and a buffer, therefore rises 26.8 ps sooner on its early
path than on its late one at SS (run release-1.5, 4 fF).

``make handoff`` reads each corner's pair of models back in a fresh session
with ``read_liberty -min`` and ``-max`` and instantiates the cell under a
wrapper. It holds the setup, hold and clock tree paths of both models to the
block's at the constraints' load. For every clock-to-output arc it compares
the delay and the output's transition at two loads, the constraints' 4 fF
and 1 fF, which is a BUFx4 input (0.53 fF) on about 2.5 um of M4 or M6 wire
and so the least load that a chip presents. At 1 fF the timer extrapolates
below the tables' first load, as it does for the kit's cells. The early
model is held to the block's earliest path and the output's least
transition, the late model to the latest path and the greatest transition.
The block is timed on the final database and its SPEF with the same load on
every output, without derates or driving cells, and every difference must
stay within 1 ps. An arc that is in a model's file but not in the timer, or
the reverse, also fails it. Note that OpenSTA, given an early model that
lacks an arc of the late one, only warns (STA-1111) and times the early side
on the late arc.

Read-back of run release-1.5, largest difference between model and block
over all 1,234 clock-to-output arcs of a model, in ps:

======  =====  ========  ===============  ===============
corner  model  load      delay            transition
======  =====  ========  ===============  ===============
SS      early  4 fF      +0.0690          -0.4760
SS      early  1 fF      +0.0050          -0.1139
SS      late   4 fF      +0.0688          -0.4695
SS      late   1 fF      +0.0050          -0.1146
FF      early  4 fF      +0.0794          -0.2665
FF      early  1 fF      +0.0050          -0.0698
FF      late   4 fF      +0.0795          -0.2685
FF      late   1 fF      +0.0050          -0.0680
======  =====  ========  ===============  ===============

The models still leave out the following, and the chip must make up for each.

* On-chip variation. Neither model includes the constraints' derates (5% on
  cells and nets, 10% on the SRAMs), since ``write_timing_model`` sets them
  aside and the early model is moved by arrivals timed without them. Timed
  with the derates, the block needs more setup and hold time at its inputs
  than the models state, its outputs change later than the late arcs and
  earlier than the early arcs, and its clock trees spread wider than the
  clock tree paths. The chip must add the margins of the table below to the
  models' arcs at every instance.
* Access to M9. The abstract LEF obstructs the whole of M9 over the outline,
  so the chip's grid reaches the M9 power pins only from Pad, through V9
  vias (see Power pins).
* Supplies. ``VDD`` and ``VSS`` appear in both models as signal inputs with
  no arc and no capacitance, not as supply pins. The chip netlist must
  connect them to its supply nets and never to a signal.

Margins of run release-1.5, in ps, from the read-back of ``make handoff``, which writes them to
``build/handoff/margins.rst``. Each figure is the block timed with its
derates against the model, the worst of its group. A late margin adds to the
late model's setup values, clock-to-output and maximum clock tree path. An
early margin adds to the early model's hold values, and the chip takes the
early model's clock-to-output and minimum clock tree path that much earlier.
The read-back puts the mapper's requests and outputs in one group, so the
request row is the group's input figure.

===========================================  =======  =======  ========  ========
ports                                        late SS  late FF  early SS  early FF
===========================================  =======  =======  ========  ========
client inputs ``c0_ c1_``                    21.8     12.6     21.9      12.7
mapper requests ``m0_req m1_req``            21.5     12.7     21.4      12.7
AXI inputs ``s_axi_``                        29.2     16.1     23.8      13.4
``rst_n`` and ``axi_rst_n``                  18.2     10.3     18.4      10.4
``scan_in``                                  24.7     14.0     25.2      14.4
mapper outputs                               18.5     11.0     17.6      10.5
AXI outputs                                  22.7     12.8     22.0      12.2
``scan_out``                                 28.6     17.3     27.7      16.8
clock tree paths of ``clk`` and ``axi_clk``  17.9     9.9      13.0      7.4
===========================================  =======  =======  ========  ========

The early margins of the outputs are the derates of the block's earliest
paths alone. Release 1.1's models gave the late arcs only, and against them
the same outputs changed earlier by up to 35.5 ps (mapper), 47.7 ps (AXI)
and 43.4 ps (``scan_out``) at SS, and by 20.2, 26.9 and 23.6 ps at FF (run
release-1.1).

Static IR drop
--------------

Sign-off judges the static drop on each rail at TT with the power of the
functional workload and each rail fed at all twelve of its M9 pins from an
ideal supply. The SRAMs are taken at their Liberty's own power, which is more
than twice the 1.2 mW that the limit assumes.

The limit of 3% holds for each rail from the chip's supply to every cell.
Because the drop in the chip's grid and the drop in the block add, the chip's
grid may drop no more than the share that the block leaves, measured at the
worst of each instance's M9 pins with all three instances drawing current.

Power and IR drop of one instance, run release-1.5:

==================================  =======================================
figure                              value
==================================  =======================================
power at TT, functional workload    68.2 mW
of which the 16 SRAMs               45.5 mW (2.84 to 2.85 mW each)
current at 0.7 V                    97 mA
``VDD`` drop in the block           1.50% (10.5 mV), at the SRAM of port 0,
                                    column 3
``VSS`` rise in the block           1.17% (8.2 mV), at the SRAM of port 0,
                                    column 0
left to the chip's grid on ``VDD``  1.50% (10.5 mV)
left to the chip's grid on ``VSS``  1.83% (12.8 mV)
==================================  =======================================

Resets
------

Both resets are active low, synchronous to their own clock and applied
through two register stages of that clock. Each must come from a register of
the chip's reset distribution on that clock, and each must be held low for at
least two cycles of its clock while the clock runs. The interface document
gives the first edge at which each interface accepts a transfer after each
reset. Either reset may be asserted alone, in any order.

``axi_rst_n`` alone disables both ports and every table entry. Software must
program the table and thresholds again before enabling a port. No flop has an
asynchronous reset, and scan shifting leaves every flop, the reset stages
included, in an arbitrary state. After a scan test both resets must be
applied before the block is used again.

Scan and test access
--------------------

Every flop is a scan flop, in 32 chains stitched by location after placement,
and no chain mixes the two clocks. ``scan_en`` selects shift, and it is also
the test enable of every clock gate, so that every gate is open while shifting.
In functional mode ``scan_en`` must be held low. With it high every flop takes
its scan input, and the functional timing and the equivalence checks were made
with it low. Shift runs at 100 MHz with ``scan_en`` high. Capture runs with
``scan_en`` low, on the functional paths.

Chains of run release-1.5, as traced and shifted on the final database:

========  ===========  ==========  =========
chains    clock        flops each  inverting
========  ===========  ==========  =========
0 to 7    ``clk``      237         yes
8 to 22   ``clk``      236         no
23 to 25  ``axi_clk``  242         no
26 to 31  ``axi_clk``  241         yes
========  ===========  ==========  =========

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The 7,608 flops take 242
shift cycles per load, 2.42 us at 100 MHz, and the three instances give the
chip 96 chains.

The block has no test pins beyond ``scan_en``, ``scan_in`` and ``scan_out``.
There is no test mode, no memory BIST and no bypass around the SRAMs, which
lie outside the chains. The SRAMs are tested through the data path, by writing
entries from the client inputs and reading them with mapper requests, and
``PARITY_INJECT`` exercises the parity check on the read side.

Software
--------

* Program a table entry by writing ``PATTERN_LO``, ``PATTERN_HI`` and then
  ``CONTROL``. The ``CONTROL`` write commits the whole entry at once, so an
  entry can be changed while traffic runs. The pattern staging register is
  shared by all entries, so entries are written one at a time.
* Program the fill block by writing ``FILL_PAYLOAD_LO``, ``FILL_PAYLOAD_HI``
  and then ``FILL_HEADER``.
* Keep ``LOW`` at or below ``HIGH``. The reset values (96, 160, start 128)
  suit a client within +/-100 ppm.
* The 32-bit counters wrap. ``BLOCKS_IN`` wraps after 2^32 blocks, about
  2.1 s at two blocks a cycle, so software must read it at least once a
  second to keep a running total. The other counters wrap no sooner.

Bit order
---------

Bit 0 of each payload is the first payload bit on the line, the sync header
sits at ``[65:64]`` with ``[65]`` first, and ``m<p>_blk[0]`` is the first bit of
the 257-bit block. The client receive path and the OTN mapper must use the
same order. The interface document states it in full.

Estimates
---------

Some results of the block rest on models or checks that are weaker than a
sign-off kit would give. The chip team should carry them as estimates.

SRAM timing
  The SRAM has only a typical Liberty view. The block's timing derates its
  delays by 10% either way instead of 5%, and the hand-off Liberty models at
  SS and FF carry the same view. Every path into or out of an SRAM is an
  estimate. Every SRAM input keeps at least 25 ps of hold slack beyond the
  view at SS and at FF (*Bastidon-TXC specification*, section Sizes and
  margins), because the view gives no hold figure for either corner. In run
  release-1.5 the worst hold path of ECO 2's database touches no SRAM. It is
  an entry bit at FF, +6.1 ps, from ``u_port0.u_compactor.entry_blk_q[91]_reg`` to
  ``u_port0.g_column[2].u_write.write_data_q[25]_reg/D``.

Power
  The SRAMs' power is what their Liberty states, and the activity comes from
  a simulation without cell delays, which leaves out glitch power. Power and
  IR drop are therefore estimates.

LVS
  ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to every
  cell pin and holds each cell's layout to the library's, but extracts no
  device. The SRAMs have no layout in the kit and are checked as their LEF
  pins only.

DRC
  Sign-off runs the flow's KLayout deck on a drawn share of the die's 10 um
  windows for each seed and does not judge the rules that stock blocks break
  too. The SRAMs are checked as their LEF pins. The share of the windows
  that the seeds have covered is given in record *Closure on the frozen
  outline*, section DRC coverage.

Antennas and parasitics
  The kit has no antenna rules, so no antenna check was made. One set of RC
  rules serves both corners, so the fast corner's wires are the slow corner's.

Slack on the SRAM paths of run release-1.5, in ps, timed on the final
database and its SPEF with the functional constraints. The hold slack into
an SRAM is counted against the view alone, so the 25 ps margin is part of
it.

====================  =====  =====
path                  SS     FF
====================  =====  =====
setup into an SRAM    157.7  508.8
hold into an SRAM     105.9  34.0
setup out of an SRAM  603.2  671.0
hold out of an SRAM   56.0   100.1
====================  =====  =====
