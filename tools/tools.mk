# TOOLS
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
OPEN_LAYOUT_TOOL := openroad

# Synthesis reads its own script, which sources the flow's settings.
RUN_SYNTHESIS = $(SYNTHESIS_TOOL) tools/synth.tcl

# Synthesis' own timing of its netlist, path by path, for the breakdown of the stage margins.
RUN_SYNTH_PATHS = $(SYNTHESIS_TOOL) tools/synth_paths.tcl

# Layout stages and the project's layout scripts.
RUN_LAYOUT = $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit

# laypnr's Liberty reader gives no test_cell, which the scan twins come from, so the set-up runs in openroad.
RUN_SETUP = $(OPEN_LAYOUT_TOOL) -no_splash -threads 1 -exit

# laypnr draws no picture, and openroad can't read its databases, so pictures start from DEF.
RUN_PICTURE = QT_QPA_PLATFORM=offscreen $(OPEN_LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit

# The tools' versions join every stage's input sum, so a new version redoes the stages that it runs.
TOOL_VERSIONS = $(shell $(SYNTHESIS_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) --version 2>&1 | head -1; $(OPEN_LAYOUT_TOOL) -version 2>&1 | tail -1)

# Settings of the layout tool's own, sourced by every layout stage.
export LAYOUT_HOOK := tools/hooks/layout.tcl

include tools/checks.mk
include tools/eqcheck.mk

# The steps that laypnr runs its own way: clock trees, extraction for timing, repair on routed wires.
export LAYOUT_STEPS := tools/hooks/steps.tcl
