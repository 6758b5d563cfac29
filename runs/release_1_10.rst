Release 1.10
============

Release 1.10 lays out both grades again with one change to their function: recovery stamps ``ACCEPT_TIME``
from, and times out against, the elapsed time, a count of ``CYCLE_NS`` every ``clk`` cycle that no header
loads (the plan, Sequence recovery). Both grades start again from synthesis with release 1.9's settings,
abstract and part patches, and two flow changes that the first layouts called for.

The defect
----------

A header whose timestamp lies 2^20 ns or more behind the local time pulls it back, however far behind it lies.
Release 1.9 kept the recovery sweep from timing out an ``ACCEPT_TIME`` that lies 1 to 32 units ahead of the
local time, on the reasoning that a header in traffic lies far less than 2^21 ns behind. A ``res_ready`` stall
breaks that reasoning, since a header that waited through the stall lies behind by the stall's length. The case
that showed it, at 7.407 ns: ``res_ready`` low for 3.0 ms from time T, a header from the start of the stall
launched first when it rose and pulled the local time back to about T, frame A (timestamp T + 2,999,799 ns)
loaded it forward and was accepted with ``ACCEPT_TIME`` 13,754, port 5's header (timestamp T + 1) pulled it back
to unit 13,708, and after 2,300 idle cycles the sweep read the 46-unit lead as an idle time of 16,338 units and
set ``TAKE_ANY``. A's second copy, 25 us after A, passed with reason 0 instead of ``DUPLICATE``.

No bound on the stall follows from the interface, so no window of leads can hold. The mend gives recovery a
time of its own that never moves back: a 38-bit elapsed time in the control unit (``rtl/psfp_ctrl.sv``), which
the recovery unit takes where it took the local time's bits 29:16. The lead guard of release 1.9 stays, for an
``ACCEPT_TIME`` that a table write stores ahead. The local time keeps its rule and now serves the meter sweep
alone. Its own exposure to a pull-back is in the plan (Flow meter) and in the README's open points.

The layouts
-----------

The first layout of the grade from the changed RTL stopped at its power projection after the clock tree
(``make THREADS=8 final``):

.. code-block:: text

   power projection: clk, 807 leaves, latest sink 2.620 ns at slow, 191 more than 0.350 ns early
   CHECK power_projection FAIL stage=4_cts projected_mw=40.795 limit_mw=40.15 ... expected_pads=191

The latest sink was the meter's state capture register ``u_meter/state_held[23]``. The tree builder had
legalized the root of that capture branch (``clkbuf_0_u_meter__00135_``) into the column's east corridor at
(1,555, 181) um, over 400 um south of its 64 registers in channel M, and the region join then put it into
channel R. The branch's level-2 buffer ``clkbuf_2_1__f_u_meter__00135_`` stood in channel R in release 1.9's
layout too. The first layout of the part stopped at detailed routing with 3 tracks of overflow on 3 gcell
edges at the column's east edge by channel R, among whose nets was that level-2 buffer's output.

After the tree, a clock buffer that stands more than 200 um from its driver and from the middle of its loads
now moves to that middle and joins the region it then stands in (``flow/lib/clock_regions.tcl``). A first form
of the rule moved every buffer more than 200 um from the middle of its loads, 99 on the grade; the narrower
one moves 30. On the grade the projection then read 39.507 mW with no expected pads, and both grades routed
from a global route without overflow.

The grade's final layout then missed its own spare check on two leaves of spare flops, 0.304 and 0.306 ns below
the latest sink against the window of 0.30 ns. The ECO stage had padded the leaves outside the window on its own
extraction, and routing its buffers moved the latest sink 9 ps later. The ECO stage of the grade now pads from
``spare_clock_pad_margin`` (0.05 ns) inside the window (``flow/meuse_psfp_135/eco.tcl``), 18 leaves in two
rounds where it padded 11, and the check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, release 1.9
     - Grade, release 1.10
     - Part, release 1.9
     - Part, release 1.10
   * - Sign-off setup at slow / hold at fast
     - +0.312 / +0.079 ns
     - +0.304 / +0.072 ns
     - +0.814 / +0.041 ns
     - +0.827 / +0.050 ns
   * - Flow setup at slow / hold at fast
     - +0.040 / +0.051 ns
     - +0.291 / +0.051 ns
     - +0.690 / +0.049 ns
     - +0.496 / +0.061 ns
   * - Cell area (goal)
     - 691,270 um2 (655,000)
     - 709,628 um2 (655,000)
     - 672,840 um2 (630,000)
     - 671,776 um2 (630,000)
   * - Power on the workload (goal)
     - 40.54 mW (40.2)
     - 41.43 mW (40.2)
     - 34.04 mW (35.0)
     - 34.38 mW (35.0)
   * - Hold buffers
     - 1,744
     - 3,258
     - 2,597
     - 2,621
   * - Standard cells placed
     - 38,024
     - 39,800
     - 36,955
     - 36,730
   * - ``clk`` insertion and skew at slow
     - 2.436 / 0.512 ns
     - 2.267 / 0.584 ns
     - 2.173 / 0.490 ns
     - 2.236 / 0.422 ns
   * - Routing room at +0.10
     - 5 tracks on 4 edges
     - 0
     - 32 tracks on 17 edges
     - 4 tracks on 4 edges
   * - RC fit within 10% (C, R)
     - 59.8%, 44.0%
     - 65.2%, 40.4%
     - 62.0%, 81.2%
     - 67.2%, 79.0%
   * - Stage margins
     - 2 endpoints escape
     - met (worst loss 0.041 ns at the global route)
     - 4 escape
     - 4 escape

