Release 1.4
===========

Release 1.4 is the 135 MHz grade laid out again as the tape-out base: the same function, locked bench, limits,
outline, pins and pin order as release 1.3, with 73 spare clusters in the base layers, one bank select in
channel F, channel M and the mouths of S23 and R kept to their own cells, hold repair with a setup floor, and
the SRAM clock offsets trimmed on the extracted route.

One clean clone of commit 4eaef81 ran, in order: ``.ci/run`` with an empty HOME (passed, 788 s); ``make
THREADS=8 signoff`` (release 1.4, 1,719 s), then ``make THREADS=4 -k spare-trial-signoff mouth-demand
clock-insertion power-figures`` (731 s), beside ``make THREADS=4 release-1.3`` (1,774 s); then ``signoff run
signoff/meuse_psfp_135.toml --release`` with its own output folder (779 s), beside ``make THREADS=4
release-1.2`` (1,807 s) and ``make THREADS=4 release-1.1`` (3,269 s). CI replaced the build link with its own
folder, so the build link was made again to an empty folder after it. ``git status`` was empty at the end.
Every release's make run ended with an error, as planned, because own checks listed in ``signoff/pending`` miss.

.. code-block:: text

   make THREADS=8 signoff                                   (release 1.4, 1,719 s)
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  slack        39 of 39 items passed, 80 s
   PASS  frozen       4 of 4 items passed, 147 s
   PASS  clocks       16 of 16 items passed, 230 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  drc          3 of 3 items passed, 1240 s
   PASS  goals        6 of 6 items passed, 0 s
         power_mw: 40.005 (at most 40.2)
         cell_area_um2: 6.4464e+05 (at most 6.55e+05)
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=6.4464e+05 wire_length_um=3.5224e+06 power_mw=40.005 period_ns=7.407
            setup_slack_ns=0.32167 hold_slack_ns=0.057387 timed_endpoints=19875
   SIGNOFF PASS meuse_psfp_135: 32 passed; not applicable: levels, faults
   CHECK clock_tree PASS stage=6_final limits=2.7/0.6 clk.slow=2.129/0.528 clk.fast=0.897/0.227
   CHECK spares PASS stage=6_final clusters=73 flops=45 ties=191 worst_reach=146.1um
   TARGET routing_room PASS value=0 extra=0.10 max_overflow=0
   CHECK stage_margins FAIL endpoints=200 worst=0.297 escaped=1 loss_synthesis=-0.108 loss_place=0.258 loss_cts=0.214 loss_route=0.078
   CHECK flow_signoff FAIL tolerance=0.05 share=0.95 count=200 layout=meuse_psfp_135 rc=signoff
   CHECK rc_fit FAIL nets=500 limit=10.0% within_c=60.8% within_r=72.4%

   signoff run signoff/meuse_psfp_135.toml --release        (779 s)
   SIGNOFF PASS meuse_psfp_135: 32 passed; not applicable: levels, faults

   make THREADS=4 release-1.3                               (1,774 s)
   figures: ... cell_area_um2=6.368e+05 power_mw=39.625 setup_slack_ns=0.11129 hold_slack_ns=0.028961
   SIGNOFF PASS meuse_psfp_release_1_3: 32 passed; not applicable: levels, faults
   TARGET routing_room FAIL value=15 extra=0.10 max_overflow=0

   make THREADS=4 release-1.2                               (1,807 s)
   figures: ... cell_area_um2=6.1908e+05 power_mw=32.483 setup_slack_ns=0.82305 hold_slack_ns=0.063913
   SIGNOFF PASS meuse_psfp_release_1_2: 32 passed; not applicable: levels, faults
   TARGET routing_room FAIL value=517 extra=0.10 max_overflow=0

   make THREADS=4 release-1.1                               (3,269 s)
   SIGNOFF PASS meuse_psfp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS meuse_psfp_gate_open: 32 passed; not applicable: levels, faults

Flow against sign-off on release 1.4:

.. code-block:: text

   corner side flow_worst signoff_worst endpoints mean_diff max_abs_diff beyond judged
   slow max 0.297 0.322 200 -0.022 0.054 31 missed
   slow min 0.183 0.217 200 -0.032 0.079 59 listed
   fast max 2.104 2.098 200 -0.039 0.124 57 listed
   fast min 0.043 0.057 200 -0.015 0.037 0 met

