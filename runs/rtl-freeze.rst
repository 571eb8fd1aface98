RTL freeze
==========

The RTL of ``txc`` is frozen as it stands at commit 7ed8649: the files under
``rtl/`` and ``design.json`` are unchanged since then (git tree of ``rtl/``
0a4781e6a659b998d7fdefbe122bb948ccf58ba1, blob of ``design.json``
3105fe6d420217a45e6788894fb8fa01f66677e1). The freeze is declared by the
commit that adds this record, after runs full-pass-1 and full-pass-2
(record *Full pass: routing, GDS and the whole sign-off*), which called for
no RTL change: every failure they showed was in the power grid, the repair
margins or the records.

From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

What the freeze rests on
------------------------

* Coverage 100% of lines and 100% of branches over all runs of the bench
  (``signoff run --only coverage``), with no exclusion.
* Mutants: 28 of 30 and 20 of 20 in control logic caught; the two survivors
  are listed in the README.
* Equivalence of the final netlist with the synthesized one and with the RTL
  (sign-off checks ``equiv`` and ``rtl``, run full-pass-1), and every bench
  run passing on the final netlist (``gatesim``).
* ``TABLE_ENTRIES`` 24, the table depth of the sizing record.

Frozen floorplan
----------------

The floorplan that goes with the frozen RTL:

================  ==============================================
item              value
================  ==============================================
die               0 0 226.314 102.870 um (2.200 : 1)
core              1.080 1.080 225.234 101.790 um
utilization       52% of the core at the floorplan
SRAM band         from 35% of the core width, 8 columns, write
                  channels of 6.2 um; port 0 north (MX), port 1
                  south (R0), rows on the M4 track grid
pins              989 ports: client buses on the west edge (M4 and
                  M6 alternating), mapper interfaces on the east
                  edge (M4 and M6), AXI, scan, clocks and resets on
                  the north edge (M5)
================  ==============================================

The pin order, edge by edge with each port's layer and centre, is the table
``runs/rtl-freeze-pins.csv``, written by ``make pin-order``
(``scripts/pin_order.tcl``) from the pins stage. Sign-off compares it with
the one that ``make signoff`` writes from the final database (``[[rebuilt]]``
in ``signoff/txc.toml``), so a later run that moves a pin fails there.
