Setup margin and port skew of release 1.1
=========================================

Release 1.1 signed off with +6.3 ps of setup slack at SS, against +32.9 ps in
run bus-plan-5 one commit earlier, and with the ``clk`` port registers up to
38.1 ps from their mean arrival, against 16.1 ps in release 1.0 (review row
R28). Commit 0622df3, between runs bus-plan-5 and bus-plan-6, changed only
the clock buffers of far ``axi_clk`` registers. This record traces both
figures on the final databases of runs bus-plan-5, release-1.1 (which
reproduced run bus-plan-6) and release-1.0, timed in OpenSTA sessions with
sign-off's libraries, constraints and parasitics. The sessions gave
sign-off's slacks exactly (+6.3, +32.9 and +19.2 ps). Run h2-cts then tried
two clock tree changes on release 1.1's placement.

Worst setup path
----------------

The worst path runs from ``u_counters1.increment_q[6]_reg``, the event
register of the fourth counter, through the carry chain to
``u_counters1.g_counter[3].count_q[31]_reg``. Figures in ps at SS:

=================================  ===========  ===========  ===========
figure                             release-1.0  bus-plan-5   release-1.1
=================================  ===========  ===========  ===========
slack                              +32.5        +32.9        +6.3
launch clock at the register       298.8        309.4        309.7
capture clock at the counter       244.3        274.7        267.0
data, clock pin to D               863.7        881.0        899.5
=================================  ===========  ===========  ===========

Of the 26.6 ps lost between runs bus-plan-5 and release-1.1, 8.0 ps is the
capture clock and 18.5 ps the data path. Placement, cell sizes, the setup
time (21.4 ps) and the reconvergence credit (none) are the same in both
databases, and no cell of ``u_counters1`` differs in master or position. The
two clock tree databases differ only by 0622df3's one ``axi_clk`` buffer and
one hold buffer, and at global routing the runs agreed (+16.9 and +17.3 ps).
The split came with detailed routing:

* the event register's output net has the same 74.6 um route in both runs,
  70 um of it on M6, but 18.96 fF of wire capacitance instead of 15.59 fF,
  which adds 10.8 ps at its QN pin (204 ps of slew instead of 173 ps) and
  6.7 ps at the next gate;
* the nets at the top of the gated counter tree lost 1.1 to 3.7 fF each, so
  the capture clock came 7.7 ps earlier.

A third routing of the same placement gave that output net 14.5 fF. The
swing therefore has no design cause of its own. Two features of the layout
made the path that sensitive:

* the event register stood at (128, 101) um, beside its event's source,
  72 um from its counter's logic at x 56 um, which the bus plan fixes under
  the north pins; with +74 ps at placement the placer had no reason to move
  it;
* the counter's registers are behind a clock gate, and the tree builder
  takes the 40 gates as macro sinks on a tree of their own, so launch and
  capture share only the ``clk`` port: 40.4 ps of the 42.7 ps between them is
  derating with no reconvergence credit.

Repair did not act on the path in either run. Each stage found no violation,
because the slack always lay above its margin (+31.4 ps against 0 after the
tree, +17.3 against 10 at global routing, +7.3 against 0 in the ECO), while
the change from global routing to extraction on this path was +16.2 ps in
run bus-plan-5 and -10.0 ps in release 1.1.

The 32-bit increment is not the limit. Of the 948.6 ps available (1000 ps
less 30 ps of uncertainty and 21.4 ps of setup time) the logic takes 755 ps,
the long QN wire 144 ps and the clock 42.7 ps. Release 1.0's register beside
its counter took 94 ps at QN and 50 ps at the next gate, about 80 ps less.

Port skew
---------

Sign-off counts 855 ``clk`` port registers, those that the scan ports reach
included; the flow's own report counts 815 and left the worst out.

* Late side, +34.3 ps: west-edge input registers under
  ``clkbuf_1_0_0_clk_regs``. The 1,604 registers under that buffer average
  +24.1 ps, those under its sibling +1.9 ps. Its net carries 41.6 fF of wire
  against 8.4 fF, most of it the 219 um wire to the clock buffer of the far
  output valid register of port 0 at (222, 102) um, which the tap choice had
  hung on it with a model of 60 ps plus 0.2 ps a um that does not see the
  load it adds (measured 140.5 ps).
* Early side, -38.1 ps: ``u_counters0`` counter 0, bits 3 and 4, chain ends.
  The gates of counters 0 and 1 of that unit hang on the gated tree without
  the delay buffer that the tree builder gave the other twelve counter gates.

The step from run bus-plan-5's 30.9 ps to 38.1 ps is the same routing swing
as above. Release 1.0 had neither the counter columns nor the far register
buffers.

Fixes
-----

==========  ===============================================================
commit      change
==========  ===============================================================
519312e     The counters' event registers stand at the top of their
            counters' columns, placed by script with the stations. A far
            register group's clock buffer is fed through a BUFx8 beside its
            tap, so that the long wire loads the driver, and the tap choice
            uses the delay it measured on the last pass. Setup is repaired to
            25 ps at global routing and to 10 ps in the ECO, above the swing
            from global routing to extraction.
7c62634     A register behind a wire repeater of ``repair_clock_nets``
            counts its distance from the tree buffer ahead of it, and a
            repeater left without a load is removed. In run bus-plan-9 the
            request and output valid registers of port 0 hung on such a
            repeater, escaped the far register search and clocked 68.6 ps
            after the mean.
==========  ===============================================================

Run h2-cts tried the driver together with hanging the counter gates on the
register tree, in groups with a buffer each (4 threads, clock tree and
routing stages only, timed on the extracted routes). The gates gained 12.5 ps
of reconvergence credit and ``u_counters0`` counters 0 and 1 moved from -38 to
about -14 ps, but the group of counters 5 to 8 found no register tree tap,
fell back to a tap 116 um away and came 24 to 28 ps early. That part was not
taken. With the driver the registers under the loaded tree buffer came from
+24.1 to +16.9 ps and the worst late port register from +34.3 to +25.4 ps.

=========================================  ============  ============
figure                                     release 1.1   h2-cts
=========================================  ============  ============
setup at SS, routed and extracted          +7.3          +42.7
hold at FF before the ECO                  +3.6          +4.5
SRAM input hold at FF before the ECO       26.8          31.2
``clk`` port registers, sign-off's set     37.9          34.1
=========================================  ============  ============

Of run h2-cts's 35.7 ps gain on the worst path, 12.5 ps is the
reconvergence credit, 8.4 ps the earlier launch less 6.4 ps of earlier
capture, and 21.4 ps the event register's output net at 14.5 fF, the
routing swing. The figures
of the release with these fixes are in record *Release 1.2*.

Not done: a log-depth carry detect in the counters (about 250 to 300 ps for
the 755 ps of the ripple, an estimate, not built) and a tighter delay
target for synthesis than the whole period. Neither was needed.
