Meuse-PSFP release notes
========================

Release 1.10
------------

Release 1.10 lays out both grades again with one change to their function. Both keep release 1.1's outline,
ports, pin shapes and pin order, so the chip's abstract stands. Neither is signed off, because both miss goals
that were planned on cells outside the qualified subset, as in releases 1.8 and 1.9.

* Recovery on the elapsed time. ``ACCEPT_TIME`` holds bits 29:16 of the elapsed time, a count of ``CYCLE_NS``
  every ``clk`` cycle from the release of ``rst_n`` that no header loads, and the recovery sweep ages entries
  against it (the plan, Sequence recovery). In release 1.9 both used the local time, which a header from the
  start of a long ``res_ready`` stall pulls back by the stall's length. A function that had just accepted a
  frame then read as timed out, and the second copy of the frame passed. The bench run ``sweep`` now also
  holds the part ``stall_pull_back``, which sends that case and checks the copy as ``DUPLICATE``.
* The local time keeps its rule and serves the meter sweep alone. After a pull-back of 2^30 ns or more, which
  only a ``res_ready`` stall that long gives, a meter can go without refill (the plan, Flow meter). This is
  open.
* Flow. A clock tree buffer that the builder left far from both its driver and its loads moves to its loads,
  which cured a capture branch rooted in channel R, and the grade's ECO stage pads spare leaves from a margin
  inside their window.
* The 135 MHz grade: 709,628 um2 against the goal of 655,000 and 41.43 mW against 40.2 (release 1.9: 691,270 um2
  and 40.54 mW), with setup +0.304 ns and hold +0.072 ns at sign-off. Its stage margins and routing room are
  met again, and hold repair takes 3,258 buffers (release 1.9: 1,744).
* The 115 MHz part: 671,776 um2 against the goal of 630,000 and 34.38 mW against 35.0 (release 1.9: 672,840 um2
  and 34.04 mW), with setup +0.827 ns against the goal of +0.60 and hold +0.050 ns.
* Views in ``views/release_1_10_135`` and ``views/release_1_10_115``: new timing models, abstracts and scan
  descriptions (the grade's chains hold 4,650 flops, the part's 4,588).

Its figures come from two clean clones of commit af66336 with empty build folders (the record Release 1.10):
``make THREADS=8 signoff`` gave SIGNOFF OPEN for both layouts (30 checks passed each, the goals open, the lock
not applicable outside the work folder), and CI passed in the other clone in 1,465 s. The own check at
7.407 ns failed there and was pointed at the elapsed time afterwards (commit 8b3cfa3).

Release 1.9
-----------

Release 1.9 lays out both grades again with one change to their function. Both keep release 1.1's outline,
ports, pin shapes and pin order, so the chip's abstract stands. Neither is signed off, because both miss goals
that were planned on cells outside the qualified subset, as in release 1.8.

* Recovery after a pull-back of the local time. The sweep no longer times out a recovery function whose
  ``ACCEPT_TIME`` lies 1 to 32 units ahead of the local time (the plan, Sequence recovery). In release 1.8 a
  header 2^20 ns or more behind the local time pulled it back, the sweep then read every function that had
  accepted a frame shortly before as timed out, and the second copy of that frame passed. The bench run
  ``sweep`` now also holds the part ``pull_back``, which checks that second copy as ``DUPLICATE``. A pull-back
  of 2^21 ns or more, which a header that waited through a ``res_ready`` stall that long gives, still leaves a
  larger lead in release 1.9, which the sweep takes as a timeout. Release 1.10 mends it.
* The 135 MHz grade: 691,270 um2 against the goal of 655,000 and 40.54 mW against 40.2 (release 1.8: 703,835 um2
  and 41.05 mW), with setup +0.312 ns and hold +0.079 ns at sign-off.
* The 115 MHz part: 672,840 um2 against the goal of 630,000 and 34.04 mW against 35.0 (release 1.8: 663,296 um2
  and 33.65 mW), with setup +0.814 ns against the goal of +0.60 and hold +0.041 ns.
* The grade's own checks of the stage margins and of the flow against the sign-off are missed on the meter's
  refill products, which the sign-off reads at +0.376 ns or more (the record Release 1.9).
* Bench. The ``meter`` run now ends with an excess refill boundary case, which catches a mutant of the meter's
  excess product that the part's mutant draw had left.
