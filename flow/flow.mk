# ============================================================================
# flow.mk                Solan-RPB flow stages, RTL to GDS
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_THREADS  := 12
FLOW_BUILD    ?= build/flow
FLOW_RESULTS  := $(FLOW_BUILD)/results/asap7/solan_rpb/base
FLOW_REPORTS  := $(FLOW_BUILD)/reports/asap7/solan_rpb/base
FLOW_LOGS     := $(FLOW_BUILD)/logs/asap7/solan_rpb/base
FLOW_STAMPS   := $(FLOW_BUILD)/stamps
FLOW_SDC      ?= constraints/solan_rpb_func.sdc
FLOW_RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLACED_ODB    := $(FLOW_RESULTS)/3_3_detail_place.odb

# The platform sets DONT_USE_CELLS itself, so the whole list goes on make's
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_SYNTH    := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
                 SDC_FILE=$(FLOW_SDC) VERILOG_FILES="$(FLOW_RTL)" DONT_USE_CELLS="$(FLOW_DONT_USE)" \
                 do-yosys-canonicalize do-yosys
FLOW_OPENROAD := FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
                 FLOW_SDC=$(FLOW_SDC) openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_COMMON   := flow/settings.tcl flow/scripts/load.tcl $(FLOW_SDC)

# ============================================================================
# Stage runner
# ============================================================================

