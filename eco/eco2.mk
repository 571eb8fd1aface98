# ECO 2 on ECO 1's final database: a port stops while the register side is in
# reset. The RTL and bench copies carry ECO 1's patches and then ECO 2's.
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_DESIGN_JSON := eco/eco2_design.json

# patched copies of rtl/ and tb/
eco2-sources:
	@rm -rf $(ECO2_SRC).new
	@mkdir -p $(ECO2_SRC).new
	@cp -r rtl tb $(ECO2_SRC).new/
	@for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC).new < $$patch || exit 1; done
	@rm -rf $(ECO2_SRC)
	@mv $(ECO2_SRC).new $(ECO2_SRC)
	@echo "eco2-sources: $(ECO2_SRC) patched with $(ECO2_PATCHES)"

# synthesis of the patched RTL, with the frozen design's script and settings
ECO2_RTL_FILES := $(shell python3 flow/design_files.py $(ECO2_DESIGN_JSON) files)
$(ECO2_DIR)/synth/inputs.sha256: eco2-sources FORCE
	$(call content_stamp,$(ECO2_DESIGN_JSON) $(ECO2_RTL_FILES) flow/synth.tcl flow/txc_clock_gate.v flow/design_files.py,\
	  $(TABLE_ENTRIES) $(VT_LIST) $(CLOCK_PERIOD_PS))
$(ECO2_DIR)/synth/txc.v: $(ECO2_DIR)/synth/inputs.sha256
	$(call run_stage,eco2-synth,DESIGN_JSON=$(ECO2_DESIGN_JSON) SYNTH_DIR=$(@D) yosys -c flow/synth.tcl)
eco2-synth: $(ECO2_DIR)/synth/txc.v

.PHONY: eco2-sources eco2-synth

# the fan-in cones of the port run registers in the patched netlist
ECO2_REGISTERS := u_reset.port_run_q[0]_reg u_reset.port_run_q[1]_reg
$(ECO2_DIR)/synth/cone.tsv: $(ECO2_DIR)/synth/txc.v eco/cone.py
	python3 eco/cone.py $< $@ $(ECO2_REGISTERS)

# the ECO stage on ECO 1's final database
ECO2_START_ODB := $(ECO_DIR)/final/txc.odb
$(ECO2_DIR)/eco/inputs.sha256: $(ECO2_START_ODB) $(ECO2_DIR)/synth/cone.tsv FORCE
	$(call content_stamp,$(ECO2_START_ODB) $(ECO2_DIR)/synth/cone.tsv eco/eco2.tcl flow/extract.tcl $(OPENROAD_CORNERS),\
	  $(VT_LIST) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ECO_SLEW_MARGIN) $(ECO_HOLD_MARGIN) \
	  $(SRAM_HOLD_MARGIN))
$(ECO2_DIR)/eco/txc.odb: $(ECO2_DIR)/eco/inputs.sha256
	$(call run_stage,eco2,START_ODB=$(ECO2_START_ODB) CONE_FILE=$(ECO2_DIR)/synth/cone.tsv $(OPENROAD) eco/eco2.tcl)
eco2-eco: $(ECO2_DIR)/eco/txc.odb

.PHONY: eco2-eco

# fill, netlist, parasitics and reports by the frozen design's final stage,
# then the GDS and the pictures
$(ECO2_DIR)/final/inputs.sha256: $(ECO2_DIR)/eco/txc.odb FORCE
	$(call content_stamp,$< flow/final.tcl flow/stream.py flow/layout_picture.py flow/picture.py \
	  $(OPENROAD_CORNERS),$(VT_LIST))
$(ECO2_DIR)/final/txc.odb: $(ECO2_DIR)/final/inputs.sha256
	$(call run_stage,eco2-final,ROUTED_ODB=$(ECO2_DIR)/eco/txc.odb $(OPENROAD) flow/final.tcl)
$(ECO2_DIR)/final/txc.gds: $(ECO2_DIR)/final/txc.odb
	$(call run_stage,eco2-gds,$(PYTHON_EXE) flow/stream.py $(@D)/txc.def $@)
$(ECO2_DIR)/final/layout.png: $(ECO2_DIR)/final/txc.gds
	$(call run_stage,eco2-layout-picture,$(PYTHON_EXE) flow/layout_picture.py $< $@)
$(ECO2_DIR)/final/placement.png: $(ECO2_DIR)/final/txc.odb
	$(call run_stage,eco2-picture,$(PYTHON_EXE) flow/picture.py $(@D)/txc.def $@)
eco2-final: $(ECO2_DIR)/final/txc.odb $(ECO2_DIR)/final/txc.gds $(ECO2_DIR)/final/layout.png \
  $(ECO2_DIR)/final/placement.png

# hand-off views of the ECO 2 database, each corner in a session of its own
ECO2_VIEWS_DIR := $(ECO2_DIR)/views
$(ECO2_VIEWS_DIR)/inputs.sha256: $(ECO2_DIR)/final/txc.odb FORCE
	$(call content_stamp,$< $(ECO2_DIR)/final/txc.spef flow/views.tcl $(OPENROAD_COMMON),$(VT_LIST))
$(ECO2_VIEWS_DIR)/txc_slow_early.lib: $(ECO2_VIEWS_DIR)/inputs.sha256
	$(call run_stage,eco2-views-slow,VIEW_CORNER=slow FINAL_ODB=$(ECO2_DIR)/final/txc.odb \
	  FINAL_SPEF=$(ECO2_DIR)/final/txc.spef $(OPENROAD) flow/views.tcl)
$(ECO2_VIEWS_DIR)/txc_fast_early.lib: $(ECO2_VIEWS_DIR)/inputs.sha256 $(ECO2_VIEWS_DIR)/txc_slow_early.lib
	$(call run_stage,eco2-views-fast,VIEW_CORNER=fast FINAL_ODB=$(ECO2_DIR)/final/txc.odb \
	  FINAL_SPEF=$(ECO2_DIR)/final/txc.spef $(OPENROAD) flow/views.tcl)
eco2-views: $(ECO2_VIEWS_DIR)/txc_slow_early.lib $(ECO2_VIEWS_DIR)/txc_fast_early.lib

eco2: eco2-final eco2-views

# the own checks on the ECO 2 database, with their output kept apart
ECO2_CHECKS := OWN_CHECK_DIR=$(ECO2_DIR)/own_checks OWN_CHECK_ODB=$(ECO2_DIR)/final/txc.odb \
  FOUR_STATE_NETLIST=$(ECO2_DIR)/final/txc.v BUS_PLAN_ODB=$(ECO2_DIR)/final/txc.odb

.PHONY: eco2-final eco2-views eco2
