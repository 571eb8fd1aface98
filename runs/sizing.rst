Sizing: table depth against cell count
======================================

The table depth ``TABLE_ENTRIES`` is the block's area lever, and the plan
asks for the depth within 8 to 24 that brings the design nearest 48,000 cells.
The first synthesis counted the cells at three depths, with the RTL of commit
6e9127b, LVT cells mapped at the slow corner, by ``flow/synth.tcl`` with
``TABLE_ENTRIES`` set on the command line.

=======  ======  =========  =====  ===========  ============
entries  cells   area um2   flops  clock gates  buffers and
                                                inverters
=======  ======  =========  =====  ===========  ============
8        24,403  9,608      6,394  57           3,646
16       29,443  10,307     7,002  65           4,618
24       34,350  11,005     7,610  73           5,434
=======  ======  =========  =====  ===========  ============

Each entry costs about 620 cells: its 76 register bits, four 64-bit masked
compares with their share of the priority pick, and its words in the register
read multiplexer. Area includes the sixteen SRAMs (5,848 um2).

The requirements' figure of about 48,000 cells was an estimate. At about 620
cells an entry, the accepted range of 8 to 24 entries cannot reach it (48,000
cells would take some 46 entries), so ``TABLE_ENTRIES`` is set to 24, the
nearest, in the RTL default and the Makefile. The design is neither padded
nor cut to meet the estimate.

The planned size is corrected to what the design synthesizes to at 24
entries: about 34,000 synthesized cells (34,027 in run full-pass-2 at commit
1aa5ae8, after the RTL freeze), which is the limit ``cells = 34000`` of the
specification. Scan insertion, placement repair, the clock tree and hold
repair add cells on top of this count (38,411 placed cells in run
full-pass-2).
