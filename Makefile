# ============================================================================
# Makefile               Solan-RPB build, test and flow targets
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c
THREADS        ?= 12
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
# Spare cells on the routed layout
# ============================================================================

include flow/spares.mk

# ============================================================================
# Hand-off views
# ============================================================================

# The views are written from the final database with the spares.
VIEWS_FINAL := $(SPARE_RESULTS)/6_final

include flow/views.mk

views: spares-gds

views-update: spare-map

# ============================================================================
# Constraints on the placed database
# ============================================================================

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out build/signoff/early

# ============================================================================
# Continuous integration
# ============================================================================

test: function xcheck gray-pointer flow-ci early

# ============================================================================
# Sign-off: the flow to GDS, the command, then the project's own checks
# ============================================================================

# Every part runs whatever an earlier one found, and the target fails if any
# of them failed. The command's figures go to runs/signoff.csv. The views
# come first, since the command holds the committed ones to them. The own
# checks run beside the command. The scan chains are those of the flow,
# since the spare flops join none.
SIGNOFF_FINAL := $(SPARE_RESULTS)/6_final

.PHONY: signoff-checks

signoff: spares-gds
	@status=0; \
	$(MAKE) --no-print-directory views spare-map || status=1; \
	$(MAKE) --no-print-directory signoff-checks > build/signoff_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	wait $$checks || status=1; \
	cat build/signoff_checks.log; \
	exit $$status

signoff-checks: spares-gds
	@status=0; \
	$(MAKE) --no-print-directory spares-check || status=1; \
	checks/run.sh $(SIGNOFF_FINAL).odb $(SIGNOFF_FINAL).spef || status=1; \
	tests/cases/scan_shift/run.sh $(SIGNOFF_FINAL).v $(FLOW_REPORTS)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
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
