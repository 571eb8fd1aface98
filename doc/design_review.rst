Bastidon-TXC design review
==========================

The plan was reviewed before any design work by reading it against the
requirements, working concrete cases through it and recomputing its budgets.
Rows R1 to R12 are the faults found then; rows R13 to R17 are faults found by a
second reading of the plan and the requirements, which the specification now
settles. Every row names the testbench run (``+test=NAME``) or the flow run
that covers it. A row whose cover is a sign-off check that has not yet run is
marked open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Inserting fill only into cycles with client valid low cannot raise the
       level at full client rate: with a slow client most such cycles fall
       inside frames and the buffer drains in about 2.6 ms.
     - serious
     - Insert between frames in any cycle; displaced blocks wait one cycle in a
       two-block skid register; requests get valid low until a start
       threshold is reached. Write latency re-planned to 9 worst case.
     - ``fill``, ``workload`` (insertion at full rate, level held, latency
       asserted on every entry)
   * - R2
     - A request can read the address of an entry one edge before a write that
       a read delayed, returning a 256-entry-old word with good parity.
     - serious
     - The read side counts an entry only from the edge of its SRAM write.
     - ``requests`` (requests on an empty buffer around the first write, with
       and without a read conflict)
   * - R3
     - Registers behind clock gates miss their synchronous reset, so a counter
       or table entry survives reset and a gated valid bit repeats an entry.
     - serious
     - Every gate's enable includes its domain's reset; valid bits are on
       ungated flops.
     - ``core_reset``, ``axi_reset`` (every counter and entry read back after
       reset in mid-traffic); four-state simulation of the final netlist (run
       full-pass-2: every control output known after both resets)
   * - R4
     - Rewriting an entry by disabling it lets an SOF through as OTHER, so fill
       is inserted inside a frame; a fill block written in halves is inserted
       torn.
     - serious
     - Wide values are staged and committed at one ``axi_clk`` edge.
     - ``table`` (SOF entry and fill block rewritten in mid-traffic with
       insertion active)
   * - R5
     - Refusing counter accesses during core reset hangs the slave, and an
       address-dependent ready cannot be timed in 1 ns in and 1 ns out.
     - serious
     - The slave accepts every access; a counter access during core reset ends
       with SLVERR and zero data.
     - ``core_reset``, ``axi`` (counter and table accesses during core reset
       and in the first cycle after it)
   * - R6
     - "No request in the cycle after a request" has two readings, which give
       different service to a request held high.
     - moderate
     - A request is accepted when none was accepted in the previous cycle; an
       empty-buffer request counts as accepted.
     - ``requests`` (held high and odd patterns, protocol-error counter)
   * - R7
     - Port behaviour stated at the reset pins loses a transfer in the first
       cycle after release, with an OKAY response.
     - moderate
     - Each port takes its accept condition from the last reset stage; the
       interface document gives the first accepting edge of each reset.
     - ``core_reset``, ``axi_reset``, ``min_reset`` (accesses at that edge and
       the one before)
   * - R8
     - Channel rows between SRAM columns are cut off on both sides; a regular
       M5 pitch leaves some channels unpowered.
     - serious
     - One M5 VDD and VSS pair in every channel, placed by query at the
       column's x.
     - power grid stage (check_power_grid fails the stage); sign-off grid and
       ir (run full-pass-2: VDD 1.55%, VSS 1.20%). Run full-pass-1 found a
       related fault of the M7 pitch over the SRAMs, fixed in the grid.
   * - R9
     - SRAM hold at FF is not met by an early tap alone, and register buffers
       that carry the SRAM clock pins move the port registers' arrival.
     - moderate
     - Own clock buffer per SRAM from an early tap; one delay cell per SRAM
       input budgeted.
     - sign-off hold at FF and port-register skew (run full-pass-2: hold
       +5.9 ps at FF on an SRAM data input, port skew 34.8 ps at SS)
   * - R10
     - The SRAM Liberty states about 2.7 mW at 1 GHz, not 1.2 mW; straps sized
       for 1.2 mW fail the 3% limit.
     - moderate
     - IR is judged with the Liberty's own figure; straps over the band are
       sized for it.
     - sign-off ir (run full-pass-2: 1.55% at most, with the SRAMs' Liberty
       power)
   * - R11
     - The kit's behavioural SRAM ORs each write into the old word, so a run
       past 256 entries fails once the buffer wraps.
     - moderate
     - Simulate with a model that overwrites; runs go past the wrap.
     - ``workload`` (well over 256 entries a port)
   * - R12
     - The block counters wrap in about 2.1 s, and a 2-bit sequence cannot
       show four entries dropped in a row.
     - minor
     - Wrap time stated in the integration notes; marker bit 5 flags entries
       dropped since the last entry.
     - ``requests`` (overflow, marker bit 5 checked)
   * - R13
     - The bit order of the client payload and of the 257-bit block is not
       stated. With the other order at the receive path every payload is
       garbage, and a testbench that scrambles in its author's order still
       passes.
     - serious
     - The interface document states the first bit of header, payload and
       257-bit block. Agreement with the receive-path and mapper owners is an
       integration item.
     - ``table`` (vector from an independent bit-serial scrambler, read
       from the test cases)
   * - R14
     - Frame state runs from SOF to EOF only, so one corrupted EOF stops fill
       deletion through a long idle period and the buffer overflows, dropping
       flow-control primitives.
     - serious
     - SOF and DATA set the frame state, EOF and FILL clear it.
     - ``fill`` (lost EOF followed by a long idle period above ``HIGH``)
   * - R15
     - A disabled port has no defined state; re-enabled, it can run with an
       empty buffer and old blocks join the first new group.
     - moderate
     - A disabled port is held cleared as by ``rst_n``, except its counters.
     - ``enable`` (disable and re-enable at full rate)
   * - R16
     - A table entry's pattern commits apart from its mask, class and enable,
       so a live change of an entry from FILL to FLOW deletes flow-control
       primitives in between.
     - serious
     - The whole 76-bit entry is staged and commits on the write of its
       control word.
     - ``table`` (entry changed from FILL to FLOW above ``HIGH``)
   * - R17
     - The first block after a core reset is descrambled without its history
       and leaves as a good block of random content.
     - moderate
     - The first valid cycle after a clear only loads the history and gives
       ``blk0`` class ERROR, so it leaves as ``/E/`` with marker bit 4.
     - ``core_reset`` (scrambler running on through the reset)
