Stage margins of release 1.4
============================

The grade's stage-margin check failed at one endpoint, ``u_meter/u_state_sram/u_macro/A_ADDR[5]``. Synthesis
and placement saw it at +2.660 and +2.431 ns of setup slack, and it ended at +0.332 ns, because the tree
stage's hold repair had put 1.46 ns (slow corner) of cells on its path. We traced the hold paths on the grade's
tree stage before and after its hold repair, gave hold repair a floor on the setup slack it leaves, and rebuilt
the grade from the tree stage. All figures below come from the grade's databases at release 1.3 and from one
build of this change in a copy of that build, with 4 threads.

Cause
-----

The five 512x64 SRAMs are clocked ahead of their capture registers at the slow corner (record Stage margins of
the grade, and the plan, section SRAM clock offset). In release 1.3's final layout the state SRAM's clock
reaches its pin 0.19 ns before ``clear_valid``'s at the slow corner but 0.08 ns after it at the fast corner.
The seven ``buf_2`` offset stages with their light loads are 2.0 times slower at slow than at fast, where the
tree's buffers are 2.7 times. On the tree stage's database before hold repair:

.. list-table::
   :header-rows: 1

   * - Clock pin, fast corner
     - Arrival (ns)
     - Clocking
   * - ``u_ctrl/clear_valid`` ``CLK``
     - 0.608
     - ungated, alone on leaf ``clkbuf_leaf_29_clk``
   * - ``u_meter/ver_handle[5]`` ``CLK``
     - 0.642
     - behind ``u_meter/u_ver_gate``
   * - state SRAM ``A_CLK``
     - 0.738
     - tap ``clkbuf_leaf_2_clk`` at 0.353, then 0.385 of offset stages

The SRAM's hold time at fast is 0.30 to 0.37 ns, and hold repair widens the check at SRAM inputs by
``macro_hold_margin`` (0.10 ns). Two kinds of short path then fell short:

* ``clear_valid`` zeroes the SRAMs' write data through a buffer, an inverter and an ``and2_2``. At
  ``A_DIN[0]`` of the state SRAM it arrived at 1.039 ns against 1.141 ns required, -0.102 ns, and six
  ``A_DIN`` pins of the state and recovery SRAMs failed by 0.03 to 0.10 ns.
* ``ver_handle[5]`` reaches ``A_ADDR[5]`` through the address mux (``a221oi_1``, ``inv_1``) and a ``buf_8``.
  It held by +0.079 ns, 0.071 ns short of what repair keeps at SRAM inputs. Bits 2, 4 and 6 fell short as well
  (+0.051, +0.045, +0.087 ns), but their setup slack was 3.1 to 3.7 ns, where bit 5 had 2.218 ns.

``clear_valid`` also drives the clear select into the address mux of all nine SRAMs, 694 endpoints in all.
That cone is long (a ``nor2b_1`` alone takes about 1.1 ns on 90 to 100 fF at slow), and at ``A_ADDR[5]`` it
meets the short path from ``ver_handle[5]`` in the same ``a221oi_1``.

The settings give hold repair only the three delay cells, and by default the repair only keeps setup slack
from going below zero. It therefore put one ``dlygate4sd3_1`` on ``clear_valid``'s output, where one cell
covers the failing pins of both SRAMs (0.248 ns at fast, 0.667 ns at slow), and a ``dlygate4sd1_1`` behind the
``buf_8`` at ``A_ADDR[5]``, where it drove the 89 fF wire to the pin (0.210 ns at fast). The global route's
repair made that cell a ``buf_2`` (0.788 ns at slow on 0.21 pF) and split its wire with three buffers, and the
ECO stage added an SRAM input buffer. Both cells sit on the clear select path, which became the pin's worst
setup path:

.. code-block:: text

   Delay     Time   Description, slow corner, release 1.3
             1.703 ^ u_ctrl/clear_valid$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   0.667     2.709 ^ hold51056/X (sg13g2_dlygate4sd3_1)
   1.132     6.309 ^ _3812_/Y (sg13g2_nor2b_1)
   0.788     8.191 ^ hold51075/X (sg13g2_buf_2)
             9.098   data arrival time
             9.430   data required time
             0.332   slack (MET)

The state SRAM must stay in the offset groups. The offset was derived from its ``A_DOUT[3]``, the worst
512x64 read, and all 64 of its capture registers are among the 200 worst endpoints of the final layout, at
+0.30 ns and above, which is less than the 0.35 ns offset.

Fix
---

``flow/lib/hold.tcl`` gives ``repair_timing -hold`` a setup margin where the block's settings set
``hold_setup_floor``. The repair then pads a path only as far as it keeps that much setup slack, and it finds
room for the delay on the branch of the short path alone. Without the setting the command is the same as
before. With release 1.3's settings the tree stage, run with the new library on the grade's placement, wrote a
DEF and a netlist with the same SHA-256 sums as release 1.3's tree stage. The global route stage, run on that
tree with release 1.3's library and with the new one, wrote the same DEF, netlist and route guides.