Release 1.3's record, including its flow-against-sign-off table, was reproduced to the last digit. Its room
route now reads 15 tracks, and release 1.2's 517, because the room script takes the wires out before it routes
(record Channel mouths, release 1.4); both earlier figures were read from the ECO's congestion markers.

Before and after
----------------

Release 1.3's figures are its record's, which ``make release-1.3`` reproduced in the same clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Sign-off setup, func, slow / hold, fast
     - +0.111 / +0.029 ns
     - +0.322 / +0.057 ns
   * - Flow on the sign-off's RC, setup slow / hold fast
     - +0.131 / +0.044 ns
     - +0.297 / +0.043 ns
   * - Cell area (goal)
     - 636,798 um2 (650,000)
     - 644,640 um2 (655,000)
   * - Power on the workload (goal)
     - 39.63 mW (40.0)
     - 40.005 mW (40.2)
   * - Cells placed, of them spares
     - 37,219
     - 37,576, 944
   * - ``clk`` insertion / skew, slow
     - 2.151 / 0.520 ns
     - 2.129 / 0.528 ns
   * - ``clk`` insertion / skew, fast
     - 0.880 / 0.232 ns
     - 0.897 / 0.227 ns
   * - SRAM offsets, slow (budget at most)
     - 0.30 to 0.40 ns (0.520)
     - 0.346 to 0.483 ns (0.528)
   * - Clock tree and hold cells
     - 1,574 and 824
     - 1,381 and 1,001
   * - Routing room at +0.10 (wires taken out first)
     - 15 tracks (544 as the old script read it)
     - none
   * - Stage margins, largest losses (0.50, 0.35, 0.15, 0.10)
     - 2.328, 2.099, 0.392, 0.064 ns
     - -0.108, 0.258, 0.214, 0.078 ns
   * - Spare clusters, worst reach
     - none
     - 45 west, 28 channel, 146.1 um
   * - Throughput, latency
     - 2.0 cycles per header, 16 cycles
     - 2.0 cycles per header, 16 cycles

Cells by class on the final layout (``reports/cells.txt``):

.. code-block:: text

   CELLS 6_final logic        23047     230586.7
   CELLS 6_final register      4562     290481.8
   CELLS 6_final scan          1035       9436.7
   CELLS 6_final clock_tree    1381      32642.9
   CELLS 6_final reset_tree      43        624.2
   CELLS 6_final hold          1001      13301.4
   CELLS 6_final repair        4695      48520.7
   CELLS 6_final tie            245       1778.1
   CELLS 6_final tie_tree       623       4724.7
   CELLS 6_final spare          944      12542.9

How it closed
-------------

The three changes were built apart first (records Spare cells of release 1.4, Channel mouths and Stage margins
of release 1.4), each passing its own checks. Together they failed the clock check, the routing room and the
route stage's margin, and drew 41.23 mW:

* The SRAM clock offsets of the filter banks came out at 0.412 and 0.241 ns, with 0.661 ns of skew. The SRAMs
  were hung on their taps after the capture groups were padded, so the wire to the first offset stage came
  late, and routing moved bank 1's SRAM 0.1 ns. The SRAMs now hang on their taps first, and the ECO pads the
  groups again and gives or takes one stage (record Clock check on release 1.4). Hold cells fell from 1,364 to
  844 with the skew.
* The room route overflowed by 10 tracks in S23 and R, where cells of the way read-back mux and repair buffers
  on west nets had joined the channel regions. A guarded channel now takes a cell only where it takes at least
  as many nets off the mouth as it puts on (record Routing room, release 1.4).
* The ECO's offset trim then added a stage to the recovery table's SRAM after the global route, which cost its
  captures 0.148 ns, 0.155 ns against the route stage's margin of 0.10. A stage is now added only where the
  SRAM leads the latest sink by more than 0.57 ns, and the stage margins passed (losses -0.122, -0.242, 0.025,
  0.079 ns).
