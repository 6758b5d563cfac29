# CORE
set rule_utilization 0.53
set rule_utilization_tolerance 0.01
set rule_aspect 1.3
set rule_aspect_tolerance 0.01

# SRAM COLUMN
# Strips from north to south, with their orientation, and the channels between them in um.
set rule_strips {
  way0 R0  way1 MX  way2 R0  way3 MX  filter0 R0  filter1 MX  meter_cfg R0  meter_st MX  recovery R0
}
set rule_channels {S01 64 S23 64 F 64 M 194 R 180}
set rule_channel_tolerance 0.2
set rule_back_gap 10.0
set rule_back_gap_tolerance 3.6          ;# um, half a gcell: pin edges stand on the gcell grid
# The 135 MHz grade keeps 21.6 um, where repair's compare key nets overflowed the 14.4 um of release 1.2.
set rule_east_corridor [expr {[info exists ::CLK_PERIOD_NS] && $::CLK_PERIOD_NS < 8.0 ? 21.6 : 14.4}]

# PINS
set rule_pins {
  left   Metal3 {clk rst_n hdr_*}
  right  Metal3 {res_*}
  top    Metal4 {gate_state*}
  bottom Metal4 {apb_* scan_*}
}
set rule_clock_root clk

# LAYERS
set rule_signal_layers {Metal1 Metal5}
set rule_supply_layer TopMetal1
set rule_chip_layer TopMetal2

# SCAN
set rule_chains {clk 8 apb_clk 1}
set rule_max_fanout 8
