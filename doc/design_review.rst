Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases came later from a reading of
the plan and the requirements. Each row gives the failing case, its severity,
what changed and which bench run or flow run covers it. Bench runs are named
by their ``+test`` plusarg (the verification notes).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two frames of one stream in consecutive slots. The second took its
       elapsed time and sequence offset from the stored entry before the
       first had written back, so the meter passed up to three times CIR in a
       burst and a second copy of one sequence number was accepted.
     - serious
     - Elapsed time against the older in-flight frames of the same meter,
       recovery offset inside the loop, forwarding two slots deep.
     - ``meter``, ``murphi``, the pipeline model
   * - R2
     - Meter and recovery decided in parallel. A red first copy had already
       marked its sequence number as seen, so the green copy on another meter
       was discarded and the frame lost on both paths.
     - serious
     - Filter and gate, then meter, then recovery. Only frames that pass the
       meter update recovery.
     - ``recovery``
   * - R3
     - A table load forced a slot during back-to-back headers. Latency reached
       19 to 20 cycles and throughput fell to 2.125 cycles per header.
     - serious
     - Read-only tables are accessed in the free phase of their port, the
       meter state and recovery tables only in idle slots. No slot is taken
       from a frame.
     - ``apb_load``
   * - R4
     - A shared meter saw a timestamp 5 ns older than its last update. The
       unsigned difference was near 2^32, both buckets refilled, and the meter
       stopped policing. A meter idle for 2^32 ns plus 10 us saw 10 us.
     - serious
     - Signed elapsed time, no refill for a negative one, the later time kept,
       an idle sweep that marks a meter full after 2^30 ns, CBS/CIR and
       EBS/EIR limited to 2^30 ns, cleared entries start full.
     - ``meter``
   * - R5
     - Channels M and R at 90 um held 70,600 um2 against about 83,500 um2 of
       logic fenced into each.
     - serious
     - Channels sized by content (S01, S23 and F about 70 um, M about 160 um,
       R about 190 um). Refill product, configuration decode and verdict in
       the west region at the channel mouths.
     - first placement run, channel utilization script
   * - R6
     - ``apb_rst_n`` pulsed while the core waited for a slot with a request up.
       The core later acknowledged the cut request and the next write
       completed without being performed.
     - serious
     - The core never acknowledges a request that fell while it was busy.
       Request fields carry no reset. The minimum APB reset length covers an
       acknowledge already up.
     - ``reset_min`` (``apb_rst_n`` at every cycle of five kinds of transfer)
   * - R7
     - Both resets asserted, ``apb_rst_n`` released first, a read in the first
       APB cycle. ``apb_pready`` stayed low for the whole core reset.
     - serious
     - A synchronized core-ready flag. While it is low, transfers complete with
       ``apb_pslverr`` after at most three wait states.
     - ``resets``
   * - R8
     - A 100 Mb/s meter with frames 17.4 ns apart refilled 0.22 bytes a frame,
       truncated to 0.
     - minor
     - The refill is the difference of ``floor(rate * time)`` between the two
       timestamps, so credit is never lost.
     - ``meter``
   * - R9
     - An 8-entry output FIFO lost one slot in nine once a wire stage and a
       registered credit return were added.
     - minor
     - Ten entries.
     - ``workload`` throughput figure
   * - R10
     - A core reset between the lower and upper word writes let the upper
       write commit a reset lower half with an OKAY response.
     - minor
     - A staged-valid bit, cleared by core reset. An upper write without it
       gets ``apb_pslverr``.
     - ``resets``
   * - R11
     - A lower-word read between a lower-word write and its upper-word write
       replaced the staged half.
     - minor
     - Separate read and write staging registers.
     - ``apb``
   * - R12
     - Clocking the SRAMs 0.4 ns early left 0.2 ns of the skew limit for the
       rest of the tree.
     - minor
     - The offset is limited by the skew limit, and the remaining SRAM hold
       is padded at the source.
     - insertion delay and skew script on the clock tree and routed databases
   * - R13
     - "The weakest drive of each function" without "that has a stronger one"
       would remove ``xor2_1``, the tie cells and the antenna cell.
     - minor
     - The set-up script removes a drive only where a stronger one exists.
     - generated cell lists of the set-up script
   * - R14
     - About 680 SRAM inputs need about 0.35 ns more hold at the slow corner,
       about 2,000 buffers with delay cells removed.
     - minor
     - Counted in the area estimate and placed at the source.
     - hold at both corners in the whole sign-off run
   * - R15
     - At least 4,100 flops as scan flops put cells near 0.53 mm2 before tree
       and repair growth.
     - minor
     - The outline is sized at RTL freeze from the scan-swapped area.
     - first synthesis and floorplan records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - A recovery function lost more than 32 frames on both paths, or its
       talker restarted. Every later frame was out of window and discarded
       until the 16-bit sequence wrapped, over a minute at 1,000 frames/s.
     - serious
     - Each entry keeps a coarse accept time, and the idle-slot sweep sets
       ``TAKE_ANY`` after ``REC_TIMEOUT``. Cleared entries start in take-any.
     - ``recovery``
   * - R17
     - A core reset with timestamps near 0x90000000. Cleared meters held
       ``LAST`` = 0, the signed difference was negative, and after the first
       burst every frame was red for 1.88 s.
     - serious
     - ``FULL`` is stored, set by clearing and by the sweep, and the next frame
       starts full and stores its own timestamp whatever the difference.
     - ``meter``
   * - R18
     - A 10 Mb/s meter with frames 17.4 ns apart. A 64-bit state with a 32-bit
       time leaves too few fraction bits, so the refill truncated to zero.
     - serious
     - The refill is ``floor((f + CIR * d) / 2^20)`` with
       ``f = (CIR * LAST) mod 2^20``, which needs no stored fraction.
     - ``meter``
   * - R19
     - No frames for 2.5 s. The sweep had no current time, so an emptied meter
       was not marked full and its next frame saw a negative difference.
     - serious
     - A local time advanced by ``CYCLE_NS`` every cycle and loaded from header
       timestamps that are later or at least 2^20 ns behind it. The sweep uses it.
     - ``sweep`` (local time moved by other streams' timestamps; seconds of
       silence are not simulated)
   * - R20
     - A core reset between the two beats of a header. The input stage took the
       cut header's second beat as a first beat and every later header was
       misaligned.
     - serious
     - A beat with ``hdr_last`` at a first-beat position is discarded and
       counted. Headers accepted before a core reset get no descriptor.
     - ``resets``