* Views in ``views/release_1_9_135`` and ``views/release_1_9_115``: new timing models, abstracts and scan
  descriptions (the grade's chains hold 4,611 flops, the part's 4,550).

Its figures come from two clean clones of commit b25bada with empty build folders (the record Release 1.9):
``make THREADS=8 signoff`` gave SIGNOFF OPEN for both layouts (31 checks passed each, the goals open), and CI
passed in the other clone in 1,513 s.

Release 1.8
-----------

Release 1.8 lays out both grades again: the 135 MHz grade, which is the new tape-out base, with release 1.7's
function, and the 115 MHz part with release 1.2's. Both keep release 1.1's outline, ports, pin shapes and pin
order, so the chip's abstract stands. Neither is signed off, because both miss goals that were planned on cells
outside the qualified subset.

* Local time. A header whose timestamp lies 2^20 ns or more behind the local time now loads it, as a later one
  did before (the plan, Flow meter). Until now a first header after a core reset with a timestamp far ahead of
  the arrival times (the rest of a malformed run that the reset cut, say) left the local time ahead for up to
  2^31 ns, and every meter was refilled after each frame. The same holds for a local time that runs fast
  without the write of ``CYCLE_NS`` (the integration notes, Boot write of CYCLE_NS). The bench run ``sweep``
  now ends with the part ``local_time``, which polices 40 or more frames after such a reset.
* Cell subset. Synthesis and every repair keep out the delay cells and the weakest drive of each function that
  has a stronger one, as the set-up script writes them. Hold is repaired with buffers, the tie tree and the spare
  flops take drives of the subset, and ``make check-subset`` finds none of those cells in either netlist.
  Releases 1.2 to 1.7 kept out only ``buf_1`` and the delay cells.
* The 135 MHz grade. ``CTRL.SEQ_REQUIRED`` is in the RTL, so the grade no longer needs release 1.7's ECO. Its
  settings are release 1.6's with the subset. The cells take 703,835 um2 against the goal of 655,000 and
  41.05 mW against 40.2 (release 1.6: 647,554 um2, 40.04 mW).
* The 115 MHz part. Its settings are release 1.2's with the subset, and with three of the grade's: the
  sign-off's RC in the flow's timing, the clock tree of ``buf_8`` and ``buf_16``, and the 21.6 um corridor east
  of the column. On release 1.2's own settings the sign-off read +0.243 ns of setup against the goal of
  +0.60 ns. With them it reads +0.952 ns, and the cells take 663,296 um2 against the goal of
  630,000 and 33.65 mW against 35.0 (release 1.2 as released: 32.48 mW).
* Views in ``views/release_1_8_135`` and ``views/release_1_8_115``: new timing models, abstracts and scan
  descriptions (the grade's chains hold 4,612 flops, the part's 4,550).

Its figures come from two clean clones of commit c5ea9dd with empty build folders (the record Release 1.8):
``make THREADS=8 signoff`` gave SIGNOFF OPEN for both layouts (31 checks passed each, the goals open), and CI
passed in the other clone.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.6 / 1.7, 135 MHz
     - Release 1.8, 135 MHz
     - Release 1.8, 115 MHz
   * - Sign-off
     - PASS, ``--release`` PASS
     - OPEN, goals of area and power open
     - OPEN, goal of area open
   * - Cells outside the qualified subset
     - not kept out
     - none
     - none
   * - Setup, func, slow / hold, fast
     - +0.288 / +0.080 ns
     - +0.294 / +0.061 ns
     - +0.952 / +0.041 ns
   * - Cell area (goal 655,000 um2 for the grade, 630,000 for the part)
     - 647,554 um2
     - 703,835 um2
     - 663,296 um2
   * - Power on the workload (goal 40.2 mW for the grade, 35.0 for the part)
     - 40.04 mW
     - 41.05 mW
     - 33.65 mW
   * - Hold cells
     - 1,136
     - 2,604 buffers
     - 1,805 buffers
   * - Standard cells placed
     - 37,775
     - 39,226
     - 35,966
   * - Routing room at +0.10
     - 5 tracks
     - 1 track
     - 16 tracks
   * - Clock insertion and skew at slow
     - 2.389 / 0.566 ns
     - 2.235 / 0.557 ns
     - 2.199 / 0.369 ns
   * - Bench: cycles per header / latency
     - 2.0 / 16 cycles
     - 2.0 / 16 cycles
     - 2.0 / 16 cycles

Release 1.7
-----------

