# ============================================================================
# views.mk               Solan-RPB hand-off views from the routed database
# ============================================================================

SHELL          := /bin/bash
VIEWS_BUILD    ?= build/views
VIEWS_FINAL    ?= $(or $(FLOW_RESULTS),build/flow/results/asap7/solan_rpb/base)/6_final
VIEWS_COMMIT   := views
VIEWS_STAMPS   := $(VIEWS_BUILD)/stamps
VIEWS_LOGS     := $(VIEWS_BUILD)/logs
VIEWS_OPENROAD := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_FINAL=$(VIEWS_FINAL) \
                  openroad -no_init -threads 4 -exit
VIEWS_COMMON   := flow/settings.tcl flow/settings_route.tcl

# $(call corner_label,CORNER): ss or ff, as the views are named
corner_label    = $(if $(filter slow,$(1)),ss,ff)

.PHONY: views views-abstract views-spef views-liberty views-check views-update

# ============================================================================
# Step runner
# ============================================================================

# $(call views_step,NAME,INPUTS,COMMAND,OUTPUT)
# As the flow's stage runner: a step runs again when the content of an
# input or its command changes, or when its output is missing.
define views_step
	@mkdir -p $(VIEWS_STAMPS) $(VIEWS_LOGS)
	@hash="$$(sha256sum $(2) | sha256sum | cut -c1-32)$$(printf '%s' '$(3)' | sha256sum | cut -c1-32)"; \
	if [ -f $(4) ] && [ "$$(cat $(VIEWS_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(VIEWS_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  ( $(3) ) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(1).log; echo "$(1): failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo "$$hash" > $(VIEWS_STAMPS)/$(1); \
	fi
endef

# ============================================================================
# Views
# ============================================================================

# Two OpenROAD sessions at most run at once: the abstract beside the
# extraction, then the two corners of the timing model.
VIEWS_DATABASE := $(VIEWS_FINAL).odb $(VIEWS_FINAL).gds

VIEWS_ABSTRACT_INPUTS := $(VIEWS_FINAL).odb flow/scripts/views_abstract.tcl flow/pins/solan_rpb.pins $(VIEWS_COMMON)
VIEWS_SPEF_INPUTS     := $(VIEWS_FINAL).odb flow/scripts/views_spef.tcl $(VIEWS_COMMON)
VIEWS_LIBERTY_INPUTS   = $(VIEWS_STAMPS)/spef flow/scripts/views_liberty.tcl constraints/solan_rpb_func.sdc \
                   constraints/solan_rpb_func_boundary.sdc constraints/solan_rpb_shift_boundary.sdc $(VIEWS_COMMON)

views-abstract: $(VIEWS_DATABASE)
	$(call views_step,abstract,$(VIEWS_ABSTRACT_INPUTS),$(VIEWS_OPENROAD) flow/scripts/views_abstract.tcl,$(VIEWS_BUILD)/solan_rpb.lef)

views-spef: $(VIEWS_DATABASE)
	$(call views_step,spef,$(VIEWS_SPEF_INPUTS),$(VIEWS_OPENROAD) flow/scripts/views_spef.tcl,$(VIEWS_BUILD)/solan_rpb.spef)

views-liberty: views-spef
	@status=0; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory -f flow/views.mk VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_FINAL=$(VIEWS_FINAL) \
	    views-liberty-$$corner & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	exit $$status

views-liberty-%:
	$(call views_step,liberty_$*,$(VIEWS_LIBERTY_INPUTS),VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/scripts/views_liberty.tcl,$(VIEWS_BUILD)/solan_rpb_$(call corner_label,$*).lib)

views: $(VIEWS_DATABASE)
	@mkdir -p $(VIEWS_BUILD)
	cp $(VIEWS_FINAL).gds $(VIEWS_BUILD)/solan_rpb.gds
	@status=0; \
	$(MAKE) --no-print-directory -f flow/views.mk VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_FINAL=$(VIEWS_FINAL) views-abstract & \
	$(MAKE) --no-print-directory -f flow/views.mk VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_FINAL=$(VIEWS_FINAL) views-spef & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status -eq 0 ] && $(MAKE) --no-print-directory -f flow/views.mk VIEWS_BUILD=$(VIEWS_BUILD) \
	  VIEWS_FINAL=$(VIEWS_FINAL) views-liberty
	@ls -l $(VIEWS_BUILD)/solan_rpb*

