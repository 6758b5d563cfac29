Meuse-PSFP verification
=======================

The testbench ``meuse_psfp_tb`` drives ``meuse_psfp`` through its ports alone
and compares every result descriptor and every APB response with a reference
model. We wrote the model from the implementation plan and the interface
specification, not from the RTL, so the two are independent readings of the
same documents. The design is instantiated once as ``dut`` with its default
``PARSE_BYTES`` of 64, and the bench never looks inside it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/psfp_ref_pkg.sv``
     - reference model: parser, CRC-8 hashes, lookup, filter, meter,
       recovery, sweep, verdict order, descriptor, registers and staging
   * - ``tb/psfp_tb_pkg.sv``
     - stimulus: random numbers, header bytes, streams and the traffic mix
   * - ``tb/meuse_psfp_tb.sv``
     - top level: clocks, drivers, monitors, scoreboard and the runs

Running
-------

Each run is chosen with ``+test=NAME`` and may take ``+seed=N``. The clock
period comes from ``+period_ns`` (8.695 by default) and ``apb_clk`` runs at
20 ns with an unrelated phase. A run ends with ``BENCH PASS``, or prints
``BENCH FAIL`` with the reason and calls ``$error``. Every run prints
``FIGURE latency_cycles``, and the throughput runs print
``FIGURE cycles_per_header``. ``+trace_apb`` lists every APB transfer.

The bench builds with ``verilator --binary --timing`` and runs in the
four-state simulator as well. The kit clock gate needs a model in Verilator.
A behavioural latch that is transparent while ``CLK`` is low and an AND gate
serves for local runs, and the sign-off supplies its own.

Every run but ``reset_min`` holds both resets inactive for four APB cycles
at power-on and then asserts them, as a simulation of the chip may start.
A two-state simulator needs this as well, because it starts every flop and
net at a value, so the synchronized reset nets have no X-to-0 edge at time
0, and flops with an asynchronous reset whose clock is gated off during
reset would keep their start value. The ``reset_min`` run starts in reset
from its random state.

Reference model
---------------

The model is frame level. Given a header (its 64 bytes, port, length and
timestamp), the gate bit sampled for it and the tables, it returns the
descriptor and updates the meter and recovery state in arrival order. The
meter follows the plan exactly: ``refill = floor((f + CIR * d) / 2^20)`` with
``f = (CIR * LAST) mod 2^20``, ``d`` taken as signed, no refill for
``d <= 0``, full buckets for ``d >= 2^30`` or ``FULL``, and coupling through
the clamp. Recovery implements take-any, the 32-frame window, duplicates and
rogues. The APB view covers the register map, the write and read staging
registers and every ``apb_pslverr`` case.

Two things are not frame level, and the bench bounds them instead.

* The local time and the elapsed time are estimated in the bench. Both
  advance by ``CYCLE_NS`` every cycle from the third edge after ``rst_n`` is
  released. The local time estimate loads a header's timestamp at its second
  beat, one or two cycles before the real launch. The first header after a
  core reset loads it, and a later one loads it unless its timestamp lies 0
  to 2^20 - 1 ns behind, as the implementation plan, section Flow meter,
  states for the local time. The elapsed time estimate is never loaded, and
  it takes a ``CYCLE_NS`` write at the APB response, a few cycles after the
  block does. ``ACCEPT_TIME`` comes from the elapsed time and is compared
  within one unit of 65.536 us, and exactly after the bursts of the
  ``recovery`` run.
* The sweep visits one entry per idle slot, and the bench cannot see which.
  A run that relies on it stops all traffic and accesses for 2,300 cycles
  (more than 1,100 idle slots) and then applies the sweep to every entry in
  the model. The model's recovery sweep takes an
  age (elapsed time bits 29:16 less ``ACCEPT_TIME``, modulo 2^14) of
  2^14 - 32 or more as a lead, which only a table write stores, and does
  not time it out, as the RTL does. A recovery entry's condition therefore has two edges, the
  timeout and a lead of 32 units. Each entry must stay on one side of its
  sweep condition for the whole wait, with one unit of margin on
  ``ACCEPT_TIME`` at either edge (the condition is tried one unit before
  the wait and one unit after it), or the run fails as a stimulus fault.
  Between such waits the bench scans the tables, trying recovery entries one
  unit either side of the estimate, and a frame or read that meets an entry
  the sweep could have changed also fails as a stimulus fault. One wait in
  the ``sweep`` run keeps APB transfers going instead: register reads and
  writes, which leave every slot to the sweep, and reads of meter 0's
  state, which take about 25 of the 1,150 slots and leave well over 1,024.

Scoreboard
----------

Headers are recorded as the input monitor sees their beats, with the same
first-beat, second-beat and discard states as the input stage, so discarded
beats are counted in the model's ``HDR_DISCARDS``. Each descriptor is
matched with the oldest header outstanding and only then applied to the
model, which keeps the order of arrival.

* The gate bit is accumulated over a window. For a header whose beats came
  back to back with ``res_ready`` high for 32 cycles before it, the window is
  7 to 11 cycles after the first beat, otherwise from then until the
  descriptor. If the bit changed inside the window, the descriptor decides
  which value was sampled, and any other field must still match.
* Way, filter and meter configuration writes, and writes of ``CTRL``,
  ``TAG0`` and ``TAG1``, take effect in the model at their response. The
  stimulus must not have a header on the written entry in flight or leaving
  during the transfer. The bench checks this and fails as a stimulus fault
  otherwise.
* A meter state or recovery read may land between any of the headers in
  flight during its transfer. The bench waits until all headers accepted
  before the response have left and accepts any state the entry held between
  them. The upper-word read must then match one of the candidates that agree
  with the lower word.
* A state access pinned to the only idle slot in a back-to-back stream must
  land exactly there. The frame after the slot sees what a write wrote, and
  a read returns the state after the frame before the slot.
* A transfer cut by ``apb_rst_n`` leaves its target old or new. The next
  read of that target decides, and the model follows.
* The two words of a table entry are queued together, and half of the time
  the second follows on the bus without an idle cycle, with ``apb_psel``
  held high.
* A transfer that meets a core reset must end in ``apb_pslverr``, except one
  answered within 120 ns of the reset. A transfer that starts while the core
  is not ready must end in ``apb_pslverr`` within 8 APB cycles, except one
  that starts within 100 ns of the core becoming ready.

The following rules are checked in every run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - descriptors in arrival order, one per header not discarded
     - scoreboard, and no descriptor without a header outstanding
   * - ``res_data`` holds while stalled
     - ``res_valid`` stays 1 and ``res_data`` unchanged after a cycle with
       ``res_ready`` low
   * - latency at most 18 cycles
     - first-beat transfer to descriptor transfer, for headers sent back to
       back with ``res_ready`` high from 32 cycles before
   * - ``hdr_ready`` and ``res_valid`` 0 in core reset
     - at every edge and 10 ps after ``rst_n`` falls
   * - clearing takes 512 slots
     - ``hdr_ready`` stays 0 for 1,024 cycles after release and rises by
       1,088
   * - room in the input stage
     - ``hdr_ready`` may not stay 0 for three cycles with a beat offered and
       six or fewer headers outstanding
   * - ``apb_pready`` 0 in APB reset
     - at every APB edge and 10 ps after ``apb_rst_n`` falls
   * - at least one wait state
     - ``apb_pready`` is 0 at the first access edge of every transfer
   * - no unknown response bits
     - ``apb_pslverr`` always, ``apb_prdata`` on reads without error
   * - scan outputs idle
     - ``scan_out`` is 0 while ``scan_en`` is 0
   * - watchdog
     - 20 ms of simulated time per run, 6,000 APB cycles per transfer,
       20,000 cycles for a state read to resolve

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks besides the scoreboard
   * - ``workload``
     - 88 streams over 48 meters and 64 recovery functions, with 24 talkers
       sending both copies on two paths, same-stream bursts, late copies,
       losses, restarts, unknown keys and programmable tags. 4,000 headers
       back to back while ways, filters and meter configuration are read and
       loaded, then 1,500 headers with gaps, malformed headers and state
       table reads and writes
     - ``cycles_per_header`` at most 2.0 over the back-to-back part, final
       read-back of every meter state and recovery entry in use
   * - ``backpressure``
     - the same mix on fewer streams with ``res_ready`` held low for 200 to
       3,000 cycles, toggled every cycle, or low for up to 8 cycles, with
       gate bits toggling and junk on the idle header bus
     - 10 to 12 headers and one first beat taken while ``res_ready`` is low,
       state reads resolved across long stalls
   * - ``apb_load``
     - 1,500 headers back to back with way, filter and meter configuration
       loads, then a meter state read during 300 back-to-back headers, then
       2,000 headers with an idle slot every 16, with state reads and writes
       and loads of new streams used at once
     - ``cycles_per_header`` at most 2.0, the state read not answered while
       every slot is full, every state access within 200 APB cycles
   * - ``apb``
     - every register, every entry of the nine tables after reset and at
       the end, unmapped addresses, bad strobes, address bits 1:0, first and last
       entries of every table, shared staged words, a lower read between the
       two staging writes, 65,540 lone last beats, ``CYCLE_NS`` at its
       maximum
     - reset values, cleared tables, no stray table writes, masks,
       ``apb_pslverr`` cases, staging rules (also across state table
       writes), ``HDR_DISCARDS`` counting and saturating, local time speed
       through ``ACCEPT_TIME``
   * - ``resets``
     - each reset alone in traffic with a transfer in the first APB cycle
       after it, a core reset between the two beats of a header and between
       the two staging writes, core resets during transfers, both resets with
       either released first, then twelve core resets each followed by
       writes and reads of ``REC_TIMEOUT`` back to back across the end of
       clearing, with the start moved by one APB cycle each time
     - ``apb_pslverr`` while the core is not ready, the cut header's second
       beat counted in ``HDR_DISCARDS``, the upper staging write refused,
       no hang with ``apb_rst_n`` released first, refused writes without
       effect and every served transfer answered with its own response
   * - ``reset_min``
     - both resets at minimum length from a random start (the run adds
       ``+verilator+rand+reset+2``), each alone at minimum length in traffic,
       ``apb_rst_n`` at every cycle offset 0 to 15 of five kinds of transfer
     - every seventh entry of each table cleared after the random start, the
       first transfer after each cut served normally, cut writes done whole
       or not at all
   * - ``parser``
     - directed headers for every tag type and order, programmable tags,
       six and seven tags, the parse window, malformed headers with gaps,
       two ways holding one key, ``KEY_INNER``, ``UNKNOWN_DROP``, gate,
       port mask and ports 18 to 31, ``MAX_SDU``, sequence wrap, every tag
       type at every even offset from 12 to 62 with a VLAN tag behind it,
       three and four VLAN tags shifted across the beat boundary, and 7,200
       random tag chains under random ``TAG0``, ``TAG1`` and ``KEY_INNER``
     - that the model reaches each intended verdict
   * - ``meter``
     - back-to-back frames at the CIR boundary and one LSB either side, a
       10 Mb/s meter with frames 40 ns apart, coupling and ``DROP_YELLOW``,
       copies in consecutive slots, a red copy before a green one on the same
       recovery function, ``d`` just under and at 2^30, three sets of eight
       random meters (rates of 0, 1 and the maximum, sizes of 0, 1 and 511)
       under steps of 0 and 1 ns, reordered frames and long gaps that
       saturate the refill, a shared meter with reordered timestamps across
       the 2^32 wrap, a core reset with timestamps near 0x90000000 and idle
       gaps after it, then two excess-only meters (EIR 0x1FFFFE and
       0x0F5555, ``CBS`` 0) drained on a 2^19 ns grid and sent the exact
       excess refill and one byte more
     - colour sequences as planned, refill of the slow meter, policing after
       the reset, the excess refill exact to the byte and the state read
       back
   * - ``recovery``
     - window edges at 31 and 32, frames without a sequence number, both
       paths losing 40 frames, a talker restart at 0, ``REC_TIMEOUT`` of 3
       with the local time moved by headers of another stream, ``REC_TIMEOUT``
       of 0, a copy dropped by its port
     - rogue before the timeout, accepted after it, recovery entries read
       back
   * - ``sweep``
     - three drained meters, the local time moved 1.25 x 2^30 ns and then
       past 2^31 ns after their ``LAST`` in steps under 2^31, with idle waits,
       then meters 16 to 511 written with ``FULL`` at 0 and made sweepable
       by one header, with register and meter state transfers running
       through the whole wait, then moved past 2^31 ns before the read-back
     - ``FULL`` set only where ``LAST`` is 2^30 to 2^31 ns old, idle meters
       full at their next frame, ``FULL`` on all 496 written meters after
       the wait
   * - ``murphi``
     - the cases of the protocol models: a late copy after its entry timed
       out, frames on two handles one to four slots apart, meter state and
       recovery reads and writes pinned to one idle slot between frames
     - late copy accepted again as the recovery rules say, forwarding
       results, the pinned access ordered by slot

