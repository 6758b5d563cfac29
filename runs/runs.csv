run,stage,cells,registers,cell_area_um2,core_um,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
first_synthesis,synthesis,32115,4525,539911,,,,,,,,first synthesis of the complete RTL
first_layout,placement,32115,4525,663733,1584.48 x 2060.10,53.0,0.974,0.00,-0.314,0.096,,largest legalization move 813 um
meter_rewrite,placement,28186,4546,621040,1566.24 x 2037.42,52.9,0.885,0.00,-0.328,0.099,,largest legalization move 790 um
read_data_weight,placement,28186,4546,621904,1566.24 x 2037.42,52.9,1.044,0.00,-0.328,0.099,,repair cells join regions by extent; read data nets weighted
current_rtl,placement,28265,4547,618190,1566.24 x 2037.42,52.9,0.370,0.00,-0.303,0.095,,control unit changed; worst path FIFO read to res_data
first_route,detailed route (stopped),,,,1566.24 x 2037.42,,0.631,0.00,0.050,41542,1861202,overflow from here on in global-route tracks; global-route estimate; loops spread along channels M and R; router stopped after one pass
channel_loops,final,38462,4547,668008,1566.24 x 2037.42,56.1,-0.687,-3.17,0.029,3200,899,sign-off slack on the routed DEF; loops moved to the channel mouths; clock 2.92 ns late at the slow corner
fitted_rc,final,39458,4547,678671,1566.24 x 2037.42,56.5,0.978,0.00,-0.057,3892,1312,sign-off slack; RC table fitted; repair on extracted wires; clock 2.80 ns late and 0.97 ns of skew at the slow corner; 314 antenna nets
gate_move,detailed route (stopped),,,,1566.24 x 2037.42,,0.763,0.00,0.052,3156,3869,global-route estimate; clock gates moved among their registers (clk skew 0.90 ns before routing); channels M 190 and R 196 um
gate_drive,final,39500,4547,684680,1566.24 x 2037.42,56.7,0.918,0.00,0.066,3120,0,sign-off slack passes; buf_8 beside each clock gate; clk 2.52 ns and 0.71 ns of skew extracted; clock slew and SRAM input slew fail
clock_balance,final,39644,4547,684170,1566.24 x 2037.42,56.6,0.931,0.00,0.080,2281,0,sign-off slack electrical and clocks pass; leaf buffers join their regions and early leaves get a buffer; clk skew 0.606 ns extracted at the slow corner
refit_rc,final,39269,4547,681160,1566.24 x 2037.42,56.5,0.827,0.00,0.063,2383,0,RC table fitted again and balance target 0.40 ns; clk skew 0.674 ns extracted; two way SRAM inputs over their slew limit; reverted
signoff_clock_balance,whole sign-off,39644,4547,684170,1566.24 x 2037.42,56.6,0.931,0.00,0.080,2281,1,28 of 30 checks pass; one NW.b1 DRC marker; clk skew 0.606 ns by the project check
row_halo,final,,4547,,1566.24 x 2037.42,52.9,1.033,0.00,0.061,2408,0,flow extraction; rows 2.5 um from the strips pin edges; clk skew 0.567 ns by the project check
signoff_row_halo,whole sign-off,40300,4547,690920,1566.24 x 2037.42,56.9,1.006,0.00,0.031,2408,0,every check passes but a stale pending row; DRC clean
signoff_pass,whole sign-off,40300,4547,690920,1566.24 x 2037.42,56.9,1.006,0.00,0.031,2408,0,SIGNOFF PASS; RC fit of the project checks open
closure,final,40041,4547,698063,1566.24 x 2037.42,52.9,1.100,0.00,0.068,0,0,mouths cleared and zero global-route overflow; reset trees; gate drives in their channels; ECO stage; clk skew 0.465 ns by the project check
signoff_clean,whole sign-off,40041,4547,698063,1566.24 x 2037.42,57.1,1.100,0.00,0.068,0,0,SIGNOFF PASS from a clean clone at 809c34f in 1319 s; rc_fit and stage_margins own checks fail and stand pending
margins_rc_first,global route,,4547,,1566.24 x 2037.42,52.9,,,,12,,table fitted on the global-route estimate and derived margins; vertical overflow under the straps at the mouths; stopped
margins_rc,final,38954,4547,677280,1566.24 x 2037.42,52.9,1.167,0.00,0.076,0,0,flow extraction; rail vias two cuts wide; every net routed globally again after repair; port buffers in region R; stage margins met; RC fit 72.4% C and 90.8% R within 10%
signoff_clean2,whole sign-off,38954,4547,677280,1566.24 x 2037.42,56.4,1.095,0.00,0.077,0,0,SIGNOFF PASS from a clean clone at 4066090 in 1248 s; rc_fit own check fails and stands pending
eco_gate_open,whole sign-off,38960,4548,677397,1566.24 x 2037.42,56.4,1.095,0.00,0.077,0,0,ECO CTRL.GATE_OPEN on the frozen final database: 6 cells in fill, 0 moved, 27 nets rerouted; SIGNOFF PASS on its configuration with the bench patch
release_1_1,whole sign-off,38960,4548,677397,1566.24 x 2037.42,56.4,1.095,0.00,0.077,0,0,clean clone at aba71df in 3080 s: frozen block and ECO each SIGNOFF PASS and release run PASS; rc_fit own check pending
release_1_2_trial_1,global route,34967,4548,645076,1566.24 x 2037.42,,,,,,,release 1.2 trial 1: no placer repair; ties shared; hold with delay cells; clusters up to 120 um
release_1_2_trial_5,global route,35555,4550,600303,1566.24 x 2037.42,,,,,1,,weakest drives free; 245 tie cells; one track of overflow
release_1_2_signoff_1,whole sign-off,36388,4550,612685,1566.24 x 2037.42,,0.127,0.00,0.055,0,,sign-off setup 0.54 ns below the flow's: buf_1 on long wires at the slow RC; tie net named like its cell
release_1_2_trial_H,final,36646,4550,620200,1566.24 x 2037.42,,1.028,0.00,0.075,0,,half of each slew limit kept; pins from release 1.1's abstract; 6 tracks over at +0.10
release_1_2_signoff_3,whole sign-off,36439,4550,617695,1566.24 x 2037.42,54.5,,,,0,,no overflow at +0.10; four straps cut off by the dropped via stacks (grid and LVS)
release_1_2_signoff_4,whole sign-off,36401,4550,619079,1566.24 x 2037.42,54.6,0.823,0.00,0.064,0,0,all checks pass but rebuilt and record (views and figures not yet committed); power 32.48 mW
release_1_2,whole sign-off,36401,4550,619079,1566.24 x 2037.42,54.6,0.823,0.00,0.064,0,0,clean clone at b31e091: release 1.2 SIGNOFF PASS (32) in 1483 s with frozen abstract and goals; release-1.1 rebuilt and both PASS in 2789 s; --release PASS on all three; rc_fit stage_margins placed_cells pending
release_1_3_trial_base,global route,,,,1566.24 x 2037.42,,-0.381,,0.059,274,,release 1.2's RTL at 7.407 ns with the sign-off's RC: the east corridor overflowed
release_1_3_trial_g3g4,whole flow,,4562,,1566.24 x 2037.42,,0.203,0.00,0.050,0,,enables from registers and rebalanced updates; sign-off timing alone +0.210/+0.047; clk 3.038 ns over the 2.7 ns limit
release_1_3_trial_tree,whole sign-off,,4562,654552,1566.24 x 2037.42,,0.103,0.00,0.047,0,0,buf_8/buf_16 tree: clk 2.405 ns; failed a clock leaf of fanout 9 and the power and area goals (41.12 mW)
release_1_3,whole sign-off,37219,4562,636798,1566.24 x 2037.42,,0.111,0.00,0.029,0,0,clean clone at 4add0ca: grade SIGNOFF PASS (32) in 1445 s with clock gate lead 0.9 ns; release 1.2 rebuilt SIGNOFF PASS; routing_room stage_margins rc_fit pending
spares_1_4,final layout,38329,4610,653257,1566.24 x 2037.42,,0.159,0.00,0.060,0,,75 spare clusters (48 west with a flop and 27 in the channels) and worst reach 145.0 um; sign-off slack electrical placement routing clocks logic groups only; area goal 650000 missed
release_1_4_mouths,whole flow,36896,4562,634869,1566.24 x 2037.42,,0.301,0.00,0.033,0,,bank select in channel F and channel M closed: nets across F 270 to 224 and M 774 to 348; no overflow allowed; room at +0.10 14 (S23); sign-off slack electrical power groups only (39.94 mW); clk 2.645 ns
clock_1_4,final layout,38776,4562,654763,1566.24 x 2037.42,,0.256,0.00,0.042,0,0,SRAMs hung before the capture groups are padded and an offset trim in the ECO: clk 2.303/0.554 ns and every SRAM budget 0.554 ns or less; check-margins still fails at route by 0.100 ns; sign-off slack electrical clocks groups only (+0.295/+0.041 ns)
release_1_4_integrated_1,final layout,38837,4562,664555,1566.24 x 2037.42,,0.170,0.00,0.046,0,,spares + bank select + M closed + hold floor at 60ff13e: clk skew 0.661 (offset budget of filter bank 0 over 0.6); room at +0.10 10 tracks; route-stage margin 0.109; 1364 hold cells; 41.23 mW
release_1_4_integrated_3,final layout,37676,4562,643357,1566.24 x 2037.42,,0.311,0.00,0.065,0,,with the offset fix and guarded mouths of S23 and R and the ECO trim's budget at 265914d: clock room and stage margins pass; 40.33 mW over the 40.2 goal
release_1_4_balance_buf2,final layout,37720,4562,,1566.24 x 2037.42,,0.063,0.00,0.030,0,,buf_2 as the balance cell: setup down and stage margins fail (placement loss 0.586); rejected
release_1_4,whole sign-off,37576,4562,644640,1566.24 x 2037.42,,0.322,0.00,0.057,0,0,clean clone at 4eaef81: SIGNOFF PASS (32) in 1719 s and --release PASS; 40.005 mW; releases 1.3 1.2 1.0 1.1 rebuilt SIGNOFF PASS; stage_margins flow_signoff rc_fit pending
release_1_5_t1,whole sign-off,37978,4562,,1566.24 x 2037.42,,0.243,0.00,0.023,0,,spare flops joined at skew target 0.30 and extraction on the LEF's cuts (9467def): SIGNOFF FAIL on goals (40.503 mW); clock offset of the state SRAM 0.2996; 43 spare flops outside the window; room 11 tracks
release_1_5_t2,clock tree,,4562,,1566.24 x 2037.42,,,,,,,skew target 0.32: 2 spare flops join no leaf (20783 um of joins); stopped
release_1_5_t3,clock tree,,4562,,1566.24 x 2037.42,,,,,,,estimates on the LEF's vias: 23 spare flops join no leaf inside the slew limit; stopped
release_1_5_t4,final layout,37882,4562,,1566.24 x 2037.42,,0.310,0.00,0.039,0,,balance at pins and ECO target 0.45 (8537e84): 40.635 mW; room 2 tracks; stage margin lost at u_meter/mid_buckets[15] (0.260 from the tree stage); rejected
release_1_5_t5,final layout,38704,4562,,1566.24 x 2037.42,,,,,0,,skew target 0.35 with leaves padded at the tree stage: room 0 but stage margins lost (tree 0.456) and 5 spare flops outside the window; rejected
release_1_5_t6,final layout,38265,4562,,1566.24 x 2037.42,,,,,0,,leaf buffers at their sinks' pins: room 1 but stage margins lost (synthesis 2.508 placement 1.459 tree 0.919); rejected
release_1_5_t7,final layout,37850,4562,645798,1566.24 x 2037.42,,0.303,0.00,0.035,0,,ECO target back to 0.40 (c3ae4a1): 40.997 mW; stage margins met; spare report and clock check pass; room 2 tracks; released
release_1_6_r,clock tree,,4562,,1566.24 x 2037.42,,,,,,,estimates on the LEF's vias with release 1.5's balance and join on release 1.5's placement (49d0d75): no leaf within the spare window after the SRAM offsets; stopped
release_1_6_p,clock tree,,4562,,1566.24 x 2037.42,,0.244,0.00,0.050,,,branch balance and a second balance after the offsets on release 1.5's placement (4cdc893): 45 flops joined without pads; 8992 um of join wire; projection 39.928 mW
release_1_6_a,final layout,37775,4562,647554,1566.24 x 2037.42,,0.288,0.00,0.080,0,,new placement on the LEF's vias (4cdc893; enables at the workload's activity 1e0c8eb): projection 39.797 mW; 40.038 mW at sign-off; ECO padded no leaf; room 5 tracks; RC fit R 41.4%; released
release_1_6_b,final layout,38420,4561,651240,1566.24 x 2037.42,,0.321,0.00,0.067,0,,A with estimated cuts scaled to A's routed count (not committed): 40.459 mW; stage margins lost (tree 0.151); RC fit R 26.4%; rejected
release_1_7,whole sign-off,37775,4562,647554,1566.24 x 2037.42,55.5,0.288,0.00,0.080,0,0,clean clone at c470620: metal-only ECO of release 1.6 on 18 spares SIGNOFF PASS (32) and --release PASS; release 1.6 rebuilt with its final DEF unchanged SIGNOFF PASS and --release PASS; 0 cells added/removed/moved; 113 nets rerouted (goal 114); masks Metal1-5 and Via1-4; room at +0.10 5 tracks
release_1_8_135,whole sign-off,39226,4563,703835,1566.24 x 2037.42,57.3,0.294,0.00,0.061,0,0,135 MHz grade on the qualified subset with release 1.6's settings; SEQ_REQUIRED in the RTL and the local time mended (--record at 00a9c79's layout): SIGNOFF FAIL on goals area 703835 and power 41.05 mW; listed; hold cells 2604 buffers; room at +0.10 1 track; stage margins met
release_1_8_135_slew,final layout,39117,4563,703120,1566.24 x 2037.42,,0.312,0.00,0.051,0,,A with the slew margin at 20% (not committed): area -715 um2; rejected
release_1_8_115_a,whole sign-off,38164,4550,676940,1566.24 x 2037.42,,0.243,0.00,0.047,0,0,115 MHz part on the subset with release 1.2's settings: sign-off setup +0.243 ns against the goal of +0.60 (flow +0.950); 33.24 mW; room 465 tracks; rejected
release_1_8_115_b,final layout,39058,4550,694877,1566.24 x 2037.42,,0.890,0.00,0.052,0,,A with signoff_rc: sign-off setup +0.890 ns; clk insertion 2.824 ns at slow over 2.7; room 597 tracks; rejected
release_1_8_115_c,global route,,4550,,1566.24 x 2037.42,,0.583,0.00,0.051,40,,B with the grade's buf_8/buf_16 tree: overflow 40 tracks on 40 gcell edges in the 14.4 um east corridor; stopped before the detailed route
release_1_8_115_d,whole sign-off,35966,4550,663296,1566.24 x 2037.42,56.0,0.952,0.00,0.041,0,0,C with the grade's 21.6 um corridor (--record at 00a9c79): SIGNOFF FAIL on the area goal 663296 against 630000; listed; power 33.65 mW; insertion 2.199 ns; room 16 tracks; stage margins 4 escaped
release_1_8,whole sign-off,39226,4563,703835,1566.24 x 2037.42,57.3,0.294,0.00,0.061,0,0,clean clones at c5ea9dd: 135 MHz grade and 115 MHz part (35966 cells; 663296 um2; +0.952/+0.041 ns) both SIGNOFF OPEN (31 passed) on the goals listed; final DEFs equal the main build's; CI passed in 1186 s
release_1_9_135,whole sign-off,38024,4563,691270,1566.24 x 2037.42,56.9,0.312,0.00,0.079,0,0,135 MHz grade with the mended recovery sweep on release 1.8's settings (--record at 959c412): SIGNOFF OPEN (30 passed) on the area and power goals; 40.54 mW; hold 1744 buffers; stage margins 2 escaped and flow against sign-off missed on the meter's refill products (flow +0.040; sign-off +0.376); room 5 tracks
release_1_9_115,whole sign-off,36955,4550,672840,1566.24 x 2037.42,56.3,0.814,0.00,0.041,0,0,115 MHz part with the mended recovery sweep on release 1.8's settings (--record at 959c412): SIGNOFF OPEN (30 passed) on the area goal; 34.04 mW; stage margins 4 escaped; room 32 tracks at channel F's mouth
release_1_9,whole sign-off,38024,4563,691270,1566.24 x 2037.42,56.9,0.312,0.00,0.079,0,0,clean clones at b25bada: 135 MHz grade and 115 MHz part (36955 cells; 672840 um2; +0.814/+0.041 ns) both SIGNOFF OPEN (31 passed) on the goals listed; final DEFs equal the main build's; CI passed in 1513 s
release_1_9_final,whole sign-off,38024,4563,691270,1566.24 x 2037.42,56.9,0.312,0.00,0.079,0,0,main build at f12cd7d after the meter run's excess refill case: both grades SIGNOFF OPEN (31 passed) on the unchanged layouts; CI passed in 1331 s on a clean clone
release_1_10_135,whole sign-off,39800,4601,709628,1566.24 x 2037.42,57.4,0.304,0.00,0.072,0,0,135 MHz grade with recovery on the elapsed time and the clock buffer rule (--record in the main build): SIGNOFF OPEN (30 passed) on the area and power goals; 41.43 mW; hold 3258 buffers; stage margins met; room 0; flow against sign-off met with its nominal bad input no longer caught
release_1_10_115,whole sign-off,36730,4588,671776,1566.24 x 2037.42,56.3,0.827,0.00,0.050,0,0,115 MHz part with recovery on the elapsed time and the clock buffer rule (--record in the main build): SIGNOFF OPEN (30 passed) on the area goal; 34.38 mW; stage margins 4 escaped; room 4 tracks
release_1_10,whole sign-off,39800,4601,709628,1566.24 x 2037.42,57.4,0.304,0.00,0.072,0,0,clean clones at af66336: 135 MHz grade and 115 MHz part (36730 cells; 671776 um2; +0.827/+0.050 ns) both SIGNOFF OPEN (30 passed; lock not applicable) on the goals listed; final DEFs equal the main build's; CI passed in 1465 s; at c5e93f1 CI passed in 1513 s
