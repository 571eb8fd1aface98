include = "signoff/txc.limits.toml"
design = "design.json"

related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/txc.v"
odb = "build/flow/final/txc.odb"
gds = "build/flow/final/txc.gds"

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
model = ["tb/models/fakeram7_256x34.sv"]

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
built = "build/own_checks/pin_order.csv"

# The SRAM Liberty states its own power, which is larger than the 1.2 mW
# estimate, so no macro power is added on top of it.
[power]
mode = "func"

[[fault]]
patch = "tests/faults/frozen_outline.patch"
command = "make check-floorplan"
says = "FAIL die setting"
needs = ["build/flow/place/txc.odb", "build/flow/floorplan/txc.odb"]

[[fault]]
patch = "tests/faults/bresp_reset.patch"
build = "make synth"
command = "make four-state-sim FOUR_STATE_NETLIST=build/flow/synth/txc.v"
says = "FAIL s_axi_bresp"
needs = ["build/flow/synth/txc.v"]

[[fault]]
name = "slvt_swap"
build = "openroad -exit -no_init tests/faults/slvt_swap.tcl"
command = "make measure-layout OWN_CHECK_ODB=build/flow/place/txc.odb MEASURE_CLOCKS=0"
says = "FAIL SLVT share"
needs = ["build/flow/place/txc.odb"]

[[fault]]
name = "scan_enable_cut"
build = "openroad -exit -no_init tests/faults/scan_enable_cut.tcl"
command = "make scan-shift-sim OWN_CHECK_ODB=build/flow/place/txc.odb"
says = "scan shift: 1 of 32 chains failed"
needs = ["build/flow/place/txc.odb"]

# need the routed layout, so they run only in a release run
[[fault]]
name = "bus_plan_station_moved"
build = "openroad -exit -no_init tests/faults/bus_plan_station_moved.tcl"
command = "make check-bus-plan BUS_PLAN_ODB=build/flow/final/txc.odb"
says = "FAIL stations u_port0.u_read.station1_data_q[*]_reg"
needs = ["build/flow/final/txc.odb"]
release = true

[[fault]]
name = "bus_plan_repeater"
build = "openroad -exit -no_init tests/faults/bus_plan_repeater.tcl"
command = "make check-bus-plan BUS_PLAN_ODB=build/flow/final/txc.odb"
says = "FAIL read, port 0, SRAM to read station 1 repeaters"
needs = ["build/flow/final/txc.odb"]
release = true

[[fault]]
name = "bus_plan_length_short"
build = "python3 tests/faults/bus_plan_length_short.py"
command = "make check-bus-plan BUS_PLAN_ODB=build/flow/final/txc.odb"
says = "FAIL read, port 0, SRAM to read station 1 mean length"
needs = ["build/flow/final/txc.odb"]
release = true
