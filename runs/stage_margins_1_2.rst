Stage margins of release 1.2
============================

``make margin-breakdown LAYOUT=meuse_psfp_release_1_2 BREAKDOWN_FROM=...`` at commit 3ea5607, with
``BREAKDOWN_FROM`` naming release 1.2's complete build of the main tree, which was only read. It took 32 s
at 4 threads. Each layout stage is loaded and timed as ``scripts/endpoint_slacks.tcl`` does, and the
synthesized netlist is timed with synthesis' own estimate of the wires. At all 200 endpoints of the margin
check, every stage's worst slack matched the margin files to 0.1 ps, so the paths below are the ones that the
check saw. The check on this build reports losses of 1.415 ns from synthesis and 1.536 ns from placement
against margins of 0.50 and 0.35 ns (review finding T2).

Cause
-----

Both large losses are at clock gating checks, the ``GATE`` pins of the MRD clock gates of the meter and the
recovery. The loss is in the clock. Before the tree every clock is ideal, so a gate's ``CLK`` pin and the
register that launches its enable both arrive at 0. On the tree the gate sits two buffers below the root, at
0.627 ns, while the launching register (``u_filter/g_bank[1].captured[32]``) sits behind the filter's capture
gate, its drive buffer and four levels of its own tree, at 2.159 ns. The gate's pin therefore leads its enable
by 1.53 ns, and 1.488 ns of the meter gate's 1.536 ns placement loss is that lead less the pessimism removed.
The data path accounts for the other 0.05 ns. The final path, from ``paths.txt``::

   worst at 6_final: u_filter/g_bank[1].captured[32]$_DFF_P_ -> u_meter/u_mrd_gate/u_cell/GATE, slack 1.139,
     launch 2.159, capture 0.627, setup 0.181
     launch_cell    0.240  u_filter/g_bank[1].u_capture_gate/u_cell/GCLK (sg13g2_slgcp_1)
     launch_cell    0.136  gate_drive_1144732/X (sg13g2_buf_8) added gate_drive
     launch_cell    0.202  clkbuf_leaf_4_u_filter__0130_/X (sg13g2_buf_8) added clkbuf
     cell           0.882  u_filter/g_bank[1].captured[32]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     ...
     capture_cell   0.236  clkbuf_leaf_2_clk/X (sg13g2_buf_8) added clkbuf
     capture_net    0.017  u_meter/u_mrd_gate/u_cell/CLK (sg13g2_slgcp_1)

It holds for the clock gates in general, not only these two. 52 of the 54 gate enables lose 0.77 to 1.95 ns
from placement to extraction, and where a register launches the enable the gate leads it by 0.74 to 1.53 ns.
Only the two MRD gates have little enough slack to be among the 200 worst endpoints at 115 MHz. At 7.407 ns
(slacks 1.288 ns lower, as in the review) the meter gate ends at -0.149 ns. Synthesis and placement saw it at
1.27 and 1.39 ns, so neither worked on it, and only the tree stage's repair, with its 0.15 ns margin, could
take it on.

The recovery gate's synthesis loss came in two steps. At placement its worst path ran from
``u_ctrl/state[2]`` through weak cells on long wires (``remap44052``, an ``a21oi_2``, 1.206 ns into 0.21 pF),
and lost 1.229 ns there, with ideal clocks. That path was still 1.0 ns above the placement margin, so
placement left it. The later stages upsized 14 of the path's 16 cells (``nand2b_1`` to ``nand2b_2``, the
``load_slew`` buffer from ``buf_2`` to ``buf_8``), and the clock lead then set the final worst path, as at
the meter gate.

None of the other candidates accounts for the losses:

* No hold cell and no delay cell is on any of the 200 final worst paths.
* Placement restructured the gates' enable cones after the synthesis buffers were taken out. At the meter
  gate that gained 0.121 ns from synthesis to placement. The SRAM read paths are a single arc with no buffer.
* One ``load_slew`` buffer (0.19 ns) is on one path of the 200, so the slew repair margin is not the cause.
  No tie cell is on any of the paths.
