# ============================================================================
# eco.mk                 Release 1.1 odd parity ECO targets
# ============================================================================

ECO_CONFIG   := signoff/solan_rpb_odd_parity.toml
ECO_BUILD    := build/eco
ECO_PATCHES  := eco/odd_parity_rtl.patch eco/odd_parity_bench.patch
ECO_RTL      := $(addprefix $(ECO_BUILD)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco-sources eco-function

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
