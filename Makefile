THREADS ?= 8
TABLE_ENTRIES ?= 24
VT_LIST ?= LVT
CLOCK_PERIOD_PS ?= 1000
DIE_OUTLINE ?= 226.314 102.870
UTILIZATION_BAND ?= 49 55
BAND_START ?= 0.35
CHANNEL_WIDTH ?= 6.2
PLACE_DENSITY ?= 0.60
SCAN_CHAINS ?= 32
MACRO_HALO ?= 1.0 0.54
MIN_ROUTING_LAYER ?= M2
MIN_CLOCK_ROUTING_LAYER ?= M4
MAX_ROUTING_LAYER ?= M7

DESIGN_JSON ?= design.json
FUNC_SDC ?= constraints/func.sdc
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_DIR := build/flow

# make handoff hands off ECO 2's database, laid out as the flow's folder;
# HANDOFF_FROM=eco1 hands off ECO 1's and HANDOFF_FROM=txc release 1.3's
HANDOFF_FROM ?= eco2
ifneq ($(filter handoff handoff-files,$(MAKECMDGOALS)),)
ifneq ($(filter eco1 eco2,$(HANDOFF_FROM)),)
HANDOFF_OF_ECO := 1
override FLOW_DIR := build/$(HANDOFF_FROM)
override OWN_CHECK_DIR := build/$(HANDOFF_FROM)/own_checks
SIGNOFF_CONFIG := signoff/txc_$(HANDOFF_FROM).toml
SIGNOFF_REPORT := build/signoff/txc_$(HANDOFF_FROM)/report.json
endif
endif
LOG_DIR := $(FLOW_DIR)/logs

# margins of the ECO on the routed database: slew and capacitance in
# percent, hold in ps
ECO_SLEW_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5

# hold slack kept at the SRAM inputs beyond their typical-only view, in ps
SRAM_HOLD_MARGIN ?= 25

FLOW_SETTINGS := THREADS TABLE_ENTRIES VT_LIST CLOCK_PERIOD_PS DIE_OUTLINE UTILIZATION_BAND BAND_START \
  CHANNEL_WIDTH PLACE_DENSITY SCAN_CHAINS MACRO_HALO MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER \
  MAX_ROUTING_LAYER DESIGN_JSON FUNC_SDC YOSYS_MAX_THREADS ECO_SLEW_MARGIN ECO_HOLD_MARGIN SRAM_HOLD_MARGIN
export $(FLOW_SETTINGS) FLOW_HOME
YOSYS_MAX_THREADS := $(THREADS)

RTL_FILES := $(shell python3 flow/design_files.py $(DESIGN_JSON) files)
OPENROAD_COMMON := flow/common.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl
BUS_PLAN_FILES := doc/bus_plan.csv doc/bus_plan_bits.csv doc/bus_plan_stations.csv doc/bus_plan_logic.csv

.PHONY: all synth floorplan pins macros pdn place cts route eco final views signoff clean-flow FORCE
all: place

# A stage reruns when the hash of its inputs and settings changes. The stamp
# file is rewritten only then, so touching a file without changing it, or
# rebuilding an earlier stage to the same result, redoes nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each run keeps its log; STAGE.log points at the latest.
define run_stage
	@mkdir -p $(@D) $(LOG_DIR)
	@rm -f $@
	@log=$(LOG_DIR)/$(1)-$$(date +%Y%m%d-%H%M%S).log; \
	echo "$(1): $$log"; \
	start=$$(date +%s); \
	STAGE_DIR=$(@D) $(2) > $$log 2>&1; rc=$$?; \
	echo "elapsed $$(( $$(date +%s) - start )) s, exit $$rc" >> $$log; \
	ln -sf $$(basename $$log) $(LOG_DIR)/$(1).log; \
	if [ $$rc -ne 0 ]; then grep -E "ERROR|Error" $$log | tail -5; exit $$rc; fi; \
	tail -1 $$log
endef

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# synthesis
$(FLOW_DIR)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/txc_clock_gate.v flow/design_files.py,\
	  $(TABLE_ENTRIES) $(VT_LIST) $(CLOCK_PERIOD_PS))
