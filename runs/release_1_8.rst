Release 1.8
===========

Release 1.8 lays out both grades again with two changes: the local time is mended (the plan, Flow meter), and
synthesis and every repair keep to the qualified cell subset of the set-up script (``cells_dont_use.txt``).
The 135 MHz grade takes the committed sources, which now hold ``CTRL.SEQ_REQUIRED``, with release 1.6's
settings on the subset. The 115 MHz part takes a copy with the grade's patches taken out, with release 1.2's
settings on the subset (``flow/meuse_psfp_115``). Both keep release 1.1's abstract.

The local time
--------------

The first launch after a core reset loaded the local time with any timestamp, and after that only a later one
loaded it. A malformed run cut by ``rst_n`` as its trailing beat (timestamp T + 1.5 x 2^30 ns) was offered left
that beat as the first header after the reset, so the local time stood 1.5 x 2^30 ns ahead of the arrival
times. Every meter's ``LAST`` then looked more than 2^30 ns old, the sweep set ``FULL`` after each frame, and
every frame started with full buckets. The mend also loads the local time from a timestamp 2^20 ns or more
behind it (``rtl/psfp_ctrl.sv``, one comparison of the existing lead).

The bench part ``local_time`` (the verification notes, Local time after a cut malformed run) runs that case. On a
copy of the RTL before the mend it failed at both periods:

.. code-block:: text

   BENCH FAIL descriptor mismatch for frame 203 ... expected ... reason=METER_RED ... seen ... reason=NONE ...
   BENCH FAIL meter passed 40 of 40 frames green (8000 bytes) over 406926 ns, where CIR and CBS allow 653 bytes
   BENCH FAIL meter passed 47 of 47 frames green (9400 bytes) over 408867 ns, where CIR and CBS allow 656 bytes

On the mended RTL it passes with 3 green frames (600 bytes) against 653 and 656 bytes allowed. No other bench run
fails on the old rule, although the ``meter`` run has 332 launches that the two rules decide differently.

The 135 MHz grade
-----------------

One layout with release 1.6's settings and the subset, at 7 and again at 8 threads (the same final DEF, md5
78868e90...), signed off with ``--record``:

.. code-block:: text

   FAIL  goals        4 of 6 items passed
           fail power_mw: 41.053 (at most 40.2)
           fail cell_area_um2: 7.0383e+05 (at most 6.55e+05)
   figures: ... cell_area_um2=7.0383e+05 wire_length_um=3.533e+06 power_mw=41.053 period_ns=7.407
            setup_slack_ns=0.29352 hold_slack_ns=0.061216 ...

Every other check passed. Against release 1.6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.8
   * - Setup at slow / hold at fast, sign-off
     - +0.288 / +0.080 ns
     - +0.294 / +0.061 ns
   * - Cell area
     - 647,554 um2
     - 703,835 um2
   * - Power on the workload (clock, SRAM)
     - 40.04 mW (6.80, 19.56)
     - 41.05 mW (7.05, 19.56)
   * - Hold cells
     - 1,136, mostly delay cells
     - 2,604 buffers (25,155 um2), 2,386 of them ``buf_2``
   * - Standard cells placed
     - 37,775
     - 39,226
   * - Stage margin losses
     - -0.080, -0.206, 0.019, 0.085 ns
     - -0.093, -0.213, 0.058, 0.076 ns
   * - Routing room at +0.10
     - 5 tracks on 4 edges
     - 1 track on 1 edge, by S23's mouth
   * - RC fit, within 10% (C, R)
     - 67.6%, 41.4%
     - 66.6%, 36.0%

The area goes to the subset: the flops are ``sdfrbpq_2`` (1.8 um2 more each, 4,563 of them), the gates' weakest
drives are out, and hold chains to flop data and scan inputs take about two buffers each (756 chains end at a
``D`` pin, 330 at ``SCD``) where one delay cell did. The tree-stage power projection passed at 39.797 mW, since it
takes release 1.5's logic power as given and projects only the clock.