The ECO of release 1.1 (``eco/gate_open``) patches the bench with the rest of the sources. The model gets
``CTRL.GATE_OPEN``, and a twelfth run, ``gate_open``, covers the bit. The other runs are unchanged and give the
same summaries on the patched RTL, except that ``apb`` now expects bit 2 of its random ``CTRL`` writes back.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks besides the scoreboard
   * - ``gate_open``
     - ``gate_state`` all zeros and every random stream gated: 500 frames
       under each ``CTRL`` value 4, 0, 5 and 1; 1,500 headers with about 100
       writes of the bit, some back to back; one write against three
       back-to-back headers whose first beat moves by one cycle in each of
       64 rounds, both ways; ``apb_rst_n`` alone, writes cut by it, ``rst_n``
       alone and both resets; 600 back-to-back headers of one gated stream
       through a meter and recovery
     - frames reach every later reason with the bit set and drop as
       ``GATE`` without it; a frame whose check stage ended before a write's
       setup phase has the old value, one whose first beat came after the
       response the new one, and inside the window values appear in arrival
       order; the first ``CTRL`` read after each reset; at most 2.0 cycles
       per header and 18 cycles of latency with the bit set

The run failed on its first frame on the unpatched RTL and on the patched RTL without the gate term, and it
caught four other faults made for the purpose (the bit kept through ``rst_n``, bit 2 missing from the
read-back, the bit applied 18 cycles late, and late for odd stream IDs only). A delay of 10 cycles passes, as
the interface rule allows. The check stage is taken to end 9 edges after a header's second beat, which is
exact for the run's headers, whose beats come back to back. The default mutant draw on the patched RTL leaves
the same two survivors as on the frozen RTL, and none of its mutants fell on the new logic, so the faults
above are what cover it. Verilator ran both calls of an if-else that set one variable from two function calls,
so the run returns its result through an output argument. The older parts of the bench were not searched for
the same construct.

From release 1.2 to release 1.7 the bench was locked as it stood after that run was added, and the RTL holds
``GATE_OPEN`` itself. Release 1.8 adds the ``local_time`` part and the mended local-time rule to the bench's
estimate (section Local time after a cut malformed run). Release 1.9 adds the ``pull_back`` part and the
recovery sweep's lead window to the model (section Local time pulled back under an accepted frame). Release
1.10 adds the ``stall_pull_back`` part and the elapsed time to the bench's estimates and the model (section
Local time pulled back by a stall of res_ready).

Release 1.2 changes one thing that the bench sees only through power: the meter and recovery sweeps write an
entry back only when they set ``FULL`` or ``TAKE_ANY`` (the plan, Flow meter). A sweep that sets neither would
store the word that the table already holds, since any older write-back to that entry has landed before the
sweep's own, and nothing else writes those tables. The 12 bench runs pass on the changed RTL and in gate
simulation of its synthesized and final netlists (the sign-off of the record Release 1.2). A probe around the
bench, built once outside the project and not kept, compared each skipped write-back with the SRAM's word in
all 12 runs and found no difference in 194,023 skipped sweeps of the ``apb`` run and none elsewhere. The
default mutant draw on the changed RTL is in the record Release 1.2.

Assertions
----------

The RTL holds 24 concurrent assertions on pipeline and handshake
invariants, in the modules below. Each is clocked by its domain's clock and
disabled while that domain's synchronized reset is asserted or unknown.

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Assertions
   * - ``psfp_hdr_in``
     - ``clk``
     - 5
   * - ``psfp_parser``
     - ``clk``
     - 2
   * - ``psfp_stream_lookup``
     - ``clk``
     - 3
   * - ``psfp_filter``
     - ``clk``
     - 3
   * - ``psfp_verdict``
     - ``clk``
     - 2
   * - ``psfp_ctrl``
     - ``clk``
     - 6
   * - ``psfp_apb``
     - ``apb_clk``
     - 3

A simulation that starts with the resets inactive or unknown runs on
unknown state until the first reset. With the reset pin high or unknown,
the synchronizers still release their reset nets two clock edges after
power-on, so the reset alone does not keep the assertions quiet. They also
wait for the first reset. Each of these modules covers its reset at a clock
edge, and the cover's action sets a flag, ``reset_seen``, which a
four-state simulator holds unknown until then. An assertion is disabled
while the flag is unknown. A two-state simulator
starts the flag at a value, so there the assertions run from time 0, as
before.

The flag and the covers are assertion code and build nothing. Synthesis
and the equivalence reference read the RTL with assertion code dropped
whole, because the synthesis reader refuses to build an assertion whose
action writes a variable. ``make synth`` on the changed sources gave a
netlist identical byte for byte to the one of the RTL before the change
(28,265 cells, same SHA-256), with identical stage hints.

Two limits follow from this scheme.

* A four-state run with cover statements switched off never sets the flag,
  and then checks no assertion at all.
* An assertion stays off while a reset is unknown, also after the first
  reset.

Four-state reset run
--------------------

The project's own reset check (``make check-reset``) runs the testbench
``reset_x_tb`` in the four-state simulator on the RTL and on the
synthesized netlist. Each view runs twice, once with both resets high from
time 0 and once with them unknown (the ``_unknown`` runs). In both, the
clocks run from time 0 and each reset is asserted after 16 cycles of its
clock, held for its minimum length of four cycles and released. The run
then passes 24 untagged headers, with random backpressure on the result
port, and a few APB reads and writes. It fails on any of the following:

* ``hdr_ready``, ``res_valid``, ``scan_out``, ``apb_pready`` or
  ``apb_pslverr`` unknown after its domain's release,
* ``scan_out`` not 0 at any time, with ``scan_en`` held at 0,
* ``hdr_ready`` or ``res_valid`` not 0 while ``rst_n`` is asserted, or
  ``apb_pready`` not 0 while ``apb_rst_n`` is asserted,
* ``res_data`` unknown with ``res_valid`` high, or ``apb_prdata`` unknown
  in a read without error,
* a wrong answer to the read during clearing, the ID read, the ``CTRL``
  write or the reads of meter state entry 0 after clearing,
* ``hdr_ready`` never rising, or fewer than 24 results within 4,000 cycles
  after the release,
* any failed assertion, before the first reset or after it.

Unknown outputs before the first reset are allowed. Two bad inputs in
``tests/cases`` are each a patch of a copy of the RTL, and each has its
target, which passes only where the check ran to its verdict and failed.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Must show
   * - ``make check-reset-bad``
     - the verdict FIFO's ``count`` without its reset
     - the run fails in both starts
   * - ``make check-reset-assertion-bad``
     - the output FIFO credit reset to 11, one more than the FIFO holds
     - an assertion of the patched file fails after the first reset, and
       none fails before it, in both starts

