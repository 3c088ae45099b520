# ============================================================================
# layers.mk              GDS layers changed by each release
# ============================================================================

LAYERS_BUILD    := build/layers
LAYERS_RESULTS  := $(or $(FLOW_BUILD),build/flow)/results/asap7/solan_rpb
LAYERS_1_0      := $(LAYERS_RESULTS)/base/6_final.gds
LAYERS_1_1      := $(LAYERS_RESULTS)/odd_parity/6_final.gds
LAYERS_1_2      := $(LAYERS_RESULTS)/spares/6_final.gds
LAYERS_PYTHON   ?= $(or $(PYTHON_EXE),python3)
LAYERS_COMPARE  := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) $(LAYERS_PYTHON) flow/scripts/gds_layers.py

.PHONY: layers-1-1 layers-1-2

# ============================================================================
# Release against release
# ============================================================================

layers-1-1: eco-gds
	@mkdir -p $(LAYERS_BUILD)
	$(LAYERS_COMPARE) $(LAYERS_1_0) $(LAYERS_1_1) $(LAYERS_BUILD)/release_1_1.txt

layers-1-2: spares-gds
	@mkdir -p $(LAYERS_BUILD)
	$(LAYERS_COMPARE) $(LAYERS_1_1) $(LAYERS_1_2) $(LAYERS_BUILD)/release_1_2.txt
