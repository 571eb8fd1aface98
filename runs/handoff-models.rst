Early and late timing models
============================

Release 1.1 handed over one Liberty model a corner, written by OpenROAD's
``write_timing_model``, with one clock-to-output arc an output. Its read-back
showed the block's earliest clock to output, timed with the derates, up to
47.7 ps before that arc at SS (AXI outputs), so a chip's hold check at a
register that a block output reaches was optimistic by as much.

What ``write_timing_model`` gives
---------------------------------

The installed OpenROAD is 26Q2, whose ``write_timing_model`` takes
``-scene``, ``-library_name`` and ``-cell_name``. Its own source is not on the
machine. OpenSTA's public source of the same interface
(``search/MakeTimingModel.cc``, the version with scenes) was read, and the
models of run release-1.1 bear it out:

* one library for one scene (corner), timed with the constraints' derates,
  port delays, port loads and clock latencies set aside;
* at each input, one setup and one hold value for each edge against each
  clock, the largest over the registers reached, as scalars;
* at each output, one clock-to-output arc for each launching clock edge,
  from the latest arrival only (its analysis side is fixed at max), as a
  table over the output load built from the driver's own table, with the
  driver's output transitions;
* at each clock pin, a minimum and a maximum clock tree path;
* input-to-output arcs, from the latest path only (``txc`` has none).

It has no option for the earliest clock to output. In a trial session that
timed the design before writing the model (to measure the arrivals first),
every clock-to-output arc came out 10 to 12 ps late at SS, because the
reduced parasitics then keep the constraints' 4 fF port load. The model is
therefore the session's first timing.

Fix
---

Commit a5c5d29 writes two models a corner, each corner still in a session of
its own. ``txc_CORNER_late.lib`` is ``write_timing_model``'s, identical to
release 1.1's ``txc_CORNER.lib`` apart from the library name.
``txc_CORNER_early.lib`` is the same file with each of the 1,234
clock-to-output tables (617 outputs, rise and fall) moved by the output's
earliest less its latest arrival, timed after the model in the same session
without derates, with the SPEF read again, at the constraints' load. A chip
reads them with ``read_liberty -min`` and ``-max``. The read-back does the
same and holds each model to the block. Commit d01abba makes it also write
the margins of the integration notes to ``build/handoff/margins.rst``.

Run h1-early-late
-----------------

On a copy of release 1.1's build, at commit 3d18d3d: ``make views THREADS=4`` redid only the two views sessions (43 s and
38 s), and ``make handoff THREADS=4 RUN=h1-early-late`` took 326 s and wrote
52 files (49 before: two models became four, and ``margins.rst`` was added).
GDS, netlists, SPEF, LEF and timing reports have the hashes of release 1.1's
hand-off. The read-back at SS::

  corner model group    pins   arcs    worst diff   at                                 over
  slow   early client    266   1064      +0.0001   c0_blk0[0] setup rise                   0
  slow   early mapper    548   1100      -0.2881   m0_blk[169] clock_to_output rise        0
  slow   early AXI       106    306      -0.2106   s_axi_awready clock_to_output rise      0
  slow   early reset       2      8      +0.0002   axi_rst_n setup rise                    0
  slow   early scan       64    192      -0.2447   scan_out[8] clock_to_output rise        0
  slow   early clock       2      8      +0.0000   axi_clk insertion_max fall              0
  slow   late  client    266   1064      +0.0001   c0_blk0[0] setup rise                   0
  slow   late  mapper    548   1100      -0.2881   m0_blk[169] clock_to_output rise        0
  slow   late  AXI       106    306      -0.2106   s_axi_awready clock_to_output rise      0
  slow   late  reset       2      8      +0.0002   axi_rst_n setup rise                    0
  slow   late  scan       64    192      -0.2447   scan_out[8] clock_to_output rise        0
  slow   late  clock       2      8      +0.0000   axi_clk insertion_max fall              0

