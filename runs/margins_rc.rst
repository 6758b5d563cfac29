Margins and RC
==============

Layout of commit fccac86, built by make with 8 threads. It closes the stage margins and makes the fourth
attempt at the RC fit. On the way, three faults of the layout came out and were fixed at their causes.

Stage margins
-------------

The margin check had timed the synthesized netlist in the layout tool without any wires. Synthesis itself
times with an estimate of the wires, and decides on that. The meter's update paths read 3.1 ns of slack
without wires and 0.5 ns in synthesis' own report, so the 1.98 ns loss was an artefact of the check.
Synthesis now writes every endpoint's slack as it saw it, and the check uses that list. An endpoint without a
slack at some stage now fails the check.

With the margins derived from the losses (0.50, 0.35, 0.15, 0.05 ns), the first rebuild failed the check at
``res_data[4]``: 0.64 ns lost from the global route to extraction. The path ended in a ``nand3_1`` in region R
driving 0.12 pF to the port buffer, which stood 900 um west of its port::

   _3586_/Y (sg13g2_nand3_1)    cap 0.124  slew 1.672  delay 1.442
   output6348/X (sg13g2_buf_4)  cap 0.169  slew 0.251  delay 0.660
   res_data[4] (out)                                    slack 0.768

The result's ports lie east of region R's box, so their buffers joined no region and the legalizer moved 65
of them west of the column, up to 1,087 um from their ports. Buffers east of a region now join it, and each
stands within 72 um of its port. The global route's loss there was 0.059 ns, over its 0.05 ns margin, so the
route margin became 0.10 ns.

RC fit
------

The per-layer values are now fitted to the global-route estimate, which knows each net's layers, vias and
detour, and the check judges that estimate. Each rebuild on a refitted table gave a new layout:

.. list-table::
   :header-rows: 1

   * - Table fitted on
     - Global-route overflow
     - Setup, slow (ns)
     - Refit: nets within 10%, C / R
     - Refit: largest move
   * - closure layout
     - 12 tracks
     - stopped
     - 71.0% / 87.2%
     - (first fit)
   * - same, rail vias of two cuts
     - 0
     - +1.110
     - 73.8% / 91.2%
     - 18.7% (Metal1 R)
   * - rebuild 2
     - 0
     - +0.788
     - 75.8% / 88.4%
     - 8.1%
   * - rebuild 3
     - 2 tracks, then 0 with the full global route
     - +0.990
     - 72.6% / 88.4%
     - 10.4%
   * - rebuild 4
     - 0
     - +0.674
     - 72.4% / 91.6%
     - 17.7% (Metal1 C)
   * - rebuild 5
     - 0
     - +0.996
     - 72.6% / 85.0%
     - 7.5%
   * - rebuild 6, port buffers in region R
     - 0
     - +1.167
     - 74.2% / 90.2%
     - 9.7% (Metal1 R)

The values scatter with the layouts rather than drift; Metal2 to Metal5 move by 1 to 6% between rebuilds, and
Metal1, with 2% of the length, by up to 18%. The table in use judged on the last layout gives 72.4% (C) and
90.8% (R) of the nets within 10%, median -1.2% and +0.5%, worst -43.2% and -47.1% (``net583``, routed
1,000 um, which the global route took far shorter). Capacitance per micron ranges from 0.12 to 0.20 fF/um over
the middle 90% of the nets, set by their neighbours.

Overflow at the mouths
----------------------

The first rebuild on a new table overflowed by 12 tracks, all vertical, at the corners of mouths M and R. The
gcells with least room (16 of 27 tracks) lay under the TopMetal1 straps, where each rail's seven-cut via stack
closed six Metal2 and Metal4 tracks. Holding the mouths thinner or wider moved the overflow without removing
it. With two-cut stacks the gcells there keep 21 to 23 tracks, and trial global routes under five different
tables, margins and mouth settings left none. A later rebuild left 2 tracks on two closed gcells at a way
strip's pin edge after the incremental route of the repaired nets; a route of every net left none, so the
stage now routes every net again after repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure
     - This layout
   * - Global-route overflow (tracks)
     - 0
     - 0
   * - Setup, slow, flow extraction (ns)
     - +1.102
     - +1.167
   * - Hold, fast, flow extraction (ns)
     - +0.051
     - +0.076
   * - clk insertion / skew, slow (ns)
     - 2.32 / 0.465
     - 2.20 / 0.436
   * - clk insertion / skew, fast (ns)
     - 1.06 / 0.282
     - 0.94 / 0.196
   * - Stage losses, synthesis / place / tree / route (ns)
     - 0.370 / 0.247 / 0.028 / -0.063
     - 0.309 / 0.227 / 0.087 / 0.059
   * - RC check, nets within 10%, C / R
     - 31% / 24% (placement estimate)
     - 72.4% / 90.8% (global-route estimate)
   * - Cells without fill and SRAMs
     - 40,041
     - 38,954
   * - Repair / clock tree / hold cells
     - 6,266 / 2,385 / 2,850
     - 5,647 / 1,951 / 2,991
   * - ECO cells added / resized
     - 326 / 4
     - 254 / 8

Worst paths of this layout, from ``make paths``::

   setup at slow
       1.167 ns  skew -0.140 ns  u_meter/u_config_sram/u_macro -> u_meter/config_held[24]$_DFF_P_
       1.176 ns  skew -0.140 ns  u_meter/u_config_sram/u_macro -> u_meter/config_held[25]$_DFF_P_
       1.178 ns  skew -0.173 ns  u_filter/g_bank[1].u_sram/u_macro -> u_filter/g_bank[1].captured[16]$_DFF_P_
       1.181 ns  skew -0.173 ns  u_filter/g_bank[1].u_sram/u_macro -> u_filter/g_bank[1].captured[14]$_DFF_P_
       1.181 ns  skew -0.175 ns  u_filter/g_bank[0].u_sram/u_macro -> u_filter/g_bank[0].captured[10]$_DFF_P_
   hold at fast
       0.076 ns  skew +0.035 ns  hdr_length[8] -> u_hdr_in/spare_length[8]$_DFF_P_
       0.077 ns  skew +0.176 ns  u_stream_lookup/cmp_timestamp[29]$_DFF_P_ -> u_stream_lookup/cmp_seq[11]$_DFF_P_
       0.077 ns  skew +0.022 ns  hdr_data[226] -> u_hdr_in/spare_data[226]$_DFF_P_
       0.078 ns  skew +0.022 ns  hdr_data[233] -> u_hdr_in/spare_data[233]$_DFF_P_
       0.078 ns  skew +0.042 ns  scan_in[0] -> u_hdr_in/spare_timestamp[25]$_DFF_P_

Cells by class at the final stage (``make cells``): logic 19,771, registers 4,547, scan 2,149, clock tree
1,951, reset tree 36, hold 2,991, repair 5,647, ties 1,862, SRAMs 9, and 107,043 fill cells.

Repair chains
-------------

A trial on this layout took all 4,829 ``rebuffer`` cells out right after the timing-driven global placement
(``remove_buffers`` with their names). At global route the later repairs had put back 2,132 fanout buffers,
914 slew buffers and 1,633 ``rebuffer`` cells, 39,245 cells in all against 38,698, and setup there was 0.70 ns
against 1.02 ns. The chains mostly serve the cells' fanout limit of 8 and the slew limits, so the flow keeps
them.

Not done
--------

* The RC fit misses its target and stays pending. The 2% aim for the values' convergence was not reached.
* The sign-off's figures of this layout are in the record Clean sign-off II. The integration notes' clock,
  power and IR-by-pitch tables were made again on it.
