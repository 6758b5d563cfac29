Stage margins of the 135 MHz grade
==================================

The grade was built from synthesis to the final layout at commit ab7cdbf (``make final``, 6 threads), and then
again with the clock gate lead. ``make check-margins`` and ``make margin-breakdown`` ran on each build. Both
builds took about 2 minutes 15 s.

Before the lead, the breakdown of the grade's build did not match its margin files. ``scripts/stage_paths.tcl``
timed placement and the tree on unscaled estimates and the final layout on the nominal extraction, where the
check uses the sign-off's RC (``signoff_rc``). It read the recovery MRD gate at 0.621 ns where the check has
0.198 ns. It now loads each stage as ``scripts/endpoint_slacks.tcl`` does, and all 200 endpoints agree at
every stage to 0.1 ps.

Cause
-----

The check failed at every stage:

.. code-block:: text

   synthesis: loss 3.305 ns at u_recovery/u_mrd_gate/u_cell/GATE exceeds the margin of 0.50
   place: loss 1.676 ns at u_ctrl/response_rdata[27]$_DFF_P_/D exceeds the margin of 0.35
   cts: loss 0.871 ns at u_meter/upd_last[28]$_DFF_P_/D exceeds the margin of 0.15
   route: loss 0.151 ns at u_meter/upd_last[28]$_DFF_P_/D exceeds the margin of 0.10
   CHECK stage_margins FAIL endpoints=200 worst=0.015 escaped=4

The recovery MRD gate's enable is decoded from the control state (``u_ctrl/state[1]``, ``u_ctrl/slot_phase``)
through nine levels of logic, the last three in the recovery (``_1408_``, an ``a221oi_1``, then an ``or2_2``
from placement and a ``nand2b_1``). Synthesis times clock-gating checks, and the 54 gate enables are among its
endpoint slacks, but with ideal clocks. On the tree the launching register sits seven buffers and three balance
buffers below the root (1.937 ns), and the gate's ``CLK`` pin four buffers below it (0.914 ns). The split of
the losses on the final worst path:

.. list-table::
   :header-rows: 1

   * - Step
     - Loss
     - Added
     - Wire / load
     - Resized
     - Clock
     - Setup, start
   * - Synthesis to final
     - 3.305
     - 1.261
     - 0.052 / 1.586
     - 0.019
     - 0.964
     - 0.064, -0.640
   * - Placement to final
     - 1.620
     - 0.037
     - -0.056 / 0.651
     - 0.145
     - 0.964
     - 0.062, -0.182

Nearly a nanosecond of each loss is the clock. The load is the weak cells of the cone on longer wires
(``_1408_`` went from 0.860 to 1.078 ns). These grew because neither synthesis nor placement saw the path
as critical, having timed it with more than 1.8 ns of slack.

Lead
----

``make gate-lead`` measures each gate's lead on the tree stage's database at the slow corner. It compares
the gate's ``CLK`` arrival with that of the registers that launch its enable, each midway between early and
late. On the build before the change the 54 gates lead by 0.50 to 1.09 ns, 0.862 ns on the mean, and the
two MRD gates by 0.84 ns (0.75 ns to the earliest launching register). The setup check at the recovery gate
counts 0.879 ns there (launch 1.914, capture 0.970, pessimism removal 0.064). We took 0.9 ns.

Fix
---

The grade's settings set ``CLOCK_GATE_LEAD_NS`` to 0.9. While ``clock_tree_built`` is unset, the functional
constraints then give every gate's ``CLK`` pin a latency of -0.9 ns and its ``GCLK`` pin a latency of 0. The
proposal of release 1.2's record put the 0 on every register clock pin instead. Synthesis then kept
98 registers that it otherwise removes (``u_hdr_in/head_lower[48..]``, ``spare_data``), because it keeps every
register that a constraint names. The ``GCLK`` pin serves both tools. Without it, a register behind the gate
took the lead as well, in synthesis (slack 3.002 to 2.102 ns at ``u_recovery/mrd_far``) and in placement.

The tree stage reads the constraints before the tree. A latency on a pin outranks the propagated clock and
stays when the constraints are read again, which put every register at 0 and the gates at -0.9 ns after the
tree. The tree stage therefore takes the latencies off before it builds and measures the tree.

