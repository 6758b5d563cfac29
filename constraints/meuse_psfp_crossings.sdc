# CLOCK CROSSINGS
# The request and the acknowledge cross through two-flop synchronizers, and their held fields are read only after
# the synchronized edge, so every crossing bit is bounded to one core period instead of timed against the other clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# The acknowledge, its held response and the core-ready flag go back through two-flop synchronizers on apb_clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# RESETS
# rst_n asserts asynchronously and releases through its synchronizer, so its wire is bounded to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock relation, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n asserts asynchronously and releases through its synchronizer on apb_clk, so it is bounded like rst_n.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n has no clock relation, so it has no hold check.
set_false_path -hold -from [get_ports apb_rst_n]