At FF every group is within 0.30 ps likewise, and the last line reads
``readback: pass``. The early model's worst difference equals the late
model's (0.29 ps at ``m0_blk[169]``), which it inherits from the late model's
load table at 4 fF. The same two commands at d01abba, before the
comment change of 3d18d3d, gave byte-identical models and the same figures.

Clock to output of the models at the constraints' load, in ps:

======  ===============  ========  ========  =================================
corner  outputs          earliest  latest    largest difference at one pin
======  ===============  ========  ========  =================================
SS      mapper           323.5     361.6     19.0 (``m0_blk[15]`` rise)
SS      AXI              359.7     436.5     27.5 (``s_axi_awready`` rise)
SS      ``scan_out``     368.3     539.1     19.9 (``scan_out[29]`` rise)
FF      mapper           194.1     221.9     10.2 (``m0_blk[0]`` rise)
FF      AXI              206.6     251.8     15.3 (``s_axi_awready`` fall)
FF      ``scan_out``     217.3     302.8     11.7 (``scan_out[21]`` fall)
======  ===============  ========  ========  =================================

``s_axi_awready`` comes from one register through an inverter and a buffer.
Timed in a views session without derates (``report_checks -rise_to``), its
early rise reaches the pin at 409.2 ps and its late rise at 436.7 ps: the
clock arrives 8.2 ps sooner and the inverter drives 5.6 fF instead of 7.8 fF,
since the timer takes the low end of the kit's input capacitance ranges on
early paths.

Margins that the chip adds, block with derates against the model, worst of
each group, in ps:

=====================  ===========  ===========  ===============
outputs, earlier       SS, before   SS, after    FF, before/after
=====================  ===========  ===========  ===============
mapper                 35.5         17.4         20.2 / 10.6
AXI                    47.7         20.5         26.9 / 11.6
``scan_out``           43.4         26.2         23.6 / 14.6
=====================  ===========  ===========  ===============

Before is run release-1.1 against its one model; after is run h1-early-late
against the early model. The other margins (setup, hold, later clock to
output, clock tree paths) are unchanged, since those arcs are the same.

The read-back on a model without early arcs
-------------------------------------------

On a copy of run h1-early-late's hand-off, every clock-to-output timing group
was taken out of ``txc_slow_early.lib`` and the slow read-back and the
comparison were run again, from the checkout at 3d18d3d::

  cp -a build/handoff /tmp/handoff-no-early
  awk '/^      timing\(\) \{$/ {group = $0; open = 1; next} open {group = group "\n" $0; if ($0 == "      }") {if (group !~ /timing_type : rising_edge;/) print group; open = 0}; next} {print}' build/handoff/txc_slow_early.lib > /tmp/handoff-no-early/txc_slow_early.lib
  make HANDOFF_DIR=/tmp/handoff-no-early /tmp/handoff-no-early/readback/views_slow.tsv
  python3 scripts/handoff_compare.py /tmp/handoff-no-early /tmp/handoff-no-early/readback signoff/txc.toml h1-early-late-no-early $(git rev-parse HEAD)

The session itself passed: OpenSTA gave 617 warnings such as
``[WARNING STA-1111] cell txc_slow_late/txc clk -> m0_valid timing group Reg
Clk to Q not found in cell txc_slow_early/txc.`` and timed the early side on
the late arcs. The comparison printed ``readback: fail
(/tmp/handoff-no-early/readback.txt)`` and exited 1, with 1,851 ``FAIL``
lines in the record, among them::

  FAIL slow early: s_axi_awready clock_to_output rise against axi_clk is in the timer but not in the file
  FAIL slow early s_axi_awready clock_to_output rise against axi_clk: model 436.45, block 409.21, difference +27.25

The early mapper, AXI and ``scan_out`` groups had 546, 39 and 32 pins over
the limit, and their derated differences came out as release 1.1's (-35.5,
-47.7 and -43.4 ps), which the copy's ``margins.rst`` also gave.

Not checked
-----------

