Meuse-PSFP interface
====================

This is what the ports and registers of ``meuse_psfp`` do, given fully
enough to build a checker from. The function behind them (parser, lookup,
filter, meter, recovery) is defined in the implementation plan
(sections Header parser to Output and priority).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz (the 115 MHz part) or 135 MHz (the 135 MHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - header beat valid
   * - ``hdr_ready``
     - out
     - 1
     - ``clk``
     - header beat accepted when both are 1
   * - ``hdr_last``
     - in
     - 1
     - ``clk``
     - second (last) beat of a header
   * - ``hdr_data``
     - in
     - 256
     - ``clk``
     - 32 header bytes, byte ``k`` in bits ``8k+7:8k``
   * - ``hdr_port``
     - in
     - 5
     - ``clk``
     - ingress port 0 to 17, with the first beat
   * - ``hdr_length``
     - in
     - 14
     - ``clk``
     - frame length in bytes, with the first beat
   * - ``hdr_timestamp``
     - in
     - 32
     - ``clk``
     - arrival time in ns, with the first beat
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result descriptor valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - descriptor taken when both are 1
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result descriptor
   * - ``gate_state``
     - in
     - 64
     - ``clk``
     - gate open (1) per gate, from the time-aware scheduler
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_clk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     -
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_clk``
     - must be 4'b1111 on writes
   * - ``apb_pprot``
     - in
     - 3
     - ``apb_clk``
     - ignored
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     -
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     -
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     -
     - chain inputs, eight on ``clk`` then one on ``apb_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs, 0 while ``scan_en`` is 0

Header bus
----------

A header is two beats. The first has ``hdr_last`` at 0 and carries bytes 0 to
31 with the sideband, the second has ``hdr_last`` at 1 and carries bytes 32 to
63. The arbiter may leave gaps between beats and between headers. The
sideband is ignored on second beats.

* A beat with ``hdr_last`` at 1 where a first beat is expected is discarded
  without a descriptor and counted in ``HDR_DISCARDS``.
* A second beat with ``hdr_last`` at 0 ends the header, which gets the reason
  ``MALFORMED``. Beats after it are discarded, up to and including the next
  one with ``hdr_last`` at 1. These are not counted.

``hdr_ready`` is 0 while ``rst_n`` is asserted and while the tables are
cleared, and rises 1,027 ``clk`` cycles after ``rst_n`` is released. After
that it is 1 while the output FIFO has credit for one more header. The input
stage holds one whole header and the first beat of the next, and the whole
header is always launched before that next header's second beat arrives.

Result descriptor
-----------------

One descriptor is returned for each header that was not discarded, in
arrival order. ``res_data`` holds still while ``res_valid`` is 1 and
``res_ready`` is 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 9:0
     - ``STREAM_ID``
     - ``{way, index}`` of the matching entry, 0 when ``HIT`` is 0
   * - 10
     - ``HIT``
     - a way matched
   * - 11
     - ``DROP``
     - 1 when ``REASON`` is not 0
   * - 15:12
     - ``REASON``
     - drop reason (plan, Verdict order)
   * - 18:16
     - ``PRIORITY``
     - internal priority
   * - 19
     - ``YELLOW``
     - the meter coloured the frame yellow and ``DROP_YELLOW`` is 0, whatever
       recovery then decided
   * - 24:20
     - ``PORT``
     - ``hdr_port``
   * - 25
     - ``SEQ_VALID``
     - an R-tag or HSR tag was found
   * - 41:26
     - ``SEQ``
     - its sequence number, else 0
   * - 55:42
     - ``LENGTH``
     - ``hdr_length``
   * - 63:56
     - reserved
     - 0

With ``res_ready`` held at 1 and no reset, each descriptor is transferred at
most 18 ``clk`` cycles after the first beat of its header when its two beats
come back to back. A gap between the beats adds to this. Headers offered back
to back are accepted at one every two cycles.

Gate vector
-----------

``gate_state`` is sampled once for each frame, in its check stage, 7 or 8
cycles after its second beat (8 or 9 after the first when the beats are
adjacent), or later while the header waits for room in the output FIFO.

APB register map
----------------

Each transfer takes at least one wait state. Transfers to the registers and
tables go through the core's clock domain and take about 10 ``apb_clk``
cycles. An access to the meter state or recovery tables also waits for an
idle slot. Every register is in the core, where ``rst_n`` resets it and
``apb_rst_n`` leaves it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x50534650
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``UNKNOWN_DROP``, bit 1 ``KEY_INNER``, bit 2 ``GATE_OPEN``
       (new in release 1.1, in the RTL from release 1.2), bit 3
       ``SEQ_REQUIRED`` (the 135 MHz grade from release 1.7)
   * - 0x0008
     - ``HDR_DISCARDS``
     - RO
     - 0
     - bits 15:0, beats discarded at a first-beat position, saturating. A read
       returns the count at one ``clk`` edge during the transfer.
   * - 0x000C
     - ``CYCLE_NS``
     - RW
     - 0x8B2
     - bits 11:0, ``clk`` period in ns with 8 fraction bits; the 135 MHz grade needs
       0x768 written before traffic
   * - 0x0010
     - ``REC_TIMEOUT``
     - RW
     - 0x600
     - bits 12:0, recovery timeout in units of 65.536 us; 0 is off
   * - 0x0014
     - ``TAG0``
     - RW
     - 0
     - bits 15:0 ``TPID``, bits 18:16 ``LEN``, bit 31 ``EN``
   * - 0x0018
     - ``TAG1``
     - RW
     - 0
     - as ``TAG0``
   * - 0x2000 to 0x3FFF
     - stream ways
     - table
     -
     - entry at ``0x2000 + 8 * stream ID``
   * - 0x4000 to 0x5FFF
     - filter
     - table
     -
     - entry at ``0x4000 + 8 * stream ID``
   * - 0x6000 to 0x6FFF
     - meter configuration
     - table
     -
     - entry at ``0x6000 + 8 * handle``
   * - 0x8000 to 0x8FFF
     - meter state
     - table
     -
     - entry at ``0x8000 + 8 * handle``
   * - 0xA000 to 0xAFFF
     - recovery state
     - table
     -
     - entry at ``0xA000 + 8 * handle``

While ``CTRL.GATE_OPEN`` is 1, no frame is dropped with reason ``GATE``,
whatever ``gate_state`` and the stream's ``GATE`` and ``GATE_EN`` say. Every
other check, and the verdict order, stay as they are. The bit lets frames of
gated streams through before the time-aware scheduler drives ``gate_state``.
It is new in release 1.1, where it was added to release 1.0's layout as an
ECO; from release 1.2 on it is part of the RTL. In release 1.0 bit 2 reads
as 0.

While ``CTRL.SEQ_REQUIRED`` is 1, a frame whose stream matched with
``RECOVERY_EN`` set in its filter entry and that carries no R-tag or HSR tag
(``SEQ_VALID`` would be 0) is dropped with reason ``NO_SEQUENCE``, code 11. In
the verdict order it comes after ``NO_STREAM`` and before ``OVERSIZE``:
``MALFORMED``, ``TRUNCATED`` and ``NO_STREAM`` still win, and ``OVERSIZE``,
``PORT`` and ``GATE`` give way to it. A frame whose stream did not match
(``HIT`` 0) is never dropped for it, whatever the filter entry read last, and
neither is a tagged frame or a frame of a stream without ``RECOVERY_EN``.
Like any drop in the check stage, the frame changes no meter or recovery
state and is no forwarding source for recovery. Its descriptor carries its
stream ID, ``HIT`` 1 and its priority as a passing frame's would, ``DROP`` 1,
``REASON`` 11, ``SEQ_VALID`` 0, ``SEQ`` 0 and ``YELLOW`` 0. With the bit at 0
the block behaves exactly as without it. Like the other ``CTRL`` bits it
resets to 0 and reads back as written. It is in the 135 MHz grade from release
1.7, added to release 1.6's layout as a metal-only ECO, and in the RTL from
release 1.8. In the 115 MHz part, and in the grade before release 1.7, bit 3
reads as 0 and ignores writes.

Register bits not listed read as 0 and ignore writes. Every other address
answers with ``apb_pslverr``, and so does a write to ``ID`` or
``HDR_DISCARDS``.

Table entries
-------------

Address bit 2 selects the word: 0 for bits 31:0 of the entry, 1 for bits
63:32. The core keeps a write staging register and a separate read staging
register. Reads ignore ``apb_pstrb``.

* Write, lower word: the data goes into the write staging register, which is
  then valid. No table changes.
* Write, upper word: the entry becomes ``{pwdata, staged lower word}``. This is
  refused with ``apb_pslverr`` and no effect if no lower word has been staged
  since the last core reset. The staged word stays valid, so several entries
  can share it.
* Read, lower word: the whole entry is fetched into the read staging register,
  and its bits 31:0 are returned.
* Read, upper word: bits 63:32 of the read staging register are returned. No
  table is read. The register is 0 after a core reset.

The response to a table write comes after the entry is written (ways,
filter, meter configuration) or after the access token has passed the update
stage (meter state, recovery).

Every transfer with ``apb_pstrb`` other than 4'b1111 on a write is refused with
``apb_pslverr`` and no effect. While the core is in reset or clearing, every
transfer is answered with ``apb_pslverr`` after at most three wait states and
has no effect. A transfer that starts within one ``apb_clk`` cycle after
``hdr_ready`` rises may still be refused.

``apb_pready`` is high in the last cycle of each transfer's access phase and
low in every other cycle, and ``apb_pslverr`` is never high without it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A frame and an APB write on one way, filter or meter configuration entry
     - The write takes effect at one clock edge and frames read the entry
       whole. A frame launched after that edge uses the new entry and one
       launched before uses the old one. Every header whose first beat is
       accepted after the write's response uses the new entry. For a frame
       in flight during the transfer the order is free.
   * - A frame and an APB access on one meter state or recovery entry
     - Ordered by slot. The access token takes the next idle slot, so frames
       launched before it are applied first and frames launched after it see
       what it wrote. A read returns the entry as the frames launched before
       the token left it.
   * - A frame and a write of ``CTRL.GATE_OPEN`` (new in release 1.1, in the RTL from release 1.2)
     - The bit changes at one ``clk`` edge during the transfer, and each
       frame is judged with the value that it holds in the frame's check
       stage (section Gate vector). A header whose check stage ends before
       the transfer's setup phase is judged with the old value, and one whose
       first beat is accepted after the write's response with the new value.
       For a header in between the outcome is free, but frames see the change
       in arrival order: after one frame has been judged with the new value,
       every later frame is too.
   * - A frame and a write of ``CTRL.SEQ_REQUIRED`` (the 135 MHz grade from release 1.7)
     - As for ``CTRL.GATE_OPEN``: the bit changes at one ``clk`` edge during
       the transfer, and each frame is judged with the value that it holds in
       the frame's check stage. A header whose check stage ends before the
       transfer's setup phase is judged with the old value, and one whose
       first beat is accepted after the write's response with the new value.
       For a header in between the outcome is free, but frames see the change
       in arrival order.
   * - A frame and a write of ``CTRL.KEY_INNER`` or ``CTRL.UNKNOWN_DROP``
     - For a header in flight during the transfer the outcome is free, and
       each bit changes at its own point in arrival order. Every header whose
       first beat is accepted after the response uses the new value.
   * - A frame and a write of ``TAG0`` or ``TAG1``
     - A header in flight during the transfer may be parsed with the old value
       at some tag positions and the new one at others. Every header whose
       first beat is accepted after the response uses the new value.
   * - Two frames on one meter or recovery function
     - Applied in launch order, which is arrival order. Each sees the state
       that the previous one left, including back to back in consecutive
       slots.
   * - The sweep and a frame on one entry
     - Ordered by slot like an access.
   * - An APB access during clearing
     - Answered with ``apb_pslverr`` after at most three wait states, no
       effect.
   * - Two APB transfers
     - APB has one transfer at a time; each completes before the next starts.
   * - ``apb_rst_n`` during a transfer
     - The transfer ends with the reset. An access that has not reached its
       table is abandoned and one that has is finished, so a table write is
       done whole or not at all. The first transfer after the reset is served
       normally.
   * - ``rst_n`` during a transfer
     - The core abandons the access and its tables are cleared. The APB side
       answers the transfer with ``apb_pslverr`` and, until clearing ends,
       every later transfer too. The write staging register is no longer
       valid, so an upper-word write before a new lower word gets
       ``apb_pslverr``.
   * - ``rst_n`` during a header
     - Headers accepted before the reset get no descriptor. A second beat
       still offered after the reset is discarded as a first-beat position
       with ``hdr_last`` set. After the reset a beat without ``hdr_last`` is a
       first beat, whatever it was before. The rest of a malformed run that
       the reset cut therefore forms one more header with a descriptor,
       unless that rest is a single beat with ``hdr_last``. The header is
       ``MALFORMED`` when the rest holds two or more beats without
       ``hdr_last``, and the beats after its second beat are then discarded
       without being counted.
   * - Both resets
     - Each acts as alone. An APB transfer that starts after ``apb_rst_n``
       releases and before the core is ready gets ``apb_pslverr`` after at
       most three wait states.

Resets
------

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``apb_rst_n``
for at least 4 ``apb_clk`` cycles. Either may be asserted at any time,
alone or together, and released in either order. No port accepts a
transfer while the logic behind it is in reset: ``hdr_ready`` and
``res_valid`` are 0 while ``rst_n`` is asserted, and ``apb_pready`` is 0 while
``apb_rst_n`` is asserted.
