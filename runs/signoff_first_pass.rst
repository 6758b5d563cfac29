First whole sign-off
====================

The first routed layout went through every check of the sign-off command in both modes. It was routed with
3,200 tracks of global-route overflow left and a time limit on the router, so routing, DRC and LVS were
expected to fail. The run took 30 minutes on 15 cores (DRC 20 of them).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first item
   * - lock, design, size, placement, grid, macros, parasitics, corners
     - pass
     - 26,849 logic cells against 60,000 planned
   * - equiv, rtl, gatesim
     - pass
     - 14 of 16,289 rtl points rest on 20,000 random cycles
   * - constrained, exceptions, power, ir
     - pass
     - 35.9 mW; 0.085% drop with every strap fed (no feed points yet)
   * - bench, coverage, mutants
     - fail
     - three runs read ``CYCLE_NS`` as 0 after a write with a random strobe; coverage and mutants need every
       run to pass first
   * - slack
     - fail
     - setup -0.687 ns at slow, 14 endpoints, all in the meter's UPD1 product tree; hold +0.029 ns at fast
   * - clocks
     - fail
     - result FIFO registers 1.01 ns behind the mean arrival at slow; clock-pin slew 233 ps at typical on 160
       pins
   * - electrical
     - fail
     - 10 SRAM data inputs over the slew limit (1.48 ns against 0.60 ns at slow)
   * - routing, drc, lvs, antenna
     - fail
     - 1,137 router markers, 363 DRC markers, 93 shorts, 4 antenna nets, nearly all at the mouths of
       channels M and F (x 765 to 805 um)
   * - structure, crossings, sdc
     - fail
     - reserved descriptor bits and ignored APB inputs not listed, the handshake's held fields not listed,
       no func budget for ``scan_in`` in the configuration
   * - goals, record
     - fail
     - no throughput figure (workload run failed); no recorded row yet

The worst setup path runs from the meter configuration capture register (``config_held``) through 30 cells of
the Booth product tree into ``upd_excess_parts``. It had 0.86 ns of slack after placement and lost 1.5 ns to
the wires at the congested channel mouth. The clock reached it through 1.95 ns of insertion, inside the
2.7 ns cap.

Fixes that followed: the configuration now lists the crossings, the constant and unread pins and the
``scan_in`` budget. The routing and slew misses go back to the floorplan and the global route, and the bench
misses to the bench and the RTL.