Hold repair on the grade took 3,258 buffers against release 1.9's 1,744. The overhead report of
``make release-targets`` classes 2,351 of them as register data (release 1.9: 919). A count of our own, outside
the project, of the register pins that hold buffers drive finds 663 on the input stage's header registers
(``u_hdr_in/head_upper``, ``head_lower`` and ``spare_data``) against 203 in release 1.9. The tree's mean
arrival, from which the header inputs' hold budgets count, came 0.07 ns earlier at the fast corner (0.774
against 0.843 ns). We did not trace the cause further or work on it in this release. It costs area and power,
whose goals were already missed.

Sign-off
--------

Each layout was signed off whole in the main build with ``--record``, which wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN meuse_psfp_135 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record
   SIGNOFF OPEN meuse_psfp_115 (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

The bench check ran the 12 runs with ``stall_pull_back`` in the ``sweep`` run, coverage on the grade reached
99.8% of lines and 99.4% of branches, and the mutant draws caught 28 of 30 on each (the verification notes,
Local time pulled back by a stall of res_ready). On the grade the flow now reads its worst slow setup endpoint
at +0.291 ns against the sign-off's +0.304 ns, with none of the 200 worst beyond 0.05 ns. The check's first bad
input, the flow's timing on nominal extraction with the settings' cuts, stays within 0.045 ns of the sign-off
on this layout and is no longer caught, so ``make flow-signoff-bad`` fails and is listed in
``signoff/pending``. A second bad input, the flow's slow setup slacks moved by 0.08 ns
(``make flow-signoff-shift-bad``), is caught.

The release run
---------------

Two clean clones of commit af66336, each with an empty build folder, side by side: ``.ci/run`` with an empty
HOME in one and ``make THREADS=8 signoff`` in the other.

.. code-block:: text

   CI rc=0 seconds=1465
   SIGNOFF OPEN meuse_psfp_135 (not signed off): 30 passed; open: goals; not applicable: lock, levels, faults
   SIGNOFF OPEN meuse_psfp_115 (not signed off): 30 passed; open: goals; not applicable: lock, levels, faults
   SIGNOFF make rc=2 seconds=3011

The ``lock`` check has no shared lock to compare with in a clone outside the work folder, and ``record`` passed
against the committed ``runs/signoff.csv``. make ends with an error because own checks fail: on the grade the
RC fit, the flow check's nominal bad input (listed above) and ``check-cycle-ns``, on the part the RC fit, the
stage margins, the cells placed and the routing room, each with the main build's figures. Of the 55 bad inputs
54 were caught. The final DEFs equal the main build's (md5 5fa3f259... for the grade, 239ae736... for the part).

``check-cycle-ns`` found no step of ``ACCEPT_TIME`` in its first window. Its testbench read the local time's
rate from ``ACCEPT_TIME``, which now holds the elapsed time. Commit 8b3cfa3 points it at the elapsed time, and
in the main build it passes (-97.4 ns over 123,883 cycles, bound 107.7 ns) and its bad twin is caught. The
layouts do not depend on it. ``make power-figures`` and ``make clock-insertion`` ran on the main build.

At commit c5e93f1, after the records of the release run and the own check's change, ``.ci/run`` on a clean
clone with an empty HOME passed again, in 1,513 s. The layouts and the sign-off configurations' settings did
not change after af66336, so no sign-off was run again.

Not done
--------

* The rise in hold buffers on the grade, most of it ahead of the input stage's header registers, was counted
  but not traced.
* The meter sweep's exposure to a pull-back of 2^30 ns or more (the plan, Flow meter) follows from the rules
  and was neither simulated nor mended.
* No metal-only ECO was tried. The elapsed time is 38 new flops with an adder, and a relayout through sign-off
  takes well under an hour.
