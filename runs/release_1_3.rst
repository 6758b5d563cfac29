Release 1.3
===========

One clean clone of commit 4add0ca with ``build`` a link to an empty folder ran, in order: ``make THREADS=8
signoff`` (the grade, 1,445 s), ``make THREADS=8 release-1.2`` (1,387 s), ``signoff run --release`` on the
grade's and release 1.2's configurations, each with its own output folder (659 and 653 s), and ``make THREADS=8
release-1.1`` (2,672 s; release 1.0 and release 1.1 SIGNOFF PASS). Both make runs of the grades ended with an error, as planned, because own checks in
``signoff/pending`` fail. Release 1.2's run also reported ``clock_tree_bad`` missed on the grade's new offset
case, which does not apply to a layout without SRAM offsets; commit 19dd618 gives that case only to layouts
with offsets, and ``check-clock-bad`` then passed on release 1.2's layout in the main build (not in the clean
clone). CI (``.ci/run``, empty HOME) passed on commit c90f4e9 in 607 s. The grade's figures equal those of the
main build of commit c90f4e9 to the last digit, so the power table and the class table below, made on that
build, hold for this layout.

Sign-off and release
--------------------

.. code-block:: text

   make THREADS=8 signoff                                   (release 1.3, 1,445 s)
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 134 s
   PASS  drc          3 of 3 items passed, 1067 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=6.368e+05 wire_length_um=3.6509e+06 power_mw=39.625 period_ns=7.407
            setup_slack_ns=0.11129 hold_slack_ns=0.028961 timed_endpoints=19693
   SIGNOFF PASS meuse_psfp_135: 32 passed; not applicable: levels, faults
   CHECK rc_fit FAIL nets=500 limit=10.0% within_c=66.4% within_r=80.6%
   CHECK stage_margins FAIL endpoints=200 worst=0.131 escaped=3 loss_synthesis=2.328 loss_place=2.099 loss_cts=0.392
   TARGET routing_room FAIL value=544 extra=0.10 max_overflow=0
   CHECK clock_tree PASS stage=6_final limits=2.7/0.6 clk.slow=2.151/0.520 clk.fast=0.880/0.232
   CHECK flow_signoff PASS tolerance=0.05 share=0.95 count=200 layout=meuse_psfp_135 rc=signoff
   CHECK cycle_ns PASS cycle_ns=0x768 cycles=123883 error_ns=-97.4 bound_ns=107.7

   make THREADS=8 release-1.2                               (1,387 s)
   PASS  frozen       4 of 4 items passed, 105 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meuse_psfp_release_1_2: 32 passed; not applicable: levels, faults
   CHECK clock_tree_bad FAIL missed case=tests/cases/clock/offset_unmet.tcl

   signoff run signoff/meuse_psfp_135.toml --release        (659 s)
   PASS  drc          3 of 3 items passed, 650 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS meuse_psfp_135: 32 passed; not applicable: levels, faults
   signoff run signoff/meuse_psfp_release_1_2.toml --release (653 s)
   SIGNOFF PASS meuse_psfp_release_1_2: 32 passed; not applicable: levels, faults

   make THREADS=8 release-1.1
   SIGNOFF PASS meuse_psfp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS meuse_psfp_gate_open: 32 passed; not applicable: levels, faults
   CHECK clock_tree_bad FAIL missed case=tests/cases/clock/offset_unmet.tcl   (release 1.0 and the ECO)
   CHECK rc_fit FAIL nets=500 limit=10.0% within_c=72.4% within_r=90.8%    (release 1.0, listed)
   release-1.1: 2,672 s

Release 1.2 at 115 MHz against release 1.3 at 135 MHz
------------------------------------------------------

