# SIMULATION
SIMULATION_TOOL := poppy

# Runs are four-state from unknown registers and memories, and exit non-zero on $error or a failed assertion.
# The exit status is appended to the log, where the check's summary reads it.
# $(call simulate,TOP,FILE_LISTS,PLUSARGS,LOG)
simulate = $(SIMULATION_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --seed $(SEED) \
  $(addprefix -f ,$(2)) --top $(1) $(3) > $(4) 2>&1; echo "simulation exit $$?" >> $(4)
