Release 1.5
===========

Release 1.5 is release 1.4 laid out again as the tape-out base: the same RTL, locked bench, limits, outline,
pins, pin order, spare plan and goals, with the spare flops joined to existing leaves of ``clk``, the tree's
skew target at 0.30 ns, the flow's extraction on the LEF's cut resistance and balance buffers beside their
pins. The seven layouts that led to it are in the record Release 1.5 trials.

One clean clone of commit 0ae56c2 ran, in order: ``.ci/run`` with an empty HOME (passed, 855 s); then three
chains side by side: ``make THREADS=8 signoff`` (release 1.5, 2,230 s), ``make THREADS=4 -k spare-trial-signoff
spare-trial-timing mouth-demand clock-insertion power-figures stage-power flow-signoff-split`` (750 s),
``signoff run signoff/meuse_psfp_135.toml --release`` with its own output folder and ``make picture``; ``make
THREADS=4 release-1.1`` then ``release-1.2``; ``make THREADS=3 release-1.4`` (2,276 s) then ``release-1.3``.
CI replaced the build link with its own folder, so the link was made again to an empty folder after it.
The second chain took 3,624 s (release 1.0 SIGNOFF PASS, 31 checks; release 1.1 SIGNOFF PASS, 32) and then
1,619 s (release 1.2 SIGNOFF PASS, 32); the third 2,276 s (release 1.4 SIGNOFF PASS, 32, its final DEF the same
as released, its figures those of its record) and then 2,002 s (release 1.3 SIGNOFF PASS, 32). ``git status``
at the end showed only the five pictures. Every release's make run ended with an error, as planned, because
own checks listed in ``signoff/pending`` miss.

