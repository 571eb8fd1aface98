Bastidon-TXC interface
======================

This document gives everything that is seen at the ports and through the
registers of ``txc``, at the level of detail that a testbench needs. The
behaviour behind it is described in the specification (*Bastidon-TXC
specification*). Times are counted in edges of ``clk`` unless stated otherwise.
An edge *captures* the values that stand at the inputs just before it, and a
register output *launched* at an edge is seen after it.

Bit order
---------

Every bus is little-endian: bit 0 of a payload is the first payload bit on the
line.

* A 66-bit client block is ``{header[1:0], payload[63:0]}`` at ``[65:0]``. The
  header is written as the line shows it, first bit on the left, so that
  ``blk[65]`` is the first bit of the block on the line and ``blk[64]`` the
  second. A data block has ``blk[65:64] = 2'b01`` and a control block
  ``2'b10``. The payload follows the header on the line, ``blk[0]`` first and
  ``blk[63]`` last, so that a control block's type byte is ``blk[7:0]`` with its
  value as IEEE Std 802.3 tabulates it (0x1E for an idle block).
* ``blk0`` is earlier on the line than ``blk1``.
* A 257-bit block leaves with ``m_blk[0]`` first, so ``m_blk[k]`` is bit k of
  the transcoded block of IEEE Std 802.3, clause 91.

The descrambler therefore runs over the serial order ``blk0[0]`` ...
``blk0[63]``, ``blk1[0]`` ... ``blk1[63]``. Bit ``blk0[0]`` is descrambled with
the scrambled bits ``blk1[25]`` and ``blk1[6]`` of the previous valid cycle.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  =====  =======================================================
port           dir    function
=============  =====  =======================================================
``clk``        in     core clock, 1.0 GHz
``rst_n``      in     core reset, active low, synchronous to ``clk``
``axi_clk``    in     register clock, ``clk`` divided by two outside the block,
                      rising edges aligned with ``clk`` at the pins
``axi_rst_n``  in     register reset, active low, synchronous to ``axi_clk``
=============  =====  =======================================================

Client inputs (west), p = 0, 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ==============================================
port                   dir    function
=====================  =====  ==============================================
``c<p>_valid``         in     both blocks valid in this cycle
``c<p>_blk0[65:0]``    in     earlier block, scrambled payload
``c<p>_blk1[65:0]``    in     later block, scrambled payload
=====================  =====  ==============================================

The client may present a valid pair in every cycle. There is no back-pressure.

Mapper interface (east), p = 0, 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ==============================================
port                   dir    function
=====================  =====  ==============================================
``m<p>_req``           in     request for one entry
``m<p>_valid``         out    an entry is presented in this cycle
``m<p>_blk[256:0]``    out    the 257-bit transcoded block
``m<p>_mark[6:0]``     out    marker bits of the entry
``m<p>_par[7:0]``      out    stored parity bit of each SRAM column
=====================  =====  ==============================================

