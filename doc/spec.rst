Bastidon-TXC specification
==========================

Bastidon-TXC (``txc``) is the transmit transcoder of a storage muxponder. It
takes two 128GFC clients as scrambled 64b/66b blocks, after the receive path
has terminated their FEC, and hands them to the OTN mapper as 256b/257b blocks
at the ODUflex payload rate. Between the two it descrambles and classifies the
blocks, deletes or inserts fill words to absorb the client's +/-100 ppm, packs
four blocks into each 257-bit block and stages the result in SRAM until the
mapper asks for it. Three instances serve six clients on an 800G line.

The block is flat, on ASAP7, and runs at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). Ports, registers and their timing are given in *Bastidon-TXC
interface*; this document gives the design behind them.

Data path of one port
---------------------

Each port takes a pair of 66-bit blocks per cycle and emits at most one 257-bit
entry every two cycles, 128.5 Gb/s. The two ports are identical and share only
the table, the fill block and the register interface.

.. code-block:: text

   west pins -> input register -> descrambler -> classifier -> fill engine
             -> compactor and transcoder -> column write registers -> SRAM
   request   -> request register -> SRAM address -> read station 1
             -> read station 2 and parity check -> output register -> east pins

Descrambler
~~~~~~~~~~~

The descrambler is the self-synchronous inverse of the 64b/66b scrambler,
``x^58 + x^39 + 1``, run over the 128 payload bits of a cycle in line order
(``blk0`` before ``blk1``, bit 0 first). Each output bit is the exclusive OR of
the scrambled bit and the scrambled bits 39 and 58 places earlier in that
order. The history is the last 58 scrambled bits of the previous valid cycle,
``blk1[63:6]``. Headers pass unchanged.

When the port has been cleared the history is unknown. The first valid cycle
then loads the history and gives ``blk0`` class ERROR, so that a block
descrambled with a wrong history never leaves as a good one. ``blk1`` of that
cycle is correct, because ``blk0`` supplies its history.

Classifier
~~~~~~~~~~

The classifier gives each block one class:

* header ``01``: DATA;
* header ``00`` or ``11``, or the first block after a clear: ERROR;
* header ``10``: the class of the lowest-numbered enabled table entry whose
  pattern equals the payload in every byte that its mask does not exclude;
  OTHER if none matches, or if that entry's class field holds 0, 6 or 7.

A block of class ERROR continues as the ``/E/`` control block given in the
interface document, so that the far end sees an error and not a block of
unknown content.

Each port has two compare arrays, one for each block of the pair, so the four
arrays compare against one shared table of ``TABLE_ENTRIES`` entries.

Fill engine
~~~~~~~~~~~

The fill engine holds the buffer level between two thresholds. It decides,
for each cycle's pair, which blocks to keep and whether to insert fill blocks,
and it updates its own state in the same cycle. That decision is the only loop
in the data path.

State
  ``in_frame`` (between frames after a clear), the fill run count ``run``
  (0, 1 or 2 and more), a skid register of up to two blocks, and a pending
  deletion flag.

Modes
  The level after ``clk`` edge n is loaded into the level station at edge n+1.
  At edge n+2 the engine registers two mode bits from that station:
  ``delete_mode`` when the level is above ``HIGH`` and ``insert_mode`` when it
  is below ``LOW``. The decision registered at edge n+3 uses them. A decision
  therefore sees the level of three edges earlier. Both are 0 while the port
  is cleared.

Frame state
  SOF and DATA blocks set ``in_frame``; EOF and FILL blocks clear it; FLOW,
  OTHER and ERROR blocks leave it. Because a fill word never occurs inside a
  frame and data never between frames, one lost EOF or SOF costs at most one
  block of wrong state.

Deletion
  The blocks of the pair are taken in order. A FILL block clears ``in_frame``.
  If ``run`` is already 2 and ``delete_mode`` is set, the block is deleted;
  otherwise it is kept and ``run`` counts up to 2. Every other class is kept
  and sets ``run`` to 0. So the first two fills of every run stay, FLOW blocks
  are never touched, and nothing inside a frame is deleted. Up to two blocks a
  cycle can be deleted.

Insertion
  Insertion is allowed when ``insert_mode`` is set, ``in_frame`` is clear as
  the cycle starts, and the skid register holds fewer than two blocks. With k
  blocks in the skid register and m kept blocks from the pair, the engine
  inserts ``min(2, 4 - k - m)`` copies of the committed fill block. Insertion
  works in any cycle, valid or not. Inserted blocks have class FILL and do not
  change ``run``. A fill block committed with a header of ``00`` or ``11`` is
  inserted as the ``/E/`` block, so that the transcoder never sees a bad
  header; it still counts as an inserted fill and sets no error marker.
  Software keeps ``LOW`` at most ``HIGH``; if ``LOW`` is above ``HIGH``, both
  modes can be set at once and the deletion and insertion rules then apply
  together.

