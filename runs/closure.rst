Closure
=======

Layout of commit 154d165, built by make with 4 threads. It is the layout of issue 7's closure:
channel mouths cleared for the global route, planned reset trees, the clock gates' drive buffers kept in their
channels, and an ECO stage on the routed database. The whole sign-off of the layout of commit 4a7e204 failed
its electrical check on two state SRAM inputs (up to 0.60 ns against 0.5952 ns at the slow corner), so the ECO
stage also repairs slew on extracted wires and gives each SRAM input driven from over 400 um away a buffer beside
its pin (301 inputs). The figures below are of the layout with these changes.

Cause and fix
-------------

The global route of the first full pass overflowed by 2,408 tracks at the mouths of channels M and R. We
counted the nets that cross each mouth in the route guides. Mouth M carried 1,007 for an interface of about 300
SRAM pins. Over 300 of them were inverters and buffers that region growth had pulled into the channel because a
capture register drove them, and whose loads all lay west of it: each crossed beside the register's own net. A
joined cell now leaves its region again where it puts more nets on the mouth than it takes off (286 cells). The
other overflow came from the grid and pin access: via stacks of the TopMetal1 straps next to the mouths, SRAM
pin edges a few tenths of a micron past a gcell line, so that the gcell of the pins counted as closed, and
wires between the way channels squeezed into the 10 um margin east of the strips. The rows within 80 um west of
each mouth are now held to half density, each pin edge lies 0.5 um inside a gcell line, a 14.4 um corridor runs
east of the strips, and the global route keeps every Metal3 to Metal5 track (Metal2 keeps 80%). Without the
wires that these changes freed, the mouths need their horizontal tracks in full.

The verdict's thirteen clock gates stand in channel R. The legalizer had moved their drive buffers out of the
channel, so each gate drove 0.1 pF and its registers came 0.6 ns late (2.82 ns insertion). The drive buffer now
joins the gate's region. The leaf balance also counts the SRAM clock pins, and the ECO stage runs it again on
extraction, since the estimates put whole branches up to 0.3 ns late.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Row halo (first pass)
     - Closure
   * - Global-route overflow (tracks)
     - 2,408
     - 0
   * - Nets across mouths M / R / S01 / S23 / F
     - 1,007 / 685 / 260 / 275 / 265
     - 743 / 611 / 253 / 287 / 221
   * - Setup, slow, flow extraction (ns)
     - +1.033
     - +1.102
   * - Hold, fast, flow extraction (ns)
     - +0.061
     - +0.051
   * - clk insertion slow / fast (ns)
     - 2.37 / 1.03
     - 2.32 / 1.06
   * - clk skew slow / fast (ns)
     - 0.567 / 0.240
     - 0.465 / 0.282
   * - apb_clk skew slow / fast (ns)
     - 0.142 / 0.070
     - 0.103 / 0.047
   * - Core reset depth (buffers)
     - 20
     - 2
   * - Detailed route time
     - about 6 minutes
     - 30 s

The clk figures of both columns come from ``make check-clock``, which now counts the SRAM clock pins too.

Cells by class
--------------

From ``make cells``. Registers are the scan flops. Scan is the enable tree and the chain-end gates. Repair is
what the placement's timing-driven repair, ``repair_design`` and ``repair_timing`` add for setup, slew and
fanout, and the port buffers.

.. list-table::
   :header-rows: 1

   * - Class
     - Placement
     - Clock tree
     - Global route
     - Route
     - ECO
     - Final
   * - logic
     - 19,835
     - 19,835
     - 19,835
     - 19,835
     - 19,835
     - 19,835
   * - registers
     - 4,547
     - 4,547
     - 4,547
     - 4,547
     - 4,547
     - 4,547
   * - scan
     - 2,166
     - 2,217
     - 2,261
     - 2,261
     - 2,261
     - 2,261
   * - clock tree
     - 54
     - 2,377
     - 2,377
     - 2,377
     - 2,385
     - 2,385
   * - reset tree
     - 36
     - 36
     - 36
     - 36
     - 36
     - 36
   * - hold
     - 18
     - 1,617
     - 2,833
     - 2,833
     - 2,850
     - 2,850
   * - repair
     - 5,840
     - 5,924
     - 5,959
     - 5,965
     - 6,266
     - 6,266
   * - ties
     - 1,861
     - 1,861
     - 1,861
     - 1,861
     - 1,861
     - 1,861
   * - fill
     - 0
     - 0
     - 0
     - 0
     - 0
     - 105,815
   * - macros
     - 9
     - 9
     - 9
     - 9
     - 9
     - 9

