Meuse-PSFP implementation plan
==============================

Meuse-PSFP is the per-stream filtering, policing and duplicate-elimination
block of an 18-port TSN switch. The ingress arbiter hands it the first 64
bytes of every frame, and it returns a 64-bit result descriptor before the
queue manager commits the frame. It is one flat level, ``meuse_psfp``, in IHP
SG13G2, closed at 115 MHz (8.695 ns) at the slow corner (1.08 V, 125 C), with
about 30,000 standard cells and nine single-port SRAM macros.

The block accepts one header every two core cycles. We call these two cycles a
slot. Every frame gets a verdict, in arrival order, at most 18 cycles after its
first header beat when its two beats come back to back and the queue manager
does not hold ``res_ready`` low.

Ports, registers and the exact outcome of every request are in the interface
specification. This note gives the function, the pipeline
and the physical plan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 8.695 ns
     - 40 ns
     - parser, lookup, filter, meter, recovery, tables, staging registers
   * - ``apb_clk``
     - 20 ns
     - 40 ns
     - APB slave and its half of the request handshake

The clocks are asynchronous. Only three signals cross: the APB request (with
its held fields) into ``clk``, the acknowledge (with its held response) back to
``apb_clk``, and the core-ready flag to ``apb_clk``. Each crosses through a
two-flop ``psfp_sync``. The held fields are sampled only after the
synchronized request or acknowledge is seen, so they are stable when read.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Behaviour
     - Minimum length
   * - ``rst_n``
     - core
     - asserts asynchronously, releases through ``psfp_reset_sync``
     - 4 ``clk`` cycles
   * - ``apb_rst_n``
     - APB
     - asserts asynchronously, releases through ``psfp_reset_sync``
     - 4 ``apb_clk`` cycles

In ``scan_mode`` both synchronizers are bypassed so that the reset pins
control every register. Uncertainty is 0.25 ns for setup and 0.05 ns for hold,
and derates are 5% early and late, in both modes.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 25 MHz,
``scan_mode`` and ``scan_en`` are 1 and every port has 10 ns of input and
output delay.

Header parser
-------------

A header is two beats on the 256-bit bus. Byte ``k`` of beat ``b`` is
``hdr_data[8k+7:8k]`` and is frame byte ``32b+k``. Multi-byte fields are in
network order: the byte at the lower offset is the more significant. The
sideband (``hdr_port``, ``hdr_length``, ``hdr_timestamp``) is sampled with the
first beat.

The parser reads the destination MAC address from bytes 0 to 5 and then walks
tags from byte 12. At each tag position ``o`` it reads the 16-bit type at bytes
``o`` and ``o+1``:

.. list-table::
   :header-rows: 1

   * - Type
     - Tag
     - Length
     - Fields taken
   * - 0x88A8
     - S-tag
     - 4
     - PCP, DEI, VID from bytes ``o+2``, ``o+3``
   * - 0x8100
     - C-tag
     - 4
     - as the S-tag
   * - 0xF1C1
     - 802.1CB R-tag
     - 6
     - sequence number from bytes ``o+4``, ``o+5``
   * - 0x892F
     - HSR tag
     - 6
     - sequence number from bytes ``o+4``, ``o+5``
   * - ``TAG0.TPID``
     - programmable tag 0, when ``TAG0.EN`` is 1
     - ``2 * (TAG0.LEN + 1)``
     - none
   * - ``TAG1.TPID``
     - programmable tag 1, when ``TAG1.EN`` is 1
     - ``2 * (TAG1.LEN + 1)``
     - none

The fixed types are matched before the programmable ones. The first VLAN tag
(S-tag or C-tag) is the outer tag and the second the inner tag; later VLAN
tags are skipped. The first R-tag or HSR tag gives the sequence number. Any
other type is the EtherType and ends the walk, and the walk also ends after
six tags, at the EtherType position that follows them.

The parse window is ``PARSE_BYTES`` bytes (a parameter of ``meuse_psfp``,
48 to 64). The walk needs both type bytes of every position it reaches inside
the window. A header whose walk reaches a position with a type byte at or
past the window is truncated: it gets the drop reason ``TRUNCATED`` and
updates no state. A tag that ends past the window always leads to such a
position, and so does a tag that ends exactly at the window's edge, because
the EtherType then lies outside. When two programmable tags share a TPID,
``TAG0`` is taken.

The stream key is ``{VID, DA}`` (60 bits, VID in bits 59:48). VID is the outer
tag's VID, or the inner tag's where ``CTRL.KEY_INNER`` is 1 and the header has
an inner tag, or 0 for an untagged header.

Stream identification
---------------------

Four hash functions index four 256-entry way tables. Way ``w`` uses CRC-8
with the polynomial below over the 60 key bits, bit 59 first, with an initial
value of 0, no reflection and no final XOR. The CRC is the index.

.. list-table::
   :header-rows: 1

   * - Way
     - Polynomial
   * - 0
     - 0x07 (x^8 + x^2 + x + 1)
   * - 1
     - 0x1D
   * - 2
     - 0x2F
   * - 3
     - 0x9B

A way entry matches when its ``VALID`` bit is set and its ``{VID, DA}`` equals
the key. The lowest-numbered matching way wins, so two ways that hold one key
give the stream of the lower way. The stream ID is ``{way, index}``, 10 bits.
Software places each key in one of its four candidate entries.

A header that matches no way has no stream. With ``CTRL.UNKNOWN_DROP`` at 0 it
passes with ``HIT`` clear and no filter, meter or recovery; with it at 1 it
is dropped with the reason ``NO_STREAM``.

Table entries
-------------

Every table entry is 64 bits, written and read whole. Reserved bits are
written as given and ignored, and frame and sweep updates keep them.

Stream way (four tables of 256, index = stream ID bits 7:0, way = bits 9:8):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - ``DA``, destination MAC address
   * - 59:48
     - ``VID``
   * - 62:60
     - reserved
   * - 63
     - ``VALID``

