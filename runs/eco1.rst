ECO 1
=====

ECO 1 makes an access to an unmapped register address answer SLVERR
(*Bastidon-TXC interface*, section Registers). It is made on release 1.3's
final database, as ``make`` builds it from the frozen RTL and scripts, and
becomes release 1.4. The frozen files (``rtl/``, ``tb/``, ``constraints/``,
``flow/`` and ``signoff/txc.toml``) are unchanged, so ``make`` still builds
release 1.3's database and sign-off still judges ``txc`` on it.

The patch
---------

``eco/eco1_rtl.patch`` adds two outputs to the register block,
``read_mapped`` and ``write_mapped``, each the decode of its own channel's
address register against the register table. The AXI slave answers SLVERR
when the decode is low or when a core register is accessed while the core is
held in reset. Read data of an unmapped word is zero already, from the
register block's read multiplexer, so only the D-input cones of the two
response registers change (``u_axi.bresp_q[1]_reg`` and
``u_axi.rresp_q[1]_reg``); no register is added. ``eco/eco1_bench.patch``
gives the reference model the new rule and adds the run ``+test=unmapped``
(review rows R33 to R37). ``make eco-sources`` applies both patches to copies
under ``build/eco1/src``, and the configuration ``txc_eco1`` judges those
copies.

The ECO stage
-------------

``make eco1`` synthesizes the patched copy with the frozen synthesis script
and settings (34,036 standard cells, against 34,027 for the frozen RTL) and takes the
two registers' fan-in cones from it with ``eco/cone.py``: each is followed
back through combinational cells to register outputs. The stage
(``eco/eco1.tcl``) then works on release 1.3's final database:

#. The cones' cells are created under the patched netlist's names with an
   ``eco1_`` prefix, and the two registers take their D from them.
#. With every start cell locked, each new cell's target is the mean of its
   loads, taken from the registers back towards the leaves. The cell goes
   to the nearest sites in a row that are free, with two free sites on
   either side, and where no other net's M2 wire or via crosses the cell or
   the site beside it on either side (review row R39). The stage places the
   cells itself, checks that no start cell moved, and runs
   ``check_placement``.
#. A leaf is found by its register's name. Its new loads join the net of
   that register or of a buffer behind it: of the nets whose driver lies
   within 5 um of the nearest driver to them, the one with the fewest pins
   (review rows R38 and R39).
#. The old cones are swept back to the first cell that drives another load.
#. The 42 nets of the start database whose pins changed lose their wires,
   global routing runs incrementally, and the detailed router routes the
   changed and new nets among the others' wires.
#. Parasitics are extracted, and repair runs with the frozen ECO stage's
   margins and order; with nothing within them it changes nothing.

The frozen final stage (``flow/final.tcl``) then fills the rows, writes the
netlist, DEF and SPEF, and reports, and the frozen GDS and picture scripts
follow. ``eco/region_picture.py`` draws the AXI slave region.

Plan
----

The plan comes from the cones of the patched netlist and from the sweep on
the start database, before any placement or routing:

=========================  =====  =============================================
figure                     plan   what it counts
=========================  =====  =============================================
``cells_added``            87     the cones' cells
``cells_removed``          7      ``_52000_``, ``_52002_`` to ``_52006_``,
                                  ``_52022_``, which drove only the old cones
``cells_moved``            0      every start cell is locked
``nets_rerouted``          136    87 new nets, the 7 nets of the removed cells,
                                  and 42 nets of the start database whose pins
                                  change: 29 that the new cones load and 13
                                  that lose a load to the sweep or to the
                                  registers' new D inputs
=========================  =====  =============================================

The 42 start nets, as the stage's edit lists them before it routes::

  _00031_ _00032_ _00033_ _00034_ _00035_ _00036_ _00037_ _00038_ _00070_
  _00071_ _00072_ _00073_ _00074_ _00075_ _00076_ _00077_ _00081_ _00082_
  _00083_ _00084_ _00085_ _00088_ _00089_ _00091_ _07592_ _28679_ _28682_
  _28685_ _28686_ _28694_ _28695_ _28707_ _29569_ net1168 net1609 net1610
  net2003 net2004 net2007 net2638 u_regs.read_entry[4] u_regs.write_entry[4]

