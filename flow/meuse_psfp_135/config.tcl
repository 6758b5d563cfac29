# DESIGN
set design meuse_psfp
set sdc_func constraints/meuse_psfp_func.sdc
set sdc_shift constraints/meuse_psfp_shift.sdc
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# SPEED GRADE
# The constraints take the grade's period and budgets from these, as the sign-off's mode does.
set ::CLK_PERIOD_NS 7.407
set ::HEADER_BUDGET_NS 3.24
set ::RESULT_BUDGET_NS 2.82
# Until the tree is built, the clock gates' CLK pins are timed this far ahead of the registers. On the grade's
# tree at the slow corner the MRD gates lead the registers that launch their enables by 0.84 ns on the mean,
# and the setup check there counts 0.88 ns with the derates and pessimism removal.
set ::CLOCK_GATE_LEAD_NS 0.9
# Timing after extraction, repair on routed wires and the estimates before routing take the sign-off's RC of
# each corner, since at this period the 0.3 ns between the flow and the sign-off decides closure.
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
set mouth_density 0.25                  ;# most that cells may take of the rows there
set column_side_density 0.25             ;# rows along the column between the mouths
# At 7.407 ns repair splits the way compare key's nets, and their routes between channels S01 and S23 overflowed
# the 14.4 um corridor by up to 3 tracks a gcell; the column moves 7.2 um west to widen it.
set east_corridor 21.6                  ;# um between the column and the core's east edge, kept for routes between channels
set macro_halo 2.0                      ;# keep-out around each strip
# A row whose VDD side faces a pin edge needs 1.8 um of PWell between its NWell (0.39 um past the row) and the
# strip's (0.225 um past the outline), so rows stop 2.5 um short of a strip's top and bottom edges.
set strip_row_halo 2.5

