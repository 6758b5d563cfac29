Release 1.9
===========

Release 1.9 lays out both grades again with one change to release 1.8's function: the recovery sweep no longer
times out a function whose ``ACCEPT_TIME`` lies 1 to 32 units ahead of the local time (the plan, Sequence
recovery). Both grades start again from synthesis with release 1.8's settings, abstract and part patches.

The defect
----------

Since release 1.8 a header whose timestamp lies 2^20 ns or more behind the local time pulls it back. A function
that accepted a frame shortly before then holds an ``ACCEPT_TIME`` ahead of the local time, by 16 units after
a pull-back of 2^20 ns. The sweep took the idle time ``(now - ACCEPT_TIME) mod 2^14`` as about 16,368 units,
more than any ``REC_TIMEOUT``, and set ``TAKE_ANY`` at its next visit. The second copy of the frame, on its way
over the other path, was then accepted as a new frame. The case that showed it: a malformed run cut by
``rst_n`` whose held trailing beat loads the local time 2^20 + 6,000 ns ahead, a frame A that keeps it, a
header from another port 3.1 us older than A that pulls it back, 2,200 idle cycles, and A's second copy 17 us
after A, which passed with reason 0 instead of ``DUPLICATE``. Under steady traffic the same follows from a
local time that runs fast: on the 115 MHz part with ``CYCLE_NS`` at its reset value about every 29 s, on the
grade without the boot write about every 6 ms. We worked this out and did not simulate it.

The mend adds one AND of the idle time's nine upper bits to the timeout condition in ``rtl/psfp_recovery.sv``.
A pull-back in traffic is less than 2^21 ns, so the lead of an ``ACCEPT_TIME`` is at most 32 units. The window
in which a visit times an entry out shrinks by those 32 units (about 2.1 ms) of its 2^14 - ``REC_TIMEOUT``.

The bench part ``pull_back`` (the verification notes, Local time pulled back under an accepted frame) sends
that case, now in the run ``+test=sweep,local_time,pull_back``, and checks the second copy as ``DUPLICATE``. On
copies with the recovery unit as before the mend it failed at 7.407 ns on the grade and at 8.695 ns on both the
grade and the 115 MHz part, first on the read-back of the function:

.. code-block:: text

   BENCH FAIL  read aa6c returned 7feb0000, expected upper word of the read staging register 7fea000000010064
   BENCH FAIL recovery 333 reads TAKE_ANY 1 and SEQ 100 after the sweep, where ACCEPT_TIME 16373 leads the local time
   BENCH FAIL second copy of frame A after the pull-back passed as 00020001927304c9 {id=201 hit=1 drop=0 reason=NONE ...}

(the last two with the error limit raised). The other 11 runs passed on that RTL at 7.407 ns. On the mended RTL every run
passed at both periods, but ``seq_required`` at 8.695 ns, which stops before its case as before. The part gives
the regenerated ``release/1_7/seq_required.patch`` a new context line, so that the 115 MHz part keeps the part
and the model's rule.

The layouts
-----------

One layout of each grade from synthesis (``make THREADS=8 final`` for the grade, ``THREADS=3`` for the part,
side by side), each signed off whole in the main build and then again with ``--record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, release 1.8
     - Grade, release 1.9
     - Part, release 1.8
     - Part, release 1.9
   * - Sign-off setup at slow / hold at fast
     - +0.294 / +0.061 ns
     - +0.312 / +0.079 ns
     - +0.952 / +0.041 ns
     - +0.814 / +0.041 ns
   * - Flow setup at slow / hold at fast
     - +0.281 / +0.051 ns
     - +0.040 / +0.051 ns
     - +0.949 / +0.036 ns
     - +0.690 / +0.049 ns
   * - Cell area (goal)
     - 703,835 um2 (655,000)
     - 691,270 um2 (655,000)
     - 663,296 um2 (630,000)
     - 672,840 um2 (630,000)
   * - Power on the workload (goal)
     - 41.05 mW (40.2)
     - 40.54 mW (40.2)
     - 33.65 mW (35.0)
     - 34.04 mW (35.0)
   * - Hold buffers
     - 2,604
     - 1,744
     - 1,805
     - 2,597
   * - Standard cells placed
     - 39,226
     - 38,024
     - 35,966
     - 36,955
   * - ``clk`` insertion and skew at slow
     - 2.235 / 0.557 ns
     - 2.436 / 0.512 ns
     - 2.199 / 0.369 ns
     - 2.173 / 0.490 ns
   * - Routing room at +0.10
     - 1 track on 1 edge
     - 5 tracks on 4 edges
     - 16 tracks on 13 edges
     - 32 tracks on 17 edges
   * - RC fit within 10% (C, R)
     - 66.6%, 36.0%
     - 59.8%, 44.0%
     - 65.8%, 78.8%
     - 62.0%, 81.2%
   * - Stage margins
     - met
     - 2 endpoints escape
     - 4 escape
     - 4 escape
   * - Flow against sign-off
     - met
     - missed on 3 endpoints
     - not run
     - not run