A second layout with the slew margin of every repair at 20% in place of 50% (on the reading that the flow's
estimates already carry the sign-off's RC) gave 703,120 um2, 715 um2 less, with setup +0.312 and hold +0.051 ns
in the flow. It was not kept. No setting of the subset's cells closes a gap of 49,000 um2 and 0.85 mW, so the two
goals are listed in ``signoff/pending`` with the subset kept.

The 115 MHz part
----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Flow setup / hold
     - Result
   * - A
     - release 1.2's settings on the subset
     - +0.950 / +0.055 ns
     - sign-off setup +0.243 ns (goal +0.60), 676,940 um2, 33.24 mW, 38,164 cells placed, room 465 tracks
   * - B
     - A with the sign-off's RC in the flow (``signoff_rc``)
     - +0.870 / +0.042 ns
     - sign-off setup +0.890 ns, 694,877 um2; ``check-clock`` failed, ``clk`` at 2.824 ns at slow (limit 2.7)
   * - C
     - B with the grade's tree of ``buf_8`` and ``buf_16``
     - stopped
     - global route overflow of 40 tracks on 40 gcell edges in the 14.4 um corridor east of the column
   * - D
     - C with the grade's 21.6 um corridor
     - +0.949 / +0.036 ns
     - sign-off setup +0.952 / hold +0.041 ns, 663,296 um2, 33.65 mW, 35,966 cells placed, room 16 tracks

On layout A the sign-off's worst path ran from ``u_ctrl/command_addr[13]`` to ``u_ctrl/response_rdata[12]``
through one-drive gates on 80 to 90 fF (``a22oi_1`` with a 1.16 ns edge, ``nand3_1`` with 1.04 ns), which the
flow's own RC read 0.7 ns faster. The grade has timed on the sign-off's RC since release 1.3, and layout B did so
too. Its ``buf_4`` leaves then put the latest sink over the insertion limit, which the grade had met with
``buf_8`` and ``buf_16`` (layout C), and the grade's wider corridor took the overflow of the way compare key's
nets between channels S01 and S23 (layout D, kept). Layout D signed off with ``--record``:

.. code-block:: text

   FAIL  goals        6 of 7 items passed
           fail cell_area_um2: 6.633e+05 (at most 6.3e+05)
   figures: ... cell_area_um2=6.633e+05 wire_length_um=3.6606e+06 power_mw=33.65 period_ns=8.695
            setup_slack_ns=0.95198 hold_slack_ns=0.040781 ...

Release 1.2's area goal of 630,000 um2 was planned on the weakest drives and on delay cells for hold (release
1.2 as released: 619,079 um2), and is listed. Its power goal (35.0 mW) and setup goal (+0.60 ns) are met. The
part keeps release 1.2's misses of the stage margins (4 endpoints escape) and of the cells placed (35,966
against 34,000), and its routing room at +0.10 is 16 tracks on 13 edges along the column beside the meter
strips (release 1.2: 517 on 134).

The release run
---------------

Two clean clones of commit c5ea9dd, each with an empty build folder, side by side: ``.ci/run`` with an empty
HOME in one and ``make THREADS=8 signoff`` in the other (``/var/cache`` script, not committed; the commands are
those named here).

* An earlier CI run at 1cf11cc stopped at the change mutants of ``CTRL.SEQ_REQUIRED``, whose runner takes the
  folder of its design description as the tree to copy and found none at the project's root (13 crashes, no
  verdict). c5ea9dd runs them on a copy of the sources. The run before that, at d45716a, stopped at the part's
  function checks, because the part's feed points for the IR check were not yet committed.
* At c5ea9dd CI passed in 1,186 s, the change mutants 12 of 12 caught.
* ``make THREADS=8 signoff`` ran 2,651 s. Both final DEFs equal those of the main build (md5 78868e90... for
  the grade, 6e3249e2... for the part), so the figures of the main build's ``--record`` runs, of ``make
  power-figures`` and of ``make clock-insertion`` belong to these layouts.

.. code-block:: text

   SIGNOFF OPEN meuse_psfp_135 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   CHECK rc_fit FAIL nets=500 limit=10.0% within_c=66.6% within_r=36.0% ...        (listed in signoff/pending)
   CHECK stage_margins PASS endpoints=200 worst=0.281 escaped=0 ... loss_cts=0.058 loss_route=0.076
   TARGET routing_room FAIL value=1 extra=0.10 max_overflow=0                    (listed in signoff/pending)
   CHECK cell_subset PASS netlist=build/meuse_psfp_135/views/meuse_psfp.v instances=128176 masters=43 outside=0
   CHECK flow_signoff PASS tolerance=0.05 share=0.95 count=200 layout=meuse_psfp_135 rc=signoff

   SIGNOFF OPEN meuse_psfp_115 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   CHECK rc_fit FAIL nets=500 limit=10.0% within_c=65.8% within_r=78.8% ...        (listed in signoff/pending)
   CHECK stage_margins FAIL endpoints=200 worst=0.949 escaped=4 ...                (listed in signoff/pending)
   TARGET placed_cells FAIL value=35966 max=34000                                 (listed in signoff/pending)
   TARGET routing_room FAIL value=16 extra=0.10 max_overflow=0                   (listed in signoff/pending)
   CHECK cell_subset PASS netlist=build/meuse_psfp_115/views/meuse_psfp.v instances=128011 masters=42 outside=0
   CHECK clock_tree PASS stage=6_final limits=2.7/0.6 ... clk.slow=2.199/0.369 clk.fast=0.911/0.180

Every other own check passed, and each bad input was caught (35 on the grade, 19 on the part). make ended with
an error, as it must while own checks fail. ``signoff run --release`` was not run, since the pending list is not
empty and it can only fail.

Not checked
-----------

* Metal fill and density, as in every release.
* The layouts of releases 1.0 to 1.7 were not rebuilt; they are built at commit 2106566.