# $(call flow_stage,NAME,INPUTS,COMMAND,DATABASE)
# A stage runs again when the content of an input, its command or the
# previous stage's stamp changes, or when its database is missing. Its stamp
# holds that hash and is written only once the stage has passed.
define flow_stage
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS) $(FLOW_REPORTS)
	@hash="$$(sha256sum $(2) | sha256sum | cut -c1-32)$$(printf '%s' '$(3)' | sha256sum | cut -c1-32)"; \
	if [ -f $(4) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  ( $(3) ) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 20 $(FLOW_LOGS)/$(1).log; echo "$(1): failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo "$$hash" > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth scan outline pins tapcell pdn floorplan global-place repair-design detail-place place \
        scan-chains cts repair-timing clock-tree global-route detail-route fill eco final gds route flow-clocks flow-picture \
        flow-check flow-report flow-ci pin-order

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_INPUTS   := $(FLOW_RTL) design.json flow/config.mk flow/scripts/synth_report.tcl flow/settings.tcl flow/scripts/load.tcl

synth:
	$(call flow_stage,1_synth,$(SYNTH_INPUTS),$(FLOW_SYNTH) && $(FLOW_OPENROAD) flow/scripts/synth_report.tcl,$(FLOW_RESULTS)/1_2_yosys.v)

# ============================================================================
# Floorplan
# ============================================================================

SCAN_INPUTS    := $(FLOW_STAMPS)/1_synth flow/scripts/scan.tcl $(FLOW_COMMON)
OUTLINE_INPUTS := $(FLOW_STAMPS)/2_1_scan flow/scripts/floorplan.tcl flow/scripts/macros.tcl $(FLOW_COMMON)
PINS_INPUTS    := $(FLOW_STAMPS)/2_2_floorplan flow/scripts/pins.tcl flow/pins/solan_rpb.pins $(FLOW_COMMON)
TAPCELL_INPUTS := $(FLOW_STAMPS)/2_3_pins flow/scripts/tapcell.tcl $(FLOW_COMMON)
PDN_INPUTS     := $(FLOW_STAMPS)/2_4_tapcell flow/scripts/pdn.tcl $(FLOW_COMMON)

scan: synth
	$(call flow_stage,2_1_scan,$(SCAN_INPUTS),$(FLOW_OPENROAD) flow/scripts/scan.tcl,$(FLOW_RESULTS)/2_1_scan.odb)

outline: scan
	$(call flow_stage,2_2_floorplan,$(OUTLINE_INPUTS),$(FLOW_OPENROAD) flow/scripts/floorplan.tcl,$(FLOW_RESULTS)/2_2_floorplan.odb)

pins: outline
	$(call flow_stage,2_3_pins,$(PINS_INPUTS),$(FLOW_OPENROAD) flow/scripts/pins.tcl,$(FLOW_RESULTS)/2_3_pins.odb)

tapcell: pins
	$(call flow_stage,2_4_tapcell,$(TAPCELL_INPUTS),$(FLOW_OPENROAD) flow/scripts/tapcell.tcl,$(FLOW_RESULTS)/2_4_tapcell.odb)

pdn: tapcell
	$(call flow_stage,2_5_pdn,$(PDN_INPUTS),$(FLOW_OPENROAD) flow/scripts/pdn.tcl,$(FLOW_RESULTS)/2_5_pdn.odb)

floorplan: pdn

# The committed pin order changes only through its generator.
pin-order:
	python3 flow/pins/pin_order.py flow/pins/solan_rpb.pins

# ============================================================================
# Placement
# ============================================================================

GLOBAL_INPUTS  := $(FLOW_STAMPS)/2_5_pdn flow/scripts/global_place.tcl $(FLOW_COMMON)
REPAIR_INPUTS  := $(FLOW_STAMPS)/3_1_global_place flow/scripts/repair_design.tcl $(FLOW_COMMON)
DETAIL_INPUTS  := $(FLOW_STAMPS)/3_2_repair_design flow/scripts/detail_place.tcl $(FLOW_COMMON)

global-place: floorplan
	$(call flow_stage,3_1_global_place,$(GLOBAL_INPUTS),$(FLOW_OPENROAD) flow/scripts/global_place.tcl,$(FLOW_RESULTS)/3_1_global_place.odb)

repair-design: global-place
	$(call flow_stage,3_2_repair_design,$(REPAIR_INPUTS),$(FLOW_OPENROAD) flow/scripts/repair_design.tcl,$(FLOW_RESULTS)/3_2_repair_design.odb)

detail-place: repair-design
	$(call flow_stage,3_3_detail_place,$(DETAIL_INPUTS),$(FLOW_OPENROAD) flow/scripts/detail_place.tcl,$(PLACED_ODB))

place: detail-place

# ============================================================================
# Scan chains and clock tree
# ============================================================================

ROUTE_COMMON   := flow/settings.tcl flow/settings_route.tcl flow/scripts/load_corners.tcl $(FLOW_SDC)
CHAINS_INPUTS  := $(FLOW_STAMPS)/3_3_detail_place flow/scripts/scan_chains.tcl $(FLOW_COMMON)
CTS_INPUTS     := $(FLOW_STAMPS)/3_4_scan_chains flow/scripts/cts.tcl $(ROUTE_COMMON)
TIMING_INPUTS  := $(FLOW_STAMPS)/4_1_cts flow/scripts/repair_timing.tcl $(ROUTE_COMMON)

scan-chains: place
	$(call flow_stage,3_4_scan_chains,$(CHAINS_INPUTS),$(FLOW_OPENROAD) flow/scripts/scan_chains.tcl,$(FLOW_RESULTS)/3_4_scan_chains.odb)

cts: scan-chains
	$(call flow_stage,4_1_cts,$(CTS_INPUTS),$(FLOW_OPENROAD) flow/scripts/cts.tcl,$(FLOW_RESULTS)/4_1_cts.odb)

repair-timing: cts
	$(call flow_stage,4_2_repair_timing,$(TIMING_INPUTS),$(FLOW_OPENROAD) flow/scripts/repair_timing.tcl,$(FLOW_RESULTS)/4_2_repair_timing.odb)

clock-tree: repair-timing

# ============================================================================
# Routing and GDS
# ============================================================================

GLOBAL_ROUTE_INPUTS := $(FLOW_STAMPS)/4_2_repair_timing flow/scripts/global_route.tcl $(ROUTE_COMMON)
DETAIL_ROUTE_INPUTS := $(FLOW_STAMPS)/5_1_global_route flow/scripts/detail_route.tcl $(ROUTE_COMMON)
FILL_INPUTS         := $(FLOW_STAMPS)/5_2_detail_route flow/scripts/fill.tcl $(ROUTE_COMMON)
ECO_INPUTS          := $(FLOW_STAMPS)/5_3_fill flow/scripts/eco.tcl $(ROUTE_COMMON)
FINAL_INPUTS        := $(FLOW_STAMPS)/5_4_eco flow/scripts/final.tcl $(ROUTE_COMMON)
GDS_INPUTS          := $(FLOW_STAMPS)/6_1_final flow/scripts/stream.sh

global-route: clock-tree
	$(call flow_stage,5_1_global_route,$(GLOBAL_ROUTE_INPUTS),$(FLOW_OPENROAD) flow/scripts/global_route.tcl,$(FLOW_RESULTS)/5_1_global_route.odb)

detail-route: global-route
	$(call flow_stage,5_2_detail_route,$(DETAIL_ROUTE_INPUTS),$(FLOW_OPENROAD) flow/scripts/detail_route.tcl,$(FLOW_RESULTS)/5_2_detail_route.odb)

fill: detail-route
	$(call flow_stage,5_3_fill,$(FILL_INPUTS),$(FLOW_OPENROAD) flow/scripts/fill.tcl,$(FLOW_RESULTS)/5_3_fill.odb)

# The routed layout's last setup, hold, slew and clock slew misses are
# mended on the database itself, with only the changed nets routed again.
eco: fill
	$(call flow_stage,5_4_eco,$(ECO_INPUTS),$(FLOW_OPENROAD) flow/scripts/eco.tcl,$(FLOW_RESULTS)/5_4_eco.odb)

final: eco
	$(call flow_stage,6_1_final,$(FINAL_INPUTS),$(FLOW_OPENROAD) flow/scripts/final.tcl,$(FLOW_RESULTS)/6_final.odb)

gds: final
	$(call flow_stage,6_2_gds,$(GDS_INPUTS),FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(FLOW_RESULTS) flow/scripts/stream.sh,$(FLOW_RESULTS)/6_final.gds)

route: gds

# Clock tree figures and the outbound lane window, one corner a session
FLOW_CLOCKS_ODB ?= 6_final.odb

flow-clocks:
	@for corner in slow fast; do \
	  FLOW_CORNERS=$$corner FLOW_REPORT_ODB=$(FLOW_CLOCKS_ODB) $(FLOW_OPENROAD) flow/scripts/report_clocks.tcl \
	    > $(FLOW_LOGS)/report_clocks_$$corner.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/report_clocks_$$corner.log; exit 1; }; \
	  cat $(FLOW_REPORTS)/$(basename $(FLOW_CLOCKS_ODB))_clocks_$$corner.rpt; \
	done