$(FLOW_DIR)/synth/txc.v: $(FLOW_DIR)/synth/inputs.sha256
	$(call run_stage,synth,SYNTH_DIR=$(@D) yosys -c flow/synth.tcl)
synth: $(FLOW_DIR)/synth/txc.v

# floorplan, scan flops and the SRAM band
$(FLOW_DIR)/floorplan/inputs.sha256: $(FLOW_DIR)/synth/txc.v FORCE
	$(call content_stamp,$< flow/floorplan.tcl $(OPENROAD_COMMON),\
	  $(VT_LIST) $(DIE_OUTLINE) $(UTILIZATION_BAND) $(BAND_START) $(CHANNEL_WIDTH))
$(FLOW_DIR)/floorplan/txc.odb: $(FLOW_DIR)/floorplan/inputs.sha256
	$(call run_stage,floorplan,SYNTH_NETLIST=$(FLOW_DIR)/synth/txc.v $(OPENROAD) flow/floorplan.tcl)
floorplan: $(FLOW_DIR)/floorplan/txc.odb

# pins
$(FLOW_DIR)/pins/inputs.sha256: $(FLOW_DIR)/floorplan/txc.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/synth/txc.v flow/pins.tcl $(OPENROAD_COMMON),$(VT_LIST))
$(FLOW_DIR)/pins/txc.odb: $(FLOW_DIR)/pins/inputs.sha256
	$(call run_stage,pins,SYNTH_NETLIST=$(FLOW_DIR)/synth/txc.v FLOORPLAN_ODB=$(FLOW_DIR)/floorplan/txc.odb \
	  $(OPENROAD) flow/pins.tcl)
pins: $(FLOW_DIR)/pins/txc.odb

# SRAMs, rows and taps
$(FLOW_DIR)/macros/inputs.sha256: $(FLOW_DIR)/pins/txc.odb FORCE
	$(call content_stamp,$< flow/macros.tcl $(OPENROAD_COMMON),$(VT_LIST) $(MACRO_HALO))
$(FLOW_DIR)/macros/txc.odb: $(FLOW_DIR)/macros/inputs.sha256
	$(call run_stage,macros,PINS_ODB=$(FLOW_DIR)/pins/txc.odb $(OPENROAD) flow/macros.tcl)
macros: $(FLOW_DIR)/macros/txc.odb

# power grid
$(FLOW_DIR)/pdn/inputs.sha256: $(FLOW_DIR)/macros/txc.odb FORCE
	$(call content_stamp,$< flow/pdn.tcl $(OPENROAD_COMMON),$(VT_LIST) $(MACRO_HALO))
$(FLOW_DIR)/pdn/txc.odb: $(FLOW_DIR)/pdn/inputs.sha256
	$(call run_stage,pdn,MACROS_ODB=$(FLOW_DIR)/macros/txc.odb $(OPENROAD) flow/pdn.tcl)
pdn: $(FLOW_DIR)/pdn/txc.odb

# placement and scan chains
$(FLOW_DIR)/place/inputs.sha256: $(FLOW_DIR)/pdn/txc.odb FORCE
	$(call content_stamp,$< flow/place.tcl flow/scan.tcl flow/picture.py flow/stations.tcl flow/bus_chains.tcl \
	  scripts/check_bus_plan.tcl $(BUS_PLAN_FILES) $(OPENROAD_COMMON),\
	  $(VT_LIST) $(PLACE_DENSITY) $(SCAN_CHAINS) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	  $(CHANNEL_WIDTH) $(MACRO_HALO))
$(FLOW_DIR)/place/txc.odb: $(FLOW_DIR)/place/inputs.sha256
	$(call run_stage,place,PDN_ODB=$(FLOW_DIR)/pdn/txc.odb $(OPENROAD) flow/place.tcl)
$(FLOW_DIR)/place/placement.png: $(FLOW_DIR)/place/txc.odb
	$(call run_stage,picture,$(PYTHON_EXE) flow/picture.py $(@D)/txc.def $@)
place: $(FLOW_DIR)/place/txc.odb $(FLOW_DIR)/place/placement.png

