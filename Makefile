BLOCK ?= meuse_psfp
THREADS ?= 4

# RELEASES
# Release 1.10 is laid out in both grades from the committed RTL, bench and model. The 135 MHz grade,
# meuse_psfp_135, takes them as they are, with the settings of flow/meuse_psfp_135. The 115 MHz part,
# meuse_psfp_115, takes a copy with the grade's patches taken out (release/1_7, release/1_4, then release/1_3),
# with the settings of flow/meuse_psfp_115. make signoff builds and signs off both. Release 1.9 is built at
# commit 8fb47de, release 1.8 at commit f8af569, and releases 1.0 to 1.7, with their ECOs, by the Makefile of
# commit 2106566.
CURRENT := $(BLOCK)_135
PART := $(BLOCK)_115
LAYOUT ?= $(CURRENT)
BUILD_DIR := build/$(LAYOUT)
BLOCK_DIR := flow/$(LAYOUT)
CONFIG := signoff/$(LAYOUT).toml
# The design description of the sources that the layout is built from; a copy names its own files.
DESIGN_JSON ?= design.json
SUMS := $(BUILD_DIR)/sums
REPORTS := $(BUILD_DIR)/reports

include tools/tools.mk

# A stage that fails leaves no result that make would take for a fresh one.
.DELETE_ON_ERROR:

export BLOCK_DIR BUILD_DIR THREADS
design_list = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))')
# The committed sources, by the names that every release's copy keeps
SOURCE_RTL := $(call design_list,design.json,d["files"])
SOURCE_BENCH := $(call design_list,design.json,d["bench"]["files"])
export RTL_FILES ?= $(call design_list,$(DESIGN_JSON),d["files"])
BENCH_FILES ?= $(call design_list,$(DESIGN_JSON),d["bench"]["files"])

.PHONY: all setup synth floorplan place cts grt route eco final gds views report picture paths cells clock-branches check check-cases early clean FORCE
all: report

