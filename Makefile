BLOCK ?= meuse_psfp
THREADS ?= 4
BUILD_DIR := build/$(BLOCK)
BLOCK_DIR := flow/$(BLOCK)
SUMS := $(BUILD_DIR)/sums
REPORTS := $(BUILD_DIR)/reports

include tools/tools.mk

# A stage that fails leaves no result that make would take for a fresh one.
.DELETE_ON_ERROR:

export BLOCK_DIR BUILD_DIR THREADS
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all setup synth floorplan place cts grt route final gds views report picture check check-cases early clean FORCE
all: report

# INPUTS BY STAGE
CONSTRAINTS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
CELL_LISTS := $(wildcard flow/lib/*.txt)
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl flow/lib/kit.tcl flow/lib/margins.tcl $(CELL_LISTS) $(CONSTRAINTS)
# The block's clock tree settings belong to the clock tree stage alone.
BLOCK_LAYOUT := $(filter-out $(BLOCK_DIR)/config.tcl $(BLOCK_DIR)/clock.tcl,$(wildcard $(BLOCK_DIR)/*.tcl))
FLOORPLAN_INPUTS := $(LAYOUT_HOOK) flow/lib/floorplan.tcl flow/lib/kit.tcl flow/lib/views.tcl flow/lib/rc.tcl flow/lib/tracks.tcl \
  flow/lib/scan_swap.tcl flow/lib/region_grow.tcl $(CELL_LISTS) $(CONSTRAINTS) $(BLOCK_LAYOUT)
PLACE_INPUTS := $(LAYOUT_HOOK) flow/lib/place.tcl flow/lib/kit.tcl flow/lib/views.tcl flow/lib/rc.tcl flow/lib/margins.tcl \
  flow/lib/scan_stitch.tcl flow/lib/region_join.tcl $(CELL_LISTS) $(CONSTRAINTS) $(BLOCK_LAYOUT)
LATER_INPUTS := $(LAYOUT_HOOK) $(LAYOUT_STEPS) flow/lib/steps.tcl flow/lib/kit.tcl flow/lib/views.tcl flow/lib/rc.tcl flow/lib/margins.tcl flow/lib/region_join.tcl \
  flow/lib/hold.tcl $(CELL_LISTS) $(CONSTRAINTS)
CTS_INPUTS := flow/lib/cts.tcl flow/lib/clock_regions.tcl flow/lib/clock_balance.tcl $(BLOCK_DIR)/clock.tcl $(LATER_INPUTS)
GRT_INPUTS := flow/lib/grt.tcl $(LATER_INPUTS)
ROUTE_INPUTS := flow/lib/route.tcl $(LATER_INPUTS)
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

# GLOBAL ROUTE
# Repair on the global routes, and the overflow that the detailed route checks before it starts.
grt: $(BUILD_DIR)/5_1_grt.odb

$(SUMS)/grt.sum: $(BUILD_DIR)/4_cts.odb FORCE
	$(call input_sum,$(BUILD_DIR)/4_cts.odb $(GRT_INPUTS),END)

$(BUILD_DIR)/5_1_grt.odb: $(SUMS)/grt.sum
	@mkdir -p $(REPORTS)
	$(RUN_LAYOUT) -log $(BUILD_DIR)/5_1_grt.log flow/lib/grt.tcl > /dev/null || { tail -20 $(BUILD_DIR)/5_1_grt.log; exit 1; }
	@grep "^global route" $(BUILD_DIR)/5_1_grt.log

# DETAILED ROUTE
# It stops on a global route with overflow. ALLOW_OVERFLOW=1 routes one anyway.
route: $(BUILD_DIR)/5_2_route.odb

$(SUMS)/route.sum: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call input_sum,$(BUILD_DIR)/5_1_grt.odb $(ROUTE_INPUTS),END)

$(BUILD_DIR)/5_2_route.odb: $(SUMS)/route.sum
	$(RUN_LAYOUT) -log $(BUILD_DIR)/5_2_route.log flow/lib/route.tcl > /dev/null || { tail -20 $(BUILD_DIR)/5_2_route.log; exit 1; }

# FILL AND RESULTS
final: $(BUILD_DIR)/6_final.odb

$(SUMS)/final.sum: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call input_sum,$(BUILD_DIR)/5_2_route.odb $(FINAL_INPUTS),END)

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
# Abstract, netlist, parasitics and constraints in one session, then a timing model for each corner in a
# session with that corner alone.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
views: $(VIEWS_DIR)/$(BLOCK).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(corner).lib)

$(VIEWS_DIR)/$(BLOCK).lef: $(BUILD_DIR)/6_final.odb flow/lib/handoff.tcl
	@mkdir -p $(@D)
	VIEW=common CORNER=slow $(RUN_LAYOUT) -log $(VIEWS_DIR)/common.log flow/lib/handoff.tcl > /dev/null || { tail -20 $(VIEWS_DIR)/common.log; exit 1; }

$(VIEWS_DIR)/$(BLOCK)_%.lib: $(VIEWS_DIR)/$(BLOCK).lef
	VIEW=liberty CORNER=$* $(RUN_LAYOUT) -log $(VIEWS_DIR)/$*.log flow/lib/handoff.tcl > /dev/null || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }

# LAYOUT CHECKS
# Checks of the layout that the sign-off does not make. Each prints one CHECK line and exits non-zero on a miss,
# and each -bad twin passes only where its check ran to its verdict and failed on the bad input from tests/cases.
.PHONY: check-clock check-clock-bad rc-fit check-rc check-rc-bad check-margins check-margins-bad
LAYOUT_CHECKS := $(BUILD_DIR)/layout_checks
CLOCK_STAGE ?= 6_final
CLOCK_CASE := tests/cases/clock/tight_limits.tcl

# $(call expect_fail,NAME,CASE,LOG): the check's verdict on a bad input must be FAIL.
expect_fail = if grep -q "^CHECK $(1) FAIL" $(3); then echo "CHECK $(1)_bad PASS caught case=$(2)"; \
  else tail -3 $(3); echo "CHECK $(1)_bad FAIL missed case=$(2)"; exit 1; fi

# Clock insertion delay and skew at every flop and SRAM clock pin, at both corners.
check-clock: $(BUILD_DIR)/$(CLOCK_STAGE).odb scripts/clock_check.tcl
	@mkdir -p $(LAYOUT_CHECKS)
	@STAGE=$(CLOCK_STAGE) $(RUN_LAYOUT) scripts/clock_check.tcl > $(LAYOUT_CHECKS)/clock.log 2>&1; status=$$?; \
	  grep "pins,\|^CHECK" $(LAYOUT_CHECKS)/clock.log || tail -5 $(LAYOUT_CHECKS)/clock.log; exit $$status

check-clock-bad: $(BUILD_DIR)/$(CLOCK_STAGE).odb scripts/clock_check.tcl $(CLOCK_CASE)
	@mkdir -p $(LAYOUT_CHECKS)
	@STAGE=$(CLOCK_STAGE) CASE=$(CLOCK_CASE) $(RUN_LAYOUT) scripts/clock_check.tcl > $(LAYOUT_CHECKS)/clock_bad.log 2>&1; \
	  $(call expect_fail,clock_tree,$(CLOCK_CASE),$(LAYOUT_CHECKS)/clock_bad.log)

# RC fit
# Extraction of the routed block against the placement estimate of its 500 longest nets. rc-fit fits per-layer
# values, checks the estimate that they give and, where it passes, writes them into flow/lib/rc.tcl, which
# redoes every layout stage. check-rc judges the table in use.
RC_DIR := $(BUILD_DIR)/rc
RC_CASE := tests/cases/rc_tight.txt
RC_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef

$(RC_DIR)/extracted.spef: $(BUILD_DIR)/6_final.odb scripts/rc_data.tcl flow/lib/rc.tcl
	@mkdir -p $(@D)
	STAGE=6_final RC_TABLE=flow/lib/rc.tcl ESTIMATE_SPEF=$(RC_DIR)/estimated.spef EXTRACT_SPEF=$@ \
	  $(RUN_LAYOUT) scripts/rc_data.tcl > $(RC_DIR)/data.log 2>&1 || { tail -20 $(RC_DIR)/data.log; exit 1; }

rc-fit: $(RC_DIR)/extracted.spef scripts/rc_fit.py
	python3 scripts/rc_fit.py --def $(BUILD_DIR)/6_final.def --lef $(RC_LEFS) --extracted $< \
	  --estimated $(RC_DIR)/estimated.spef --table flow/lib/rc.tcl --faults $(RC_DIR)/data.log --output $(RC_DIR)/rc.tcl
	@STAGE=6_final RC_TABLE=$(RC_DIR)/rc.tcl ESTIMATE_SPEF=$(RC_DIR)/estimated_fit.spef \
	  $(RUN_LAYOUT) scripts/rc_data.tcl > $(RC_DIR)/data_fit.log 2>&1 || { tail -20 $(RC_DIR)/data_fit.log; exit 1; }
	python3 scripts/rc_fit.py --check-only --def $(BUILD_DIR)/6_final.def --lef $(RC_LEFS) --extracted $< \
	  --estimated $(RC_DIR)/estimated_fit.spef --table $(RC_DIR)/rc.tcl --faults $(RC_DIR)/data.log
	cp $(RC_DIR)/rc.tcl flow/lib/rc.tcl

check-rc: $(RC_DIR)/extracted.spef scripts/rc_fit.py
	@python3 scripts/rc_fit.py --check-only --def $(BUILD_DIR)/6_final.def --lef $(RC_LEFS) --extracted $< \
	  --estimated $(RC_DIR)/estimated.spef --table flow/lib/rc.tcl --faults $(RC_DIR)/data.log

check-rc-bad: $(RC_DIR)/extracted.spef scripts/rc_fit.py $(RC_CASE)
	@python3 scripts/rc_fit.py --check-only --def $(BUILD_DIR)/6_final.def --lef $(RC_LEFS) --extracted $< \
	  --estimated $(RC_DIR)/estimated.spef --table flow/lib/rc.tcl --faults $(RC_DIR)/data.log --limit $$(cat $(RC_CASE)) > $(RC_DIR)/bad.log 2>&1; \
	  $(call expect_fail,rc_fit,$(RC_CASE),$(RC_DIR)/bad.log)

# Stage margins
# The 200 worst endpoints after extraction, and the slack that each earlier stage gave them.
MARGIN_DIR := $(BUILD_DIR)/margins
MARGIN_CASE := tests/cases/margins_late_extraction.txt
MARGIN_STAGES := synthesis:1_synth place:3_place cts:4_cts route:5_1_grt

$(MARGIN_DIR)/6_final.txt: $(BUILD_DIR)/6_final.odb scripts/endpoint_slacks.tcl
	@mkdir -p $(@D)
	STAGE=6_final SLACKS=$@ COUNT=200 $(RUN_LAYOUT) scripts/endpoint_slacks.tcl > $(MARGIN_DIR)/6_final.log 2>&1 || \
	  { tail -20 $(MARGIN_DIR)/6_final.log; exit 1; }

$(MARGIN_DIR)/stages: $(MARGIN_DIR)/6_final.txt $(BUILD_DIR)/5_1_grt.odb
	@for entry in $(MARGIN_STAGES); do stage=$${entry#*:}; \
	  STAGE=$$stage SLACKS=$(MARGIN_DIR)/$$stage.txt ENDPOINTS=$< $(RUN_LAYOUT) scripts/endpoint_slacks.tcl \
	    > $(MARGIN_DIR)/$$stage.log 2>&1 || { tail -20 $(MARGIN_DIR)/$$stage.log; exit 1; }; done
	@touch $@

MARGIN_FILES = $(foreach entry,$(MARGIN_STAGES),$(firstword $(subst :, ,$(entry)))=$(MARGIN_DIR)/$(lastword $(subst :, ,$(entry))).txt)

check-margins: $(MARGIN_DIR)/stages scripts/margin_check.py flow/lib/margins.tcl
	@python3 scripts/margin_check.py $(MARGIN_DIR)/6_final.txt $(MARGIN_FILES)

check-margins-bad: $(MARGIN_DIR)/stages scripts/margin_check.py $(MARGIN_CASE)
	@python3 scripts/margin_check.py $(MARGIN_DIR)/6_final.txt $(MARGIN_FILES) --case $(MARGIN_CASE) \
	  > $(MARGIN_DIR)/bad.log 2>&1; $(call expect_fail,stage_margins,$(MARGIN_CASE),$(MARGIN_DIR)/bad.log)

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

picture: doc/$(BLOCK)_place.png

# The picture is kept to 16 colours, which leaves it at a tenth of its size.
doc/$(BLOCK)_place.png: $(BUILD_DIR)/3_place.odb scripts/picture.tcl
	@mkdir -p $(REPORTS)
	STAGE=3_place PICTURE=$(REPORTS)/place.png $(RUN_PICTURE) scripts/picture.tcl > $(REPORTS)/picture.log 2>&1 || { tail -20 $(REPORTS)/picture.log; exit 1; }
	convert $(REPORTS)/place.png -colors 16 PNG8:$@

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

# EARLY SIGN-OFF
# Constraints and taps on the placed design; signoff wants a fresh folder of its own.
early: $(BUILD_DIR)/3_place.odb
	rm -rf $(BUILD_DIR)/early
	signoff run signoff/$(BLOCK).toml --early $(BUILD_DIR)/3_place.def --out $(BUILD_DIR)/early

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# OWN CHECKS
# Checks that the sign-off does not make: a four-state reset simulation of the RTL and the synthesized netlist,
# and a scan shift through every chain of a placed or routed netlist. Each prints one CHECK line and exits
# non-zero on a fault. Each -bad twin runs its check on a damaged input from tests/cases and passes only where
# the check ran to its verdict and failed.
.PHONY: check-reset check-reset-bad check-scan check-scan-bad
CHECK_DIR := $(BUILD_DIR)/checks
SEED ?= 1
SCAN_STAGE ?= 3_place
RESET_CASE := tests/cases/reset_x_no_count_reset.patch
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
$(CHECK_DIR)/reset_rtl.f: SOURCES = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v $(RTL_FILES) tests/reset_x_tb.sv
$(CHECK_DIR)/reset_synth.f: SOURCES = $(SRAM_MODELS) $(CELL_MODELS) $(BUILD_DIR)/1_synth.v tests/reset_x_tb.sv
$(CHECK_DIR)/reset_rtl_bad.f: SOURCES = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v \
  $(addprefix $(CHECK_DIR)/reset_bad/,$(RTL_FILES)) tests/reset_x_tb.sv

check-reset: $(CHECK_DIR)/reset_rtl.f $(CHECK_DIR)/reset_synth.f $(CHECK_DIR)/cells.v $(BUILD_DIR)/1_synth.v
	@$(call simulate,reset_x_tb,$(CHECK_DIR)/reset_rtl.f,+view=rtl,$(CHECK_DIR)/reset_rtl.log)
	@$(call simulate,reset_x_tb,$(CHECK_DIR)/reset_synth.f,+view=synth,$(CHECK_DIR)/reset_synth.log)
	@python3 scripts/check_summary.py reset_x $(CHECK_DIR)/reset_rtl.log $(CHECK_DIR)/reset_synth.log

# The bad input is a copy of the RTL with the case's patch applied.
$(CHECK_DIR)/reset_bad/patched: $(RTL_FILES) $(RESET_CASE)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp --parents $(RTL_FILES) $(@D)
	patch -s -p1 -d $(@D) < $(RESET_CASE)
	@touch $@

check-reset-bad: $(CHECK_DIR)/reset_rtl_bad.f $(CHECK_DIR)/reset_bad/patched
	@$(call simulate,reset_x_tb,$<,+view=rtl_bad,$(CHECK_DIR)/reset_rtl_bad.log)
	@python3 scripts/check_summary.py reset_x --expect-fail $(RESET_CASE) $(CHECK_DIR)/reset_rtl_bad.log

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
ci: ci-function gate gate-cases check check-cases early check-reset check-reset-bad check-scan check-scan-bad

ci-function:
	rm -rf build/ci/function
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants --out build/ci/function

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

ci: equiv-synth equiv-place equiv-bad

# MUTANT PROOFS
# Survivors of the sign-off's mutant draws that change no output, each proved equal to the unchanged RTL from
# reset within its unit. Each prints one CHECK line and exits non-zero unless the proof passed. The -bad targets
# run the same proof on mutants that change an output and pass only where it ended with FAIL.
.PHONY: mutant-proofs mutant-proofs-bad
PROOF_DIR := $(BUILD_DIR)/mutant_proofs
MUTANT_CASES := tests/cases/mutants
MUTANT_PROOFS := request_sync_no_reset recovery_mid_gate_inverted_clock
MUTANT_BAD := slot_phase_no_reset recovery_ver_gate_inverted_clock
PROOF_SCOPE_request_sync_no_reset := psfp_ctrl
PROOF_SCOPE_recovery_mid_gate_inverted_clock := psfp_recovery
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
	python3 scripts/feed_points.py $(BUILD_DIR)/6_final.def --pitch 100 --offset 50 --output signoff/$(BLOCK).power.toml

own-checks: check check-cases gate gate-cases check-reset check-reset-bad check-scan check-scan-bad \
  equiv-synth equiv-place equiv-bad check-clock check-clock-bad check-rc check-rc-bad check-margins check-margins-bad

# The global route still leaves an overflow at the mouths of channels M and R that the detailed route clears,
# so this build routes it anyway; the overflow is an open item of its own.
signoff:
	$(MAKE) ALLOW_OVERFLOW=1 gds views
	$(MAKE) feed-points own-checks
	rm -rf build/signoff/$(BLOCK)
	signoff run signoff/$(BLOCK).toml --out build/signoff/$(BLOCK)