Order and the skid register
  The blocks of the cycle, in line order, are: the blocks of the skid
  register, then the inserted fill blocks, then the kept blocks of the pair.
  The first two leave for the compactor at this edge; the rest, never more
  than two, stay in the skid register for the next cycle. A block therefore
  waits in the skid register for at most one cycle, and the stream as a whole
  runs one cycle late until a cycle with fewer blocks lets it catch up.

Deletion marker
  Walking the inserted blocks and then the pair in order, a deletion sets a
  flag that the next kept or inserted block takes with it (marker bit 3 of its
  entry). A flag left at the end of the cycle waits for the next block.

Compactor and transcoder
~~~~~~~~~~~~~~~~~~~~~~~~

The compactor collects the fill engine's blocks, at most two a cycle, in order,
and keeps up to three in a partial group. When four are present it forms an
entry from them, transcodes them by the rule in the interface document and
registers the block with marker bits 0 to 4. At most one entry is formed a
cycle, and never in two consecutive cycles.

Staging buffer
~~~~~~~~~~~~~~

The buffer holds 256 entries of 272 bits in eight fakeram7_256x34 SRAMs, all
at one address. Each column's word is 33 entry bits and an even parity bit.
The write side keeps an allocation count A and a write count W, the read side
a read count D; addresses are these counts modulo 256. The level is W - D.

* Column write registers (edge 6). An entry that finds A - D = 256 is dropped
  and counted, and the next entry written carries marker bit 5. Otherwise A
  counts up and each column's register loads its 33 bits, marker bits 5 and 6
  included, with the parity bit, inverted when an injection is pending.
* SRAM write (edge 7). The write takes place at the next edge unless a read
  takes the SRAM at that edge; it then waits one edge. W counts up at the edge
  of the write. With at most one entry and one served request in any two
  cycles, no write waits twice.
* Read. A served request's address is captured by every SRAM of the port at
  the edge after the request edge, and D counts up at that edge. Read station
  1 takes the SRAM output, read station 2 checks parity, and the output
  register presents the entry.

The level returns west to the fill engine through the level station, so the
engine sees the level three edges late (see *Fill engine*).

Registers and the shared table
------------------------------

The AXI slave, the table, the thresholds, the fill block, the parity-injection
requests and the port enables are on ``axi_clk`` and are reset by
``axi_rst_n``. The counters are on ``clk`` and are reset by ``rst_n``. Because
``axi_clk`` is ``clk`` divided by two with aligned edges, every path between
the domains is a synchronous path timed in 1 ns, with no synchronizer. Table
and threshold values reach the data path directly. The table commits all 76
bits of an entry at one edge, and the fill block all 66 bits, so the data path
sees the old value or the new one.

A parity-injection request is a bit on ``axi_clk`` that the core answers with a
flag on ``clk``: the core sets the flag when it writes the injected entry, the
register side then clears the request, and the core clears its flag.

Clock gates
~~~~~~~~~~~

The table, the threshold and fill-block registers, the counters, the column
write registers and the read stations are clocked through ICG cells whose test
enable is ``scan_en``. A gate's enable includes its domain's reset, so a
synchronous reset reaches the registers behind it. Valid bits are on ungated
flops.

Resets
~~~~~~

Scan flops have no asynchronous reset, so both resets are synchronous. Each
passes through two register stages of its own clock. The second stage of
``rst_n``, both stages of ``axi_rst_n`` and each port's enable are combined
into a per-port run bit, so that no port runs while the registers behind it
are in reset. A port stops taking in work at the ``clk`` edge after the first
``axi_clk`` edge j that captures ``axi_rst_n`` low, is cleared from ``axi_clk``
edge j+1, and stays cleared until a write enables it again, since the register
reset clears ``PORT_ENABLE``. Every port takes its accept condition from that
run bit, and the first accepting edge after each reset is given in the
interface document. The minimum length of two cycles of the reset's own clock
covers the two stages.

Latency plan
------------

Edge 1 captures the event at the pins. The write latency runs from the fourth
block of a group at the west pins to the SRAM write of its entry.

====  ===========================================  ====================
edge  register                                     place
====  ===========================================  ====================
1     input register                               west edge
2     descrambled pair                             west
3     class of each block                          west, by the table
4     fill engine decision (5 through the skid)    west
5     entry, transcoded, with markers 0 to 4       west of the SRAMs
6     column write register, parity, markers 5, 6  channel of each column
7     SRAM write (8 when a read takes the edge)    SRAM
====  ===========================================  ====================

The write latency is 7 edges, 8 through the skid register and 9 when a read
also delays the write. The bound is 10; one edge is spare.

====  ===========================================  ====================
edge  register                                     place
====  ===========================================  ====================
1     request register                             east edge
2     SRAM address capture                         each column
3     read station 1                               east of the SRAMs
4     read station 2, parity check                 east
5     output register                              east edge
====  ===========================================  ====================

The read latency is exactly 5, the bound.