We ran the three targets on the sources of this change, and all three
passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``check-reset``
     - PASS in all four runs, no failed assertion, outputs known from the
       assertion of ``rst_n`` on, ``hdr_ready`` 1,027 cycles and the first
       result 1,043 cycles after the release, 24 results
   * - ``check-reset-bad``
     - caught, 4,005 failures in each run
   * - ``check-reset-assertion-bad``
     - caught, 3,866 failures of the credit assertion of ``psfp_hdr_in`` in
       each run, the first at 186.964 ns, on the clock edge at which the
       core's synchronized reset rises. The run's own checks pass on this RTL.

For comparison we ran the same testbench once by hand on the RTL before
the change, whose assertions were disabled by the reset alone. Both starts
failed with 67 assertion failures, all before the first reset, in
``psfp_hdr_in``, ``psfp_stream_lookup`` and ``psfp_filter``. The bench,
started out of reset on that RTL in the four-state simulator, gave 36
failures in each of its runs but ``reset_min``. On the changed RTL all 11
runs pass there with none.

The sign-off's function checks pass on the changed sources. Design, bench
and coverage were run together (``--only design,bench,coverage``), with
coverage at 99.8% of lines and 99.4% of branches, and the mutant check was
run on its own (``--only mutants``). It catches 27 of 30 mutants overall and
20 of 20 in control logic, with the three survivors listed under Surviving
mutants.

Readings of the specification
-----------------------------

Where the documents leave a choice, we took the reading below and kept the
check.

* ``YELLOW`` is set for a frame that passed its meter as yellow, also when
  recovery drops it afterwards. A frame dropped as ``METER_YELLOW`` has it
  clear.
* ``PORT`` and ``LENGTH`` come from the sideband for every header, malformed
  and truncated ones included.
* The clamp of step 3 is applied even without refill. The runs avoid states
  where this matters, a bucket above its size, because the plan can be read
  either way there.

The documents now settle these readings, and the checks follow them:

* the excess bucket of a frame dropped as ``METER_YELLOW`` (the
  implementation plan, section Flow meter),
* ``STREAM_ID`` without a hit (the interface specification, section Result
  descriptor),
* the local time after a core reset (the implementation plan, section Flow
  meter),
* the resets of the registers (the interface specification, section APB
  register map),
* the latency limit when the beats have a gap between them (the interface
  specification, section Result descriptor).

Scan test
---------

The bench above holds ``scan_mode`` and ``scan_en`` at 0, so the scan chains
are tested on the stitched netlist instead. The netlist is written from a
stage's database (``SCAN_STAGE``, ``3_place`` by default, ``6_final`` for the
routed block) and simulated four-state with the cell functions from the
kit's typical Liberty, the clock gate model in ``tests/`` and the kit's
functional SRAM models. ``make check-scan`` shifts patterns through every
chain and measures its length. ``make check-scan-capture`` runs whole scan
patterns:

* The chains are traced in the netlist, and each flop's clock is followed
  back to its port through buffers and clock gates. A chain that mixes
  clocks, an inverted clock or any other cell on a clock path stops the
  check.
* Each pattern is shifted into all nine chains with ``scan_mode`` and
  ``scan_en`` at 1, and every flop must then hold its pattern bit. Even
  patterns are random, and each odd pattern loads every flop with the
  complement of the pattern before it, so every scan cell is loaded with
  both values. The primary inputs take random values for each pattern, and
  both resets are held off.
* ``scan_en`` falls, and one ``clk`` edge is given with ``apb_clk`` low, then
  one ``apb_clk`` edge with ``clk`` low. Just before each edge the bench
  predicts what every flop on that clock will hold: 0 where its reset is
  asserted, its ``D`` input where its clock gates are open, and its own value
  where one is closed. A gate counts as open from its functional enable
  alone, because its test enable must follow ``scan_en``.
* ``scan_en`` rises, and the next pattern is shifted in while the captured
  state is shifted out. Each unloaded bit is mapped through the chain order
  to its flop and compared with that flop's prediction. A bit whose
  prediction is unknown is counted instead, and its flop is listed in the
  log.

Because the ``apb_clk`` flops are predicted after the ``clk`` edge, a path
from ``clk`` into ``apb_clk`` is predicted with the value that its source has
just captured, and a path the other way with the loaded value, as a tester
that pulses the clocks in turn would see them. The run counts the
``apb_clk`` captures whose ``D`` moved at the ``clk`` edge.

The check fails on any mismatch or load error, on a flop that was not loaded
with both values, and when fewer than 85% of the unloaded bits are judged.
The 576 flops that capture SRAM read data are 12.7% of the 4,547, and the
macros' models start with unknown contents, so their bits are unknown
whenever their clock gates open. If they were unknown in every unload, 87.3%
would be judged, and the limit leaves about two points for anything else.

The figures below come from ``make check-scan-capture SCAN_STAGE=6_final
THREADS=2`` on the routed netlist of run ``row_halo``, written from the
final database. The run took about 20 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Chains
     - 9: seven of 557 flops and one of 558 on ``clk``, one of 90 on
       ``apb_clk`` (4,547 flops)
   * - Patterns
     - 256 (128 random, 128 complements), 143,406 shift cycles
   * - Unloaded bits
     - 1,164,032
   * - Bits judged
     - 1,083,776 (93.1%), no mismatch
   * - Bits unknown
     - 80,256 (6.9%), from 576 flops
   * - Captures through ``D``
     - 289,096 bits, with 4,322 flops clocked in at least one capture
   * - Clock gates never opened
     - 7 of 54
   * - Captures held by a closed gate
     - 874,936 bits
   * - ``apb_clk`` captures whose ``D`` moved at the ``clk`` edge
     - 107
   * - Flops loaded with both values
     - 4,547

Every unknown bit comes from a flop that takes SRAM read data: the way
captures of the stream lookup (256), the filter bank captures (128), and
the meter configuration, meter state and recovery table registers (64
each). No flop was in reset at a capture.

