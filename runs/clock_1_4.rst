Clock check on release 1.4
==========================

Release 1.4 is the grade with spare clusters, the registered filter bank select on its own clock gate and the
hold repair's setup floor. ``make check-clock`` failed on its integrated layout (build at commit 60ff13e) at
every stage from the clock tree on, with ``clk`` skew 0.661 ns at the slow corner, bank 0's SRAM budget at
0.661 ns and bank 1's offset at 0.241 ns, under the floor of 0.30 ns. We traced the SRAM branches and capture
groups of that build stage by stage, changed the offset step of the tree stage and added a trim to the ECO, and
rebuilt from the clock tree stage with ``make THREADS=4 final``. The figures below come from the seeded build
and from the rebuild at commit 51dc331.

Causes
------

Bank 0's SRAM hangs on ``clknet_leaf_11_clk`` beside its capture gate behind six buf_2 stages. The step of the
tree stage stops once an offset lies within half a stage of the plan, so offsets land anywhere from 0.30 to
0.40 ns. Bank 0 stopped at 0.393 ns, since a seventh stage would have given 0.29 ns. That is within the rule,
and it is not what broke the budget.

The budget broke because the capture groups were padded against a latest sink that moved afterwards. The step
padded the groups before any SRAM pin was hung, against a latest sink of 2.122 ns. Each SRAM's first stage sits
beside the SRAM in the channel, about 500 um east of the gate, so hanging it put that wire on the gate's clock
net. The state group sits behind the buf_4 tap ``clock_tap_172477``, which then drove 514 um to the state SRAM's
first stage. The group lay at 2.008 to 2.022 ns while the others were padded and at 2.275 ns in the finished
tree stage, so it became the latest sink, and every other group's lead grew with it:

.. code-block:: text

   clock offset, round 0: group of u_meter/u_state_sram/u_macro from 2.008 to 2.022 ns, latest sink 2.122, 0 leaves padded
   offset u_filter/g_bank[0].u_sram/u_macro slow: 0.395 ns + spread 0.124 + lead 0.097 = 0.617 ns     (4_cts)

Bank 0's SRAM was the earliest sink of ``clk``, so the tree stage's skew of 0.617 ns is that budget.

The ECO did not take bank 1's offset. The loss is already there after the detailed route (0.343 ns at global
route, 0.244 ns at ``5_2_route``, 0.241 ns at ``5_3_eco``), and the ECO changed no cell on that branch. The
SRAM still had its seven buf_2 stages, and no balance buffer went onto the group. Bank 1's gate and SRAM share
``clknet_leaf_4_clk``, a buf_16 at (638, 586) whose net climbs 600 um to the gates and runs on to the SRAM's
first stage at (1164, 1179). Extraction after the route put the SRAM branch 0.05 ns later on that net and
0.04 ns later over the seven stages than the estimates did. The gate and its group came 0.06 ns earlier with
the shared trunk.

The new bank select gate sits beside the two filter capture gates, and the tree builder hung it at the end of
a branch five buffers deep (its clock pin at 1.54 ns, the select flop at 1.91 ns). It is not a sink, and its
flop is neither the earliest nor the latest, so none of the figures above traces back to it.

Fix
---

* A new setting ``macro_offset_pins_first`` makes the offset step hang every SRAM on its tap, behind its first
  stage, before the groups are padded. The groups and the latest sink are then measured with those wires on the
  taps. The grade sets it. Release 1.3 and older do not, so they take the old order.
* A new procedure ``trim_offset_macros`` in the flow library runs in the grade's ECO on the extracted route,
  ahead of the leaf balance. It pads each capture group again to within ``macro_group_skew`` of the latest
  sink. It then gives each SRAM one stage more where its offset lies above the plan by more than half a stage,
  or one stage less where the offset lies under the floor. A stage is added only where the offset still
  reaches the planned 0.35 ns with it.
* The added stage joins the region of the stage it follows. In a first trial it had no region, the legalizer
  moved it out of channel F, and bank 1's SRAM came 0.26 ns after its group, with setup at -0.44 ns. In a second
  trial a stage added at 0.418 ns left the config SRAM at 0.298 ns, under the floor, which is why a stage must
  now leave the planned offset in hand.