Both layouts pass every check of the sign-off but the goals that the qualified subset misses, as in release
1.8. The grade's area and power come closer to their goals, since hold repair took 1,744 buffers where release
1.8 took 2,604. We kept both layouts.

The grade misses two of its own checks that release 1.8 met, on the same endpoints, the meter's refill
products ``u_meter/upd_committed_parts[5]``, ``[36]``, ``[37]`` and ``[38]``:

.. code-block:: text

   CHECK stage_margins FAIL endpoints=200 worst=0.040 escaped=2 ... loss_place=0.608 loss_cts=0.391 loss_route=0.084
   corner side flow_worst signoff_worst endpoints mean_diff max_abs_diff beyond judged
   slow max 0.040 0.312 200 -0.020 0.336 3 missed

The path runs from ``u_meter/ref_forwarded`` behind the reference gate to the refill products behind the update
gate. The tree hangs the reference gate two buffers deeper than the update gate. Between the tree stage and
the global route, with routed clock wires, its launch clock came 0.26 ns later, the capture clock 0.15 ns later
and the data path 0.30 ns slower, so the endpoint lost 0.39 ns (0.476 to 0.090 ns at [36]). At the end the flow
reads +0.040 to +0.084 ns there and the sign-off +0.376 to +0.417 ns. ``make flow-signoff-split`` puts only
0.06 ns of that between the two parasitics: on the sign-off's own slow SPEF the flow's timing still reads
+0.099 ns at [5]. OpenSTA on the sign-off's database and SPEF (a script of our own, outside the project)
gives the same clock arrivals as the flow within 0.03 ns but a data arrival of 8.342 ns at [36] against the
flow's 8.663 ns, each cell of the path a few per cent faster. We did not find out which part of the flow's
delay calculation makes that difference, and made no attempt to mend either check. Both are listed in
``signoff/pending``.

The part keeps release 1.8's misses of the stage margins and the cells placed, and its routing room at +0.10
went from 16 to 32 tracks, now at channel F's mouth.

Not done
--------

* No metal-only ECO was tried. The mended synthesis keeps no net for the idle time's bits, and a relayout
  through sign-off takes well under an hour.
* The protocol model of recovery (``make model``) does not model a local time that moves back.

The release run
---------------

Two clean clones of commit b25bada, each with an empty build folder, side by side: ``.ci/run`` with an empty
HOME in one and ``make THREADS=8 signoff`` in the other.

.. code-block:: text

   CI rc=0 seconds=1513
   SIGNOFF OPEN meuse_psfp_135 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   SIGNOFF OPEN meuse_psfp_115 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   SIGNOFF make rc=2 seconds=2763

make ends with an error because the own checks listed in ``signoff/pending`` fail: on the grade the RC fit, the
stage margins, the routing room and the flow against the sign-off, on the part the RC fit, the stage margins,
the cells placed and the routing room, each with the main build's figures. Every bad input was caught (53 of
53). The final DEFs equal the main build's (md5 abe5bf5e... for the grade, 60efc94b... for the part, which the
main build laid out at 3 threads and the clone at 8). ``make power-figures`` and ``make clock-insertion`` ran on
the main build.

After the release run
---------------------

The 115 MHz part's default mutant draw left one mutant that no check answered: a constant of one Booth digit in
the meter's excess product at ``LAST`` (``excess_then``), which moves the excess refill by a byte at most on the
random meters. Commit 01ebbac ends the ``meter`` run with an excess refill boundary case that catches it (the
verification notes, Surviving mutants), and the part's draw now catches 28 of 30. The layouts do not change.
At commit f12cd7d, ``.ci/run`` on a clean clone with an empty HOME passed in 1,331 s, and whole sign-offs of
both layouts in the main build (``signoff run`` without ``--record``) gave:

.. code-block:: text

   SIGNOFF OPEN meuse_psfp_135 (not signed off): 31 passed; open: goals; not applicable: levels, faults
   SIGNOFF OPEN meuse_psfp_115 (not signed off): 31 passed; open: goals; not applicable: levels, faults

Every check passed in both but the goals, ``rebuilt``, ``record`` and ``bench`` included. The release run's other
figures hold, since the layouts and their own checks are unchanged.