* 126 of the 187 SRAM read paths launch through a padding buffer (``clock_balance``, 0.22 ns) ahead of the
  SRAM clock pins of the meter configuration, meter state and recovery tables. That is part of the small
  losses of these classes (below), and it is the padding that review item G2 keeps off the SRAM pins.

Losses by class
---------------

Loss of each stage to extraction in ns, as mean / worst over each class of the 200 endpoints. No SRAM input,
port or APB endpoint is among the 200.

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Final worst
     - Synthesis
     - Placement
     - Clock tree
     - Global route
   * - SRAM read, filter banks
     - 61
     - 1.228
     - 0.220 / 0.249
     - 0.099 / 0.122
     - -0.100 / -0.093
     - -0.093 / -0.068
   * - SRAM read, meter config
     - 48
     - 1.221
     - 0.232 / 0.257
     - 0.110 / 0.128
     - 0.023 / 0.041
     - -0.041 / -0.025
   * - SRAM read, meter state
     - 41
     - 1.155
     - 0.271 / 0.323
     - 0.151 / 0.196
     - 0.011 / 0.048
     - -0.044 / -0.002
   * - SRAM read, recovery table
     - 37
     - 1.223
     - 0.209 / 0.254
     - 0.092 / 0.139
     - -0.037 / -0.015
     - -0.010 / 0.001
   * - Clock gate enables (MRD gates)
     - 2
     - 1.139
     - 1.380 / 1.415
     - 0.825 / 1.536
     - 0.117 / 0.124
     - 0.124 / 0.138
   * - Meter update (``ver_entry``, ``ver_colour``, ``meter_pass``)
     - 10
     - 1.196
     - -1.132 / -0.970
     - 0.269 / 0.325
     - 0.036 / 0.099
     - -0.058 / 0.008
   * - Parser (``p2_truncated``)
     - 1
     - 1.213
     - -1.334
     - 0.293
     - 0.100
     - -0.010

Losses by component
-------------------

Each loss is split on the final worst path, timed from the same startpoint at the earlier stage, into:

* (a) cells that the later stage added, less those that it removed
* (b) wire, the nets' delay, and the load, the change in delay of cells that both stages kept as they were,
  which follows their load and input slew
* (c) clock, the launch arrival less the capture arrival and the pessimism removed
* (d) cells resized or swapped for their scan twins
* the setup time, and the start, the gap to the earlier stage's own worst path where that starts elsewhere

Figures are in ns, and those of a class are means.

.. list-table::
   :header-rows: 1

   * - Endpoint or class
     - Step
     - Loss
     - (a) added
     - (b) wire / load
     - (c) clock
     - (d) resized
     - Setup, start
   * - ``u_meter/u_mrd_gate``
     - synthesis to final
     - 1.415
     - 0.948
     - 0.193 / 0.421
     - 1.488
     - -0.488
     - 0.027, -1.173
   * - ``u_meter/u_mrd_gate``
     - placement to final
     - 1.536
     - -0.040
     - 0.009 / 0.457
     - 1.488
     - -0.002
     - -0.041, -0.334
   * - ``u_recovery/u_mrd_gate``
     - synthesis to final
     - 1.344
     - 0.914
     - 0.193 / 0.653
     - 1.266
     - -0.523
     - 0.039, -1.198
   * - ``u_recovery/u_mrd_gate``
     - synthesis to placement
     - 1.229
     - 2.128
     - 0.048 / 0.392
     - 0
     - 0.338
     - -0.010, -1.667
   * - SRAM reads, 187
     - synthesis to final
     - 0.209 to 0.271
     - 0
     - 0 / 0.048 to 0.055
     - 0.057 to 0.120
     - 0
     - 0.102 to 0.106, 0
   * - SRAM reads, 187
     - placement to final
     - 0.092 to 0.151
     - 0
     - 0 / 0.046 to 0.052
     - 0.057 to 0.120
     - 0
     - -0.015 to -0.012, 0
   * - Meter update, 10
     - placement to final
     - 0.269
     - -0.073
     - -0.005 / 0.412
     - 0.068
     - -0.077
     - -0.022, -0.034