.. code-block:: text

   make THREADS=8 signoff                                   (release 1.5, 2,230 s)
   PASS  frozen       4 of 4 items passed, 192 s
   PASS  ir           2 of 2 items passed, 747 s
   FAIL  goals        power_mw: 40.997 (at most 40.2), listed in signoff/pending
   figures: ... cell_area_um2=6.458e+05 wire_length_um=3.5433e+06 power_mw=40.997 period_ns=7.407
            setup_slack_ns=0.303 hold_slack_ns=0.034817 timed_endpoints=19875
   SIGNOFF OPEN meuse_psfp_135 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   CHECK clock_tree PASS stage=6_final limits=2.7/0.6 clk.slow=2.322/0.591 clk.fast=1.054/0.340
   CHECK spares PASS stage=6_final clusters=73 flops=45 ties=191 worst_reach=146.1um
   CHECK spare_hops PASS stage=6_final mode=shift corner=fast hops=90 worst=0.051 (into spare_w26_sdfrbp_0)
   CHECK stage_margins PASS endpoints=200 worst=0.285 escaped=0 loss_synthesis=-0.096 loss_place=-0.212 loss_cts=0.005 loss_route=0.035
   CHECK flow_signoff PASS tolerance=0.05 share=0.95 count=200 layout=meuse_psfp_135 rc=signoff
   CHECK rc_fit FAIL nets=500 limit=10.0% within_c=65.0% within_r=0.2%
   TARGET routing_room FAIL value=2 extra=0.10 max_overflow=0
   CHECK bank_select PASS views=rtl frd_attempts=6000 ... assertion_failures=0

   signoff run signoff/meuse_psfp_135.toml --release
   FAIL  goals        5 of 6 items passed, 0 s
         fail power_mw: 40.997 (at most 40.2) [open: release 1.5: 40.997 mW ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL meuse_psfp_135 (not signed off): 31 passed; failed: goals; not applicable: levels, faults

Every own check's bad input ran and was caught, except one: on release 1.4's layout, ``spare-report-bad`` ran
the new flop case ``flop_early``, whose rule applies only where spare flops are joined, and release 1.4 joins
none, so the case was not caught. The commit after the release run runs the flop cases only where the settings
join spare flops. With that Makefile copied into the clone, ``make LAYOUT=meuse_psfp_release_1_4 SCAN_STAGE=6_final
spare-report-bad`` caught its cluster case and said that the flop cases do not run there, and the same target
on release 1.5 caught all five cases.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup slow / hold fast, sign-off
     - +0.322 / +0.057 ns
     - +0.303 / +0.035 ns
   * - Setup slow / hold fast, flow on the sign-off's RC
     - +0.297 / +0.043 ns
     - +0.285 / +0.008 ns
   * - Cell area
     - 644,640 um2
     - 645,798 um2
   * - Power: workload, back to back, idle
     - 40.01, 73.99, 20.44 mW
     - 41.00, 75.58, 21.14 mW
   * - Clock and SRAM power on the workload
     - 6.81, 19.56 mW
     - 7.85, 19.56 mW
   * - Tree clock power at the tree stage (``make stage-power``)
     - 5.660 mW
     - 5.790 mW
   * - ``clk`` slow / fast (latest, skew)
     - 2.129 / 0.528, 0.897 / 0.227 ns
     - 2.322 / 0.591, 1.054 / 0.340 ns
   * - ``clk`` mean slow / fast
     - 1.715 / 0.706 ns
     - 1.845 / 0.776 ns
   * - SRAM clock offsets
     - 0.346 to 0.483 ns
     - 0.352 to 0.427 ns
   * - Stage margins: losses of the 200 worst endpoints
     - -0.108, 0.258, 0.214, 0.078 ns (one over)
     - -0.096, -0.212, 0.005, 0.035 ns
   * - Flow against sign-off, slow setup beyond 0.05 ns
     - 31 of 200
     - 0 of 200
   * - Routing room at +0.10
     - none
     - 2 tracks
   * - RC fit within 10%, C / R
     - 60.8% / 72.4%
     - 65.0% / 0.2%
   * - Static IR drop
     - 0.098%
     - 0.140%
   * - Standard cells placed (spares)
     - 37,576 (944)
     - 37,850 (944)
   * - Latency, throughput
     - 16 cycles, 2.0 cycles per header
     - 16 cycles, 2.0 cycles per header

Cells by class on the final layout (``reports/cells.txt``): logic 22,913, registers 4,562, scan 1,045, clock tree
1,871, reset tree 43, hold 780, repair 4,824, ties 245, tie tree 623, spares 944.

Spare flops and their leaves
----------------------------

The tree stage joined 18 spare flops within 150 um and 27 beyond (12,685 um, 857.5 um at most) and grew 9
leaf drivers. On the extracted tree the ECO padded 21 leaves of spare flops and then one more. The spare report
on the final layout, one line a flop (leaf net, its driver, its loads, the wire to the leaf's nearest sink, the
clock at slow and fast, the latest sink), gives every flop within 0.291 ns of the latest sink at slow:

.. code-block:: text

   latest sink 2.3223 ns at slow
   leaf w0_sdfrbp_0: clock_balance_15000176228 from clock_balance_15000176791 (sg13g2_buf_4), 6 loads, wire 60.5 um, slow / fast 2.1726 / 0.8869 ns, qualifies
   leaf w1_sdfrbp_0: clock_balance_15000176228 from clock_balance_15000176791 (sg13g2_buf_4), 6 loads, wire 75.6 um, slow / fast 2.1743 / 0.8884 ns, qualifies
   leaf w2_sdfrbp_0: clock_balance_15000176228 from clock_balance_15000176791 (sg13g2_buf_4), 6 loads, wire 112.7 um, slow / fast 2.1754 / 0.8894 ns, qualifies
   leaf w3_sdfrbp_0: clock_balance_15000276229 from clock_balance_15000276792 (sg13g2_buf_8), 8 loads, wire 556.3 um, slow / fast 2.0696 / 0.8758 ns, qualifies
   leaf w4_sdfrbp_0: clock_balance_15000676233 from clock_balance_15000676796 (sg13g2_buf_8), 7 loads, wire 262.9 um, slow / fast 2.1242 / 0.8963 ns, qualifies
   leaf w5_sdfrbp_0: clock_balance_15000476231 from clock_balance_15000476794 (sg13g2_buf_8), 8 loads, wire 287.1 um, slow / fast 2.0831 / 0.8864 ns, qualifies
   leaf w6_sdfrbp_0: clock_balance_15000576232 from clock_balance_15000576795 (sg13g2_buf_16), 8 loads, wire 259.5 um, slow / fast 2.0790 / 0.8963 ns, qualifies
   leaf w7_sdfrbp_0: clock_balance_15000576232 from clock_balance_15000576795 (sg13g2_buf_16), 8 loads, wire 259.5 um, slow / fast 2.0791 / 0.8964 ns, qualifies
   leaf w8_sdfrbp_0: clock_balance_15000476231 from clock_balance_15000476794 (sg13g2_buf_8), 8 loads, wire 287.1 um, slow / fast 2.0826 / 0.886 ns, qualifies
   leaf w9_sdfrbp_0: clock_balance_15000676233 from clock_balance_15000676796 (sg13g2_buf_8), 7 loads, wire 189.6 um, slow / fast 2.1193 / 0.8925 ns, qualifies
   leaf w10_sdfrbp_0: clock_balance_15000276229 from clock_balance_15000276792 (sg13g2_buf_8), 8 loads, wire 543.8 um, slow / fast 2.0663 / 0.8731 ns, qualifies
   leaf w11_sdfrbp_0: clock_balance_15000776234 from clock_balance_15000776797 (sg13g2_buf_4), 8 loads, wire 164.8 um, slow / fast 2.0635 / 0.8729 ns, qualifies
   leaf w12_sdfrbp_0: clock_balance_15000676233 from clock_balance_15000676796 (sg13g2_buf_8), 7 loads, wire 53.9 um, slow / fast 2.1253 / 0.8974 ns, qualifies
   leaf w13_sdfrbp_0: clock_balance_15000876235 from clock_balance_15000876798 (sg13g2_buf_8), 8 loads, wire 278.1 um, slow / fast 2.0373 / 0.865 ns, qualifies
   leaf w14_sdfrbp_0: clock_balance_15000876235 from clock_balance_15000876798 (sg13g2_buf_8), 8 loads, wire 240.8 um, slow / fast 2.0345 / 0.8629 ns, qualifies
   leaf w15_sdfrbp_0: clock_balance_15000476231 from clock_balance_15000476794 (sg13g2_buf_8), 8 loads, wire 14.7 um, slow / fast 2.0717 / 0.8777 ns, qualifies
   leaf w16_sdfrbp_0: clock_balance_15001176238 from clock_balance_15001176801 (sg13g2_buf_8), 8 loads, wire 209.2 um, slow / fast 2.0908 / 0.8922 ns, qualifies
   leaf w17_sdfrbp_0: clock_balance_15000876235 from clock_balance_15000876798 (sg13g2_buf_8), 8 loads, wire 128.5 um, slow / fast 2.0313 / 0.8605 ns, qualifies
   leaf w18_sdfrbp_0: clock_balance_15001076237 from clock_balance_15001076800 (sg13g2_buf_4), 8 loads, wire 71.3 um, slow / fast 2.0934 / 0.8806 ns, qualifies
   leaf w19_sdfrbp_0: clock_balance_15001076237 from clock_balance_15001076800 (sg13g2_buf_4), 8 loads, wire 36.0 um, slow / fast 2.0957 / 0.8829 ns, qualifies
   leaf w20_sdfrbp_0: clock_balance_15001176238 from clock_balance_15001176801 (sg13g2_buf_8), 8 loads, wire 209.5 um, slow / fast 2.0897 / 0.8913 ns, qualifies
   leaf w21_sdfrbp_0: clock_balance_15001276239 from clock_balance_15001276802 (sg13g2_buf_4), 6 loads, wire 98.7 um, slow / fast 2.0602 / 0.8668 ns, qualifies
   leaf w22_sdfrbp_0: clock_balance_15001176238 from clock_balance_15001176801 (sg13g2_buf_8), 8 loads, wire 147.2 um, slow / fast 2.0909 / 0.8924 ns, qualifies
   leaf w23_sdfrbp_0: clock_balance_15001176238 from clock_balance_15001176801 (sg13g2_buf_8), 8 loads, wire 113.6 um, slow / fast 2.0965 / 0.897 ns, qualifies
   leaf w24_sdfrbp_0: clock_balance_15002076247 from clock_balance_15002076810 (sg13g2_buf_8), 8 loads, wire 274.9 um, slow / fast 2.1116 / 0.895 ns, qualifies
   leaf w25_sdfrbp_0: clock_balance_15001776244 from clock_balance_15001776807 (sg13g2_buf_8), 8 loads, wire 145.6 um, slow / fast 2.1516 / 0.9077 ns, qualifies
   leaf w26_sdfrbp_0: clock_balance_15001576242 from clock_balance_15001576805 (sg13g2_buf_4), 8 loads, wire 74.3 um, slow / fast 2.0767 / 0.8685 ns, qualifies
   leaf w27_sdfrbp_0: clock_balance_15001676243 from clock_balance_15001676806 (sg13g2_buf_4), 6 loads, wire 66.6 um, slow / fast 2.0655 / 0.8622 ns, qualifies
   leaf w28_sdfrbp_0: clock_balance_15001776244 from clock_balance_15001776807 (sg13g2_buf_8), 8 loads, wire 80.0 um, slow / fast 2.1495 / 0.9061 ns, qualifies
   leaf w29_sdfrbp_0: clock_balance_15001776244 from clock_balance_15001776807 (sg13g2_buf_8), 8 loads, wire 27.9 um, slow / fast 2.1234 / 0.8851 ns, qualifies
   leaf w30_sdfrbp_0: clock_balance_15001876245 from clock_balance_15001876808 (sg13g2_buf_4), 7 loads, wire 141.7 um, slow / fast 2.1097 / 0.8775 ns, qualifies
   leaf w31_sdfrbp_0: clock_balance_15002276249 from clock_balance_15002276812 (sg13g2_buf_4), 8 loads, wire 99.1 um, slow / fast 2.1381 / 0.9027 ns, qualifies
   leaf w32_sdfrbp_0: clock_balance_15001776244 from clock_balance_15001776807 (sg13g2_buf_8), 8 loads, wire 56.7 um, slow / fast 2.1176 / 0.8808 ns, qualifies
   leaf w33_sdfrbp_0: clock_balance_15001776244 from clock_balance_15001776807 (sg13g2_buf_8), 8 loads, wire 64.8 um, slow / fast 2.1202 / 0.8828 ns, qualifies
   leaf w34_sdfrbp_0: clock_balance_15002076247 from clock_balance_15002076810 (sg13g2_buf_8), 8 loads, wire 195.2 um, slow / fast 2.1100 / 0.8935 ns, qualifies
   leaf w35_sdfrbp_0: clock_balance_15002076247 from clock_balance_15002076810 (sg13g2_buf_8), 8 loads, wire 195.2 um, slow / fast 2.1096 / 0.8932 ns, qualifies
   leaf w36_sdfrbp_0: clknet_leaf_54_clk from clkbuf_leaf_54_clk (sg13g2_buf_8), 7 loads, wire 64.8 um, slow / fast 2.2471 / 1.0264 ns, qualifies
   leaf w37_sdfrbp_0: clock_balance_15001876245 from clock_balance_15001876808 (sg13g2_buf_4), 7 loads, wire 364.2 um, slow / fast 2.1150 / 0.8818 ns, qualifies
   leaf w38_sdfrbp_0: clknet_leaf_54_clk from clkbuf_leaf_54_clk (sg13g2_buf_8), 7 loads, wire 108.1 um, slow / fast 2.2492 / 1.0281 ns, qualifies
   leaf w39_sdfrbp_0: clknet_leaf_54_clk from clkbuf_leaf_54_clk (sg13g2_buf_8), 7 loads, wire 108.1 um, slow / fast 2.2499 / 1.0287 ns, qualifies
   leaf w40_sdfrbp_0: clock_balance_15002176248 from clock_balance_15002176811 (sg13g2_buf_4), 8 loads, wire 55.4 um, slow / fast 2.0561 / 0.8683 ns, qualifies
   leaf w41_sdfrbp_0: clock_balance_15001776244 from clock_balance_15001776807 (sg13g2_buf_8), 8 loads, wire 56.7 um, slow / fast 2.1191 / 0.8819 ns, qualifies
   leaf w42_sdfrbp_0: clknet_leaf_54_clk from clkbuf_leaf_54_clk (sg13g2_buf_8), 7 loads, wire 64.8 um, slow / fast 2.2459 / 1.0254 ns, qualifies
   leaf w43_sdfrbp_0: clock_balance_15000176228 from clock_balance_15000176791 (sg13g2_buf_4), 6 loads, wire 60.5 um, slow / fast 2.1718 / 0.8863 ns, qualifies
   leaf w44_sdfrbp_0: clock_balance_15001076237 from clock_balance_15001076800 (sg13g2_buf_4), 8 loads, wire 13.8 um, slow / fast 2.0925 / 0.8799 ns, qualifies

Flow against sign-off
---------------------

.. code-block:: text

   corner side flow_worst signoff_worst endpoints mean_diff max_abs_diff beyond judged
   slow max 0.285 0.303 200 -0.017 0.019 0 met
   slow min 0.153 0.221 200 -0.030 0.082 2 listed
   fast max 2.173 2.191 200 -0.056 0.152 61 listed
   fast min 0.008 0.035 200 -0.031 0.041 0 met

``make flow-signoff-split`` on the ten worst slow setup endpoints (all meter state captures): the flow reads
the launch clock 0.004 ns and the capture clock 0.004 ns later than the same timing on the sign-off's SPEF, and
the slack 0.001 ns lower on the mean. Release 1.4's split and the cause are in the record Flow against sign-off
on release 1.4.

Worst paths by class
--------------------

``scripts/path_classes.py`` on the release run's setup slacks at the slow corner, func mode. No endpoint fails.

.. code-block:: text

   # setup endpoints by path class
   class	endpoints	failing	under_0.3	worst_ns	worst_path
   512x64 reads	320	0	0	0.303	u_meter/u_state_sram/u_macro/A_DOUT[14] -> u_meter/state_held[14]$_DFF_P_/D
   256x64 reads	256	0	0	0.745	u_stream_lookup/g_way[2].u_sram/u_macro/A_DOUT[50] -> u_stream_lookup/g_way[2].captured[50]$_DFF_P_/D
   SRAM enables	111	0	0	0.667	u_ctrl/slot_phase$_DFF_PP0_/Q -> u_meter/u_mrd_gate/u_cell/GATE
   SRAM address and data	653	0	0	0.705	u_ctrl/clear_valid$_DFF_PP0_/Q -> u_meter/u_state_sram/u_macro/A_ADDR[0]
   meter update stages	1093	0	0	0.720	u_meter/ref_forwarded$_DFF_P_/Q -> u_meter/upd_committed_parts[59]$_DFF_P_/D
   recovery loop	578	0	0	1.005	u_meter/meter_pass$_DFFE_PP1P_/Q -> u_recovery/mid_timed_out$_DFF_P_/D
   compare and way select	983	0	0	1.206	u_stream_lookup/sel_match[1]$_DFF_P_/Q -> u_filter/chk_stream_id[2]$_DFF_P_/D
   parser and hash key	1167	0	0	0.577	u_hdr_in/head_lower[229]$_DFF_P_/Q -> u_parser/walk_left[1]$_DFF_P_/D
   local time	120	0	0	1.615	u_ctrl/local_time[0]$_DFF_PP0_/Q -> u_ctrl/local_time[30]$_DFF_PP0_/D
   table access read-back	159	0	0	0.411	u_recovery/ver_op[1]$_DFF_P_/Q -> u_ctrl/response_rdata[25]$_DFF_P_/D
   ports	999	0	0	0.901	u_verdict/read_pointer[1]$_DFFE_PP0P_/Q -> res_data[11]
   other	3836	0	0	0.528	u_filter/g_bank[1].captured[34]$_DFF_P_/Q -> u_verdict/g_stage[0].held[52]$_DFF_P_/D

Metal-only trial
----------------

``make spare-trial-signoff`` on release 1.5's routed final layout in the clone: the register
``u_recovery/table_read_done`` copied into cluster w44's spare flop and read through its mux by one load; 4 cells
touched, none added, removed, moved or resized, 9 nets routed again, no antenna violation; the trial's frozen
check PASS (``base_layers``), ``CHECK scan_shift PASS`` on the changed netlist with its bad input caught, and
``EQUIV final PASS`` from reset. The change's pins at slow setup / fast hold: the register's D +2.315 / +0.368 ns
before and +2.260 / +0.377 after, the load +4.377 / +0.697 and +4.313 / +0.758, the spare flop's D +2.258 /
+0.372, the block +0.285 / +0.008 ns on both.

Pictures
--------

``doc/meuse_psfp_135_place.png``, ``_congestion.png``, ``_clock.png``, ``_routed.png`` and ``_spares.png``,
made by ``make picture`` in the release clone and copied from it.

Not run or not met
------------------

* The power goal (40.2 mW) is missed and listed; ``--release`` therefore fails.
* Routing room at +0.10 (2 tracks) and the RC fit miss and are listed.
* Metal fill, stuck-at coverage and SRAM power beyond the kit's typical models are not part of this run.
