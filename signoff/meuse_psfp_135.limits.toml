# Meuse-PSFP 135 MHz grade, the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                          # ceiling: twice the planned 30,000

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "Metal5"                   # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"         # TopMetal2 belongs to the chip

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407                      # 135 MHz at the slow corner
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0                       # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                       # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
# Header and result budgets scaled with the period (7.407 / 8.695)
[[timing.port]]
name = "hdr_*"                         # header bus, west edge
modes = ["func"]
input_ns = [0.0, 3.24]
output_ns = [0.0, 3.24]

[[timing.port]]
name = "res_*"                         # result descriptor, east edge
modes = ["func"]
input_ns = [0.0, 2.82]
output_ns = [0.0, 2.82]

[[timing.port]]
name = "gate_*"                        # gate vector, north edge, a route across the die
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = "apb_p*"                        # APB, south edge, on apb_clk
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"                             # every port during scan shift
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_cycles_per_header"     # sustained back-to-back workload
max = 2.0

[[goal]]
figure = "bench_max_latency_cycles"    # first beat to descriptor, no backpressure
max = 18

[[goal]]
figure = "die_area_um2"                # release 1.1's outline: 1,586.40 x 2,060.10 um
min = 3268000
max = 3268300