Sizes and margins
-----------------

================================  ============================================
item                              value
================================  ============================================
output rate                       257 bits every 2 ns = 128.5 Gb/s a port
client rate at full valid         two blocks a cycle, equal to the output rate
client offset                     +/-100 ppm = +/-50 entries per ms
level feedback                    3 edges to the decision, 4 to 6 more to the
                                  write, under 5 entries of overshoot
default thresholds                ``LOW`` 96, ``HIGH`` 160, ``START`` 128
buffer                            256 entries x 272 bits = 8 SRAMs of
                                  256 x 34 a port
table                             ``TABLE_ENTRIES`` x 76 bits, 8 to 24
counter wrap                      2^32 blocks at two a cycle = 2.1 s
planned size                      about 34,000 synthesized cells at
                                  ``TABLE_ENTRIES`` 24
die outline                       226.314 x 102.870 um, fixed at the RTL
                                  freeze
utilization at the floorplan      52%, within 49% to 55%
SRAM input hold margin            25 ps beyond the SRAM's typical view, at
                                  SS and FF
================================  ============================================

The thresholds leave 96 entries of headroom to either end of the buffer
against an overshoot of a few entries, and the start threshold lets the
buffer absorb a full excursion in either direction before it can run empty.

The requirements estimated about 48,000 cells. Each table entry costs about
620 cells, so the accepted depths of 8 to 24 entries give 24,000 to 34,000
synthesized cells, and the planned size is what the largest depth gives. The
design is neither padded nor cut to meet the estimate.

The die outline is the one of the RTL freeze, in which synthesized cells and
SRAMs fill 52% of the core. The floorplan takes it as numbers and stops when
a changed netlist fills less than 49% or more than 55% of the core, three
points either way, which is about 700 um2 of cells.

The SRAM's Liberty gives a hold of 50 ps at every corner, because it is a
typical view only. The kit's flops are 1.44 times slower from TT to SS
(clock to output of DFFHQNx1, 50.1 against 34.8 ps), so an SRAM hold that
scales alike would be 72 ps at SS, 22 ps above the view. The flow keeps 25 ps
of hold slack at every SRAM input (address, write data, write and chip
enables) beyond the view, at both corners. At FF the same scaling gives a
hold under the view's, so the margin there is pessimistic; it is kept
because a typical-only view gives no corner figure to rely on. Repair meets
it with delay cells between the write registers and the SRAMs.

Floorplan
---------

The die is a rectangle 2.2 times as wide (west to east) as it is tall,
226.314 x 102.870 um, the outline of the RTL freeze. Port 0 takes the north
half and port 1 the south half, and data flows west to east in each half.

* West region, about the western 35%: input registers along the west pins,
  descramblers, compare arrays, fill engines, compactors and transcoders. The
  table lies in a strip along the horizontal centre line, between port 0's two
  compare arrays to the north and port 1's to the south. The AXI slave lies
  under its pins on the north edge.
* SRAM band, about the middle 55%: eight columns, each with a port-0 SRAM
  against the north core edge and a port-1 SRAM against the south edge, in
  orientation R0 or MX, so that each SRAM's pins (all on its west edge, M4)
  face the writer. The channel west of each column holds that column's write
  registers and address select. The centre channel between the SRAM rows
  carries the request and level nets. Each column's write registers stand
  in its own channel beside the SRAM's data pins.
* East region: read stations, parity check and output registers along the
  east pins.

Client pins on the west edge and mapper pins on the east edge use M4 and M6,
port 0 to the north, each bus in bit order. AXI, scan, clock and reset pins
are on the north edge. Signals route on M1 to M7; M8 and M9 carry only power.
Buses over the SRAMs run on M5 to M7, the only layers free there. The
registers at both ends of every long bus (input, descrambled, entry, column
write, read station, output, request and level registers) are placed by
script before global placement, at positions that the pins, the SRAMs and
the rows fix, and each bus's routed lengths are planned from them
(*Bastidon-TXC bus plan*).

Clocks, scan and power
----------------------

``clk`` and ``axi_clk`` enter at adjacent north pins, and their trees are
balanced to each other, because the table-to-classifier and counter-to-AXI
paths cross between them in 1 ns. Each SRAM's clock pin has a buffer of its
own fed from an early tap of the ``clk`` tree, so that no register's buffer
carries its 25 fF and the port registers keep their balance. The SRAM's hold
requirement not covered by the early tap, with its margin, is met by delay
cells on its inputs.

Every flop is a scan flop, in 32 chains stitched by location, and no chain
mixes ``clk`` and ``axi_clk`` registers. Flops and clock buffers are LVT; SLVT
is used only where timing needs it, for at most 25% of cells.

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps and an M8 and M9
mesh whose M9 straps are the block's power pins. Every SRAM channel has its own
M5 VDD and VSS pair. Static IR drop must stay within 3% per rail, judged with
the SRAM Liberty's own power, which is larger than the 1.2 mW estimate.
