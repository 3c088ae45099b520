# ============================================================================
# spares.mk              Release 1.2 spare cell targets
# ============================================================================

SPARE_CONFIG  := signoff/solan_rpb_spares.toml
SPARE_RESULTS := $(FLOW_BUILD)/results/asap7/solan_rpb/spares
SPARE_REPORTS := $(FLOW_BUILD)/reports/asap7/solan_rpb/spares
SPARE_LOGS    := $(FLOW_BUILD)/logs/asap7/solan_rpb/spares
SPARE_OPENROAD = FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(SPARE_RESULTS) FLOW_REPORTS=$(SPARE_REPORTS) \
                 FLOW_SDC=$(FLOW_SDC) openroad -no_init -threads $(FLOW_THREADS) -exit

.PHONY: spares-function spares-route spares-gds spares-check spares-views spares-views-check spares-views-update \
        spares-signoff spares-picture

# ============================================================================
# Function
# ============================================================================

# The spares add no function, so release 1.2 has the RTL and bench of 1.1,
# whose bench, coverage and mutants eco-function runs.
spares-function: eco-sources
	signoff run $(SPARE_CONFIG) -j $(THREADS) --only lock,design --out build/signoff/spares_function

# ============================================================================
# Layout edit
# ============================================================================

SPARE_ROUTE_INPUTS := $(FLOW_STAMPS)/7_1_odd_parity flow/scripts/eco_spares.tcl flow/settings_spares.tcl $(ROUTE_COMMON)
SPARE_GDS_INPUTS   := $(FLOW_STAMPS)/7_3_spares flow/scripts/stream.sh

# The spares go onto the release 1.1 final database as make rebuilds it.
spares-route: eco-route
	$(call flow_stage,7_3_spares,$(SPARE_ROUTE_INPUTS),SPARE_START=$(ECO_RESULTS) $(SPARE_OPENROAD) flow/scripts/eco_spares.tcl,$(SPARE_RESULTS)/6_final.odb)

spares-gds: spares-route
	$(call flow_stage,7_4_spares_gds,$(SPARE_GDS_INPUTS),FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(SPARE_RESULTS) flow/scripts/stream.sh,$(SPARE_RESULTS)/6_final.gds)

# Floorplan, pin, scan and spare checks on the 1.2 database
spares-check: spares-route
	@mkdir -p $(SPARE_LOGS)
	@FLOW_CHECK_ODB=6_final.odb $(SPARE_OPENROAD) flow/scripts/check_floorplan.tcl > $(SPARE_LOGS)/flow_check.log 2>&1 || \
	  { grep -E "^(PASS|FAIL|NOTE)|ERROR" $(SPARE_LOGS)/flow_check.log; exit 1; }
	@grep -E "^(PASS|FAIL|NOTE)" $(SPARE_LOGS)/flow_check.log

# ============================================================================
# Hand-off views of release 1.2
# ============================================================================

SPARE_VIEWS        := build/views_spares
SPARE_VIEWS_MAKE   := $(MAKE) --no-print-directory -f flow/views.mk VIEWS_BUILD=$(SPARE_VIEWS) VIEWS_FINAL=$(SPARE_RESULTS)/6_final
SPARE_VIEWS_COMMIT := views/release_1_2

# The spare map is written from the database beside the other views.
spares-views: spares-gds
	@$(SPARE_VIEWS_MAKE) views
	@mkdir -p $(SPARE_VIEWS)
	@SPARE_ODB=$(SPARE_RESULTS)/6_final.odb SPARE_MAP=$(SPARE_VIEWS)/solan_rpb_spares.txt \
	  openroad -no_init -exit flow/scripts/spare_map.tcl > $(SPARE_VIEWS)/spare_map.log 2>&1 || \
	  { tail -n 20 $(SPARE_VIEWS)/spare_map.log; exit 1; }
	@grep -E "^#" $(SPARE_VIEWS)/solan_rpb_spares.txt | tail -n 14

spares-views-check: spares-views
	@$(SPARE_VIEWS_MAKE) views-check

# The committed 1.2 LEF, Liberty, pin file and spare map change only through make.
spares-views-update: spares-views
	mkdir -p $(SPARE_VIEWS_COMMIT)
	cp $(SPARE_VIEWS)/solan_rpb.lef $(SPARE_VIEWS)/solan_rpb_ss.lib $(SPARE_VIEWS)/solan_rpb_ff.lib \
	   $(SPARE_VIEWS)/solan_rpb.pins $(SPARE_VIEWS)/solan_rpb_spares.txt $(SPARE_VIEWS_COMMIT)/

# ============================================================================
# Sign-off of release 1.2
# ============================================================================

# As for 1.1: every part runs whatever an earlier one found, and the target
# fails if any of them failed. The scan chains are the 1.0 ones, since no
# flop of the chains moves and the spare flops join none.
spares-signoff: eco-synth spares-gds
	@status=0; \
	$(MAKE) --no-print-directory spares-views || status=1; \
	signoff run $(SPARE_CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory spares-check || status=1; \
	CHECK_OUT=build/checks_spares checks/run.sh $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.spef || status=1; \
	BUILD_DIR=build/scan_shift_spares tests/cases/scan_shift/run.sh $(SPARE_RESULTS)/6_final.v \
	  $(FLOW_REPORTS)/scan_chains.txt || status=1; \
	DESIGN_JSON=eco/design.json BUILD_DIR=build/xcheck_spares tests/cases/xcheck/run.sh || status=1; \
	$(MAKE) --no-print-directory spares-views-check || status=1; \
	$(MAKE) --no-print-directory layers-1-1 layers-1-2 || status=1; \
	exit $$status

# The routed layout picture of release 1.2, with the spare groups marked
spares-picture:
	@$(MAKE) --no-print-directory flow-picture FLOW_RESULTS=$(SPARE_RESULTS) FLOW_PICTURE=runs/solan_rpb_1_2_routed.png \
	  PICTURE_SPARES=1