Filter (1,024 entries by stream ID, in two banks of 512 split on stream ID bit
0, bank address = stream ID bits 9:1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 13:0
     - ``MAX_SDU``
     - dropped as ``OVERSIZE`` when ``hdr_length`` exceeds it; 0 disables the check
   * - 31:14
     - ``PORT_MASK``
     - bit ``p`` admits ``hdr_port`` = ``p``; ports 18 to 31 are never admitted
   * - 37:32
     - ``GATE``
     - bit of ``gate_state`` that opens the stream gate
   * - 38
     - ``GATE_EN``
     - 1: dropped as ``GATE`` while ``gate_state[GATE]`` is 0
   * - 47:39
     - ``METER``
     - flow meter handle
   * - 48
     - ``METER_EN``
     -
   * - 57:49
     - ``RECOVERY``
     - recovery function handle
   * - 58
     - ``RECOVERY_EN``
     -
   * - 61:59
     - ``IPV``
     - internal priority
   * - 62
     - ``IPV_EN``
     - 1: ``IPV`` replaces the outer PCP as internal priority
   * - 63
     - reserved
     -

Meter configuration (512 entries by meter handle):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Unit
   * - 20:0
     - ``CIR``
     - bytes per ns, unsigned with 20 fraction bits (1 LSB is about 7.63 kb/s)
   * - 41:21
     - ``EIR``
     - as ``CIR``
   * - 50:42
     - ``CBS``
     - 64 bytes
   * - 59:51
     - ``EBS``
     - 64 bytes
   * - 60
     - ``CF``
     - coupling flag: committed overflow refills the excess bucket
   * - 61
     - ``DROP_YELLOW``
     - 1: yellow frames are dropped
   * - 63:62
     - reserved
     -

Software must keep ``CBS * 64 / CIR`` and ``EBS * 64 / EIR`` at or below
2^30 ns. A rate of 0 gives no refill, so such a bucket only holds what a full
start gives it.

Meter state (512 entries by meter handle):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``LAST``, timestamp of the last update in ns
   * - 46:32
     - ``C``, committed bucket in bytes
   * - 61:47
     - ``E``, excess bucket in bytes
   * - 62
     - ``FULL``: the next frame starts with both buckets full
   * - 63
     - reserved

Recovery state (512 entries by recovery handle):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``SEQ``, the highest sequence number accepted
   * - 47:16
     - ``HISTORY``: bit ``i`` is set when ``SEQ - i`` has been accepted
   * - 48
     - ``TAKE_ANY``: the next frame with a sequence number is accepted
   * - 62:49
     - ``ACCEPT_TIME``, bits 29:16 of the elapsed time at the last acceptance
   * - 63
     - reserved

After ``rst_n`` releases, every entry of every table is cleared to 0, except
that the meter state gets ``FULL`` = 1 and the recovery state ``TAKE_ANY`` = 1.

Verdict order
-------------

Each header gets exactly one of these reasons, the first that applies in the
order of the table (not the order of the codes), and
frames with a reason other than ``NONE`` are dropped. A frame stops at the
step that drops it, so it changes no meter or recovery state after that
point.

.. list-table::
   :header-rows: 1

   * - Code
     - Reason
     - Condition
   * - 0
     - ``NONE``
     - passed
   * - 1
     - ``MALFORMED``
     - the second beat came without ``hdr_last``
   * - 2
     - ``TRUNCATED``
     - a tag or the EtherType reaches past the parse window
   * - 3
     - ``NO_STREAM``
     - no way matched and ``CTRL.UNKNOWN_DROP`` is 1
   * - 11
     - ``NO_SEQUENCE``
     - ``CTRL.SEQ_REQUIRED`` is 1 when the frame is checked, the stream matched
       with ``RECOVERY_EN``, and the header has no R-tag or HSR tag (new in
       release 1.7, a metal-only ECO of release 1.6; its code is the next free
       one, its place in the order is here)
   * - 4
     - ``OVERSIZE``
     - ``MAX_SDU`` is not 0 and ``hdr_length`` > ``MAX_SDU``
   * - 5
     - ``PORT``
     - ``hdr_port`` is not admitted by ``PORT_MASK``
   * - 6
     - ``GATE``
     - ``GATE_EN`` and ``gate_state[GATE]`` is 0 when the frame is checked,
       and ``CTRL.GATE_OPEN`` is 0 then (``GATE_OPEN`` is new in release 1.1 and part of the RTL from release 1.2)
   * - 7
     - ``METER_RED``
     - ``METER_EN`` and the meter colours the frame red
   * - 8
     - ``METER_YELLOW``
     - the frame is yellow and ``DROP_YELLOW`` is 1 (the meter still takes its
       length, Flow meter step 4)
   * - 9
     - ``DUPLICATE``
     - ``RECOVERY_EN`` and the sequence number was already accepted
   * - 10
     - ``ROGUE``
     - ``RECOVERY_EN`` and the sequence number lies outside the history window

``MALFORMED`` and ``TRUNCATED`` headers report stream ID 0, ``HIT`` 0,
priority 0, no sequence number and no colour. Frames dropped for any other
reason report their stream, priority and sequence number as a passing frame
would. ``OVERSIZE`` applies when the length is strictly greater than
``MAX_SDU``. The gate vector is sampled in the check stage (the interface
specification, section Gate vector), so a gate edge within a cycle of that
point may fall either way. ``CTRL.GATE_OPEN`` is read in the check stage as
well, and a frame checked while it is 1 is never dropped as ``GATE``.

Flow meter
----------

Each meter is a two-rate, three-colour token bucket in colour-blind mode. A
frame of length ``L`` = ``hdr_length`` and timestamp ``t`` on meter ``m`` sees
the state ``S`` that the previous frame or table access on ``m`` left, in slot
order, whether or not that has reached the SRAM yet.

1. When ``S.FULL`` is 1 the buckets start full (``C = 64 * CBS``,
   ``E = 64 * EBS``) and the new ``LAST`` is ``t``.
2. Otherwise ``d = t - S.LAST`` is taken as a signed 32-bit number.

   * ``d <= 0``: no refill, and ``LAST`` stays ``S.LAST``. This covers headers
     from different ports that arrive out of timestamp order.
   * ``d >= 2^30``: both buckets become full and ``LAST`` becomes ``t``.
   * otherwise the committed refill is
     ``floor((f + CIR * d) / 2^20)`` with ``f = (CIR * S.LAST) mod 2^20``, and
     the excess refill is the same with ``EIR``. ``LAST`` becomes ``t``.

   The refill is the difference of ``floor(CIR * time / 2^20)`` between the
   two timestamps, so successive refills add up exactly and no fraction is
   stored. A slow meter under closely spaced frames still refills.
3. ``C`` gains the committed refill and is clamped to ``64 * CBS``. With ``CF``
   set, what the clamp removed is added to ``E`` with the excess refill, and
   ``E`` is clamped to ``64 * EBS``.
4. The frame is green if ``C >= L`` (``C`` loses ``L``), else yellow if
   ``E >= L`` (``E`` loses ``L``), else red (no bucket changes). A yellow
   frame takes ``L`` from ``E`` also when ``DROP_YELLOW`` then drops it.
5. ``FULL`` is cleared and the state is stored.

A background sweep visits one meter in each idle slot, in turn. It sets
``FULL`` on a meter whose ``LAST`` lies between 2^30 and 2^31 ns before the
local time, and changes nothing else. The specification's limit on
``CBS / CIR`` and ``EBS / EIR`` means such a meter would be full anyway. The
sweep reaches every meter within 1,024 idle slots. From release 1.2 the sweep
writes the state back only when it sets ``FULL``, since otherwise it would
store the word that the table already holds (the recovery sweep likewise
writes back only when it sets ``TAKE_ANY``).

The local time is a 32-bit ns count with 8 fraction bits. ``rst_n`` resets it
to 0, and from the release of ``rst_n`` it advances by ``CYCLE_NS`` every
``clk`` cycle, through clearing and after. When a header is launched, its
timestamp ``t`` loads the local time with a zero fraction unless ``t`` lies 0
to 2^20 ns behind it, that is unless ``(now - t) mod 2^32`` is less than 2^20,
with ``now`` the local time in whole ns. The window is far wider than the
reorder between ports, so headers handed over out of timestamp order do not
move the local time. A later timestamp loads it, and a timestamp 2^20 ns or
more behind it pulls back a local time that ran ahead of the arrival times.
The first header launched after a core reset loads it in any case.

The local time serves the meter sweep alone. A pull-back leaves the ``LAST`` of
recent frames ahead of it, and the sweep takes such a ``LAST`` as recent. It
marks the meter full once the local time has passed ``LAST`` by 2^30 ns, which
is 2^30 ns plus the pull-back after the frame in true time. For a pull-back
under 2^30 ns this still comes before ``d`` of step 2 would turn negative at
2^31 ns, and such a meter is full anyway. A header that reaches the block
2^30 ns (1.07 s) or more after its arrival, as a ``res_ready`` stall that long
can give, pulls the local time back further. A meter that a later frame
updated before such a pull-back, and that then sees no header later than the
local time until its ``LAST`` is 2^31 ns old, is not marked full in time. Its
frames then get no refill until ``LAST`` is 2^32 ns old.

Between a core reset and the first header the local time is this count from
0. The sweep runs against it from the end of clearing, so meter state written
before the first header is swept against it.
Entries that clearing left lose nothing, because their meters already start
full and their recovery functions already take any sequence number.

With no headers at all for seconds, the local time still moves, so meters
that fell idle are swept to full before their ``LAST`` is 2^31 ns old. The
rounding of ``CYCLE_NS`` (1/256 ns a cycle, or 0.003%) is far inside the
margin between 2^30 and 2^31.

Sequence recovery
-----------------

Vector recovery runs for frames that passed the meter (or have no meter) and
carry a sequence number ``s``. Frames without a sequence number pass
recovery unchanged. With ``S`` the state that the previous frame or access on
the function left:

* ``S.TAKE_ANY`` = 1: accepted. ``SEQ = s``, ``HISTORY = 1``,
  ``TAKE_ANY = 0``.
* otherwise ``d = s - S.SEQ`` as a signed 16-bit number:

  * ``0 < d < 32``: accepted. ``HISTORY`` shifts left by ``d`` and bit 0 is
    set, ``SEQ = s``.
  * ``-32 < d <= 0``: accepted if ``HISTORY[-d]`` is 0, which is then set,
    else dropped as ``DUPLICATE``.
  * otherwise: dropped as ``ROGUE``, with no change.

Every acceptance stores ``ACCEPT_TIME`` from the elapsed time. Like the local
time it is a ns count with 8 fraction bits, here 30 bits wide, that ``rst_n``
resets to 0 and that advances by ``CYCLE_NS`` every ``clk`` cycle from the
release of ``rst_n``, but no header loads it, so it never moves back whatever the timestamps, the order
of the headers or the length of a ``res_ready`` stall. ``REC_TIMEOUT``
must exceed the largest skew between the two paths plus one coarse unit and
the sweep period. A shorter timeout can set ``TAKE_ANY`` while the second copy
of the last accepted frame is still on its way, and that copy is then accepted
again. With ``REC_TIMEOUT`` at 0 a talker that restarts stays blocked until its
sequence number comes back into the window. The sweep that
visits meter ``m`` also visits recovery function ``m``. With the idle time
``i = (elapsed time bits 29:16 - ACCEPT_TIME) mod 2^14``, it sets ``TAKE_ANY``
when ``TAKE_ANY`` is 0, ``REC_TIMEOUT`` is not 0 and
``REC_TIMEOUT <= i < 2^14 - 32``. A stream whose paths both lost more than 32
frames, or whose talker restarted, is therefore accepted again after the
timeout instead of waiting for its sequence number to wrap.

The idle time is the time since the last acceptance, to the accuracy of
``CYCLE_NS``. An idle time of ``2^14 - 32`` or more is an ``ACCEPT_TIME`` 1 to
32 units ahead of the elapsed time, which only a table write can store, and it
does not time out. Since ``REC_TIMEOUT`` is at most 8,191 units, every idle
time from ``REC_TIMEOUT`` to ``2^14 - 33`` times out, which the sweep reaches
within 1,024 idle slots.

Output and priority
-------------------

The internal priority is ``IPV`` where the filter's ``IPV_EN`` is set, and
otherwise the outer tag's PCP (0 when untagged). The descriptor also carries
the ingress port, the length, the sequence number and whether a passing frame
was yellow. Its layout is in the interface specification.

Pipeline
--------

The input stage holds one whole header and the first beat of the next. A
complete header is launched at the next even cycle of a free-running slot
phase, so every frame owns a fixed two-cycle slot, and the pipeline never
stalls. A header is launched only when
the 10-entry output FIFO has room for it and for every frame already in
flight, so ``res_ready`` backpressure reaches ``hdr_ready`` and never a
pipeline stage.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0, 1
     - IN
     - beats registered, tag walk starts on beat 0
   * - L = 2 or 3
     - P1
     - launch at an even cycle, tag walk through beat 1
   * - L+1
     - P2
     - field extraction
   * - L+2
     - HASH
     - four CRCs drive the way SRAM addresses
   * - L+3
     - SRD
     - way SRAM read, data registered at the macro pins
   * - L+4
     - CMP
     - full-key compare in each way
   * - L+5
     - SEL
     - way select, stream ID, filter bank address
   * - L+6
     - FRD
     - filter SRAM read
   * - L+7
     - CHK
     - SDU, port and gate checks, meter and recovery addresses
   * - L+8
     - MRD
     - meter configuration, meter state and recovery reads
   * - L+9
     - UPD1
     - reference time, refill products, recovery offset inputs
   * - L+10, L+11
     - UPD2, UPD3
     - the two-cycle meter and recovery loops
   * - L+12
     - VER
     - verdict, descriptor into the output FIFO
   * - L+13
     - OUT
     - ``res_valid`` from the FIFO head

The descriptor is transferred 15 or 16 cycles after the first beat, against
the limit of 18. Table accesses never take a slot from a frame.

SRAM data is registered at the macro pins with no logic in front, because the
512x64 macro's clock-to-output is 6.4 to 6.6 ns at the slow corner.

Read-modify-write and forwarding
--------------------------------

The meter state and recovery state are read by a frame at the MRD edge of its
slot (an even cycle) and written back at the following odd edge after VER,
so reads and writes never meet on a port. Two younger frames read an entry
before an older frame's write-back reaches it, so every pending write-back is
forwarded, two slots deep, to younger frames with the same handle:

* The reference time at UPD1 comes from the youngest older frame on the same
  meter still in UPD2 or later, else from the SRAM.
* The bucket levels and the recovery entry at UPD2 come from the youngest
  older frame on the same handle that has left UPD3, else from the SRAM.

The meter's colour is known at the end of UPD3, and the recovery loop's new
entry is kept only if the meter passed the frame. The next frame on the same
recovery function takes that decision from a register at the start of its
UPD2. Filter and gate therefore decide first, then the meter, then recovery.

Each operation's result is held in the VER register and one slot register
after it, so both younger frames find it. ``FULL`` is forwarded together with
``LAST``. Read, write and sweep tokens are ordinary operations on the
forwarding path: a read returns the entry as forwarded to it and writes
nothing back, and a write commits at VER like a frame. Recovery keeps both its
old and its new entry through VER, and ``meter_pass``, registered at the end of
UPD3 and held for VER and the cycle after, selects which one is stored and
forwarded. A frame without a sequence number leaves the recovery table alone.

The meter and recovery reads of a frame are enabled at CHK from registers
alone (the CHK frame valid, the hit and the enable bits of the selected filter
bank), because the SDU, port and gate checks end too late in CHK for the SRAM
enables and the MRD clock gates. A frame that these checks drop is therefore
read and updated like any other, but its reason, registered with it, stops
its write-back and keeps it out of the forwarding match of younger frames.
The clamp to ``64 * CBS`` and the coupling spill apply even when ``d <= 0``,
which matters after ``CBS`` was lowered.

Protocol models
---------------

Two Murphi models check these rules before the RTL. ``make model`` runs both.

* The recovery model plays frames with sequence numbers on two paths against
  one recovery function, with take-any, the 32-frame window, the 16-bit wrap,
  the coarse clock and the timeout sweep. Any message that a state does not
  expect is an error. It checks that no sequence number is accepted twice
  while the timeout exceeds the path skew, and that a stream always resumes.
  It found the two timeout rules above.
* The pipeline model steps the meter-state and recovery tables cycle by cycle
  with slots, reads at MRD, write-back after VER, two-slot forwarding, the
  reference-time stage, the meter-to-recovery order and idle-slot tokens, at
  two handles and three operations in flight. It compares each operation with
  a sequential reference and checks that every token completes.

The pipeline model leaves out resets, clearing, configuration writes that race
frames and more than one access at a time. It sees four operations after
clearing, so states that only long runs reach are not covered, and its data
are abstract (bucket and history versions modulo 3, three values of ``LAST``,
stand-in sweep conditions). The full model ran past ten minutes and was cut
down to this size.

The pipeline model rejected each of these alternatives. Every one is a bench
case, with the operations in consecutive slots on one handle unless noted:

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Wrong outcome of the rejected design
   * - M1
     - frame on meter h at t = 1, a frame with no meter or recovery, frame on
       h at t = 1
     - the third frame reads ``FULL`` from the cleared table
   * - M2
     - as M1
     - stale buckets when forwarding comes only from VER
   * - M3
     - frame red at its meter on recovery r with sequence s, then a frame
       with no meter on r with s
     - ``DUPLICATE`` where the second must be accepted
   * - M4
     - red frame on r, another frame, then a frame on r
     - ``DUPLICATE`` where the third must be accepted
   * - M6
     - frame on h, then a read of h
     - the read returns the entry from before the frame
   * - M9
     - frames on h at t = 2, 1, 1
     - the third frame's reference time is 1 where ``LAST`` stays 2
   * - M10
     - write of h with an old ``LAST`` and ``FULL`` = 0, sweep of h, frame on h
     - the frame does not start full
   * - M12
     - frame with recovery only, then a red frame on the same function
     - the wrong entry is kept
   * - M13
     - write of h with ``LAST`` = 3000 and ``FULL`` = 1, frame on h
     - wrong ``LAST`` and ``FULL``
   * - M14
     - frame on h, then a write of h
     - the older frame's write-back overwrites the written entry

The recovery model's own cases are a late second copy after a timeout that
is too short (R-a) and a restart with the timeout off (R-b).

Table access and clearing
-------------------------

APB accesses reach the tables through 64-bit staging registers in the core.
The way tables, filter banks and meter configuration are read by frames in
one phase of the slot, so an access uses the other phase and never waits. The
meter state and recovery tables are accessed only in an idle slot, by a token
that travels the pipeline like a frame and joins the forwarding path. Frames
and accesses are therefore ordered by slot. While headers fill every slot, an
access to these two tables waits with ``apb_pready`` low. The sweep takes idle
slots that no access needs.

After ``rst_n`` releases, the core clears all nine tables in 512 slots, with
``hdr_ready`` low. A core-ready flag (out of reset and cleared) crosses to
``apb_clk``. While it is low, the APB side completes every transfer with
``apb_pslverr`` after at most three wait states and no effect.

The APB request crosses by a four-phase handshake: request up, acknowledge up
with the response held, request down, acknowledge down. The request fields
are held while the request is up and have no reset. The core raises the
acknowledge only while the request is still up, so it never answers a
request that fell while it was busy. An access that has not reached its table
when the request falls is abandoned; one that has is finished. A table write
is therefore done entirely or not at all.

Resets
------

A core reset alone (``rst_n``) empties the pipeline, the input stage and the
output FIFO, clears the write staging register's valid bit, and starts
clearing. Headers accepted before the reset get no descriptor, and the queue
manager must drop those frames. The arbiter may still hold the second beat of
a cut header when ``hdr_ready`` rises. A beat with ``hdr_last`` set at the
position of a first beat is discarded without a descriptor, and counted in
``HDR_DISCARDS``. The APB side sees the core-ready flag fall, drops a request
that is up, and answers it with ``apb_pslverr``.

An APB reset alone (``apb_rst_n``) drops the request. The core then abandons
or finishes the access as above and leaves its acknowledge down. Frames are
not affected.

The minimum lengths cover the handshake. After ``apb_rst_n`` falls the core
sees the request fall within three ``clk`` cycles and drops an acknowledge
that is up in the next, well inside four ``apb_clk`` cycles, so the APB side's
synchronizer leaves reset with the acknowledge already down. A core reset
holds the core-ready flag low for at least the 1,024 cycles of clearing, which
the APB side always sees.

Malformed headers
-----------------

The input stage expects a first beat, then a second. A first-beat position
with ``hdr_last`` set is discarded as above. A second beat without
``hdr_last`` completes the header with the reason ``MALFORMED``, and the input
stage then discards beats up to and including the next one with ``hdr_last``.

Floorplan
---------

The outline is 1.3 times taller than wide, fixed at RTL freeze so that the
scan-swapped cells and the macros fill 53% of the core. The nine SRAM strips
(784.48 um wide; 118.78 um tall for 256x64, 191.34 um for 512x64, 1.123 mm2
together) form one column against the east edge of the core, in pipeline order
from north to south, 14.4 um west of the core's east edge, which leaves a
routing corridor between the channels. Each pair faces its pin edges across a
shared channel, and back edges abut with a gap of about 10 um. Each pin edge
lies 0.5 um inside a line of the 7.2 um global-route grid.

.. list-table::
   :header-rows: 1

   * - From north
     - Strips
     - Channel
     - Logic in the channel
   * - 1
     - way 0, way 1
     - S01, about 64 um
     - capture and compare of ways 0 and 1
   * - 2
     - way 2, way 3
     - S23, about 64 um
     - capture and compare of ways 2 and 3
   * - 3
     - filter 0, filter 1
     - F, about 64 um
     - capture
   * - 4
     - meter configuration, meter state
     - M, about 194 um
     - capture and write-back data
   * - 5
     - recovery
     - R, about 190 um, above the south edge
     - capture, write-back data, output FIFO

The meter and recovery loops sit in the west region at the mouths of channels
M and R. Spread along the channels, their wires crossed the mouths about 1,700
times where about 600 tracks were free, so the first route failed. The
channels were resized with them, each within 20% of its first size, and M got
the taller mouth because the most nets cross it. The rows within 80 um west of
each mouth are held to half density, so that the nets crossing a mouth find
free tracks there.

Release 1.2 keeps the column, the channels and release 1.1's pins, and widens
the room beside the column. The rows within 100 um west of the column are held
to 30% at the mouths and 35% between them, and the rails' via stacks under the
straps in that band are left out but beside the middle of each strip. The
only overflow of
the global route on release 1.1's plan was in the gcells there, where the nets
leaving a channel turn north and south along the column.

The west region holds the input stage, parser, hash, control and APB bridge,
so the header bus reaches the parser without crossing a strip. Pins are on
Metal3 on the west and east edges and on Metal4 on the north and south.
Signals route on Metal1 to Metal5. The grid has Metal1 rails, TopMetal1 straps
as the block's supply pins, and Metal5 straps over the strips to their Metal4
supply pins. TopMetal2 is left to the chip.

RTL freeze and outline
----------------------

The RTL is frozen as it stands since the commit that added the control unit,
APB bridge, verdict unit and top level. The first full layout and sign-off
called for no RTL change, so the freeze holds the RTL of the first full pass.
A later change needs a reason from a report, a review or a failing test.

``PARSE_BYTES`` stays at 64. The first synthesis of the complete RTL gave
32,115 cells, and after the meter was rewritten the block gave 28,265, below
the planned 30,000 at the upper end of the parameter's range, so the parameter
cannot bring the count nearer.

The outline is fixed with the RTL. The scan-swapped cells (about 565,000 um2)
and the macros (1,123,234 um2) fill 52.9% of a core of 1,566.24 by 2,037.42 um
(3.191 mm2), 1.30 times taller than wide. With the core margins the die is
1,586.40 by 2,060.10 um (3.268 mm2).

Clock and test
--------------

One tree per clock, rooted at the ``clk`` pin at mid-height on the west edge,
reaches every flop and SRAM clock pin within 2.7 ns at every corner with at
most 0.6 ns of skew. Pipeline registers sit behind ``psfp_clock_gate``
(``sg13g2_slgcp_1``), enabled by slot valid, with ``scan_en`` on the test
enable.

Full scan uses eight chains on ``clk`` and one on ``apb_clk``. ``scan_out`` is
low while ``scan_en`` is 0. Flops are swapped to scan flops after the
floorplan, and chains are stitched by location after global placement. No
chain ends on a synchronizer's first stage.

Speed grade 135 MHz
-------------------

The 135 MHz grade runs ``clk`` at 7.407 ns at the slow corner with the same
function, bench, outline, pins and cycle limits. The header and result budgets
keep their share of the period (3.24 and 2.82 ns) and the gate vector keeps
4.6 ns. One set of constraints serves both grades, with the period and the two
budgets as variables of the mode, and ``CYCLE_NS`` must be written to 0x768
before traffic (see the integration notes).

Where 7.407 ns fails
~~~~~~~~~~~~~~~~~~~~

We timed release 1.2's final layout with the grade's constraints in the
sign-off's timing check alone (run ``t135_on_12``). Setup failed by 0.465 ns
at 166 of 9,815 endpoints, with a total of -8.41 ns, while hold held at
+0.064 ns. The failing endpoints fall into four classes of the budget table.
Every RTL change of the grade names its row here.

.. list-table::
   :header-rows: 1

   * - Path class
     - Failing
     - Worst (ns)
     - Lever
   * - 512x64 reads into their capture registers
     - 154
     - -0.130
     - SRAM clock pins ahead of their capture registers (offset below)
   * - 256x64 reads
     - 0
     - +1.139
     - none needed
   * - SRAM address and data
     - 0
     - +0.643
     - none needed; the offset takes 0.35 ns of it
   * - SRAM enables and MRD capture gates
     - 7
     - -0.465
     - enables from registers, not through the CHK logic (RTL row E)
   * - Meter update stages
     - 0
     - +0.039
     - rebalance UPD1 to UPD3 (RTL row U)
   * - Recovery loop
     - 0
     - +0.254
     - rebalance with the meter (RTL row U)
   * - Full-key compare and way select
     - 0
     - +1.070
     - none needed
   * - Parser and hash key
     - 1
     - -0.051
     - repair on the sign-off's RC; the flow read this path 0.28 ns worse
   * - Table access read-back into ``response_rdata``
     - 4
     - -0.157
     - repair on the sign-off's RC, which the nominal extraction hid
   * - Ports
     - 0
     - +0.803
     - none needed
   * - Local time
     - 0
     - +0.515
     - none needed

The worst enable path runs from a filter capture register, clocked at 2.28 ns
behind its capture gate, through 22 levels of check logic to the meter's MRD
clock gate, which is clocked 0.69 ns from the root, so the path loses 1.59 ns
to the tree alone.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The worst 512x64 read (meter state, ``A_DOUT[3]``) took 6.815 ns of access
derated, with 0.317 ns of setup at a capture register clocked 0.249 ns before
the SRAM, and missed by 0.130 ns. Clocked together with its register the same
path would have +0.119 ns. The read class must carry the spread of its capture
group (up to 0.15 ns after balancing), the access spread between data bits at
the real load (0.05 ns, from the Liberty at the measured slews) and about
0.1 ns for the route and the ECO, so we clock each 512x64 SRAM 0.35 ns ahead
of the earliest register of its capture group, which leaves about +0.47 ns on
the read and 0.12 ns in hand.

The offset is skew under the 0.6 ns limit. The SRAM pins are therefore the
earliest sinks of the tree and the capture groups among the latest. Each SRAM's
clock pin hangs on the clock input net of its capture gate, so that the gate
and the SRAM share the tree down to there, and buf_2 stages beside the pin set
the offset. The capture groups are padded to within 0.075 ns and half a
balance buffer of the latest sink, and the flow's leaf balance leaves the SRAM
pins alone. The budget is offset plus group spread plus the latest sink's lead
over the group, at most 0.6 ns. Each SRAM is hung on its tap before the groups
are padded, so that the padding sees the wire to its first stage. On the
extracted route the ECO pads the groups again and gives each SRAM one stage
more or less, adding one only where the offset stays at 0.35 ns or above
(record Clock check on release 1.4). A trial tree on release 1.2's placement with
the grade's settings gave offsets of 0.301 to 0.364 ns and budgets of 0.447 to
0.564 ns, with clk at 2.497 ns and 0.564 ns of skew at the slow corner
(record Release 1.3 trials). The early SRAM clocks take 0.35 ns from every SRAM
input path, which the address and data paths carry, and give it to their hold.

RTL changes of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

Each change is a patch in ``release/1_3`` against release 1.2's RTL, and release 1.2's sources are the
committed ones with these patches taken out. The locked bench passes unchanged, with latency 16 cycles and 2.0
cycles per header.

.. list-table::
   :header-rows: 1

   * - Row
     - Class of the table above
     - Change
     - Patch
   * - E
     - SRAM enables and MRD capture gates
     - the meter and recovery reads are enabled at CHK by the registered frame valid, hit and bank enable;
       the check result is registered with the frame and stops its write-back and its forwarding
     - ``enables_from_registers.patch``
   * - U
     - meter update stages, recovery loop
     - the coupled refill is summed from both rates' product parts, UPD2 also sums the two buckets, and the
       recovery window tests move from UPD2 to UPD3; no stage is added, so forwarding stays two slots deep
     - ``update_balance.patch``
   * - C
     - all (the period)
     - ``design.json`` names the grade's clock of 7.407 ns and layout settings
     - ``clock_period.patch``

Clock gates before the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock gate's clock pin hangs near the root of the tree, about 0.9 ns ahead of the registers that launch its
enable, so stages timed on ideal clocks saw the gate enables up to 1.9 ns too well, and the stage margins failed
there (record Stage margins of release 1.2). The grade's constraints give every gate's clock pin a lead of
0.9 ns until the tree is built, measured on the grade's tree (0.50 to 1.09 ns, 0.86 ns on the mean). The
sign-off reads the constraints with the tree built and never sees the lead.

Release 1.4: spare cells
------------------------

Release 1.4 is the grade's layout again with spare cells in its base layers, so that a fix after tape-out
can be made on metal alone. Function, bench, limits, outline, pins and pin order stay as in release 1.3.

Cluster contents
~~~~~~~~~~~~~~~~

The late fixes that this RTL is likely to need are small: a decode term or an enable of a table access, a
select between two captured words, a compare bit of a key or a field, a polarity or a drive change on a long
net, and a state bit such as a sticky flag or a delayed valid. A cluster holds one set of cells for those.

.. list-table::
   :header-rows: 1

   * - Cell
     - West cluster
     - Channel cluster
     - Used for
   * - inv_2
     - 2
     - 1
     - polarity, drive
   * - nand2_2, nor2_2
     - 2 each
     - 1 each
     - decode terms, enables
   * - a21oi_2, o21ai_1
     - 1 each
     -
     - and-or terms
   * - mux2_2
     - 1
     - 1
     - select
   * - xor2_1
     - 1
     -
     - compare, parity
   * - buf_4
     - 1
     - 1
     - drive on a long net
   * - sdfrbp_1
     - 1
     -
     - state bit
   * - antennanp
     - 1
     - 1
     - a diode for a long new route
   * - tielo
     - 3
     - 2
     - ties of the inputs above

Every register in the channels is clocked by a gated capture clock whose leaves already drive 8 sinks, the
Liberty fanout limit. A spare flop there would be clocked only when its table is read and would need a new
leaf or a ninth sink, so channel clusters hold no flop. A fix in a channel that needs a state bit takes the
flop of the nearest west cluster at the mouth.

Placement and count
~~~~~~~~~~~~~~~~~~~

Every standard-cell register must have a cluster within 150 um (Manhattan), so that a fix never routes
further than a channel's half length. The release 1.3 layout has 3,094 registers in the west region
(x 10 to 653 um, y 11 to 2,045 um) and 1,468 in the channels, each channel's capture registers spread along
its 785 um. The count of each region follows its register span:

* West region: clusters on a staggered grid of about 150 um over the placed logic, about 45.
* Channels S01, S23 and F: 4 each, at about 100, 300, 490 and 690 um from the column's west edge. Two
  clusters at mid-channel would leave the end registers about 220 um away.
* Channel M: at least 2. Channel R, whose registers fill most of its 190 um height: 7.

No cluster sits in a mouth band (the rows held at 25% within 100 um of the column at each channel's mouth),
because those tracks belong to the nets that cross the mouth. The flow places the clusters after the
timing-driven global placement, on free rows nearest each centre, FIRM so that detailed placement works
around them. ``scripts/spare_report.tcl`` reports the clusters and fails a register beyond 150 um.

Connections
~~~~~~~~~~~

* Combinational inputs and the flop's ``D`` are tied low by the cluster's own tielo cells, at most 8 pins
  each: 23 pins on 3 ties in a west cluster and 9 on 2 in a channel cluster. Tie sharing and the tie trees
  leave these nets alone. Outputs are left open. Each spare is dont_touch.
* The spare flop is a full member of the base. Its ``CLK`` is a sink of ungated ``clk`` and lands on the
  nearest ungated leaf of the tree, its ``RESET_B`` is a load of the core reset tree, its ``SCE`` a load of
  the scan-enable tree, and ``SCD`` and ``Q`` are stitched into a scan chain like any scan flop. The clusters
  are therefore placed before those trees and the chains are built. The scan, reset and floorplan checks count
  the spare flops as they count every flop.

A metal-only change uses a spare as follows:

* A gate: cut the used inputs from the tie net, join them and the output to the nets of the fix.
* The flop: move ``D`` from the tie net to the new next state and take ``Q`` to its loads. ``Q`` keeps its
  chain load, so the chain, the clock, the reset and the scan enable stay as they are.
* A new route longer than the antenna rule allows lands on the cluster's diode.

Budget
~~~~~~

From the kit's LEF, a west cluster is 205.1 um2 of spares and 21.8 um2 of ties, 226.8 um2, and a channel
cluster 69.0 and 14.5 um2, 83.5 um2. With 45 west and 21 channel clusters the spares take 888 cells and
11,960 um2 (2.4% of release 1.3's 37,219 cells placed and 1.9% of its 636,798 um2). They add 177 tie cells,
which the cell table counts in the class of the spares, not with the logic's ties.

From the typical Liberty, a spare flop's clock pin takes 0.021 pJ a cycle and its load on the leaf about
0.4 uW, so each flop draws about 3.3 uW at 135 MHz and the 45 flops 0.15 mW. The leakage of a west cluster is
about 3 nW. The spare gates switch never. The tree gains 45 sinks, about 1% of its 4,562 registers, at most
6 leaf buffers.

Release 1.4's goals are derived from these and from release 1.3 (signoff/meuse_psfp_135.toml).

Release 1.5: the tape-out base closed
-------------------------------------

Release 1.5 is release 1.4's RTL, locked bench, limits, outline, pins, pin order, spare plan and goals
(655,000 um2 and 40.2 mW, not derived again), laid out again. Two own checks that release 1.4 missed are to
close at their cause. A target of the specification comes before a goal: where both can't be met, the goal is
listed as missed and the target kept.

Spare flop clocks
~~~~~~~~~~~~~~~~~

In release 1.4 the tree builder took the 45 spare flops as ordinary sinks and gave 33 of them a leaf and a
balance buffer of their own, about 12 uW each. To win that power back the skew target went to 0.35 ns, and one
meter endpoint then lost its stage margin. In release 1.5 the spare flops are no sinks of the tree builder.
After the leaf balance and the SRAM offsets, and before repair and hold repair, each joins a leaf net of
ungated ``clk`` that qualifies:

* every load of the leaf is a register clock pin (no clock gate, SRAM, offset stage or balance buffer), and
  the leaf hangs on ``clk`` through buffers alone;
* the leaf's earliest register lies within 0.30 ns of the latest sink at the slow corner;
* the fanout stays at 8 or below;
* slew and capacitance stay inside their limits on the estimates at the sign-off's RC, with the tree's slew
  bound of 0.2 ns at slow.

The nearest qualifying leaf is taken, measured to its nearest register, within 150 um where one exists and
else further, with the wire reported. No buffer is added for a spare flop, and no cluster moves. Where a join
breaks a leaf's slew, the leaf's own driver may grow (buf_4 to buf_8 or buf_16) as long as its registers stay
inside the window; only then does the flop look further. The clusters were placed for reach over every
register, and most registers sit behind clock gates, so few leaves qualify.

On release 1.5's placement 25 leaves qualified (773 leaves of ``clk`` had a gate among their loads or lay
behind one, 8 lay 0.30 to 0.375 ns early). 18 spare flops joined within 150 um and 27 beyond, 12,685 um in all
and 857.5 um at most, and 9 leaf drivers grew. At the plan's 0.03 uW per um of clock wire the joins cost about
0.38 mW, as much as the 33 leaves of release 1.4 that they replace. The tree stage's clock power on the
estimates at typical (``make stage-power``) was 5.790 mW against release 1.4's 5.660 mW, the difference being
the balance buffers of the 0.30 ns target.

The estimate did not hold. Once the flow's extraction took the LEF's cut resistance, the ECO found the tree's
skew larger than the tree stage had seen and padded 379 leaves at its target of 0.40 ns (release 1.4: 6), and
routing left 21 leaves of spare flops early enough to need a buffer, which then drives the joins' wire. At
sign-off the balance buffers draw 2.41 mW against release 1.4's 0.58 mW. The sign-off's power of release 1.5 is
40.997 mW, over the goal of 40.2. The trials that drew less each gave up a stage margin (the record Release 1.5
trials), so the margins are kept and the goal is listed as missed.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The 31 slow setup endpoints that release 1.4's flow read more than 0.05 ns from the sign-off were traced to the
flow's cut resistance (the record Flow against sign-off on release 1.4). Release 1.5's extraction takes the
cuts' resistance from the kit's technology LEF, as the sign-off does, through the block setting
``extraction_cut_resistance``.

Release 1.6: one parasitic model
--------------------------------

Release 1.6 is release 1.5's RTL, locked bench, limits, outline, pins, pin order, spare plan and goals (655,000
um2 and 40.2 mW), laid out again so that the power goal is met with every target of release 1.5 kept. Release
1.5's balance buffers drew 2.41 mW, against 0.58 mW in release 1.4, and both causes lay in the flow's model.

One parasitic model
~~~~~~~~~~~~~~~~~~~

From placement on, the estimates take the cut resistance of the kit's technology LEF (``estimate_cut_resistance``),
as the extraction has since release 1.5. Placement, the tree builder, the balance, the spare join and hold
repair therefore see the vias that the extraction will see. On that model the ECO of release 1.6 padded no
leaf, where release 1.5's padded 379.

Repair on routed wires extracts once, with the slow corner's rules, and times both corners on that
extraction. Hold at fast was then read on 1.12 times the capacitance where the sign-off takes 0.88, which left
release 1.5's final layout at +0.008 ns in the flow. The ECO repairs hold a second time on the fast corner's
rules (``eco_fast_hold``).

The RC fit does not follow. The global route counts about 60% of the cuts that the router lays on the longest
nets, and at the LEF's 20 ohm a cut the missing ones outweigh the rest of the error, so no value per layer
brings the resistance share back (the record Release 1.6 trials).

Balance at the branch
~~~~~~~~~~~~~~~~~~~~~

The tree stage and the ECO walk each clock's tree from its root and delay the highest net whose sinks all lie
early of the target by one buffer beside its driver (``clock_balance_branches``). A net whose sinks are mixed is
passed down, and a leaf with early and late pins gets a buffer ahead of its early pins as before. The rules:

* the cells are buf_4 and buf_8;
* each pad goes in on trial and is timed on its own load; it comes out if a sink under it would pass the
  clock's latest sink, or if its loads' slew would pass the tree's bound;
* no branch pad at or above a net that carries an SRAM clock pin or a capture gate's clock input, so the
  offset groups keep their leaf pads and every SRAM its lead;
* a branch pad stands beside its branch's driver, and a branch point inside a mouth band (100 um west of the
  column at each channel) or over the column is padded lower.