# The routed layout picture that runs/ keeps
FLOW_PICTURE ?= runs/solan_rpb_routed.png
PICTURE_SPARES ?= 0

flow-picture:
	@QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=$(abspath $(FLOW_PICTURE)) \
	  PICTURE_SPARES=$(PICTURE_SPARES) \
	  openroad -no_init -exit flow/scripts/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 || \
	  { tail -n 20 $(FLOW_LOGS)/picture.log; exit 1; }
	@ls -l $(FLOW_PICTURE)

# ============================================================================
# Checks and reports
# ============================================================================

# $(call flow_check,DATABASE)
define flow_check
	@mkdir -p $(FLOW_LOGS)
	@FLOW_CHECK_ODB=$(1) $(FLOW_OPENROAD) flow/scripts/check_floorplan.tcl > $(FLOW_LOGS)/flow_check.log 2>&1 || \
	  { grep -E "^(PASS|FAIL|NOTE)|ERROR" $(FLOW_LOGS)/flow_check.log; exit 1; }
	@grep -E "^(PASS|FAIL|NOTE)" $(FLOW_LOGS)/flow_check.log
endef

FLOW_CHECK_ODB ?= 3_3_detail_place.odb

flow-check: place
	$(call flow_check,$(FLOW_CHECK_ODB))

flow-report: place
	@QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/scripts/report_place.tcl > $(FLOW_LOGS)/report_place.log 2>&1 || \
	  { tail -n 20 $(FLOW_LOGS)/report_place.log; exit 1; }
	@cat $(FLOW_REPORTS)/3_place_summary.rpt
	@grep -E "GPL-00(4[1-7])" $(FLOW_LOGS)/3_1_global_place.log | tail -n 7

# Synthesis through global placement, then the floorplan and scan checks on
# the globally placed database
flow-ci: global-place
	$(call flow_check,3_1_global_place.odb)
