# EQUIVALENCE
EQUIVALENCE_TOOL := eqcheck

# Both tools are pinned to as many cores as the checker has threads.
EQUIV_CPUS ?= 0-$(shell expr $(THREADS) - 1)
EQUIV_BUDGET ?= 600
PINNED = taskset -c $(EQUIV_CPUS)

# Reference
# The RTL as one flat module of word-level cells, nothing optimized, with the macros as boxes of the Liberty.
# Assertions are dropped as in synthesis.
# $(call write_reference,OUTPUT)
write_reference = $(PINNED) $(SYNTHESIS_TOOL) ref --top $(BLOCK) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
  --ignore-assertions --threads $(THREADS) --findings $(1).findings -o $(1) $(RTL_FILES)

# Job
comma := ,
space := $(subst ,, )
listed = $(subst $(space),$(comma)$(space),$(strip $(1)))

# From reset
# Where EQUIV_RESETS names the resets (rst_n=0 ...), the claim holds from reset rather than from any power-up:
# mode reset, with the resets held for EQUIV_RESET_CYCLES ticks. A layout with a register copied into a spare
# flop needs it, because the two flops may power up apart.
EQUIV_RESETS ?=
EQUIV_RESET_CYCLES := 4
from_reset = $(if $(EQUIV_RESETS),-e 's|^mode: replace$$|mode: reset|' \
  -e 's|^constants: .*|&\nreset: {$(subst =,: ,$(call listed,$(EQUIV_RESETS)))}\nreset_cycles: $(EQUIV_RESET_CYCLES)|')

# The checker refuses a path through a link, so the libraries are resolved.
job_file = sed -e 's|@TOP@|$(BLOCK)|' \
  -e "s|@LIBERTY@|$(call listed,$(foreach lib,$(realpath $(EQUIV_LIBERTY)),'$(lib)'))|" \
  -e 's|@CLOCKS@|$(call listed,$(EQUIV_CLOCKS))|' \
  -e 's|@CONSTANTS@|$(subst =,: ,$(call listed,$(EQUIV_CONSTANTS)))|' \
  -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' $(from_reset) tools/eqcheck_job.yaml

# Proof
# The checker also refuses inputs beside its job. Each run gets a folder of its own under the real build folder,
# with copies of the reference, the netlist and the synthesis stages one folder below. The summary line fails
# the target unless the checker proved the two equal, or, given a case, unless it refuted them.
# $(call prove_equal,NAME,NETLIST[,CASE])
prove_equal = mkdir -p $(EQUIV_DIR) && folder=$$(readlink -f $(EQUIV_DIR))/$(1) && rm -rf $$folder && \
  { mkdir -p $$folder/in && cp $(EQUIV_DIR)/reference.v $(EQUIV_DIR)/reference.v.boxes $$folder/in/ && \
    cp $(2) $$folder/in/netlist.v && cp -r $(SYNTH_STAGES) $$folder/in/stages && \
    $(job_file) > $$folder/job.yaml && \
    (cd $$folder && $(PINNED) $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; echo $$? > status); } ; \
  python3 tools/equiv_summary.py $(1) $$folder $(if $(3),--expect-fail $(3))