Release 1.7 adds ``CTRL`` bit 3, ``SEQ_REQUIRED``, to release 1.6 as a metal-only ECO. Release 1.6 stays the
tape-out base of this release: every cell, spare and fill cell is where release 1.6 placed it, and only Metal1 to
Metal5 and Via1 to Via4 change.

* Function. While the bit is 1, a frame whose stream matched with ``RECOVERY_EN`` and that carries no R-tag or
  HSR tag is dropped with reason ``NO_SEQUENCE`` (11), after ``NO_STREAM`` and before ``OVERSIZE`` in the
  verdict order, and changes no meter or recovery state. With the bit at 0 (its reset value) the block behaves
  as release 1.6. A write of the bit with frames in flight follows the rule of ``GATE_OPEN`` (the interface
  specification).
* The edit. 18 spares of clusters w16, w17 and w20: the register in a spare flop with a mux on the ``CTRL``
  load select, four cells of read-back, four of the condition (the hit register, the selected bank's
  ``RECOVERY_EN``, the parser's ``NONE`` and the sequence flag), and a NOR and inverter pair on each reason
  bit's early input (``eco/seq_required``, with the edit list that its plan pass writes). No cell is added,
  removed, moved or resized; 38 nets are touched (17 new), and the sign-off counts 113 nets rerouted against
  the goal of 114.
* Timing. Sign-off setup at slow +0.288 ns and hold at fast +0.080 ns, as release 1.6. Each late reason bit
  keeps at least 0.480 ns on the flow's extraction (before the edit 0.492 ns at the worst), and the new
  register's write path keeps +0.319 ns of hold at fast.
* Masks: Metal1 to Metal5 and Via1 to Via4 only (``make mask-layers``); no layer below Metal1 changes.
* Views in ``views/release_1_7``: LEF, SDC and scan description as release 1.6's, new timing models.

Its figures come from one clean clone of commit c470620 with an empty build folder (the record Release 1.7),
where ``make THREADS=8 signoff`` built release 1.6 with its final DEF identical to its release run's and gave
SIGNOFF PASS for both releases (32 checks each), and CI passed in another clone of the same commit.
``signoff run --release`` then gave SIGNOFF PASS on both configurations.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.6
     - Release 1.7
   * - Sign-off
     - PASS, ``--release`` PASS
     - PASS, ``--release`` PASS
   * - Setup, func, slow / hold, fast
     - +0.288 / +0.080 ns
     - +0.288 / +0.080 ns
   * - Cell area (goal 655,000 um2)
     - 647,554 um2
     - 647,554 um2
   * - Power on the workload (goal 40.2 mW), back to back, idle
     - 40.04, 74.15, 20.42 mW
     - 40.04, 74.15, 20.42 mW
   * - Cells added, removed, moved / nets rerouted (goal 114)
     - 
     - 0, 0, 0 / 113
   * - Routing room at +0.10 (no worse than release 1.6)
     - 5 tracks
     - 5 tracks
   * - Bench: cycles per header / latency
     - 2.0 / 16 cycles
     - 2.0 / 16 cycles

Open in release 1.7: the parser's bit 1 is rerouted through channel F's mouth band (60.1 um) with no pin
there, while the touched nets' wire in that band falls by 113.9 um; the spare report also names five spare
flops as used whose chain output feeds a hold buffer; and release 1.6's listed misses (routing room at +0.10
and the RC fit) stand for the unchanged layout.

Release 1.6
-----------

Release 1.6 is the 135 MHz grade's tape-out base, signed off. It is release 1.5's function, locked testbench,
limits, outline, ports, pin shapes, pin order, spare plan and goals, laid out again with the power goal met and
every target of release 1.5 kept. No RTL changes, and software still writes 0x768 to ``CYCLE_NS`` after every
core reset. The flow changes:

* One parasitic model. From placement on, the estimates take the cut resistance of the kit's LEF, as the
  extraction does, so the tree is built and balanced on the vias that the route will have (review rows Y1 and
  Z1). The ECO padded no leaf, where release 1.5's padded 379.
* Balance at the branch. One buffer beside the driver of the highest branch whose sinks all lie early, in
  place of one at each of its leaves, never at or above an SRAM tap or a capture gate and never in a mouth band
  (Y2, Z3 to Z5). The balance buffers draw 0.88 mW at sign-off against 2.41 mW.