Found in the layout
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The meter and recovery loops, fenced into channels M and R as planned,
       sent about 1,700 wires through mouths with about 600 free tracks. The
       first global route overflowed by 41,542 tracks.
     - serious
     - The loops sit in the west region at the channel mouths, and the
       channels hold only capture, write-back data and the output FIFO.
       Channels resized within 20% (S01, S23 and F 60 um, M 190 um, R 196 um).
     - the route records Loops at the channel mouths and Clock gate drive and
       taller channels
   * - R22
     - Each clock gate drove its branch of the tree from a single-drive cell
       over long wires, and the leaf buffers sat at the channel mouths, so the
       output FIFO's registers arrived 1.0 ns after the mean at the slow
       corner.
     - serious
     - A buf_8 beside each clock gate, and leaf buffers placed in their
       registers' regions.
     - the record Clock leaves in their regions, the sign-off clocks check

Review of the first full pass
-----------------------------

The layout records, constraints, flow, scripts and pictures of the first full
pass were read again once it gave SIGNOFF PASS. Each row states the finding,
what we changed and what covers it. Figures come from the layout of the
record Closure (``runs/closure.rst``) unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Ref
     - Finding
     - Severity
     - Fix or state
     - Covered by
   * - P1
     - The RC check judged the placement estimate only at the median net and
       in sum, and the table had been fitted on an earlier, more congested
       route. It missed its target by 12.5% in resistance.
     - serious
     - Still open after four attempts. The check judges every one of the
       500 nets in C and R. Three attempts on the placement estimate reached
       at best 38% (C) and 43% (R) within 10%, since one value per micron of
       Steiner length can't follow detours or layers. The fourth fits each
       layer to the global-route estimate, which knows both: 72.4% and 90.8%
       of the nets are within 10%, median -1.2% and +0.5% (record Margins
       and RC). A wire's neighbours set its capacitance between 0.12 and
       0.20 fF/um, which no value per layer follows, and a refit on each new
       layout still moves values by up to 10%. Listed in
       ``signoff/pending`` as ``rc_fit``.
     - ``check-rc`` and ``check-rc-bad``
   * - P2
     - The global route kept 2,408 tracks of overflow at the mouths of
       channels M and R, and ``make signoff`` routed past it.
     - serious
     - Fixed. Copies of capture register outputs, pulled into the channels
       by region growth, crossed the mouths beside the registers' own nets
       (1,007 nets crossed mouth M for about 300 SRAM pins). Such cells now
       leave their region. The rows 80 um west of each mouth are held to half
       density, a 14.4 um corridor east of the strips carries the wires
       between channels, each SRAM pin edge lies 0.5 um inside a gcell line,
       and the global route keeps every track of Metal3 to Metal5. Overflow
       is 0, and the override is gone. Later trials still overflowed by a
       track or two with each new table: the rails' seven-cut via stacks
       under the straps beside the mouths closed six vertical tracks each.
       They are two cuts wide now, and every net is routed globally again
       after repair (record Margins and RC).
     - the global-route report in each record
   * - P3
     - The clk skew passed its limit (0.567 ns against 0.6 ns) only because
       a row change moved the placement.
     - serious
     - Fixed. The verdict's clock gates had lost their drive buffers to the
       channel mouth, 0.6 ns late. The buffers now stay in the gate's region.
       The tree is built to 0.30 ns on estimates, and the ECO stage balances
       the leaves again to 0.40 ns on extraction. Extracted clk skew is
       0.465 ns slow and 0.282 ns fast, insertion 2.32 ns and 1.06 ns.
     - ``check-clock``, ``make clock-branches``
   * - P4
     - The core reset reached its registers through a chain 20 buffers deep
       left by repair.
     - serious
     - Fixed. Each reset that logic drives gets a planned tree of fanout 8
       after placement, kept from repair. The core reset's 238 pins sit two
       buffers deep. Recovery holds 6.04 ns (slow) and removal 0.31 ns (fast).
     - the reset tree lines of the placement log, the asynchronous path group
   * - P5
     - The route margin stood below a loss once measured, synthesis was not
       checked, and the check passed only on the final slack.
     - serious
     - Fixed. The check fails where a stage loses more than its margin, and
       where an endpoint has no slack at some stage. Synthesis is now judged
       on its own timing: the 1.98 ns loss came from timing its netlist
       without wires, which no stage did. The margins are derived from the
       losses measured on two layouts (0.37, 0.25, 0.09 and 0.06 ns) and are
       0.50, 0.35, 0.15 and 0.10 ns; the flow's table is in the flow notes.
       One layout lost 0.64 ns at ``res_data[4]`` because the result's port
       buffers stood 900 um from their ports; they now join region R.
     - ``check-margins`` and ``check-margins-bad``
   * - P6
     - CI reused a fixed build folder.
     - serious
     - Fixed. ``.ci/run`` starts from an empty folder on every run.
     - CI from a clean clone, 271 s at commit 35a93d2
   * - P7
     - About 3,400 rebuffer cells stood in chains.
     - minor
     - Partly open. They come from the timing-driven placement's own repair
       of the long wires along the 784 um SRAM pin edges. Switched off, the
       repair after placement added 3,132 buffers instead and overflow rose.
       The repair's crosstalk rule touched under 200 nets. Chains fell from
       3,955 to 2,879 buffers, most of them hold delay. Cells by class are in
       the record. On the layout of the record Margins and RC a trial took
       all 4,829 ``rebuffer`` cells out after global placement: the later
       repairs put 2,132 fanout, 914 slew and 1,633 ``rebuffer`` cells back,
       547 cells more in all, and setup at global route fell from 1.02 to
       0.70 ns. Most chains are the fanout limit of 8 and the slew limits
       met, so they stay.
     - ``make cells``
   * - P8
     - Hold was repaired to 0.05 ns and kept 0.031 ns after extraction.
     - minor
     - Fixed at its cause. A session that edits or routes kept the
       parasitics from before: repair saw 0.058 ns where extraction gave
       0.041 ns. Repair now reads the routed block afresh. The flow's
       extraction gives 0.051 ns at the fast corner.
     - ``make eco``, hold in the record
   * - P9
     - There was no ECO stage.
     - minor
     - Fixed. ``make eco`` runs ``flow/meuse_psfp/eco.tcl`` on the routed
       database and lists its changes: 326 cells added and 4 resized on the
       final build, among them a buffer beside each far-driven SRAM input.
     - ``reports/5_3_eco_changes.txt``
   * - P10
     - Mutant survivors were argued, not shown.
     - minor
     - Partly open. Two survivors have sequential equivalence proofs, four
       more are caught by new cases, the rest stay listed in the verification
       notes. The default draw gives 28 of 30 and 20 of 20.
     - ``make mutant-proofs``, the sign-off's mutant check
   * - P11
     - RTL assertions fired before the first reset.
     - minor
     - Fixed. Assertions wait until their reset has acted, and the four-state
       reset run starts out of reset.
     - ``check-reset``, ``check-reset-assertion-bad``
   * - P12
     - Figures came from older runs than the README, records had no worst
       paths, and the picture was small.
     - minor
     - Fixed. Each figure names its run, the record gives the worst paths
       with their skew share and the cells by class, and four pictures of
       1,400 by 1,818 pixels show placement, congestion, clock nets and the
       routed block.
     - the records, ``make picture``
   * - P13
     - ``make signoff`` had not run in one go from a clean checkout.
     - minor
     - Run from a clean clone with an empty build folder.
     - the record Clean sign-off

