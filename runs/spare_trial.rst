Spare trial on the base of release 1.4
======================================

After tape-out every change to the block must be made in metal alone, on the spare clusters that placement
puts over the west registers and along the channels. Before release 1.4 is released we show on a copy of its
base that such a change can be made, routed and signed off without moving a cell. The base here is the grade's
routed final layout with spares (branch ``spares`` at c8c7ddb, ``build/meuse_psfp_135/6_final.odb``), not yet
the final layout of release 1.4; the lead reruns the targets on that one.

The change
----------

A register R is copied into a spare flop, and one of R's loads reads the copy through the cluster's spare mux.
The function stays as it is:

- The spare flop's D moves from its tie onto R's D net. Both flops sit on the ungated ``clk`` tree (leaves
  ``clknet_leaf_82_clk`` and ``clknet_leaf_83_clk``) and on the same leaf of the core reset tree, and both reset
  to 0, so in functional mode the spare's Q equals R's Q in every cycle after reset.
- The mux keeps S and A1 tied low, so X = A0, and A0 moves from its tie onto the spare's Q. The spare's Q keeps
  its chain load, and its CLK, RESET_B, SCE and SCD stay as they were.
- One functional load of R's Q moves onto a new net driven by the mux's X.

In scan mode the two flops shift different chain bits, so during shift and at the capture edge the moved load
reads the spare's bit where it read R's. The chains themselves are unchanged, which the scan shift check
confirms. Test patterns must be generated again from the changed netlist, because the capture into R's D now
depends on the spare's bit.

The script
----------

``eco/spare_trial/trial.tcl`` picks everything by rule from the database, so the same target serves the final
layout of release 1.4. It stops with an error where it finds no usable structure.

- A west cluster (``spare_w<n>_*``) is usable while its scan flop still has D tied and drives only its chain,
  is clocked from the ``clk`` port through buffers alone, and its mux has A0, A1 and S tied and X unconnected.
  A cluster that an earlier change has used is passed over.
- R is a scan flop with RESET_B (the block's registers are ``sg13g2_sdfrbpq``, whose Q behaves as the spare's
  ``sg13g2_sdfrbp`` Q) whose nearest cluster is a usable west cluster within the spares' reach of 150 um. It must
  be on the ungated ``clk`` tree, on the spare flop's reset and scan enable trees (through buffers and inverter
  pairs), with a movable load on Q. Of the 122 candidates, the one nearest to its spare flop that has a settled D
  is taken. A register whose D comes from another register through buffers and inverters alone (both stages of
  ``u_ctrl/u_request_sync`` among them), or from logic fed by another clock or a port, is passed over, because a
  copy could resolve a different value. 107 of the 122 pass this rule.
- The moved load is the one nearest to the mux among those that reach no scan input and no port through
  buffers and are no macro, clock gate or spare.
- The spares and their tie nets carry dont_touch, which refuses new connections, so it is lifted for the edit
  and set again. The edit runs inside ``global_route -start_incremental`` and ``-end_incremental``, the touched
  nets lose their wires, and ``detailed_route`` routes them. On a stop with DRT-1231 the script clears the nets
  that the message names and routes again, in at most four attempts. That did not occur here, so this path is
  untested.
- The session reads no constraints, so that the router times nothing and adds no cell. The script compares
  every cell's master, place, orientation and status before and after, checks that every net that had wires
  still has them, and fails on any violation in the router's report.