* A second balance after the SRAM offsets, and the spare join by regret, so that all 45 spare flops join
  existing leaves without a pad (9,136 um of wire against 12,685, every join over 300 um reported with its
  reason, Y5).
* Hold is repaired a second time on the fast corner's extraction rules, since the repair had timed fast hold on
  the slow corner's capacitance (Y4).
* The tree stage projects the workload power and stops before the route above 40.15 mW (Z2); it projected
  39.797 mW.

Its figures come from one clean clone of commit 6851730 with an empty build folder (the record Release 1.6). CI
passed there first. ``make THREADS=6 signoff`` gave SIGNOFF PASS (32 checks) with the frozen abstract 4 of 4 and
both goals met, and ``signoff run --release`` gave SIGNOFF PASS. Every own check passes except the routing room
at +0.10 (5 tracks) and the RC fit (41.4% in resistance), both listed in ``signoff/pending`` with their causes.
``make release-1.5`` rebuilt release 1.5 with its final DEF unchanged and its record's SIGNOFF OPEN, and
releases 1.4 to 1.0 rebuilt with SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.5
     - Release 1.6
   * - Sign-off
     - OPEN (power goal)
     - PASS, ``--release`` PASS
   * - Setup, func, slow / hold, fast
     - +0.303 / +0.035 ns
     - +0.288 / +0.080 ns
   * - Cell area (goal 655,000 um2)
     - 645,798 um2
     - 647,554 um2
   * - Power on the workload (goal 40.2 mW), back to back, idle
     - 41.00, 75.58, 21.14 mW
     - 40.04, 74.15, 20.42 mW
   * - ``clk`` insertion and skew, slow
     - 2.322 / 0.591 ns
     - 2.389 / 0.566 ns
   * - Stage margins (200 worst endpoints)
     - met (tree stage 0.005 ns)
     - met (tree stage 0.019 ns)
   * - Flow against sign-off, slow setup / fast hold
     - 100% / 100% within 0.05 ns
     - 100% / 100% within 0.05 ns
   * - Routing room at +0.10
     - 2 tracks
     - 5 tracks (listed)
   * - RC fit within 10%, C / R
     - 65.0% / 0.2%
     - 67.6% / 41.4% (listed)
   * - Spare flops on qualifying leaves
     - 45, worst 0.291 ns below the latest sink
     - 45, worst 0.281 ns below the latest sink

Release 1.5
-----------

Release 1.5 is release 1.4 laid out again as the tape-out base, with release 1.4's function, locked testbench,
limits, outline, ports, pin shapes, pin order, spare plan and goals. No RTL changes, and software still writes
0x768 to ``CYCLE_NS`` after every core reset. Three things change in the layout and its flow:

* The spare flops are no sinks of the tree builder. After the leaf balance each joins an existing leaf of
  ungated ``clk`` whose loads are registers alone and whose earliest register lies within 0.30 ns of the latest
  sink (18 within 150 um, 27 beyond, 12,685 um of wire), and the tree is built to a skew target of 0.30 ns
  again (review rows W1, X1 to X3).
* The flow's extraction takes the cut resistance of the kit's LEF, as the sign-off does. Release 1.4's flow
  had a tenth of it, and read 31 config SRAM reads up to 0.054 ns worse than the sign-off (W2, the record Flow
  against sign-off on release 1.4).
* Balance buffers go beside the pins that they drive. Those ahead of the way SRAMs had stood at the SRAMs'
  origin, in the mouth of channel S23.

The bank select's assertion is now judged in a run that CI makes, ``check-bank-select``, with two damaged
copies that must fail (W3).

