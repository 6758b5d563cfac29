Release 1.5 trials
==================

Release 1.5 is release 1.4 laid out again with the spare flops on existing leaves of ``clk``, the tree's skew
target back at 0.30 ns and the flow's extraction on the LEF's cut resistance. Every trial started from the same
placement (release 1.4's, unchanged since no placement input changed) and was judged at the tree stage and on
its final layout with the project's own checks; power comes from the sign-off's power check alone
(``signoff run --only power`` or a whole run), in the main build and in worktrees of the commits named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T1 (9467def)
     - skew target 0.30 ns, spare flops joined to their nearest qualifying leaf, a leaf driver grown where a
       join breaks its slew, ECO skew target 0.40 ns
     - all 45 flops joined (18 within 150 um, 27 beyond, 12,573 um); whole sign-off: goals failed at
       40.503 mW; clock check failed (state SRAM offset 0.2996 ns against 0.30), spare report failed (43 flops
       0.32 to 0.39 ns below the latest sink once routed), routing room 11 tracks; stage margins met
   * - T2
     - T1 with the skew target at 0.32 ns
     - tree stage stops: 2 spare flops join no leaf, 20,783 um of join wire
   * - T3
     - T1 with the estimates on the LEF's vias from placement on
     - tree stage stops: 23 spare flops join no leaf inside the clock slew limit
   * - T4 (8537e84)
     - balance buffers beside the pins they drive, ECO skew target 0.45 ns, spare leaves padded on the
       extracted tree, offset trim 0.02 ns above its floor
     - 40.635 mW, setup +0.310 / hold +0.039 ns at sign-off, routing room 2 tracks, spare report and clock
       check pass; stage margins fail: ``u_meter/mid_buckets[15]`` loses 0.260 ns from the tree stage
   * - T5
     - T4 with the skew target at 0.35 ns, leaves up to one balance buffer beyond the window padded at the
       tree stage
     - tree stage clock power 5.680 mW (T4 5.790), routing room 0; stage margins fail (tree stage 0.456 ns),
       spare report fails at 5 flops
   * - T6
     - T4 with the leaf buffers moved to the middle of their sinks' pins
     - routing room 1 track; stage margins fail (synthesis 2.508, placement 1.459, tree 0.919 ns)
   * - T7 (c3ae4a1, released)
     - T4 with the ECO skew target back at 0.40 ns
     - ECO padded 379 leaves and 22 leaves of spare flops; 40.997 mW, setup +0.303 / hold +0.035 ns at
       sign-off; stage margins met (tree stage 0.005 ns), spare report, scan hops and clock check pass
       (``clk`` 2.322 / 0.591 ns at slow), routing room 2 tracks

In T1 the balance buffers ahead of the way SRAMs' clock pins stood at the column's west edge, inside the mouth
of S23, because a buffer went to the centroid of its sinks' instance origins and an SRAM's origin is its
lower left corner. Placed beside the pins (``balance_at_pins``), the room route's overflow fell from 11 tracks to
2, one at the mouth of S23 and one at the mouth of R, both in gcells that the channels' own logic and repair
nets fill, with clock leaf nets among them.

With the extraction on the LEF's cut resistance the ECO sees the tree's real skew and pads 241 leaves (T1) or
379 (T7) at its target of 0.40 ns, where release 1.4 padded 6 on the RC settings' vias. At 0.45 ns it padded 40,
and the meter update register that release 1.4 lost at the tree stage lost its margin again. In T7 the balance
buffers draw 2.41 mW at sign-off (tree stage 0.89, ECO 1.03, the 22 ahead of spare flops' leaves 0.49 with the
join wires they drive) against release 1.4's 0.58 mW. The power goal of
40.2 mW and the stage margins could not be met together in these trials, so the margins are kept and the goal
is listed in ``signoff/pending``.