* That layout drew 40.33 mW against the goal of 40.2. The sign-off's instance power gave the spare flops
  0.27 mW (the plan's estimate was 0.15) and the tree 0.54 mW more than release 1.3's, 0.29 mW of it in 35 more
  leaves and 1.08 mW in the 326 balance buffers. 33 of the 45 spare flops sit behind a balance buffer of their
  own. A ``buf_2`` balance cell was tried (setup +0.063 ns, placement loss 0.586 ns) and dropped. A skew target
  of 0.35 ns before routing, in place of 0.30, gave 1,381 tree cells and 40.005 mW with 0.528 ns of skew at the
  sign-off's slow corner. It costs one stage margin: ``u_meter/mid_buckets[14]`` loses 0.214 ns from the tree
  stage against 0.15 ns. We took the power goal, which the sign-off holds, over the one margin, which stays in
  ``signoff/pending``.

Mouth demand
------------

``make mouth-demand`` counts the nets with a pin in a channel and a pin west of the column, against the
horizontal tracks across the column's west edge between the channel's pin edges on Metal1, Metal3 and Metal5
(free tracks leave out those under the rails). Release 1.3's counts are from its layout, measured with the
same script (record Channel mouths, release 1.4). Release 1.4's are from the global route of the release run
and equal on the final layout.

.. list-table::
   :header-rows: 1

   * - Channel
     - Free tracks
     - Route capacity
     - Nets, release 1.3
     - Nets, release 1.4
   * - S01
     - 411
     - 465
     - 205
     - 271
   * - S23
     - 408
     - 465
     - 270
     - 292
   * - F
     - 411
     - 462
     - 270
     - 243
   * - M
     - 1,233
     - 1,389
     - 774
     - 349
   * - R
     - 1,207
     - 1,335
     - 506
     - 512

F's largest groups are now the filter 0 write data (68 nets) and the bank select's read mux (61), where both
banks' captured words (104) crossed before. M lost the meter's write data (128 nets in and out) and the outputs
of logic that had joined the channel (252 to 7). S01 and S23 gained the way captures that now run west to the
control unit's read-back mux, which stays out of the guarded channel S23, and the room route at +0.10 leaves
no overflow at any mouth.

Spare report
------------

``make spare-report SPARE_STAGE=6_final``:

.. code-block:: text

   clusters, channel: 28
   clusters, west: 45
   cells: sg13g2_a21oi_2 45, sg13g2_antennanp 73, sg13g2_buf_4 73, sg13g2_inv_2 118, sg13g2_mux2_2 73,
          sg13g2_nand2_2 118, sg13g2_nor2_2 118, sg13g2_o21ai_1 45, sg13g2_sdfrbp_1 45, sg13g2_tielo 191,
          sg13g2_xor2_1 45
   outputs: 0 spare cells drive a net
   ties: 191, pins per tie 4:28 5:28 7:45 8:90
   flop spare_w13_sdfrbp_0: clock clk from leaf clkbuf_leaf_47_clk, reset _2970_, scan enable scan_en, chain to ...
   reach: worst 146.1 um, from u_verdict/g_entry[5].held[20]$_DFF_P_ to cluster r3, over 4607 registers and 73 clusters
   CHECK spares PASS stage=6_final clusters=73 flops=45 ties=191 worst_reach=146.1um

The channels take F 4, M 8, R 8, S01 4 and S23 4 clusters, 28 in all against the plan's about 21, because the
registers of M and R fill their channels' height and 10 um of the reach is kept for legalization. The spares
take 12,543 um2 (plan: 11,960 for 66 clusters). ``spare-report-bad`` fails on its case, which leaves 11 west
clusters and one XOR out.

Metal-only trial
----------------

``make spare-trial-signoff`` on a copy of release 1.4's routed final layout (record Spare trial):

.. code-block:: text

   spare trial: cluster w44 at 660.11 906.96 um
   spare trial: register u_recovery\/table_read_done$_DFF_PP0_ (sg13g2_sdfrbpq_1) 12.54 um from spare_w44_sdfrbp_0,
                the nearest of 122 candidates that passes
   spare trial: cells touched 4, added 0, removed 0, moved 0, resized 0
   spare trial: nets touched 5, rerouted 11, cleared after DRT-1231 0
   spare trial: antenna violations 0
   PASS  frozen       1 of 1 items passed, 62 s
   CHECK scan_shift PASS views=6_final chains=9 flops=4607 shortest=90 longest=565 shifted_cycles=2853
   CHECK scan_shift_bad PASS caught case=tests/cases/scan_bypass_flop.txt
   EQUIV final PASS exit=0 (equivalent) seconds=39 ... from_reset=rst_n=0,apb_rst_n=0

The spare flop of cluster w44 takes the D net of ``u_recovery/table_read_done``, which shares its clock, reset
and scan enable trees, and one of that register's two loads (``load_slew72540/A``) now reads the copy through
the cluster's mux, whose select and second input stay tied low. The frozen check keeps ``base_layers`` against
the release's final DEF from a configuration of its own (``eco/spare_trial/spare_trial.toml``). Nothing of the
trial is released. The proof from reset is needed because the copy may power up apart from its register.

Worst paths by class
--------------------

``scripts/path_classes.py`` on the release run's setup slacks at the slow corner, func mode. No endpoint fails
and none is under +0.3 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
     - Worst path
   * - 512x64 reads
     - 320
     - +0.322
     - ``u_meter/u_config_sram`` ``A_DOUT[1]`` to ``config_held[1]``
   * - 256x64 reads
     - 256
     - +1.208
     - way 0 ``A_DOUT[22]`` to its capture register
   * - SRAM enables and MRD gates
     - 111
     - +0.841
     - ``u_filter/chk_valid`` to the recovery MRD gate
   * - SRAM address and data
     - 653
     - +1.272
     - ``u_ctrl/clear_valid`` to the meter state SRAM's ``A_ADDR[8]``
   * - Meter update stages
     - 1,093
     - +0.616
     - ``upd_far`` to ``mid_buckets[15]``
   * - Recovery loop
     - 578
     - +0.976
     - ``upd_far`` to ``mid_timed_out``
   * - Compare and way select
     - 983
     - +1.891
     - ``sel_match[1]`` to ``u_filter/chk_stream_id[7]``
   * - Parser and hash key
     - 1,167
     - +0.712
     - ``u_ctrl/tag0_fields[19]`` to ``p2_truncated``
   * - Local time
     - 120
     - +1.606
     - ``cycle_ns[1]`` to ``local_time[30]``
   * - Table access read-back
     - 159
     - +0.542
     - ``command_addr[13]`` to ``response_rdata[6]``
   * - Ports
     - 1,002
     - +1.008
     - ``hdr_valid`` to the input stage's gate
   * - Other
     - 3,833
     - +0.747
     - ``u_filter/u_bank_select/select`` to ``u_recovery/mrd_kept``

The SRAM address class, where release 1.3's worst path ran into ``A_ADDR[5]`` at +0.356 ns, now starts at
+1.272 ns.

Pictures
--------

``doc/meuse_psfp_135_place.png``, ``_congestion.png``, ``_clock.png``, ``_routed.png`` and
``_spares.png`` (a ring at each spare cluster), made by ``make picture`` on the main build of the released
commit, whose layout equals the clean clone's. Release 1.3's pictures of the same names were replaced.

Not run or missed
-----------------

* Stage margins: one endpoint at the tree stage (0.214 over 0.15 ns), listed. With the tree's skew target at
  0.30 ns every margin held but power missed its goal; we kept the goal.
* Flow against sign-off: 84.5% of the 200 worst setup endpoints at slow within 0.05 ns (95% needed), the flow
  pessimistic. Seen first in the release run, cause not traced, no attempt made; listed.
* RC fit: 60.8% C and 72.4% R, no new method tried; listed.
* Release 1.3 and 1.2 keep their listed misses; their routing room now reads 15 and 517 tracks.
* The spare flops draw 0.27 mW and their leaves about 0.44 mW, against the plan's 0.15 mW. The plan's channel
  count was about 21 and the layout took 28.
* The pictures were made in the main build of the released commit, not in the clean clone.
* The select invariant of the bank select rests on an RTL assertion run in bench builds that no target
  repeats (the verification notes).
* No metal fill, no stuck-at coverage, power on the kit's typical SRAM models.