Its figures come from one clean clone of commit 0ae56c2 with an empty build folder (the record Release 1.5). CI
passed there first. ``make THREADS=8 signoff`` gave SIGNOFF OPEN (31 checks passed, the goals open): the frozen
abstract holds and the cell area goal is met, but the power goal is not (40.997 mW against 40.2), so
``signoff run --release`` fails. The stage margins and the flow against the sign-off, which release 1.4 missed,
are met, and every other own check of release 1.4 passes except the routing room at +0.10 (2 tracks) and the RC fit. The
goal is listed as missed in ``signoff/pending``: every trial that drew less gave up a stage margin, and a
target of the specification comes before a planned goal (the record Release 1.5 trials). ``make release-1.4``
rebuilt release 1.4 with SIGNOFF PASS and its final DEF unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.4
     - Release 1.5
   * - Setup, func, slow / hold, fast
     - +0.322 / +0.057 ns
     - +0.303 / +0.035 ns
   * - Cell area (goal 655,000 um2)
     - 644,640 um2
     - 645,798 um2
   * - Power on the workload (goal 40.2 mW), back to back, idle
     - 40.01, 73.99, 20.44 mW
     - 41.00, 75.58, 21.14 mW
   * - ``clk`` insertion and skew, slow
     - 2.129 / 0.528 ns
     - 2.322 / 0.591 ns
   * - Stage margins (200 worst endpoints)
     - tree stage 0.214 ns over 0.15
     - met (tree stage 0.005 ns)
   * - Flow against sign-off, slow setup
     - 84.5% within 0.05 ns
     - 100% within 0.05 ns
   * - Routing room at +0.10
     - none
     - 2 tracks
   * - Spare flops
     - 33 of 45 on leaves of their own
     - all 45 on qualifying existing leaves
   * - Throughput, latency
     - 2.0 cycles per header, 16 cycles
     - 2.0 cycles per header, 16 cycles

The chip takes the views in ``views/release_1_5`` (the integration notes).

Release 1.4
-----------

Release 1.4 is the 135 MHz grade's tape-out base. Function, locked testbench, limits, outline, ports, pin shapes
and pin order are those of release 1.3, and software still writes 0x768 to ``CYCLE_NS`` after every core reset.
After tape-out a change to the block must be made on metal alone, so the base layers now hold 73 spare clusters
(45 in the west region with a scan flop, 28 in the channels without one), every standard-cell register within
150 um of one (plan, Release 1.4: spare cells). The spare flops are clocked by ``clk``, reset by the core reset
and stitched into the scan chains, which now hold 4,607 flops. A scripted metal-only change on a copy of the
routed layout, a register copied into a spare flop and read through a spare mux, passed the sign-off's frozen
check with the base layers kept (record Spare trial).

One RTL change, ``release/1_4/bank_select.patch``: one registered bank select and one 64-bit read mux in
channel F serve both the filter lookup and the table read-back, so one filter word leaves the channel in place
of two (review row U1). No port, register map or verdict changes, and latency stays 16 cycles. The flow keeps
channel M and the mouths of S23 and R to their own cells, starts the detailed route only from a global route
without overflow, gives hold repair a setup floor of 1.0 ns (U2), hangs the SRAM clock pins on their taps
before the capture groups are padded and trims the offsets on the extracted route, and builds the tree to a
skew target of 0.35 ns before routing (the flow notes, records of release 1.4).

Its figures come from one clean clone of commit 4eaef81 with an empty build folder (the record Release 1.4).
CI passed there first. ``make THREADS=8 signoff`` gave SIGNOFF PASS (32 checks) with the frozen abstract and both
planned goals (cell area at most 655,000 um2, power at most 40.2 mW) met, and ``make release-1.3`` rebuilt
release 1.3 with SIGNOFF PASS and the figures of its record. ``signoff run --release`` passed on release 1.4, and release 1.2, 1.0 and 1.1 were rebuilt with SIGNOFF PASS. The routing room is met. Three of the
project's own items miss and are listed in ``signoff/pending``: one stage margin (an endpoint at the tree
stage, after the tree's skew target was raised for power), the flow against the sign-off at the slow corner's
setup (84.5% of endpoints within 0.05 ns) and the RC fit.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3
     - Release 1.4
   * - Setup, func, slow / hold, fast
     - +0.111 / +0.029 ns
     - +0.322 / +0.057 ns
   * - Cell area
     - 636,798 um2
     - 644,640 um2
   * - Power on the workload, back to back, idle
     - 39.63, 73.75, 19.98 mW
     - 40.01, 73.99, 20.44 mW
   * - ``clk`` insertion and skew, slow
     - 2.151 / 0.520 ns
     - 2.129 / 0.528 ns
   * - Routing room at +0.10
     - 15 tracks (measured again)
     - none
   * - Spare clusters
     - none
     - 73, worst reach 146.1 um
   * - Throughput, latency
     - 2.0 cycles per header, 16 cycles
     - 2.0 cycles per header, 16 cycles

The chip takes the views in ``views/release_1_4``. The scan chains hold the 45 spare flops, so test patterns
must be made again (the integration notes).

Release 1.3
-----------