The cones hold 19 INVx1, 18 BUFx2, 7 NAND2x1, 6 OR3x1, 5 each of AND2x2,
AND4x1 and NOR2x1, 4 each of AND3x1 and OA21x2, 3 AO21x1, 2 OA211x2, and one
each of AO221x1, AOI21x1, AOI22x1, BUFx3, NAND3x1, OAI21x1, OAI22x1, OR2x2
and OR5x1. The 29 leaves are the slave's address registers (bits 2 to 11 of
each channel), its handshake and response registers, and the two reset
stages ``u_reset.core_run_q_reg`` and ``u_reset.axi_stage_q_reg``. The plan
expects no repair cell: every new path is an ``axi_clk`` path of a few gates
into a register that the slave already times at 2 ns.

The first statement of the plan (commit aeafae6) set ``nets_rerouted`` to
129, from the first stage script's count of the nets that it routed (87 new
and 42 of the start database). That count left out the 7 nets that go with
the removed cells, and the stage as committed in 61fe2a5 counts 41 start
nets whose pins change. Trial eco1-2 showed that sign-off counts every new
and removed net and every start net whose wiring differs, and the plan was
corrected to 135 from the netlist counts (commit 61fe2a5), before the
first release run (at 1846ded). The leaf rule of trial eco1-14 joins other
leaf nets, so that 42 start nets change pins; the plan was restated as 136
from the stage's edit list above in commit 253f241, before the sign-off
runs of that stage (eco1-18 with ``--record``, then the release run).

Trials
------

The stage was tried on release 1.3's database before the release run, each
trial from the start database, with the patched netlist and cones of the
plan. Their cells and nets matched the plan's netlist figures every time;
they differed in timing and in the nets that the router touched.

=========  ================================================  ==========================================
trial      stage as run                                      result
=========  ================================================  ==========================================
eco1-1     new loads on each leaf register's own net;        0 routing violations; 9 slew violations up
           changed nets routed, the others left as wires     to 375.5 ps against 320 ps, setup -1.0 ps
eco1-2     leaves on the nearest buffered net                setup +48.5 ps, no slew violation;
                                                             ``nets_rerouted`` 140 against 135
eco1-3, 4  padding of one and two sites, others as wires     7 and 6 violations left after the third
                                                             pass; not judged further
eco1-5     every other net held, no padding                  2 shorts on M2 against held wires through
                                                             64 passes, then a crash
eco1-6     held, padding of two sites                        0 violations after six passes, then the
                                                             same crash
eco1-7     as eco1-6, router without pin access              crash at the start
eco1-8     as eco1-6, stored access points dropped           0 router violations, frozen figures as
                                                             planned; sign-off's routing check 30
                                                             corner spacing and end-of-line violations
eco1-9     as eco1-8, changed nets at twice the spacing      0 router violations; the same routing
                                                             check violations
eco1-10    nothing held, padding of two sites, four passes   0 violations; four neighbours routed
                                                             again in the fourth pass
eco1-11    as eco1-10, rounds of three passes, a changed     7, then 21 violations after the first two
           net in a violation routed again in the next       rounds; stopped
eco1-12    as eco1-10, no cell started in the four rows      0 violations after four passes; three
           under the north pins, 64 passes                   neighbours routed again; adopted
eco1-13    as eco1-12, padding of four sites                 two neighbours routed again
eco1-14    as eco1-13, a leaf joins the least-loaded net     one neighbour (``_10499_``) routed again;
           whose driver lies within 5 um of the nearest      after the first release run, not adopted
eco1-15    as eco1-14, no cell started in the eight rows     0 violations after three passes; one
           under the north pins                              neighbour (``_20732_``) given a patch
eco1-16    as eco1-14, each cell on the nearest sites that   four neighbours routed again in the
           no other net's M2 wiring crosses, no padding      fourth pass
eco1-17    as eco1-16, two free sites on either side         0 violations after three passes; no
                                                             start net outside the plan changed
eco1-18    eco1-17 as committed (253f241), start cells       0 violations after three passes, wiring
           locked before the placement; sign-off with        as eco1-17's; SIGNOFF PASS; adopted
           ``--record``
=========  ================================================  ==========================================