# INPUTS BY STAGE
CONSTRAINTS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
CELL_LISTS := $(wildcard flow/lib/*.txt)
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl flow/lib/kit.tcl flow/lib/margins.tcl $(CELL_LISTS) $(CONSTRAINTS)
# The block's clock tree settings and ECO edits belong to their own stages alone.
# The current release places its pins from release 1.1's abstract.
BLOCK_LAYOUT := $(filter-out $(BLOCK_DIR)/config.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/eco.tcl,$(wildcard $(BLOCK_DIR)/*.tcl)) \
  signoff/$(BLOCK)_release_1_1_abstract.def
RC_INPUTS := flow/lib/rc.tcl flow/lib/rc_corners.tcl flow/lib/extraction.tcl flow/lib/spef_scale.py flow/lib/rules_scale.py
FLOORPLAN_INPUTS := $(LAYOUT_HOOK) flow/lib/floorplan.tcl flow/lib/kit.tcl flow/lib/views.tcl $(RC_INPUTS) flow/lib/tracks.tcl \
  flow/lib/scan_swap.tcl flow/lib/region_grow.tcl $(CELL_LISTS) $(CONSTRAINTS) $(BLOCK_LAYOUT)
PLACE_INPUTS := $(LAYOUT_HOOK) flow/lib/place.tcl flow/lib/kit.tcl flow/lib/views.tcl $(RC_INPUTS) flow/lib/margins.tcl \
  flow/lib/spares.tcl flow/lib/scan_stitch.tcl flow/lib/reset_tree.tcl flow/lib/tie_share.tcl flow/lib/region_join.tcl \
  $(CELL_LISTS) $(CONSTRAINTS) $(BLOCK_LAYOUT)
LATER_INPUTS := $(LAYOUT_HOOK) $(LAYOUT_STEPS) flow/lib/steps.tcl flow/lib/kit.tcl flow/lib/views.tcl $(RC_INPUTS) flow/lib/margins.tcl flow/lib/region_join.tcl \
  flow/lib/hold.tcl $(CELL_LISTS) $(CONSTRAINTS)
CTS_INPUTS := flow/lib/cts.tcl flow/lib/clock_regions.tcl flow/lib/clock_balance.tcl flow/lib/clock_offset.tcl flow/lib/spare_clock.tcl \
  $(BLOCK_DIR)/clock.tcl $(LATER_INPUTS)
GRT_INPUTS := flow/lib/grt.tcl $(LATER_INPUTS)
ROUTE_INPUTS := flow/lib/route.tcl $(LATER_INPUTS)
ECO_INPUTS := flow/lib/eco.tcl flow/lib/clock_balance.tcl flow/lib/clock_offset.tcl flow/lib/spare_clock.tcl $(BLOCK_DIR)/eco.tcl $(LATER_INPUTS)
FINAL_INPUTS := flow/lib/final.tcl $(LATER_INPUTS)

# CONTENT SUMS
# A stage is redone when the sum of its inputs' content changes, whatever their dates. The sum file is only
# rewritten when it differs, so an unchanged stage keeps its date and make passes it by. The block's settings
# are kept in order of the stages, so a stage sums only the sections down to the next stage's heading.
define input_sum
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)' '$(1)'; sha256sum $(1); sed '/^# $(2)$$/,$$d' $(BLOCK_DIR)/config.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# SET-UP
# The cell and layer lists are committed; this remakes them from the installed kit.
setup:
	$(RUN_SETUP) flow/lib/setup.tcl

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v

$(SUMS)/synth.sum: FORCE
	$(call input_sum,$(SYNTH_INPUTS),FLOORPLAN)

$(BUILD_DIR)/1_synth.v: $(SUMS)/synth.sum
	$(RUN_SYNTHESIS) > $(BUILD_DIR)/1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/1_synth.log; exit 1; }
	@grep -m1 "cells" $(BUILD_DIR)/1_synth.log

# FLOORPLAN
floorplan: $(BUILD_DIR)/2_floorplan.odb

$(SUMS)/floorplan.sum: $(BUILD_DIR)/1_synth.v FORCE
	$(call input_sum,$(BUILD_DIR)/1_synth.v $(FLOORPLAN_INPUTS),PLACEMENT)

$(BUILD_DIR)/2_floorplan.odb: $(SUMS)/floorplan.sum
	$(RUN_LAYOUT) -log $(BUILD_DIR)/2_floorplan.log flow/lib/floorplan.tcl > /dev/null || { tail -20 $(BUILD_DIR)/2_floorplan.log; exit 1; }

# PLACEMENT
# Global placement, scan stitching, repair and detailed placement.
place: $(BUILD_DIR)/3_place.odb

$(SUMS)/place.sum: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call input_sum,$(BUILD_DIR)/2_floorplan.odb $(PLACE_INPUTS),CLOCK TREE)

$(BUILD_DIR)/3_place.odb: $(SUMS)/place.sum
	$(RUN_LAYOUT) -log $(BUILD_DIR)/3_place.log flow/lib/place.tcl > /dev/null || { tail -20 $(BUILD_DIR)/3_place.log; exit 1; }

# CLOCK TREE
# A tree for each clock, the port budgets set again on it, and setup and hold repaired at both corners.
cts: $(BUILD_DIR)/4_cts.odb

$(SUMS)/cts.sum: $(BUILD_DIR)/3_place.odb FORCE
	$(call input_sum,$(BUILD_DIR)/3_place.odb $(CTS_INPUTS),ROUTING)

$(BUILD_DIR)/4_cts.odb: $(SUMS)/cts.sum
	$(RUN_LAYOUT) -log $(BUILD_DIR)/4_cts.log flow/lib/cts.tcl > /dev/null || { tail -20 $(BUILD_DIR)/4_cts.log; exit 1; }
	@grep "^setup\|^hold" $(BUILD_DIR)/4_cts.log

# POWER PROJECTION
# The current release's power at sign-off, projected from the tree stage with the figures of its settings: the
# tree's clock power against the one of the release before, the leaves that the ECO is expected to pad and the
# spare flops' join wire. Above the limit the global route does not start. The bad input lowers the limit.
.PHONY: power-projection power-projection-bad
PROJECTION := $(REPORTS)/power_projection.txt
PROJECTION_CASE := tests/cases/power/projection_low_limit.tcl
PROJECTION_INPUTS := $(BUILD_DIR)/4_cts.odb $(REPORTS)/stage_power_4_cts.log scripts/power_projection.tcl \
  flow/lib/clock_balance.tcl flow/lib/clock_offset.tcl $(BLOCK_DIR)/config.tcl $(RC_INPUTS) $(CONSTRAINTS)
RUN_PROJECTION = STAGE=4_cts STAGE_POWER_LOG=$(REPORTS)/stage_power_4_cts.log $(RUN_LAYOUT) scripts/power_projection.tcl

# A case left in the environment must not let the route start, so the check runs without one.
$(PROJECTION): $(PROJECTION_INPUTS)
	@unset CASE; $(RUN_PROJECTION) > $(PROJECTION).log 2>&1; status=$$?; \
	  grep "^power projection\|^CHECK" $(PROJECTION).log || tail -5 $(PROJECTION).log; \
	  grep "^CHECK power_projection" $(PROJECTION).log > $@ || { echo "CHECK power_projection FAIL no verdict"; exit 1; }; exit $$status

power-projection: $(PROJECTION)
	@cat $(PROJECTION)

# The enables' table of make stage-power, from a sign-off power run on the workload. The committed table is
# release 1.5's, which make release-1.5 writes at commit 2106566.
.PHONY: gate-activity
GATE_ACTIVITY_RUN ?= build/signoff/$(BLOCK)_release_1_5
gate-activity:
	python3 scripts/gate_activity.py $(GATE_ACTIVITY_RUN)/activity/activity.tcl \
	  --source "the sign-off power run in $(GATE_ACTIVITY_RUN)" --output $(BLOCK_DIR)/gate_activity.tcl

power-projection-bad: $(PROJECTION_INPUTS) $(PROJECTION_CASE)
	@CASE=$(PROJECTION_CASE) $(RUN_PROJECTION) > $(REPORTS)/power_projection_bad.log 2>&1; \
	  $(call expect_fail,power_projection,$(PROJECTION_CASE),$(REPORTS)/power_projection_bad.log)

# GLOBAL ROUTE
# Repair on the global routes, and the overflow that the detailed route checks before it starts. The current
# release starts it only where the power projection passes. That check is no input of the stage, so a new
# script or figure of the projection does not route the block again.
grt: $(BUILD_DIR)/5_1_grt.odb

$(SUMS)/grt.sum: $(BUILD_DIR)/4_cts.odb FORCE
	$(call input_sum,$(BUILD_DIR)/4_cts.odb $(GRT_INPUTS),END)

$(BUILD_DIR)/5_1_grt.odb: $(SUMS)/grt.sum | $(if $(filter $(CURRENT),$(LAYOUT)),$(PROJECTION))
	@mkdir -p $(REPORTS)
	$(RUN_LAYOUT) -log $(BUILD_DIR)/5_1_grt.log flow/lib/grt.tcl > /dev/null || { tail -20 $(BUILD_DIR)/5_1_grt.log; exit 1; }
	@grep "^global route" $(BUILD_DIR)/5_1_grt.log

# DETAILED ROUTE
# It stops on a global route with overflow.
route: $(BUILD_DIR)/5_2_route.odb

$(SUMS)/route.sum: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call input_sum,$(BUILD_DIR)/5_1_grt.odb $(ROUTE_INPUTS),END)

$(BUILD_DIR)/5_2_route.odb: $(SUMS)/route.sum
	$(RUN_LAYOUT) -log $(BUILD_DIR)/5_2_route.log flow/lib/route.tcl > /dev/null || { tail -20 $(BUILD_DIR)/5_2_route.log; exit 1; }

# ECO
# The block's edits on the routed, extracted database, their routes, and repair on extracted wires. It reports
# what it changed, also when that is nothing, in reports/5_3_eco_changes.txt.
eco: $(BUILD_DIR)/5_3_eco.odb

$(SUMS)/eco.sum: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call input_sum,$(BUILD_DIR)/5_2_route.odb $(ECO_INPUTS),END)

$(BUILD_DIR)/5_3_eco.odb: $(SUMS)/eco.sum
	@mkdir -p $(REPORTS)
	ECO_PASS=edit $(RUN_LAYOUT) -log $(BUILD_DIR)/5_3_eco_edit.log flow/lib/eco.tcl > /dev/null || { tail -20 $(BUILD_DIR)/5_3_eco_edit.log; exit 1; }
	ECO_PASS=repair $(RUN_LAYOUT) -log $(BUILD_DIR)/5_3_eco.log flow/lib/eco.tcl > /dev/null || { tail -20 $(BUILD_DIR)/5_3_eco.log; exit 1; }
	@grep -h "^eco" $(BUILD_DIR)/5_3_eco_edit.log $(BUILD_DIR)/5_3_eco.log

# FILL AND RESULTS
final: $(BUILD_DIR)/6_final.odb

$(SUMS)/final.sum: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call input_sum,$(BUILD_DIR)/5_3_eco.odb $(FINAL_INPUTS),END)

$(BUILD_DIR)/6_final.odb: $(SUMS)/final.sum
	$(RUN_LAYOUT) -log $(BUILD_DIR)/6_final.log flow/lib/final.tcl > /dev/null || { tail -20 $(BUILD_DIR)/6_final.log; exit 1; }
	@grep "^final" $(BUILD_DIR)/6_final.log

# GDS
# The cells' and macros' layouts from the kit, merged under the design's top cell.
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd def=$(BUILD_DIR)/6_final.def -rd out=$@ -rd top=$(BLOCK) \
	  -rd lyt=$(KIT_PLATFORM)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" > $(BUILD_DIR)/6_final_gds.log 2>&1 || \
	  { tail -20 $(BUILD_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	@tail -1 $(BUILD_DIR)/6_final_gds.log

# HAND-OFF VIEWS
# Abstract, netlist and constraints in one session, the shift constraints in another, then the parasitics and
# timing model of each corner in a session with that corner alone, and the scan description from the netlist.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift model
views: $(VIEWS_DIR)/$(BLOCK).lef $(VIEWS_DIR)/$(BLOCK)_shift.sdc $(VIEWS_DIR)/$(BLOCK)_scan.yaml \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(corner).lib)

$(VIEWS_DIR)/$(BLOCK).lef: $(BUILD_DIR)/6_final.odb flow/lib/handoff.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	VIEW=common CORNER=slow $(RUN_LAYOUT) -log $(VIEWS_DIR)/common.log flow/lib/handoff.tcl > /dev/null || { tail -20 $(VIEWS_DIR)/common.log; exit 1; }
	@grep "^abstract" $(VIEWS_DIR)/common.log

$(VIEWS_DIR)/$(BLOCK)_shift.sdc: $(BUILD_DIR)/6_final.odb flow/lib/handoff.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	VIEW=shift CORNER=slow $(RUN_LAYOUT) -log $(VIEWS_DIR)/shift.log flow/lib/handoff.tcl > /dev/null || { tail -20 $(VIEWS_DIR)/shift.log; exit 1; }

$(VIEWS_DIR)/$(BLOCK)_%.lib: $(VIEWS_DIR)/$(BLOCK).lef flow/lib/extraction.tcl flow/lib/spef_scale.py
	VIEW=corner CORNER=$* $(RUN_LAYOUT) -log $(VIEWS_DIR)/$*.log flow/lib/handoff.tcl > /dev/null || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }

$(VIEWS_DIR)/$(BLOCK)_scan.yaml: $(VIEWS_DIR)/$(BLOCK).lef scripts/scan_chains.py $(CELL_LISTS)
	python3 scripts/scan_chains.py $(VIEWS_DIR)/$(BLOCK).v --sdc constraints/$(BLOCK)_shift.sdc --describe $@ > $(VIEWS_DIR)/scan.log || \
	  { cat $(VIEWS_DIR)/scan.log; rm -f $@; exit 1; }
	@tail -1 $(VIEWS_DIR)/scan.log

# Committed views
# The abstract, the timing models, the constraints and the scan description are committed in views/, and the
# sign-off's rebuilt check holds them to a fresh build. Netlist, SPEF and GDS stay in the build.
COMMITTED_VIEWS = $(BLOCK).lef $(foreach corner,$(VIEW_CORNERS),$(BLOCK)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(BLOCK)_$(mode).sdc) $(BLOCK)_scan.yaml

.PHONY: views-commit
COMMIT_DIR ?= views
views-commit: views
	@mkdir -p $(COMMIT_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(COMMIT_DIR)/

# VIEW CHECKS
# The abstract against the routed DEF, and each timing model against the routed block on its boundary paths,
# each corner in a session of its own. The -bad twins run each damage of their case on its own copy, and pass
# only where every copy ran to a verdict and failed.
.PHONY: check-lef check-lef-bad check-models check-models-bad
VIEW_CHECKS := $(BUILD_DIR)/views_check
LEF_CASE := tests/cases/lef_damage.txt
MODEL_CASE := tests/cases/model_damage.txt
TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
comma := ,

# Worst model error that passes: see the Views section of the integration notes.
MODEL_TOLERANCE_PS := 10

LEF_CHECK = python3 scripts/lef_check.py $(VIEWS_DIR)/$(BLOCK).lef --def $(BUILD_DIR)/6_final.def --tech-lef $(TECH_LEF)

check-lef: $(VIEWS_DIR)/$(BLOCK).lef scripts/lef_check.py
	@$(LEF_CHECK)

check-lef-bad: $(VIEWS_DIR)/$(BLOCK).lef scripts/lef_check.py $(LEF_CASE)
	@mkdir -p $(VIEW_CHECKS)
	@$(LEF_CHECK) --case $(LEF_CASE) > $(VIEW_CHECKS)/lef_bad.log 2>&1; \
	  if grep "^CHECK lef PASS" $(VIEW_CHECKS)/lef_bad.log; then echo "CHECK lef_bad FAIL missed case=$(LEF_CASE)"; exit 1; fi; \
	  $(call expect_fail,lef,$(LEF_CASE),$(VIEW_CHECKS)/lef_bad.log)

# Boundary figures of the block, and the wrapper through which its model is timed
$(VIEW_CHECKS)/%_block.txt: $(BUILD_DIR)/6_final.odb scripts/boundary_timing.tcl flow/lib/extraction.tcl flow/lib/spef_scale.py $(CONSTRAINTS)
	@mkdir -p $(@D)
	@VIEW=block CORNER=$* FIGURES=$@ WRAPPER=$(VIEW_CHECKS)/wrapper_$*.v $(RUN_LAYOUT) scripts/boundary_timing.tcl \
	  > $(VIEW_CHECKS)/$*_block.log 2>&1 || { tail -20 $(VIEW_CHECKS)/$*_block.log; rm -f $@; exit 1; }

$(VIEW_CHECKS)/%_model.txt: $(VIEW_CHECKS)/%_block.txt $(VIEWS_DIR)/$(BLOCK)_%.lib
	@VIEW=model CORNER=$* MODEL=$(VIEWS_DIR)/$(BLOCK)_$*.lib FIGURES=$@ WRAPPER=$(VIEW_CHECKS)/wrapper_$*.v \
	  $(RUN_LAYOUT) scripts/boundary_timing.tcl > $(VIEW_CHECKS)/$*_model.log 2>&1 || \
	  { tail -20 $(VIEW_CHECKS)/$*_model.log; rm -f $@; exit 1; }

check-models: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/$(corner)_block.txt $(VIEW_CHECKS)/$(corner)_model.txt) scripts/model_check.py
	@python3 scripts/model_check.py compare --tolerance-ps $(MODEL_TOLERANCE_PS) --table $(VIEW_CHECKS)/models.txt \
	  $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEW_CHECKS)/$(corner)_block.txt$(comma)$(VIEW_CHECKS)/$(corner)_model.txt)

# Each damaged copy of the slow model is timed in its own session and compared with the block.
MODELS_BAD := $(VIEW_CHECKS)/bad
.PRECIOUS: $(VIEW_CHECKS)/%_block.txt $(VIEW_CHECKS)/%_model.txt
check-models-bad: $(VIEW_CHECKS)/slow_block.txt $(VIEWS_DIR)/$(BLOCK)_slow.lib scripts/model_check.py $(MODEL_CASE)
	@rm -rf $(MODELS_BAD) && mkdir -p $(MODELS_BAD)
	@python3 scripts/model_check.py damage $(VIEWS_DIR)/$(BLOCK)_slow.lib --case $(MODEL_CASE) \
	  --output $(MODELS_BAD)/model_{index}.lib > $(MODELS_BAD)/damage.log || { cat $(MODELS_BAD)/damage.log; exit 1; }
	@for lib in $(MODELS_BAD)/model_*.lib; do copy=$$(basename $$lib .lib); \
	  VIEW=model CORNER=slow MODEL=$$lib FIGURES=$(MODELS_BAD)/$$copy.txt WRAPPER=$(VIEW_CHECKS)/wrapper_slow.v \
	    $(RUN_LAYOUT) scripts/boundary_timing.tcl > $(MODELS_BAD)/$$copy.log 2>&1 || \
	    { tail -20 $(MODELS_BAD)/$$copy.log; echo "CHECK timing_models_bad FAIL $$copy did not run"; exit 1; }; \
	  python3 scripts/model_check.py compare --tolerance-ps $(MODEL_TOLERANCE_PS) --table $(MODELS_BAD)/$${copy}_table.txt \
	    --label " case=$(MODEL_CASE) damage=\"$$(grep "^damage $${copy#model_}:" $(MODELS_BAD)/damage.log | cut -d' ' -f3-)\"" \
	    slow=$(VIEW_CHECKS)/slow_block.txt,$(MODELS_BAD)/$$copy.txt; \
	  done > $(MODELS_BAD)/bad.log 2>&1; \
	  if grep "^CHECK timing_models PASS" $(MODELS_BAD)/bad.log; then echo "CHECK timing_models_bad FAIL missed case=$(MODEL_CASE)"; exit 1; fi; \
	  $(call expect_fail,timing_models,$(MODEL_CASE),$(MODELS_BAD)/bad.log)

# LAYOUT CHECKS
# Checks of the layout that the sign-off does not make. Each prints one CHECK line and exits non-zero on a miss,
# and each -bad twin passes only where its check ran to its verdict and failed on the bad input from tests/cases.
.PHONY: check-clock check-clock-bad rc-fit check-rc check-rc-bad check-margins check-margins-bad
LAYOUT_CHECKS := $(BUILD_DIR)/layout_checks
CLOCK_STAGE ?= 6_final
# The offset case damages the planned SRAM offset, so only a layout that plans offsets gets it.
CLOCK_CASES := $(filter-out $(if $(shell grep -l '^set macro_offset_groups' $(BLOCK_DIR)/config.tcl 2>/dev/null),,%/offset_unmet.tcl),\
  $(wildcard tests/cases/clock/*.tcl))

# Only a layout whose settings list spare cells gets the spare report, the scan hops and their bad cases.
SPARE_CHECKS := $(if $(shell grep -l '^set spare_cells' $(BLOCK_DIR)/config.tcl 2>/dev/null),spare-report spare-report-bad spare-hops spare-hops-bad)

# $(call expect_fail,NAME,CASE,LOG): the check's verdict on a bad input must be FAIL.
expect_fail = if grep -q "^CHECK $(1) FAIL" $(3); then echo "CHECK $(1)_bad PASS caught case=$(2)"; \
  else tail -3 $(3); echo "CHECK $(1)_bad FAIL missed case=$(2)"; exit 1; fi

# Clock insertion delay and skew at every flop and SRAM clock pin, at both corners.
check-clock: $(BUILD_DIR)/$(CLOCK_STAGE).odb scripts/clock_check.tcl
	@mkdir -p $(LAYOUT_CHECKS)
	@STAGE=$(CLOCK_STAGE) $(RUN_LAYOUT) scripts/clock_check.tcl > $(LAYOUT_CHECKS)/clock.log 2>&1; status=$$?; \
	  grep "pins,\|^CHECK" $(LAYOUT_CHECKS)/clock.log || tail -5 $(LAYOUT_CHECKS)/clock.log; exit $$status

check-clock-bad: $(BUILD_DIR)/$(CLOCK_STAGE).odb scripts/clock_check.tcl $(CLOCK_CASES)
	@mkdir -p $(LAYOUT_CHECKS)
	@for case in $(CLOCK_CASES); do log=$(LAYOUT_CHECKS)/clock_bad_$$(basename $$case .tcl).log; \
	  STAGE=$(CLOCK_STAGE) CASE=$$case $(RUN_LAYOUT) scripts/clock_check.tcl > $$log 2>&1; \
	  $(call expect_fail,clock_tree,$$case,$$log); done

# The clock balance's branch pads on the tree stage's layout: none ahead of an SRAM clock pin or a capture gate's
# clock input, none in a mouth band or the column. Only a layout that balances branches gets it.
.PHONY: check-branch-pads check-branch-pads-bad
BRANCH_CASES := $(wildcard tests/cases/branch_pads/*.tcl)
BRANCH_CHECKS := $(if $(shell grep -l '^set clock_balance_branches 1' $(BLOCK_DIR)/config.tcl 2>/dev/null),check-branch-pads check-branch-pads-bad)

check-branch-pads: $(BUILD_DIR)/4_cts.odb scripts/branch_pad_check.tcl flow/lib/clock_balance.tcl
	@mkdir -p $(LAYOUT_CHECKS)
	@STAGE=4_cts $(RUN_LAYOUT) scripts/branch_pad_check.tcl > $(LAYOUT_CHECKS)/branch_pads.log 2>&1; status=$$?; \
	  grep "^FAIL\|^CHECK" $(LAYOUT_CHECKS)/branch_pads.log || tail -5 $(LAYOUT_CHECKS)/branch_pads.log; exit $$status

check-branch-pads-bad: $(BUILD_DIR)/4_cts.odb scripts/branch_pad_check.tcl flow/lib/clock_balance.tcl $(BRANCH_CASES)
	@mkdir -p $(LAYOUT_CHECKS)
	@for case in $(BRANCH_CASES); do log=$(LAYOUT_CHECKS)/branch_pads_bad_$$(basename $$case .tcl).log; \
	  STAGE=4_cts CASE=$$case $(RUN_LAYOUT) scripts/branch_pad_check.tcl > $$log 2>&1; \
	  $(call expect_fail,branch_pads,$$case,$$log); done

# RC fit
# Extraction of the routed block against the global-route estimate of its 500 longest nets, made again on the
# routed design with the global-route stage's settings. rc-fit fits per-layer values to that estimate, checks
# them and writes them into flow/lib/rc.tcl, which redoes every layout stage; it takes the refit also where the
# check still fails, as the best values at hand. check-rc judges the table in use.
RC_DIR := $(BUILD_DIR)/rc
RC_CASE := tests/cases/rc_tight.txt
RC_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
# A layout whose estimates take the LEF's cut resistance is fitted with those cuts held.
RC_LEF_CUTS := $(if $(shell grep -l '^set estimate_cut_resistance 1' $(BLOCK_DIR)/config.tcl 2>/dev/null),--lef-cuts $(RC_LEFS))
RC_CHECK = python3 scripts/rc_fit.py --def $(BUILD_DIR)/6_final.def --lef $(RC_LEFS) --extracted $(RC_DIR)/extracted.spef \
  --faults $(RC_DIR)/data.log $(RC_LEF_CUTS)

$(RC_DIR)/extracted.spef: $(BUILD_DIR)/6_final.odb scripts/rc_data.tcl flow/lib/rc.tcl flow/lib/kit.tcl $(RC_INPUTS) $(BLOCK_DIR)/config.tcl
	@mkdir -p $(RC_DIR)/units
	STAGE=6_final RC_TABLE=flow/lib/rc.tcl ESTIMATE_SPEF=$(RC_DIR)/estimated.spef EXTRACT_SPEF=$@ \
	  PLACEMENT_SPEF=$(RC_DIR)/placement.spef UNIT_DIR=$(RC_DIR)/units \
	  $(RUN_LAYOUT) scripts/rc_data.tcl > $(RC_DIR)/data.log 2>&1 || { tail -20 $(RC_DIR)/data.log; exit 1; }

rc-fit: $(RC_DIR)/extracted.spef scripts/rc_fit.py
	$(RC_CHECK) --estimated $(RC_DIR)/estimated.spef --table flow/lib/rc.tcl --units $(RC_DIR)/units \
	  --placement $(RC_DIR)/placement.spef --output $(RC_DIR)/rc.tcl
	@STAGE=6_final RC_TABLE=$(RC_DIR)/rc.tcl ESTIMATE_SPEF=$(RC_DIR)/estimated_fit.spef \
	  $(RUN_LAYOUT) scripts/rc_data.tcl > $(RC_DIR)/data_fit.log 2>&1 || { tail -20 $(RC_DIR)/data_fit.log; exit 1; }
	-$(RC_CHECK) --estimated $(RC_DIR)/estimated_fit.spef --table $(RC_DIR)/rc.tcl
	cp $(RC_DIR)/rc.tcl flow/lib/rc.tcl

check-rc: $(RC_DIR)/extracted.spef scripts/rc_fit.py
	@$(RC_CHECK) --estimated $(RC_DIR)/estimated.spef --table flow/lib/rc.tcl

check-rc-bad: $(RC_DIR)/extracted.spef scripts/rc_fit.py $(RC_CASE)
	@$(RC_CHECK) --estimated $(RC_DIR)/estimated.spef --table flow/lib/rc.tcl --limit $$(cat $(RC_CASE)) > $(RC_DIR)/bad.log 2>&1; \
	  $(call expect_fail,rc_fit,$(RC_CASE),$(RC_DIR)/bad.log)

# Stage margins
# The 200 worst endpoints after extraction, and the slack that each earlier stage gave them. Synthesis lists
# its slacks itself, as its own timing saw them.
MARGIN_DIR := $(BUILD_DIR)/margins
MARGIN_CASE := tests/cases/margins_late_extraction.txt
MARGIN_STAGES := place:3_place cts:4_cts route:5_1_grt

$(MARGIN_DIR)/6_final.txt: $(BUILD_DIR)/6_final.odb scripts/endpoint_slacks.tcl
	@mkdir -p $(@D)
	STAGE=6_final SLACKS=$@ COUNT=200 $(RUN_LAYOUT) scripts/endpoint_slacks.tcl > $(MARGIN_DIR)/6_final.log 2>&1 || \
	  { tail -20 $(MARGIN_DIR)/6_final.log; exit 1; }

$(MARGIN_DIR)/stages: $(MARGIN_DIR)/6_final.txt $(BUILD_DIR)/5_1_grt.odb
	@for entry in $(MARGIN_STAGES); do stage=$${entry#*:}; \
	  STAGE=$$stage SLACKS=$(MARGIN_DIR)/$$stage.txt ENDPOINTS=$< $(RUN_LAYOUT) scripts/endpoint_slacks.tcl \
	    > $(MARGIN_DIR)/$$stage.log 2>&1 || { tail -20 $(MARGIN_DIR)/$$stage.log; exit 1; }; done
	@touch $@

MARGIN_FILES = synthesis=$(BUILD_DIR)/1_synth_slacks.txt $(foreach entry,$(MARGIN_STAGES),$(firstword $(subst :, ,$(entry)))=$(MARGIN_DIR)/$(lastword $(subst :, ,$(entry))).txt)

check-margins: $(MARGIN_DIR)/stages $(BUILD_DIR)/1_synth.v scripts/margin_check.py flow/lib/margins.tcl
	@python3 scripts/margin_check.py $(MARGIN_DIR)/6_final.txt $(MARGIN_FILES)

check-margins-bad: $(MARGIN_DIR)/stages $(BUILD_DIR)/1_synth.v scripts/margin_check.py $(MARGIN_CASE)
	@python3 scripts/margin_check.py $(MARGIN_DIR)/6_final.txt $(MARGIN_FILES) --case $(MARGIN_CASE) \
	  > $(MARGIN_DIR)/bad.log 2>&1; $(call expect_fail,stage_margins,$(MARGIN_CASE),$(MARGIN_DIR)/bad.log)

# How far each clock gate's CLK pin leads the registers that launch its enable, on the tree at the slow corner,
# for the block's CLOCK_GATE_LEAD_NS.
.PHONY: gate-lead
gate-lead: $(BUILD_DIR)/4_cts.odb scripts/gate_lead.tcl
	@mkdir -p $(MARGIN_DIR)
	@STAGE=4_cts LEADS=$(MARGIN_DIR)/gate_lead.txt $(RUN_LAYOUT) scripts/gate_lead.tcl > $(MARGIN_DIR)/gate_lead.log 2>&1 || \
	  { tail -20 $(MARGIN_DIR)/gate_lead.log; exit 1; }
	@grep "^gate lead" $(MARGIN_DIR)/gate_lead.log

# Every endpoint of the check by stage and class, and the worst paths of the largest losses split into added
# cells, wire, resizing and clock. The stages are read from BREAKDOWN_FROM, which may be another build's folder
# with its margin files; nothing is written there. From the last stage back, each stage also times the paths
# from the later stages' worst startpoints, so that every step compares like paths.
.PHONY: margin-breakdown
BREAKDOWN_FROM ?= $(BUILD_DIR)
BREAKDOWN_DIR := $(MARGIN_DIR)/breakdown
BREAKDOWN_FILES = $(subst $(BUILD_DIR)/,$(BREAKDOWN_FROM)/,$(MARGIN_FILES))
BREAKDOWN_COUNT := 3

margin-breakdown: scripts/margin_breakdown.py scripts/stage_paths.tcl tools/synth_paths.tcl
	@mkdir -p $(BREAKDOWN_DIR)
	@python3 scripts/margin_breakdown.py losses $(BREAKDOWN_FROM)/margins/6_final.txt $(BREAKDOWN_FILES) \
	  --table $(BREAKDOWN_DIR)/losses.txt --endpoints $(BREAKDOWN_DIR)/endpoints.txt \
	  --chosen $(BREAKDOWN_DIR)/chosen.txt --count $(BREAKDOWN_COUNT)
	@cp $(BREAKDOWN_DIR)/endpoints.txt $(BREAKDOWN_DIR)/starts.txt
	@for stage in 6_final 5_1_grt 4_cts 3_place; do \
	  STAGE=$$stage STAGE_DIR=$(BREAKDOWN_FROM) ENDPOINTS=$(BREAKDOWN_DIR)/starts.txt PATHS=$(BREAKDOWN_DIR)/$$stage.txt \
	    $(RUN_LAYOUT) scripts/stage_paths.tcl > $(BREAKDOWN_DIR)/$$stage.log 2>&1 || { tail -20 $(BREAKDOWN_DIR)/$$stage.log; exit 1; }; \
	  done_stages="$$done_stages $(BREAKDOWN_DIR)/$$stage.txt"; \
	  python3 scripts/margin_breakdown.py starts $(BREAKDOWN_DIR)/starts.txt $$done_stages || exit 1; done
	@STAGE_DIR=$(BREAKDOWN_FROM) ENDPOINTS=$(BREAKDOWN_DIR)/starts.txt PATHS=$(BREAKDOWN_DIR)/1_synth.txt \
	  $(RUN_SYNTH_PATHS) > $(BREAKDOWN_DIR)/1_synth.log 2>&1 || { tail -20 $(BREAKDOWN_DIR)/1_synth.log; exit 1; }
	@python3 scripts/margin_breakdown.py paths $(BREAKDOWN_FROM) $(BREAKDOWN_DIR) $(BREAKDOWN_DIR)/endpoints.txt \
	  $(BREAKDOWN_DIR)/chosen.txt --listing $(BREAKDOWN_DIR)/paths.txt

# Flow against sign-off
# The flow's slack at every endpoint of the final layout at both corners, on the sign-off's scaled RC, read
# against the sign-off's own endpoint slacks from its last run of the layout. Setup at the slow corner and hold
# at the fast one must agree to 0.05 ns in worst slack and at 95% of the 200 worst endpoints. The bad input is
# the same layout timed on the nominal extraction with the RC settings' cuts, as the flow had them before the grade.
FLOW_SIGNOFF_DIR := $(BUILD_DIR)/flow_signoff
SIGNOFF_TIMING ?= build/signoff/$(LAYOUT)/timing/func
FLOW_SIGNOFF = python3 scripts/flow_signoff.py --signoff $(SIGNOFF_TIMING) --tolerance 0.05 --share 0.95 --count 200

$(FLOW_SIGNOFF_DIR)/slacks_rc%.tsv: $(BUILD_DIR)/6_final.odb scripts/corner_slacks.tcl $(RC_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(@D)
	@for corner in slow fast; do \
	  CORNER=$$corner STAGE=6_final SIGNOFF_RC=$* $(if $(filter 0,$*),SETTINGS_CUTS=1) SLACKS=$@.$$corner $(RUN_LAYOUT) scripts/corner_slacks.tcl > $@.$$corner.log 2>&1 || \
	    { tail -20 $@.$$corner.log; rm -f $@; exit 1; }; \
	done
	@cat $@.slow $@.fast > $@ && rm $@.slow $@.fast

.PHONY: flow-signoff flow-signoff-bad flow-signoff-shift-bad
flow-signoff: $(FLOW_SIGNOFF_DIR)/slacks_rc1.tsv scripts/flow_signoff.py
	@$(FLOW_SIGNOFF) $< --label " layout=$(LAYOUT) rc=signoff" --table $(FLOW_SIGNOFF_DIR)/table.txt \
	  --endpoints $(FLOW_SIGNOFF_DIR)/endpoints.txt

# Launch clock, capture clock, cell and wire delay of the slow setup paths that differ, or of the ten worst, in
# the flow's timing against the same timing on the sign-off's slow parasitics from its last run of the layout.
SIGNOFF_SLOW_SPEF ?= build/signoff/$(LAYOUT)/parasitics/slow_1p08V_125C.spef
PATH_SPLIT = CORNER=slow SIDE=max STAGE=6_final ENDPOINTS=$(FLOW_SIGNOFF_DIR)/endpoints.txt $(RUN_LAYOUT) scripts/path_split.tcl
.PHONY: flow-signoff-split
flow-signoff-split: scripts/path_split.tcl scripts/path_split.py
	@test -s $(FLOW_SIGNOFF_DIR)/endpoints.txt || { echo "no endpoint list: make flow-signoff first"; exit 1; }
	@test -s $(SIGNOFF_SLOW_SPEF) || { echo "no sign-off parasitics at $(SIGNOFF_SLOW_SPEF)"; exit 1; }
	@$(PATH_SPLIT) > $(FLOW_SIGNOFF_DIR)/paths_flow.txt 2>&1
	@SPEF=$(SIGNOFF_SLOW_SPEF) $(PATH_SPLIT) > $(FLOW_SIGNOFF_DIR)/paths_signoff_rc.txt 2>&1
	@python3 scripts/path_split.py $(FLOW_SIGNOFF_DIR)/paths_flow.txt $(FLOW_SIGNOFF_DIR)/paths_signoff_rc.txt \
	  --labels flow,signoff_rc | tee $(FLOW_SIGNOFF_DIR)/split.txt

flow-signoff-bad: $(FLOW_SIGNOFF_DIR)/slacks_rc0.tsv scripts/flow_signoff.py
	@$(FLOW_SIGNOFF) $< --label " layout=$(LAYOUT) rc=nominal" --table $(FLOW_SIGNOFF_DIR)/table_nominal.txt \
	  > $(FLOW_SIGNOFF_DIR)/bad.log 2>&1; $(call expect_fail,flow_signoff,nominal extraction on the settings' cuts,$(FLOW_SIGNOFF_DIR)/bad.log)

# The flow's slow setup slacks moved by the case's amount, which no layout's flow can match.
FLOW_SHIFT_CASE := tests/cases/flow_signoff_shift.txt
flow-signoff-shift-bad: $(FLOW_SIGNOFF_DIR)/slacks_rc1.tsv scripts/flow_signoff.py $(FLOW_SHIFT_CASE)
	@awk -F '\t' -v shift=$$(cat $(FLOW_SHIFT_CASE)) 'BEGIN { OFS = "\t" } $$1 == "slow" && $$2 == "max" { $$3 += shift } { print }' \
	  $< > $(FLOW_SIGNOFF_DIR)/slacks_shifted.tsv
	@$(FLOW_SIGNOFF) $(FLOW_SIGNOFF_DIR)/slacks_shifted.tsv --label " layout=$(LAYOUT) shifted" \
	  --table $(FLOW_SIGNOFF_DIR)/table_shifted.txt > $(FLOW_SIGNOFF_DIR)/bad_shift.log 2>&1; \
	  $(call expect_fail,flow_signoff,$(FLOW_SHIFT_CASE),$(FLOW_SIGNOFF_DIR)/bad_shift.log)

# REPORTS
# Utilization at the start of placement and after it, and timing after it.
report: $(REPORTS)/2_floorplan_utilization.rpt $(REPORTS)/3_place_utilization.rpt $(REPORTS)/3_place_timing.rpt picture check

$(REPORTS)/%_timing.rpt: $(BUILD_DIR)/%.odb scripts/timing.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	STAGE=$* $(RUN_LAYOUT) scripts/timing.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@head -2 $@

$(REPORTS)/%_utilization.rpt: $(BUILD_DIR)/%.odb scripts/utilization.tcl
	@mkdir -p $(@D)
	STAGE=$* $(RUN_LAYOUT) scripts/utilization.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@cat $@

# Five worst setup paths at slow and hold paths at fast on the extracted final layout, with their skew share.
paths: $(REPORTS)/6_final_paths.txt

$(REPORTS)/6_final_paths.txt: $(BUILD_DIR)/6_final.odb scripts/worst_paths.tcl
	@mkdir -p $(@D)
	STAGE=6_final PATHS=$@ $(RUN_LAYOUT) scripts/worst_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@cat $@

# Clock arrival by clock gate branch on the extracted final layout, at both corners.
clock-branches: $(REPORTS)/6_final_branches.txt

$(REPORTS)/6_final_branches.txt: $(BUILD_DIR)/6_final.odb scripts/clock_branches.tcl
	@mkdir -p $(@D)
	STAGE=6_final BRANCHES=$@ $(RUN_LAYOUT) scripts/clock_branches.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Cells by class at each stage, for the run records.
CELL_STAGES := 3_place 4_cts 5_1_grt 5_2_route 5_3_eco 6_final
cells: $(REPORTS)/cells.txt

$(REPORTS)/cells.txt: $(foreach stage,$(CELL_STAGES),$(BUILD_DIR)/$(stage).odb) scripts/cell_classes.tcl
	@mkdir -p $(@D)
	@for stage in $(CELL_STAGES); do STAGE=$$stage $(RUN_LAYOUT) scripts/cell_classes.tcl 2>&1 | grep "^CELLS" || exit 1; done > $@
	@cat $@

# Layouts with spare cells get a picture with their clusters marked.
PICTURE_VIEWS := place congestion clock routed $(if $(SPARE_CHECKS),spares)
picture: $(foreach view,$(PICTURE_VIEWS),doc/$(LAYOUT)_$(view).png)

# Placement, the congestion map of the global route, the clock nets and the routed block, each named by strip
# and channel. The pictures start from DEF, since the picture tool can't read the layout tool's databases.
PICTURE_STAGE_place := 3_place
PICTURE_STAGE_congestion := 5_1_grt
PICTURE_STAGE_clock := 6_final
PICTURE_STAGE_routed := 6_final
PICTURE_STAGE_spares := 6_final
.SECONDEXPANSION:
doc/$(LAYOUT)_%.png: $(BUILD_DIR)/$$(PICTURE_STAGE_$$*).odb scripts/picture.tcl scripts/annotate.py
	@mkdir -p $(REPORTS)
	STAGE=$(PICTURE_STAGE_$*) VIEW=$* PICTURE=$(REPORTS)/$*.png $(RUN_PICTURE) scripts/picture.tcl > $(REPORTS)/picture_$*.log 2>&1 || { tail -20 $(REPORTS)/picture_$*.log; exit 1; }
	python3 scripts/annotate.py $(REPORTS)/$*.png $(REPORTS)/$*.png.labels $@

# FLOORPLAN AND SCAN RULES
check: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/3_place.odb
	@mkdir -p $(REPORTS)
	@for stage in 2_floorplan 3_place; do \
	  STAGE=$$stage $(RUN_LAYOUT) scripts/check_floorplan.tcl > $(REPORTS)/$${stage}_check.log 2>&1; status=$$?; \
	  grep "^FAIL\|rules failed" $(REPORTS)/$${stage}_check.log | sed "s/^/$$stage: /"; \
	  grep -q "rules failed" $(REPORTS)/$${stage}_check.log || { tail -5 $(REPORTS)/$${stage}_check.log; exit 1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Each case damages a copy of the placed design in one way, and the check must fail on it.
# A case counts as caught only where the check ran to its end and named a failed rule, not where it crashed.
check-cases: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(REPORTS)
	@for case in tests/cases/*.tcl; do \
	  log=$(REPORTS)/$$(basename $$case .tcl).log; \
	  if STAGE=3_place DAMAGE=$$case $(RUN_LAYOUT) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a damaged design"; exit 1; \
	  elif ! grep -q "^FAIL" $$log || ! grep -q "rules failed" $$log; then \
	    echo "$$case: the check stopped before its verdict"; tail -5 $$log; exit 1; \
	  else \
	    echo "$$case: caught"; grep "^FAIL" $$log; \
	  fi; \
	done

# The same rules on the final layout, where an ECO has changed it.
check-final: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(REPORTS)
	@STAGE=6_final $(RUN_LAYOUT) scripts/check_floorplan.tcl > $(REPORTS)/6_final_check.log 2>&1; status=$$?; \
	  grep "^FAIL\|rules failed" $(REPORTS)/6_final_check.log | sed "s/^/6_final: /"; \
	  grep -q "rules failed" $(REPORTS)/6_final_check.log || { tail -5 $(REPORTS)/6_final_check.log; exit 1; }; \
	  [ $$status -eq 0 ] || exit 1

# Peak gcell usage by layer at each channel mouth, from the stage's global route, or from a global route of
# every net made again on the stage (_routed).
$(REPORTS)/%_mouths.txt: $(BUILD_DIR)/%.odb scripts/mouth_usage.tcl
	@mkdir -p $(@D)
	@STAGE=$* USAGE=$@ $(RUN_LAYOUT) scripts/mouth_usage.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(REPORTS)/%_mouths_routed.txt: $(BUILD_DIR)/%.odb scripts/mouth_usage.tcl
	@mkdir -p $(@D)
	@STAGE=$* USAGE=$@ ROUTE=1 $(RUN_LAYOUT) scripts/mouth_usage.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Nets across each channel's mouth by group, against the horizontal tracks that the mouth offers, from the
# placement and the global route of DEMAND_STAGE.
.PHONY: mouth-demand
DEMAND_STAGE ?= 6_final
mouth-demand: $(REPORTS)/$(DEMAND_STAGE)_demand.txt
	@cat $<

$(REPORTS)/%_demand.txt: $(BUILD_DIR)/%.odb scripts/mouth_demand.tcl
	@mkdir -p $(@D)
	@STAGE=$* DEMAND=$@ $(RUN_LAYOUT) scripts/mouth_demand.tcl > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }

# RELEASE TARGETS
# The targets of the current release that the sign-off does not compute: standard cells placed and tie cells
# from the cell table, and a global route of every net on the final layout with each layer's adjustment raised
# by ROOM_EXTRA, which must leave no overflow. Its mouth table stands beside the one of the flow's adjustments.
# release-targets-bad holds the same figures to the tighter limits of its case and passes only where that fails.
.PHONY: release-targets release-targets-bad
ROOM_EXTRA := 0.10
TARGET_CASE := tests/cases/targets_tight.txt
# The 115 MHz part keeps release 1.2's limit on the cells placed; the grade reports the count alone.
TARGETS = python3 scripts/release_targets.py --cells $(REPORTS)/cells.txt --room $(REPORTS)/6_final_room.txt \
  $(if $(filter $(PART),$(LAYOUT)),--max-placed 34000) --max-ties 300

$(REPORTS)/%_room.txt: $(BUILD_DIR)/%.odb scripts/mouth_usage.tcl
	@mkdir -p $(@D)
	@STAGE=$* USAGE=$(REPORTS)/$*_mouths_room.txt OVERFLOW=$@ ROUTE=1 EXTRA=$(ROOM_EXTRA) $(RUN_LAYOUT) scripts/mouth_usage.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }

$(REPORTS)/%_overhead.txt: $(BUILD_DIR)/%.odb scripts/overhead_cells.tcl
	@mkdir -p $(@D)
	@STAGE=$* TABLE=$@ $(RUN_LAYOUT) scripts/overhead_cells.tcl > $@.log 2>&1 || { tail -20 $@.log; rm -f $@; exit 1; }

# The own checks that the current release also runs on its final layout: floorplan rules, scan shift and
# capture through the final netlist's chains, the four-state reset run on that netlist, its proof against the
# RTL, utilization, and the table of cells that do no logic.
FINAL_CHECKS := check-final check-scan check-scan-bad check-scan-capture check-scan-capture-bad check-reset equiv-final $(SPARE_CHECKS) \
  $(REPORTS)/6_final_utilization.rpt $(REPORTS)/6_final_overhead.txt

.PHONY: final-checks
final-checks:
	@$(MAKE) --no-print-directory -k SCAN_STAGE=6_final RESET_NETLIST=$(CHECK_DIR)/6_final.v RESET_NETLIST_VIEW=final $(FINAL_CHECKS)

release-targets: $(REPORTS)/cells.txt $(REPORTS)/6_final_room.txt $(REPORTS)/6_final_mouths_routed.txt \
  $(REPORTS)/6_final_overhead.txt scripts/release_targets.py
	@$(TARGETS)

release-targets-bad: $(REPORTS)/cells.txt $(REPORTS)/6_final_room.txt scripts/release_targets.py $(TARGET_CASE)
	@$(TARGETS) --case $(TARGET_CASE) > $(REPORTS)/targets_bad.log 2>&1; \
	  if grep -q "^TARGET .* FAIL" $(REPORTS)/targets_bad.log; then echo "TARGET release_targets_bad PASS caught case=$(TARGET_CASE)"; \
	  else cat $(REPORTS)/targets_bad.log; echo "TARGET release_targets_bad FAIL missed case=$(TARGET_CASE)"; exit 1; fi

# EARLY SIGN-OFF
# Constraints and taps on the placed design; signoff wants a fresh folder of its own.
early: $(BUILD_DIR)/3_place.odb
	rm -rf $(BUILD_DIR)/early
	signoff run $(CONFIG) --early $(BUILD_DIR)/3_place.def --out $(BUILD_DIR)/early

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# OWN CHECKS
# Checks that the sign-off does not make: a four-state reset simulation of the RTL and the synthesized netlist,
# a run that watches the SRAM enable pins on the RTL, and a scan shift and a scan capture through every chain of
# a placed or routed netlist. Each prints one CHECK line and exits non-zero on a fault. Each -bad twin runs its
# check on a damaged input from tests/cases and passes only where the check ran to its verdict and failed.
.PHONY: check-reset check-reset-bad check-reset-assertion-bad check-scan check-scan-bad
CHECK_DIR := $(BUILD_DIR)/checks
SEED ?= 1
SCAN_STAGE ?= 3_place
RESET_CASE := tests/cases/reset_x_no_count_reset.patch
ASSERTION_CASE := tests/cases/reset_x_credit_over_fifo.patch
SCAN_CASE := tests/cases/scan_bypass_flop.txt

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS := +define+FUNCTIONAL $(addprefix $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  256x64_c2_bm_bist.v 512x64_c2_bm_bist.v core_behavioral_bm_bist.v)

# Cell models
# The cells' functions come from Liberty. Its reader skips the clock gates, whose latches are state tables, so
# the scan clock gate's model is kept in tests/.
$(CHECK_DIR)/cells.v: $(CELL_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

CELL_MODELS := $(CHECK_DIR)/cells.v tests/sg13g2_slgcp_1.v

# File lists, one source a line
$(CHECK_DIR)/%.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SOURCES) > $@

# Reset
# Every run starts with the clocks running and both resets high, or unknown in the _unknown runs, and asserts
# them later. No assertion may fail, before the first reset or after it.
$(CHECK_DIR)/reset_rtl.f: SOURCES = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v $(RTL_FILES) tests/reset_x_tb.sv
# The netlist view is the synthesized netlist, or another one named with its label.
RESET_NETLIST ?= $(BUILD_DIR)/1_synth.v
RESET_NETLIST_VIEW ?= synth
$(CHECK_DIR)/reset_synth.f: SOURCES = $(SRAM_MODELS) $(CELL_MODELS) $(RESET_NETLIST) tests/reset_x_tb.sv
patched_sources = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v $(addprefix $(CHECK_DIR)/$(1)/,$(SOURCE_RTL)) tests/reset_x_tb.sv
$(CHECK_DIR)/reset_rtl_bad.f: SOURCES = $(call patched_sources,reset_rtl_bad)
$(CHECK_DIR)/reset_assertion_bad.f: SOURCES = $(call patched_sources,reset_assertion_bad)

RESET_STARTS := high unknown
reset_view = $(1)$(if $(filter unknown,$(2)),_unknown)
reset_logs = $(foreach start,$(RESET_STARTS),$(CHECK_DIR)/reset_$(call reset_view,$(1),$(start)).log)

# $(call reset_runs,FILE_LIST,VIEW)
reset_runs = $(foreach start,$(RESET_STARTS),$(call simulate,reset_x_tb,$(1),+view=$(call reset_view,$(2),$(start)) \
  +start=$(start),$(CHECK_DIR)/reset_$(call reset_view,$(2),$(start)).log);)

check-reset: $(CHECK_DIR)/reset_rtl.f $(CHECK_DIR)/reset_synth.f $(CHECK_DIR)/cells.v $(RESET_NETLIST)
	@$(call reset_runs,$(CHECK_DIR)/reset_rtl.f,rtl)
	@$(call reset_runs,$(CHECK_DIR)/reset_synth.f,$(RESET_NETLIST_VIEW))
	@python3 scripts/check_summary.py reset_x $(call reset_logs,rtl) $(call reset_logs,$(RESET_NETLIST_VIEW))

# A bad input is a copy of the RTL with a case's patch applied.
$(CHECK_DIR)/reset_rtl_bad/patched: $(RESET_CASE)
$(CHECK_DIR)/reset_assertion_bad/patched: $(ASSERTION_CASE)

# The copy keeps the committed names, also where the RTL lies in a release's copy of the sources.
RTL_ROOT := $(or $(patsubst %/$(firstword $(SOURCE_RTL)),%,$(filter %/$(firstword $(SOURCE_RTL)),$(firstword $(RTL_FILES)))),.)

$(CHECK_DIR)/%/patched: $(RTL_FILES)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cd $(RTL_ROOT) && cp --parents $(SOURCE_RTL) $(CURDIR)/$(@D)
	patch -s -p1 -d $(@D) < $(filter tests/cases/%,$^)
	@touch $@

check-reset-bad: $(CHECK_DIR)/reset_rtl_bad.f $(CHECK_DIR)/reset_rtl_bad/patched
	@$(call reset_runs,$<,rtl_bad)
	@python3 scripts/check_summary.py reset_x --expect-fail $(RESET_CASE) $(call reset_logs,rtl_bad)

# The case breaks an asserted property. The target passes only where an assertion in a patched file failed
# after the first reset and none failed before it.
check-reset-assertion-bad: $(CHECK_DIR)/reset_assertion_bad.f $(CHECK_DIR)/reset_assertion_bad/patched
	@$(call reset_runs,$<,assertion_bad)
	@python3 scripts/check_summary.py reset_x --expect-assertion $(ASSERTION_CASE) $(call reset_logs,assertion_bad)

# SRAM enables
# The pins of all nine macros are watched at their clock edge through clearing, table loads and read-backs over
# APB, and headers that hit every way. In a write cycle A_REN must be low, and the enables must be known. The bad
# input is the mutant of the default draw that the bench misses, way 0's A_REN held high. SRAM_ENABLES_CASE can
# name another.
.PHONY: check-sram-enables check-sram-enables-bad
SRAM_ENABLES_CASE ?= tests/cases/mutants/sram_read_on_write.patch
# Each case is patched into a copy of its own.
SRAM_ENABLES_BAD := $(CHECK_DIR)/sram_enables_$(basename $(notdir $(SRAM_ENABLES_CASE)))

$(CHECK_DIR)/sram_enables.f: SOURCES = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v $(RTL_FILES) tests/sram_enables_tb.sv
$(SRAM_ENABLES_BAD).f: SOURCES = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v $(addprefix $(SRAM_ENABLES_BAD)/,$(SOURCE_RTL)) \
  tests/sram_enables_tb.sv
$(SRAM_ENABLES_BAD)/patched: $(SRAM_ENABLES_CASE)

check-sram-enables: $(CHECK_DIR)/sram_enables.f
	@$(call simulate,sram_enables_tb,$<,+view=rtl,$(CHECK_DIR)/sram_enables.log)
	@python3 scripts/check_summary.py sram_enables $(CHECK_DIR)/sram_enables.log

check-sram-enables-bad: $(SRAM_ENABLES_BAD).f $(SRAM_ENABLES_BAD)/patched
	@$(call simulate,sram_enables_tb,$<,+view=rtl_bad,$(SRAM_ENABLES_BAD).log)
	@python3 scripts/check_summary.py sram_enables --expect-fail $(SRAM_ENABLES_CASE) $(SRAM_ENABLES_BAD).log

# APB ready
# Transfers refused at once, answered through the core and dropped by a core reset, back to back and with idle
# cycles between. apb_pready may be high only in the last cycle of an access phase, once per transfer. The bad
# input is the control mutant of the default draw on the grade's RTL that the bench misses.
.PHONY: check-apb-ready check-apb-ready-bad
APB_READY_CASE := tests/cases/mutants/apb_ready_ignored.patch

$(CHECK_DIR)/apb_ready.f: SOURCES = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v $(RTL_FILES) tests/apb_ready_tb.sv
$(CHECK_DIR)/apb_ready_bad.f: SOURCES = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v \
  $(addprefix $(CHECK_DIR)/apb_ready_bad/,$(SOURCE_RTL)) tests/apb_ready_tb.sv
$(CHECK_DIR)/apb_ready_bad/patched: $(APB_READY_CASE)

check-apb-ready: $(CHECK_DIR)/apb_ready.f
	@$(call simulate,apb_ready_tb,$<,+view=rtl,$(CHECK_DIR)/apb_ready.log)
	@python3 scripts/check_summary.py apb_ready $(CHECK_DIR)/apb_ready.log

check-apb-ready-bad: $(CHECK_DIR)/apb_ready_bad.f $(CHECK_DIR)/apb_ready_bad/patched
	@$(call simulate,apb_ready_tb,$<,+view=rtl_bad,$(CHECK_DIR)/apb_ready_bad.log)
	@python3 scripts/check_summary.py apb_ready --expect-fail $(APB_READY_CASE) $(CHECK_DIR)/apb_ready_bad.log

# Bank select
# Back-to-back headers of streams in both filter banks, with read-backs of their filter entries over APB all
# the while, on the RTL with its assertions. The run counts the cycles in which the filter's assertion that no
# read-back is captured in FRD is judged, and fails where there are none. The bad input captures each read-back
# one cycle late, in the FRD cycle of the next frame, and the target passes only where that assertion failed.
.PHONY: check-bank-select check-bank-select-bad
# Release 1.3 and earlier have no bank select, so their own checks leave these out.
BANK_SELECT_CHECKS := $(if $(shell grep -l '^module psfp_bank_select' $(RTL_FILES) 2>/dev/null),check-bank-select check-bank-select-bad \
  check-bank-select-next-bad)
BANK_SELECT_CASE := tests/cases/bank_select_late_capture.patch
BANK_SELECT_NEXT_CASE := tests/cases/bank_select_wrong_next.patch
BANK_SELECT_ASSERTION := frd_valid |-> access_read_done == 2'b00

$(CHECK_DIR)/bank_select.f: SOURCES = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v $(RTL_FILES) tests/bank_select_tb.sv
$(CHECK_DIR)/bank_select_bad.f: SOURCES = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v \
  $(addprefix $(CHECK_DIR)/bank_select_bad/,$(SOURCE_RTL)) tests/bank_select_tb.sv
$(CHECK_DIR)/bank_select_bad/patched: $(BANK_SELECT_CASE)
$(CHECK_DIR)/bank_select_next_bad.f: SOURCES = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v \
  $(addprefix $(CHECK_DIR)/bank_select_next_bad/,$(SOURCE_RTL)) tests/bank_select_tb.sv
$(CHECK_DIR)/bank_select_next_bad/patched: $(BANK_SELECT_NEXT_CASE)

check-bank-select: $(CHECK_DIR)/bank_select.f
	@$(call simulate,bank_select_tb,$<,+view=rtl,$(CHECK_DIR)/bank_select.log)
	@python3 scripts/check_summary.py bank_select $(CHECK_DIR)/bank_select.log

check-bank-select-bad: $(CHECK_DIR)/bank_select_bad.f $(CHECK_DIR)/bank_select_bad/patched
	@$(call simulate,bank_select_tb,$<,+view=rtl_bad,$(CHECK_DIR)/bank_select_bad.log)
	@python3 scripts/check_summary.py bank_select --expect-assertion $(BANK_SELECT_CASE) \
	  --assertion-line "$(BANK_SELECT_ASSERTION)" $(CHECK_DIR)/bank_select_bad.log

# A damaged select, which the run's read-back compares must catch.
.PHONY: check-bank-select-next-bad
check-bank-select-next-bad: $(CHECK_DIR)/bank_select_next_bad.f $(CHECK_DIR)/bank_select_next_bad/patched
	@$(call simulate,bank_select_tb,$<,+view=rtl_bad,$(CHECK_DIR)/bank_select_next_bad.log)
	@python3 scripts/check_summary.py bank_select --expect-fail $(BANK_SELECT_NEXT_CASE) $(CHECK_DIR)/bank_select_next_bad.log

include tests/cycle_ns.mk

# Scan
# The flow writes no Verilog after stitching, so the netlist is written from the stage's database. Chain lengths
# are traced in it, and the bench must measure the same. The damaged copy is measured against the good lengths.
SCAN_NETLIST := $(CHECK_DIR)/$(SCAN_STAGE).v
SCAN_CHAINS := $(CHECK_DIR)/$(SCAN_STAGE)_chains.f

$(SCAN_NETLIST): $(BUILD_DIR)/$(SCAN_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE=$(SCAN_STAGE) NETLIST=$@ $(RUN_LAYOUT) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(SCAN_CHAINS): $(SCAN_NETLIST) scripts/scan_chains.py $(CELL_LISTS)
	@python3 scripts/scan_chains.py $< --plusargs $@ > $(basename $@).txt || \
	  { cat $(basename $@).txt; rm -f $@; echo "CHECK scan_shift FAIL chains not traced"; exit 1; }

$(CHECK_DIR)/$(SCAN_STAGE)_bad.v: $(SCAN_NETLIST) $(SCAN_CASE) scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --case $(SCAN_CASE) --output $@

$(CHECK_DIR)/scan.f: SOURCES = $(SRAM_MODELS) $(CELL_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv
$(CHECK_DIR)/scan_bad.f: SOURCES = $(SRAM_MODELS) $(CELL_MODELS) $(CHECK_DIR)/$(SCAN_STAGE)_bad.v tests/scan_shift_tb.sv

check-scan: $(CHECK_DIR)/scan.f $(SCAN_CHAINS) $(CHECK_DIR)/cells.v
	@$(call simulate,scan_shift_tb,$(CHECK_DIR)/scan.f $(SCAN_CHAINS),+view=$(SCAN_STAGE),$(CHECK_DIR)/scan.log)
	@python3 scripts/check_summary.py scan_shift $(CHECK_DIR)/scan.log

SCAN_BAD_LOG := $(CHECK_DIR)/scan_bad.log

check-scan-bad: $(CHECK_DIR)/scan_bad.f $(SCAN_CHAINS) $(CHECK_DIR)/$(SCAN_STAGE)_bad.v $(CHECK_DIR)/cells.v
	@$(call simulate,scan_shift_tb,$(CHECK_DIR)/scan_bad.f $(SCAN_CHAINS),+view=$(SCAN_STAGE)_bad,$(SCAN_BAD_LOG))
	@python3 scripts/check_summary.py scan_shift --expect-fail $(SCAN_CASE) $(SCAN_BAD_LOG)

# Scan capture
# Patterns are loaded into every chain, captured with scan_en low by one clk edge and then one apb_clk edge, and
# unloaded against the value that each flop's own inputs gave just before its edge. The map of chain order,
# clocks and pins is written from the good netlist and serves the damaged copies too, whose flops keep their
# names. Fewer judged bits than SCAN_CAPTURE_MIN_JUDGED percent of those unloaded is a failure.
.PHONY: check-scan-capture check-scan-capture-bad
SCAN_CAPTURE_DIR := $(CHECK_DIR)/$(SCAN_STAGE)_capture
SCAN_CAPTURE_MAP := $(SCAN_CAPTURE_DIR)/scan_capture_map.svh
SCAN_CAPTURE_CASES := broken_chain stuck_enable
SCAN_CAPTURE_BAD := $(addprefix check-scan-capture-bad-,$(SCAN_CAPTURE_CASES))
SCAN_CAPTURE_MIN_JUDGED := 85

$(SCAN_CAPTURE_MAP): $(SCAN_NETLIST) scripts/scan_capture_map.py scripts/scan_chains.py $(CELL_LISTS)
	@mkdir -p $(@D)
	@python3 scripts/scan_capture_map.py $< --output $@ > $(basename $@).txt || \
	  { cat $(basename $@).txt; rm -f $@; echo "CHECK scan_capture FAIL chains not mapped"; exit 1; }

$(addprefix $(SCAN_CAPTURE_DIR)/,$(addsuffix .v,$(SCAN_CAPTURE_CASES))): $(SCAN_CAPTURE_DIR)/%.v: \
  $(SCAN_NETLIST) tests/cases/scan_capture_%.txt scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $< --case tests/cases/scan_capture_$*.txt --output $@

$(SCAN_CAPTURE_DIR)/capture.f: SOURCES = +incdir+$(SCAN_CAPTURE_DIR) $(SRAM_MODELS) $(CELL_MODELS) \
  $(SCAN_NETLIST) tests/scan_capture_tb.sv
$(addprefix $(SCAN_CAPTURE_DIR)/,$(addsuffix .f,$(SCAN_CAPTURE_CASES))): SOURCES = +incdir+$(SCAN_CAPTURE_DIR) \
  $(SRAM_MODELS) $(CELL_MODELS) $(basename $@).v tests/scan_capture_tb.sv

check-scan-capture: $(SCAN_CAPTURE_DIR)/capture.f $(SCAN_CAPTURE_MAP) $(CHECK_DIR)/cells.v
	@$(call simulate,scan_capture_tb,$<,+view=$(SCAN_STAGE) +min_judged=$(SCAN_CAPTURE_MIN_JUDGED),$(SCAN_CAPTURE_DIR)/capture.log)
	@python3 scripts/check_summary.py scan_capture $(SCAN_CAPTURE_DIR)/capture.log

check-scan-capture-bad: $(SCAN_CAPTURE_BAD)

.PHONY: $(SCAN_CAPTURE_BAD)
$(SCAN_CAPTURE_BAD): check-scan-capture-bad-%: $(SCAN_CAPTURE_DIR)/%.f $(SCAN_CAPTURE_DIR)/%.v $(SCAN_CAPTURE_MAP) \
  $(CHECK_DIR)/cells.v
	@$(call simulate,scan_capture_tb,$<,+view=$(SCAN_STAGE)_$* +min_judged=$(SCAN_CAPTURE_MIN_JUDGED),$(SCAN_CAPTURE_DIR)/$*.log)
	@python3 scripts/check_summary.py scan_capture --expect-fail tests/cases/scan_capture_$*.txt $(SCAN_CAPTURE_DIR)/$*.log

# Clock nets against extraction
# Every net of clk on the final layout, leaves and trunks, estimated from the placement as the tree stage
# estimates it and extracted as the flow extracts, in total R and C by kind of net and in slew and arrival at
# each sink at slow. A second estimate with the clock wire values at zero shows which nets they price.
CLOCK_RC_DIR := $(BUILD_DIR)/clock_rc
.PHONY: clock-rc
clock-rc: $(BUILD_DIR)/6_final.odb scripts/clock_rc.tcl scripts/clock_rc.py $(RC_INPUTS) $(BLOCK_DIR)/config.tcl
	@mkdir -p $(CLOCK_RC_DIR)
	@ODB=$< OUT_DIR=$(CLOCK_RC_DIR) $(RUN_LAYOUT) scripts/clock_rc.tcl > $(CLOCK_RC_DIR)/data.log 2>&1 || \
	  { tail -20 $(CLOCK_RC_DIR)/data.log; exit 1; }
	@python3 scripts/clock_rc.py $(CLOCK_RC_DIR) --table flow/lib/rc.tcl

# Spare clusters
# Clusters by region, cells by type, ties with their pins, each spare flop's clock, reset, scan enable and chain,
# and the largest distance from a register to its nearest cluster, on the stage that the scan checks read. Where
# the settings join the spare flops to existing leaves, each flop's leaf, wire and clock arrival at slow and fast
# are judged too. The timing runs one corner a session: a first session at fast in shift mode gives the arrivals
# and the hold slack of the scan hops into and out of each spare flop (spare-hops). The first bad input leaves
# out of the measure the clusters and cells that its case lists, and the report must name both the reach and the
# missing cell. Each flop case damages one spare flop's clock, and the report must fail on that flop for the
# reason that the case expects.
.PHONY: spare-report spare-report-bad spare-hops spare-hops-bad
SPARE_STAGE ?= $(SCAN_STAGE)
SPARE_CASE := tests/cases/spares/clusters_left_out.txt
SPARE_FLOP_CASES := $(wildcard tests/cases/spares/flop_*.txt)
SPARE_HOP_CASE := tests/cases/spares/hop_late_clock.txt
SPARE_LOG := $(LAYOUT_CHECKS)/spares_$(SPARE_STAGE)
# Before the tree stage there are no leaves, so the leaf rules, their flop cases and the scan hops are judged
# on the final layout's report alone.
SPARE_TREE := $(filter-out 1_synth 2_floorplan 3_place,$(SPARE_STAGE))
# The flop cases break the rules of joined spare flops, which a layout without joins (release 1.4) does not have.
SPARE_JOIN := $(shell grep -l '^set spare_clock_join 1' $(BLOCK_DIR)/config.tcl 2>/dev/null)
# The join report's case needs a join that writes the report (release 1.6 on), which release 1.5's does not.
SPARE_JOIN_REPORT := $(shell grep -l '^set spare_clock_long_join' $(BLOCK_DIR)/config.tcl 2>/dev/null)
SPARE_FLOP_RUN := $(filter-out $(if $(SPARE_JOIN_REPORT),,tests/cases/spares/flop_join_unreported.txt),$(SPARE_FLOP_CASES))
SPARE_FAST := $(if $(SPARE_TREE),$(SPARE_LOG)_fast.txt)
SPARE_SKIP = echo "$(1): not judged at $(SPARE_STAGE), which has no clock tree; the final layout's own checks judge it"

$(SPARE_LOG)_fast.txt: $(BUILD_DIR)/$(SPARE_STAGE).odb scripts/spare_report.tcl $(RC_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(@D)
	@STAGE=$(SPARE_STAGE) CORNER=fast TABLE=$@ $(RUN_LAYOUT) scripts/spare_report.tcl > $(SPARE_LOG)_fast.log 2>&1 || \
	  { tail -5 $(SPARE_LOG)_fast.log; rm -f $@; echo "CHECK spare_hops FAIL no table on $(SPARE_STAGE)"; exit 1; }

spare-report: $(BUILD_DIR)/$(SPARE_STAGE).odb scripts/spare_report.tcl $(SPARE_FAST)
	@STAGE=$(SPARE_STAGE) FAST_TABLE=$(SPARE_FAST) $(RUN_LAYOUT) scripts/spare_report.tcl > $(SPARE_LOG).log 2>&1; status=$$?; \
	  grep "^clusters\|^cells\|^ties\|^outputs\|^used\|^flops\|^leaf\|^join\|^reach\|^FAIL" $(SPARE_LOG).log; \
	  grep "^CHECK spares" $(SPARE_LOG).log || { tail -5 $(SPARE_LOG).log; echo "CHECK spares FAIL no verdict on $(SPARE_STAGE)"; exit 1; }; \
	  exit $$status

spare-report-bad: $(BUILD_DIR)/$(SPARE_STAGE).odb scripts/spare_report.tcl $(SPARE_CASE) $(SPARE_FLOP_CASES) $(SPARE_FAST)
	@STAGE=$(SPARE_STAGE) CASE=$(SPARE_CASE) FAST_TABLE=$(SPARE_FAST) $(RUN_LAYOUT) scripts/spare_report.tcl > $(SPARE_LOG)_bad.log 2>&1; \
	  if ! grep -q "^FAIL reach" $(SPARE_LOG)_bad.log || ! grep -q "^FAIL cells" $(SPARE_LOG)_bad.log; then \
	    grep "^FAIL" $(SPARE_LOG)_bad.log | head -5; echo "CHECK spares_bad FAIL missed case=$(SPARE_CASE)"; exit 1; fi; \
	  $(call expect_fail,spares,$(SPARE_CASE),$(SPARE_LOG)_bad.log)
	@$(if $(SPARE_TREE),true,$(call SPARE_SKIP,spare flop cases))
	@$(if $(SPARE_JOIN),true,echo "spare flop cases: not run, the settings of $(LAYOUT) join no spare flop to a leaf")
	@$(if $(SPARE_JOIN),$(if $(SPARE_JOIN_REPORT),true,echo "spare join report case: not run, the join of $(LAYOUT) writes no join report"),true)
	@for case in $(if $(SPARE_TREE),$(if $(SPARE_JOIN),$(SPARE_FLOP_RUN))); do log=$(SPARE_LOG)_bad_$$(basename $$case .txt).log; \
	  reason=$$(sed -n 's/^expect //p' $$case); flop=$$(awk '$$1 != "expect" && $$1 !~ /^#/ { print $$2; exit }' $$case); \
	  STAGE=$(SPARE_STAGE) CASE=$$case FAST_TABLE=$(SPARE_FAST) $(RUN_LAYOUT) scripts/spare_report.tcl > $$log 2>&1; \
	  if ! grep -q "^FAIL $$reason: $$flop " $$log; then grep "^FAIL" $$log | grep "$$flop" | head -3; \
	    echo "CHECK spares_bad FAIL missed case=$$case"; exit 1; fi; \
	  $(call expect_fail,spares,$$case,$$log); done

spare-hops: $(SPARE_FAST)
	@$(if $(SPARE_TREE),,$(call SPARE_SKIP,spare_hops); exit 0;) grep "^hop\|^FAIL" $(SPARE_LOG)_fast.log; grep "^CHECK spare_hops" $(SPARE_LOG)_fast.log || \
	  { echo "CHECK spare_hops FAIL no verdict on $(SPARE_STAGE)"; exit 1; }; grep -q "^CHECK spare_hops PASS" $(SPARE_LOG)_fast.log

spare-hops-bad: $(BUILD_DIR)/$(SPARE_STAGE).odb scripts/spare_report.tcl $(SPARE_HOP_CASE)
	@mkdir -p $(LAYOUT_CHECKS)
	@$(if $(SPARE_TREE),,$(call SPARE_SKIP,spare_hops_bad); exit 0;) STAGE=$(SPARE_STAGE) CORNER=fast CASE=$(SPARE_HOP_CASE) TABLE=$(SPARE_LOG)_hops_bad.txt $(RUN_LAYOUT) scripts/spare_report.tcl \
	  > $(SPARE_LOG)_hops_bad.log 2>&1; \
	  if ! grep -q "^FAIL hop: .* spare_w4_sdfrbp_0" $(SPARE_LOG)_hops_bad.log; then \
	    echo "CHECK spare_hops_bad FAIL missed case=$(SPARE_HOP_CASE)"; exit 1; fi; \
	  $(call expect_fail,spare_hops,$(SPARE_HOP_CASE),$(SPARE_LOG)_hops_bad.log)

# PLACEMENT GATE
# The placed design must have no unconstrained endpoint, no constraint that matches nothing, no illegal macro and
# no unconnected supply pin, in either mode. Each case in tests/cases/gate damages the design or its constraints
# in one of these ways, and the gate must name it.
GATE_CASES := $(wildcard tests/cases/gate/*.tcl)

gate: $(BUILD_DIR)/3_place.odb scripts/ci_gate.tcl $(CONSTRAINTS)
	@mkdir -p $(REPORTS)
	@for mode in func shift; do \
	  STAGE=3_place MODE=$$mode $(RUN_LAYOUT) scripts/ci_gate.tcl > $(REPORTS)/gate_$$mode.log 2>&1; status=$$?; \
	  grep "^FAIL\|rules failed" $(REPORTS)/gate_$$mode.log; \
	  grep -q "rules failed" $(REPORTS)/gate_$$mode.log || { tail -5 $(REPORTS)/gate_$$mode.log; exit 1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	done

gate-cases: $(BUILD_DIR)/3_place.odb scripts/ci_gate.tcl
	@mkdir -p $(REPORTS)
	@for case in $(GATE_CASES); do \
	  log=$(REPORTS)/gate_$$(basename $$case .tcl).log; \
	  if STAGE=3_place MODE=func DAMAGE=$$case $(RUN_LAYOUT) scripts/ci_gate.tcl > $$log 2>&1; then \
	    echo "$$case: the gate passed a damaged design"; exit 1; \
	  elif ! grep -q "^FAIL" $$log || ! grep -q "rules failed" $$log; then \
	    echo "$$case: the gate stopped before its verdict"; tail -5 $$log; exit 1; \
	  else \
	    echo "$$case: caught"; \
	  fi; \
	done

# CONTINUOUS INTEGRATION
# The function checks of the sign-off command, then the flow through placement with its gate, equivalence and
# early sign-off, and the project's own checks with their damaged cases.
.PHONY: ci ci-function gate gate-cases
ci: ci-function gate gate-cases check check-cases early check-reset check-reset-bad check-reset-assertion-bad \
  check-sram-enables check-sram-enables-bad check-apb-ready check-apb-ready-bad $(BANK_SELECT_CHECKS) \
  check-scan check-scan-bad check-scan-capture check-scan-capture-bad

ci-function:
	rm -rf build/ci/function
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

# EQUIVALENCE
# The synthesized netlist and the placed, stitched netlist are each proved equal to the RTL in function mode,
# with scan_en and scan_mode held low, and scan_out compared as the constant low that the RTL gives. Each target
# prints one EQUIV line and fails unless the equivalence checker proves the two equal. equiv-bad runs the placed
# check on a copy in which one gate has the dual function, and passes only where the checker refutes it.
.PHONY: equiv-synth equiv-place equiv-bad
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_CASE := tests/cases/equiv_dual_gate.txt
EQUIV_CLOCKS := clk apb_clk
EQUIV_CONSTANTS := scan_en=0 scan_mode=0
EQUIV_LIBERTY = $(CELL_LIBERTY) $(foreach size,256x64 512x64,$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
SYNTH_STAGES := $(BUILD_DIR)/1_synth_stages

$(EQUIV_DIR)/reference.v: $(RTL_FILES) $(wildcard tools/*.mk)
	@mkdir -p $(@D)
	@$(call write_reference,$@) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# The flow writes no Verilog after stitching, so the placed netlist is written from its database.
$(BUILD_DIR)/3_place.v: $(BUILD_DIR)/3_place.odb scripts/write_netlist.tcl
	@STAGE=3_place NETLIST=$@ $(RUN_LAYOUT) scripts/write_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(EQUIV_DIR)/3_place_bad.v: $(BUILD_DIR)/3_place.v $(EQUIV_CASE) scripts/damage_netlist.py
	@python3 scripts/damage_netlist.py $< --case $(EQUIV_CASE) --output $@

equiv-synth: $(EQUIV_DIR)/reference.v $(BUILD_DIR)/1_synth.v
	@$(call prove_equal,synth,$(BUILD_DIR)/1_synth.v)

equiv-place: $(EQUIV_DIR)/reference.v $(BUILD_DIR)/3_place.v
	@$(call prove_equal,place,$(BUILD_DIR)/3_place.v)

equiv-bad: $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/3_place_bad.v
	@$(call prove_equal,place_bad,$(EQUIV_DIR)/3_place_bad.v,$(EQUIV_CASE))

# The final netlist, where an ECO has changed it, with SCAN_STAGE=6_final.
equiv-final: $(EQUIV_DIR)/reference.v $(SCAN_NETLIST)
	@$(call prove_equal,final,$(SCAN_NETLIST))

ci: equiv-synth equiv-place equiv-bad

# MUTANT PROOFS
# Survivors of the sign-off's mutant draws that change no output, each proved equal to the unchanged RTL from
# reset within its unit. Each prints one CHECK line and exits non-zero unless the proof passed. The -bad targets
# run the same proof on mutants that change an output and pass only where it ended with FAIL.
.PHONY: mutant-proofs mutant-proofs-bad
PROOF_DIR := $(BUILD_DIR)/mutant_proofs
MUTANT_CASES := tests/cases/mutants
MUTANT_PROOFS := request_sync_no_reset recovery_mid_gate_inverted_clock parser_upper_leave_stuck
MUTANT_BAD := slot_phase_no_reset recovery_ver_gate_inverted_clock parser_no_arrive
PROOF_SCOPE_request_sync_no_reset := psfp_ctrl
PROOF_SCOPE_recovery_mid_gate_inverted_clock := psfp_recovery
PROOF_SCOPE_parser_upper_leave_stuck := psfp_parser
PROOF_SCOPE_parser_no_arrive := psfp_parser
PROOF_SCOPE_slot_phase_no_reset := psfp_ctrl
PROOF_SCOPE_recovery_ver_gate_inverted_clock := psfp_recovery

mutant-proof-%: $(MUTANT_CASES)/%.patch scripts/mutant_proof.py tests/mutant_proof/macros.v
	@python3 scripts/mutant_proof.py --name mutant_$* --scope $(PROOF_SCOPE_$*) --patch $< --out $(PROOF_DIR)/$*

mutant-bad-%: $(MUTANT_CASES)/bad_%.patch scripts/mutant_proof.py tests/mutant_proof/macros.v
	@mkdir -p $(PROOF_DIR)
	@python3 scripts/mutant_proof.py --name mutant_bad_$* --scope $(PROOF_SCOPE_$*) --patch $< \
	  --out $(PROOF_DIR)/bad_$* > $(PROOF_DIR)/bad_$*.log 2>&1; $(call expect_fail,mutant_bad_$*,$<,$(PROOF_DIR)/bad_$*.log)

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proofs-bad: $(addprefix mutant-bad-,$(MUTANT_BAD))

# WHOLE SIGN-OFF
# Every stage from the RTL to the GDS and the hand-off views, the feed points of the supply grid, the whole
# sign-off in both modes, and the project's own checks. Its misses stand in signoff/pending.
.PHONY: signoff feed-points own-checks

feed-points: $(BUILD_DIR)/6_final.def scripts/feed_points.py
	python3 scripts/feed_points.py $(BUILD_DIR)/6_final.def --pitch 100 --offset 50 --output signoff/$(LAYOUT).power.toml

own-checks: check check-cases gate gate-cases check-reset check-reset-bad check-reset-assertion-bad \
  check-sram-enables check-sram-enables-bad check-apb-ready check-apb-ready-bad $(BANK_SELECT_CHECKS) \
  check-scan check-scan-bad check-scan-capture check-scan-capture-bad equiv-synth equiv-place equiv-bad check-clock \
  check-clock-bad check-rc check-rc-bad check-margins check-margins-bad check-lef check-lef-bad check-models check-models-bad \
  $(SPARE_CHECKS) $(BRANCH_CHECKS)

# The own checks all run, also past a failure, and the sign-off runs after them; make fails at the end if any
# own check or the sign-off failed. The grade's table of the flow against the sign-off reads that sign-off run.
# Both layouts add the targets of their layout (release-targets) and the cell subset of their netlist, and the
# grade the local time at its period and the power projection. The 135 MHz grade is followed by the 115 MHz part.
signoff:
	$(MAKE) gds views
	$(MAKE) feed-points
	@$(MAKE) -k own-checks release-targets release-targets-bad final-checks check-subset check-subset-bad \
	  $(if $(filter $(CURRENT),$(LAYOUT)),check-cycle-ns check-cycle-ns-bad power-projection power-projection-bad) \
	  > $(BUILD_DIR)/own_checks.log 2>&1; echo $$? > $(BUILD_DIR)/own_checks.status
	rm -rf build/signoff/$(LAYOUT)
	-signoff run $(CONFIG) --out build/signoff/$(LAYOUT); echo $$? > $(BUILD_DIR)/signoff.status
	@$(if $(filter $(CURRENT),$(LAYOUT)),$(MAKE) -k flow-signoff flow-signoff-bad flow-signoff-shift-bad >> $(BUILD_DIR)/own_checks.log 2>&1 || echo 1 > $(BUILD_DIR)/own_checks.status,true)
	@echo "own checks, $(LAYOUT):"; grep -h "^CHECK\|^EQUIV\|^TARGET" $(BUILD_DIR)/own_checks.log
	@$(if $(filter $(CURRENT),$(LAYOUT)),$(MAKE) --no-print-directory part-115; echo $$? > $(BUILD_DIR)/part_115.status,true)
	@test "$$(cat $(BUILD_DIR)/own_checks.status)" = 0 || { echo "own checks: some failed, see $(BUILD_DIR)/own_checks.log"; exit 1; }
	@test "$$(cat $(BUILD_DIR)/signoff.status)" = 0 || { echo "sign-off of $(LAYOUT) failed"; exit 1; }
	@$(if $(filter $(CURRENT),$(LAYOUT)),test "$$(cat $(BUILD_DIR)/part_115.status)" = 0 || { echo "the 115 MHz part: own checks or sign-off failed"; exit 1; },true)

# CELL SUBSET
# The delivered netlist may hold no cell of the set-up's list of cells outside the qualified subset. The bad
# input is a copy of it with one buf_2 made a buf_1.
.PHONY: check-subset check-subset-bad
SUBSET_CASE := tests/cases/subset/weak_buffer.txt
SUBSET_NETLIST ?= $(VIEWS_DIR)/$(BLOCK).v
RUN_SUBSET = python3 scripts/cell_subset.py --dont-use flow/lib/cells_dont_use.txt

check-subset: scripts/cell_subset.py
	@$(RUN_SUBSET) $(SUBSET_NETLIST)

check-subset-bad: scripts/cell_subset.py $(SUBSET_CASE)
	@mkdir -p $(CHECK_DIR)
	@$(RUN_SUBSET) $(SUBSET_NETLIST) --case $(SUBSET_CASE) --output $(CHECK_DIR)/subset_bad.v
	@$(RUN_SUBSET) $(CHECK_DIR)/subset_bad.v > $(CHECK_DIR)/subset_bad.log 2>&1; \
	  $(call expect_fail,cell_subset,$(SUBSET_CASE),$(CHECK_DIR)/subset_bad.log)

# INTEGRATION
# Figures for the chip's integration notes, each target writing its own table. power-figures runs the sign-off's
# power check on the workload as signed off, on its back-to-back stretch and on the two longest stretches of the
# bench runs with every input still. ir-pitch runs the sign-off's IR check once for each pitch of the chip's
# TopMetal2 straps, THREADS runs at a time, searches for the coarsest pitch that keeps the limit, and judges the
# finest and the coarsest again at the back-to-back power. clock-insertion runs the clock check with a table of
# insertion and port budgets.
# The clock tree's power at a stage before routing, on the estimates at the typical corner, to compare trees.
.PHONY: stage-power
POWER_STAGE ?= 4_cts
stage-power: $(REPORTS)/stage_power_$(POWER_STAGE).log
	@grep "^STAGE_POWER" $<

$(REPORTS)/stage_power_%.log: $(BUILD_DIR)/%.odb scripts/stage_power.tcl $(BLOCK_DIR)/config.tcl $(wildcard $(BLOCK_DIR)/gate_activity.tcl) $(RC_INPUTS) $(CONSTRAINTS)
	@mkdir -p $(REPORTS)
	@STAGE=$* $(RUN_LAYOUT) scripts/stage_power.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@mv $@.new $@

# The balance buffers' power by kind at sign-off, from the sign-off's power per instance and the layout's ECO
# change list, which tells the ECO's buffers from the tree stage's.
.PHONY: balance-power
SIGNOFF_POWER ?= build/signoff/$(LAYOUT)/power
ECO_CHANGES ?= $(REPORTS)/5_3_eco_changes.txt
balance-power: scripts/balance_power.py
	@python3 scripts/balance_power.py $(SIGNOFF_POWER)/instances.tsv --eco-changes $(ECO_CHANGES)

.PHONY: power-figures ir-pitch clock-insertion
POWER_DIR := $(BUILD_DIR)/power
IR_DIR := $(BUILD_DIR)/ir_pitch
IR_PITCHES ?= 100 200 400
INTEGRATION_DIR := $(BUILD_DIR)/integration

# The probe wraps the testbench and is built as the sign-off builds the bench, so its windows are the sign-off
# run's own times.
WINDOW_PROBE := $(POWER_DIR)/probe/activity_windows_tb

$(WINDOW_PROBE): $(RTL_FILES) $(BENCH_FILES) tests/activity_windows_tb.sv tests/sg13g2_slgcp_1.v
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module activity_windows_tb -j $(THREADS) \
	  $(SRAM_MODELS) tests/sg13g2_slgcp_1.v $(RTL_FILES) $(BENCH_FILES) tests/activity_windows_tb.sv \
	  -Mdir $(@D) -o $(@F) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

power-figures: $(POWER_DIR)/table.rst

$(POWER_DIR)/table.rst: $(WINDOW_PROBE) scripts/power_windows.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v
	python3 scripts/power_windows.py --probe $(WINDOW_PROBE) --config $(CONFIG) --design $(DESIGN_JSON) --layout $(BUILD_DIR) \
	  --inputs $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v --folder $(POWER_DIR) --jobs $(THREADS) --table $@
	@cat $@

ir-pitch: $(BUILD_DIR)/6_final.def scripts/ir_pitch.py scripts/feed_points.py $(POWER_DIR)/table.rst
	python3 scripts/ir_pitch.py $(BUILD_DIR)/6_final.def --config $(CONFIG) \
	  --power signoff/$(LAYOUT).power.toml --layout $(BUILD_DIR) --folder $(IR_DIR) --pitches $(IR_PITCHES) \
	  --window $(POWER_DIR)/sustained/window.toml --jobs $(THREADS) --table $(IR_DIR)/table.rst
	@cat $(IR_DIR)/table.rst

clock-insertion: $(INTEGRATION_DIR)/clock.rst

$(INTEGRATION_DIR)/clock.rst: $(BUILD_DIR)/6_final.odb scripts/clock_check.tcl scripts/clock_table.py $(CONSTRAINTS)
	@mkdir -p $(@D)
	@STAGE=6_final TABLE=$(INTEGRATION_DIR)/clock.tsv $(RUN_LAYOUT) scripts/clock_check.tcl > $(INTEGRATION_DIR)/clock.log 2>&1 || \
	  { tail -5 $(INTEGRATION_DIR)/clock.log; exit 1; }
	@grep "pins,\|^CHECK" $(INTEGRATION_DIR)/clock.log
	python3 scripts/clock_table.py $(INTEGRATION_DIR)/clock.tsv $(INTEGRATION_DIR)/clock.sdc --run integration/clock --output $@


# THE 115 MHZ PART
# Its RTL and bench are the committed sources with the grade's patches taken out, each patch by patch -R without
# fuzz, in a copy with a design description of its own, laid out with the settings of flow/meuse_psfp_115.
RELEASE_1_7_PATCHES := $(sort $(wildcard release/1_7/*.patch))
RELEASE_1_4_PATCHES := $(sort $(wildcard release/1_4/*.patch))
RELEASE_1_3_PATCHES := $(sort $(wildcard release/1_3/*.patch))
reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))
PART_PATCHES := $(call reverse,$(RELEASE_1_7_PATCHES)) $(call reverse,$(RELEASE_1_4_PATCHES)) $(call reverse,$(RELEASE_1_3_PATCHES))
PART_SRC := build/$(PART)/src

# $(call source_copy,DESIGN,PATCHES,FLOW SETTINGS): the committed description, RTL and bench copied into the
# folder of DESIGN, each patch taken out in the order given, and the description pointed at the copy.
define source_copy
	@rm -rf $(dir $(1)) && mkdir -p $(dir $(1))
	@cp --parents design.json $(SOURCE_RTL) $(SOURCE_BENCH) $(dir $(1))
	@for patch in $(2); do patch -R -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(dir $(1)) < $$patch || \
	  { echo "$$patch does not come out of the sources"; rm -f $(1); exit 1; }; done
	python3 scripts/eco_design.py $(1) --prefix $(patsubst %/,%,$(dir $(1))) --flow-config $(3)
endef

.PHONY: part-115 part-115-source ci-part-115
part-115-source: $(PART_SRC)/design.json

$(PART_SRC)/design.json: design.json $(SOURCE_RTL) $(SOURCE_BENCH) $(PART_PATCHES) scripts/eco_design.py
	$(call source_copy,$@,$(PART_PATCHES),flow/$(PART)/config.tcl)

PART_MAKE = $(MAKE) --no-print-directory LAYOUT=$(PART) DESIGN_JSON=$(PART_SRC)/design.json \
  RTL_FILES="$(addprefix $(PART_SRC)/,$(SOURCE_RTL))" BENCH_FILES="$(addprefix $(PART_SRC)/,$(SOURCE_BENCH))"

# The 115 MHz part to its views, its own checks and its sign-off
part-115: $(PART_SRC)/design.json
	@$(PART_MAKE) signoff

# CI: the function checks of the 115 MHz part's configuration on its copy, with its mutants
ci: ci-part-115
ci-part-115: part-115-source
	rm -rf build/ci/part_115
	signoff run signoff/$(PART).toml --only lock,design,bench,mutants --out build/ci/part_115

# SPARE TRIAL
# A metal-only change on spare cells, made on a copy of the release's routed final database in a folder of its
# own: a register copied into a west cluster's spare flop and read through the cluster's mux by one of its loads.
# Its sign-off runs the frozen check alone, which reads only the two DEFs. The scan shift check and the proof
# against the RTL follow on the changed netlist, the proof from reset, since the copy may power up apart from R.
TRIAL_DIR := eco/spare_trial
TRIAL_BUILD := build/$(LAYOUT)_spare_trial
TRIAL_CONFIG := $(TRIAL_DIR)/spare_trial.toml
TRIAL_SIGNOFF := build/signoff_spare_trial
TRIAL_RESETS = $(call design_list,design.json,[r["port"] + ("=0" if r["active"] == "low" else "=1") for r in [d["reset"]] + d.get("more_resets", [])])
TRIAL_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(TRIAL_BUILD) -o $(TRIAL_BUILD)/6_final.odb

ifeq ($(BUILD_DIR),build/$(LAYOUT))
.PHONY: spare-trial spare-trial-signoff spare-trial-timing
spare-trial: $(TRIAL_BUILD)/6_final.odb
	@$(TRIAL_MAKE) gds

$(TRIAL_BUILD)/sums/trial.sum: $(BUILD_DIR)/6_final.odb FORCE
	$(call input_sum,$(BUILD_DIR)/6_final.odb $(TRIAL_DIR)/trial.tcl $(LAYOUT_HOOK) flow/lib/kit.tcl flow/lib/views.tcl,END)

# The RTL is unchanged, so the release's synthesis stands for the trial's. Later targets take the database as
# old (-o), so what they made from an earlier one goes first.
$(TRIAL_BUILD)/6_final.odb: $(TRIAL_BUILD)/sums/trial.sum
	@rm -rf $(TRIAL_BUILD)/checks $(TRIAL_BUILD)/6_final.gds
	@mkdir -p $(TRIAL_BUILD)/reports
	cp $(BUILD_DIR)/1_synth.v $(TRIAL_BUILD)/1_synth.v
	rm -rf $(TRIAL_BUILD)/1_synth_stages && cp -r $(BUILD_DIR)/1_synth_stages $(TRIAL_BUILD)/
	START_DIR=$(BUILD_DIR) BUILD_DIR=$(TRIAL_BUILD) $(RUN_LAYOUT) -log $(TRIAL_BUILD)/spare_trial.log $(TRIAL_DIR)/trial.tcl \
	  > /dev/null || { tail -20 $(TRIAL_BUILD)/spare_trial.log; exit 1; }
	@grep "^spare trial" $(TRIAL_BUILD)/spare_trial.log

# Slack at the change's pins on the release's layout and on the trial's, each in a session of its own
TRIAL_TIMING = BUILD_DIR=$(TRIAL_BUILD) TRIAL_REPORT=$(TRIAL_BUILD)/reports/spare_trial.txt $(RUN_LAYOUT) $(TRIAL_DIR)/timing.tcl
spare-trial-timing: spare-trial
	@LAYOUT_DB=$(BUILD_DIR)/6_final.odb TIMING=$(TRIAL_BUILD)/reports/timing_release.txt $(TRIAL_TIMING) \
	  > $(TRIAL_BUILD)/timing_release.log 2>&1 || { tail -20 $(TRIAL_BUILD)/timing_release.log; exit 1; }
	@LAYOUT_DB=$(TRIAL_BUILD)/6_final.odb TIMING=$(TRIAL_BUILD)/reports/timing_trial.txt $(TRIAL_TIMING) \
	  > $(TRIAL_BUILD)/timing_trial.log 2>&1 || { tail -20 $(TRIAL_BUILD)/timing_trial.log; exit 1; }
	@printf 'point\trelease setup slow\thold fast\ttrial setup slow\thold fast\n'
	@paste $(TRIAL_BUILD)/reports/timing_release.txt $(TRIAL_BUILD)/reports/timing_trial.txt | cut -f1,2,3,5,6

spare-trial-signoff: spare-trial
	rm -rf $(TRIAL_SIGNOFF)
	signoff run $(TRIAL_CONFIG) -D layout=$(TRIAL_BUILD) -D release=$(BUILD_DIR) --only frozen --out $(TRIAL_SIGNOFF)
	@$(TRIAL_MAKE) SCAN_STAGE=6_final EQUIV_RESETS="$(TRIAL_RESETS)" check-scan check-scan-bad equiv-final

endif


# MUTANTS OF THE CHANGE
# The sign-off draws its mutants over the whole RTL, and its draw can miss the few lines of CTRL.SEQ_REQUIRED
# (at 86def49 it drew none there). Each case in tests/cases/seq_required_mutants breaks one part of it in a copy
# of the sources: a term of the condition, its place in the verdict order, the reason code, the register's load,
# reset and output, and its read-back. The bench, built with Verilator, runs every plusargs entry of the design
# description on each, and must fail a run; the unmutated copy must pass them all. The bad input is a patch that
# changes only a comment, which no run can catch.
.PHONY: seq-required-mutants seq-required-mutants-bad
MUTANT_BUILD := build/seq_required_mutants
MUTANT_SRC := $(MUTANT_BUILD)/src

$(MUTANT_SRC)/design.json: design.json $(SOURCE_RTL) $(SOURCE_BENCH) scripts/eco_design.py
	$(call source_copy,$@,,flow/$(CURRENT)/config.tcl)

ci: seq-required-mutants seq-required-mutants-bad
SEQ_MUTANTS := $(sort $(wildcard tests/cases/seq_required_mutants/*.patch))
SEQ_MUTANT_BAD := tests/cases/seq_required_mutants_bad/comment_only.patch
SEQ_MUTANT_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
  core_behavioral_bm_bist.v 256x64_c2_bm_bist.v 512x64_c2_bm_bist.v) tests/sg13g2_slgcp_1.v
RUN_SEQ_MUTANTS = python3 scripts/change_mutants.py --name seq_required_mutants --design $(MUTANT_SRC)/design.json \
  --models $(SEQ_MUTANT_MODELS) --jobs $(or $(filter-out 0,$(shell echo $$(( $(THREADS) / 2 )))),1) --threads 2

seq-required-mutants: $(MUTANT_SRC)/design.json scripts/change_mutants.py $(SEQ_MUTANTS)
	@mkdir -p $(MUTANT_BUILD)
	@$(RUN_SEQ_MUTANTS) --out $(MUTANT_BUILD)/mutants $(SEQ_MUTANTS) > $(MUTANT_BUILD)/mutants.log 2>&1; status=$$?; \
	  grep "^MUTANT\|^CHECK" $(MUTANT_BUILD)/mutants.log; exit $$status

seq-required-mutants-bad: $(MUTANT_SRC)/design.json scripts/change_mutants.py $(SEQ_MUTANT_BAD)
	@mkdir -p $(MUTANT_BUILD)
	@$(RUN_SEQ_MUTANTS) --out $(MUTANT_BUILD)/mutants_bad $(SEQ_MUTANT_BAD) > $(MUTANT_BUILD)/mutants_bad.log 2>&1; \
	  $(call expect_fail,seq_required_mutants,$(SEQ_MUTANT_BAD),$(MUTANT_BUILD)/mutants_bad.log)