Sign-off figures of both grades, with the project's own tables from the same run: the cell table
(``reports/cells.txt``), the clock check, the power windows (``make power-figures``), the flow against the
sign-off and the stage margins. Release 1.2's are those of the record Release 1.2, which ``make release-1.2``
reproduced in this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 115 MHz
     - Release 1.3, 135 MHz
   * - Clock period, slow corner
     - 8.695 ns
     - 7.407 ns
   * - Setup, func, slow / hold, fast (sign-off)
     - +0.823 / +0.064 ns
     - +0.111 / +0.029 ns
   * - Setup and hold in the flow on the sign-off's RC
     - +0.783 / +0.060 ns (nominal extraction: +1.139 / +0.056)
     - +0.131 / +0.044 ns
   * - Cell area
     - 619,079 um2
     - 636,798 um2
   * - Standard cells placed
     - 36,401
     - 37,219
   * - Logic, registers, scan cells
     - 22,331, 4,550, 966
     - 22,802, 4,562, 970
   * - Clock tree, hold, repair cells
     - 1,603, 1,035, 5,014
     - 1,574, 824, 5,583
   * - Ties and tie tree
     - 245, 621
     - 245, 623
   * - Wire length
     - 3.593 m
     - 3.651 m
   * - ``clk`` insertion and skew, slow
     - 2.233 / 0.450 ns
     - 2.151 / 0.520 ns, offsets 0.30 to 0.40 ns
   * - Mean clock arrival for the port budgets, slow / fast
     - 1.851 / 0.796 ns
     - 1.697 / 0.681 ns
   * - Power on the workload (clock, SRAM)
     - 32.48 mW (4.22, 16.65)
     - 39.63 mW (6.59, 19.56)
   * - Power back to back (clock, SRAM)
     - 58.62 mW (6.17, 29.19)
     - 73.75 mW (9.86, 35.82)
   * - Power idle (clock, SRAM)
     - 15.92 mW (3.18, 8.28)
     - 19.98 mW (5.00, 9.72)
   * - Routing room at +0.10
     - no overflow
     - 544 tracks
   * - Stage margins, largest losses
     - 1.415, 1.536, 0.124, 0.138 ns
     - 2.328, 2.099, 0.392, 0.064 ns (one SRAM address)
   * - RC fit within 10%
     - 63.6% C, 79.6% R
     - 66.4% C, 80.6% R
   * - Throughput, latency
     - 2.0, 16 cycles (139 ns)
     - 2.0, 16 cycles (118.5 ns)

Flow against sign-off on the grade
----------------------------------

``make flow-signoff`` on the grade's final layout against the sign-off of this run:

.. code-block:: text

   corner side flow_worst signoff_worst endpoints mean_diff max_abs_diff beyond judged
   slow max 0.131 0.111 200 -0.002 0.035 0 met
   slow min 0.189 0.159 200 +0.004 0.075 4 listed
   fast max 1.999 2.041 200 -0.042 0.092 53 listed
   fast min 0.044 0.029 200 +0.007 0.055 4 met
   CHECK flow_signoff PASS tolerance=0.05 share=0.95 count=200 layout=meuse_psfp_135 rc=signoff
   CHECK flow_signoff_bad PASS caught case=nominal extraction

Worst paths by class
--------------------

``scripts/path_classes.py`` on the sign-off's setup slacks at the slow corner (func mode). No endpoint fails.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Under +0.3 ns
     - Worst (ns)
     - Worst path
   * - 512x64 reads
     - 320
     - 81
     - +0.111
     - ``u_meter/u_config_sram`` ``A_DOUT[29]`` to ``config_held[29]``
   * - 256x64 reads
     - 256
     - 0
     - +1.218
     - way 1 ``A_DOUT[32]`` to its capture register
   * - SRAM enables and MRD gates
     - 110
     - 0
     - +1.082
     - ``u_filter/chk_stream_id[0]`` to the meter's MRD gate
   * - SRAM address and data
     - 653
     - 0
     - +0.356
     - ``u_ctrl/clear_valid`` to the meter state SRAM's ``A_ADDR[5]``
   * - Meter update stages
     - 1,095
     - 0
     - +0.678
     - ``state_held[31]`` to ``upd_excess_parts[53]``
   * - Recovery loop
     - 578
     - 0
     - +1.101
     - ``upd_near`` to ``mid_timed_out``
   * - Compare and way select
     - 982
     - 0
     - +2.223
     - ``cmp_key[36]`` to ``sel_match[2]``
   * - Parser and hash key
     - 1,168
     - 0
     - +0.618
     - ``tag0_fields[15]`` to ``p2_vlan[24]``
   * - Local time
     - 120
     - 0
     - +1.648
     - ``cycle_ns[1]`` to ``local_time[35]``
   * - Table access read-back
     - 160
     - 0
     - +0.731
     - ``u_recovery/ver_op[0]`` to ``response_rdata[20]``
   * - Ports
     - 984
     - 0
     - +0.945
     - ``hdr_valid`` to an input stage clock gate
   * - Other
     - 3,758
     - 0
     - +1.024
     - filter capture to ``u_meter/mrd_kept``

The 512x64 reads now set the block's slack. The meter configuration SRAM is clocked 0.313 ns ahead of its
capture registers, the least of the five, and 81 reads end within 0.3 ns.

What is open
------------

* Routing room: the global route of every net with each adjustment 0.10 higher leaves 544 tracks at the mouths
  of channels F and M (pending ``routing_room``).
* Stage margins: one SRAM address that the tree stage's hold repair delays by 1.455 ns sets the synthesis,
  placement and tree losses (pending ``stage_margins``).
* RC fit: 66.4% C and 80.6% R within 10% (pending ``rc_fit``).
* Not run: metal fill and the kit's density deck, stuck-at coverage, a second mutant seed.

Pictures: ``doc/meuse_psfp_135_place.png``, ``doc/meuse_psfp_135_congestion.png``,
``doc/meuse_psfp_135_clock.png``, ``doc/meuse_psfp_135_routed.png``.