In eco1-1, ``u_reset.core_run_q_reg`` drove the two new loads at the AXI
slave directly, 60 um away, and its net reached 29.9 fF::

  u_reset.core_run_q_reg/QN             320.00  373.62  -53.62 (VIOLATED)
  ...
  u_counters1.g_counter[8].u_gate.u_icg/ENA    -1.0   slack (VIOLATED)

In eco1-2 sign-off's frozen check read ``cells_added=87 cells_removed=7
cells_moved=0 nets_rerouted=140``. A comparison of every net's wiring in the
two DEFs found the 41 planned start nets changed and five more: four beside
the R response cone (``_01226_``, ``_10362_``, ``_29259_``, ``_29295_``, at x
47 to 58 um under the north pins) and ``net1559`` at y 72 um. The router had
left 7 violations after its third pass, and its later passes rip up wires
that are already routed. Holding every other net's shapes as special wiring
keeps them out of its reach (eco1-5), but two of the new cells' pins then
had no free M2 track beside them; a padding of two sites gave them room
(eco1-6). Both crashed where the router writes pin access points back::

  2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
  3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The start database keeps the access points of release 1.3's routing. With
them dropped before the router runs (eco1-8), it finds every pin's again
and writes them back without fault.

Run eco1-8 met the plan (``cells_added=87 cells_removed=7 cells_moved=0
nets_rerouted=135``, and in the DEFs every net but the 41 planned and the
new ones has the wiring of release 1.3), and a whole sign-off run of it
with ``--record`` passed 29 checks, but not ``routing`` and ``drc``::

  FAIL  routing      5 of 8 items passed
        fail rules/Corner_Spacing/M2: 8 ... _00032_ and _28713_ at 12.089 86.877 um and 5 more
        fail rules/Corner_Spacing/M3: 19 ... _00072_ and _29051_ at 43.443 91.861 um ...
        fail rules/Lef58EolKeepOut/M2: 3 ... _00037_ and _28678_ at 11.637 82.296 um ...
  FAIL  drc          3 of 5 items passed
        fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
        fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Every one of the 30 lies between a changed net and a held one. The detailed
router checks neither rule against special wiring; run again over the
database with every net as a wire, it found only the three end-of-line
markers, and a changed net's rule of twice the layers' spacing (eco1-9)
left the same violations. A trial without
held nets (eco1-4) passed the routing check. Holding was therefore given
up. The router's own order keeps the other wires: in eco1-10, limited to
four passes, only four start nets outside the plan changed
(``_15335_``, ``clknet_3_5_0_axi_clk_regs``, ``net1559`` and ``net2003``);
the third pass had left 7 violations. Which pass moved them was not traced.
In eco1-11 the router ran three passes at a time, and a changed net that a
violation held after a round lost its wire for the next. The first round
left 7 violations on five changed nets, among them a short of ``net2511``
(a leaf net, behind ``u_axi.read_address_q[5]_reg``) on ``net1559`` at
x 45.1, y 72.4 um and shorts on a clock net and ``_15335_`` under the north
pins; routed again among fixed wires, the second round left 21. A variant
that kept the leaf nets' wires and routed only their new branches left 16
after its first round. Those shorts clear only when the other wire moves.
Run eco1-12 keeps the new cells out of the four rows under the north pins,
where the pin, clock and slave wires are densest, and lets the router run
its 64 passes. It moved three wires beside the changed nets: ``net1559``,
``net2003`` and ``u_counters0.g_counter[1].u_gate.enable``. That is the
miss that ``signoff/pending`` lists (``nets_rerouted`` 138 against the
plan's 135); the plan was not changed.

Two trials after the release run point at the leaf nets. A leaf joins the
net of a buffer behind its register when that buffer lies nearest, and such
a net can carry 15 to 49 loads, all of whose wires are routed again. With a
padding of four sites (eco1-13) two neighbours still moved, and with each
leaf on the least-loaded net whose driver lies within 5 um of the nearest
(eco1-14, 42 start nets with changed pins, so a plan of 136) only
``_10499_`` did. Neither was taken into a release.

In eco1-14 the router's third pass left four violations, all at y 99 to
100.5 um: a short on M2 between a new net and ``_10499_``, and spacing and
shorts against the supply on M3 and M4; the fourth pass cleared them by
routing ``_10499_`` again. A map of release 1.3's DEF over the slave region
shows why the top rows are hard: in the seven rows from y 99.9 to 101.5 um
another net's M2 wire crosses nearly every free site (pin, clock and slave
wires), while below y 99.6 um most free sites have none. With no cell
started in the eight rows under the pins (eco1-15) the router left nine
violations after its second pass, still at y 99.7 to 100.6 um where the
changed nets reach the registers under the pins, and cleared them in its
third without moving those nets; but ``_20732_``, at x 15.9, y 89.3 um,
0.13 um from a new M2 wire of ``net2004``, came out with an added patch
shape, which counts as a change of its wiring.