Hanging the SRAMs on their taps after the balance made a capture group the latest sink, on the LEF's vias
0.16 ns after the sink that the balance had worked to, and left every leaf of registers alone outside the spare
window. The balance therefore runs a second time after the offsets (``clock_rebalance_after_offsets``).

Spare join
~~~~~~~~~~

The qualification rules of release 1.5 stand. Flops are assigned by regret rather than nearest pair first, and
a leaf that would qualify but for the window may be padded into it at the price of 400 um of wire for each pad
(``spare_clock_pad_wire``). After the second balance no pad was needed. The join writes every join, its wire
and the reason for each over 300 um to ``reports/4_cts_spare_joins.txt``.

Power projection
~~~~~~~~~~~~~~~~

At the tree stage ``make power-projection`` projects the workload power from release 1.5's 40.997 mW: less
its ECO's 1.03 mW of pads, plus the change in the tree stage's clock power (``make stage-power``), plus 2.7 uW for
each leaf that lies more than the ECO's target less 0.05 ns early, plus 0.03 uW for each um of join wire beyond
12,685 um. Above 40.15 mW the global route does not start. The stage power sets every clock gate's enable to its
rate and duty on the workload (a table from release 1.5's sign-off power run), since the default activity made
two placements of one netlist read 0.6 mW apart. On that basis release 1.5's tree stage reads 8.950 mW.

Release 1.7: CTRL.SEQ_REQUIRED as a metal-only ECO
--------------------------------------------------

Release 1.7 is release 1.6's base layers, every cell, spare and fill cell where release 1.6 placed it, with
``CTRL.SEQ_REQUIRED`` and reason ``NO_SEQUENCE`` made in the metal and via layers on the spare cells. With the
bit at 0 the block behaves as release 1.6. The RTL, model and bench changes were patches in
``eco/seq_required``, applied to a copy of release 1.6's sources. From release 1.8 they are in the committed
sources.

Place in the verdict order
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every term of the condition is a register output or a few gates from one in the check stage: the ``CTRL``
bit, the hit register, the selected bank's ``RECOVERY_EN`` (bit 58 of the capture registers through the bank
select), the header's sequence flag and the parser's reason. The hit register qualifies the entry bit, since the
capture register keeps the last hit's entry through a miss or a filter read-back. Taking the check after
``NO_STREAM`` and before ``OVERSIZE`` keeps it in the check stage, where a drop already stops the frame before
the meter and recovery. A check after the meter would have needed ``RECOVERY_EN`` carried through the
verdict's three-register delay line, with three more spare flops and their load muxes.