# clock trees and repair at both corners
OPENROAD_CORNERS := $(OPENROAD_COMMON) flow/corners.tcl flow/bus_chains.tcl flow/stations.tcl $(BUS_PLAN_FILES)
$(FLOW_DIR)/cts/inputs.sha256: $(FLOW_DIR)/place/txc.odb FORCE
	$(call content_stamp,$< flow/cts.tcl $(OPENROAD_CORNERS),\
	  $(VT_LIST) $(MACRO_HALO) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SRAM_HOLD_MARGIN))
$(FLOW_DIR)/cts/txc.odb: $(FLOW_DIR)/cts/inputs.sha256
	$(call run_stage,cts,PLACED_ODB=$(FLOW_DIR)/place/txc.odb $(OPENROAD) flow/cts.tcl)
cts: $(FLOW_DIR)/cts/txc.odb

# global and detailed routing
$(FLOW_DIR)/route/inputs.sha256: $(FLOW_DIR)/cts/txc.odb FORCE
	$(call content_stamp,$< flow/route.tcl $(OPENROAD_CORNERS),\
	  $(VT_LIST) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SRAM_HOLD_MARGIN))
$(FLOW_DIR)/route/txc.odb: $(FLOW_DIR)/route/inputs.sha256
	$(call run_stage,route,CTS_ODB=$(FLOW_DIR)/cts/txc.odb $(OPENROAD) flow/route.tcl)
route: $(FLOW_DIR)/route/txc.odb

# ECO on the routed database: slew, capacitance and hold by extracted
# parasitics, with the touched nets routed again
$(FLOW_DIR)/eco/inputs.sha256: $(FLOW_DIR)/route/txc.odb FORCE
	$(call content_stamp,$< flow/eco.tcl flow/extract.tcl $(OPENROAD_CORNERS),\
	  $(VT_LIST) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ECO_SLEW_MARGIN) $(ECO_HOLD_MARGIN) $(SRAM_HOLD_MARGIN))
$(FLOW_DIR)/eco/txc.odb: $(FLOW_DIR)/eco/inputs.sha256
	$(call run_stage,eco,ROUTED_ODB=$(FLOW_DIR)/route/txc.odb $(OPENROAD) flow/eco.tcl)
eco: $(FLOW_DIR)/eco/txc.odb

# fill, views, parasitics and GDS
$(FLOW_DIR)/final/inputs.sha256: $(FLOW_DIR)/eco/txc.odb FORCE
	$(call content_stamp,$< flow/final.tcl flow/stream.py flow/layout_picture.py $(OPENROAD_CORNERS),$(VT_LIST))
$(FLOW_DIR)/final/txc.odb: $(FLOW_DIR)/final/inputs.sha256
	$(call run_stage,final,ROUTED_ODB=$(FLOW_DIR)/eco/txc.odb $(OPENROAD) flow/final.tcl)
$(FLOW_DIR)/final/txc.gds: $(FLOW_DIR)/final/txc.odb
	$(call run_stage,gds,$(PYTHON_EXE) flow/stream.py $(@D)/txc.def $@)
$(FLOW_DIR)/final/layout.png: $(FLOW_DIR)/final/txc.gds
	$(call run_stage,layout-picture,$(PYTHON_EXE) flow/layout_picture.py $< $@)
final: $(FLOW_DIR)/final/txc.odb $(FLOW_DIR)/final/txc.gds $(FLOW_DIR)/final/layout.png

# hand-off views: abstract LEF and the early and late Liberty models of each
# corner, each corner in a session of its own, which writes its early model
# last; the netlist, SPEF and GDS are the final stage's
VIEWS_DIR := $(FLOW_DIR)/views
$(VIEWS_DIR)/inputs.sha256: $(FLOW_DIR)/final/txc.odb FORCE
	$(call content_stamp,$< $(FLOW_DIR)/final/txc.spef flow/views.tcl $(OPENROAD_COMMON),$(VT_LIST))
$(VIEWS_DIR)/txc_slow_early.lib: $(VIEWS_DIR)/inputs.sha256
	$(call run_stage,views-slow,VIEW_CORNER=slow FINAL_ODB=$(FLOW_DIR)/final/txc.odb \
	  FINAL_SPEF=$(FLOW_DIR)/final/txc.spef $(OPENROAD) flow/views.tcl)
