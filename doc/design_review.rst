Bastidon-TXC design review
==========================

The plan was reviewed before any design work by reading it against the
requirements, working concrete cases through it and recomputing its budgets.
Rows R1 to R12 are the faults found then; rows R13 to R17 are faults found by a
second reading of the plan and the requirements, which the specification now
settles. Rows R18 to R22 are faults found in the signed-off design of commit
591b727, closed in run closure-1 or listed as open. Rows R24 to R29 are faults
found in release 1.1 (commit f19d0ad, run release-1.1), closed or listed in
release 1.2. Rows R30 to R32 are the bus plan misses that release 1.2 (commit
6f61e4a, run release-1.2) still lists, one row a class, closed in release 1.3.
Rows R33 to R39 are the hazards of ECO 1 (unmapped addresses answer SLVERR,
release 1.4), each worked as a failing case against the patched RTL or the
ECO on release 1.3's database. The patched testbench runs ``+test=unmapped``
beside the locked runs, whose ``+test=axi`` then expects SLVERR on its
unmapped list. Rows R40 and R41 are faults of release 1.4, a port that runs
while the register side is in reset and a write latency figure measured
without full-rate deletion, and R42 a hazard of the ECO on its database; each
was shown by a failing case, and ECO 2 (release 1.5) closes them.
Every row names the testbench run (``+test=NAME``) or the flow run that covers
it. A row whose cover is a sign-off check that has not yet run is marked open.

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
     - Own clock buffer per SRAM from an early tap; delay cells from hold
       repair on the SRAM inputs that need them, to the margin of R20.
     - sign-off hold at FF and port-register skew (run closure-1: SRAM input
       hold +31.5 ps at FF, port skew 16.1 ps at SS)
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
   * - R18
     - The bus plan was the measurement of the database that it was checked
       against, so it could fail only on a renamed register; moving read
       station 1 of port 0 by 20 um or taking the read bus down to M2 would
       still pass. Most rows listed every layer, and repeater counts were
       whatever repair left.
     - serious
     - The plan is derived from the floorplan settings by
       ``scripts/bus_plan.py``: a region for every station group, budgets
       for repeaters, the read bus held to M5 to M7 over the SRAMs and kept
       from repair, lengths bounded by the regions. The placement stage stops
       on a station outside its region and moves the write registers into
       their own channel. OpenROAD has no layer range for a single net, and
       the routing stage holds none, so a bus moved to lower layers outside
       the band is not caught.
     - bus plan check, all passed on the final database of run closure-1;
       planted faults ``bus_plan_station_moved`` and ``bus_plan_repeater``
   * - R19
     - The floorplan derived the die from the synthesized area, so a changed
       netlist moved the frozen outline, which only the pin-order comparison
       caught.
     - moderate
     - The die is the freeze's 226.314 x 102.870 um, given as numbers; the
       floorplan stops when cells and SRAMs fill less than 49% or more than
       55% of the core.
     - floorplan check (planted fault ``frozen_outline``); run closure-1 at
       51.8% at the floorplan
   * - R20
     - Hold at the SRAM inputs was 5.9 ps at FF against a typical-only SRAM
       view, and the delay cells that R9 budgets were not in the database.
     - moderate
     - 25 ps of hold slack beyond the view at every SRAM input, at both
       corners, met by delay cells from hold repair (derivation in the
       specification's sizes and margins).
     - layout measurement ``SRAM input hold`` on run closure-1 (97.2 ps at SS,
       31.5 ps at FF, against 49.0 and 5.9 ps in run full-pass-2)
   * - R21
     - DRC was judged on a fifth of the die's 253 windows a seed, and the
       union of the windows that seeds 1 to 4 judged was not counted.
     - moderate
     - ``scripts/drc_windows.py`` counts the windows from each run's window
       files; further seeds were run on the final layout.
     - record *Closure on the frozen outline*, section DRC coverage
   * - R22
     - Two mutants survive, both holding a counter's clock gate open (port 0's
       first counter, and port 1's counter clear where it feeds the gates).
     - minor
     - No test is possible: the count does not change, the testbench may not
       reach inside the design (sign-off's ``bench/inside`` rule), and the
       mutants run on a flattened netlist whose gate nets have no names. A
       bound checker caught both on the RTL and was refused by that rule.
       Sign-off's equivalence proof of the two stays undecided within its
       time limit, also with four times the time. Listed as open.
     - mutants check (28 of 30, 20 of 20 in control logic), with both
       survivors listed
   * - R23
     - The bus plan's lengths are upper bounds, the largest distance between
       two regions plus 25%, so they cannot show a routed length within 10%.
       On the final database of run closure-1 the port-0 read bus from the
       SRAMs to read station 1 routed 63.5 um a bit against 252.6 um planned,
       the request bus 14.9 against 375.3 and the level bus 8.4 against
       406.1. Most stations are bound only to large regions or to the whole
       core, the repeater figures are ceilings (table broadcast 1,142 against
       1,824), most rows allow every signal layer, and the mapper request
       pins have no row.
     - serious
     - Station arrays placed by script before global placement at positions
       derived from the pins, SRAMs and rows; each bit's length planned from
       the positions of its ends with a detour allowance measured on release
       1.0; exact buffer counts on the kept segments, hold cells bounded; the
       check holds the mean and the longest bit within 10%, and every figure
       that misses stands in ``doc/bus_plan_misses.csv`` with its reason. The
       misses that remain are listed there and in the README.
     - bus plan check on the final database of run release-1.1 (records
       *Bus plan from placed stations* and *Release 1.1*); planted faults
       ``bus_plan_station_moved``, ``bus_plan_repeater`` and
       ``bus_plan_length_short``
   * - R24
     - Two segments run through logic that the plan leaves to the placer
       and then measure a straight line between their ends. The request
       register's chain to the SRAM enables and addresses passes the buffer
       controller's read-address logic, placed in the centre channel at
       x 125 to 165 um, so bits to the columns east of it run west and back
       (mean +14.5% on port 0 and +20.3% on port 1). The level station's
       chain to the fill engine passes about ten cells of comparison logic
       placed up to 14 um east of the station while the mode registers stand
       west of it (mean +136% and +140%, longest bit +93% and +126%).
     - serious
     - The logic on these chains is placed by script after the stations
       and stays fixed, and each bit's length is planned leg by leg through
       it (*Bastidon-TXC bus plan*, section Logic inside segments).
     - bus plan check on the final database of run release-1.2 (record
       *Bus plan, second attempt*): request and level within 10% but the
       longest level bit of port 1 (+10.5%), listed
   * - R25
     - 1 entry bit of port 0 and 4 of port 1, and 27 and 28 of the 272 read
       bits, leave M5 to M7 over part of the SRAM row and run on M2 to M4 in
       the rows beside it. The README's reason, that the router takes no
       layer range for one net, does not settle it: OpenROAD on this machine
       has no per-net layer range, but it sets capacity by layer and region
       (``set_global_routing_region_adjustment``), routes a chosen set of
       nets (``set_nets_to_route`` with incremental global routing) and
       reads and writes global route segments.
     - serious
     - After global routing the entry and read nets are rebuilt and routed
       again on M5 to M7 alone in an incremental window; the other means
       were tried and recorded.
     - bus plan check, run release-1.2: every read bit on M5 to M7; 2 entry
       bits a port leave them at a hold cell in a column channel, listed
   * - R26
     - The longest descrambled bit of port 0 routes 36.37 um against
       31.98 um planned (+13.7%): its XOR gates stand west of both of its
       registers, outside the box of its ends that the plan assumes.
     - moderate
     - The XOR gates are placed by script inside the box of their ends
       and the bit's length is planned through them.
     - bus plan check, run release-1.2: longest bit -0.1% and +1.2%
   * - R27
     - Ten figures of the short segments at the pins, planned at 2.7 to
       6.9 um, miss by 10% to 79%, because pin access takes a fixed length
       that the plan's detour allowance, a fraction of the distance, cannot
       give.
     - minor
     - A pin-access term derived from nets that the plan does not hold (the
       north edge's AXI and scan pins to their registers), never from the
       nets it is checked on; figures that still miss stay listed.
     - the AXI and scan chains routed 0.72 um over their distance (run
       release-1.1, ``scripts/pin_access.tcl``), a term that would put the
       client pins' means 24% under plan, so none is added; the 10 figures
       stay listed (run release-1.2)
   * - R28
     - Setup at SS fell from +32.9 ps (run bus-plan-5) to +6.3 ps after commit
       0622df3, which changed only the clock tree of far registers. The worst
       path is a counter's carry chain in ``u_counters1``, ending at
       ``count_q[31]``, and the cause was not traced. Port skew on ``clk``
       rose from 16.1 ps (release 1.0) to 38.1 ps, against a bound of 50 ps.
     - serious
     - Traced to the routing of an event register's 72 um output wire on a
       path without reconvergence credit, and to one far register's wire
       loading a first-level tree net (record *Setup margin and port skew
       of release 1.1*). Event registers placed beside their counters, far
       register buffers fed through a driver, registers behind clock wire
       repeaters found, setup repaired with margin.
     - sign-off of run release-1.2 (record *Release 1.2*)
   * - R29
     - The hand-off Liberty models give only the late clock-to-output, up to
       47.7 ps later than the block's earliest at SS on the AXI outputs, so a
       chip's hold check on those outputs is optimistic by that much. The
       integration notes still give run closure-1's clock arrivals, power,
       scan chains and SRAM slack.
     - serious
     - Models at SS and FF with early and late arcs, read back against the
       block's own timing, and the integration figures measured again on
       the release layout by ``make handoff``.
     - hand-off read-back of run release-1.2; records *Early and late
       timing models* and *Release 1.2*
   * - R30
     - The ten short pin-segment figures miss by up to +128%: the longest
       client bit of port 1 routes 8.44 um against 3.70 um planned, the
       request pins +71.6% and +51.5%, the longest output bits +48.6% and
       +45.5%. ``buffer_ports`` inserts the port buffers after global
       placement and the legalizer puts them, and the hold cells in front of
       them, up to 1.7 um (six rows) off the pin, so the bit runs up and
       down between pin, delay cells, buffer and register. The plan has no position for
       the buffer.
     - moderate
     - Port buffers and two planned delay cells an input placed by script
       before global placement with the chains' synthesized cells, in chain
       order, the pin rows kept clear, hold repair's later cells packed in
       with them, and the legs planned through them (*Bastidon-TXC bus
       plan*, section Pin segments).
     - bus plan check on the final database of run bus-plan-16 (record
       *Bus plan, third attempt*): client, request and output pins within
       10% on mean and longest bit
   * - R31
     - Two entry bits a port to column 5 leave M5 to M7 over the SRAMs.
       Hold repair put delay cells on 40 entry bits to column 5 (and as
       many to columns 4 and 6), and the legalizer put them in column 2's
       channel at x 114.5 um, 44 um short of their loads. The clocks of
       columns 4 to 6 pass one more tree delay buffer ahead of their gates
       than column 7's, so their write registers capture 19 to 33 ps after
       the entry station launches at FF.
     - moderate
     - The cause is the clock skew; moving the three columns' gates earlier
       would move the hold need to their SRAM write pins, so the clock
       stays. The delay cells of an entry bit are placed beside its load
       after every repair, the band's nets are routed again after the
       routing stage's repair, and the check holds every hold cell outside
       the span of the SRAMs its bit crosses.
     - bus plan check, run bus-plan-16: all 264 entry bits a port on M5 to
       M7, every hold cell outside the SRAM span; the new item failed on
       release 1.2's layout
   * - R32
     - The longest level bit of port 1 routes 37.98 um against 34.36 um
       planned (+10.5%). Its first leg, from the level station register to
       the first comparison cell, routes 7.57 um against 5.79 um: the same
       output drives a scan link to port 0's level station 4 um north, and
       the route to the comparison cell branches off that link.
     - minor
     - Every load of a level station register other than a comparison cell
       goes behind a buffer beside the register.
     - bus plan check, run bus-plan-16: longest level bit +1.2% and +8.5%
   * - R33
     - The last table entry and the one after it: entry 23 (0x270 to
       0x278) is mapped and entry 24 (0x280 to 0x28C) is not. The entry
       decode compares ``word[9:2] - 0x40`` with ``TABLE_ENTRIES``; an off by
       one answers OKAY at 0x280 or SLVERR at 0x278.
     - moderate
     - The mapped test is the register block's own entry compare, the one
       that selects the entry's read data and commit.
     - ``+test=unmapped``: words 0 to 2 of entry 23 OKAY with their data,
       0x280 to 0x28C and their low address bits SLVERR with zero data
   * - R34
     - Counter words 8 and 9 of each port: 0x420 and 0x460 are counters,
       0x424 and 0x464 are not. Words 9 to 15 decode as core words unless
       the compare with the counter count is part of the mapped test, and a
       read there would wait for the core clock and answer OKAY.
     - moderate
     - The mapped test uses the same counter compare as the core read.
     - ``+test=unmapped``: 0x420, 0x460 and +3 OKAY, 0x424, 0x425, 0x464,
       0x465, 0x43C and 0x47C SLVERR, 0x440 OKAY
   * - R35
     - The fourth word of an entry (0x10C+16e) lies inside the entry's 16
       bytes, so the old decode took it for the entry and read zero. Taken
       as mapped, a write there would also load nothing but answer OKAY.
     - moderate
     - Word 3 of every entry is excluded from the mapped test.
     - ``+test=unmapped``: +0xC and +0xF of entries 0, 23 and a random one
       SLVERR, their CONTROL words OKAY; a write there leaves the pattern
       staging register as it was
   * - R36
     - An unmapped access while the core is held in reset meets two rules:
       the core-reset SLVERR of counters and status, and the new one. A
       decode that gives the core-reset rule precedence could return the
       core read register's zero, with OKAY, for an unmapped word that it
       takes for a core word.
     - minor
     - Either condition gives SLVERR, and the data of an unmapped read is
       zero in both cases (*Bastidon-TXC interface*, section Where requests
       meet).
     - ``+test=unmapped``: with ``rst_n`` low, unmapped reads and writes at
       0x01C, 0x03C, 0x10C+16e, 0x280, 0x432, 0x464, 0x482 and 0xFFC
       SLVERR, a counter access SLVERR, P1_START OKAY
   * - R37
     - A write and a read of one unmapped address at once. The write
       response is decided from the write address register and the read
       response from the read address register, at different edges; a
       decode shared between the channels would answer one of them with
       the other's address.
     - minor
     - Each channel decodes its own address register.
     - ``+test=unmapped``: 12 rounds in both orders on 0x03C, 0x10C, 0x27F,
       0x280, 0x425, 0x47C, 0x482 and 0xFFC, and a mapped against an
       unmapped address at once in six rounds
   * - R38
     - The ECO's new cones load register outputs of the start database. In
       the first trial of the ECO stage every new load joined the
       register's own net: ``u_reset.core_run_q_reg`` then drove 29.9 fF
       with 374 ps of slew against 320 ps, and a clock gate enable path
       behind it missed setup by 1.0 ps.
     - serious
     - A new load joins the net of the register or of a buffer behind it
       whose driver lies within 5 um of the nearest such driver, the one
       with the fewest pins (see R39).
     - ECO stage of release 1.4 (record *ECO 1*): no slew or capacitance
       violation, setup +48.7 ps at SS (run eco1-18)
   * - R39
     - The ECO must route only the nets whose pins change, but the detailed
       router routes other nets again where a new pin or wire has no room
       among their wires. In the first release run (at 1846ded) it moved
       three start nets beside new cells placed by the legalizer under the
       north pins' M2 wiring, and ``nets_rerouted`` read 138 against the
       plan's 135; a leaf joined to a buffer net of 15 to 49 loads also
       had all of that net's wires routed again.
     - serious
     - New cells are placed by the stage on free sites, with two free sites
       on either side, where no other net's M2 wire or via crosses the cell
       or the site beside it; a leaf joins the least-loaded nearby net
       (R38). The plan counts the start nets whose pins change from the
       stage's edit, before routing.
     - ``frozen`` and the ``nets_rerouted`` goal of ``txc_eco1``: 136 as
       planned, SIGNOFF PASS (run eco1-18; release run in record
       *Release 1.4*)
   * - R40
     - Both resets at their minimum lengths in mid-traffic, ``rst_n``
       captured low at the ``axi_clk`` edge that first captures ``axi_rst_n``
       low or one ``clk`` edge before it. The run bit took only the second
       ``rst_n`` stage and ``PORT_ENABLE``, which keeps its old value until
       ``axi_clk`` edge j+2, so each port ran for one or two edges after core
       reset on its old enable and thresholds and counted the work:
       ``BLOCKS_IN`` read 2 or 4 after both resets, where the counters must
       read 0. From a random or all-ones power-up state the same happened
       with the power-up enable. The model had the same fault, so
       ``min_reset`` passed.
     - serious
     - The run bit also takes both ``axi_rst_n`` stages, so a port stops at
       the ``clk`` edge after j and is cleared from j+1 (ECO 2).
     - ``+test=reset_pair`` (offsets -1 to +3 in mid-traffic, and from
       power-up in traffic under gate-level simulation's random and all-ones
       starts); planted fault ``eco2_port_run``
   * - R41
     - The write latency figure came from a window in which the level stayed
       near 0, so no fill was deleted at full rate, while the exit criteria
       ask for the latency with fill deleted and inserted at full rate on
       both ports.
     - moderate
     - The window switches its thresholds between 0 and 1 every 100 cycles,
       so both ports delete and insert at full rate in it, and the
       full-rate counts are checked on the window itself.
     - ``+test=workload`` (at least 50 full-rate cycles of each kind on each
       port inside the window); planted fault ``eco2_latency_window``
   * - R42
     - ECO 2's new OR3 loads the ``axi_rst_n`` stage, whose output also
       drives the port buffer of scan chain 31. The stage's leaf rule took
       that port's net as the least loaded candidate (trial eco2-1), and on
       the stage's own net the new load 86.6 um away broke the slew limit,
       after which the repair routed a clock net again (trial eco2-2).
     - serious
     - A port's net is never a candidate, and the buffer that synthesis put
       on the stage is copied and placed beside the register, which then
       drives a short wire.
     - ECO stage of release 1.5 (record *ECO 2*): no slew violation, no
       repair, ``frozen`` and the goals of ``txc_eco2``
