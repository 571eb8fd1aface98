ECO 2
=====

ECO 2 stops both ports while the register side is in reset, so that no port
takes in or counts work on an enable, table or thresholds that the register
reset is about to clear (*Bastidon-TXC interface*, section Resets and
enables; *Bastidon-TXC specification*, section Resets). It also moves the testbench's write
latency measurement into a window in which both ports delete and insert fill
at full rate, as the exit criteria ask. It is made on ECO 1's final database,
as ``make`` builds it from the frozen RTL, scripts and ECO 1's patches, and
becomes release 1.5. The frozen files and ECO 1's patches and stage are
unchanged, so ``make`` still builds release 1.3's and ECO 1's databases and
sign-off still judges ``txc`` and ``txc_eco1`` on them.

The fault
---------

Each port's run bit was ``port_run_q <= {2{core_stage_q}} & port_enable``:
the second ``rst_n`` stage and ``PORT_ENABLE``, but not the register side's
reset. ``PORT_ENABLE`` takes its reset value only at ``axi_clk`` edge j+2, so a
port that leaves core reset before then runs on its old or power-up enable,
thresholds, ``START`` and fill block, takes in blocks and requests and counts
them. The counters are cleared only by ``rst_n``, so such counts survive both
resets. On ECO 1's RTL the new run below reads, after both resets at their
minimum lengths in mid-traffic with every counter expected at 0:

==================================  ============================================
``rst_n``'s first low edge          counters left on each port
==================================  ============================================
one edge before ``axi_rst_n``'s     ``BLOCKS_IN`` 4, ``FILLS_INSERTED`` 2,
                                    ``EMPTY_REQUESTS`` 1, ``PROTOCOL_ERRORS`` 1
at ``axi_rst_n``'s                  ``BLOCKS_IN`` 2, ``EMPTY_REQUESTS`` 1
one to three edges after            0, but the port keeps serving entries until
                                    the register reset clears its enable
==================================  ============================================

These figures come from a scratch copy of the bench in which a failure does
not end the run. From an all-ones start, the power-up part of the run reads
``BLOCKS_IN`` 2 at edge 21.

The patches
-----------

``eco/eco2_rtl.patch`` changes one line of ``txc_reset``: the run bit also
takes both ``axi_rst_n`` stages, ``{2{core_stage_q & axi_stage_q &
axi_run_q}} & port_enable``. A port therefore stops as if ``PORT_ENABLE`` were
cleared at the first ``axi_clk`` edge j that captures ``axi_rst_n`` low: blocks
and requests captured from the next ``clk`` edge on are discarded, the port is
cleared from ``axi_clk`` edge j+1, and it stays cleared until software enables
it again. Both stages are taken, not only the second, so that a reset shorter
than its minimum cannot let a port run for one cycle on its old enable. The
new path from ``axi_stage_q`` to the run registers is an ``axi_clk`` to
``clk`` path timed in 1 ns, as ``PORT_ENABLE``'s already was.

``eco/eco2_bench.patch`` changes the testbench and the model:

* The model's run bit follows the RTL's. With the new model on ECO 1's RTL,
  four existing runs fail (``axi_reset``, both ``min_reset`` runs and
  ``unmapped``), and with the old model on ECO 2's RTL the same four fail:
  ``min_reset`` had hit the faulty offsets all along, but the model had the
  same fault.
* The new run ``+test=reset_pair +seed=12`` checks that every counter of
  both ports reads 0, over AXI, after both resets at their minimum lengths.
  It starts in traffic, with both clients valid and both mappers requesting
  from edge 1, ``rst_n`` low at ``clk`` edges 1 and 2 and ``axi_rst_n`` at the
  first two ``axi_clk`` edges, and judges nothing before edge 8. It then runs
  ten rounds in mid-traffic, with the table loaded, both ports enabled at
  the reset thresholds and ``START`` 20, and blocks, inserted fills and empty
  requests counted before each reset. ``rst_n``'s first low edge is placed
  once at each offset from one ``clk`` edge before ``axi_rst_n``'s first low
  edge to three after it, and again with the two ports' request phases
  swapped against ``axi_clk``.
* The workload's write latency window (record *Write latency window* below)
  and the fault that checks it.

``make eco2-sources`` applies ECO 1's two patches and then ECO 2's to copies
under ``build/eco2/src``, and the configuration ``txc_eco2`` judges those
copies. Two planted faults in ``txc_eco2`` must fail the bench:
``tests/faults/eco2_port_run.patch`` takes the register-side stages out of
the run bit again, and ``tests/faults/eco2_latency_window.patch`` keeps the
window's thresholds at ``LOW`` 1 and ``HIGH`` 4, as the window before ECO 2
had them.

Write latency window
--------------------