The read-back compares the clock-to-output arcs at the constraints' 4 fF load
only, not along the rest of the load tables. The early models' output
transitions are the late paths' and are not compared. The models were read
only by OpenROAD's OpenSTA, not by another timer, and no chip was timed with
them. Sign-off was not run again, since the layout is release 1.1's.

Transitions and a second load
-----------------------------

The early models' output transitions were the late paths', and the
read-back held the clock-to-output arcs at the constraints' 4 fF only,
although the integration notes allow any load up to 4 fF. The read-back
now compares the delay and the output transition of every clock-to-output
arc of both models with the block, at 4 fF and at 1 fF. The small load is a
BUFx4 input (0.53 fF) on about 2.5 um of M4 or M6 (0.19 fF/um), the least
that a chip presents, and lies below the tables' first load of 1.44 fF, so
the timer's extrapolation is judged too. The block is timed on the final
database and SPEF with that load on every output, without derates or
driving cells (``handoff_pins.tcl``, column ``small_load_ps``). The early
model is held to the earliest arrival and the pin's least transition, the
late model to the latest arrival and the greatest transition. The limit
stays 1 ps.

Run with only the early tables timed again, the comparison failed on
``write_timing_model``'s own late model, 8 arcs at SS and 4 fF::

  FAIL slow late transition at 4 fF, m0_valid fall against clk: model 23.44, block 24.72, difference -1.28

Its tables come from the output buffer's own table at a lumped load and
leave out the wire between the buffer and the pin. Commit 8b74016 therefore
writes the clock-to-output tables of both models in the hand-off
(``scripts/handoff_models.tcl``, one session a corner). At each of the seven
loads of the index every output is given the load less its capacitance in
the model, the SPEF is read again and the block is timed without derates.
The early model takes the earliest arrival and the least transition, the
late model the latest arrival and the greatest transition. Setup, hold,
clock tree paths and pin capacitances stay ``write_timing_model``'s. The
views stage still writes its own early model by the old shift, and the
hand-off no longer takes it.

Against ``write_timing_model``'s late model, the timed late tables differ by
under 0.8 ps in delay and 2.2 ps in transition up to 5.76 fF. At 92.16 fF
they are 5.5 to 12.1 ps later and 21 to 52 ps slower (SS and FF), the wire
that the old tables left out. The early arcs lie 9.1 to 27.1 ps before the
late ones at SS and 4.6 to 14.4 ps at FF at every load. The early
transitions are up to 1.1 ps shorter than the late ones, and nowhere more
than 0.21 ps longer.

Run release-1.2, hand-off
-------------------------

On the clone's build of release 1.2, at commit 8b74016 (run on the working
tree that it holds), ``make handoff THREADS=4 RUN=release-1.2`` took 398 s
and wrote 62 files (58 before: the two timing sessions' constraints and
logs). The two model sessions took about 2.5 minutes each. It ended::

  readback: pass (build/handoff/readback.txt)
  figures: pass (build/handoff/integration_figures.rst)
  handoff: build/handoff, 398 s, exit 0

Largest difference of model less block over the 1,234 clock-to-output arcs
of a model, in ps, none over the limit:

======  =====  ======  ==============================  ==============================
corner  model  load    delay                           transition
======  =====  ======  ==============================  ==============================
SS      early  4 fF    +0.39 (``m1_mark[0]`` rise)     +0.80 (``s_axi_rdata[0]`` rise)
SS      early  1 fF    +0.44 (``m1_mark[0]`` rise)     +0.83 (``m1_mark[0]`` rise)
SS      late   4 fF    +0.39 (``m1_mark[0]`` rise)     +0.81 (``s_axi_rdata[0]`` rise)
SS      late   1 fF    +0.44 (``m1_mark[0]`` rise)     +0.83 (``m1_mark[0]`` rise)
FF      early  4 fF    +0.18 (``m1_mark[0]`` rise)     +0.35 (``m1_mark[0]`` rise)
FF      early  1 fF    +0.21 (``m1_mark[0]`` rise)     +0.39 (``m1_mark[0]`` rise)
FF      late   4 fF    +0.18 (``m1_mark[0]`` rise)     +0.35 (``m1_mark[0]`` rise)
FF      late   1 fF    +0.21 (``m1_mark[0]`` rise)     +0.39 (``m1_mark[0]`` rise)
======  =====  ======  ==============================  ==============================

