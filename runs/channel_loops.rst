Loops at the channel mouths
===========================

This run was the first to reach a routed DEF and a GDS. The meter and recovery loops stood in the west region
at the mouths of channels M and R, and the regions had grown by connectivity (the record First route). The
global route left 3,200 tracks of overflow on 1,049 gcell edges, and the detailed route was made anyway with
``ALLOW_OVERFLOW=1``. It took 10 minutes and ended with 899 violations, after one round of antenna repair
(250 nets before it, 4 after).

Sign-off on the routed DEF
--------------------------

``signoff run --only slack,electrical,clocks`` failed all three:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.68664 ns (at least 0), u_meter/config_held[26]$_DFF_P_/Q to
        u_meter/upd_excess_parts[1]$_DFF_P_/D; 14 of 9809 endpoints miss, by 3.166 ns in all
   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_meter/u_config_sram/u_macro/A_DIN[17] 1.482 ns
        (at most 0.5952)
   fail port_skew/func/slow_1p08V_125C/clk: 1.0073 ns (at most 0.5), u_verdict/g_entry[1].held[11]$_DFF_P_/CLK
        at 2.977, mean 1.969; 71 of 1413 port registers over
   fail slew/func/typ_1p20V_25C: 233.33 ps (at most 150), u_recovery/table_held[40]$_DFF_P_/CLK

Hold passed with 0.029 ns.

Diagnosis
---------

* The flow's own timing after the route read +1.39 ns of setup and 0.8 to 1.3 ns of clock latency. The
  extraction had not reached the timer, which the layout tool needs to be told (the tools notes), so
  these figures were timed without wires. With it, the clock check agreed with sign-off
  (clk latency 1.72 to 2.92 ns, skew 1.20 ns at the slow corner).
* The failing setup path leaves a capture register in channel M for the meter loop at the mouth. Two of its
  nets carry 0.36 and 0.45 pF behind a ``buf_4`` and an ``inv_2`` (slews of 0.55 and 1.40 ns). The estimates
  that repair worked from were light by a fifth, and no repair ran on the routed wires.
* The latest clock pins sit behind the output FIFO's gates in channel R. Each ``slgcp_1`` drove a ``buf_16``,
  which the tree took as the root of every gated tree, through a long wire: 0.147 pF, a 0.92 ns slew and
  0.83 ns of delay in the gate alone.
* Against extraction, the platform's values estimated the 500 longest nets 22% light in capacitance and 3.2
  times heavy in resistance.

Fixes for the next run
----------------------

* Extraction that reaches the timer wherever the flow or a check times extracted wires (``flow/lib/steps.tcl``).
* The RC table is fitted to this block (``make rc-fit``), which brings the 500 longest nets within +1.5%
  (capacitance) and +9.5% (resistance) of extraction at the median net, and within 1% in sum.
* No root cell for the trees, a 60 um cluster span and a 0.2 ns slew aim.
* Repair on extracted wires after the detailed route, and a last pass on the violations left.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - This run
   * - Global route overflow (tracks)
     - 41,542
     - 3,200
   * - Router violations
     - 1,861,202 (first pass)
     - 899
   * - Setup at sign-off, slow (ns)
     - not routed
     - -0.687
   * - Hold at sign-off (ns)
     - not routed
     - 0.029
   * - clk latency and skew, slow, extracted (ns)
     - not routed
     - 2.92, 1.20

Unchecked
---------

Only slack, electrical and clocks of the sign-off ran. DRC, LVS, antenna on the GDS and the scan shift on the
routed netlist were not run.