The reason bits
~~~~~~~~~~~~~~~

In release 1.6's netlist each reason bit 0 to 2 leaves one AND-OR, ``(check & NONE) | parser``, where
``check`` is the check stage's own bit and ``NONE`` the NOR of the parser's four reason bits. Bit 3 is the
parser's bit alone. Each bit is loaded by the NOR that tells the meter and recovery that the frame was kept and
by the verdict's delay line in channel R. The check's bits come through the SDU, port and gate checks and are
late (the worst path through them has +0.492 ns at slow on the flow's extraction), while the parser's bits and
``NONE`` come straight from registers.

The condition holds only where the parser's reason is ``NONE``, so it enters at the AND-ORs' early inputs:
bits 0 and 1 take the parser's bit ORed with the condition, bit 2 takes ``NONE`` cleared by it, and bit 3 is
ORed with it ahead of its two loads. With the condition set, the bits give 11 whatever the checks found. The
spare mix has no OR or AND, so each term is a NOR and inverter pair. The late path keeps its cells and wires;
only the load that the new gates put on the early nets changes it, and no cut after a bit's buffer is needed.

Cells and nets
~~~~~~~~~~~~~~

The edit list (``eco/seq_required/edit_list.txt``, written by the plan pass) takes 18 spares from three west
clusters next to the control unit and the check logic: the register and its load mux, four cells of read-back,
four of the condition and eight for the four reason bits. It touches 38 nets: 17 new ones, the old nets whose
pins move or whose driver changes, and the spare ties that lose an input. No cell is added, removed, moved or
resized; unused spare inputs stay on their ties. The long nets that the router must lay again (``RECOVERY_EN``
from the bank select in channel F, and bit 3 to the delay line in channel R) cross the west region's densest
rows, so the router may move up to two neighbours of each touched net: the sign-off's goal allows 114 nets
rerouted.

Timing and hold
~~~~~~~~~~~~~~~

Each late reason bit keeps at least 0.05 ns of setup at slow on the extracted route, judged by
``make eco-seq-required-timing`` on release 1.6's and release 1.7's layouts with the same points, one corner a
session. The write path into the new register, from the write data register through the spare mux, is timed
for hold at fast and keeps the flow's margin of 0.05 ns; a shortfall would be padded with spare buffers. Repair
on routed wires is not run, since it would add cells.

Release 1.8: both grades laid out again
---------------------------------------

Release 1.8 lays out both grades again, inside release 1.1's abstract, with two changes to what releases 1.6,
1.7 and 1.2 delivered.

* The local time follows the rule of section Flow meter, which also pulls back a local time that ran ahead of
  the arrival times. It changes one comparison in the control unit, the same in both grades.
* Both grades keep to the qualified cell subset in synthesis and every repair. Hold repair takes buffers, and
  the tie tree and the spare flops take drives of the subset.

The 135 MHz grade is built from the committed sources, which hold ``CTRL.SEQ_REQUIRED``, so its function is
release 1.7's. The 115 MHz part is built from a copy with the grade's patches taken out (``release/1_7``,
``release/1_4`` and ``release/1_3``), so its function is release 1.2's. Its settings (``flow/meuse_psfp_115``)
are release 1.2's with the sign-off's RC in the flow's timing, as the grade has had since release 1.3.

The goals of area and power were planned on the weakest drives and on delay cells for hold, which the subset
keeps out, so we expect both grades to miss their area goals by about 7% and the grade its power goal by about
2%. On the grade's first layout of this release the flops grew by 1.8 um2 each (``sdfrbpq_2`` against
``sdfrbpq_1``), hold repair took 2,604 buffers where release 1.6 took 1,136 cells, and the cells took 703,835 um2
and 41.05 mW (record Release 1.8).


Release 1.9: the recovery sweep after a pull-back
-------------------------------------------------

Release 1.9 added the condition ``i < 2^14 - 32`` to the recovery sweep (section Sequence recovery), one AND of
the idle time's nine upper bits, in both grades. The idle time was then taken against the local time.

Release 1.10: recovery on the elapsed time
------------------------------------------

Release 1.10 moves recovery from the local time to the elapsed time in both grades (section Sequence
recovery). The control unit gains the 38-bit elapsed time, counted like the local time but never loaded, and
the recovery unit takes its bits 29:16 where it took the local time's, for the stamp and for the sweep. The
local time keeps its rule and serves the meter sweep alone. Both grades are laid out again from synthesis,
with release 1.9's settings, abstract and the patches that make the 115 MHz part, and one change to the flow
that both share: a clock tree buffer joins only a channel region that it stands in (``flow/lib/region_join.tcl``).