Release 1.3 is the 135 MHz grade of the block: ``clk`` at 7.407 ns at the slow corner, with the function, the
locked testbench, release 1.1's outline, ports, pin shapes and pin order, and the cycle limits of release 1.2.
At one header every two cycles it takes 67.5 Mframes/s, above the 66.96 Mframes/s of minimum frames at
45 Gb/s. The header and result budgets shrink with the period to 3.24 and 2.82 ns. Software must write 0x768 to
``CYCLE_NS`` after every core reset and before traffic, since the register resets to the 115 MHz period. Release
1.2 stays the 115 MHz part, built by ``make release-1.2`` from the committed sources with the grade's patches
taken out.

Two RTL changes, each a patch in ``release/1_3``: the meter and recovery SRAM enables and MRD clock gates come
from registers instead of the CHK logic, with the check result carried with the frame (review row G3), and the
meter's update stages and the recovery loop are rebalanced without a new stage (G4). No port, register or
verdict changes, and latency stays 16 cycles. The flow now times routed wires on the sign-off's RC in the grade
(T1), clocks the five 512x64 SRAMs 0.35 ns ahead of their capture registers (G1, G2), builds the tree from
``buf_8`` and ``buf_16``, gives the clock gates their lead before the tree, and widens the east corridor to
21.6 um inside the same outline (the flow notes, Release 1.3).

Its figures come from one clean clone of commit 4add0ca with an empty build folder (the record Release 1.3).
``make THREADS=8 signoff`` gave SIGNOFF PASS (32 checks) for the grade, with its frozen abstract and its two
planned goals (cell area at most 650,000 um2, power at most 40.0 mW) met, ``make THREADS=8 release-1.2`` gave
SIGNOFF PASS for release 1.2 with the figures of its record, and ``signoff run --release`` passed on both. Three
of the project's own items miss on the grade and are listed in ``signoff/pending``: the routing room at +0.10,
the stage margins (at one SRAM address that hold repair delays) and the RC fit.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2, 115 MHz
     - Release 1.3, 135 MHz
   * - Setup, func, slow / hold, fast
     - +0.823 / +0.064 ns
     - +0.111 / +0.029 ns
   * - Cell area
     - 619,079 um2
     - 636,798 um2
   * - Power on the workload, back to back, idle
     - 32.48, 58.62, 15.92 mW
     - 39.63, 73.75, 19.98 mW
   * - ``clk`` insertion and skew, slow
     - 2.233 / 0.450 ns
     - 2.151 / 0.520 ns
   * - Routing room at +0.10
     - none
     - 544 tracks, missed
   * - Throughput, latency
     - 2.0 cycles per header, 16 cycles
     - 2.0 cycles per header, 16 cycles (118.5 ns)

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, bench and model of the grade
     - ``rtl/``, ``tb/``, ``model/``; the changes against release 1.2 in ``release/1_3``
   * - Layout settings
     - ``flow/meuse_psfp_135``
   * - Sign-off configuration, with the frozen abstract, the grade's limits and its goals
     - ``signoff/meuse_psfp_135.toml``, ``signoff/meuse_psfp_135.limits.toml``
   * - LEF abstract, timing models at slow, typical and fast, SDC by mode, scan description
     - ``views/grade_135/``, checked by ``rebuilt``
   * - Routed netlist, SPEF per corner, GDS
     - ``build/meuse_psfp_135`` after ``make signoff``, not committed

Release 1.2
-----------

Release 1.2 is release 1.1's function, laid out again from the RTL inside release 1.1's outline, with its
ports, pin shapes and pin order unchanged, so the chip keeps the block's place and wiring. ``CTRL.GATE_OPEN``
is now part of the RTL and the locked testbench. One RTL change was made for power: the meter and recovery
sweeps write an entry back only when they set ``FULL`` or ``TAKE_ANY``, which is the only case in which the
write changes the table (the plan, Flow meter). No port, register or verdict changes.

The layout recovers area and power at their causes (the flow notes, Release 1.2): the flops and gates may take
their weakest drives, the timed placement no longer keeps buffers of its own, constant pins share tie cells,
hold is repaired with delay cells, the clock tree's leaves fill up to the fanout limit, and the rows and via
stacks beside the column leave the mouths routing room.