We chose the floor by running hold repair alone on the tree stage's database before hold repair. That session
inserts more cells than the stage itself does (404 against 349 without a floor), so only the comparison
between the rows counts:

.. list-table::
   :header-rows: 1

   * - Floor (ns)
     - Hold cells
     - ``A_ADDR[5]`` setup (ns)
     - Worst hold, fast (ns)
   * - none
     - 404
     - 0.764
     - 0.050
   * - 0.5
     - 404
     - 0.764
     - 0.050
   * - 1.0
     - 407
     - 2.026
     - 0.050
   * - 1.5
     - 424
     - 2.026
     - 0.050
   * - 2.0
     - 440
     - 3.140
     - 0.008

At 0.5 ns the cells stay where they were. At 2.0 ns repair no longer meets the hold margin of 0.05 ns. The
grade's settings set 1.0 ns.

With the floor, ``clear_valid``'s output drives its two loads directly. The zeroing branch gets a
``dlygate4sd1_1`` behind its buffer, and the ``A_DIN`` pins get their own cells (``A_DIN[0]`` holds by
+0.362 ns at the tree stage). At ``A_ADDR[5]`` a ``dlygate4sd1_1`` now sits between the ``inv_1`` and the
``buf_8`` on a short wire. The global route's hold repair made it a ``dlygate4sd2_1``, which takes 0.616 ns at
slow in the final layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - With the floor
   * - ``make check-margins``
     - FAIL, 3 escaped
     - PASS
   * - Loss from synthesis (margin 0.50)
     - 2.328, ``A_ADDR[5]``
     - 0.037, ``config_held[29]``
   * - Loss from placement (0.35)
     - 2.099, ``A_ADDR[5]``
     - -0.170, ``table_held[63]``
   * - Loss from the tree (0.15)
     - 0.392, ``A_ADDR[5]``
     - 0.023, ``config_held[39]``
   * - Loss from the global route (0.10)
     - 0.064, ``table_held[59]``
     - 0.085, ``state_held[36]``
   * - ``A_ADDR[5]`` setup: synthesis, placement, tree, global route, final
     - 2.660, 2.431, 0.724, -0.040, 0.332
     - 2.660, 2.431, 1.984, 1.088, 1.407
   * - ``A_ADDR[5]`` hold at fast, final
     - +0.514
     - +0.320
   * - Flow, setup at slow and hold at fast
     - +0.131, +0.044
     - +0.152, +0.047
   * - Sign-off timing, setup and hold
     - +0.111, +0.029
     - +0.170, +0.048
   * - ``clk`` insertion and skew, slow
     - 2.151, 0.520
     - 2.175, 0.578
   * - ``clk`` insertion and skew, fast
     - 0.880, 0.232
     - 0.892, 0.260
   * - State SRAM offset, slow and fast
     - 0.371, 0.128
     - 0.366, 0.128
   * - Hold cells: tree, global route, final
     - 375, 822, 824
     - 378, 792, 816
   * - Hold cell area (um2)
     - 11,275
     - 11,017
   * - Cells added by the ECO stage
     - 323
     - 460
   * - Cell area without macros (um2)
     - 636,798
     - 637,255

``make check-margins-bad`` still catches its case (``margins_late_extraction.txt``), and ``make check-clock``
passes. The sign-off figures come from ``signoff run --only slack,electrical`` on the new layout, where both
parts passed (39 and 19 items).

``A_ADDR[5]`` has left the 200 worst endpoints, whose last is now at +0.353 ns, so the check no longer judges
it. It still loses 1.02 ns from placement, and 0.62 ns of that is the delay cell that its own hold from
``ver_handle[5]`` needs. That cell sits behind the ``a221oi_1``, where the clear select path also passes.

The clock skew at the slow corner rose by 0.058 ns and is set by the filter bank 0 SRAM's group (offset 0.404,
spread 0.058, lead of the latest sink 0.116 ns). It leaves 0.022 ns of the 0.6 ns limit. The ECO stage added 233
clock tree cells, where release 1.3's added 121. We did not trace this to the change, and it may be
the spread between layouts.

Not run
-------

* The grade's whole sign-off, the equivalence checks, the power figures and the views. The committed views
  are release 1.3's and will differ from this layout's.
* Release 1.2 and release 1.0 were not rebuilt. Without the setting, only the two stages that run hold repair
  were shown unchanged, on the grade's own database.
* Each build ran once, so the spread between layouts is unknown.
* A copy of ``clear_valid`` in a register of its own could drive the write data zeroing alone, with the same
  function at the ports. Hold cells for the ``A_DIN`` pins would then never share a net with the clear
  select. That is an RTL change and was not made.
