OWN_CHECK_DIR := build/own_checks

# the final database once it exists, else the placed one
OWN_CHECK_ODB ?= $(firstword $(wildcard $(FLOW_DIR)/final/txc.odb) $(FLOW_DIR)/place/txc.odb)
FOUR_STATE_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final/txc.v) $(FLOW_DIR)/synth/txc.v)
BUS_PLAN_ODB ?= $(firstword $(wildcard $(FLOW_DIR)/final/txc.odb $(FLOW_DIR)/route/txc.odb) $(FLOW_DIR)/place/txc.odb)

# The clock tree is asked for on every database after placement.
MEASURE_CLOCKS ?= $(if $(findstring /place/,$(OWN_CHECK_ODB)),0,1)

# The output of the scan shift and the layout measurement is kept, headed by
# the database it judged and ending in the check's exit status, since the
# hand-off takes its figures from it.
define keep_output
	@mkdir -p $(OWN_CHECK_DIR)
	@{ echo "database $(OWN_CHECK_ODB) $$(sha256sum < $(OWN_CHECK_ODB) | cut -d' ' -f1)"; $(2); echo "exit $$?"; } 2>&1 \
	  | tee $(OWN_CHECK_DIR)/$(1); test "$$(tail -1 $(OWN_CHECK_DIR)/$(1))" = "exit 0"
endef

scan-shift-sim:
	$(call keep_output,scan_shift.txt,$(PYTHON_EXE) scripts/scan_shift_sim $(OWN_CHECK_ODB) $(OWN_CHECK_DIR)/scan_shift)

four-state-sim:
	$(PYTHON_EXE) scripts/four_state_sim $(FOUR_STATE_NETLIST) $(OWN_CHECK_DIR)/four_state

measure-layout:
	$(call keep_output,measure_layout.txt,DATABASE=$(OWN_CHECK_ODB) CLOCKS=$(MEASURE_CLOCKS) SDC=$(FUNC_SDC) \
	  SPEF_DIR=$(OWN_CHECK_DIR)/measure openroad -exit -no_init -threads $(THREADS) scripts/measure_layout.tcl)

check-bus-plan:
	DATABASE=$(BUS_PLAN_ODB) openroad -exit -no_init scripts/check_bus_plan.tcl

# each segment's planned figures beside this database's; the plan is never
# rewritten from a measurement
measure-bus-plan:
	@mkdir -p $(OWN_CHECK_DIR)
	DATABASE=$(BUS_PLAN_ODB) MEASURE=$(OWN_CHECK_DIR)/bus_plan_measured.csv \
	openroad -exit -no_init scripts/check_bus_plan.tcl

# The plan's tables from the power grid stage's database, which holds the
# frozen floorplan, the pins and the SRAMs (generated, committed). The
# placement stage stops when its stations differ from them.
bus-plan: $(FLOW_DIR)/pdn/txc.odb
	PDN_ODB=$< PLAN_DIR=doc openroad -exit -no_init -threads $(THREADS) scripts/plan_buses.tcl

own-checks: scan-shift-sim four-state-sim measure-layout check-bus-plan

.PHONY: scan-shift-sim four-state-sim measure-layout check-bus-plan measure-bus-plan bus-plan own-checks

# the pin order and die outline of a database, for the RTL freeze record
pin-order:
	@mkdir -p $(OWN_CHECK_DIR)
	DATABASE=$(OWN_CHECK_ODB) OUT=$(OWN_CHECK_DIR)/pin_order.csv openroad -exit -no_init scripts/pin_order.tcl

.PHONY: pin-order