Review of closure and release 1.0
---------------------------------

What landed for release 1.0 and the layout after it (records, README, release notes, flow library, pictures,
worst paths) was read again, and one ``make signoff`` from a clean clone reproduced the README's figures. Each
row states the finding, what we changed and what covers it. Release 1.1 is the block with the ECO
``CTRL.GATE_OPEN`` (the interface specification, APB register map).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Ref
     - Finding
     - Severity
     - Fix or state
     - Covered by
   * - Q1
     - Release 1.0 named the layout of 809c34f with two open items. The
       later layout closed the stage margins and had better hold and IR
       drop, but no release run was made on it.
     - major
     - Fixed. Release 1.1 comes from one ``make signoff`` in a clean clone
       with an empty build folder, followed by ``signoff run --release`` on
       both configurations, and its notes take every figure from that run.
     - the record Release 1.1
   * - Q2
     - The global route has no overflow but no room either. Trials gave 2 to
       18 tracks of overflow, and in the clean run the incremental route of
       235 repaired nets left 301 before the route of every net cleared it.
     - major
     - Fixed as asked. ``scripts/mouth_usage.tcl`` writes the fullest gcell
       of each layer at each channel mouth, and the number of full gcells,
       from the global-route stage and from a global route of every net on a
       final layout. Every mouth has full gcells on Metal1, Metal2 and
       Metal4, so the margin that the flow notes keep is zero overflow and
       nothing more. The ECO of release 1.1 changed no figure of that table.
     - the table in the record ECO gate_open, and ``reports/*_mouths*.txt``
       of every build
   * - Q3
     - The view writer of the flow library put the block's name into the
       header of every view.
     - minor
     - Fixed. The header takes the name from the block's settings
       (``design``), and the library names no block.
     - a search of ``flow/lib`` for the block's names finds none
   * - Q4
     - 1,862 tie cells, one for each constant input pin.
     - minor
     - Open. 1,859 of them tie SRAM pins: ``A_BM`` high (576),
       ``A_BIST_DIN`` (576), ``A_BIST_BM`` (576), ``A_BIST_ADDR`` (77), the
       five BIST controls (45) and ``A_DLY`` high (9). Three tie logic
       inputs. The rule is ours: placement runs ``repair_tie_fanout`` on each
       tie port, which gives every pin a tie cell of its own beside it. The
       kit's tie cells may drive up to the fanout limit of 8, so ties shared
       along each macro's pin edge would leave about 240. The block is
       frozen, so this waits for the next full layout.
     - the cell table by class in the records
   * - Q5
     - 4,429 ``rebuffer`` cells from the placement's own repair remain, 11%
       of the placed cells. Two trials without them cost cells and setup.
     - minor
     - Open, for area recovery against the fanout limit of 8 and the slew
       limits, which set most of them (row P7). The ECO added none.
     - row P7, the cell table by class
   * - Q6
     - The RC fit: four attempts on two kinds of estimate, and the table
       still moves by up to 10% between rebuilds.
     - minor
     - Listed miss, with its best figures (72.4% of nets within 10% in
       capacitance and 90.8% in resistance), as in row P1. No further
       attempt, since no new estimate method has come up.
     - ``rc_fit`` in the pending list

Review of the ECO and release 1.1
---------------------------------

What landed for the ECO and release 1.1 (the ECO's patches, script and configuration, the records ECO
gate_open and Release 1.1, the README, this review, the cell table by class and the congestion picture) was
read again; no flow was run for the review itself. Release 1.2 is the answer: a new layout of release 1.1's
function inside release 1.1's abstract. Its figures are those of the record Release 1.2, and the trials that
chose its settings are in the record Release 1.2 trials.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Ref
     - Finding
     - Severity
     - Fix or state
     - Covered by
   * - S1
     - Of 38,960 placed cells, 12,451 are clock tree, hold, repair and
       ties, and the clock draws 4.8 of 36.8 mW.
     - major
     - Fixed in part, at the causes found first (record Release 1.2
       trials). Placed cells fell from 38,960 to 36,401: clock
       tree 1,951 to 1,603, hold 2,991 to 1,035, repair 5,647 to 5,014
       (``rebuffer`` 4,429 to 1,699), ties 1,862 to 245 with a planned tree
       of 621 buffers for the flops' reset pins. Cell area fell from 677,397
       to 619,079 um2 and workload power from 36.83 to 32.48 mW, the clock's
       share from 4.8 to 4.2 mW. The tree's leaves now drive 5.6 sinks on
       average under the fanout limit of 8, which binds in the kit and the
       sign-off; its balance buffers rose from 66 to 330. The count misses
       the planned 34,000 and is listed (``placed_cells``).
     - the cell table by class and the power table of the record
       Release 1.2
   * - S2
     - The channel mouths have no routing room.
     - major
     - Fixed. The band of 100 um west of the column is
       held to 30% at the mouths and 35% between them, and the rails' via
       stacks under its straps are left out but beside the middle of each
       strip. A global route of every net on the final layout with every
       layer's adjustment 0.10 above the flow's has no overflow, where
       release 1.1's layout has 2 tracks on 2 gcell edges measured the same
       way. Metal2 and Metal4 still reach full gcells at the mouths with the
       flow's adjustments, but no edge overflows with the cut.
     - the routing-room route and the mouth tables in the record
       Release 1.2 (``release-targets``)
   * - S3
     - Release 1.1's RTL and bench lived only in patches.
     - major
     - Fixed. The patches are folded into ``rtl/``, ``model/``, ``tb/`` and
       ``design.json``, which equal the locked bench. Release 1.1's sources
       are the committed ones with ``release/1_2/idle_reads.patch`` taken
       out, release 1.0's those with the ECO patches taken out as well, each
       by ``patch -R`` without fuzz into a copy. ``make release-1.1``
       rebuilds both layouts from these copies and signs them off; the
       views of release 1.0 came out byte-identical.
     - ``signoff lock``, and the release-1.1 run in the record Release 1.2
   * - S4
     - 2,991 hold cells not broken down.
     - minor
     - Answered and reduced. By endpoint: 1,045 at SRAM inputs (``A_DIN``
       861, ``A_ADDR`` 174), 1,199 at register data, 668 at scan inputs, 79
       at logic; 2,762 were ``buf_2``, because the delay cells were kept
       out of every step. Hold repair now uses the three delay cells alone.
       Release 1.2 has 1,035 hold cells: 244 at SRAM
       inputs (``A_DIN`` 199, ``A_ADDR`` 44, ``A_REN`` 1), 525 at register
       data, 259 at scan inputs and 7 at logic and ports; 877 of them are
       delay cells.
     - ``reports/6_final_overhead.txt`` of every build, the record
       Release 1.2
   * - S5
     - Idle draws 22.2 mW, 14.1 mW in the two SRAMs that the sweep takes.
     - minor
     - Changed. Each sweep read the entry and wrote it back, so an idle
       slot made two accesses on each of the two SRAMs. The reads are
       needed (the sweep tests ``LAST`` and ``ACCEPT_TIME``); the
       write-back now happens only when the sweep sets ``FULL`` or
       ``TAKE_ANY``, which is the only case where it changes the word.
       Idle power of release 1.2 is 15.9 mW, 8.3 mW of
       it in the SRAMs (``make power-figures``, window of the ``apb`` run),
       against 22.2 and 14.1 mW; the integration notes give it.
     - the locked bench (all 12 runs), the mutants, the power table of the
       record Release 1.2, the review table's RTL row R1
   * - S6
     - The way 0 SRAM read-enable mutant survived.
     - minor
     - Answered by an own check outside the locked bench:
       ``check-sram-enables`` asserts at the pins of all nine macros that
       ``A_REN`` is low in every write cycle and that the enables are
       known; ``check-sram-enables-bad`` applies the mutant and fails. The
       sign-off's mutant check still lists it, since it runs only the
       benches.
     - the verification notes, Surviving mutants; CI
   * - Q4
     - 1,862 tie cells.
     - minor
     - Closed. Pins of one kind along one macro's pin edge share a tie, up
       to 8 within 100 um (``flow/lib/tie_share.tcl``): 245 tie cells for
       1,868 SRAM pins. The 4,296 reset pins of the flops without a reset
       hang under one tie through a planned tree of 621 buffers, which in
       release 1.1 was a tree of synthesis buffers counted as logic. Repair
       would split every shared tie again, so their nets are
       ``dont_touch``.
     - ``tie_cells`` in ``release-targets``
   * - Q5
     - 4,429 ``rebuffer`` cells.
     - minor
     - Updated. 4,394 of them came from the timed global placement's own
       repair, and only 433 sat on an SRAM pin's net tree. The placement
       now only weights nets, and the repairs after it leave 1,699
       ``rebuffer`` cells.
     - the cell table by class
   * - R1
     - RTL change of release 1.2: the meter and recovery sweeps write back
       only a changed entry.
     - 
     - ``rtl/psfp_meter.sv``, ``rtl/psfp_recovery.sv``; the same change is
       ``release/1_2/idle_reads.patch``. No port and no table content
       changes, and the bench, coverage and mutants pass.
     - the verification notes, Release 1.2

Review of release 1.2 and of the 135 MHz grade plan
---------------------------------------------------

The findings of the review of release 1.2 (T1 to T3) and of the review of the
grade's plan (G1 to G5), with what the grade does about each.

.. list-table::
   :header-rows: 1

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - The flow timed routed wires at nominal RC while the sign-off takes
       the capacitance times 1.12 at slow; release 1.2 read +1.139 ns in
       the flow against +0.823 ns at sign-off.
     - serious
     - Fixed behind the block setting ``signoff_rc`` (on in the grade, off
       in release 1.2): timing after extraction reads the nominal
       extraction scaled per corner as the sign-off scales it, repair on
       routed wires extracts with rules scaled to the slow corner, and the
       estimates before routing are scaled alike. On release 1.2's layout
       the flow then reads +0.783 ns at slow and +0.060 ns of hold at
       fast, against the sign-off's +0.823 and +0.064 ns.
     - ``make flow-signoff`` and ``flow-signoff-bad`` in the grade's
       sign-off run; the record Release 1.3 trials
   * - T2
     - The stage margins lost 1.415 ns from synthesis and 1.536 ns from
       placement, cause not found by endpoint.
     - serious
     - Found: both losses sit at the MRD clock gates' enable, whose gate
       is clocked near the root while the launching register sits behind
       a capture gate, 1.488 ns of clock that no stage before the tree
       sees (``make margin-breakdown``, the record Stage margins of
       release 1.2). The grade takes the enables from registers (G3) and
       gives every clock gate's pin its measured lead of 0.9 ns before the
       tree, which takes the gate enables out of the 200 worst endpoints.
       The check still fails at one SRAM address that hold repair delays
       by 1.455 ns at the tree stage; listed.
     - ``check-margins`` on the grade's layout; ``signoff/pending``
   * - T3
     - Placed cells, RC fit and stage margins listed after three attempts.
     - minor
     - Accepted. The grade reports the cells placed without a limit, and
       lists the RC fit and the stage margins with its own figures where
       they miss.
     - ``signoff/pending``
   * - G1
     - An offset of 0.1 to 0.3 ns on the 512x64 reads leaves them at or
       below zero at 7.407 ns.
     - serious
     - The offset is derived from the measured read (plan, Speed grade
       135 MHz): 0.35 ns ahead of the earliest capture register, which
       leaves about +0.47 ns on the worst read.
     - the grade's setup at sign-off; the clock check's offset figures
   * - G2
     - An offset on top of a capture group's spread passes the 0.6 ns
       skew limit.
     - serious
     - The SRAM pins hang on their capture gate's clock input net, the
       groups are padded to the late end of the tree and the leaf balance
       leaves the SRAM pins alone. The clock check adds offset, group
       spread and the latest sink's lead for each SRAM and fails a sum
       over 0.6 ns or an unmet offset.
     - ``check-clock`` and ``check-clock-bad`` (case
       ``offset_unmet.tcl``); the trial tree of the record Release 1.3
       trials
   * - G3
     - The meter and recovery SRAM enables came from the CHK logic
       through 24 levels, -0.465 ns at 7.407 ns on release 1.2's layout.
     - serious
     - The reads are enabled by the registered CHK frame valid, hit and
       bank enable, and the check result travels with the frame, so a
       filtered frame's update writes nothing back and forwards nothing
       (``release/1_3/enables_from_registers.patch``).
     - the locked bench, coverage and mutants; the path report on every
       SRAM enable
   * - G4
     - The update stages UPD1 to UPD3 cannot take a half-slot stage.
     - serious
     - Rebalanced without a new stage: the coupled refill is summed from
       both rates' product parts, UPD2 also sums the two buckets, and the
       recovery window tests moved to UPD3
       (``release/1_3/update_balance.patch``). Forwarding stays two slots
       deep and the latency 16 cycles, so the pipeline model needed no
       new run.
     - the locked bench's back-to-back runs, the latency figure
   * - G5
     - ``CYCLE_NS`` resets to the 115 MHz period, so at 7.407 ns the local
       time runs 17.4% fast.
     - serious
     - The reset value stays. The interface and integration notes give
       the boot write of 0x768 before traffic.
     - ``check-cycle-ns`` and ``check-cycle-ns-bad``

Review of release 1.3 and of the release 1.4 plan
-------------------------------------------------

The findings of the review of release 1.3 (U1 to U4) and of the review of the
release 1.4 plan (V1 to V5), with what release 1.4 does about each.

.. list-table::
   :header-rows: 1

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - U1
     - Routing room at +0.10 lost at the mouths of channels F and M, and
       the detailed route allowed to start on 4 tracks of overflow.
     - serious
     - The demand at each mouth is counted net by net against its
       horizontal tracks (``make mouth-demand``). One registered bank
       select and one 64-bit read mux sit in channel F and serve both
       the lookup and the table read-back
       (``release/1_4/bank_select.patch``), so 64 bits cross F's mouth in
       place of 128. Channel M keeps its capture registers alone, without
       the meter's write data and joined logic (``closed_channels``).
       ``route_overflow_allowed`` is gone. The 544 tracks of release 1.3
       were congestion markers left by the ECO's incremental route, which
       the room script reported; it now takes the wires out and clears
       the markers before its route, and reads 15 tracks on release 1.3.
     - the routing-room target (``make release-targets``) and the mouth
       demand table of the record Release 1.4
   * - U2
     - One SRAM address breaks the stage margins.
     - serious
     - A delay cell that hold repair put on ``u_ctrl/clear_valid``'s
       output for the write-data zeroing of two SRAMs also sat on the
       clear select into every address mux, and a second delay served
       ``A_ADDR[5]``'s own short path from ``ver_handle[5]``. Repair kept
       only zero setup slack on a padded path. The grade's settings give
       hold repair a setup floor of 1.0 ns (``hold_setup_floor``), so its
       cells land on the branches that only the short paths take. The
       worst SRAM address path of the release run is at +1.272 ns. On
       release 1.4's final layout one other endpoint
       (``u_meter/mid_buckets[14]``) misses the tree
       stage's margin by 0.064 ns since the tree's skew target was
       raised for the power goal; listed.
     - ``check-margins`` (records Stage margins of release 1.4 and
       Release 1.4); ``signoff/pending``
   * - U3
     - The release figures came from more than one commit.
     - serious
     - CI, every build, every own check with its bad input and every
       sign-off of the release ran in one clean clone of one commit.
     - the record Release 1.4
   * - U4
     - No spare cells in the base layers.
     - serious
     - Spare clusters by plan (plan, Release 1.4: spare cells), and a
       scripted metal-only change on a copy of the routed layout.
     - ``make spare-report``, ``make spare-trial-signoff`` (record Spare
       trial)
   * - V1
     - Spare flops off the chains and the reset fail the project's
       checks and cannot be freed on metal alone.
     - serious
     - The clusters are placed after global placement, before the scan
       chains, the reset and scan-enable trees and tie repair. Each spare
       flop is a sink of ungated ``clk``, a load of the core reset and
       scan-enable trees and a link of a chain, with ``D`` tied.
     - ``check-scan``, ``check-scan-capture``, ``check-reset`` and the
       floorplan rules on release 1.4; the spare report's flop lines; the
       spare trial, which uses a spare flop
   * - V2
     - One or two clusters cannot cover a channel.
     - serious
     - Each region's count follows its register span: a staggered grid of
       140 um over the west registers, and along each channel as many
       clusters as cover its registers, with a cluster added for any
       register still beyond the reach.
     - ``make spare-report`` (fails a register beyond 150 um) and
       ``spare-report-bad``
   * - V3
     - Spare area and power understated.
     - serious
     - The budget is derived from the LEF and the typical Liberty in the
       plan, and release 1.4's goals were derived again before its first
       layout (655,000 um2, 40.2 mW).
     - the goals of release 1.4's configuration
   * - V4
     - Spare flops in the channels have no free-running leaf.
     - serious
     - Channel clusters hold no flop.
     - ``check-clock`` and the sign-off's fanout check on release 1.4
   * - V5
     - The routing fix reached channel F only.
     - serious
     - M's mouth is counted and planned as F's (U1), no overflow is
       allowed to the detailed route, and the spare report fails a
       cluster in a mouth band.
     - the mouth demand table, the routing-room target, ``make
       spare-report``

Review of release 1.4 and of the release 1.5 plan
-------------------------------------------------

The findings of the review of release 1.4 (W1 to W4) and of the review of the
release 1.5 plan (X1 to X3), with what release 1.5 does about each.

.. list-table::
   :header-rows: 1

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - The stage margins were given up at one meter endpoint to meet the
       planned power goal.
     - serious
     - The spare flops join existing qualifying leaves after the leaf
       balance (flow/lib/spare_clock.tcl), and the skew target is back at
       0.30 ns. The stage margins are met, but the power goal is not
       (40.997 mW against 40.2): every trial that drew less lost a margin,
       so the margins are kept and the goal is listed in
       ``signoff/pending``.
     - ``check-margins``, the goals of release 1.5's configuration, the
       spare report's leaf lines, the record Release 1.5 trials
   * - W2
     - The flow missed the sign-off at 31 of the 200 worst slow setup
       endpoints, untraced.
     - serious
     - Traced to the flow's cut resistance, a tenth of the LEF's. The
       flow's extraction takes the LEF's values (``extraction_cut_resistance``),
       and the slacks are timed one corner a session.
     - ``make flow-signoff`` and ``flow-signoff-split`` on release 1.5, the
       record Flow against sign-off on release 1.4
   * - W3
     - The bank select's invariant was asserted only in bench builds that no
       target repeats.
     - serious
     - ``check-bank-select`` in CI judges the assertion on 6,000 cycles of
       lookups with read-backs. ``check-bank-select-bad`` makes it fail by a
       late capture, and ``check-bank-select-next-bad`` damages the select
       itself, which the run's compares catch.
     - the CI log
   * - W4
     - The pictures were made in the main build, not in the release clone.
     - minor
     - The release run makes the pictures in its own clone.
     - the record Release 1.5
   * - X1
     - The join rule accepted leaves far ahead of the registers, such as a
       clock gate's input leaf.
     - serious
     - A leaf qualifies only if all its loads are register clock pins and its
       earliest register lies within 0.30 ns of the latest sink at slow. The
       spare report prints each spare flop's arrival at slow and fast and
       fails one outside the window.
     - ``make spare-report`` and its cases ``flop_gated_leaf``,
       ``flop_full_leaf``, ``flop_early``, ``flop_unclocked``;
       ``check-clock``
   * - X2
     - The cluster move was decided before any leaf exists.
     - serious
     - No cluster moves. The leaf is chosen in the tree stage, the nearest
       qualifying one within 150 um where one exists and else the nearest
       that keeps its limits, with its wire reported. A leaf's driver may
       grow where a join breaks its slew.
     - the tree stage's join lines and the spare report's wire lengths
   * - X3
     - The power estimate assumed that every spare shares a leaf.
     - minor
     - The estimate is given against the number joined and their wire, and
       the tree's clock power is measured at the tree stage before the route.
     - ``make stage-power`` and the record Release 1.5

Review of release 1.5 and of the release 1.6 plan
-------------------------------------------------

The findings of the review of release 1.5 (Y1 to Y5) and of the review of the
release 1.6 plan (Z1 to Z5), with what release 1.6 does about each.

.. list-table::
   :header-rows: 1

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - Y1
     - The tree was built on a tenth of the LEF's cut resistance while the
       extraction took the LEF's, and the ECO paid for the difference.
     - serious
     - From placement on the estimates take the LEF's cut resistance
       (``estimate_cut_resistance``), so placement, the tree builder, the
       balance, the join, hold repair and the flow's estimates share the
       extraction's cuts. The ECO of release 1.6 padded no leaf (release
       1.5: 379). The RC fit's resistance share did not come back (41.4%):
       the global route counts 60% of the router's cuts, and that is listed.
     - ``check-rc``, the ECO's log, ``make balance-power``, the records
       Release 1.6 trials and Release 1.6
   * - Y2
     - Balance buffers went one to a leaf.
     - serious
     - The tree stage and the ECO delay the highest branch whose sinks all
       lie early (``clock_balance_branches``). The tree stage placed 45
       branch pads and 87 leaf pads, and the balance buffers draw 0.884 mW
       at sign-off against 2.409 mW.
     - ``reports/4_cts_balance.txt``, ``make stage-power``,
       ``make balance-power``
   * - Y3
     - The README called a release that is not signed off the tape-out
       base.
     - serious
     - The README names the latest release that gave SIGNOFF PASS as the
       tape-out base.
     - the README of the release run
   * - Y4
     - The final layout's hold at fast was below the flow's hold margin.
     - moderate
     - Traced to repair on routed wires, which extracts once with the slow
       corner's rules and times both corners on it. A second repair on the
       fast corner's rules (``eco_fast_hold``) keeps the margin; release
       1.6's flow reads +0.068 ns at fast.
     - the final stage's log, the record Release 1.6 trials
   * - Y5
     - Long clock joins to single spare flops.
     - minor
     - The join reports its total wire and every join over 300 um with its
       reason, in ``reports/4_cts_spare_joins.txt`` and in the spare report.
       Release 1.6 joins 45 flops with 9,136 um of wire, 721 um at most.
     - ``make spare-report`` and its case ``flop_join_unreported``
   * - Z1
     - The join's remedy for the LEF's vias was the rule that had already
       failed.
     - serious
     - The cause on the LEF's vias was the window, not the slew: the
       SRAMs' taps made a capture group the latest sink after the balance.
       The balance runs again after the offsets
       (``clock_rebalance_after_offsets``), and flops are assigned by
       regret with a price for any pad into the window
       (``spare_clock_pad_wire``). Proved on release 1.5's placement with no
       flop unjoined and no pad.
     - the tree stage's join report, trial P of the record Release 1.6
       trials
   * - Z2
     - The power estimate counted branch pads at zero, and its stop rule
       tripped on the expected result.
     - serious
     - ``make power-projection`` projects the workload power at the tree
       stage and stops the route above 40.15 mW. It stopped layout A once,
       on enables at the default activity; the stage power now takes the
       workload's enable activity (``gate_activity_file``).
     - ``power-projection`` and ``power-projection-bad``, the record Release
       1.6 trials
   * - Z3
     - A fixed balance step overshoots the latest sink.
     - serious
     - The cells stay buf_4 and buf_8. Each pad goes in on trial, is timed
       on its own load, and comes out where a sink under it would pass the
       latest sink or the slew bound.
     - ``check-clock``, the spare report, the tree stage's balance lines
   * - Z4
     - A branch pad at an SRAM tap moves the SRAM with its capture group.
     - serious
     - No branch pad at or above a net that carries an SRAM clock pin or a
       capture gate's clock input. The tree stage fails on one.
     - ``check-branch-pads`` and ``check-branch-pads-bad`` (case
       ``capture_gate_tap``), the clock check's SRAM offsets
   * - Z5
     - A branch pad at its loads' centroid can land in a channel mouth.
     - serious
     - A branch pad stands beside its branch's driver, and a branch point in
       a mouth band or over the column is padded lower instead. The tree
       stage fails on a pad in a band.
     - ``check-branch-pads-bad`` (case ``pad_in_mouth``), the routing room

Review of release 1.6 and of the release 1.7 plan
-------------------------------------------------

The findings of the review of release 1.6 (AA1 to AA3) and of the review of the
release 1.7 plan (AB1 to AB5), with what release 1.7 does about each. Release
1.7 is a metal-only ECO, so the findings that concern a new layout wait for
the next one.

.. list-table::
   :header-rows: 1

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - AA1
     - The power projection read 0.24 mW under the measured power; a layout
       projecting 40.0 mW would measure about 40.24.
     - minor for a metal-only change, serious for the next new layout
     - Not acted on in release 1.7, which makes no placement, tree or hold
       repair that the projection would judge. It waits for the next new
       layout, whose projection must add the hold and repair cells counted at
       the tree stage or take its stop down by the error measured here.
     - the projection line of the next new layout's record
   * - AA2
     - S23's mouth carries 386 of 408 free tracks, so an ECO's new wires
       across it would find no track.
     - serious for the next new layout
     - Release 1.7's spares lie in west clusters outside the mouth bands, and
       its new wires run between them and the filter's check logic. Routing
       room is measured after the ECO with each layer's adjustment raised by
       0.10 and must be no worse than release 1.6's 5 tracks. The cut of the
       mouth's demand at its cause waits for the next new layout.
     - the routing room of release 1.7 (record Release 1.7)
   * - AA3
     - Clock leaves are estimated at about half their extracted resistance.
     - minor, listed
     - Not acted on: the ECO leaves the clock tree and its estimates as
       release 1.6 built them. The RC fit stays listed until the next new
       layout.
     - the RC fit and ``make clock-rc`` of the next new layout
   * - AB1
     - The condition took ``RECOVERY_EN`` from the capture register, which
       keeps the last hit's entry through a miss or a read-back, so an
       untagged miss after a hit would be dropped with ``HIT`` 0.
     - serious
     - The RTL tests the bit only after the hit test, and the edit takes the
       hit register, the selected bank's bit 58 through the bank select and
       the parser's ``NONE`` (all four reason bits) as its terms.
     - the bench run ``seq_required`` (untagged misses after a hit on a
       ``RECOVERY_EN`` stream in the same bank and after a filter read-back,
       with ``UNKNOWN_DROP`` 0 and 1), its mutant ``condition_before_hit``
       in ``make seq-required-mutants``, and the sign-off's equivalence of
       the edited netlist with the patched synthesis
   * - AB2
     - The spare mix has no OR or AND, and a NOR and inverter pair on a late
       reason bit with a weak driver and long wire could lose up to 0.98 ns.
     - serious
     - The condition holds only where the parser's reason is ``NONE``, so it
       enters each bit's AND-OR at its early inputs (the parser's bit and
       ``NONE``), each term a NOR and inverter pair from clusters w17 and w20.
       The late path keeps its cells and wires, so no cut after a buffer is
       needed. Each late bit is timed before and after on the extracted route
       and keeps at least 0.05 ns.
     - ``make eco-seq-required-timing`` and its bad input, the sign-off's
       slack at slow
   * - AB3
     - The read-back and the cell count were understated.
     - minor
     - The read-back takes four cells: the ``CTRL`` select and its
       register-index qualifier, found by query as bits 0 to 2 meet them,
       and the bit ORed into bit 3's register values. The edit uses 18
       spares in all.
     - the edit list's cells, the sign-off's equivalence
   * - AB4
     - The reroute goal counted only the edited nets.
     - minor
     - The goal is planned from the edit list's 38 touched nets and the
       neighbours that the router moves where the long new routes cross the
       west region's densest rows.
     - the frozen check's ``nets_rerouted`` and its goal
   * - AB5
     - Hold into the new register, and the locked bench reading bit 3 as 0.
     - minor
     - The write path into the spare flop is timed for hold at fast against
       the flow's margin; the ECO's configuration runs the patched bench of
       its copy.
     - ``make eco-seq-required-timing`` (the register's data input at fast),
       the ECO's bench, coverage, mutants and gate-level checks, and
       ``make seq-required-mutants`` (the change's own twelve mutants)
