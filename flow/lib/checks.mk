# Project checks on the final databases

CHECKS := $(B)/checks
CHECK_THREADS ?= 4

.PHONY: checks clock-skew flat-timing sram-power $(foreach L,$(LEVELS),$(L)-layout-check)

checks: $(foreach L,$(LEVELS),$(L)-layout-check) clock-skew flat-timing sram-power

# Run a command with its output logged, keeping its exit status
logged = { $(1); echo $$? > $(2).status; } 2>&1 | tee $(2); exit $$(cat $(2).status)

# Layout targets of one level, on its final database unless LAYOUT_ODB names another
define layout_check_rule
$(1)-layout-check:
	@mkdir -p $(CHECKS)/layout
	@echo "== $(1): layout targets"
	@$$(call logged,LAYOUT_ODB=$$(or $$(LAYOUT_ODB),$(call results,$(1))/6_final.odb) \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_layout.tcl,$(CHECKS)/layout/$(1).log)
endef
$(foreach L,$(LEVELS),$(eval $(call layout_check_rule,$(L))))

# Inputs of the flat scripts: each level's netlist and SPEF in one folder.
# FLAT_SOURCE = final links the final results. FLAT_SOURCE = estimate writes
# them from the placed databases with parasitics estimated from placement,
# which serves only to try the scripts before routing.
FLAT_SOURCE ?= final
FLAT_DIR := $(CHECKS)/$(FLAT_SOURCE)
FLAT_INPUTS := $(foreach L,$(LEVELS),$(FLAT_DIR)/$(L).v $(FLAT_DIR)/$(L).spef)
flat_env = FLOW_HOME=$(FLOW_HOME) FLAT_DIR=$(FLAT_DIR) FLAT_ESTIMATE=$(if $(filter estimate,$(FLAT_SOURCE)),1,0)

.PHONY: flat-inputs
flat-inputs: $(FLAT_INPUTS)

define flat_input_rules
$(CHECKS)/final/$(1).v $(CHECKS)/final/$(1).spef:
	@mkdir -p $$(dir $$@)
	@ln -sfn $(CURDIR)/$(call results,$(1))/6_final$$(suffix $$@) $$@

$(CHECKS)/estimate/$(1).spef: $(call results,$(1))/$(call view_stage,$(1)).odb scripts/placed_parasitics.tcl
	@mkdir -p $$(dir $$@)
	@echo "== $(1): netlist and estimated parasitics from $(call view_stage,$(1))"
	@$$(call logged,FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CURDIR) VIEWS_DIR=$(CURDIR)/$(B)/views \
	  PLACED_ODB=$$< PLACED_LEVEL=$(1) PLACED_OUT=$(CHECKS)/estimate \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/placed_parasitics.tcl,$(CHECKS)/estimate/$(1).log)

$(CHECKS)/estimate/$(1).v: $(CHECKS)/estimate/$(1).spef
	@test -s $$@
endef
$(foreach L,$(LEVELS),$(eval $(call flat_input_rules,$(L))))

# Flat skew of core_clk at both corners, one OpenSTA session each
clock-skew: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/skew
	@status=0; for corner in slow fast; do \
	  echo "== core_clk skew at $$corner from $(FLAT_DIR)"; \
	  ( $(call logged,$(flat_env) FLAT_CORNER=$$corner FLAT_OUT=$(CHECKS)/skew \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_skew.tcl,$(CHECKS)/skew/$$corner.log) ) || status=1; \
	done; exit $$status

# Flat timing in both modes at both corners, one OpenSTA session each
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/flat
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  echo "== flat timing, $$mode at $$corner from $(FLAT_DIR)"; \
	  ( $(call logged,$(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(CHECKS)/flat \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl,$(CHECKS)/flat/$${mode}_$$corner.log) ) || status=1; \
	done; done; exit $$status

# Payload SRAMs at exactly 1.2 mW each in sign-off's power check, read from
# the cluster's whole sign-off run (SIGNOFF_RUNS names other run folders)
SIGNOFF_RUNS ?= $(B)/signoff/tiq_cluster.full
sram-power:
	@mkdir -p $(CHECKS)/power
	@status=0; for run in $(SIGNOFF_RUNS); do \
	  ( $(call logged,python3 scripts/sram_power.py $$run,$(CHECKS)/power/$$(basename $$run).log) ) || status=1; \
	done; exit $$status
