include = "signoff/txc_eco1.limits.toml"
name = "txc_eco1"
design = "eco/design.json"

related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco1/synth/txc.v"
odb = "build/eco1/final/txc.odb"
gds = "build/eco1/final/txc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# resets, synchronous to their own clocks
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["axi_rst_n"]
input_ns = [0.0, 1.0]

# scan ports: a fifth of a core cycle in functional mode, half the shift period to the tester
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# functional ports keep their functional budgets while shifting
[[timing.port]]
name = ["c0_*", "c1_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["m0_*", "m1_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# the kit's model ORs each write into the old word
[[macro]]
name = "fakeram7_256x34"
model = ["build/eco1/src/tb/models/fakeram7_256x34.sv"]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "every register is a whole 32-bit word, so the two low address bits and the write strobes are ignored (Bastidon-TXC interface, section Registers)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low response bit is 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 32 chains after global placement, so the synthesized netlist has the scan ports tied off"

# The pin order and die outline of the RTL freeze, written from the final
# database by make pin-order, which make signoff runs first
[[rebuilt]]
committed = "runs/rtl-freeze-pins.csv"
built = "build/eco1/own_checks/pin_order.csv"

# The SRAM Liberty states its own power, which is larger than the 1.2 mW
# estimate, so no macro power is added on top of it.
[power]
mode = "func"

[[fault]]
patch = "tests/faults/eco1_write_okay.patch"
build = "make eco-sources"
fails = "bench"

# ECO 1 on release 1.3's final database, as make builds it
[frozen]
start = "build/flow/final/txc.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_52000_", "_52002_", "_52003_", "_52004_", "_52005_", "_52006_", "_52022_"]
reason = "the seven gates of the old response cones that drove nothing else are swept by the ECO (runs/eco1.rst, section Plan)"

# the ECO's own targets, from its plan (runs/eco1.rst, section Plan)
[[goal]]
figure = "cells_added"
min = 87
max = 87

[[goal]]
figure = "cells_removed"
min = 7
max = 7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 136
max = 136