``make check-scan-capture-bad`` runs the same check on two copies of the
netlist, each damaged by the chain tracer from a case in ``tests/cases``.
The chain order comes from the good netlist, because the damaged copies
keep every flop's name. Both runs reached their verdict and failed.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Result
   * - ``scan_capture_broken_chain.txt``
     - the scan input of chain 3's flop at position 300 tied low
     - FAIL, 32,896 load errors and 38,361 mismatched bits
   * - ``scan_capture_stuck_enable.txt``
     - the buffer that drives the scan enable of chain 5's flop at position
       120 stuck high (8 flops of the stream lookup's compare key)
     - FAIL, no load error and 503 mismatched bits

``make check-scan`` passes the stuck enable copy (run with that case as
``SCAN_CASE``), because those flops still shift. Only the capture shows the
fault.

The run has these limits:

* No stuck-at fault coverage was measured. The patterns are random, not
  generated for faults.
* The prediction is taken from the netlist itself, so the run checks the
  scan mechanics (load, scan multiplexer, capture clocking, the clock
  gates' test enable and unload), not the function. The equivalence checks
  cover the function.
* Seven of the 54 clock gates never opened in 256 patterns: the cycle,
  staging, ``TAG0``, ``TAG1`` and timeout gates of the control unit and the
  write data gates of the meter and of recovery. Their enables need a
  decoded register write or a particular work state, which random loads
  rarely give. The 225 flops behind them were judged only while holding
  their value.
* The primary outputs are not compared, and the resets are never asserted
  at a capture.
* The simulation has no delays, so it says nothing about capture timing.

Elapsed time at 7.407 ns
------------------------

The bench runs in cycles, so it cannot tell whether ``CYCLE_NS`` matches the
clock. The own check ``make check-cycle-ns`` runs the testbench
``cycle_ns_tb`` on the RTL in the four-state simulator with ``clk`` at
7.407 ns and ``apb_clk`` at 20 ns. Once the ID read is answered without
``apb_pslverr``, it writes 0x768 to ``CYCLE_NS``, reads it back and loads 49
streams, each with a recovery function of its own. It then watches the
elapsed time, which recovery stamps, through the ports alone:

* ``ACCEPT_TIME``, read back over APB after each frame, gives bits 29:16 of
  the elapsed time when the frame was accepted.
* The elapsed time counts from the third edge after ``rst_n`` rises, at the
  reset value of ``CYCLE_NS`` until the write and at 0x768 after it. From
  these the testbench predicts the next step of bits 29:16 that leaves it at
  least 5 us, and centres a first window of 48 back-to-back frames on it.
  A second window is centred where simulation time puts the step 14 units
  (917,504 ns) later. A tracker frame every microsecond between the windows
  finds a step that misses them.

0x768 is 7.40625 ns, 0.00075 ns short of the period, so over N cycles the
elapsed time falls behind by 0.00075 N ns. It moves in steps of one
``CYCLE_NS`` and the probes see it every second cycle, so the two edges add
less than one probe spacing (14.8 ns). The run passes when both steps fall
inside their windows and the 917,504 ns of elapsed time differ from the
simulation time between the two edges by at most 0.00075 N + 14.8 ns.
``make check-cycle-ns-bad`` runs the same testbench with
``+skip_cycle_write``, which leaves the reset value 0x8B2 (8.695 ns), and
passes only where the run reached its verdict and failed.

.. list-table::
   :header-rows: 1

   * - Run
     - ``CYCLE_NS``
     - Cycles
     - Simulation time
     - Elapsed time less simulation time
     - Bound
     - Result
   * - ``check-cycle-ns``
     - 0x768
     - 123,883
     - 917,601.4 ns
     - -97.4 ns (-106 ppm), edges to 14.8 ns
     - 107.7 ns
     - PASS
   * - ``check-cycle-ns-bad``
     - 0x8B2
     - 105,581
     - 782,038.5 ns
     - +135,466 ns (+17.3%), second edge found by the tracker to 1.0 us
     - 94.0 ns
     - caught

We ran ``make THREADS=4 check-cycle-ns check-cycle-ns-bad`` on the RTL of
release 1.10. The runs simulate 1,000 and 839 us. The check ran on the RTL
only. Until release 1.9 the same testbench measured the local time, which
recovery stamped then, with a single probe timestamp that loaded it once.
On release 1.10's RTL that form found no step in its first window and
failed (the release run of the record Release 1.10), since ``ACCEPT_TIME``
no longer follows the timestamp. The local time's rate is now checked only
by the bench's ``CYCLE_NS`` case, through meter 200, whose ``LAST`` lies
220 us short of the sweep window, so an error below that is not seen.

Filter bank select of release 1.4
---------------------------------

Release 1.4 takes the filter bank select into channel F. One select register loads in each frame's FRD cycle
and in each read-back's capture cycle, and one 64-bit mux serves the lookup in CHK and the read-back two cycles
after its address cycle. In every cycle where a reader takes the word the select equals the one of release 1.3,
provided no read-back is captured while ``frd_valid`` is high. The assertion
``frd_valid |-> access_read_done == 2'b00`` in ``psfp_filter`` states that, in place of the weaker one before
(no read-back of the frame's own bank).

The locked bench passes 16 of 16 runs with the coverage goals, and the mutants are caught as in release 1.3
(27 of 30 and 19 of 20, the same four survivors), in CI. The one drawn mutant on the new mux is caught. Two
mutants of the select made by hand (the read-back's bank dropped, the read-back's load dropped) each failed
the ``apb`` run. The assertion held in the ``apb_load``, ``workload`` and ``apb`` runs of a bench build with
assertions on, and failed on a copy whose read-backs are captured one cycle late. Those three runs and the two
hand mutants used scripts that are not committed. The late-capture copy is repeated by
``check-bank-select-bad`` below.

The RTL assertions are compiled in two kinds of run. The sign-off's bench build has them, because Verilator
5.046 turns assertions on unless told otherwise (its generated bench stops on this one), and runs them
two-state from time 0. Its logs give no count of attempts, so they do not show how often a read-back falls
beside a lookup. The own checks that run the RTL in the four-state simulator have them as well
(``check-reset``, ``check-sram-enables``, ``check-apb-ready`` and their bad twins in CI, ``check-cycle-ns``
in ``make signoff``). In those runs ``frd_valid`` is high in 24 cycles of each ``reset_x`` run, 54 of
``sram_enables``, 993 of ``cycle_ns`` and none of ``apb_ready``, but no read-back is captured next to an FRD
cycle. We counted this by hand, with a probe bound into ``psfp_filter`` that is not committed. The mutant
check reads the RTL without assertion code.

The own check ``make check-bank-select`` runs ``bank_select_tb`` on the RTL in the four-state simulator, with
the RTL assertions compiled. It loads 16 streams, four in each way, whose filter entries lie in both banks and
give each stream its own IPV, maximum SDU and port mask. It then sends 6,000 headers back to back while APB
reads filter entries of random streams without a pause, and compares every descriptor (reason, priority and
the other fields) and every read-back word with what was written. Cover statements in the testbench count the
cycles in which the assertion is judged with ``frd_valid`` high, under its own disable condition, and the
read-back captures in each bank and those in the cycle before and after an FRD cycle. The run fails where no
cycle judged the assertion, where a bank has no capture or no capture lies next to an FRD cycle, where an
assertion fails, or where the log ends without its verdict. ``make check-bank-select-bad`` applies
``tests/cases/bank_select_late_capture.patch``, which delays each read-back's capture and select load by one
cycle, into the next frame's FRD cycle. It passes only where the failed assertion is this one, found by its
statement in the patched file, and none failed before the first reset.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``check-bank-select``
     - committed
     - PASS, the assertion judged in 6,000 cycles, 276 read-backs (119 captures in bank 0, 157 in bank 1),
       260 captures in the cycle after an FRD cycle and 260 in the cycle before, 3,083 of 6,000 frames dropped
       by their filter entry, 113.7 us simulated
   * - ``check-bank-select-bad``
     - read-back captured one cycle late
     - caught, 260 failures of this assertion and none of another, the first at 24,050.072 ns. The run's own
       compares fail as well.

We ran ``make THREADS=4 check-bank-select check-bank-select-bad`` with ``SEED=1``, and the first again with
``SEED=2`` and ``SEED=3``, which gave the same counts of cycles and captures next to FRD. Each target takes
about 2 s. The assertion guards the timing of the read-backs, not the select's logic. A damaged select is
therefore caught by the run's compares: ``make check-bank-select-next-bad`` applies
``tests/cases/bank_select_wrong_next.patch``, in which a bank 0 read-back that completes during a bank 1 frame
loads the select with 1. No assertion fails there, and the run fails on 61 read-back words (``CHECK
bank_select_bad PASS caught``, the main build of 5245f32). All three targets are in ``make ci``.

Spare flops of release 1.5
--------------------------

Release 1.5 joins the spare flops to existing leaves of ``clk``. ``make spare-report`` on the final layout
gives each flop's leaf and its arrival at slow and fast, and fails an unclocked flop, a gated or unqualified
leaf and a flop more than 0.30 ns below the latest sink at slow. Four cases in ``tests/cases/spares``
(``flop_unclocked``, ``flop_gated_leaf``, ``flop_full_leaf``, ``flop_early``) each damage one flop's clock
in the report's copy of the database and must fail for their own reason. ``make spare-hops`` times the scan
hop into each spare flop's scan input and the hop from its output to the next flop's scan input, in the shift
mode at the fast corner with one corner loaded, and fails a missing or negative one (case ``hop_late_clock``).
The scan shift run (``check-scan``) flushes every chain through the spare flops on the netlist without delays,
so the hops' hold at fast rests on ``spare-hops`` and on the sign-off's shift mode.

Clock balance and power projection of release 1.6
--------------------------------------------------

``make check-branch-pads`` reads the tree stage's database and fails a branch pad ahead of an SRAM clock pin or
a capture gate's clock input, or one inside a mouth band or over the column; the tree stage runs the same check
after its last placement and stops on a fault. ``check-branch-pads-bad`` runs it on two edits in
``tests/cases/branch_pads``: ``capture_gate_tap`` puts a pad on a capture gate's clock input net and
``pad_in_mouth`` moves a pad into S23's band, and each must fail for its own reason. ``make power-projection``
fails above the limit of the layout's settings, and its bad input (``tests/cases/power/projection_low_limit.tcl``)
lowers the limit by 5 mW. The spare report of release 1.6 also fails a spare flop that the join report does not
list (case ``flop_join_unreported``); that case runs only where the join writes the report. In the release run
of 6851730 every one of these caught its case on release 1.6's layout.

Mask layers of release 1.7
--------------------------

Release 1.7 is a metal-only ECO of release 1.6, and new masks are ordered only for the layers whose shapes
differ. The targets of this section and the next are in the Makefile of commit 2106566. ``make mask-layers`` compares release 1.6's final GDS (``MASK_BASE``) with the ECO's (``MASK_ECO``) layer
by layer after flattening, and writes its report to ``MASK_REPORT`` (``reports/mask_layers.txt`` of the ECO's
build by default). For every layer and datatype of either file the report gives the name from the kit's layer
list, the shape and text counts and the merged area in each file, and the XOR area with the bounding box of the
differences. Texts are compared by position and string. A table in the script classes the layers by name.

.. list-table::
   :header-rows: 1

   * - Class
     - Layers
     - May differ
   * - metal
     - Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1 and TopVia2, every datatype
     - yes
   * - fixed
     - NWell, PWell, nBuLay, ThickGateOx, Activ, GatPoly, pSD, nSD, SalBlock, Cont, MIM, Vmim, Passiv
     - no
   * - marker
     - Substrate, PolyRes, prBoundary, DigiBnd, TEXT, Recog, SRAM
     - no

The markers make no mask, but they follow the cells, and prBoundary holds the outline of every cell and of the
block. A difference there means that a cell or the outline moved, which a metal-only ECO must not do, so the
markers are held like the fixed layers. The check also fails on a layer that the kit's list or the table does
not name, on a file that can't be read or holds no shape, and on a layer whose comparison did not end within
30 minutes. Each layer is compared in deep mode, and the layers are shared out over ``THREADS`` processes,
because the deep XOR ran on one core with the store's threads set to 4. A tiled flat XOR of Metal1 and Metal2,
run once outside the project, gave the same XOR areas.

The bad input (``tests/cases/masks/activ_moved.txt``) moves the NMOS Activ of the ``sg13g2_inv_1`` nearest the
block's centre by 0.1 um east, in that instance alone. ``make mask-layers-bad`` writes the damaged copy of the
base and passes only where the check fails on Activ. We ran both targets with ``THREADS=4`` at 2606e70 on the
final GDS files of release 1.6 and of the spare trial from the release run of 6851730.

.. list-table::
   :header-rows: 1

   * - Against release 1.6
     - Verdict
     - Layers that differ
     - Wall time
   * - spare trial
     - PASS, 34 layers
     - Metal1 to Metal5 and Via1 to Via4, drawing datatype alone, from 0.29 um2 of XOR (Via4) to 38.2 um2
       (Metal4)
     - 81 s
   * - bad input
     - FAIL, caught
     - Activ.drawing, 0.148 um2 of XOR in 2 polygons
     - 71 s

ECO checks of release 1.7
-------------------------

The ECO of release 1.7 brings two own checks of its own. ``make eco-seq-required-plan`` runs the plan pass of
``eco/seq_required/eco.tcl`` on release 1.6's routed database and fails unless the edit list that it writes equals
the committed ``eco/seq_required/edit_list.txt``; the edit pass stops on the same comparison, and the query itself
stops where a cell, pin or load differs from the structure that the change was planned on. ``make
eco-seq-required-timing`` times the change's points (each reason bit at the kept NOR and at the verdict's delay
line, the new register's data input, bit 3 of a read and the block) on release 1.6's and release 1.7's final
layouts, one corner a session, and fails where a late reason bit keeps less than 0.05 ns of setup at slow, a point
misses setup, or a point or the block keeps less than the flow's hold margin of 0.05 ns at fast. A point that
can't be timed or a table line that can't be read also fails. Its bad input (``tests/cases/eco_timing``) holds
tables in which reason bit 2 keeps 0.031 ns and the new register's input 0.021 ns of hold, and
``eco-seq-required-timing-bad`` passes only where the check fails on them. The spare report names every spare in
use; a spare flop counts as used where its chain output has a load besides the next scan input. That rule
also names five spare flops of release 1.6 (in clusters w1, w9, w12, w17 and w21) whose chain output feeds a
hold buffer on the chain: the report does not follow a buffer to the next scan input, so on release 1.7 it
names 23 spares, the 18 of the edit list and those five. This is a known weakness of the report.

The bench on the edited netlist is the sign-off's ``gatesim`` check, which runs the ECO's patched bench on the
synthesized and the final netlist, so no own check repeats it.

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

The sign-off draws its 50 mutants over the whole RTL of the patched copy, and at commit 86def49 it drew none in
the change's lines. ``make seq-required-mutants`` (in ``make ci``) breaks each part of the change in a copy of
the patched sources, builds the patched bench with Verilator and runs every plusargs entry of the patched design
description on it; a mutant is caught where a run exits non-zero, prints ``BENCH FAIL``, prints no ``BENCH
PASS`` or runs past two minutes. The unmutated copy must pass every run, and a patch that does not apply or a
bench that does not build fails the check. The bad input, ``tests/cases/seq_required_mutants_bad``, changes only
a comment, and ``make seq-required-mutants-bad`` passes only where the check fails on it as a survivor.

Run by ``.ci/run`` with an empty HOME at commit c470620 (in ``make ci``, two mutants at a time), with the same first failing run for each mutant as an earlier run of the same cases in the main build:

.. list-table::
   :header-rows: 1

   * - Mutant (``tests/cases/seq_required_mutants``)
     - Part of the change
     - First run that failed
   * - ``condition_without_bit``
     - condition without ``SEQ_REQUIRED``
     - ``workload``
   * - ``condition_without_recovery_en``
     - condition without ``RECOVERY_EN``
     - ``seq_required``
   * - ``condition_without_tag``
     - condition without the sequence flag
     - ``apb``
   * - ``condition_before_hit``
     - tested before the hit test (AB1)
     - ``seq_required``
   * - ``condition_after_oversize``
     - tested after ``OVERSIZE``
     - ``seq_required``
   * - ``reason_code_rogue``
     - reason 10 in place of 11
     - ``seq_required``
   * - ``load_from_bit_2``
     - register loaded from write data bit 2
     - ``apb``
   * - ``reset_to_one``
     - register reset to 1
     - ``workload``
   * - ``reset_lost``
     - register without reset
     - ``seq_required``
   * - ``output_held_low``
     - the register's output to the filter held at 0
     - ``seq_required``
   * - ``readback_zero``
     - bit 3 read back as 0
     - ``apb``
   * - ``readback_bit_4``
     - bit 3 read back in bit 4
     - ``apb``

All 12 were caught, the unmutated copy passed all 12 runs, and the comment-only patch was reported as a
survivor, so the bad input's target passed. The runs are in the order of the design description, so a mutant
that ``workload`` or ``apb`` catches was not run against the later ``seq_required`` run. The list is
hand-written from the change's lines, not drawn: a fault outside these twelve kinds, or in the ECO's own gates
(which equivalence judges, not simulation), is not covered here.

Local time after a cut malformed run
------------------------------------

The ``local_time`` part runs in one bench run after ``sweep`` (``+test=sweep,local_time,pull_back``), because
the sign-off takes at most 12 runs, and the sign-off gives every run the first clock's period, so the 135 MHz
grade runs it at 7.407 ns and the 115 MHz part at 8.695 ns. After random traffic with arrival times around T, the arbiter
sends a malformed run (a first beat at T, a second beat without ``hdr_last``, a trailing beat without
``hdr_last`` whose sideband carries T + 0x6000_0000, then a beat with ``hdr_last``), and ``rst_n`` falls for 4
cycles in the cycle in which the trailing beat is first offered. The beat is held through the reset and
clearing. It opens the first header after the reset, with the last beat as its second beat, so this header
loads the local time 1.5 x 2^30 ns ahead. Software then writes ``CYCLE_NS`` (round(period x 256)), the way and
filter entries and meter 9 (``CIR`` 1024, ``CBS`` 4, ``EIR`` and ``EBS`` 0), and frames of 200 bytes follow at
their arrival times, 1,200 cycles apart: 40 at 8.695 ns and 47 at 7.407 ns, over at least 400 us. Besides the
scoreboard's check of every descriptor, the part checks that the held beat's header loads the bench's local-time
estimate, reads ``HDR_DISCARDS`` and the meter state back, and counts the stream's colours from the block's
own descriptors: no yellow frame, and green bytes within one frame below ``CBS + CIR x`` elapsed time.

Run by hand in Verilator at both periods on the mended RTL, the part passed with 3 green frames (600 bytes)
against 653 bytes allowed at 8.695 ns and 656 at 7.407 ns. On a copy of the RTL with the local-time logic as
before the mend (only a later timestamp loads it), it failed at both periods on the second metered frame::

   BENCH FAIL descriptor mismatch for frame 203 ... expected 0003200000347e65 {id=613 hit=1 drop=1 reason=METER_RED ...} seen 0003200000340665 {id=613 hit=1 drop=0 reason=NONE ...}

and, with the error limit raised so that the run went on, the colour count failed as well::

   BENCH FAIL meter passed 40 of 40 frames green (8000 bytes) over 406926 ns, where CIR and CBS allow 653 bytes
   BENCH FAIL meter passed 47 of 47 frames green (9400 bytes) over 408867 ns, where CIR and CBS allow 656 bytes

The other 12 runs passed with the new estimate at both periods on the mended RTL, except ``seq_required`` at
8.695 ns, which stops with "stimulus did not reach its case" before and after the change. The sign-off runs it
at 7.407 ns only, and the 115 MHz part does not have it. The sign-off's bench check on both configurations
passed with the part in (16 of 16 items each).

Weaknesses found while adding the part, none of them mended:

* No other run catches the old rule. All 12 runs passed on the RTL before the mend at 7.407 ns, although in
  the ``meter`` run the two rules decide 332 launches differently.
* The bench applies the rule when it sees the second beat, the RTL at launch, one or two cycles later. A lead
  within about two ``CYCLE_NS`` of 2^20 ns can be decided differently, and the estimate is then 2^20 ns (16
  ``ACCEPT_TIME`` units) off. The closest case at seed 1 was 282 ns from the edge, in the ``meter`` run.
* A header far ahead in mid-traffic still loads the local time, and the sweep can set ``FULL`` on the meters
  that it visits before the next header pulls the time back. A single header 2^20 ns or more behind pulls it
  back as well. What this does to the meters follows from the rule and is not tested. What it does to recovery
  is tested by the ``pull_back`` and ``stall_pull_back`` parts (sections Local time pulled back under an
  accepted frame and Local time pulled back by a stall of res_ready).
* Until release 1.9 the check at 7.407 ns measured the local time with every probe on one timestamp over about
  917.8 us of simulated time, within 2^20 ns by about 130 us. From release 1.10 it measures the elapsed time
  (section Elapsed time at 7.407 ns).
* Verilator stops a run at its first ``$error``, so a failing run shows only its first failed check.

Local time pulled back under an accepted frame
----------------------------------------------

The ``pull_back`` part checks that a pull-back of the local time under a frame that recovery has just accepted
does not time out the frame's recovery function. It runs after ``local_time`` in the same bench run
(``+test=sweep,local_time,pull_back``), so the 135 MHz grade runs it at 7.407 ns and the 115 MHz part at
8.695 ns. The part sends the following:

1. Random traffic whose timestamps are shifted so that the arrival times lie around T, in unit 16,357
   (0x3FE5) of the local time.
2. A malformed run on port 0, cut by ``rst_n`` as in the ``local_time`` part, whose trailing beat carries
   T + 2^20 + 6,000 ns. The held beat and the last beat form the first header after the reset, which loads the
   local time with that timestamp.
3. ``CYCLE_NS`` (round(period x 256), 0x768 at 7.407 ns), ``REC_TIMEOUT`` 0x600 and the way and filter entries
   of one stream with ``RECOVERY_EN`` on function 333, which clearing left with ``TAKE_ANY`` set.
4. Frame A of that stream on port 0, with an R-tag, sequence number 100 and timestamp T + 8,880 ns. It lies less
   than 2^20 ns behind the local time, which is kept in unit 16,373, and A is accepted.
5. A header of an unknown stream on port 5 with timestamp T + 5,756 ns, 3.1 us before A. It lies more than
   2^20 ns behind and pulls the local time back 16 units, to unit 16,357, below A's timestamp.
6. A sweep wait of 2,300 cycles, a read of function 333, and then the second copy of A on port 7 with sequence
   number 100.
7. Thirteen recovery entries with ``TAKE_ANY`` 0 whose ``ACCEPT_TIME`` leads the elapsed time by 1, 16, 31 and
   34 units and by 16 + 2^k units for k = 5 to 13 (48 to 8,208), then a sweep wait and a read of each. The
   last nine are the age of the 16-unit lead with one bit of 13:5 cleared, so no single input of the RTL's lead
   test can be held high unseen.

Besides the scoreboard, the part checks each relation of the sequence on the bench's estimates (the held
beat's header loads the local time, A lies inside the window and leaves it, the port 5 header lies 2^20 ns or
more behind and pulls it back 1 to 31 units and below A's timestamp, and A's ``ACCEPT_TIME`` is the elapsed
time) and fails as a stimulus fault where one does not hold. It checks A's descriptor (``HIT``, no drop, ``SEQ_VALID``, ``SEQ`` 100), function 333 read back
with ``TAKE_ANY`` 0 and ``SEQ`` 100 after the wait, the copy's descriptor as ``DROP`` 1 with ``REASON`` 9
(``DUPLICATE``), and the thirteen entries read back with ``TAKE_ANY`` 0 for leads of 1, 16 and 31 units and 1
for the others.

Run alone (``+test=pull_back``), the part had the first beats accepted at ``clk`` edges 4,195 (held beat),
4,373 (frame A), 4,399 (port 5 header) and 6,779 (second copy) at 7.407 ns, and at 3,973, 4,131, 4,157 and
6,530 at 8.695 ns.

We ran the bench in Verilator (seed 1) on the committed sources and on two copies whose ``psfp_recovery`` is
as before the mend. For the grade, that copy takes the file from the parent of the mend. For the 115 MHz part,
whose recovery unit differs (release 1.3's patches are taken out), it is the part's copy from ``make
part-115-source`` with the mend's change reversed in it.

.. list-table::
   :header-rows: 1

   * - Sources
     - RTL
     - Period
     - ``sweep,local_time,pull_back``
     - Other runs
   * - grade
     - committed
     - 7.407 ns
     - PASS
     - 11 of 11 PASS
   * - grade
     - committed
     - 8.695 ns
     - PASS
     - 10 of 11 PASS, ``seq_required`` stops with "stimulus did not reach its case", as before
   * - 115 MHz part
     - committed
     - 8.695 ns
     - PASS
     - 11 of 11 PASS
   * - grade
     - recovery before the mend
     - 7.407 ns
     - FAIL
     - 11 of 11 PASS
   * - grade
     - recovery before the mend
     - 8.695 ns
     - FAIL
     - not run
   * - 115 MHz part
     - recovery before the mend
     - 8.695 ns
     - FAIL
     - not run

Before the mend the run fails at all three on the read of function 333::

   BENCH FAIL  read aa6c returned 7feb0000, expected upper word of the read staging register 7fea000000010064

With the error limit raised (``+verilator+error+limit+100``) it goes on and fails 11 checks, among them::

   BENCH FAIL recovery 333 reads TAKE_ANY 1 and SEQ 100 after the sweep, where ACCEPT_TIME 16373 leads the local time
   BENCH FAIL descriptor mismatch for frame 471 (at 7.407 ns) ... expected 0002000192739cc9 {id=201 hit=1 drop=1 reason=DUPLICATE prio=3 yellow=0 port=7 seq_valid=1 seq=100 len=128 rsv=00} seen 00020001927304c9 {id=201 hit=1 drop=0 reason=NONE prio=3 yellow=0 port=7 seq_valid=1 seq=100 len=128 rsv=00}
   BENCH FAIL second copy of frame A after the pull-back passed as 00020001927304c9 {id=201 hit=1 drop=0 reason=NONE ...}

and the entries with leads of 1, 16 and 31 units read ``TAKE_ANY`` 1.

The sign-off's function checks pass on the committed sources with the part in. We ran the commands of ``make
ci-function`` and ``make ci-part-115`` with ``-j 4`` added, one at a time.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Coverage
     - Mutants (all, control)
     - Wall time
   * - 135 MHz grade
     - 16 of 16 items
     - 99.8% of lines, 99.4% of branches
     - 29 of 30, 19 of 20. Survivors: request synchronizer without its reset, ``~apb_pready`` stuck at 1
     - 264 s
   * - 115 MHz part
     - 16 of 16 items
     - not run
     - 27 of 30, 20 of 20. Survivors: request synchronizer without its reset, ``~write`` stuck at 1 in way
       0's read data, bit 2 of a constant inverted in the meter's ``excess_then``
     - 246 s

Neither draw put a mutant on the lead test, so we broke it by hand in five copies of the grade's RTL: the test
held at 1, bit 5 of the age held at 1 in it, bit 13 held at 1, the window narrowed to 16 units
(``&idle_time[13:4]``) and the test inverted in ``timed_out``. The part failed on each at 7.407 ns, with 21,
5, 3, 3 and 32 failed checks. The copies are not kept.

The guards of the sweep were each seen to fail once on a copy of the bench that is not kept. An entry written
32 units ahead and read 600 cycles later failed as a stimulus fault through the scan's try one unit below the
estimate, and passed the scan without that try. An entry 32 units ahead through a wait failed the wait's guard
("within one unit of the lead window").

Weaknesses found while adding the part, none of them mended:

* The model's lead rule was written from the RTL's change, before the implementation plan, section Sequence
  recovery, stated it, so for this rule it is not an independent reading of the documents.
* A lead of more than 32 units still times out. Since recovery ages against the elapsed time, only a table
  write can leave one, and a pull-back of any size leaves ``ACCEPT_TIME`` alone (section Local time pulled back
  by a stall of res_ready).
* The lead window's edge is tested only to 32 or 33 units (31 stays, 34 times out), because the sweep guard's
  one unit of margin rules out an entry on the edge.
* The guards keep one unit of margin. The block stamps ``ACCEPT_TIME`` some cycles after the second beat, where
  the model stamps it, so the block's age of an entry can be one unit below the model's next to a unit
  boundary, at the timeout edge as well as at the lead edge. This was found by reasoning.
* No other run catches the sweep before the mend. The other 11 runs passed on that RTL at 7.407 ns.

Local time pulled back by a stall of res_ready
----------------------------------------------

Recovery now stamps ``ACCEPT_TIME`` from the elapsed time and the sweep ages entries against it, with the same
timeout and lead guard as before. The elapsed time counts ``CYCLE_NS`` every cycle from the release of
``rst_n``, and no header loads it, so a pull-back of the local time no longer moves an entry's age. The local
time still drives the meter sweep. The bench keeps an elapsed-time estimate beside the local-time estimate,
restarted at each core reset and advanced from the third edge after the release, when the reset synchronizer
lets the block's count go. Every recovery stamp of the model, the sweep waits, the hazard scan and every
``ACCEPT_TIME`` that the bench writes take it. Three cases changed with it:

* The ``recovery`` run moved the local time with filler headers to reach its timeouts. It now starts its
  acceptances 1 us into an odd unit of the elapsed time and waits until one and five units have passed. The
  fillers are still sent. The late-copy case of the ``murphi`` run waits four units in the same way.
* The ``recovery`` run reads functions 1 and 3 after their first acceptances and again after the timeout, in
  an odd and an even unit, and compares ``ACCEPT_TIME`` exactly. Other reads allow one unit, because the block
  stamps some cycles after the second beat, where the model stamps.
* The ``CYCLE_NS`` case of the ``apb`` run reads its recovery entry, which now shows the elapsed time. Meter 200
  is added to keep the local time's rate under test. Its ``LAST`` is written 220 us short of the sweep window,
  which 20,000 cycles at ``CYCLE_NS`` 0xFFF cross and the reset value would not, and it is read back after a
  sweep wait with ``FULL`` set.
* The ``pull_back`` part expects the local time pulled back below frame A's timestamp, by 1 to 31 units, and
  A's ``ACCEPT_TIME`` at the elapsed time, in place of an ``ACCEPT_TIME`` ahead of the local time.

The ``stall_pull_back`` part shows a pull-back larger than the lead guard. With T = 0x358C_77DC ns (unit 13,708)
it sends the following:

1. ``CYCLE_NS`` (round(period x 256)), ``REC_TIMEOUT`` 0x600 and the way and filter entries of one stream with
   ``RECOVERY_EN`` on function 309, which clearing left with ``TAKE_ANY`` set.
2. ``res_ready`` low for 3.0 ms (405,022 cycles at 7.407 ns, 345,026 at 8.695 ns), starting on an even cycle
   from the release of ``rst_n``. Headers of unknown streams with timestamps from T to T + 400 ns follow back to
   back until the block stops taking beats. The first loads the local time. The second beat of the last header
   taken and three more headers then wait on the bus. On an odd cycle the block stops at a first beat instead.
3. Frame A of the stream on port 0, with an R-tag, sequence number 100 and timestamp T + 2,999,799 ns, right
   behind them, and a header of an unknown stream on port 5 with timestamp T + 1 ns, 30 idle cycles behind A.
4. When ``res_ready`` rises, the held header launches 3 ms behind the local time and pulls it back to T. A lies
   ahead, loads it and is accepted. The port 5 header follows A's first beat by 32 cycles, after A's check
   stage, and pulls the local time back 46 units, from unit 13,754 to 13,708.
5. A sweep wait of 2,300 cycles, a read of function 309, and the second copy of A on port 7 with sequence
   number 100 and timestamp T + 3,024,799 ns, 25 us after A.

Besides the scoreboard, the part checks each relation above on the estimates and fails as a stimulus fault where
one does not hold. The bench logs the local time before and after each launch for this. It checks function 309
read back with ``TAKE_ANY`` 0 and ``SEQ`` 100 after the wait, and the copy's descriptor as ``DROP`` 1 with
``REASON`` 9 (``DUPLICATE``).

.. list-table::
   :header-rows: 1

   * - Period
     - ``res_ready`` low
     - First header of the stall
     - Held header
     - Frame A
     - Port 5 header
     - Second copy
   * - 7.407 ns
     - edges 1,196 to 406,217
     - 1,196
     - 1,216
     - 406,227
     - 406,259
     - 408,635
   * - 8.695 ns
     - edges 1,176 to 346,201
     - 1,176
     - 1,196
     - 346,211
     - 346,243
     - 348,615

Edges count ``clk`` rising edges from the start of the part, in the run
``+test=sweep,local_time,pull_back,stall_pull_back``. The model gives A ``ACCEPT_TIME`` 45, the elapsed time's
unit at its acceptance.

We built the bench in Verilator as the sign-off builds it and ran that run (seed 1) on a copy of the RTL with
``psfp_ctrl``, ``psfp_recovery`` and ``meuse_psfp`` from 8fb47de, the commit before the elapsed time. It failed
at 7.407 ns and at 8.695 ns. The first failure is in the ``pull_back`` part, whose function 333 holds an
``ACCEPT_TIME`` of the local time (16,373 at both periods) where the model expects the elapsed time::

   BENCH FAIL  read aa6c returned 7fea0000, expected upper word of the read staging register 0000000000010064

With the error limit raised (``+verilator+error+limit+1000``) the run goes on and fails 11 checks at both
periods. Among them are the lead entries 401 and 402, which that RTL ages against the local time, and these
of the new part::

   BENCH FAIL  read a9ac returned 6b750000, expected upper word of the read staging register 005a000000010064
   BENCH FAIL recovery 309 reads TAKE_ANY 1 and SEQ 100 after the sweep, with ACCEPT_TIME 13754 and the local time pulled back 46 units
   BENCH FAIL descriptor mismatch for frame 488 ... expected 0002000192729c64 {id=100 hit=1 drop=1 reason=DUPLICATE ...} seen 0002000192720464 {id=100 hit=1 drop=0 reason=NONE ...}
   BENCH FAIL second copy of frame A after the stall passed as 0002000192720464 {id=100 hit=1 drop=0 reason=NONE prio=2 yellow=0 port=7 seq_valid=1 seq=100 len=128 rsv=00}

Run alone (``+test=stall_pull_back``) on that RTL, the part fails first on the read of function 309 at both
periods, and with the error limit raised on the same four checks and a second read of the entry (5 failed
checks). The frame is 481 in the combined run at 8.695 ns and 16 when the part runs alone.

On the committed RTL every run passes at both periods:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Period
     - Sign-off's bench check (``--only lock,design,bench``)
     - ``sweep,local_time,pull_back,stall_pull_back`` by hand
   * - 135 MHz grade
     - 7.407 ns
     - 16 of 16 items, 12 runs PASS, 131 s
     - PASS, 3.3 s
   * - 135 MHz grade
     - 8.695 ns
     - not run
     - PASS, 2.3 s
   * - 115 MHz part
     - 8.695 ns
     - 16 of 16 items, 12 runs PASS, 74 s
     - PASS, 3.2 s

The bench check above was taken before the part joined the sign-off's run list, so the part was run by hand
on the sign-off's own bench builds of each configuration, beside other jobs. The whole sign-offs of release
1.10 run it in ``+test=sweep,local_time,pull_back,stall_pull_back`` (the record Release 1.10). Run alone at 7.407 ns the part took 2.0 s of wall time, and it adds
3 ms of simulated time to its run, whose watchdog stops at 20 ms. Release 1.7's ``SEQ_REQUIRED`` patch was
written again for the bench's new lines and still takes out that change alone, and ``make part-115-source``
applied it.

The default mutant draws on the changed bench (``--only mutants``) catch 28 of 30 and 19 of 20 in control
logic on the grade (195 s) and 28 of 30 and 20 of 20 on the 115 MHz part (174 s). Their survivors are the
request synchronizer without its reset, way 0's ``~write`` stuck at 1 and, on the grade, ``~apb_pready`` stuck
at 1, as before. Neither draw put a mutant on the elapsed count. Both drew ``mid_timed_out`` stuck at 1 in the
recovery unit, which the ``apb_load`` run catches. We broke the count and the timeout test by hand in four
copies of the grade's RTL and ran the bench's runs but ``reset_min``, with the part at the end of its run, at
7.407 ns in turn up to the first failure:

.. list-table::
   :header-rows: 1

   * - Copy
     - First failing run
     - First failure
   * - ``CYCLE_NS`` bit 8 held at 0 in the count's adder
     - ``apb``
     - read of recovery 7 (``ACCEPT_TIME`` of the ``CYCLE_NS`` case)
   * - bit 24 of the count held at 0 (bit 0 of ``ACCEPT_TIME`` and of the age)
     - ``recovery,murphi``
     - ``BENCH FAIL recovery 1 reads ACCEPT_TIME 0, expected exactly 1``
   * - the count's reset removed
     - ``recovery,murphi``
     - read of recovery 50 (``murphi``)
   * - ``rec_timeout != 0`` dropped from ``timed_out``
     - ``apb``
     - read of recovery 7 after the frames in flight

Bit 24 held at 0 passed all 11 of those runs before the exact reads were added, because every other read
allows one unit and the sweep waits keep one unit of margin. With them its ``recovery,murphi`` run fails at
7.407 and 8.695 ns. The other three copies were run on the bench before the exact reads. The copies are not
kept.

Weaknesses found while adding the part, none of them mended:

* The elapsed-time estimate takes a ``CYCLE_NS`` write at its APB response, some cycles after the block, so it
  can be a few nanoseconds off after a write. It is not compared with the block's count directly.
* A bit of the elapsed count stuck at 0 shows only once the count reaches it. No run lasts past the 20 ms
  watchdog, so the bits from 2^25 ns up are never set. This was found by reasoning.
* The part depends on the slot phase in which the stall starts, which the bench takes from the count of edges
  since the release of ``rst_n``. A change of the input stage's credit could move where the block stops, and
  the part then fails as a stimulus fault.
* Whether the sweep times out at an age of exactly ``REC_TIMEOUT`` or one unit later is not tested, because
  the sweep guards keep one unit of margin on either side of the edge.

Cell subset
-----------

``make check-subset`` counts the instances of each cell of ``cells_dont_use.txt`` (the delay cells and the
weakest drive of each function that has a stronger one) in the delivered netlist of each layout, and fails on
any, on a statement that it cannot read and on a missing or empty netlist. ``make check-subset-bad`` makes one
``buf_2`` of that netlist a ``buf_1`` and passes only where the check fails on it.

Not covered
-----------

* ``PARSE_BYTES`` other than 64, because the bench may not override
  parameters.
* ``scan_mode`` and ``scan_en`` at 1 in the bench. The scan chains are
  tested on the netlist (see Scan test).
* The local time running for seconds without headers. The runs last well
  under a millisecond of simulated time, so the sweep is reached only through
  header timestamps.
* The exact slot the sweep takes and the exact ``ACCEPT_TIME``, which are
  bounded as described above.
* The order of a frame and a write to its own way, filter or meter
  configuration entry during the transfer, where the specification leaves
  the order free. The runs keep such frames away from the transfer.
* Meter state and recovery writes to an entry with frames in flight, except
  the pinned single-slot cases.
* Changes of ``CTRL``, ``TAG0`` and ``TAG1`` with headers in flight, other
  than the writes of ``CTRL.GATE_OPEN`` in the ``gate_open`` run (the
  interface specification, section Where requests meet).
* Counting in ``HDR_DISCARDS`` while it is read (the interface
  specification, section APB register map).

Surviving mutants
-----------------

The sign-off's mutant check draws mutants from the RTL and runs every bench
run against each. We answer a survivor with a bench case where the documents
fix the outcome, or with a sequential equivalence proof where the mutant
changes no output.

The proofs (``make mutant-proofs``) apply the mutant as a patch from
``tests/cases/mutants`` to a copy of the RTL, flatten the unit that holds it
in both versions and compare every output at every step from reset. The clock
has an edge at every step, inputs change only at clock edges and at the
reset, ``scan_en`` and ``scan_mode`` are 0, and each SRAM macro is cut out
with its read register and one watched address modelled in each copy. ABC's
``dprove`` must end with "equivalent"; an undecided proof fails.
``make mutant-proofs-bad`` runs the same proof on two mutants that change an
output and passes only where both fail.

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor before
     - Answer
     - Result
   * - seed 1 (no ``--seed``)
     - request synchronizer output without its reset
     - proof ``request_sync_no_reset`` on ``psfp_ctrl``
     - PASS, 16 outputs
   * - seed 1
     - test enable inverted at the parser's hash-register gate
     - ``parser`` run: ``CTRL.KEY_INNER`` toggled under back-to-back
       double-tagged headers whose outer and inner keys are both in the ways
     - fails on the mutant (local build)
   * - seed 1
     - way 0 SRAM read enable also on writes
     - own check ``check-sram-enables``: ``A_REN`` low in every write cycle
       of the nine macros
     - caught by ``check-sram-enables-bad``, still listed by the sign-off
   * - seed 2
     - recovery mid-stage gate on the inverted clock
     - proof ``recovery_mid_gate_inverted_clock`` on ``psfp_recovery``
     - PASS, 18 outputs
   * - seed 2
     - core reset synchronizer first stage stuck at 1
     - none
     - still a survivor
   * - seed 2
     - second-beat walk, stuck term in ``upper_leave``
     - ``parser`` run: tag types behind the EtherType at every position
     - caught in the seed 2 draw of the changed bench
   * - seed 2
     - recovery VER valid flop without its reset
     - none yet
     - still a survivor
   * - seed 3
     - arrival at position 15 in the third second-beat step
     - ``parser`` run: second-beat walk cases
     - caught in the seed 3 draw of the changed bench
   * - seed 3
     - filter capture also after a filter write
     - none yet
     - still a survivor
   * - seed 3
     - bit 4 of the sweep pointer's next value inverted
     - ``sweep`` run: sweep order over all 512 meters
     - still a survivor, see below
   * - 115 MHz part, no ``--seed``
     - bit 2 of the constant 0 inverted in the single multiple of one Booth
       digit of ``excess_then`` (``psfp_meter``, ``product``)
     - ``meter`` run: excess refill boundary at EIR 0x1FFFFE and 0x0F5555
     - caught by the ``meter`` run in the part's default draw of the changed
       bench

The draws of the bench at commit e4f513a (``signoff run ... --only mutants
-j 3 --seed N``) gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - ``--seed 2``
     - 27 of 30
     - 19 of 20
     - recovery mid gate clock, reset synchronizer stage 1, arrival at
       position 24 from 17 in step 3, recovery VER valid reset
   * - ``--seed 3``
     - 29 of 30
     - 19 of 20
     - filter capture after write, sweep pointer bit 4
   * - ``--seed 1``
     - 27 of 30
     - 18 of 20
     - meter ``chk_read`` with ``~work.state_table`` stuck at 1,
       ``second_before`` at position 21, ``upper_vlan_before[24]`` stuck at 0,
       ``fetch_count`` and ``access_valid`` without their reset

The ``--seed 1`` draw is not the default draw. The default draw (no
``--seed``) on the merged bench (run ``fn_merged``, ``signoff run ... --only
design,bench,coverage,mutants``) catches 28 of 30 and 20 of 20 in control
logic: its survivors are the request synchronizer without its reset, which
the proof answers, and the way 0 SRAM read enable on writes, which the own
check below answers. The ``--seed`` draws were not run again on the bench of
commit a34b6fb, which widens the walk cases to every pair of programmable tag
lengths so that the arrival from position 17 is caught (seen on a local build
with that mutant patched in).

The sweep-pointer mutant drives bit 4 of the pointer's register input inverted
in every cycle, not only on a sweep. Within each slot the two inversions
cancel, so the sweep still visits the meters in turn and only starts at
meter 16 after a core reset instead of meter 0. The specification does not
give the sweep's starting meter, so the sweep order case cannot tell them
apart. The reset synchronizer mutant releases the core one cycle earlier, and
the specification gives no exact release latency.

The filter capture and recovery VER valid mutants need a proof over the
whole block: their differences stay inside the unit (read registers and
table writes during reset) and are masked by logic in other units. The proof
script supports a second clock and free resets for a run at the top level,
but that run was not made.

The way 0 mutant (number 14 of the default draw) holds ``A_REN`` of way 0 at
1 in ``rtl/psfp_sram_256x64.sv``, so every write to that macro is also a
read, and the kit's model then loads the written word into ``A_DOUT``
(write-through). No port shows it, because a way's capture register loads
only in the cycle after a read. The design keeps every macro cycle a read or
a write, never both. The implementation plan has reads and writes that never
meet on a port (Read-modify-write and forwarding), and table accesses in the
phase that frames leave free (Table access and clearing). The own check
``make check-sram-enables`` runs the testbench ``sram_enables_tb`` on the RTL
in the four-state simulator and asserts at the pins of all nine macros, at
every clock edge from two cycles into the core reset, that ``A_REN`` is 0
while ``A_MEN`` and ``A_WEN`` are 1, and that the three enables are known.
The run covers clearing, APB writes and read-backs of entries in every way,
both filter banks and the meter configuration, meter state and recovery
tables, state reads among the headers, and 54 headers, 48 of which hit a
way. It lasts 46 us of simulated time and fails if a macro sees no write or
no read after clearing, or a descriptor or read-back is wrong.
``make check-sram-enables-bad`` applies
``tests/cases/mutants/sram_read_on_write.patch``, which gives way 0 alone the
mutant, to a copy of the RTL and passes only where the run reached its
verdict and failed. ``SRAM_ENABLES_CASE`` names another case.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``check-sram-enables``
     - committed
     - PASS, no enable unknown and no read in a write cycle, every macro
       with at least 2 writes and 22 reads after clearing
   * - ``check-sram-enables-bad``
     - mutant 14, way 0
     - caught, ``A_REN`` high in 514 write cycles of way 0 (512 of
       clearing, 2 APB writes), none on the other macros
   * - ``check-sram-enables-bad SRAM_ENABLES_CASE=tests/cases/mutants/filter_read_on_write.patch``
     - mutant 96 of the control part, filter bank 1
     - caught, ``A_REN`` high in 518 write cycles of filter bank 1 (6 after
       clearing)

We ran ``make THREADS=4 check-sram-enables check-sram-enables-bad`` and the
filter case with the same settings and ``SEED=1``, and the first two again
with ``SEED=2``, which gave the same counts. The sign-off set mutant 96 aside
by its rule, without a proof. Its mutant check, run again on the committed
sources with ``signoff run signoff/meuse_psfp_release_1_2.toml --only
mutants``, catches 28 of 30 and 20 of 20 in control logic and still lists
mutant 14 as a survivor, because it runs only the benches, and they see the
ports alone. The own check ran on the RTL only, not on a netlist.

On release 1.2's RTL the default draw (the sign-off of the record Release 1.2) catches 27 of 30 and 20 of 20
in control logic. Its three survivors are the request synchronizer without its reset (proof
``request_sync_no_reset``), the way 0 read enable (``check-sram-enables``), and the stuck
``~upper_leave`` term of the parser's second-beat walk (``rtl/psfp_parser.sv``, ``upper_step``). The
sign-off proved that last one equivalent on release 1.1's RTL and redrew it, but on release 1.2's its proof
ran out of time, although the parser is unchanged. The proof ``parser_upper_leave_stuck`` (``make
mutant-proofs``) compares the three outputs of ``psfp_parser`` with and without it from reset and passes, and
``make mutant-proofs-bad`` now also runs the same proof on ``bad_parser_no_arrive``, which drops the arrival
term of the same walk, and passes only because that proof fails. Both were run once on the committed RTL.

On the 135 MHz grade's RTL (read enables from registers, rebalanced update stages) the default draw catches
27 of 30 and 19 of 20 in control logic. The first three survivors are release 1.2's, with the same answers.
The draw in control logic moved with the new registers, and its fourth survivor, mutant 105, holds
``~apb_pready`` at 1 in ``access`` (``rtl/psfp_apb.sv``). The transfer's completing cycle then counts as its
access phase again, so a transfer that is refused at once or dropped by a core reset raises ``apb_pready`` and
``apb_pslverr`` for one more cycle, while the master is already idle or in the next setup phase. A master
never samples them there, so the bench does not see it, but the interface fixes both outputs in every cycle.
The own check ``make check-apb-ready`` runs ``apb_ready_tb`` on the RTL in the four-state simulator. It
makes 60 transfers: reads, writes, refused strobes and register errors while the core is in reset, in
clearing and ready, back to back and with idle cycles between, and a meter state read during which the core
reset is asserted.
At every falling ``apb_clk`` edge after the APB reset it checks that ``apb_pready`` and ``apb_pslverr`` are
known and that ``apb_pready`` is high only in an access phase, and at the end that it was high once per
transfer. ``make check-apb-ready-bad`` applies ``tests/cases/mutants/apb_ready_ignored.patch`` to a copy of
the RTL and passes only where that run failed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``check-apb-ready``
     - committed
     - PASS, 60 transfers, 52 answered with ``apb_pslverr`` and 8 without
   * - ``check-apb-ready-bad``
     - mutant 105
     - caught, ``apb_pready`` high outside the access phase after 50 transfers

Survivor 16 of the 115 MHz part's default draw inverts one bit of a constant in one Booth digit of
``product`` for ``excess_then`` (``EIR * LAST``) alone, in digit j = 4, whose select of the single multiple is
``EIR[8] ^ EIR[7]`` in the sign-off's mutated netlist. Where that digit has no single multiple, the product
gains or loses 4 x 4^j, so the excess refill moves by a byte only when ``(EIR * LAST) mod 2^20`` lies within
that amount of a multiple of 2^20. The random meters seldom land there. The excess refill boundary case at the
end of the ``meter`` run puts ``LAST`` on a 2^19 ns grid, where that fraction is 0 for EIR 0x1FFFFE. No digit
of this rate has the single multiple and the lower ten are negative, so the refill grows by a byte for j of 0
to 9 and shrinks by four for j = 10. Each step drains the excess bucket and then sends the exact refill and
one byte more, in both orders, so a refill off by a byte either way changes a colour. The meter with EIR
0x0F5555 has a digit without the single multiple at j = 9 among digits that have it.

We ran the ``meter`` run on copies of the sources in which only ``excess_then`` sees the changed constant,
in one digit j = 0 to 10 at a time and in all digits at once. It failed in every case, on the part's copy at
8.695 ns and on the grade's at 7.407 ns. For j of 5 and up on the part (3 and up on the grade) and for all
digits at once the first failure lies in the earlier cases of the run. For the lower digits only the new case
fails, at its first one-byte frame. The sign-off's mutant 16 fails there as well::

    BENCH FAIL descriptor mismatch for frame 5455 (first beat at cycle 34281, port 3, length 1,
    timestamp 90080a43 ...): expected 0000040000307dc2 {... reason=METER_RED ... yellow=0 ... len=1 ...}
    seen 00000400003805c2 {... reason=NONE ... yellow=1 ... len=1 ...} [run meter, 298208.1 ns, cycle 34297]

On the changed bench the part's default draw (``signoff run signoff/meuse_psfp_115.toml --only mutants``)
catches 28 of 30 and 20 of 20 in control logic. Its two survivors are the request synchronizer without its
reset and the way 0 read enable, with the answers above. The part's function checks (``--only
lock,design,bench,mutants``) pass with the same draw. The grade's (``signoff run
signoff/meuse_psfp_135.toml --only bench,coverage,mutants``) pass their 12 runs and reach 99.8% of lines and
99.4% of branches. Its draw catches 29 of 30 and 19 of 20 in control logic, and the same constant in its
``excess_then`` (mutant 18) is caught by the ``apb_load`` run.
