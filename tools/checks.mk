# SIMULATION
SIMULATION_TOOL := poppy

# Runs are four-state from unknown registers and memories, and exit non-zero on $error or a failed assertion.
# Each failed assertion gets a line of the form that the check's summary reads, right behind the simulator's
# report of it, and the exit status is appended.
# $(call simulate,TOP,FILE_LISTS,PLUSARGS,LOG)
simulate = $(SIMULATION_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --seed $(SEED) $(addprefix -f ,$(2)) --top $(1) $(3) \
  > $(4).raw 2>&1; status=$$?; awk '$(assertion_lines)' $(4).raw > $(4); echo "simulation exit $$status" >> $(4)

# The report is an ERROR line with the place and the tag, then a line with the time and scope.
assertion_lines = { print } /\[ProcAssertFail\]/ { where = $$2; sub(/:$$/, "", where) } \
  where != "" && $$1 == "Time:" { print "simulation assertion failed at " where " time " $$2 " scope " $$4; where = "" }
