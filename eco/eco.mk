# ============================================================================
# eco.mk                 Release 1.1 odd parity ECO targets
# ============================================================================

ECO_CONFIG   := signoff/solan_rpb_odd_parity.toml
ECO_BUILD    := build/eco
ECO_PATCHES  := eco/odd_parity_rtl.patch eco/odd_parity_bench.patch
ECO_RTL      := $(addprefix $(ECO_BUILD)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco-sources eco-function eco-synth eco-route eco-gds eco-views eco-views-check eco-views-update eco-signoff \
        eco-picture

# ============================================================================
# Patched sources
# ============================================================================

# The 1.0 RTL and bench stay as they are. Each run copies them and applies
# the ECO's patches to the copy, which the 1.1 design description names.
eco-sources:
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	@mkdir -p $(ECO_BUILD)
	@cp -r rtl tb $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_BUILD) < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches applied to $(ECO_BUILD)"

# ============================================================================
# Function
# ============================================================================

eco-function: eco-sources
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/odd_parity_function

# ============================================================================
# Netlist of the patched RTL
# ============================================================================

# The unchanged synthesis script on the patched copy. Its netlist is the
# 1.1 configuration's synthesized netlist, against which the edited
# layout is proven equivalent.
eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD)/synth FLOW_RTL="$(ECO_RTL)"

# ============================================================================
# Layout edit
# ============================================================================

ECO_RESULTS      := $(FLOW_BUILD)/results/asap7/solan_rpb/odd_parity
ECO_REPORTS      := $(FLOW_BUILD)/reports/asap7/solan_rpb/odd_parity
ECO_ROUTE_INPUTS := $(FLOW_STAMPS)/6_1_final flow/scripts/eco_odd_parity.tcl $(ROUTE_COMMON)
ECO_GDS_INPUTS   := $(FLOW_STAMPS)/7_1_odd_parity flow/scripts/stream.sh

# The ECO starts from the release 1.0 final database as make rebuilds it.
eco-route: final
	$(call flow_stage,7_1_odd_parity,$(ECO_ROUTE_INPUTS),ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) $(FLOW_OPENROAD) flow/scripts/eco_odd_parity.tcl,$(ECO_RESULTS)/6_final.odb)

eco-gds: eco-route
	$(call flow_stage,7_2_odd_parity_gds,$(ECO_GDS_INPUTS),FLOW_HOME=$(FLOW_HOME) FLOW_RESULTS=$(ECO_RESULTS) flow/scripts/stream.sh,$(ECO_RESULTS)/6_final.gds)

# ============================================================================
# Hand-off views of release 1.1
# ============================================================================

ECO_VIEWS        := build/views_odd_parity
ECO_VIEWS_MAKE   := $(MAKE) --no-print-directory -f flow/views.mk VIEWS_BUILD=$(ECO_VIEWS) VIEWS_FINAL=$(ECO_RESULTS)/6_final
ECO_VIEWS_COMMIT := views/release_1_1

eco-views: eco-gds
	@$(ECO_VIEWS_MAKE) views

eco-views-check: eco-views
	@$(ECO_VIEWS_MAKE) views-check

# The committed 1.1 LEF, Liberty and pin file change only through make.
eco-views-update: eco-views
	mkdir -p $(ECO_VIEWS_COMMIT)
	cp $(ECO_VIEWS)/solan_rpb.lef $(ECO_VIEWS)/solan_rpb_ss.lib $(ECO_VIEWS)/solan_rpb_ff.lib \
	   $(ECO_VIEWS)/solan_rpb.pins $(ECO_VIEWS_COMMIT)/

# ============================================================================
# Sign-off of release 1.1
# ============================================================================

# As for 1.0: every part runs whatever an earlier one found, and the
# target fails if any of them failed. The scan chains are the 1.0 ones,
# since the ECO moves no flop.
eco-signoff: eco-synth eco-gds
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --record || status=1; \
	CHECK_OUT=build/checks_odd_parity checks/run.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef || status=1; \
	BUILD_DIR=build/scan_shift_odd_parity tests/cases/scan_shift/run.sh $(ECO_RESULTS)/6_final.v \
	  $(FLOW_REPORTS)/scan_chains.txt || status=1; \
	DESIGN_JSON=eco/design.json BUILD_DIR=build/xcheck_odd_parity tests/cases/xcheck/run.sh || status=1; \
	$(MAKE) --no-print-directory eco-views-check || status=1; \
	exit $$status

# The routed layout picture of release 1.1 that runs/ keeps
eco-picture:
	@$(MAKE) --no-print-directory flow-picture FLOW_RESULTS=$(ECO_RESULTS) FLOW_PICTURE=runs/solan_rpb_1_1_routed.png