At the gates, the added, resized and start columns from synthesis largely cancel. Placement rebuilt the
enable cones (``remap`` and ``rebuffer`` cells), and the worst path at synthesis started elsewhere. The
clock is what stays. The SRAM reads lose a tenth of a nanosecond of setup from synthesis because synthesis
times the plain flop (0.22 ns setup) and the layout its scan twin (0.32 ns). They lose 0.06 to 0.12 ns of
clock because each SRAM's clock pin ends 0.08 to 0.27 ns behind its capture registers, less the pessimism
removed, and about 0.05 ns of SRAM access at the real load and slew.

Proposed fix
------------

The stages before the tree should see each clock gate's early pin. A block setting, say ``clock_gate_lead``
in ns and unset in release 1.2's settings so that release 1.2 rebuilds unchanged, would give every clock gate's
``CLK`` pin a network latency of minus the lead while ``clock_tree_built`` is unset. The same setting would
give every register and SRAM clock pin a latency of 0, because a latency on the gate's pin otherwise moves the
registers behind it too. This belongs with the functional constraints, which synthesis, placement and the
margin check's placement timing all read. On the tree the clocks are propagated and the latency drops out.
The lead is the largest clock loss measured at a gate on the final layout, 1.488 ns at the meter's MRD gate
(its lead of 1.532 ns less 0.044 ns of pessimism removed), so 1.5 ns for release 1.2's tree. The grade must
measure its own on its first tree.

To estimate the effect, we timed release 1.2's synthesized netlist and placed database again with that latency
set after the constraints (-1.5 ns on the 54 gate pins, 0 on every register and SRAM clock pin), and ran
``scripts/margin_check.py`` on the new slacks with the tree and route files as they were:

.. list-table::
   :header-rows: 1

   * - Largest loss to extraction (ns)
     - Margin
     - As built
     - Lead of 1.5 ns
   * - Synthesis
     - 0.50
     - 1.415 (``u_meter/u_mrd_gate``)
     - 0.323 (``u_meter/state_held[3]``)
   * - Placement
     - 0.35
     - 1.536 (``u_meter/u_mrd_gate``)
     - 0.325 (``u_meter/ver_colour[1]``)
   * - Clock tree
     - 0.15
     - 0.124 (``u_recovery/u_mrd_gate``)
     - 0.124 (``u_recovery/u_mrd_gate``)
   * - Global route
     - 0.10
     - 0.138 (``u_recovery/u_mrd_gate``)
     - 0.138 (``u_recovery/u_mrd_gate``)

With the lead, synthesis sees the MRD gates at 1.054 and 1.088 ns against 1.139 and 1.244 ns at the end,
and placement sees the meter gate at 1.174 ns. Placement also sees the recovery gate's path from
``u_ctrl/state[2]`` at -0.141 ns, its only failing endpoint, so its repair would take that path on instead of
leaving it to the tree stage. A lead of 1.3 ns gives the same placement loss (0.325 ns) and one of 1.2 ns
leaves 0.335 ns. The lead is pessimistic by up to 0.76 ns at gates that lead less. Those gates end 1.55 ns or
more above zero at 115 MHz, and the least of them, ``u_hdr_in/u_spare_gate``, would be seen at 1.73 ns at
placement. At 7.407 ns synthesis would see the meter gate at -0.23 ns and placement at -0.11 ns, so both
would work on its enable cone.

Not run
-------

* The flow was not changed and no stage was rebuilt with the lead. The figures above re-time release 1.2's
  own netlist and placement, and a rebuild would place and repair differently. The latency was set in the
  timing sessions, not through the constraints file, whose reading by synthesis is untried.
* The global route margin stays missed by 0.038 ns at the recovery gate (0.138 ns, mostly load of kept cells
  at extraction over the global-route estimate). The lead does not change it, and it was not pursued here.
* Only the slow corner at the flow's nominal RC was timed, as the check does. The sign-off's scaled RC
  (finding T1) and the grade's layout were not looked at, and the grade's margins are not derived here.