.. list-table:: Cells touched
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Change
   * - ``u_meter/meter_pass$_DFFE_PP1P_`` (R)
     - ``sg13g2_sdfrbpq_2``
     - 652.32, 461.16
     - none of its pins; its D and Q nets change
   * - ``spare_w47_sdfrbp_0``
     - ``sg13g2_sdfrbp_1``
     - 650.88, 468.72
     - D from ``spare_w47_low_2`` to ``u_meter/_14103_`` (R's D)
   * - ``spare_w47_mux2_0``
     - ``sg13g2_mux2_2``
     - 657.12, 472.50
     - A0 from ``spare_w47_low_2`` to ``net35670`` (spare Q), X on the new ``spare_w47_mux2_0_x``
   * - ``u_meter/_28216_``
     - ``sg13g2_nand2b_1``
     - 664.80, 457.38
     - B from ``_2334_`` (R's Q, 6 loads) to ``spare_w47_mux2_0_x``

R lies 8.52 um from the spare flop, and cluster ``w47`` is centred at 655.70, 471.08 um. The moved NAND feeds
the OR-AND-invert (``u_meter/_28217_``) that makes R's own D, so R now holds its value through the copy. Five nets were touched
(``_2334_``, ``u_meter/_14103_``, ``spare_w47_low_2``, ``net35670``, ``spare_w47_mux2_0_x``). The router also
moved two neighbours, the reset leaf ``net44812`` that both flops share and ``u_meter/_13639_``, so 7 nets
were rerouted. The detailed route left 3 shorts on Metal2 after its first pass and none after the second, and
``check_antennas`` found none.

To see that a used cluster is left alone, we ran the script once more by hand on the trial's own layout. It
passed over ``w47`` (flop D not tied, mux A0 not tied, mux X in use, flop Q not on its chain alone) and made
the same change on cluster ``w18`` with ``u_ctrl/state[2]``, again with no cell changed. That layout was not
kept.

Sign-off and own checks
-----------------------

``make spare-trial`` writes ``build/meuse_psfp_135_spare_trial/6_final.{odb,def,v}``, copies the release's
synthesis there, since the RTL is unchanged, and merges the GDS with the flow's ``make gds``.
``make spare-trial-signoff`` then runs the frozen check alone with ``eco/spare_trial/spare_trial.toml``, whose
start is the release's ``6_final.def`` with ``keep = ["base_layers"]``. The frozen check reads only the two
DEFs; the GDS and the synthesized netlist named in the configuration are not read by it.

.. code-block:: text

   signoff run eco/spare_trial/spare_trial.toml --only frozen --out build/signoff_spare_trial
   PASS  frozen       1 of 1 items passed, 52 s
   SIGNOFF PARTIAL spare_trial (not signed off): 1 passed; not run: lock, design, bench, ...
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7   (report.json)

   make BUILD_DIR=build/meuse_psfp_135_spare_trial SCAN_STAGE=6_final check-scan check-scan-bad
   CHECK scan_shift PASS views=6_final chains=9 flops=4610 shortest=90 longest=565 shifted_cycles=2853 assertion_failures=0
   CHECK scan_shift_bad PASS caught case=tests/cases/scan_bypass_flop.txt views=6_final_bad failures=276 assertion_failures=0

   equiv-final on the changed netlist, from reset (part of spare-trial-signoff)
   EQUIV final PASS exit=0 (equivalent) seconds=34 outputs=109 macro_pins=2548 registers=4713/4664
     constants=scan_en=0,scan_mode=0 from_reset=rst_n=0,apb_rst_n=0 control_rule=off

The proof that the project runs on a final netlist claims that every power-up of the netlist acts as one of
the RTL. On the release's netlist it passed in 8 s. On the changed one it gave no answer after 368 s (exit 2,
"no relation between the registers was found"), as expected, because the copy and R may power up apart and
agree only from reset. The trial's target therefore proves from reset, with ``rst_n`` and ``apb_rst_n`` held
low for 4 ticks (``EQUIV_RESETS``). As a damaged case we tied the spare's D low again in a copy of the netlist,
so that the moved load reads 0. The proof from reset gave no answer there after 536 s (exit 2), which the
target counts as a failure, so the damaged copy did not pass, though it was not refuted either. The damaged
case was run by hand and has no target.

Scan capture and its damaged cases were run by hand on the changed netlist as well (``check-scan-capture``,
``check-scan-capture-bad`` with the same ``BUILD_DIR`` and ``SCAN_STAGE``):

.. code-block:: text

   CHECK scan_capture PASS views=6_final chains=9 flops=4610 longest=565 patterns=256 bits=1180160
     judged=1095104 unknown=85056 unknown_flops=576 captured=311657 held=868503 reset=0 crossed=46
     clocked_flops=4362 closed_gates=7 both=4610 cycles=145205 assertion_failures=0
   CHECK scan_capture_bad PASS caught case=tests/cases/scan_capture_broken_chain.txt ... failures=37726
   CHECK scan_capture_bad PASS caught case=tests/cases/scan_capture_stuck_enable.txt ... failures=326

Timing
------

``make spare-trial-timing`` times the release's and the trial's layouts on the flow's extraction in the
functional mode, in a session each. Slack is in ns, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Point
     - Release setup
     - Release hold
     - Trial setup
     - Trial hold
   * - R's D
     - 0.833
     - 0.348
     - 0.784
     - 0.337
   * - Through the moved pin (``_28216_/B``)
     - 5.800
     - 0.354
     - 5.906
     - 0.337
   * - Spare flop's D
     - tied
     - tied
     - 0.779
     - 0.338
   * - Block, worst
     - 0.056
     - 0.046
     - 0.056
     - 0.046

R's D net now also drives the spare's D pin, which costs its path 0.049 ns. The block's worst paths are those
of the release.

Run times
---------

With ``THREADS=4``: the script 3 s in the layout tool (``make spare-trial`` with the GDS 18 s),
``make spare-trial-signoff`` 109 s (the frozen check 52 s, the scan shift checks and the proof from reset the
rest), ``make spare-trial-timing`` 30 s. By hand, the proof from any power-up took 368 s, the damaged case
536 s, scan capture 34 s and its damaged cases 61 s.

Not done
--------

- No other sign-off check ran on the trial: routing, antenna, DRC and LVS on the GDS, timing and electrical
  limits at the sign-off's corners, equiv and rtl. The router's own report and ``check_antennas`` are clean,
  and the slew and load of R's D driver with its new pin were not checked.
- The trial ran on the grade's current layout with spares, not on the final layout of release 1.4.
- Whether the moved load leaves the functional coverage of the bench as it was was not looked at; the bench
  was not run on the changed netlist.
