Clock gate drive and taller channels
====================================

Two runs followed the record Fitted wires and extracted timing. The first moved every clock gate to the middle of its registers
before the tree was built and planned channels M and R taller (190 and 196 um, with S01, S23 and F at 60 um).
The second kept the taller channels but left the gates in place and put a ``buf_8`` beside each gate after the
tree, with a ``buf_16`` as the trees' root again.

Clock gates
-----------

Moving the gates made the tree worse: the builder rooted each gated tree among the registers as before, and
the gate, now in the middle of them, reached the root over a wire no shorter. The drive buffer cured it, and the
``buf_16`` root, which had pulled a long wire from each single-drive gate, could come back.

.. list-table::
   :header-rows: 1

   * - clk tree, slow corner, placement estimate
     - No change
     - Gates moved
     - Drive buffer
     - Drive buffer, buf_16 root
   * - Latency (ns)
     - 2.96
     - 2.87
     - 2.79
     - 2.51
   * - Skew (ns)
     - 0.73
     - 0.90
     - 0.56
     - 0.62

The first run was stopped in its detailed route, with 3,869 violations left in the first pass.

Channels
--------

The global route of the second run left 3,120 tracks of overflow on 1,061 gcell edges, as before, but the worst
gcell fell from 200% to 140%, and the detailed route closed: 21,316 violations after the first pass and none
after the eleventh, in 393 s. No antenna violation was left, and repair on extracted wires then added cells
in several rounds and left the route clean.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_recovery/u_table_sram/u_macro/A_DIN[44] 0.3913 ns
        (at most 0.38)
   fail port_skew/func/slow_1p08V_125C/clk: 0.50793 ns (at most 0.5), u_verdict/g_entry[0].held[39]$_DFF_P_/CLK
        at 2.58, mean 2.073; 1 of 1412 port registers over
   fail slew/func/typ_1p20V_25C: 229.11 ps (at most 150), u_recovery/table_held[39]$_DFF_P_/CLK; 60 of 4547
        pins over
   figures: period_ns=8.695 setup_slack_ns=0.918 hold_slack_ns=0.065563

The flow's own checks on the routed block:

.. code-block:: text

   CHECK clock_tree FAIL stage=6_final limits=2.7/0.6 apb_clk.slow=1.174/0.161 apb_clk.fast=0.508/0.076
         clk.slow=2.517/0.709 clk.fast=1.096/0.338 failed=clk/slow/skew
   CHECK rc_fit PASS nets=500 limit=10.0% median_c=+8.6% median_r=+6.4% sum_c=+6.9% sum_r=+0.9%
   CHECK stage_margins PASS endpoints=200 worst=1.050 escaped=0 unmatched=0 loss_synthesis=1.843
         loss_place=0.174 loss_cts=0.100 loss_route=0.171

Diagnosis
---------

The slow clock edges sit at the recovery SRAM's capture registers in channel R. Their leaf buffers stood west of
the channel's mouth, since the builder places its cells outside the regions, and drove up to 500 um of wire:

.. code-block:: text

   clknet_leaf_8_u_recovery__0070_ DRIVER clkbuf_leaf_8_u_recovery__0070_ sg13g2_buf_4 758880 211680 region=-
   clknet_leaf_8_u_recovery__0070_ sink u_recovery\/table_held\[39\]$_DFF_P_ 1292640 196560 region=R

The clock skew came from 523 registers ahead of the latest by over 0.6 ns, the ungated pipeline registers of
the filter and the lookup, against the FIFO's gated registers in channel R.

Fixes for the next run
----------------------

* A leaf buffer whose registers all lie in one region joins it and moves to their middle. Moving the buffers
  above the leaves too made the latest register 0.5 ns later, so they stay.
* Leaves that reach their registers over 0.45 ns before the latest one get a ``buf_4`` ahead of them. Placed at
  the first register, such buffers drove long wires and the rounds ran away (3,446 buffers, latest 3.03 ns);
  placed at the middle of their registers, and only where a leaf is early by half a buffer's delay, 45 served.

.. list-table::
   :header-rows: 1

   * - clk tree, slow corner, placement estimate
     - This run
     - Leaves joined
     - and balanced
   * - Latency (ns)
     - 2.60
     - 2.55
     - 2.55
   * - Skew (ns)
     - 0.70
     - 0.61
     - 0.52
