# Elapsed time
# With clk at 7.407 ns and CYCLE_NS written to 0x768 after clearing, the elapsed time must keep to simulation time
# within the register's rounding over the cycles run and one probe spacing. The -bad twin leaves CYCLE_NS at its
# reset value and passes only where the run reached its verdict and failed.
.PHONY: check-cycle-ns check-cycle-ns-bad
CYCLE_NS_CASE := +skip_cycle_write

$(CHECK_DIR)/cycle_ns.f: SOURCES = $(SRAM_MODELS) tests/sg13g2_slgcp_1.v $(RTL_FILES) tests/cycle_ns_tb.sv

check-cycle-ns: $(CHECK_DIR)/cycle_ns.f
	@$(call simulate,cycle_ns_tb,$<,+view=rtl,$(CHECK_DIR)/cycle_ns.log)
	@python3 scripts/check_summary.py cycle_ns $(CHECK_DIR)/cycle_ns.log

check-cycle-ns-bad: $(CHECK_DIR)/cycle_ns.f
	@$(call simulate,cycle_ns_tb,$<,+view=rtl_reset_value $(CYCLE_NS_CASE),$(CHECK_DIR)/cycle_ns_bad.log)
	@python3 scripts/check_summary.py cycle_ns --expect-fail $(CYCLE_NS_CASE) $(CHECK_DIR)/cycle_ns_bad.log