The workload measured the write latency only in its last 3,000 cycles, with
``LOW`` 1, ``HIGH`` 4 and ``START`` 1. The level stayed at or near 0 there,
so no cycle deleted two fills on either port, while 146 and 153 cycles
inserted two. The deletion phase before it deletes at full rate, but its
mapper is paused, so it gives no latency sample. The figure of 9 cycles
therefore rested on no sample taken while fill was deleted at full rate,
on release 1.3's and ECO 1's databases alike.

The window now runs 3,000 cycles with ``START`` 1, the mappers requesting at
every chance, clients valid in 85% of cycles with frames of 10 to 20 blocks
and idle runs of 20 to 60, and the thresholds switched every 100 cycles
between ``LOW`` = ``HIGH`` = 0, which deletes whenever the level is 1 or more,
and ``LOW`` = ``HIGH`` = 1, which inserts at level 0. The bench samples the
latency as the serving request's edge less the edge of the group's fourth
block at the pins, so a sample counts the time that an entry waits in the
buffer. With one setting, fill is deleted only while the level is above
``HIGH``, that is while an entry waits behind another: with ``LOW`` = ``HIGH``
= 1 and a mapper that paused, the samples read up to 12, while a copy of
the model that timed pins to buffer write read at most 9. Switching keeps
the level at 0 or 1. The counts of full-rate cycles are zeroed when the
window opens and checked when it closes (at least 50 of each on each port),
and ``FIGURE write_latency_cycles`` is taken from the window.

On the RTL, ``+test=workload +seed=1``:

======================================  ==============  ==============
figure                                  old window      new window
======================================  ==============  ==============
cycles deleting two fills, port 0 / 1   0 / 0           163 / 140
cycles inserting two fills, port 0 / 1  146 / 153       189 / 171
latency samples                         2,541           2,366
write latency                           9               9
read latency                            5               5
throughput a port                       128.5 Gb/s      128.5 Gb/s
======================================  ==============  ==============

With the count check pointed at the old window, the run fails::

  BENCH FAIL write latency window: port 0 did not delete and insert at full rate (edge 9873, 9873000)

Seeds 2 to 20 also read 9, with at least 127 full-rate cycles of each kind
and 2,292 samples.

The ECO stage
-------------

``make eco2`` synthesizes the patched copy with the frozen synthesis script
and settings and takes the fan-in cones of ``u_reset.port_run_q[0]_reg``
and ``u_reset.port_run_q[1]_reg`` from it with ``eco/cone.py``: an OR3 of
the three reset stages, a NOR2 of it with each port's enable, and two
buffers that synthesis put on the ``axi_rst_n`` stages. The stage
(``eco/eco2.tcl``) follows ECO 1's (record *ECO 1*, section The ECO stage),
with three changes that its trials called for:

#. A cone buffer that repeats a leaf is not copied where a buffer of the
   layout, behind the leaf's register, lies nearer the run registers than the
   register itself; the buffer's loads join the leaf there. Otherwise it is
   copied and placed beside the leaf's register.
#. The old cones are swept before the leaves join, so that each candidate
   net is counted with the pins that it keeps.
#. A buffer that drives a port is never followed to its net: the
   ``axi_rst_n`` stage also ends scan chain 31, and its port buffer's net
   was the least loaded candidate.

Plan
----

The plan comes from the stage's edit of ECO 1's database, before any
routing:

=========================  =====  =============================================
figure                     plan   what it counts
=========================  =====  =============================================
``cells_added``            4      ``eco2_53967`` (OR3x1), ``eco2_53968`` and
                                  ``eco2_53970`` (NOR2x1), ``eco2_50961``
                                  (BUFx2, beside ``u_reset.axi_stage_q_reg``)
``cells_removed``          2      ``_53836_`` and ``_53839_``, the old NOR2
                                  gates, which drove only the run registers
``cells_moved``            0      every start cell is locked
``nets_rerouted``          11     4 new nets, the 2 nets of the removed cells,
                                  and 5 start nets whose pins change:
                                  ``_07599_``, ``net2000``, ``net2013``,
                                  ``net2016`` and ``net2017``
=========================  =====  =============================================

The synthesized buffer on ``axi_run_q`` (``_50971_``) is not copied, because
the layout's ``place2014`` drives that stage 47.9 um from the new cells. The
new NOR2 gates stand beside their run registers (x 98.2 and 133.1 um, y 52
to 55 um) and the OR3 between them, so the enables' buffered nets from the
register block at the west edge now reach 108.5 and 147.0 um from their
buffers, against about 91 um to the old gates at x 79.5 um.

Trials
------

Each trial ran the stage from ECO 1's final database, as ``make eco2``
builds it, with the same patched netlist and cones.

=========  ================================================  ==========================================
trial      stage as run                                      result
=========  ================================================  ==========================================
eco2-1     ECO 1's stage with ``eco2_`` names, both cone     the ``axi_rst_n`` stage's new load joined
           buffers dropped                                   ``scan_out[31]``, its port buffer's net;
                                                             stopped during routing
