include = "signoff/txc_eco2.limits.toml"
name = "txc_eco2"
design = "eco/eco2_design.json"

related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco2/synth/txc.v"
odb = "build/eco2/final/txc.odb"
gds = "build/eco2/final/txc.gds"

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
model = ["build/eco2/src/tb/models/fakeram7_256x34.sv"]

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
built = "build/eco2/own_checks/pin_order.csv"

# The SRAM Liberty states its own power, which is larger than the 1.2 mW
# estimate, so no macro power is added on top of it.
[power]
mode = "func"

[[fault]]
patch = "tests/faults/eco2_port_run.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_latency_window.patch"
build = "make eco2-sources"
fails = "bench"

# ECO 2 on ECO 1's final database, as make builds it
[frozen]
start = "build/eco1/final/txc.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_53836_", "_53839_"]
reason = "the two gates of the old run cones, which drove nothing else, are swept by the ECO (ECO 2 record, section Plan)"

# the ECO's own targets, from its plan (ECO 2 record, section Plan)
[[goal]]
figure = "cells_added"
min = 4
max = 4

[[goal]]
figure = "cells_removed"
min = 2
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 11
max = 11