Of the 6,266 repair cells, 301 are the ECO's buffers at SRAM inputs and 3,418 are named ``rebuffer``. They come from the repair that timing-driven placement
runs inside itself, on the long wires along the 784 um SRAM pin edges. A trial without it (``global_placement
-keep_resize_below_overflow 0``) had the repair after placement add 3,132 buffers in 1,842 nets, and the global
route overflowed by 3,721 tracks, so it stays. The repair's rule for nets into or over the SRAMs touched 39 to
172 nets a stage. Buffers in chains of two or more fell from 3,955 to 2,879, most of them hold delay.

Worst paths
-----------

From ``make paths``, on the flow's extraction. Skew is the capture clock's latency less the launch clock's: a
negative skew costs setup, a positive one costs hold.

.. code-block:: text

   setup at slow
       1.102 ns  skew -0.400 ns  u_meter/config_held[36] -> u_meter/upd_excess_parts[52]
       1.106 ns  skew -0.253 ns  u_filter/g_bank[0].u_sram/u_macro -> u_filter/g_bank[0].captured[0]
       1.107 ns  skew -0.253 ns  u_filter/g_bank[0].u_sram/u_macro -> u_filter/g_bank[0].captured[2]
       1.109 ns  skew -0.253 ns  u_filter/g_bank[0].u_sram/u_macro -> u_filter/g_bank[0].captured[9]
       1.109 ns  skew -0.253 ns  u_filter/g_bank[0].u_sram/u_macro -> u_filter/g_bank[0].captured[11]
   hold at fast
       0.051 ns  skew +0.089 ns  hdr_data[52] -> u_hdr_in/head_upper[52]
       0.051 ns  skew +0.090 ns  hdr_data[88] -> u_hdr_in/head_upper[88]
       0.052 ns  skew +0.093 ns  hdr_data[85] -> u_hdr_in/head_upper[85]
       0.052 ns  skew +0.086 ns  hdr_data[29] -> u_hdr_in/head_upper[29]
       0.052 ns  skew +0.090 ns  hdr_data[55] -> u_hdr_in/head_upper[55]

Clock tree by branch
--------------------

The tree is built to 0.30 ns of skew on placement estimates (``clock_skew_target``) and balanced again to
0.40 ns on extraction in the ECO stage (``eco_skew_target``), which leaves 0.135 ns of the 0.6 ns limit in hand.
Extraction differs from the estimates by up to 0.3 ns a branch, so the second balance is where the skew is set.
From ``make clock-branches``, registers only (the SRAM clock pins are in ``check-clock``), in ns:

