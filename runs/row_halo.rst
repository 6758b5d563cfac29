Rows clear of the strips' pin edges
===================================

The whole sign-off on the balanced clock tree left one DRC marker, rule NW.b1, along the pin edge of the way 0
strip (the record NWell spacing at the way 0 pin edge gives the cause). The floorplan now stops rows 2.5 um
short of every strip's top and bottom edge, where it stopped them 2.0 um short. That removes the row under
way 0 and the row over way 3, which had held 5 nm of margin, and nothing else. The flow ran again from the
floorplan with no other change.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 um halo
     - 2.5 um halo
   * - Setup, slow, flow extraction (ns)
     - 0.976
     - 1.033
   * - Hold, fast, flow extraction (ns)
     - 0.057
     - 0.061
   * - Global-route overflow (tracks)
     - 2,281
     - 2,408
   * - Router markers
     - 0
     - 0
   * - ``clk`` skew, slow (ns), project check
     - 0.606
     - 0.567
   * - ``clk`` insertion, slow (ns)
     - 2.44
     - 2.37
   * - RC fit, median C and R
     - +11.5%, +12.5%
     - +9.2%, +12.5%
   * - Stage margins, endpoints that escaped
     - 0
     - 0

The skew fell under its limit without a change aimed at it, because the placement moved with the rows: the
spread of ``clk`` arrivals at the slow corner is now 1.81 to 2.37 ns. The RC table still misses its 10% on
resistance and stays open.