Register interface (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~

AXI4-Lite, 32-bit data, 12-bit byte addresses, on ``axi_clk``:
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``. There are no prot signals.

Scan
~~~~

================  =====  ===================================================
port              dir    function
================  =====  ===================================================
``scan_en``       in     shift enable; also the test enable of every clock
                         gate. Held low in functional mode.
``scan_in[31:0]`` in     scan chain inputs
``scan_out[31:0]`` out   scan chain outputs, driven low before scan insertion
================  =====  ===================================================

Entries at the mapper interface
-------------------------------

An entry is 264 bits: ``{mark[6:0], blk[256:0]}``. It is stored across the
eight SRAM columns of the port, column i holding entry bits ``[33i+32:33i]``
and a parity bit. The parity bit makes the 34-bit word even, so that the
exclusive OR of ``m<p>_par[i]`` and the 33 entry bits of column i is zero,
unless parity injection inverted it.

Transcoded block
~~~~~~~~~~~~~~~~

Four blocks j = 0 to 3, in line order, make one 257-bit block.

* All four are data blocks: ``blk[0] = 1`` and ``blk[64j+64:64j+1]`` is the
  payload of block j.
* Otherwise: ``blk[0] = 0``; ``blk[1+j]`` is 1 when block j is a data block and
  0 when it is a control block; ``blk[8:5]`` is bits ``[3:0]`` of the type byte
  of the first control block (the lowest j with flag 0); the bits from
  ``blk[9]`` up are the payloads of blocks 0 to 3 in order, each 64 bits wide
  except the first control block, which gives only its payload bits
  ``[63:8]``.

A block whose header is neither ``01`` nor ``10`` (an error block, see below)
is transcoded as the control block ``/E/``: header ``10``, type byte 0x1E and
eight 7-bit error codes 0x1E, that is payload
``64'h3C78_F1E3_C78F_1E1E``.

Marker bits
~~~~~~~~~~~

=====  ===================================================================
bit    set when
=====  ===================================================================
0      a block of the entry has class SOF
1      a block of the entry has class EOF
2      a block of the entry is an inserted fill block
3      one or more fill blocks were deleted just before a block of the
       entry (see *Fill engine* in the specification)
4      a block of the entry has class ERROR
5      one or more entries were dropped at a full buffer since the
       previous entry that was written
6      sequence bit: 0 in the first entry written after the port is
       cleared, then alternating
=====  ===================================================================

Mapper requests
~~~~~~~~~~~~~~~

A request captured at edge R is *accepted* when no request was accepted at
edge R-1. A request that is not accepted is ignored and counted as a protocol
error, so a request held high is served at every second edge.

An accepted request is *served* when the buffer holds at least one entry and
has *started* (the level has reached ``START`` at some edge since the port was
last cleared, this cycle included). A served request returns the oldest entry:
``m<p>_valid`` is high, with the entry on ``m<p>_blk``, ``m<p>_mark`` and
``m<p>_par``, in the cycle after edge R+4 (read latency 5, counting edges R to
R+4). An accepted request that is not served is an *empty request*:
``m<p>_valid`` stays low in that cycle, and it is counted. In every other cycle
``m<p>_valid`` is low and the data outputs hold the last entry presented. A
clear of the port (``rst_n`` or ``PORT_ENABLE``) sets the data outputs to zero.

An entry counts as held from the edge of its SRAM write. A request captured at
that edge or later can be served with it.

Registers
---------

Addresses are byte offsets; ``addr[1:0]`` is ignored. ``WSTRB`` is ignored:
every write replaces the whole register. Fields not listed read as zero.

=========================  ======  ============  =======================================
offset                     access  reset         fields
=========================  ======  ============  =======================================
0x000 ``ID``               RO      0x5458_4301   constant
0x004 ``CONFIG``           RO      see field     [4:0] ``TABLE_ENTRIES``
0x008 ``PORT_ENABLE``      RW      0             [p] port p enabled
0x00C ``PARITY_INJECT``    RW      0             [p] write 1: invert the parity of the
                                                 next entry written on port p; reads 1
                                                 until that entry is written. Write 1
                                                 again only once the bit reads 0. A
                                                 write of 0 leaves the bit unchanged.
0x010 ``P0_THRESHOLD``     RW      0x00A0_0060   [8:0] ``LOW``, [24:16] ``HIGH``
0x014 ``P0_START``         RW      0x80          [8:0] ``START``
0x018 ``P0_STATUS``        RO      0             [8:0] level, [16] started (core clock)
0x020 ``P1_THRESHOLD``     RW      0x00A0_0060   as port 0
0x024 ``P1_START``         RW      0x80          as port 0
0x028 ``P1_STATUS``        RO      0             as port 0 (core clock)
0x030 ``FILL_PAYLOAD_LO``  RW      0x0000_001E   fill block payload [31:0], staged
0x034 ``FILL_PAYLOAD_HI``  RW      0             fill block payload [63:32], staged
0x038 ``FILL_HEADER``      RW      0x2           [1:0] fill block header; commits
0x100+16e ``PATTERN_LO``   RW      0             entry e pattern [31:0], staged
0x104+16e ``PATTERN_HI``   RW      0             entry e pattern [63:32], staged
0x108+16e ``CONTROL``      RW      0             entry e: [7:0] mask, [10:8] class,
                                                 [16] enable; commits
0x400+64p+4k               RO      0             counter k of port p (core clock)
=========================  ======  ============  =======================================

Table entries run from e = 0 to ``TABLE_ENTRIES`` - 1. Every word address that
the table above does not list is unmapped. These are:

* the words 0x01C, 0x02C and 0x03C, and 0x040 to 0x0FC;
* word 0x10C+16e of every entry, the fourth word;
* the words of entries e = ``TABLE_ENTRIES`` and up, to 0x3FC;
* counter words k = 9 to 15 of each port (0x424 to 0x43C and 0x464 to 0x47C);
* every address from 0x480 up.

A read of an unmapped address returns zero data with SLVERR. A write to an
unmapped address changes no register and answers SLVERR. This rule holds from
release 1.4, which brings it as ECO 1. Releases 1.0 to 1.3 answer an unmapped
access with OKAY and otherwise alike.

Staged values
~~~~~~~~~~~~~

A write to ``PATTERN_LO`` or ``PATTERN_HI`` of any entry goes to one 64-bit
pattern staging register that all entries share. A write to ``CONTROL`` of
entry e commits the staged pattern together with the written mask, class and
enable into entry e, all 76 bits at one ``axi_clk`` edge. Software therefore
writes an entry's ``PATTERN_LO``, ``PATTERN_HI`` and ``CONTROL`` in that order,
and writes the pattern again when it changes only the control word.

The fill block works the same way with its own staging register: the payload
words are staged, and a write to ``FILL_HEADER`` commits the 66-bit block. Reads
of staged words return the committed value, never the staging register.

The reset fill block is ``{2'b10, 64'h1E}``, an idle control block.

Table entry fields
~~~~~~~~~~~~~~~~~~

A set mask bit b makes payload byte ``[8b+7:8b]`` a don't-care in the compare.
The class field uses the class codes below. An entry whose class field holds
0, 6 or 7 gives class OTHER when it matches.

======  =====  =================================
code    class  meaning
======  =====  =================================
0       DATA   data block (header 01)
1       FILL   fill word
2       SOF    start of frame
3       EOF    end of frame
4       FLOW   flow-control primitive (R_RDY and the like)
5       OTHER  control block with no matching entry
6       ERROR  bad header, or no descrambler history
======  =====  =================================

Thresholds
~~~~~~~~~~

The fill engine deletes fill blocks while the level is above ``HIGH`` and
inserts them while it is below ``LOW``. Software keeps ``LOW`` at most
``HIGH``. The buffer starts serving once the level reaches ``START``.

Counters
~~~~~~~~

Each port has nine 32-bit counters at 0x400 + 64p + 4k. They wrap, and are
cleared only by ``rst_n``. A counter read returns the count as it stood at most
four ``clk`` cycles before the read; after eight idle cycles it is exact. A
status read returns the level and started bit as they stood at most four
``clk`` cycles before the read.

An event is counted at the edge that loads it into the register of its own
stage (listed below), provided the port still runs after that edge. Work loaded
before the first edge of a clear is counted even when the clear discards it. A
block, request or entry loaded at the first edge of a clear (edge k+1 for
``rst_n``, c+1 for ``PORT_ENABLE``, the ``clk`` edge after edge j for
``axi_rst_n``) or later leaves no count.

===  ====================  ============================================  ======================
k    counter               counts                                        stage
===  ====================  ============================================  ======================
0    ``BLOCKS_IN``         client blocks taken in (two per valid cycle)  input register
1    ``FILLS_DELETED``     fill blocks deleted                           fill engine decision
2    ``FILLS_INSERTED``    fill blocks inserted                          fill engine decision
3    ``FRAMES``            blocks of class SOF                           class register
4    ``ENTRIES_DROPPED``   entries dropped at a full buffer              column write registers
5    ``EMPTY_REQUESTS``    accepted requests that were not served        request register
6    ``PROTOCOL_ERRORS``   requests that were not accepted               request register
7    ``PARITY_ERRORS``     entries read with a parity error in any       read station 2
                           column
8    ``ERROR_BLOCKS``      blocks of class ERROR                         class register
===  ====================  ============================================  ======================

AXI transactions
~~~~~~~~~~~~~~~~

The slave accepts every access, whatever the address, and its ready outputs
depend only on its own state and on ``axi_rst_n``.

* ``AWREADY`` is high while no write address is held, and ``WREADY`` while no
  write data is held. Address and data may come in either order. At the first
  ``axi_clk`` edge after both are held the write takes effect and ``BVALID``
  rises. Both are released by the B handshake.
* ``ARREADY`` is high while no read is held. At the ``axi_clk`` edge after the
  AR handshake, ``RDATA`` and ``RRESP`` are loaded and ``RVALID`` rises. The
  read is released by the R handshake.
* ``RDATA`` is the register's value as it stood just before the edge at which
  ``RVALID`` rises.

Responses are OKAY, except in two cases, which both answer SLVERR:

* an unmapped address, at any time (release 1.4 on);
* a counter or status register (those on the core clock) while the core is
  held in reset, on a read or a write. Such a read returns zero data.

Otherwise, a write to a read-only register is ignored and answers OKAY.
``addr[1:0]`` and ``WSTRB`` play no part in the response.

Where requests meet
-------------------

==========================================  =================================================
case                                        outcome
==========================================  =================================================
AXI write and read of one register          Independent. A read whose ``RVALID`` rises at the
                                            edge where the write takes effect returns the old
                                            value; a later read returns the new one.
Table commit against a block in the         A block whose class is registered at the ``clk``
classifier                                  edge where the commit takes effect, or earlier, is
                                            classified by the old entry; a block registered
                                            after it by the new entry. Never a mix.
Fill block commit against an insertion      The same rule, at the fill engine's decision edge.
Threshold or start write against the level  New values act from the ``clk`` edge after the
                                            ``axi_clk`` edge at which the write takes effect.
SRAM read and write at one edge             The read takes the SRAM. The write waits one cycle
                                            in the column write register. A write never waits
                                            twice.
Request against the write of an entry       The entry is held from the edge of its SRAM write;
                                            a request captured at that edge can be served.
Request against ``rst_n`` or a disabled     Ignored; see below.
port
Counter access against ``rst_n``            SLVERR with zero data while the core is held in
                                            reset; otherwise OKAY.
Unmapped access against ``rst_n``           SLVERR with zero data, whether the core is held
                                            in reset or not (release 1.4 on).
AXI write and read of one unmapped address  Both answer SLVERR, the read with zero data, and
                                            no register changes.
Table or threshold access against ``rst_n``  Proceeds normally.
==========================================  =================================================

Resets and enables
------------------

Both resets are synchronous and pass through two register stages of their own
clock before they act. The minimum length of each reset is two cycles of its
own clock: ``rst_n`` low at two consecutive ``clk`` edges, ``axi_rst_n`` low at
two consecutive ``axi_clk`` edges.

``rst_n``
  Let k be the first ``clk`` edge that captures ``rst_n`` low and r the first
  that captures it high again. The data path, the buffer and the counters are
  cleared at edges k+2 to r+1. Client blocks and requests captured from edge
  k+1 on are discarded, ``m<p>_valid`` is low from edge k+2, and the first
  client block and the first request that are taken in are those captured at
  edge r+2. Counter and status accesses answer SLVERR while the counters are
  held cleared (``axi_clk`` edges from k+2 to r+1).

``axi_rst_n``
  Let j be the first ``axi_clk`` edge that captures it low and s the first that
  captures it high again. The ready outputs are low, and ``BVALID`` and
  ``RVALID`` are low, from edge j+1 to s+1. The registers take their reset
  values at edges j+2 to s+1, so every table entry is disabled and both ports
  are disabled. Both ports stop as if ``PORT_ENABLE`` were cleared at edge j:
  client blocks and requests captured from the ``clk`` edge after edge j on
  are discarded, and both ports are cleared from edge j+1 on, until a write
  enables them again. The first AXI handshake is possible at edge s+2.

``PORT_ENABLE``
  A port whose enable bit is 0 is held cleared as by ``rst_n`` (frame state,
  the mode bits, descrambler history, fill run, skid register, partial group,
  buffer counts, start condition, read stations and output register), but its
  counters keep their values. If the write that sets the bit takes effect at
  the ``axi_clk`` edge that is ``clk`` edge c, the port takes in client blocks
  and requests from edge c+2. If a write clears the bit at edge c, blocks and
  requests captured from edge c+1 on are discarded and the port is cleared from
  edge c+2.

After a port is cleared, the first valid client cycle only loads the
descrambler's history from ``blk0``: that block is given class ERROR, while
``blk1`` is descrambled normally.
