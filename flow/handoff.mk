# Hand-off to chip integration, taken from the final database after make
# final views. It rebuilds nothing: a missing file fails it. Everything in
# HANDOFF_DIR, the manifest and the read-back record included, is generated
# by this target and never committed.
HANDOFF_DIR ?= build/handoff
RUN ?= $(shell git rev-parse --short HEAD)
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain),-dirty)
SHIFT_SDC ?= constraints/shift.sdc
SIGNOFF_CONFIG ?= signoff/txc.toml
SIGNOFF_REPORT ?= build/signoff/txc/report.json

FINAL_DIR := $(FLOW_DIR)/final
HANDOFF_WORK := $(HANDOFF_DIR)/readback
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_SDC_func := $(FUNC_SDC)
HANDOFF_SDC_shift := $(SHIFT_SDC)

# Each session loads one corner on one thread; up to THREADS run at once.
HANDOFF_SESSION := THREADS=1 FINAL_ODB=$(FINAL_DIR)/txc.odb FINAL_SPEF=$(FINAL_DIR)/txc.spef \
  HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK) openroad -exit -no_init -threads 1

define handoff_session
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { grep -E "ERROR|Error" $(HANDOFF_LOGS)/$(1).log | tail -5; exit 1; }
endef

# views, netlist, parasitics and GDS of the final database
HANDOFF_MODELS := txc_slow_early.lib txc_slow_late.lib txc_fast_early.lib txc_fast_late.lib
$(HANDOFF_DIR)/txc.gds $(HANDOFF_DIR)/txc.v $(HANDOFF_DIR)/txc.spef:
	cp $(FINAL_DIR)/$(@F) $@
$(HANDOFF_DIR)/txc.lef $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_MODELS)):
	cp $(VIEWS_DIR)/$(@F) $@
$(HANDOFF_WORK)/database.tsv:
	$(call handoff_session,netlist,NETLIST=$(HANDOFF_DIR)/txc_physical.v DUMP=$@ $(HANDOFF_SESSION) scripts/handoff_netlist.tcl)
$(HANDOFF_DIR)/txc_physical.v: $(HANDOFF_WORK)/database.tsv ;

# constraints of each mode, the files that sign-off reads
$(HANDOFF_DIR)/txc_func.sdc:
	cp $(FUNC_SDC) $@
$(HANDOFF_DIR)/txc_shift.sdc:
	cp $(SHIFT_SDC) $@

# bus plan and the pin order of the RTL freeze
BUS_PLAN_HANDOFF := bus_plan.rst bus_plan.csv bus_plan_bits.csv bus_plan_stations.csv bus_plan_logic.csv bus_plan_misses.csv
$(addprefix $(HANDOFF_DIR)/,$(BUS_PLAN_HANDOFF)):
	cp doc/$(@F) $@
$(HANDOFF_DIR)/rtl-freeze-pins.csv:
	cp runs/$(@F) $@

# timing reports, MODE_CORNER.rpt and MODE_CORNER_ports.rpt
$(HANDOFF_DIR)/timing/%_ports.rpt:
	$(call handoff_session,timing-$*,HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_SDC=$(HANDOFF_SDC_$(word 1,$(subst _, ,$*))) REPORT_DIR=$(@D) $(HANDOFF_SESSION) scripts/handoff_timing.tcl)

# the block's own timing at its ports, and each view read back
$(HANDOFF_WORK)/block_%.tsv:
	$(call handoff_session,block-$*,HANDOFF_CORNER=$* $(HANDOFF_SESSION) scripts/handoff_pins.tcl)
$(HANDOFF_WORK)/views_%.tsv: $(HANDOFF_DIR)/txc.lef $(HANDOFF_DIR)/txc_%_early.lib $(HANDOFF_DIR)/txc_%_late.lib
	$(call handoff_session,readback-$*,HANDOFF_CORNER=$* DUMP=$@ $(HANDOFF_SESSION) scripts/handoff_readback.tcl)
$(HANDOFF_WORK)/netlist.tsv: $(HANDOFF_DIR)/txc.v $(HANDOFF_DIR)/txc.spef
	$(call handoff_session,readback-netlist,NETLIST=$(HANDOFF_DIR)/txc.v SPEF=$(HANDOFF_DIR)/txc.spef DUMP=$@ \
	  $(HANDOFF_SESSION) scripts/handoff_readback.tcl)
$(HANDOFF_WORK)/netlist_physical.tsv: $(HANDOFF_DIR)/txc_physical.v
	$(call handoff_session,readback-physical,NETLIST=$(HANDOFF_DIR)/txc_physical.v DUMP=$@ \
	  $(HANDOFF_SESSION) scripts/handoff_readback.tcl)

# The two sessions of the block's own timing take longest and start first;
# the others share the remaining places.
HANDOFF_FILES := $(addprefix $(HANDOFF_WORK)/,block_slow.tsv block_fast.tsv) \
  $(addprefix $(HANDOFF_DIR)/,txc.gds txc.lef txc.v txc.spef $(HANDOFF_MODELS) txc_func.sdc txc_shift.sdc \
    $(BUS_PLAN_HANDOFF) rtl-freeze-pins.csv) \
  $(addprefix $(HANDOFF_WORK)/,database.tsv views_slow.tsv views_fast.tsv netlist.tsv netlist_physical.tsv) \
  $(foreach corner,slow fast,$(foreach mode,func shift,$(HANDOFF_DIR)/timing/$(mode)_$(corner)_ports.rpt))
handoff-files: $(HANDOFF_FILES)

# A folder that holds neither a manifest nor logs is not a hand-off and is
# left alone.
handoff:
	@if [ -d $(HANDOFF_DIR) ] && [ -n "$$(ls -A $(HANDOFF_DIR))" ] \
	    && [ ! -e $(HANDOFF_DIR)/manifest.txt ] && [ ! -d $(HANDOFF_LOGS) ]; then \
	  echo "handoff: $(HANDOFF_DIR) is not a hand-off folder; choose another HANDOFF_DIR"; exit 1; fi
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/timing $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@start=$$(date +%s); status=0; run="$(RUN)"; commit="$(HANDOFF_COMMIT)"; \
	$(MAKE) --no-print-directory -k -j $(THREADS) handoff-files HANDOFF_DIR=$(HANDOFF_DIR) || status=1; \
	python3 scripts/handoff_compare.py $(HANDOFF_DIR) $(HANDOFF_WORK) $(SIGNOFF_CONFIG) "$$run" "$$commit" || status=1; \
	FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  python3 scripts/handoff_manifest.py $(HANDOFF_DIR) "$$run" "$$commit" || status=1; \
	echo "handoff: $(HANDOFF_DIR), $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

.PHONY: handoff handoff-files
