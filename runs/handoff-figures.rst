Integration figures from the hand-off
=====================================

The integration notes' tables of clock figures, power and IR drop, scan
chains and SRAM path slack still gave run closure-1's layout, release 1.0,
gathered by hand from several reports. Only the model margins came from
release 1.1's hand-off (``margins.rst``). Two of the sources were printed to
the terminal only: the layout measurement, which gives the all-register
clock arrivals, and the scan shift simulation, which gives the chains.

Fix
---

Commit 95186b5 keeps the output of ``make measure-layout`` and
``make scan-shift-sim`` in ``build/own_checks/measure_layout.txt`` and
``scan_shift.txt``. Each file opens with the database and its SHA-256 and
ends in the check's exit status. Commit 1180aa4 adds
``scripts/handoff_figures.py`` to ``make handoff``, after the read-back. It
writes ``build/handoff/integration_figures.rst``, every table in the notes'
form and headed with the run and commit. It measures nothing itself:

=================================  =============================================================
figures                            source
=================================  =============================================================
port registers, mean and distance  sign-off's ``report.json``, figures ``clock_arrival_*``
                                   and items ``port_skew/func/*``
all registers                      ``build/own_checks/measure_layout.txt``
``clk`` at the SRAM clock pins     ``build/flow/final/final.rpt``, the least rising ``clk``
                                   latency, whose sink must be an SRAM
Liberty paths and capacitances     ``txc_slow_*.lib`` and ``txc_fast_*.lib``
BUFx4 driver rows                  the read-back's ``views_*.tsv`` (``pin_delay`` rows)
paths between the clocks           timing session a corner, ``figures_*.tsv``
power, SRAM share, drops           ``report.json``, figures ``power_mw`` and ``macro_power_mw``,
                                   items ``drop/VDD`` and ``drop/VSS``
each SRAM's power, supply voltage  sign-off's ``power/instances.tsv`` and ``ir/VDD.log``
chains, flops, inversion           ``build/own_checks/scan_shift.txt``
chain clocks                       ``figures_*.tsv``, first and last flop
shift period                       ``constraints/shift.sdc``
hold into an SRAM                  ``final.rpt``
other SRAM paths                   ``figures_*.tsv``
model margins                      ``margins.rst``
=================================  =============================================================

The session (``scripts/handoff_figures.tcl``) reads the final database, its
SPEF and the functional constraints at one corner, as the hand-off's timing
reports do. It takes the worst hold and setup path from the registers of each
clock to the other clock, passing over paths that end at a port, the worst
setup path into an SRAM input and the worst setup and hold path from an SRAM
clock pin. Sign-off's report must have judged the final database by its
hash, and each own check's file must name that hash and end in ``exit 0``.

Run h5-figures
--------------

On a copy of release 1.1's build, at commit 1180aa4:
``make measure-layout THREADS=4`` (72 s) and ``make scan-shift-sim`` (37 s)
wrote the two own check files on the final database, both passing, and
``make handoff THREADS=4 RUN=h5-figures`` took 355 s, wrote 58 files and
ended with::

  readback: pass (build/handoff/readback.txt)
  figures: pass (build/handoff/integration_figures.rst)
  manifest: 58 files, run h5-figures, commit 1180aa421c22cbf5d857c2850e6d24e96fd1cefd

The figures of release 1.1 against those of closure-1 in the notes, in ps
unless marked:

==========================================  ===================  ===================  ===================  ===================
figure                                      closure-1 SS         release 1.1 SS       closure-1 FF         release 1.1 FF
==========================================  ===================  ===================  ===================  ===================
``clk`` mean arrival, port registers        279.0                284.6                168.7                170.8
``axi_clk`` mean arrival, port registers    273.7                268.4                162.1                158.4
``clk`` largest distance from the mean      16.1                 38.1                 12.5                 23.3
``axi_clk`` largest distance from the mean  15.5                 20.5                 10.2                 11.8
``clk`` all registers                       280.0, 298.8, 320.0  262.7, 304.4, 340.6  165.5, 180.5, 195.1  157.0, 182.5, 207.0
``axi_clk`` all registers                   271.7, 293.6, 312.8  257.9, 288.2, 336.6  159.4, 173.4, 186.1  150.7, 169.7, 201.3
``clk`` at the SRAM clock pins, least       127.6                154.5                71.8                 87.3
Liberty path of ``clk``                     104.1, 274.1         135.7, 296.8         64.8, 174.9          82.3, 187.3
Liberty path of ``axi_clk``                 242.4, 293.2         230.7, 315.6         143.6, 174.8         135.8, 189.3
BUFx4 into ``clk``                          25.3                 21.6                 12.3                 10.5
BUFx4 into ``axi_clk``                      1.4                  1.5                  0.7                  0.8
``axi_clk`` later than ``clk``, at most     90.7                 73.9                 47.8                 26.8
``axi_clk`` earlier than ``clk``, at most   70.8                 40.3                 23.2                 6.8
setup between the domains                   174.7                185.7                556.0                559.1
``clk`` pin capacitance (fF)                17.3                 14.5                 17.8                 15.0
largest other input capacitance (fF)        1.4                  0.9                  1.6                  1.1
setup into an SRAM                          210.8                330.2                505.0                571.9
hold into an SRAM                           97.2                 93.7                 31.5                 31.1
setup out of an SRAM                        601.6                585.4                661.5                662.1
hold out of an SRAM                         47.8                 96.7                 99.8                 127.1
==========================================  ===================  ===================  ===================  ===================

At FF the worst hold path from ``axi_clk`` to ``clk`` is sign-off's worst
hold path, ``u_regs.fill_block_q[56]_reg`` to
``u_port1.u_fill.skid_blk0_q[56]_reg/D`` at +6.8 ps, so on release 1.1's
layout the chip may bring ``axi_clk`` only 6.8 ps earlier than ``clk`` at FF,
where the notes give 23.2 ps.
The largest distance from the mean at the ``clk`` port registers is the
38.1 ps that the README gives for release 1.1.

Power at TT is 68.9 mW (68.5 mW), of which the 16 SRAMs 45.6 mW (45.9 mW),
2.83 to 2.89 mW each, and the current is 98 mA either way. The ``VDD`` drop
is 1.50% (10.5 mV) at the SRAM of port 0, column 3, against 1.55%, and the
``VSS`` rise 1.18% (8.3 mV) at the SRAM of port 0, column 0, against 1.20%
at column 4, which leaves the chip 1.50% and 1.82%. The chains are those of
closure-1 in every column. The margins are the notes' table, which already
was release 1.1's.

The figures failing on a bad input
----------------------------------

The hand-off was run on a copy of sign-off's report without its ``ir``
check, with ``power/`` and ``ir/`` linked beside the copy, at 1180aa4 (the
checkout held uncommitted edits of the README and this record only)::

  python3 -c "import json; r = json.load(open('build/signoff/txc/report.json')); del r['checks']['ir']; json.dump(r, open('/tmp/h5_bad/signoff/report.json', 'w'), indent=1)"
  make handoff THREADS=4 RUN=h5-figures-bad HANDOFF_DIR=/tmp/h5_bad/handoff SIGNOFF_REPORT=/tmp/h5_bad/signoff/report.json

It printed::

  FAIL figures: /tmp/h5_bad/signoff/report.json: 0 items drop/VDD in check ir, one expected
  figures: fail, /tmp/h5_bad/handoff/integration_figures.rst not written
  FAIL manifest: /tmp/h5_bad/handoff/integration_figures.rst is missing
  handoff: /tmp/h5_bad/handoff, 370 s, exit 1

and make exited with 2. Run by hand on copies, the generator also
failed, each time writing no file, on a report of another database, a scan
shift file whose hash was changed, a ``figures_fast.tsv`` without its last
line, a ``final.rpt`` whose earliest ``clk`` sink was made a register, and a
``margins.rst`` of another run.

Not checked
-----------

The chain clocks are those of each chain's first and last flop, not of every
flop. Prose figures of the notes are not generated: the driver's delays of
about 25 ps and 1 ps, the 15.0 fF of wire on ``clk`` (more than release
1.1's whole 14.5 fF pin), the power pins table and the worst hold path under
SRAM timing. The notes' tables were not changed. Sign-off was not run, since
the layout is release 1.1's.

Power pins and edge distances
-----------------------------

The notes' power pin table and the 0.79 um from the die edge still gave
run closure-1's final database. Commit cfbbbb3 makes the hand-off's netlist
session write every supply pin, the supply nets' shapes on the pins' layer
and the least distance from the die edge of the cells, the rows and the
supply shapes, vias included, into ``readback/database.tsv``.
``handoff_figures.py`` writes both tables from it. It fails where a pin is
not a shape of its net, a shape on the pins' layer is not a pin, a net has
pins on two layers, or a net's straps differ in width, span or pitch, and
where the two nets differ in count or pitch.

In run release-1.2 (see record *Early and late timing models*, section Run
release-1.2, hand-off) the tables read::

  VSS  M9     12      1.600       3.280 + 19.44 n    1.071 to 102.080
  VDD  M9     12      1.600       6.880 + 19.44 n    1.071 to 101.799

  cells (fill and taps included)  1.080       north  ``input2798``
  rows                            1.080       west   ``ROW_1_1``
  supply shapes (vias included)   0.790       north  ``VSS M9``

These are closure-1's figures, since the grid script places the straps
from the frozen outline. The VSS straps reach 0.79 um from the north edge
and every cell and row stands on the core, 1.08 um inside.

The measurement failing on a bad input
--------------------------------------

In a copy of the final database one VDD M9 strap (x 104.080) was removed
with ``odb::dbSBox_destroy``, its pin left in place. The netlist session was
run on it into a copy of the hand-off, and the figures generator on that
copy::

  FINAL_ODB=/tmp/h6/bad/txc_no_strap.odb NETLIST=/tmp/h6/phys.v DUMP=/tmp/h6/bad/database.tsv openroad -exit -no_init -threads 1 scripts/handoff_netlist.tcl
  cp /tmp/h6/bad/database.tsv /tmp/h6/bad/handoff/readback/database.tsv
  FLOW_DIR=build/flow SIGNOFF_REPORT=build/signoff/txc/report.json OWN_CHECK_DIR=build/own_checks SHIFT_SDC=constraints/shift.sdc python3 scripts/handoff_figures.py /tmp/h6/bad/handoff /tmp/h6/bad/handoff/readback release-1.2 2079e07566c1423b04ce12c2048798b1e72b36ce

It printed the following and exited 1, with no file written::

  FAIL figures: /tmp/h6/bad/handoff/readback/database.tsv: pin of VDD on M9 at x 104.080 to 105.680, y 1.071 to 101.799 is no shape of the net
  figures: fail, /tmp/h6/bad/handoff/integration_figures.rst not written

With ``database.tsv`` removed from the copy it failed on ``missing
/tmp/h6/bad/handoff/readback/database.tsv``, and the power pin, edge and
clock tables were not written. Removing the strap together with its pin
box alone was not tried. The database holds all twelve boxes of a net in
one pin, and removing that pin takes every box of the net with it.

