# tikopia-iq build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
B := build

PARTITIONS := tiq_cluster tiq_dispatch
LEVELS := $(PARTITIONS) tiq_top
STAGES := synth floorplan place cts route final

.PHONY: all model ci ci-place macro-views clean FORCE \
  $(foreach L,$(LEVELS),$(foreach S,$(STAGES) eco early check report,$(L)-$(S)))

all: $(foreach L,$(PARTITIONS),$(L)-place)

# sources of each level
RTL_COMMON := rtl/tiq_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_tiq_cluster := $(RTL_COMMON) $(sort $(wildcard rtl/cluster/*.sv))
RTL_tiq_dispatch := $(RTL_COMMON) $(sort $(wildcard rtl/dispatch/*.sv))
RTL_tiq_top := $(RTL_COMMON) $(sort $(wildcard rtl/dispatch/*.sv rtl/cluster/*.sv rtl/top/*.sv))

# The platform's config overwrites DONT_USE_CELLS, so it goes on make's command
# line. DFFHQx4 has no scan twin and must never be mapped.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(B)/$(1) \
  NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(DONT_USE)'

results = $(B)/$(1)/results/asap7/$(1)/base
logs = $(B)/$(1)/logs/asap7/$(1)/base

# A key holds the hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date.
define write_key
	@mkdir -p $(dir $@)
	@{ cat $(sort $(filter-out FORCE,$^)); echo '$(DONT_USE)'; } | sha256sum | cut -c1-16 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "key: $@ changed"; fi
endef

include flow/lib/clock.mk

# The top balances its tree to the partitions' clock insertion before repair
cts_settings_tiq_top = POST_CTS_TCL=$(CURDIR)/flow/tiq_top/clock.tcl

# Dispatch's repair skips the last gasp, which took its endpoints one at a time
# for more than an hour after the tree and moved the worst slack by 3 ps
cts_settings_tiq_dispatch = SKIP_LAST_GASP=1
route_settings_tiq_dispatch = SKIP_LAST_GASP=1

# The top widens M3 at dispatch's M3 pins and repairs in functional mode at
# global route
route_settings_tiq_top = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/tiq_top/route_pre.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/tiq_top/route_post.tcl

# stage rules of one level
define level_rules
$(B)/$(1)/synth.key: $(RTL_$(1)) flow/lib/synth.tcl flow/lib/synth.mk flow/$(1)/config.mk constraints/$(1).func.sdc FORCE
	$$(write_key)

$(B)/$(1)/synth.done: $(B)/$(1)/synth.key
	@echo "== $(1): synthesis"
	$$(call orfs,$(1)) do-yosys-canonicalize
	$$(call orfs,$(1)) do-yosys
	$$(call orfs,$(1)) do-1_synth
	@touch $$@

$(B)/$(1)/floorplan.key: $(B)/$(1)/synth.key flow/$(1)/layout.mk $(wildcard flow/$(1)/pins.tcl flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl) \
    flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/tapcell.tcl flow/lib/pdn.tcl FORCE
	$$(write_key)

$(B)/$(1)/floorplan.done: $(B)/$(1)/floorplan.key $(B)/$(1)/synth.done
	@echo "== $(1): floorplan"
	$$(call orfs,$(1)) do-floorplan
	@touch $$@

$(B)/$(1)/gplace.key: $(B)/$(1)/floorplan.key $(wildcard flow/$(1)/place.tcl) flow/lib/repair.tcl FORCE
	$$(write_key)

$(B)/$(1)/gplace.done: $(B)/$(1)/gplace.key $(B)/$(1)/floorplan.done
	@echo "== $(1): global placement"
	$$(call orfs,$(1)) do-3_1_place_gp_skip_io
	$$(call orfs,$(1)) do-3_2_place_iop
	$$(call orfs,$(1)) do-3_3_place_gp
	@touch $$@

$(B)/$(1)/place.done: $(B)/$(1)/gplace.done
	@echo "== $(1): repair and detailed placement"
	$$(call orfs,$(1)) do-3_4_place_resized
	$$(call orfs,$(1)) do-3_5_place_dp
	$$(call orfs,$(1)) do-3_place do-3_place.sdc
	@touch $$@

$(B)/$(1)/cts.key: $(B)/$(1)/gplace.key flow/lib/clock.mk flow/lib/clock_pre.tcl flow/lib/clock.tcl FORCE
	$$(write_key)

$(B)/$(1)/cts.done: $(B)/$(1)/cts.key $(B)/$(1)/place.done
	@echo "== $(1): clock tree"
	$$(call orfs,$(1)) do-cts $$(call cts_settings,$(1)) $$(cts_settings_$(1))
	@touch $$@

$(B)/$(1)/route.key: $(B)/$(1)/cts.key flow/lib/route_pre.tcl $(wildcard flow/$(1)/route.tcl) FORCE
	$$(write_key)

$(B)/$(1)/route.done: $(B)/$(1)/route.key $(B)/$(1)/cts.done
	@echo "== $(1): routing"
	$$(call orfs,$(1)) do-route $$(route_settings) $$(route_settings_$(1))
	@touch $$@

$(B)/$(1)/eco.key: $(B)/$(1)/route.key flow/lib/eco.tcl flow/lib/eco_skew.tcl $(wildcard flow/$(1)/eco_balance.tcl) FORCE
	$$(write_key)

$(B)/$(1)/eco.done: $(B)/$(1)/eco.key $(B)/$(1)/route.done
	@echo "== $(1): setup ECO on the routed database"
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  PROJECT_SDC=$(CURDIR)/constraints/$(1).func.sdc ECO_STEP=extract
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  PROJECT_SDC=$(CURDIR)/constraints/$(1).func.sdc ECO_STEP=swap
	@touch $$@

$(B)/$(1)/final.done: $(B)/$(1)/eco.done
	@echo "== $(1): final"
	rm -f $(call results,$(1))/6_1_merged.gds $(call results,$(1))/6_final.gds
	$$(call orfs,$(1)) do-finish
	$$(call orfs,$(1)) do-gds
	@test -s $(call results,$(1))/6_final.gds
	@touch $$@

$(1)-synth: $(B)/$(1)/synth.done
$(1)-floorplan: $(B)/$(1)/floorplan.done
$(1)-place: $(B)/$(1)/place.done $(1)-report
$(1)-cts: $(B)/$(1)/cts.done
$(1)-route: $(B)/$(1)/route.done
$(1)-eco: $(B)/$(1)/eco.done
$(1)-final: $(B)/$(1)/final.done

# worst paths and picture of the placed level
$(1)-report: $(B)/$(1)/place.done
	@echo "== $(1): placement report"
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/report.tcl RUN_LOG_NAME_STEM=report_place

# floorplan and scan targets on the globally placed level
$(1)-check: $(B)/$(1)/gplace.done
	@echo "== $(1): floorplan and scan targets"
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# sign-off's early checks on the placed level
$(1)-early: $(B)/$(1)/place.done macro-views
	signoff run signoff/$(1).toml --early $(call results,$(1))/3_place.odb --out $(B)/signoff/$(1).early
endef

$(foreach L,$(LEVELS),$(eval $(call level_rules,$(L))))

# CI: the cluster through global placement, held to its targets and to
# sign-off's early checks; dispatch checked on its netlist; the top's bench
ci-place: $(B)/tiq_cluster/gplace.done tiq_cluster-check macro-views
	signoff run signoff/tiq_cluster.toml --early $(call results,tiq_cluster)/3_3_place_gp.odb \
	  --out $(B)/signoff/tiq_cluster.ci

ci: ci-place $(B)/tiq_dispatch/synth.done $(B)/tiq_top/netlist.done
	signoff run signoff/tiq_dispatch.toml --early $(call results,tiq_dispatch)/1_2_yosys.v \
	  --out $(B)/signoff/tiq_dispatch.ci
	signoff run signoff/tiq_top.toml --early $(call results,tiq_top)/1_2_yosys.v \
	  --out $(B)/signoff/tiq_top.ci-early
	signoff run signoff/tiq_top.toml --only lock,design,bench,mutants --out $(B)/signoff/tiq_top.ci

# The top's netlist alone, which needs no partition views, for CI's early
# check of the top's constraints.
$(B)/tiq_top/netlist.key: $(RTL_tiq_top) flow/lib/synth.tcl flow/lib/synth.mk flow/tiq_top/config.mk constraints/tiq_top.func.sdc FORCE
	$(write_key)

$(B)/tiq_top/netlist.done: $(B)/tiq_top/netlist.key
	@echo "== tiq_top: netlist"
	$(call orfs,tiq_top) do-yosys-canonicalize
	$(call orfs,tiq_top) do-yosys
	@touch $@

# Payload macro counted at exactly 1.2 mW in sign-off: its Liberty's internal
# and leakage power are zeroed in a copy, and power.macro_mw adds the 1.2 mW.
MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
macro-views: $(B)/views/fakeregfile_32x46_nopower.lib

$(B)/views/fakeregfile_32x46_nopower.lib: $(MACRO_LIB)
	@mkdir -p $(dir $@)
	sed -E -e '/(rise|fall)_power\(/,/\)$$/ s/values \(".*"\)/values ("0, 0")/' \
	  -e 's/^( *cell_leakage_power *: *)[0-9.eE+-]+;/\10;/' $< > $@
	@grep -q 'values ("0, 0")' $@ || { echo "macro-views: no internal power found to zero"; exit 1; }
	@grep -Eq '^ *cell_leakage_power *: *0;' $@ || { echo "macro-views: no leakage found to zero"; exit 1; }
	@if grep -E '^ *cell_leakage_power|leakage_power *\(' $@ | grep -Ev ': *0;'; then echo "macro-views: leakage left"; exit 1; fi
	@if grep -A3 '_power(' $@ | grep 'values' | grep -qv '"0, 0"'; then echo "macro-views: internal power left"; exit 1; fi

# protocol models, outside CI
model:
	bash model/run_models.sh

clean:
	rm -rf $(foreach L,$(LEVELS),$(B)/$(L)) $(B)/views

# Partition views for the top: an abstract of each partition and a timing
# model for each corner. Each corner is written in an OpenROAD session of its
# own, since with several corners loaded every model takes the slow
# clock-to-output. They come from the routed database (6_final) with its
# extracted wires, or else the newest placed one, unless VIEW_STAGE names
# another, or VIEW_STAGE_tiq_cluster and VIEW_STAGE_tiq_dispatch name one for
# each partition.
VIEW_STAGE ?=
VIEW_CORNERS := slow typical fast
PARTITION_VIEWS := $(foreach P,$(PARTITIONS),$(B)/views/$(P).lef $(foreach C,$(VIEW_CORNERS),$(B)/views/$(P)_$(C).lib))
view_stage = $(or $(VIEW_STAGE_$(1)),$(VIEW_STAGE),$(if $(wildcard $(call results,$(1))/6_final.odb),6_final,$(if $(wildcard $(call results,$(1))/3_place.odb),3_place,3_3_place_gp)))

define view_rules
$(B)/views/$(1)_$(2).lib: $(call results,$(1))/$(call view_stage,$(1)).odb flow/lib/views.tcl constraints/$(1).func.sdc
	@echo "== $(1): $(2) timing model from $(call view_stage,$(1))"
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=$(1)_$(2) \
	  LOG_DIR=$(CURDIR)/$(B)/views/logs VIEW_CORNER=$(2) VIEW_STAGE=$(call view_stage,$(1)) \
	  VIEW_DIR=$(CURDIR)/$(B)/views
	@test -s $$@
endef

$(foreach P,$(PARTITIONS),$(foreach C,$(VIEW_CORNERS),$(eval $(call view_rules,$(P),$(C)))))

# Mean clock insertion of each routed partition at SS, for the top's balance
$(B)/views/%_insertion.txt: $(B)/views/%_slow.lib flow/lib/insertion.tcl
	@echo "== $*: mean clock insertion"
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/insertion.tcl RUN_LOG_NAME_STEM=$*_insertion \
	  LOG_DIR=$(CURDIR)/$(B)/views/logs VIEW_DIR=$(CURDIR)/$(B)/views
	@test -s $@

# The abstract is written in the slow session.
$(B)/views/%.lef: $(B)/views/%_slow.lib
	@test -s $@

# Dispatch's south and north pins on M3 lie under the abstract's M2 and M4
# obstructions, which leave the top's router no via to them (DRT-0073, on
# every one of the 590). Cut room for a via beside each, 0.12 um a side, which
# was the least that gave every pin an access point.
$(B)/views/tiq_dispatch.lef: $(B)/views/tiq_dispatch_slow.lib scripts/pin_notches.py
	@test -s $@
	python3 scripts/pin_notches.py $@ --out $@

.PHONY: partition-views tiq_top-crossings
partition-views: $(PARTITION_VIEWS)

# The top reads the partitions by their views, and its floorplan, grid and
# scan scripts beyond those that level_rules lists.
$(B)/tiq_top/synth.key: $(PARTITION_VIEWS)
$(B)/tiq_top/floorplan.key: flow/tiq_top/scan.tcl flow/tiq_top/pdn.tcl
$(B)/tiq_top/cts.key: flow/tiq_top/clock.tcl flow/tiq_top/clock_balance.tcl flow/tiq_top/balance.tcl \
  $(foreach P,$(PARTITIONS),$(B)/views/$(P)_insertion.txt)
$(B)/tiq_top/route.key: flow/tiq_top/route_pre.tcl flow/tiq_top/route_post.tcl
$(B)/tiq_top/eco.key: flow/tiq_top/balance.tcl

# Worst path of each crossing between partitions in the placed top
tiq_top-crossings: $(B)/tiq_top/place.done
	@echo "== tiq_top: crossings between partitions"
	$(call orfs,tiq_top) run RUN_SCRIPT=$(CURDIR)/flow/tiq_top/report.tcl RUN_LOG_NAME_STEM=report_crossings

# Clock tree of the top at each corner, an OpenROAD session a corner, on the
# tree's database, or on the routed one with CLOCK_STAGE = 6_final
CLOCK_STAGE ?= 4_cts
.PHONY: tiq_top-clock tiq_top-picture
tiq_top-clock:
	@for corner in slow fast; do \
	  echo "== tiq_top: clock tree of $(CLOCK_STAGE) at $$corner"; \
	  $(call orfs,tiq_top) run RUN_SCRIPT=$(CURDIR)/flow/tiq_top/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$corner CORNERS=$$corner CLOCK_STAGE=$(CLOCK_STAGE) || exit 1; \
	done

# Picture of the routed top: the flow's own image of the final layout, as for
# the partitions. A picture drawn from the 240 MB GDS showed only fill.
tiq_top-picture: $(B)/tiq_top/final.done
	cp $(B)/tiq_top/reports/asap7/tiq_top/base/final_all.webp.png runs/tiq_top-routed.png

# project checks on the final databases
include flow/lib/checks.mk
include flow/lib/sims.mk

# The whole sign-off from a clean checkout: every level to GDS, the top on its
# partitions' routed views, sign-off's command on each level, and the project's
# own checks. Each step runs in a make of its own, so that the top's views are
# chosen once the partitions' routed databases exist. A failing step does not
# stop the later ones, and the target fails if any failed.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory tiq_cluster-final tiq_dispatch-final macro-views || status=1; \
	$(MAKE) --no-print-directory partition-views VIEW_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory tiq_top-final || status=1; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out $(B)/signoff/$$level.full || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory scan-sim LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory xsim || status=1; \
	exit $$status