The ECO trim added no stage and took none out in the final build. The padding it does again took the groups'
lead down to 0.054 ns or less.

.. code-block:: text

   CHECK clock_tree PASS stage=6_final limits=2.7/0.6 apb_clk.slow=1.239/0.145 apb_clk.fast=0.498/0.064
     clk.slow=2.303/0.554 clk.fast=0.980/0.283 offset.g_bank[0].u_sram.slow=0.355/0.492
     offset.g_bank[1].u_sram.slow=0.430/0.554 offset.u_config_sram.slow=0.416/0.488
     offset.u_state_sram.slow=0.310/0.481 offset.u_table_sram.slow=0.325/0.336

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Seeded build (60ff13e)
     - Rebuild (51dc331)
   * - ``clk`` slow: insertion, skew (ns)
     - 2.264, 0.661
     - 2.303, 0.554
   * - ``clk`` fast: insertion, skew (ns)
     - 0.946, 0.295
     - 0.980, 0.283
   * - Skew at the tree stage, slow (ns)
     - 0.617
     - 0.504
   * - Bank 0 offset / budget, slow (ns)
     - 0.412 / 0.661
     - 0.355 / 0.492
   * - Bank 1 offset / budget, slow (ns)
     - 0.241 / 0.468
     - 0.430 / 0.554
   * - Meter config offset / budget, slow (ns)
     - 0.344 / 0.532
     - 0.416 / 0.488
   * - Meter state offset / budget, slow (ns)
     - 0.369 / 0.421
     - 0.310 / 0.481
   * - Recovery table offset / budget, slow (ns)
     - 0.344 / 0.357
     - 0.325 / 0.336
   * - Final, slow: setup, hold (ns)
     - +0.170, +0.215
     - +0.256, +0.226
   * - Final, fast: setup, hold (ns)
     - +2.097, +0.046
     - +2.037, +0.042
   * - Stage margins, route loss (ns)
     - 0.109 at ``u_meter/config_held[39]``
     - 0.100 at ``u_meter/state_held[48]``
   * - Clock tree and hold cells, final
     - 1,841 and 1,364
     - 2,005 and 844
   * - Cells and area, no fill or macros (um2)
     - 38,837, 664,555
     - 38,776, 654,763
   * - Global route overflow, router and antenna faults
     - 0, 0, 0
     - 0, 0, 0

``scripts/corner_slacks.tcl`` on the rebuild's final layout, with the sign-off RC, gives +0.2563 ns of setup at
the slow corner and +0.0423 ns of hold at the fast one, the same as the stage log. The clock tree stage had
83 offset buffers against 67, and the ECO's leaf balance added 549 buffers against 416.

Checks run on the rebuild
-------------------------

* ``check-clock``: PASS at ``6_final`` and at 4_cts, 5_1_grt and 5_3_eco. At 5_2_route it fails with a skew
  of 0.627 ns (``u_stream_lookup/g_way[0].captured[35]`` early) and the config offset at 0.299 ns. The ECO is
  there to remove both, as the seeded build's ECO was meant to.
* ``check-clock-bad``: all three cases caught.
* ``check-margins``: FAIL at the route stage, where a loss of 0.100 ns exceeds the margin of 0.10 ns by less
  than the report's rounding. The seeded build lost 0.109 ns there. The worst endpoint is +0.256 ns.
* ``spare-report``: PASS at 3_place and at 6_final (73 clusters, 45 flops, worst reach 146.4 um).
* The sign-off's ``slack``, ``electrical`` and ``clocks`` groups on the final layout:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 68 s
   PASS  electrical   19 of 19 items passed, 68 s
   PASS  clocks       16 of 16 items passed, 161 s
   figures: period_ns=7.407 setup_slack_ns=0.29489 hold_slack_ns=0.040603

Not run
-------

* The rest of the sign-off and the equivalence proofs were not run on the rebuild.
* Power was not measured, and the 164 extra clock tree cells will cost some of it.
* Release 1.3 and older were not rebuilt. We expect their layouts to stay byte-identical, because they set no
  ``macro_offset_pins_first`` and only the grade's ECO calls the trim, but no build has shown it.
* The trim's paths that add or take out a stage have each run in one trial, not in the final build.