# CHANNEL LOGIC
# Registers that each channel region holds, by name pattern: the capture registers at the macro pins, the way
# compares, the filter banks' select and read mux, the write data of the recovery table and the output FIFO.
# Logic that only members drive or only members load joins them. The filter select's clock gate is left out, so
# that clk itself needs no branch into channel F.
# The meter and recovery loops stay in the west region at the channel mouths, because spread along a channel
# their wires crowded its mouth far past what routing could carry. The meter's token write data stays there
# too: it feeds the update stages alone, and in channel M each of its bits crossed the mouth twice.
set channel_cells {
  S01 {u_stream_lookup/g_way?0?.captured* u_stream_lookup/g_way?1?.captured*
       u_stream_lookup/sel_match?0?* u_stream_lookup/sel_match?1?*}
  S23 {u_stream_lookup/g_way?2?.captured* u_stream_lookup/g_way?3?.captured*
       u_stream_lookup/sel_match?2?* u_stream_lookup/sel_match?3?*}
  F   {u_filter/g_bank?0?.captured* u_filter/g_bank?1?.captured* u_filter/u_bank_select/_* u_filter/u_bank_select/select*}
  M   {u_meter/config_held* u_meter/state_held*}
  R   {u_recovery/table_held* u_recovery/write_data* u_verdict/*}
}
# Every reader of channel M's registers is in the west region, so logic that joined them there only put its
# outputs on the mouth beside the registers' own nets.
set closed_channels {M}
# Cells that global placement and repair leave over the column were adopted by the channel beside them: the
# control unit's way read-back mux, which takes captures of both S01 and S23, in S23, and in both channels
# repair buffers on nets whose loads are mostly west. In these channels a cell joins only if it takes at least
# as many nets off the mouth as it puts on.
set mouth_guarded_channels {S23 R}
set read_data_weight 8                  ;# global placement weight of the SRAM read data nets
set region_fill 0.50                    ;# share of a channel that its logic may take

# PINS
# The grade keeps release 1.1's pins (pins.tcl); the sides below are theirs.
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
# The estimates take the LEF's cut resistance from placement on, as the extraction does. Release 1.5 built and
# balanced its tree on a tenth of it, and its ECO then padded 379 leaves on the extracted route.
set estimate_cut_resistance 1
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

# SPARE CELLS
# Clusters of unused cells for metal-only changes after tape-out. Every register in the channels is on a capture
# gate whose leaves are full at 8, so the channel clusters hold no flop.
set spare_cells {
  west    {sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_mux2_2 1
           sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_sdfrbp_2 1 sg13g2_antennanp 1}
  channel {sg13g2_inv_2 1 sg13g2_nand2_2 1 sg13g2_nor2_2 1 sg13g2_mux2_2 1 sg13g2_buf_4 1 sg13g2_antennanp 1}
}
set spare_tie_cell sg13g2_tielo         ;# inputs tied low, tie_group_size pins a tie
set spare_reach 150.0                   ;# um from every register to its nearest cluster
set spare_margin 10.0                   ;# um of the reach kept for legalization

# CLOCK TREE
set hold_margin 0.05                    ;# ns, kept at every hold check
set macro_hold_margin 0.10              ;# ns, kept at the SRAM inputs
# Without a floor, hold repair padded u_ctrl/clear_valid and the state SRAM's A_ADDR[5] with 1.46 ns of cells at
# the slow corner, on the clear select path of 2.2 ns slack. 0.5 ns left them there; 1.0 ns moved them.
set hold_setup_floor 1.0                ;# ns of setup slack that hold repair leaves on a padded path
set gate_drive_cell sg13g2_buf_8        ;# beside each clock gate
set clock_balance_cell sg13g2_buf_4     ;# ahead of early registers
# A balance buffer goes beside the pins that it drives. Placed at the instance's origin, those ahead of a way
# SRAM's clock pin stood at the column's west edge, in the mouth of S23, and took 11 tracks of its room.
set balance_at_pins 1
# The spare flops no longer get leaves and balance buffers of their own, so 0.30 ns holds the stage margins
# within the power goal.
set clock_skew_target 0.30              ;# ns at the slow corner before routing
set clock_balance_step 0.15             ;# ns, delay of one balance buffer at the slow corner
# Where a whole branch lies early, one buffer at its branch point delays it, in place of one at each of its
# leaves: release 1.5's 616 leaf buffers of the tree stage and the ECO drew 1.92 mW.
set clock_balance_branches 1
set clock_rebalance_after_offsets 1
set macro_clock_pin A_CLK
# The 512x64 reads take 6.8 ns of the period, so these SRAMs are clocked ahead of their capture registers: each
# clock pin hangs on the clock input net of its capture gate, the earliest point of the group's own branch, and
# buffers beside it set the offset. doc/plan.rst derives it from the read paths and the Liberty.
set macro_clock_offset 0.35             ;# ns at the slow corner, ahead of the earliest capture register
set macro_group_skew 0.075              ;# ns, capture groups below the latest sink at the slow corner
set macro_offset_cell sg13g2_buf_2      ;# ahead of an SRAM clock pin
set macro_offset_step 0.10              ;# ns, delay of one at the slow corner
set macro_offset_pins_first 1           ;# SRAMs hang on their taps before the groups are padded
set macro_offset_budget 0.57            ;# ns from an SRAM to the latest sink above which the ECO adds a stage
set macro_offset_groups {
  u_filter/g_bank[0].u_sram/u_macro u_filter/g_bank[0].u_capture_gate/u_cell u_filter/g_bank[0].captured*/CLK
  u_filter/g_bank[1].u_sram/u_macro u_filter/g_bank[1].u_capture_gate/u_cell u_filter/g_bank[1].captured*/CLK
  u_meter/u_config_sram/u_macro     u_meter/u_config_capture_gate/u_cell     u_meter/config_held*/CLK
  u_meter/u_state_sram/u_macro      u_meter/u_state_capture_gate/u_cell      u_meter/state_held*/CLK
  u_recovery/u_table_sram/u_macro   u_recovery/u_table_capture_gate/u_cell   u_recovery/table_held*/CLK
}
# The spare flops stay out of the tree builder's sinks and join existing leaves of ungated clk afterwards, each
# within the window of the latest sink and Liberty's fanout limit.
set spare_clock_join 1
set spare_clock_window 0.30             ;# ns at the slow corner, a leaf's earliest sink below the latest sink
set spare_clock_reach 150.0             ;# um to the leaf's nearest sink, past which a farther join is reported
set spare_clock_fanout 8                ;# Liberty's fanout limit
# Most leaves that qualify are the balance buffers' buf_4, which a join of 300 um or more takes past the slew
# limit, so such a leaf's driver may grow before its flop looks further.
set spare_clock_drivers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A leaf that must be padded into the window costs a balance buffer, about 12 uW, which is as much as 400 um of
# join wire at 0.03 uW/um; a nearer leaf that needs one is taken only where it saves more wire than that.
set spare_clock_pad_wire 400.0          ;# um
set spare_clock_long_join 300.0         ;# um, past which a join is reported with its reason
# Repair and hold repair after the join moved the latest sink 0.02 ns later and padded leaves up to 0.03 ns
# earlier, which left four flops 0.302 to 0.308 ns below it on leaves padded to the window's edge.
set spare_clock_pad_margin 0.05         ;# ns inside the window that a padded leaf aims at

# ROUTING
# The RC settings give the cuts a tenth of the LEF's resistance. Release 1.4's flow timing read the meter's
# config SRAM reads 0.054 ns worse than the sign-off, which extracts with the LEF's values, and so does the
# flow's extraction from here on.
set extraction_cut_resistance 1
set route_adjustments {Metal2 0.20 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# On the LEF's vias the ECO pads 241 leaves at 0.40 ns (0.5 mW). At 0.45 it padded 40, but the meter's update
# register u_meter/mid_buckets[15] then lost 0.260 ns from the tree stage against its margin of 0.15, so the
# target stays 0.40 and the power goal is listed (record Release 1.5 trials).
# The branch balance on the extracted tree keeps the tree stage's slew bound (clock.tcl).
set clock_max_slew 0.2                  ;# ns
set eco_skew_target 0.40                ;# ns at the slow corner, extracted
# Release 1.5's repair read the state SRAM's A_DIN[38] 0.050 ns from hold at fast on the slow corner's rules, and
# the final extraction 0.008 ns. A second pass on the fast rules took it back to 0.050 (98 hold cells).
set eco_fast_hold 1
set eco_slew_margin 50                  ;# percent of each slew limit kept on extracted wires
set eco_macro_input_reach 400.0         ;# um from its driver past which an SRAM input gets a buffer
set eco_macro_input_cell sg13g2_buf_4
# The trim's figures move by up to 0.02 ns before sign-off: the state SRAM trimmed at 0.301 ns ended at 0.2996,
# under the floor of 0.30, so a stage comes out below 0.32.
set macro_offset_trim_margin 0.02

# POWER PROJECTION
# Power at sign-off projected from the tree stage, before the route. It starts from release 1.5 at sign-off,
# takes off its ECO's leaf pads and adds what the tree stage differs by. The section stands after the stages'
# own, so that a new figure here builds no tree again.
set gate_activity_file gate_activity.tcl   ;# enables at the workload's rate in make stage-power
set projection_base_mw 40.997           ;# release 1.5 on the workload
set projection_eco_pads_mw 1.03         ;# release 1.5's ECO leaf pads and offset trim pads
set projection_clock_mw 8.950           ;# release 1.5's tree stage at the workload's enables (5.790 at the default activity)
set projection_join_wire_um 12685       ;# release 1.5's spare join wire at the tree stage
set projection_pad_uw 2.7               ;# a leaf that the ECO pads
set projection_wire_uw 0.03             ;# a um of clock wire
# The route leaves the latest sink later than the estimates do, so a leaf this close to the ECO's skew target
# at the tree stage counts as padded.
set projection_route_allowance 0.05     ;# ns
set projection_limit_mw 40.15           ;# above it the layout stops before the route