Its figures come from one ``make THREADS=8 signoff`` in a clean clone of commit b31e091 with an empty build
folder, followed in the same clone by ``make THREADS=8 release-1.1`` and ``signoff run --release`` on all
three configurations (the record Release 1.2). Release 1.2 gave SIGNOFF PASS, with its frozen abstract and its
goals, and so did both configurations of release 1.1 when rebuilt. Three of the project's own items miss after
three attempts each and are listed in ``signoff/pending``: the RC fit, the stage margins and the count of
placed cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, bench and model, GATE_OPEN folded in
     - ``rtl/``, ``tb/``, ``model/``; the sweep change also as ``release/1_2/idle_reads.patch``
   * - Layout settings
     - ``flow/meuse_psfp_release_1_2``
   * - Sign-off configuration, with the frozen abstract and the goals
     - ``signoff/meuse_psfp_release_1_2.toml``, ``signoff/meuse_psfp_release_1_1_abstract.def``
   * - LEF abstract, timing models at slow, typical and fast, SDC by mode, scan description
     - ``views/release_1_2/``, checked by ``rebuilt``
   * - Routed netlist, SPEF per corner, GDS
     - ``build/meuse_psfp_release_1_2`` after ``make signoff``, not committed

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Release 1.2
   * - Setup, func, slow
     - +1.095 ns
     - +0.823 ns
   * - Hold, every corner and mode
     - +0.077 ns
     - +0.064 ns
   * - Cell area
     - 677,397 um2
     - 619,079 um2
   * - Standard cells placed
     - 38,960
     - 36,401 (target 34,000, missed)
   * - Tie cells
     - 1,862
     - 245
   * - Power on the workload
     - 36.83 mW
     - 32.48 mW
   * - Clock insertion and skew, ``clk``, slow
     - 2.198 and 0.436 ns
     - 2.233 and 0.450 ns
   * - Global route with every adjustment 0.10 higher
     - 2 tracks over
     - none
   * - Static IR drop
     - 0.120%
     - 0.089%

The chip must time release 1.2 with its own views, and should note its idle power (the integration notes,
Power).

Release 1.1
-----------

Release 1.1 is the frozen block, the layout at commit 4066090 with the RTL of 1.0 (After 1.0, below), with
``CTRL.GATE_OPEN`` added as an ECO on its routed database. Until
the chip's time-aware scheduler is programmed, ``gate_state`` is all zeros and every frame of a gated stream
is dropped as ``GATE``. With ``CTRL`` bit 2 set, no frame is dropped for its gate, so bring-up software can
pass such frames before the scheduler runs. Every other check and the verdict order are unchanged. The bit
and the rule for frames in flight during its write are in the interface specification (APB register map,
Where requests meet) and in the plan (Verdict order). Ports, pins, outline and the placement of every cell of
the frozen block are unchanged.

Its figures come from one ``make THREADS=8 signoff`` in a clean clone of commit aba71df with an empty build
folder, followed by ``signoff run --release`` on both configurations in that clone (the record Release 1.1).
The frozen block and the ECO'd block each gave SIGNOFF PASS in the sign-off and in the release run. The
project's own RC fit still misses its target, so the block is released with that item open and is not
signed off as a whole.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL and bench changes, as patches on the frozen sources
     - ``eco/gate_open/rtl.patch``, ``eco/gate_open/bench.patch``
   * - ECO script on the frozen block's final database
     - ``eco/gate_open/eco.tcl``
   * - Sign-off configuration, with the frozen table and the ECO's own targets
     - ``signoff/meuse_psfp_gate_open.toml``
   * - LEF abstract, timing models at slow, typical and fast, SDC by mode, scan description
     - ``views/gate_open/``, checked by ``rebuilt`` in the ECO's configuration
   * - Routed netlist, SPEF per corner, GDS
     - ``build/meuse_psfp_gate_open`` after ``make signoff``, not committed

Targets of the ECO'd block, from that run:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Setup, func, slow
     - 0 ns
     - +1.095 ns
   * - Hold, every corner and mode
     - 0 ns
     - +0.077 ns
   * - Clock insertion and skew
     - 2.7 ns and 0.6 ns
     - ``clk`` 2.20 and 0.436 ns slow; ``apb_clk`` 1.13 and 0.109 ns
   * - Static IR drop
     - 3% per rail
     - 0.120% with feeds every 100 um
   * - Utilization
     - 53% at the start
     - 52.9% (56.4% routed)
   * - Throughput and latency
     - 2.0 cycles a header, 18 cycles
     - 2.000 and 16, also with ``GATE_OPEN`` set
   * - Global-route overflow
     - 0
     - 0
   * - DRC and LVS
     - clean
     - 0 markers, clean
   * - Stage margins
     - each at least its measured loss
     - met (losses 0.31, 0.23, 0.09 and 0.06 ns)
   * - RC fit
     - each of the 500 longest nets within 10%
     - 72.4% (C) and 90.8% (R) within 10%, open
   * - ECO: cells added, moved, nets rerouted
     - at most 10, 0 and 36, planned from the change
     - 6, 0 and 27