# ============================================================================
# Models against flat timing
# ============================================================================

# Each corner times the routed block and a wrapper around its model under
# the same port budgets, one session after the other, and the two corners
# run side by side. The comparison itself always runs.
VIEWS_FLAT_INPUTS  = $(VIEWS_BUILD)/solan_rpb_func_$(1).sdc $(VIEWS_BUILD)/solan_rpb.spef $(VIEWS_FINAL).odb \
               flow/scripts/views_timing.tcl $(VIEWS_COMMON)
VIEWS_MODEL_INPUTS = $(VIEWS_BUILD)/solan_rpb_func_$(1).sdc $(VIEWS_BUILD)/solan_rpb_$(1).lib $(VIEWS_BUILD)/solan_rpb.lef \
               flow/scripts/views_timing.tcl $(VIEWS_COMMON)
views-check: views
	@status=0; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory -f flow/views.mk VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_FINAL=$(VIEWS_FINAL) \
	    views-timing-$$corner & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status -eq 0 ] || exit 1; \
	VIEWS_BUILD=$(VIEWS_BUILD) openroad -no_init -exit flow/scripts/views_compare.tcl \
	  > $(VIEWS_LOGS)/compare.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL) |^  " $(VIEWS_LOGS)/compare.log || { tail -n 20 $(VIEWS_LOGS)/compare.log; status=1; }; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory -f flow/views.mk VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_FINAL=$(VIEWS_FINAL) \
	    views-modes-$$corner & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	exit $$status

views-timing-%:
	$(call views_step,flat_$*,$(call VIEWS_FLAT_INPUTS,$(call corner_label,$*)),VIEWS_CORNER=$* VIEWS_SUBJECT=flat $(VIEWS_OPENROAD) flow/scripts/views_timing.tcl,$(VIEWS_BUILD)/check/figures_flat_$(call corner_label,$*).txt)
	$(call views_step,model_$*,$(call VIEWS_MODEL_INPUTS,$(call corner_label,$*)),VIEWS_CORNER=$* VIEWS_SUBJECT=model $(VIEWS_OPENROAD) flow/scripts/views_timing.tcl,$(VIEWS_BUILD)/check/figures_model_$(call corner_label,$*).txt)

# The routed block under each mode's hand-off SDC, with the block's OCV
# derates, so that the SDCs are seen to carry the block's exceptions. It
# always runs, and fails on any negative setup or hold slack.
views-modes-%:
	@status=0; \
	for mode in func shift; do \
	  VIEWS_CORNER=$* VIEWS_MODE=$$mode $(VIEWS_OPENROAD) flow/scripts/views_modes.tcl \
	    > $(VIEWS_LOGS)/modes_$${mode}_$(call corner_label,$*).log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) " $(VIEWS_LOGS)/modes_$${mode}_$(call corner_label,$*).log || \
	    { tail -n 20 $(VIEWS_LOGS)/modes_$${mode}_$(call corner_label,$*).log; status=1; }; \
	  grep -q "^PASS " $(VIEWS_LOGS)/modes_$${mode}_$(call corner_label,$*).log || status=1; \
	done; \
	exit $$status

# The committed LEF, Liberty, pin file and spare map change only through
# make views-update.
views-update: views
	mkdir -p $(VIEWS_COMMIT)
	cp $(VIEWS_BUILD)/solan_rpb.lef $(VIEWS_BUILD)/solan_rpb_ss.lib $(VIEWS_BUILD)/solan_rpb_ff.lib \
	   $(VIEWS_BUILD)/solan_rpb.pins $(VIEWS_BUILD)/solan_rpb_spares.txt $(VIEWS_COMMIT)/