.. list-table::
   :header-rows: 1
   :widths: 40 8 13 13 13 13

   * - Branch (clock gate, or the root)
     - Registers
     - Slow earliest
     - Slow latest
     - Slow spread
     - Fast spread
   * - ``u_meter/u_far_gate`` (clk)
     - 31
     - 1.904
     - 1.911
     - 0.008
     - 0.003
   * - ``u_parser/u_walk_gate`` (clk)
     - 32
     - 1.931
     - 1.940
     - 0.009
     - 0.004
   * - ``u_filter/u_gate_gate`` (clk)
     - 64
     - 1.943
     - 1.948
     - 0.005
     - 0.002
   * - ``u_hdr_in/u_upper_gate`` (clk)
     - 257
     - 1.923
     - 1.962
     - 0.039
     - 0.015
   * - ``u_hdr_in/u_spare_gate`` (clk)
     - 259
     - 1.884
     - 1.975
     - 0.091
     - 0.045
   * - ``u_ctrl/u_timeout_gate`` (clk)
     - 13
     - 1.972
     - 1.977
     - 0.005
     - 0.002
   * - ``u_ctrl/u_response_gate`` (clk)
     - 33
     - 1.944
     - 1.982
     - 0.038
     - 0.014
   * - ``u_ctrl/u_cycle_gate`` (clk)
     - 12
     - 1.988
     - 1.998
     - 0.010
     - 0.004
   * - ``u_hdr_in/u_lower_gate`` (clk)
     - 259
     - 1.858
     - 1.998
     - 0.140
     - 0.047
   * - ``u_ctrl/u_tag0_gate`` (clk)
     - 20
     - 1.999
     - 2.008
     - 0.009
     - 0.004
   * - ``u_ctrl/u_tag1_gate`` (clk)
     - 20
     - 1.997
     - 2.009
     - 0.011
     - 0.005
   * - ``u_stream_lookup/u_cmp_gate`` (clk)
     - 167
     - 1.869
     - 2.011
     - 0.142
     - 0.062
   * - ``u_meter/u_mid_gate`` (clk)
     - 115
     - 1.987
     - 2.019
     - 0.032
     - 0.013
   * - ``u_parser/u_hash_gate`` (clk)
     - 135
     - 1.910
     - 2.022
     - 0.112
     - 0.044
   * - ``u_filter/u_chk_gate`` (clk)
     - 86
     - 1.898
     - 2.024
     - 0.126
     - 0.058
   * - ``u_recovery/u_mid_gate`` (clk)
     - 121
     - 1.976
     - 2.025
     - 0.049
     - 0.020
   * - ``root:clk`` (clk)
     - 159
     - 1.863
     - 2.029
     - 0.166
     - 0.099
   * - ``u_ctrl/u_read_staging_gate`` (clk)
     - 32
     - 1.889
     - 2.029
     - 0.140
     - 0.059
   * - ``u_recovery/u_mrd_gate`` (clk)
     - 29
     - 1.957
     - 2.042
     - 0.086
     - 0.044
   * - ``u_meter/u_ref_gate`` (clk)
     - 34
     - 2.028
     - 2.051
     - 0.023
     - 0.010
   * - ``u_meter/u_upd_gate`` (clk)
     - 305
     - 1.923
     - 2.055
     - 0.132
     - 0.056
   * - ``u_recovery/u_upd_gate`` (clk)
     - 29
     - 1.923
     - 2.055
     - 0.132
     - 0.055
   * - ``u_stream_lookup/g_way[1].u_capture_gate`` (clk)
     - 64
     - 1.994
     - 2.055
     - 0.062
     - 0.027
   * - ``u_meter/u_mrd_gate`` (clk)
     - 59
     - 1.922
     - 2.057
     - 0.135
     - 0.047
   * - ``u_verdict/g_entry[7].u_gate`` (clk)
     - 55
     - 1.959
     - 2.069
     - 0.110
     - 0.046
   * - ``u_recovery/u_write_data_gate`` (clk)
     - 64
     - 1.978
     - 2.072
     - 0.094
     - 0.036
   * - ``u_stream_lookup/g_way[0].u_capture_gate`` (clk)
     - 64
     - 1.910
     - 2.081
     - 0.170
     - 0.078
   * - ``u_stream_lookup/g_way[2].u_capture_gate`` (clk)
     - 64
     - 1.943
     - 2.084
     - 0.141
     - 0.059
   * - ``u_verdict/g_entry[3].u_gate`` (clk)
     - 55
     - 1.980
     - 2.084
     - 0.104
     - 0.038
   * - ``u_filter/g_bank[0].u_capture_gate`` (clk)
     - 64
     - 1.950
     - 2.089
     - 0.139
     - 0.069
   * - ``u_parser/u_p2_gate`` (clk)
     - 415
     - 1.927
     - 2.090
     - 0.163
     - 0.084
   * - ``u_stream_lookup/g_way[3].u_capture_gate`` (clk)
     - 64
     - 2.004
     - 2.092
     - 0.087
     - 0.037
   * - ``u_verdict/g_entry[0].u_gate`` (clk)
     - 55
     - 2.018
     - 2.092
     - 0.073
     - 0.023
   * - ``u_meter/u_ver_gate`` (clk)
     - 79
     - 2.028
     - 2.093
     - 0.065
     - 0.029
   * - ``u_ctrl/u_command_gate`` (clk)
     - 47
     - 1.960
     - 2.096
     - 0.136
     - 0.059
   * - ``u_verdict/g_entry[4].u_gate`` (clk)
     - 55
     - 1.968
     - 2.100
     - 0.132
     - 0.042
   * - ``u_recovery/u_ver_gate`` (clk)
     - 142
     - 1.976
     - 2.105
     - 0.128
     - 0.057
   * - ``u_verdict/g_entry[5].u_gate`` (clk)
     - 55
     - 1.994
     - 2.105
     - 0.111
     - 0.047
   * - ``u_filter/g_bank[1].u_capture_gate`` (clk)
     - 64
     - 2.000
     - 2.107
     - 0.106
     - 0.052
   * - ``u_verdict/g_stage[2].u_gate`` (clk)
     - 54
     - 2.057
     - 2.114
     - 0.057
     - 0.026
   * - ``u_verdict/g_entry[9].u_gate`` (clk)
     - 55
     - 1.981
     - 2.122
     - 0.141
     - 0.056
   * - ``u_ctrl/u_staging_gate`` (clk)
     - 32
     - 2.080
     - 2.125
     - 0.045
     - 0.016
   * - ``u_verdict/g_entry[1].u_gate`` (clk)
     - 55
     - 2.008
     - 2.127
     - 0.119
     - 0.038
   * - ``u_verdict/g_stage[0].u_gate`` (clk)
     - 54
     - 2.002
     - 2.130
     - 0.128
     - 0.054
   * - ``u_verdict/g_entry[6].u_gate`` (clk)
     - 55
     - 1.984
     - 2.131
     - 0.146
     - 0.055
   * - ``u_meter/u_write_data_gate`` (clk)
     - 64
     - 2.000
     - 2.133
     - 0.133
     - 0.056
   * - ``u_verdict/g_stage[1].u_gate`` (clk)
     - 54
     - 2.003
     - 2.144
     - 0.141
     - 0.061
   * - ``u_recovery/u_far_gate`` (clk)
     - 64
     - 2.096
     - 2.145
     - 0.049
     - 0.022
   * - ``u_meter/u_state_capture_gate`` (clk)
     - 64
     - 2.049
     - 2.197
     - 0.148
     - 0.109
   * - ``u_verdict/g_entry[8].u_gate`` (clk)
     - 55
     - 1.999
     - 2.212
     - 0.212
     - 0.079
   * - ``u_verdict/g_entry[2].u_gate`` (clk)
     - 55
     - 2.045
     - 2.260
     - 0.215
     - 0.092
   * - ``u_recovery/u_table_capture_gate`` (clk)
     - 64
     - 2.092
     - 2.267
     - 0.174
     - 0.050
   * - ``u_meter/u_config_capture_gate`` (clk)
     - 64
     - 2.084
     - 2.323
     - 0.239
     - 0.191
   * - ``root:apb_clk`` (apb_clk)
     - 11
     - 1.151
     - 1.154
     - 0.003
     - 0.002
   * - ``u_apb/u_request_gate`` (apb_clk)
     - 47
     - 1.220
     - 1.239
     - 0.019
     - 0.006
   * - ``u_apb/u_response_gate`` (apb_clk)
     - 32
     - 1.216
     - 1.255
     - 0.039
     - 0.015

What failed or went unchecked
-----------------------------

* ``check-rc`` fails: 31% (C) and 24% (R) of the 500 nets are within 10%. See ``signoff/pending``.
* ``check-margins`` fails on synthesis, which loses 1.98 ns against its 0.60 ns margin. The derived margins
  (2.00, 0.25, 0.05 and 0.05 ns) left 9 tracks of global-route overflow in a trial build and were not taken.
* The overflow is zero on this build, but trials with small changes to the floorplan or margins ended with 2
  to 18 tracks, so the mouths have little room to spare.