$(VIEWS_DIR)/txc_fast_early.lib: $(VIEWS_DIR)/inputs.sha256 $(VIEWS_DIR)/txc_slow_early.lib
	$(call run_stage,views-fast,VIEW_CORNER=fast FINAL_ODB=$(FLOW_DIR)/final/txc.odb \
	  FINAL_SPEF=$(FLOW_DIR)/final/txc.spef $(OPENROAD) flow/views.tcl)
$(VIEWS_DIR)/txc.lef $(VIEWS_DIR)/txc_slow_late.lib: $(VIEWS_DIR)/txc_slow_early.lib ;
$(VIEWS_DIR)/txc_fast_late.lib: $(VIEWS_DIR)/txc_fast_early.lib ;
views: $(VIEWS_DIR)/txc_slow_early.lib $(VIEWS_DIR)/txc_fast_early.lib

include flow/checks.mk
include flow/own_checks.mk
include flow/handoff.mk
ifndef HANDOFF_OF_ECO
include eco/eco.mk
include eco/eco2.mk
endif

# Every stage from this checkout, ECO 1 on its final database and ECO 2 on
# ECO 1's, then the whole sign-off run and the project's own checks on the
# three final databases, side by side. All of them run; any failure fails
# the target. SIGNOFF_ARGS=--release makes it the release run. Sign-off runs
# without this make's settings in its environment: the planted faults run
# make in a copy, where an inherited DIE_OUTLINE would hide a changed
# default.
FINAL_CHECKS := OWN_CHECK_ODB=$(FLOW_DIR)/final/txc.odb FOUR_STATE_NETLIST=$(FLOW_DIR)/final/txc.v \
  BUS_PLAN_ODB=$(FLOW_DIR)/final/txc.odb
SIGNOFF_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(foreach setting,$(FLOW_SETTINGS),-u $(setting))
TXC_SIGNOFF_THREADS ?= 6
ECO_SIGNOFF_THREADS ?= 4
signoff: final views eco1 eco2
	@status=0; \
	$(MAKE) pin-order $(FINAL_CHECKS) || status=1; \
	$(MAKE) pin-order $(ECO_CHECKS) || status=1; \
	$(MAKE) pin-order $(ECO2_CHECKS) || status=1; \
	{ $(SIGNOFF_ENV) signoff run signoff/txc.toml -j $(TXC_SIGNOFF_THREADS) $(SIGNOFF_ARGS) || echo "signoff: txc failed"; \
	  $(MAKE) -k own-checks $(FINAL_CHECKS) || echo "signoff: own checks of txc failed"; } > build/signoff_txc.log 2>&1 & \
	{ $(SIGNOFF_ENV) signoff run signoff/txc_eco1.toml -j $(ECO_SIGNOFF_THREADS) $(SIGNOFF_ARGS) || echo "signoff: txc_eco1 failed"; \
	  $(MAKE) -k own-checks $(ECO_CHECKS) || echo "signoff: own checks of txc_eco1 failed"; } > build/signoff_txc_eco1.log 2>&1 & \
	{ $(SIGNOFF_ENV) signoff run signoff/txc_eco2.toml -j $(ECO_SIGNOFF_THREADS) $(SIGNOFF_ARGS) || echo "signoff: txc_eco2 failed"; \
	  $(MAKE) -k own-checks $(ECO2_CHECKS) || echo "signoff: own checks of txc_eco2 failed"; } > build/signoff_txc_eco2.log 2>&1 & \
	wait; \
	for level in txc txc_eco1 txc_eco2; do \
	  echo "==== $$level"; cat build/signoff_$$level.log; \
	  if grep -q "^signoff: .* failed$$" build/signoff_$$level.log; then status=1; fi; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/floorplan $(FLOW_DIR)/pins $(FLOW_DIR)/macros $(FLOW_DIR)/pdn $(FLOW_DIR)/place \
	  $(FLOW_DIR)/cts $(FLOW_DIR)/route $(FLOW_DIR)/eco $(FLOW_DIR)/final $(VIEWS_DIR)

FORCE:
