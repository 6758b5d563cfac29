Release 1.3 trials
==================

The runs that set up the 135 MHz grade before its own layout: the flow's timing against the sign-off's on
release 1.2's layout, release 1.2's layout timed at 7.407 ns, a trial clock tree with the SRAM offset on release
1.2's placement, and the first global routes of the grade. Layout runs used 8 threads, or 4 where two ran side by
side.

Flow against sign-off on release 1.2
------------------------------------

Release 1.2's final layout timed by ``scripts/corner_slacks.tcl`` (func mode as signed off, scan controls held
low) and compared with the sign-off's own endpoint slacks of its release run by ``scripts/flow_signoff.py``,
over the sign-off's 200 worst endpoints of each corner and side. ``nominal`` is the flow's extraction as release
1.2 used it, ``sign-off RC`` the same extraction with its capacitance scaled by 1.12 at slow and 0.88 at fast,
which the grade's settings turn on (``signoff_rc``).

.. list-table::
   :header-rows: 1

   * - Corner and side
     - Sign-off worst (ns)
     - Flow, nominal
     - Flow, sign-off RC
     - Sign-off RC: mean and largest difference, beyond 0.05 ns
   * - slow, setup
     - +0.823
     - +1.139
     - +0.783
     - -0.020, 0.284, 9 of 200
   * - slow, hold
     - +0.274
     - +0.245
     - +0.241
     - -0.022, 0.066, 7 of 200
   * - fast, setup
     - +3.344
     - +3.305
     - +3.318
     - -0.049, 0.124, 46 of 200
   * - fast, hold
     - +0.064
     - +0.056
     - +0.060
     - -0.005, 0.035, 0 of 200

With the sign-off's RC the flow's worst setup at slow is 0.040 ns below the sign-off's and its worst hold at
fast 0.004 ns, against 0.316 ns too optimistic on the nominal extraction. We state the agreement as 0.05 ns in
the worst slack of setup at slow and hold at fast, and at 95% of the 200 worst endpoints; ``make flow-signoff``
holds a layout to it and ``make flow-signoff-bad`` must fail on the nominal extraction, which it does (+0.316 ns,
15 endpoints beyond). The remaining differences are the timers': the sign-off's SPEF read by the flow's timer
gives the same spread (worst setup +0.651 ns, mean -0.028 ns), so they are not the extraction. The largest are
``u_parser/p2_truncated`` (flow 0.284 ns worse) and ``u_ctrl/response_rdata`` (flow up to 0.100 ns better).

Release 1.2's layout at 7.407 ns
--------------------------------

``signoff run signoff/meuse_psfp_135.toml --only timing -D layout=build/meuse_psfp_release_1_2 --out
build/signoff/t135_on_12``::

   FAIL  slack        38 of 39 items passed, 66 s
         fail setup/func/slow_1p08V_125C: -0.46494 ns (at least 0), u_filter/g_bank[1].captured[32]$_DFF_P_/Q to
         u_meter/u_mrd_gate/u_cell/GATE; 166 of 9815 endpoints miss, by 8.409 ns in all
   figures: period_ns=7.407 setup_slack_ns=-0.46494 hold_slack_ns=0.063913

``scripts/path_classes.py`` on that run's endpoint slacks gave the class table in the plan's section on the
grade: 154 endpoints of the 512x64 reads (worst -0.130 ns), 7 SRAM enables and MRD gates (-0.465 ns), 4 table
read-backs (-0.157 ns) and 1 parser path (-0.051 ns). The meter update stages held +0.039 ns and the recovery loop
+0.254 ns.

Trial tree with the SRAM offset
-------------------------------

The grade's clock tree stage run on release 1.2's placed database (``3_place.odb`` copied to a scratch folder,
settings of ``flow/meuse_psfp_135``), then ``scripts/clock_check.tcl`` on it, estimated wires. Four attempts led
to the committed scheme:

* Capture groups balanced only within themselves: the meter groups spread 0.21 to 0.23 ns and other sinks lay up
  to 0.28 ns after them, so the budgets reached 0.729 ns.
* Groups padded towards the latest sink on every round: the padding chased its own overshoot and clk reached
  2.876 ns.
* The latest sink fixed before the padding, offsets of 0.40 ns in buf_2 stages: budgets of 0.58 to 0.65 ns.
* Offset 0.35 ns, groups padded with the balance buffer to within 0.075 ns of the latest sink, measured on
  legal positions:

::

   clk slow: 4478 pins, latency 1.933 to 2.497 ns, skew 0.564 ns
   offset u_filter/g_bank[0].u_sram/u_macro slow: 0.301 ns + spread 0.106 + lead 0.112 = 0.519 ns
   offset u_filter/g_bank[1].u_sram/u_macro slow: 0.357 ns + spread 0.126 + lead 0.009 = 0.492 ns
   offset u_meter/u_config_sram/u_macro slow: 0.342 ns + spread 0.144 + lead 0.072 = 0.558 ns
   offset u_meter/u_state_sram/u_macro slow: 0.306 ns + spread 0.079 + lead 0.179 = 0.564 ns
   offset u_recovery/u_table_sram/u_macro slow: 0.364 ns + spread 0.083 + lead 0.000 = 0.447 ns
   CHECK clock_tree PASS stage=4_cts limits=2.7/0.6 ... clk.slow=2.497/0.564 clk.fast=0.991/0.231

One of the scratch runs lost the layout tool's hook (its environment was not exported) and built the tree
without the skew bound; those figures were thrown away.

First layouts of the grade
--------------------------

Each row is one flow run of the grade to the global route or to the final layout, judged at the global route
(overflow, setup) and on the final layout with the clock check and the flow's timing on the sign-off's RC.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and change
     - Global route
     - Final (flow, slow setup / fast hold)
     - Finding
   * - baseline
     - release 1.2's RTL, grade settings as release 1.2's
     - 274 tracks over, east corridor
     - not routed
     - repair split the way compare key's nets, whose routes between S01 and S23 filled the 14.4 um corridor
   * - G3 only
     - enables from registers
     - 11 tracks, channel M's mouth
     - not routed
     - the G3 nets cross channel M's mouth
   * - G3, corridor 21.6 um, rows beside the column at 30%
     - 
     - 0, +0.141 ns
     - -0.451 / -0.013 ns
     - the ECO's leaf balance padded the offset SRAMs, since it had missed them by name, and they ended 0.06
       to 0.23 ns after their capture registers
   * - G3 and G4, mouths at 25%
     - 
     - 0, +0.191 ns
     - +0.203 / +0.050 ns; sign-off alone (timing): +0.210 / +0.047 ns
     - clk reached 3.038 ns at slow, over the 2.7 ns limit: on estimates at the sign-off's slow RC the
       ``buf_4`` tree was up to 10 deep
   * - ``buf_8`` and ``buf_16`` tree, rows beside the column at 25%
     - 
     - 0, +0.002 ns
     - +0.077 / +0.039 ns; sign-off (whole): +0.103 / +0.047 ns
     - clk 2.405/0.599 ns; the sign-off failed only on a clock leaf driving 9 (two SRAM taps on one leaf)
       and on the power and area goals (41.12 mW, 654,550 um2)
   * - taps one level up
     - 
     - 4 tracks, top of channel M's mouth
     - not routed
     - the tap brought a clock wire from the west region through the mouth's band
   * - taps behind a buffer beside the gate
     - 
     - 1 track, same gcell row
     - +0.015 / +0.043 ns, after the detailed route was let start on up to 4 tracks
     - the meter configuration SRAM 0.296 ns ahead, 0.004 ns short of the check's floor
   * - clock gate lead 0.9 ns before the tree
     - 
     - 0
     - +0.131 / +0.044 ns (6 threads, the helper's build)
     - the gate enables leave the 200 worst endpoints

A trim of the SRAM offsets after the ECO's routed edits was tried once and taken out: its stage was placed
500 um from the pin and the state SRAM ended 0.56 ns late.
