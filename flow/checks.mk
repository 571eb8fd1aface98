PLACED_ODB ?= $(FLOW_DIR)/place/txc.odb
FLOORPLAN_ODB ?= $(FLOW_DIR)/floorplan/txc.odb

check-floorplan:
	PLACED_ODB=$(PLACED_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
	DIE_OUTLINE="$(DIE_OUTLINE)" UTILIZATION_BAND="$(UTILIZATION_BAND)" \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MACRO_HALO="$(MACRO_HALO)" \
	openroad -exit -no_init scripts/check_floorplan.tcl

early:
	signoff run signoff/txc.toml --early $(PLACED_ODB) -j $(THREADS)

.PHONY: check-floorplan early