The recovery gate's enable as synthesis and placement report it, with and without the lead:

.. list-table::
   :header-rows: 1

   * - Timing
     - Required, without
     - Required, with
     - Slack, without
     - Slack, with
   * - Synthesis (the netlist built with the lead)
     - 6.912
     - 6.012
     - 3.327
     - 2.427
   * - Placement (the database built without it)
     - 6.910
     - 6.010
     - 1.818
     - 0.918

Placement's report prints the lead as ``-0.900 clock network delay (ideal)`` on the capture side. The sign-off
reads the constraints with the tree built: ``signoff run --only sdc,constrained,exceptions`` passed on the new
layout, and its effective constraints hold no clock latency.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the lead
   * - Loss from synthesis (margin 0.50)
     - 3.305, recovery MRD gate
     - 2.328, ``u_state_sram`` ``A_ADDR[5]``
   * - Loss from placement (0.35)
     - 1.676, ``response_rdata[27]``
     - 2.099, ``A_ADDR[5]``
   * - Loss from the tree (0.15)
     - 0.871, ``upd_last[28]``
     - 0.392, ``A_ADDR[5]``
   * - Loss from the global route (0.10)
     - 0.151, ``upd_last[28]``
     - 0.064, ``table_held[59]``
   * - Recovery MRD gate, final slack
     - 0.198
     - 1.102
   * - Final setup at slow, hold at fast (ns)
     - +0.015, +0.044
     - +0.131, +0.044
   * - Global route overflow
     - 1 track on 1 gcell edge
     - none
   * - Cells added by the ECO stage
     - 669
     - 323

No clock gate enable and no control read-back is among the 200 worst endpoints now. The MRD gates end at
1.102 and 1.033 ns. They still lose 1.1 to 1.3 ns from synthesis, mostly in their enable cones, which no stage
works on at that slack.

One endpoint fails the check. ``u_meter/u_state_sram/u_macro/A_ADDR[5]`` ends at +0.332 ns, and synthesis and
placement saw it at 2.66 and 2.43 ns. The tree stage's hold repair put 1.46 ns of cells on its path (a
``dlygate4sd3_1`` and a ``buf_2``), since the SRAM's address has a hold time of 0.33 ns at fast. Slew repair
added three buffers behind them and the ECO stage an SRAM input buffer.
Without this endpoint the largest losses are 0.059, -0.158, 0.042 and 0.064 ns, all inside the margins.

Margins
-------

Margins derived from these losses as ``doc/flow.rst`` derives them (largest loss, about 0.1 ns for the spread,
rounded up to 0.05 ns) would be 2.45, 2.2, 0.5 and 0.2 ns, the first three set by the one SRAM address. Raising
them is not reasonable. A synthesis margin of 2.45 ns would have synthesis aim at 4.7 ns of the 7.407 ns
period, for a loss that is hold delay no earlier stage can foresee, on a path that ends with slack. It should
be taken at its cause, in hold repair at the SRAM inputs. The other 199 endpoints give 0.2, 0.0, 0.15 and
0.2 ns by the same rule, so the present margins hold all of them but for the spread at the global route,
whose largest loss (0.064 ns) is inside its 0.10 ns. The margins stay as they are.

Should the grade ever need margins of its own, the block's settings could hold a ``stage_margins`` list that
``flow/lib/margins.tcl`` takes in place of its defaults where it is set, and the check would then read it from
the same settings. Release 1.2's settings would not set it. This was not done.

Release 1.2
-----------

Release 1.2's sources (``make release-1.2-source``) were synthesized and floorplanned in this build with the
constraints before and after the change. The synthesized netlist and synthesis' slacks are the same byte for
byte. ``write_sdc`` from a session on release 1.2's settings and floorplan gives the same file with and
without ``clock_tree_built``.

Not run
-------

* The grade's whole sign-off and the equivalence checks were not run on the new layout, and release 1.2 was not
  rebuilt past its floorplan.
* Each build ran once, so the spread between layouts is unknown. The baseline here differs from the main tree's
  latest grade build (losses of 3.293, 1.608, 0.359 and 0.217 ns), which used settings not yet committed.
* The hold repair at ``A_ADDR[5]`` was not taken on.