The stage therefore places the new cells itself, on sites that other nets'
M2 wiring leaves free. Without padding (eco1-16) the fourth pass routed four
nets again beside cells that stood against their neighbours. With two free
sites on either side (eco1-17) the router finished in three passes (215, 3
and 0 violations), and a comparison of every net's wiring in the two DEFs
found the 42 planned start nets changed and no other. The committed stage
(eco1-18) differs from eco1-17 only in that it locks the start cells before
it places the new ones rather than after the sweep, and unlocks them by
name, since the sweep removes seven of them; its router took the same three
passes, and its final wiring equals eco1-17's. Sign-off with ``--record``
on eco1-18 read ``cells_added=87 cells_removed=7 cells_resized=0
cells_moved=0 nets_rerouted=136``, SIGNOFF PASS. A result that keeps every
other wire is one router history, not a guarantee: another patch or another
thread count can need the same search again.

Result
------

The release run (record *Release 1.4*) built the ECO from a clean clone at
4fb7731, and its final DEF and netlist equal those of run eco1-18. Its
figures against the plan:

=====================  =====  =======  =========================================
figure                 plan   release  note
=====================  =====  =======  =========================================
``cells_added``        87     87
``cells_removed``      7      7        the seven listed under ``frozen.except``
``cells_resized``      \-     0
``cells_moved``        0      0
``nets_rerouted``      136    136      the first candidate (1846ded) read 138
                                       against its plan of 135
=====================  =====  =======  =========================================

``frozen`` passed all seven items (ports, pins, pin order, outline, clock
tree and placement unchanged, no unused ``except`` name), and ``goals`` all
eleven. The repair after routing changed nothing. The picture
``runs/release-1.4/axi_region.png`` shows the new cells in two groups,
beside ``u_axi.bresp_q[1]_reg`` (x 16 um) and ``u_axi.rresp_q[1]_reg`` (x 48
um), set in short columns of sites that other nets' M2 wiring leaves free,
below the rows under the north pins, at most 4.9 um from their targets, and
the routed leaf nets from the address registers at y 80 to 90 um. The first
candidate's cells, packed under the pins, are in
``runs/release-1.4/axi_region_first_candidate.png``.

Worst paths of the new logic in the ECO stage's report: at SS from
``u_reset.core_run_q_reg`` (``clk``) through five new cells into each
response register (``axi_clk``), +404.5 and +431.0 ps of setup; at FF the
registers' own hold loops, +41.4 and +54.2 ps.

Before and after, sign-off's figures of the release run:

============================  ===================  ===================
figure                        release 1.3          ECO 1
============================  ===================  ===================
setup, SS / FF                +48.7 / +320.3 ps    +48.7 / +320.3 ps
hold, SS / FF                 +10.3 / +6.1 ps      +9.8 / +6.1 ps
SRAM input hold, SS / FF      +105.9 / +34.0 ps    +105.9 / +34.0 ps
``clk`` port skew             33.9 ps              34.1 ps
IR drop, VDD / VSS            1.50 / 1.17%         1.50 / 1.17%
placed cells                  37,714               37,794
wire length                   426,523 um           427,326 um
power at TT                   69.3 mW              69.3 mW
============================  ===================  ===================

The ECO keeps release 1.3's bounds: setup at SS above +25 ps, hold not
negative, SRAM input hold above 25 ps, ``clk`` port registers within 50 ps
of their mean and IR drop under 3% a rail. Not run: DRC seeds beyond the
release run's 51 windows on the ECO's layout.
