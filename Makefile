# ============================================================================
# Makefile               Solan-RPB build, test and flow targets
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c
THREADS        ?= 8
SIGNOFF_CONFIG := signoff/solan_rpb.toml

.PHONY: all test function early model signoff power-sources clean

all: test

# ============================================================================
# Function: bench, coverage, mutants, four-state check
# ============================================================================

function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

include tests/cases/xcheck/xcheck.mk

.PHONY: gray-pointer
gray-pointer:
	tests/cases/gray_pointer/run.sh

# ============================================================================
# Flow stages
# ============================================================================

include flow/flow.mk

# ============================================================================
# Hand-off views
# ============================================================================

include flow/views.mk

views: route

# ============================================================================
# Release 1.1: the odd parity ECO on the release 1.0 layout
# ============================================================================

include eco/eco.mk

# ============================================================================
# Release 1.2: spare cells on the release 1.1 layout
# ============================================================================

include eco/spares.mk
include eco/layers.mk

# ============================================================================
# Constraints on the placed database
# ============================================================================

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out build/signoff/early

# ============================================================================
# Continuous integration
# ============================================================================

test: function eco-function spares-function xcheck gray-pointer flow-ci early

# ============================================================================
# Sign-off: the flow to GDS, the command, then the project's own checks
# ============================================================================

# Every part runs whatever an earlier one found, and the target fails if any
# of them failed. The command's figures go to runs/signoff.csv. The views
# come first, since the command holds the committed ones to them. The
# release 1.1 ECO and the release 1.2 spares are laid out beside the 1.0
# sign-off, and each release is signed off after it in turn.
FLOW_FINAL := $(FLOW_RESULTS)/6_final

signoff: route
	@status=0; \
	$(MAKE) --no-print-directory eco-synth eco-gds spares-gds > build/eco_layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	checks/run.sh $(FLOW_FINAL).odb $(FLOW_FINAL).spef || status=1; \
	tests/cases/scan_shift/run.sh $(FLOW_FINAL).v $(FLOW_REPORTS)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	wait $$layout || status=1; \
	cat build/eco_layout.log; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory spares-signoff || status=1; \
	exit $$status

# The committed feed points change only through their generator.
power-sources: pdn
	FLOW_HOME=$(FLOW_HOME) POWER_ODB=$(FLOW_RESULTS)/2_5_pdn.odb POWER_TOML=signoff/solan_rpb.power.toml \
	  openroad -no_init -exit flow/scripts/power_sources.tcl

# ============================================================================
# Protocol model, outside CI
# ============================================================================

include model/model.mk

clean:
	rm -rf build/*