The frozen block gave the same figures within 1 ps and 0.1%. Its views in ``views/`` stay as they are,
and the chip must take 1.1's own timing models in ``views/gate_open``, which differ from them (the integration
notes, Views).

Closed in 1.1: the release comes from one clean run with its release verdicts recorded (review row Q1); the
peak gcell usage at each channel mouth is written before and after a change (Q2); the flow library names no
block (Q3).

Open: the RC fit (``signoff/pending``, review rows P1 and Q6); 1,862 tie cells, one for each constant pin
(Q4); 4,429 ``rebuffer`` cells (Q5); two mutants of the default draw, the same as on 1.0; no metal fill, no
stuck-at coverage, and neither the density deck nor the kit's extra DRC rules in the sign-off.

Release 1.0
-----------

Release 1.0 hands ``meuse_psfp`` to the chip: the RTL, the routed block and its views. Its figures come from
the clean sign-off at commit 809c34f (the record Clean sign-off), which gave SIGNOFF PASS. The block is not
signed off as a whole: two of the project's own checks miss their targets. The sign-off's release run
passed all the same, since its verdict covers its own checks (the record Release run).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen
     - ``rtl/``, with the file list in ``design.json``
   * - LEF abstract, timing models at slow, typical and fast, SDC for func and shift, scan description
     - ``views/``, written by ``make views`` and checked against each build by the sign-off
   * - Routed netlist, SPEF per corner, GDS
     - build results of ``make signoff``, not committed
   * - Integration notes, register map and interface
     - the integration notes, the interface specification

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Setup, func, slow
     - 0 ns
     - +1.100 ns
   * - Hold, every corner and mode
     - 0 ns
     - +0.068 ns
   * - Clock insertion and skew
     - 2.7 ns and 0.6 ns
     - ``clk`` 2.32 and 0.465 ns slow; ``apb_clk`` 1.26 and 0.103 ns
   * - Static IR drop
     - 3% per rail
     - 0.104% with feeds every 100 um
   * - Utilization
     - 53%
     - 52.9%
   * - Throughput and latency
     - 2.0 cycles a header, 18 cycles
     - 2.000 and 16
   * - Global-route overflow
     - 0
     - 0
   * - DRC and LVS
     - clean
     - 0 markers, clean
   * - RC fit
     - each of the 500 longest nets within 10%
     - 31% (C) and 24% (R) within 10%, open
   * - Stage margins
     - each at least its measured loss
     - synthesis 1.98 ns against 0.60 ns, open

Closed and open
~~~~~~~~~~~~~~~

Closed since the first full pass: the global-route overflow, the clock skew by design, the reset trees, the
hold margin after extraction, the ECO stage, the clean CI build, the assertions before reset, the scan load,
capture and unload run on the routed netlist, the views with their checks, and the clean rebuild.

Open, with their reasons in the design review and in ``signoff/pending``:

* RC fit per net: the placement estimate can't follow single nets' detours and layer use.
* Synthesis stage margin: the derived margins cost the global route its zero overflow in a trial.
* One mutant of the default draw (the way 0 SRAM read enable on writes) and some of further draws.
* No stuck-at fault coverage was measured. The block has no metal fill, and its DRC ran without density rules.

After 1.0
~~~~~~~~~

The layout at commit 4066090 (the record Clean sign-off II) follows 1.0 with the same RTL and ports. It is not
a release: no release run was made on it. Its views replace those of 1.0 in ``views/``.

* Stage margins are met, derived from measured losses (0.50, 0.35, 0.15 and 0.10 ns).
* The RC table is fitted layer by layer to the global-route estimate: 72.4% (C) and 90.8% (R) of the 500
  longest nets are within 10%. The item stays open.
* The rails' via stacks to the TopMetal1 straps are two cuts wide, and the global route routes every net again
  after repair. The result's port buffers stand beside their ports.
* Setup +1.095 ns, hold +0.077 ns, IR drop 0.120%, power 36.8 mW on the workload.
