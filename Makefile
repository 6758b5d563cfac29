BLOCK ?= meuse_psfp
THREADS ?= 4
BUILD_DIR := build/$(BLOCK)
BLOCK_DIR := flow/$(BLOCK)
SUMS := $(BUILD_DIR)/sums
REPORTS := $(BUILD_DIR)/reports

include tools/tools.mk

export BLOCK_DIR BUILD_DIR THREADS
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all setup synth floorplan place report picture check check-cases early clean FORCE
all: report

# INPUTS BY STAGE
CONSTRAINTS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
CELL_LISTS := $(wildcard flow/lib/*.txt)
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl flow/lib/kit.tcl flow/lib/margins.tcl $(CELL_LISTS) $(CONSTRAINTS)
FLOORPLAN_INPUTS := $(LAYOUT_HOOK) flow/lib/floorplan.tcl flow/lib/kit.tcl flow/lib/views.tcl flow/lib/rc.tcl flow/lib/tracks.tcl \
  flow/lib/scan_swap.tcl $(CELL_LISTS) $(CONSTRAINTS) $(filter-out $(BLOCK_DIR)/config.tcl,$(wildcard $(BLOCK_DIR)/*.tcl))
PLACE_INPUTS := $(LAYOUT_HOOK) flow/lib/place.tcl flow/lib/kit.tcl flow/lib/views.tcl flow/lib/rc.tcl flow/lib/margins.tcl \
  flow/lib/scan_stitch.tcl flow/lib/region_join.tcl $(CELL_LISTS) $(CONSTRAINTS) $(wildcard $(BLOCK_DIR)/*.tcl)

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
	$(call input_sum,$(BUILD_DIR)/2_floorplan.odb $(PLACE_INPUTS),END)

$(BUILD_DIR)/3_place.odb: $(SUMS)/place.sum
	$(RUN_LAYOUT) -log $(BUILD_DIR)/3_place.log flow/lib/place.tcl > /dev/null || { tail -20 $(BUILD_DIR)/3_place.log; exit 1; }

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
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,mutants --out build/ci/function