eco2-2     port nets never joined, sweep before the leaves   0 violations after three passes; 5 slew
                                                             violations on ``_07599_``, 86.6 um from
                                                             the register; the repair resized cells
                                                             and routed a clock net again; stopped
eco2-3     a buffer kept only where its register drives no   the stage's register drives a placement
           buffer                                            buffer (``place2008``), so the buffer was
                                                             dropped again; stopped after placement
eco2-4     a buffer kept where the register itself lies      as planned; stopped after placement for a
           nearest the run registers                         doubled report line
eco2-5     eco2-4 as committed (e66a7c3)                     0 violations after three passes (156, 1
                                                             and 0), no slew violation, no repair;
                                                             adopted
=========  ================================================  ==========================================

In eco2-2 the stage's repair after routing read::

  max slew violations 5, max capacitance violations 0
  repair: 2 cells added or resized
  repair: 6 nets routed again: _00008_ _07599_ clknet_3_4_0_axi_clk_regs net2513 net2817 net4055

A clock net routed again breaks the ``[frozen]`` clock tree, so the trial was
stopped, and the buffer that synthesis had put on the stage was kept and
placed beside the register instead (eco2-4 and eco2-5).

Worst paths of the new logic in the stage's report of eco2-5: at SS from
``u_reset.axi_run_q_reg`` (``axi_clk``) through ``place2014``, the OR3 and
each NOR2 into the run registers (``clk``), +418.6 and +426.8 ps of setup; at
FF from ``u_reset.core_stage_q_reg``, +86.3 and +77.7 ps of hold.

Result
------

Sign-off of run eco2-5 with ``--record`` (commit 3291ba8 holds its figures)
read SIGNOFF PASS, 31 passed, with every figure of the plan met:

=====================  =====  =======  =========================================
figure                 plan   eco2-5   note
=====================  =====  =======  =========================================
``cells_added``        4      4
``cells_removed``      2      2        the two listed under ``frozen.except``
``cells_resized``      \-     0
``cells_moved``        0      0
``nets_rerouted``      11     11
=====================  =====  =======  =========================================

``frozen`` passed all seven items and ``goals`` all eleven. ``gatesim``
passed 24 of 24: the twelve runs on the synthesized and on the routed
netlist, each from three random starts and from all ones, so
``+test=reset_pair`` passed from eight power-up states on each netlist. On
both netlists the workload read write latency 9 and read latency 5 from
every start, with 140 to 194 full-rate cycles of each kind on each port in
the window. Mutants: 28 of 30 and 20 of 20 in control logic caught. The two
survivors open only a counter's clock gate in more cycles (review row R22):
``u_counters1.clear`` stuck at 1 reaches only the enables of port 1's
counter gates in the mutated netlist. The planted faults failed the bench as
they must. The own checks passed on ECO 2's database, the bus plan check with
no listed miss.

Before and after, sign-off's figures (``txc_eco1`` in a run of this session
without ``--record``, ``txc_eco2`` in eco2-5):

============================  ===================  ===================
figure                        ECO 1                ECO 2
============================  ===================  ===================
setup, SS / FF                +48.7 / +320.3 ps    +48.7 / +320.3 ps
hold, SS / FF                 +9.8 / +6.1 ps       +9.8 / +6.1 ps
SRAM input hold, SS / FF      +105.9 / +34.0 ps    +105.9 / +34.0 ps
``clk`` port skew             34.1 ps              34.1 ps
IR drop, VDD                  1.50%                1.50%
placed cells                  37,794               37,796
wire length                   427,326 um           427,558 um
power at TT on the workload   69.3 mW              68.2 mW
synthesized cells             34,036               34,008
============================  ===================  ===================

Power falls because the workload's last window changed, not the layout.
Not run: DRC seeds beyond the sign-off run's 51 windows on ECO 2's layout.
Weaknesses that stay open:

* Deletion and insertion reach full rate in alternate 100-cycle segments
  of the window, each under its own thresholds, not under one setting, and
  no sample is taken at a level of 2 or more. The write path does not depend
  on the level, but that is an argument, not a measurement. The figure stays
  an upper bound seen through requests, and the old window's ``LOW`` 1 and
  ``HIGH`` 4 no longer run.
* The power-up part of ``+test=reset_pair`` can fail only from a start in
  which an enable is 1: on the RTL, which starts at zeros, it passes
  whatever the design does; it means something under gate-level
  simulation's random and all-ones starts. The run does not cover resets
  longer than their minimum, offsets outside -1 to +3, clients that are not
  valid in every cycle, or an access in the first cycle after the pair.
* On ECO 1's RTL the bench's read-data comparison with the model reports
  the first nonzero counter before the run's own zero check does; the zero
  check was seen failing in a scratch copy that compares no read data.
* ``eco/eco2.tcl`` repeats most of ``eco/eco1.tcl``, which stays as release
  1.4 ran it.
