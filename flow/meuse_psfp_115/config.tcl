# DESIGN
set design meuse_psfp
set sdc_func constraints/meuse_psfp_func.sdc
set sdc_shift constraints/meuse_psfp_shift.sdc
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# SIGN-OFF RC
# Timing after extraction, repair on routed wires and the estimates take the sign-off's RC of each corner. On
# the flow's own RC the first layout on the qualified subset read +0.950 ns of setup, and the sign-off +0.243 ns
# on the control unit's read-back mux, whose one-drive gates drive 80 to 90 fF with edges above 1 ns.
set signoff_rc 1

# SYNTHESIS
set clock_gate_cell sg13g2_slgcp_1
# The qualified subset: synthesis and every repair keep out the delay cells and the weakest drive of each
# function that has a stronger one.
set dont_use_list cells_dont_use.txt

# FLOORPLAN
set core_utilization 0.53
set core_aspect 1.3                     ;# height over width
set core_size {1566.24 2037.42}         ;# width and height in um, fixed at RTL freeze
set core_margin {10.08 11.34}           ;# die edge to core edge in x and y, on the site grid

# SRAM COLUMN
# Strips from north to south with the name pattern of each macro instance. Pairs face their pin edges across a
# channel with the upper strip R0 and the lower strip MX, and the recovery strip faces channel R alone.
set strips {
  way0      u_stream_lookup/g_way?0?.u_sram/*
  way1      u_stream_lookup/g_way?1?.u_sram/*
  way2      u_stream_lookup/g_way?2?.u_sram/*
  way3      u_stream_lookup/g_way?3?.u_sram/*
  filter0   u_filter/g_bank?0?.u_sram/*
  filter1   u_filter/g_bank?1?.u_sram/*
  meter_cfg u_meter/u_config_sram/*
  meter_st  u_meter/u_state_sram/*
  recovery  u_recovery/u_table_sram/*
}
set channels {
  S01 {way0 way1}          64
  S23 {way2 way3}          64
  F   {filter0 filter1}    64
  M   {meter_cfg meter_st} 194
  R   {recovery}           180
}
set strip_gap 10.0                      ;# between back edges
# The global route counts a gcell that a strip covers almost whole as closed, and pins at its edge then have no
# way in. Each pin edge therefore lies pin_edge_offset inside the strip from a gcell line, so that the gcell of
# the pins is nearly all channel.
set gcell_size 7.2                      ;# um, 15 Metal2 tracks, from the die's origin
set pin_edge_offset 0.5
set mouth_width 100.0                   ;# um west of the column at each channel's mouth
set mouth_density 0.30                  ;# most that cells may take of the rows there
set column_side_density 0.35             ;# rows along the column between the mouths
# On the sign-off's RC repair splits the way compare key's nets, and their routes between channels S01 and S23
# overflowed the 14.4 um corridor by one track on 40 gcells; the column moves 7.2 um west to widen it, as in the
# 135 MHz grade.
set east_corridor 21.6                  ;# um between the column and the core's east edge, kept for routes between channels
set macro_halo 2.0                      ;# keep-out around each strip
# A row whose VDD side faces a pin edge needs 1.8 um of PWell between its NWell (0.39 um past the row) and the
# strip's (0.225 um past the outline), so rows stop 2.5 um short of a strip's top and bottom edges.
set strip_row_halo 2.5

# CHANNEL LOGIC
# Registers that each channel region holds, by name pattern: the capture registers at the macro pins, the way
# compares, the write data and the output FIFO. Logic that only members drive or only members load joins them.
# The meter and recovery loops stay in the west region at the channel mouths, because spread along a channel
# their wires crowded its mouth far past what routing could carry.
set channel_cells {
  S01 {u_stream_lookup/g_way?0?.captured* u_stream_lookup/g_way?1?.captured*
       u_stream_lookup/sel_match?0?* u_stream_lookup/sel_match?1?*}
  S23 {u_stream_lookup/g_way?2?.captured* u_stream_lookup/g_way?3?.captured*
       u_stream_lookup/sel_match?2?* u_stream_lookup/sel_match?3?*}
  F   {u_filter/g_bank?0?.captured* u_filter/g_bank?1?.captured*}
  M   {u_meter/config_held* u_meter/state_held* u_meter/write_data*}
  R   {u_recovery/table_held* u_recovery/write_data* u_verdict/*}
}
set read_data_weight 8                  ;# global placement weight of the SRAM read data nets
set region_fill 0.50                    ;# share of a channel that its logic may take

# PINS
# The part keeps release 1.1's pins (pins.tcl); the sides below are theirs.
set pin_abstract signoff/meuse_psfp_release_1_1_abstract.def
# Ports by edge, with the layer of their pins. The result sits at the mouth of channel R and the gate vector
# over the west region.
set pin_sides {
  left   Metal3 {clk rst_n hdr_valid hdr_ready hdr_last hdr_data[*] hdr_port[*] hdr_length[*] hdr_timestamp[*]}
  right  Metal3 {res_valid res_ready res_data[*]}
  top    Metal4 {gate_state[*]}
  bottom Metal4 {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]
                 apb_pready apb_pslverr apb_prdata[*] scan_en scan_mode scan_in[*] scan_out[*]}
}
set clock_root clk                      ;# at mid-height on its edge

# LAYERS
set signal_layers {Metal1 Metal5}
set supply_layer TopMetal1
set strip_supply_layer Metal5
set rail_via_columns 2                  ;# cuts across a strap in each via from a rail up to it
set stack_keep_margin 30.0              ;# um from a strip's edges beyond which the stacks beside it stay

# SCAN
set scan_chains {clk 8 apb_clk 1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_gate sg13g2_and2_2
set synchronizer_first_stages {*/stage1*}   ;# first flop of psfp_sync and psfp_reset_sync

# PLACEMENT
set reset_pins {RESET_B SET_B}
set reset_tree_fanout 8                 ;# reset pins or buffers a reset tree buffer drives
set reset_tree_cell sg13g2_buf_4
set place_density 0.58
# Half of each slew limit stays in hand at every repair, so that weak drivers on long wires keep their slack
# at the sign-off's slow RC, which is 12% above the flow's extraction.
set repair_slew_margin 50
# The timed placement buffered and sized for a clock that synthesis had met, and left 4,394 buffers that no
# later repair took out. It now weights nets only, and the synthesis buffers go before it.
set place_remove_buffers 1
set place_timing_repair 0
# Repair gives each constant pin its own tie cell; pins along one macro edge share one instead.
set tie_group_size 8                    ;# pins, Liberty's fanout limit
set tie_group_span 100.0                ;# um between the first and last pin of a group
set tie_tree_cells {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}   ;# by level from the flops up
set region_reach 200.0                  ;# um over a strip from which repair cells join a channel

# CLOCK TREE
set hold_margin 0.05                    ;# ns, kept at every hold check
set macro_hold_margin 0.10              ;# ns, kept at the SRAM inputs
set gate_drive_cell sg13g2_buf_8        ;# beside each clock gate
set clock_balance_cell sg13g2_buf_4     ;# ahead of early registers
set clock_skew_target 0.30              ;# ns at the slow corner before routing
set clock_balance_step 0.15             ;# ns, delay of one balance buffer at the slow corner
set macro_clock_pin A_CLK

# ROUTING
set route_adjustments {Metal2 0.20 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco_skew_target 0.40                ;# ns at the slow corner, extracted
set eco_slew_margin 50                  ;# percent of each slew limit kept on extracted wires
set eco_macro_input_reach 400.0         ;# um from its driver past which an SRAM input gets a buffer
set eco_macro_input_cell sg13g2_buf_4
