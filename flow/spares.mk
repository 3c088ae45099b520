# ============================================================================
# spares.mk              Spare cell stage on the routed layout
# ============================================================================

SPARE_RESULTS := $(FLOW_BUILD)/results/asap7/solan_rpb/spares
SPARE_REPORTS := $(FLOW_BUILD)/reports/asap7/solan_rpb/spares
SPARE_LOGS    := $(FLOW_BUILD)/logs/asap7/solan_rpb/spares
SPARE_OPENROAD = FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(SPARE_RESULTS) FLOW_REPORTS=$(SPARE_REPORTS) \
                 FLOW_SDC=$(FLOW_SDC) openroad -no_init -threads $(FLOW_THREADS) -exit

.PHONY: spares-route spares-gds spares-check spares-picture spare-map

# ============================================================================
# Spare groups
# ============================================================================

SPARE_ROUTE_INPUTS := $(FLOW_STAMPS)/6_1_final flow/scripts/eco_spares.tcl flow/settings_spares.tcl $(ROUTE_COMMON)
SPARE_GDS_INPUTS   := $(FLOW_STAMPS)/7_1_spares flow/scripts/stream.sh

# The spares go onto the final database of the flow, on sites that fill
# and decap cells held, and only their own and neighbouring nets are
# routed again.
spares-route: final
	$(call flow_stage,7_1_spares,$(SPARE_ROUTE_INPUTS),SPARE_START=$(FLOW_RESULTS) $(SPARE_OPENROAD) flow/scripts/eco_spares.tcl,$(SPARE_RESULTS)/6_final.odb)

spares-gds: spares-route
	$(call flow_stage,7_2_spares_gds,$(SPARE_GDS_INPUTS),FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(SPARE_RESULTS) flow/scripts/stream.sh,$(SPARE_RESULTS)/6_final.gds)

# Floorplan, pin, scan and spare checks on the final database
spares-check: spares-route
	@mkdir -p $(SPARE_LOGS)
	@FLOW_CHECK_ODB=6_final.odb $(SPARE_OPENROAD) flow/scripts/check_floorplan.tcl > $(SPARE_LOGS)/flow_check.log 2>&1 || \
	  { grep -E "^(PASS|FAIL|NOTE)|ERROR" $(SPARE_LOGS)/flow_check.log; exit 1; }
	@grep -E "^(PASS|FAIL|NOTE)" $(SPARE_LOGS)/flow_check.log

# The routed layout picture that runs/ keeps, with the spare groups marked
spares-picture:
	@$(MAKE) --no-print-directory flow-picture FLOW_RESULTS=$(SPARE_RESULTS) FLOW_PICTURE=runs/solan_rpb_routed.png \
	  PICTURE_SPARES=1

# The spare map is written from the final database beside the other views.
SPARE_MAP := build/views/solan_rpb_spares.txt

spare-map: spares-gds
	@mkdir -p $(dir $(SPARE_MAP))
	@SPARE_ODB=$(SPARE_RESULTS)/6_final.odb SPARE_MAP=$(SPARE_MAP) \
	  openroad -no_init -exit flow/scripts/spare_map.tcl > $(dir $(SPARE_MAP))spare_map.log 2>&1 || \
	  { tail -n 20 $(dir $(SPARE_MAP))spare_map.log; exit 1; }
	@grep -E "^#" $(SPARE_MAP) | tail -n 14
