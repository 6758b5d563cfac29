First synthesis and placement
=============================

The first synthesis of the complete RTL gave 32,115 cells, 4,525 of them registers, in 539,911 um2 of cells
besides the 1,123,234 um2 of the nine SRAMs. Synthesis estimated that the clock was met with 0.13 ns to
spare, with wires, clock tree and port buffers estimated from the layout. The log excerpt is kept with the
tools' notes.

Synthesis times against the period less its 0.6 ns margin, so it left about 0.7 ns in hand. The meter was
rewritten before the first layout (28,186 cells) and the control unit changed after it (28,265 cells, 4,547
registers), and the flow followed each netlist.

Legalization
------------

The first placements moved single cells by 813 um (32,115 cells) and 790 um (28,186 cells) in legalization.
In the second, repair had put an inverter at the east end of channel S01 with its centre past the core edge,
so it joined no region, and the legalizer keeps non-members out of a region's rows: it went to the west edge
of the column. Repair cells now join the nearest channel region when
their extent in x overlaps it. Buffers that repair leaves over the strips still move up to 200 um into the
nearest channel.

Read data
---------

The worst path was then the recovery SRAM into its capture register: 6.75 ns in the macro (with derate) and
0.48 ns in a load-limit buffer and a repeater, because the capture registers stood up to 640 um from their
data pins. The read data nets now weigh 8 in global placement.

.. list-table::
   :header-rows: 1

   * - Netlist of 28,186 cells
     - Before
     - After
   * - Largest legalization move (um)
     - 790
     - 198
   * - Recovery capture register to its pin, median and largest (um)
     - 101, 644
     - 12, 18
   * - Worst setup slack (ns)
     - 0.885
     - 1.044

Current RTL
-----------

The scan-swapped cells (566,109 um2) and the macros fill 52.9% of a core of 1,566.24 by 2,037.42 um, and the
die is 1,586.40 by 2,060.10 um. The channels came out at 1.010 times their plan. Timing after placement at the
slow corner, with scan flops, clock gates, 5% derates and 0.25 ns of setup uncertainty, on ideal clocks:

.. code-block:: text

   worst setup slack 0.370 ns, total 0.00 ns
   worst hold slack -0.303 ns, total -1.57 ns

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Levels
     - Path
     - Stage
   * - 0.370
     - 15
     - ``u_verdict/read_pointer`` through the FIFO read mux to ``res_data``
     - OUT, against 3.3 ns of output budget
   * - 0.720
     - 29
     - ``u_meter/mid_both_refill`` to ``u_meter/ver_entry``
     - UPD3, meter loop
   * - 0.760
     - 27
     - ``u_parser/p2_vlan`` to ``u_parser/hash_key``
     - P2, stream key
   * - 0.843
     - 34
     - ``u_meter/upd_excess_parts`` to ``u_meter/mid_both_refill``
     - UPD2, meter loop
   * - 0.858
     - 37
     - ``u_meter/ref_forwarded`` to ``u_meter/upd_excess_parts``
     - UPD1, refill product with forwarding
   * - 0.969
     - 37
     - ``u_ctrl/cycle_ns`` to ``u_ctrl/local_time``
     - local time
   * - 0.984
     - 24
     - ``u_filter/chk_stream_id`` to the meter state SRAM's ``A_MEN``
     - CHK, meter address and enable

The read pointer stands at the west end of channel R and selects among FIFO entries spread over the channel,
so the read mux drives wires across it to the east edge (one ``a221oi_1`` sees 0.09 pF and a 1.8 ns slew).
The hold misses are the SRAM data inputs against their 0.96 ns hold time, which the clock tree stage repairs.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Start of placement
     - After placement
   * - S01
     - 50,431
     - 16.8%
     - 25.5%
   * - S23
     - 47,465
     - 17.9%
     - 27.0%
   * - F
     - 50,431
     - 16.6%
     - 25.3%
   * - M
     - 118,662
     - 22.1%
     - 27.4%
   * - R
     - 148,327
     - 44.2%
     - 48.4%

Unchecked
---------

The clock tree, routing, hold repair and the fast corner have not been run. The floorplan and scan rules
(``make check``) passed on the floorplan and the placed design, the damaged case in ``tests/cases`` failed
them as it must, and the early sign-off of the constraints gave SIGNOFF PARTIAL, its best verdict, on the
placed DEF.
