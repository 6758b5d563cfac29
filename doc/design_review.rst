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
     - A synchronized core-ready flag. Transfers complete at once with
       ``apb_pslverr`` while it is low.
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
     - A local time advanced by ``CYCLE_NS`` every cycle and loaded from later
       header timestamps. The sweep uses it.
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