The setup, hold and clock tree groups are as before (within 0.0002 ps). The
output margins of the notes moved by up to 0.3 ps (mapper early 17.3 to
17.6 ps at SS), since the early arcs now come from the timed tables.

The read-back on the old early models
-------------------------------------

The views stage's early models are the old method's: the late model moved
by earliest less latest arrival, with the late transitions. In a copy of the
hand-off they replaced the new early models, and the read-back sessions and
the comparison were run again::

  cp -a build/handoff /tmp/h6/old/handoff
  cp build/flow/views/txc_slow_early.lib build/flow/views/txc_fast_early.lib /tmp/h6/old/handoff/
  rm /tmp/h6/old/handoff/readback/views_*.tsv
  make -j2 THREADS=2 HANDOFF_DIR=/tmp/h6/old/handoff /tmp/h6/old/handoff/readback/views_slow.tsv /tmp/h6/old/handoff/readback/views_fast.tsv
  python3 scripts/handoff_compare.py /tmp/h6/old/handoff /tmp/h6/old/handoff/readback signoff/txc.toml release-1.2-old-early $(git rev-parse HEAD)

It printed ``readback: fail (/tmp/h6/old/handoff/readback.txt)`` and exited
1, with 12 ``FAIL`` lines, all on the early transitions at SS: 8 at 4 fF
(worst ``m0_valid`` fall, -1.27 ps) and 4 at 1 fF on ``s_axi_arready`` and
``s_axi_awready``, for example::

  FAIL slow early transition at 1.0 fF, s_axi_awready rise against axi_clk: model 15.75, block 14.27, difference +1.48

The old early delays stayed within 0.35 ps at both loads, and at FF its
transitions within 0.99 ps.

Not checked
~~~~~~~~~~~

The old method fails by at most 0.48 ps beyond the limit, so a smaller
error in transition would pass. Loads between the two compared, and the
table rows above 5.76 fF, are not read back. The slew at an output is the
pin's on each side, not that of each clock's path, since the timer keeps one
a side. The models were read only by OpenROAD's OpenSTA, and no chip was
timed with them. Sign-off was not run again, since the layout is release
1.2's. The views stage's early models, no longer handed over, are still
written.


Run release-1.3, hand-off
-------------------------

On release 1.3's first candidate, commit 4da3514, ``make handoff THREADS=8
RUN=release-1.3`` failed its read-back with 50 ``FAIL`` lines, all on four
output pins, ``m0_blk[0]``, ``m0_par[0]``, ``m1_blk[0]`` and
``m1_mark[0]``, for example::

  FAIL slow early delay at 4 fF, m1_mark[0] rise against clk: model 343.93, block 342.43, difference +1.50
  FAIL slow early transition at 4 fF, m1_mark[0] rise against clk: model 35.48, block 32.12, difference +3.36

Each of them is the last pin of a bus that another output bus follows in
the late model. A bus group in that file states its own ``direction :
output`` and ``capacitance : 0.0000`` ahead of its pins, and the model
script took that capacitance for the pin before the group, so those pins'
tables were timed with their own 0.31 to 0.56 fF added to the load. The
mapper pins of release 1.2's model carry 0.09 to 0.28 fF (median 0.14), and
its read-back passed; those of release 1.3 carry 0.13 to 0.83 fF (median
0.25), since the port buffers now stand against the output registers' inverters
and their wires to the pins are longer. Commit 5dfbd6c starts a new pin at each
bus group. On the same build the read-back then passed (382 s, 62 files),
within 0.08 ps on delay and 0.48 ps on transition at both loads.
