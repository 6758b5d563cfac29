// Self-checking testbench of meuse_psfp against the reference model.
`timescale 1ns/1ps

module meuse_psfp_tb;

  import psfp_ref_pkg::*;
  import psfp_tb_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         hdr_valid = 1'b0;
  wire          hdr_ready;
  logic         hdr_last = 1'b0;
  logic [255:0] hdr_data = '0;
  logic [4:0]   hdr_port = '0;
  logic [13:0]  hdr_length = '0;
  logic [31:0]  hdr_timestamp = '0;
  wire          res_valid;
  logic         res_ready = 1'b1;
  wire  [63:0]  res_data;
  logic [63:0]  gate_state = '1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [31:0]  apb_prdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  meuse_psfp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_last      (hdr_last),
    .hdr_data      (hdr_data),
    .hdr_port      (hdr_port),
    .hdr_length    (hdr_length),
    .hdr_timestamp (hdr_timestamp),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .gate_state    (gate_state),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_prdata    (apb_prdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  real     period_ns = 8.695;
  realtime clk_high;
  realtime clk_low;

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested)) period_ns = requested;
    clk_high = $itor($rtoi(period_ns * 500.0)) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // The APB clock starts at an arbitrary offset and drifts against clk
  initial begin
    #3.3;
    forever #10 apb_clk = ~apb_clk;
  end

  // RUN STATE
  string   test_name = "workload";
  int      seed = 1;
  bit      trace_apb = 0;
  int      failures = 0;
  longint  cycle = 0;
  psfp_model model;

  function automatic void bench_fail(string reason);
    failures++;
    $display("BENCH FAIL %s [run %s, %0.1f ns, cycle %0d]", reason, test_name, $realtime, cycle);
    $error("%s", reason);
  endfunction

  function automatic void model_expect(bit condition, string what);
    if (!condition) bench_fail({"stimulus did not reach its case: ", what});
  endfunction

  // STIMULUS SOURCE
  psfp_source source;

  function automatic longint unsigned random64();
    return source.random64();
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return source.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return source.chance(percent);
  endfunction

  function automatic bit [255:0] random256();
    return source.random256();
  endfunction

  // LOCAL TIME ESTIMATE
  // The bench loads a header's timestamp at its second beat, one or two
  // cycles ahead of the launch.
  longint unsigned local_fx = 0;
  bit              local_loaded = 0;

  function automatic bit [31:0] local_now();
    return local_fx[39:8];
  endfunction

  function automatic void local_launch(bit [31:0] timestamp);
    bit [31:0] lead = local_now() - timestamp;
    if (!local_loaded || lead >= 32'h0010_0000) begin
      local_fx = {24'h0, timestamp, 8'h00};
      local_loaded = 1;
    end
  endfunction

  // ELAPSED TIME ESTIMATE
  // Recovery stamps and ages against it. It counts from the third edge after
  // rst_n is released, when the reset synchronizer lets the block's count go.
  longint unsigned elapsed_fx = 0;

  function automatic bit [31:0] elapsed_now();
    return {2'b00, elapsed_fx[37:8]};
  endfunction

  // Waits until the elapsed time is 1,024 ns into the given unit
  task automatic wait_elapsed_unit(bit [13:0] unit);
    bit [29:0] target = {unit, 16'h0400};
    bit [29:0] gone;
    do begin
      @(posedge clk);
      gone = 30'(elapsed_now()) - target;
    end while (gone[29]);
  endtask

  // SWEEP HAZARDS
  // An entry that the sweep may have changed behind the bench's back is
  // flagged, and a frame or read that meets it fails as a stimulus fault.
  // The scan runs only with no header outstanding, when the model is current.
  // A recovery entry is tried one unit either side of the elapsed time,
  // because the estimate may be a unit off at either edge of the condition.
  bit hazard_meter [512];
  bit hazard_recovery [512];

  function automatic void sweep_scan();
    bit [31:0] now = local_now();
    bit [31:0] elapsed = elapsed_now();
    for (int m = 0; m < 512; m++) begin
      if (model.meter_sweepable(m, now) || model.meter_sweepable(m, now + 32'h8000))
        hazard_meter[m] = 1;
      if (model.recovery_sweepable(m, elapsed - 32'h10000) || model.recovery_sweepable(m, elapsed) ||
          model.recovery_sweepable(m, elapsed + 32'h10000))
        hazard_recovery[m] = 1;
    end
  endfunction

  function automatic void clear_hazards();
    for (int m = 0; m < 512; m++) begin
      hazard_meter[m] = 0;
      hazard_recovery[m] = 0;
    end
  endfunction

  // FRAME RECORDS
  typedef struct packed {
    header_t    header;
    longint     index;
    longint     first_cycle;
    longint     last_cycle;
    bit [31:0]  elapsed;
    bit [63:0]  strict_open;           // gate seen open near the check stage
    bit [63:0]  strict_closed;
    bit [63:0]  wide_open;             // gate seen open until the descriptor
    bit [63:0]  wide_closed;
  } frame_t;

  typedef struct packed {
    longint     cycle;
    touch_t     touch;
  } touch_record_t;

  // LAUNCH LOG
  // The local time before and after each launch, kept while a part asks for it
  typedef struct packed {
    longint     index;
    longint     first_cycle;
    bit [31:0]  timestamp;
    bit [31:0]  local_before;
    bit [31:0]  local_after;
  } launch_t;

  bit      launch_logging = 0;
  launch_t launch_log[$];

  frame_t        pending[$];
  frame_t        partial;
  int            input_state = 0;      // 0 first beat, 1 second beat, 2 discarding
  longint        frames_started = 0;
  longint        frames_done = 0;
  longint        descriptors_seen = 0;
  bit [63:0]     last_seen;            // descriptor of the latest frame checked
  longint        last_first;           // and the edge of its first beat
  touch_record_t touch_log[$];

  // figures
  longint max_latency = -1;
  longint quiet_frames = 0;
  longint segment_first = -1;
  longint segment_last = -1;
  longint segment_first_cycle = -1;
  longint segment_last_cycle = -1;
  real    cycles_per_header = -1.0;
  longint segment_latency = -1;
  longint colour_count [3];
  longint reason_count [16];
  longint seq_checked_count [2];       // untagged frames of RECOVERY_EN streams, kept or dropped as NO_SEQUENCE
  int     tally_stream = -1;           // stream whose descriptors tally_colour counts
  longint tally_colour [3];            // colours that its descriptors showed

  // READ WATCH FOR METER STATE AND RECOVERY
  bit        watch_active = 0;
  int        watch_target;
  int        watch_index;
  bit [63:0] watch_candidates[$];

  // READ STAGING CANDIDATES
  bit [63:0] stage_candidates[$];
  int        stage_target = TARGET_NONE;
  bit        stage_read_unknown = 0;
  bit        stage_write_unknown = 0;

  // A token pinned to the one idle slot before frame pin_frame
  bit        pin_active = 0;
  bit        pin_write;
  bit        pin_done;
  int        pin_target;
  int        pin_index;
  longint    pin_frame;
  bit [63:0] pin_value;
  bit [63:0] pin_result;                 // descriptor of the frame after the slot

  // A transfer cut by apb_rst_n leaves an entry or register old or new
  bit        ambiguous_valid = 0;
  int        ambiguous_target;
  int        ambiguous_index;
  bit [15:0] ambiguous_addr;
  bit [63:0] ambiguous_old;
  bit [63:0] ambiguous_new;
  bit [63:0] ambiguous_candidates[$];

  // CORE STATE SEEN BY THE BENCH
  bit      rst_seen = 0;
  bit      core_ready = 0;
  bit      clearing_late = 0;
  longint  release_cycle = 0;
  bit      in_reset = 1;
  realtime core_up_time = 0;
  realtime core_down_time = -1000;
  longint  ready_since = 0;
  bit      prev_stall = 0;
  bit [63:0] prev_data;
  bit      beat_taken = 0;
  int      room_violations = 0;

  // STIMULUS CONTROL
  bit      key_inner_either = 0;     // headers may take CTRL.KEY_INNER before or after a write
  int      ready_mode = 0;
  int      ready_hold = 0;
  int      gate_mode = 0;
  bit [63:0] gate_toggle_mask = '0;
  bit      idle_junk = 0;

  // CTRL WRITES IN TRAFFIC
  // While ctrl_either is set, every CTRL write is logged with the clk edges
  // before its setup phase and before its response, for the bit open_bit
  // (GATE_OPEN or SEQ_REQUIRED). Version 0 of the bit is its value before
  // the first logged write, version k the value that write k left. A frame
  // may take any version between the documented bounds, but none older than
  // an earlier frame showed.
  typedef struct packed {
    bit     value;
    longint setup;
    longint answer;
  } open_write_t;

  typedef struct packed {
    longint first_cycle;
    longint last_cycle;
    bit     value;
    bit     free;                      // the bounds left either value
  } open_judged_t;

  localparam int     CHECK_END = 9;    // the check stage ends 8 or 9 edges after the second beat
  localparam longint NOT_YET = 64'h7FFF_FFFF_FFFF_FFFF;

  bit           ctrl_either = 0;
  int           open_bit = 2;
  open_write_t  open_writes[$];
  bit           open_base = 0;
  int           open_floor = 0;
  open_judged_t open_judged[$];        // frames whose verdict showed the bit

  function automatic bit open_value(int version);
    return version == 0 ? open_base : open_writes[version - 1].value;
  endfunction

  function automatic void open_write_done(bit aborted, bit err);
    int last = open_writes.size() - 1;
    if (last < 0) return;
    if (aborted) bench_fail("stimulus cut a CTRL write that frames in flight may see");
    open_writes[last].answer = cycle;
    if (err) open_writes[last].value = open_value(last);
  endfunction

  // A header whose check stage ended before a write's setup phase has the
  // version before that write, and one whose first beat came after the
  // response has that write's version or a later one. Where the two bounds
  // leave both values, both results are taken, on the model and on a copy,
  // and the one that the descriptor shows is kept. The result is an output
  // argument because Verilator turned an if-else that set one variable from
  // two function calls into a select, and ran both calls.
  function automatic void open_process(input frame_t f, input logic [63:0] seen, input bit gate_open,
                                      output result_t r);
    int      first = 0;
    int      low;
    int      high = 0;
    bit      free = 0;
    bit      either = 0;
    bit      kept = model.ctrl[open_bit];
    result_t other;

    foreach (open_writes[k]) begin
      if (open_writes[k].answer < f.first_cycle) first = k + 1;
      if (open_writes[k].setup < f.last_cycle + CHECK_END) high = k + 1;
    end
    low = first > open_floor ? first : open_floor;
    for (int v = first + 1; v <= high; v++) if (open_value(v) != open_value(first)) free = 1;
    for (int v = low + 1; v <= high; v++) if (open_value(v) != open_value(low)) either = 1;

    model.ctrl[open_bit] = open_value(low);
    if (either) begin
      if (scratch == null) scratch = new();
      scratch.copy_from(model);
      scratch.ctrl[open_bit] = ~open_value(low);
      other = scratch.process(f.header, gate_open, f.elapsed);
    end
    r = model.process(f.header, gate_open, f.elapsed);
    model.ctrl[open_bit] = kept;
    if (either && seen === other.descriptor && other.descriptor != r.descriptor) begin
      scratch.ctrl[open_bit] = kept;
      model.copy_from(scratch);
      r = other;
    end

    // the earliest version that shows the value becomes the floor
    if (seen === r.descriptor && (open_bit == 3 ? r.seq_checked : r.gate_checked && !gate_open)) begin
      bit shown = open_bit == 3 ? r.descriptor[15:12] == REASON_NO_SEQUENCE : r.descriptor[15:12] != REASON_GATE;
      int v = low;
      while (open_value(v) != shown) v++;
      open_floor = v;
      open_judged.push_back('{first_cycle: f.first_cycle, last_cycle: f.last_cycle, value: shown, free: free});
    end
  endfunction

  // DESCRIPTOR CHECK
  function automatic bit touches(touch_t t, int target, int index, bit [63:0] old_entry = '0,
                                 bit [63:0] new_entry = '0);
    case (target)
      TARGET_WAY:         return t.parsed && t.way_index[8*index[9:8] +: 8] == index[7:0] &&
                                 ((old_entry[63] && old_entry[59:0] == t.key) ||
                                  (new_entry[63] && new_entry[59:0] == t.key));
      TARGET_FILTER:      return t.hit && t.stream_id == index[9:0];
      TARGET_METER_CFG,
      TARGET_METER_STATE: return t.filtered && t.meter_en && t.meter == index[8:0];
      TARGET_RECOVERY:    return t.filtered && t.recovery_en && t.recovery == index[8:0];
      TARGET_REGISTER:    return 1;
      default:            return 0;
    endcase
  endfunction

  function automatic string frame_text(frame_t f);
    return $sformatf("frame %0d (first beat at cycle %0d, port %0d, length %0d, timestamp %08h%s, bytes 0-31 %h, bytes 32-63 %h)",
                     f.index, f.first_cycle, f.header.port, f.header.length, f.header.timestamp,
                     f.header.malformed ? ", malformed" : "", f.header.data[255:0], f.header.data[511:256]);
  endfunction

  function automatic void check_frame(frame_t f, logic [63:0] seen);
    touch_t    t = model.touch_of(f.header);
    bit        quiet = ready_since + 32 <= f.first_cycle && f.last_cycle == f.first_cycle + 1;
    bit        gate_open = 1'b1;
    result_t   r;
    longint    latency = cycle - f.first_cycle;

    if (pin_active && f.index == pin_frame) begin
      if (pin_write) model.set_table_entry(pin_target, pin_index, pin_value);
      else pin_value = model.table_entry(pin_target, pin_index);
      pin_done = 1;
    end

    if (t.filtered && t.meter_en && hazard_meter[t.meter])
      bench_fail($sformatf("stimulus left meter %0d where the sweep may have set FULL, %s", t.meter, frame_text(f)));
    if (t.filtered && t.recovery_en && hazard_recovery[t.recovery])
      bench_fail($sformatf("stimulus left recovery %0d where the sweep may have set TAKE_ANY, %s", t.recovery, frame_text(f)));

    if (t.filtered && t.gate_en) begin
      bit open_seen = quiet ? f.strict_open[t.gate] : f.wide_open[t.gate];
      bit closed_seen = quiet ? f.strict_closed[t.gate] : f.wide_closed[t.gate];
      if (open_seen && closed_seen) gate_open = seen[15:12] != REASON_GATE;
      else gate_open = open_seen;
    end

    if (key_inner_either) begin
      result_t other;
      if (scratch == null) scratch = new();
      scratch.copy_from(model);
      scratch.ctrl[1] = ~model.ctrl[1];
      other = scratch.process(f.header, gate_open, f.elapsed);
      r = model.process(f.header, gate_open, f.elapsed);
      if (seen === other.descriptor) r = other;
    end else if (ctrl_either) begin
      open_process(f, seen, gate_open, r);
    end else begin
      r = model.process(f.header, gate_open, f.elapsed);
    end
    if (seen !== r.descriptor) begin
      bench_fail($sformatf("descriptor mismatch for %s: expected %h {%s} seen %h {%s}",
                           frame_text(f), r.descriptor, descriptor_text(r.descriptor), seen, descriptor_text(seen)));
    end

    if (tally_stream >= 0 && seen[10] === 1'b1 && seen[9:0] == 10'(tally_stream)) begin
      if (seen[15:12] == REASON_METER_RED) tally_colour[RED]++;
      else if (seen[19] || seen[15:12] == REASON_METER_YELLOW) tally_colour[YELLOW]++;
      else if (seen[15:12] == REASON_NONE) tally_colour[GREEN]++;
    end

    if (t.filtered && t.meter_en) hazard_meter[t.meter] = 0;
    if (t.filtered && t.recovery_en) hazard_recovery[t.recovery] = 0;
    reason_count[r.descriptor[15:12]]++;
    if (r.seq_checked) seq_checked_count[r.descriptor[15:12] == REASON_NO_SEQUENCE]++;
    if (t.filtered && t.meter_en && (r.descriptor[15:12] == REASON_NONE ||
                                     (r.descriptor[15:12] >= REASON_METER_RED && r.descriptor[15:12] <= REASON_ROGUE)))
      colour_count[r.colour]++;

    if (quiet) begin
      quiet_frames++;
      if (latency > max_latency) max_latency = latency;
      if (f.index >= segment_first && f.index <= segment_last && latency > segment_latency)
        segment_latency = latency;
      if (latency > 18)
        bench_fail($sformatf("latency %0d cycles without backpressure for %s", latency, frame_text(f)));
    end
    if (pin_active && f.index == pin_frame) pin_result = r.descriptor;
    if (f.index == segment_first) segment_first_cycle = cycle;
    if (f.index == segment_last) segment_last_cycle = cycle;

    touch_log.push_back('{cycle: cycle, touch: t});
    if (touch_log.size() > 256) void'(touch_log.pop_front());

    if (watch_active) begin
      bit [63:0] value = model.table_entry(watch_target, watch_index);
      if (value != watch_candidates[watch_candidates.size() - 1]) watch_candidates.push_back(value);
    end
    descriptors_seen++;
  endfunction

  function automatic void take_beat();
    case (input_state)
      0: begin
        if (hdr_last) model.count_discard();
        else begin
          partial = '0;
          partial.header.data[255:0] = hdr_data;
          partial.header.port = hdr_port;
          partial.header.length = hdr_length;
          partial.header.timestamp = hdr_timestamp;
          partial.index = frames_started++;
          partial.first_cycle = cycle;
          input_state = 1;
        end
      end
      1: begin
        partial.header.data[511:256] = hdr_data;
        partial.header.malformed = !hdr_last;
        partial.last_cycle = cycle;
        input_state = hdr_last ? 0 : 2;
        begin
          bit [31:0] previous = local_now();
          local_launch(partial.header.timestamp);
          if (launch_logging)
            launch_log.push_back('{index: partial.index, first_cycle: partial.first_cycle,
                                   timestamp: partial.header.timestamp, local_before: previous, local_after: local_now()});
        end
        partial.elapsed = elapsed_now();
        pending.push_back(partial);
      end
      default: if (hdr_last) input_state = 0;
    endcase
  endfunction

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    beat_taken = 0;
    // From the random start, an internal reset net that starts low has no
    // edge, so the first clock edge under reset is what resets the flops.
    if (rst_n === 1'b0) begin
      if (rst_seen) begin
        if (hdr_ready !== 1'b0) bench_fail("hdr_ready is not 0 while rst_n is asserted");
        if (res_valid !== 1'b0) bench_fail("res_valid is not 0 while rst_n is asserted");
      end
      rst_seen = 1;
      in_reset = 1;
    end else if (rst_seen && rst_n === 1'b1) begin
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        prev_stall = 0;
        ready_since = cycle;
      end
      monitor_cycle();
    end
  end

  function automatic void monitor_cycle();
    if (scan_out !== 9'h000) bench_fail($sformatf("scan_out is %b while scan_en is 0", scan_out));
    if ($isunknown(hdr_ready) || $isunknown(res_valid))
      bench_fail("hdr_ready or res_valid unknown after reset");

    if (!core_ready) begin
      if (hdr_ready === 1'b1) begin
        if (cycle - release_cycle < 1024)
          bench_fail($sformatf("hdr_ready rose %0d cycles after rst_n released, before 512 slots of clearing",
                               cycle - release_cycle));
        core_ready = 1;
        core_up_time = $realtime;
      end else if (cycle - release_cycle > 1024 + 64 && !clearing_late) begin
        clearing_late = 1;
        bench_fail("hdr_ready still 0 more than 1,088 cycles after rst_n released");
      end
      if (res_valid === 1'b1) bench_fail("res_valid during clearing");
    end

    // descriptor holds while stalled
    if (prev_stall) begin
      if (res_valid !== 1'b1) bench_fail("res_valid fell while res_ready was 0");
      else if (res_data !== prev_data)
        bench_fail($sformatf("res_data changed from %h to %h while stalled", prev_data, res_data));
    end
    prev_stall = res_valid === 1'b1 && !res_ready;
    prev_data = res_data;
    if (!res_ready) ready_since = cycle + 1;

    // gate windows of the frames in flight
    foreach (pending[i]) begin
      if (cycle >= pending[i].last_cycle + 6) begin
        pending[i].wide_open |= gate_state;
        pending[i].wide_closed |= ~gate_state;
        if (cycle <= pending[i].last_cycle + 10) begin
          pending[i].strict_open |= gate_state;
          pending[i].strict_closed |= ~gate_state;
        end
      end
    end

    // a beat must be taken while few headers are outstanding
    if (core_ready && hdr_valid === 1'b1 && hdr_ready !== 1'b1 && pending.size() <= 6) begin
      room_violations++;
      if (room_violations == 3)
        bench_fail($sformatf("hdr_ready held 0 with only %0d headers outstanding", pending.size()));
    end else room_violations = 0;

    if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
      beat_taken = 1;
      take_beat();
    end

    if (res_valid === 1'b1 && res_ready) begin
      if (pending.size() == 0)
        bench_fail($sformatf("descriptor %h {%s} with no header outstanding", res_data, descriptor_text(res_data)));
      else begin
        frame_t f = pending.pop_front();
        check_frame(f, res_data);
        last_seen = res_data;
        last_first = f.first_cycle;
        frames_done++;
      end
    end

    if (core_ready) local_fx = (local_fx + model.cycle_ns) & 40'hFF_FFFF_FFFF;
    if (cycle - release_cycle >= 2) elapsed_fx = (elapsed_fx + model.cycle_ns) & 38'h3F_FFFF_FFFF;
    if (cycle % 256 == 0 && pending.size() == 0 && input_state == 0) sweep_scan();
  endfunction

  // The core reset drops every header in flight
  always @(negedge rst_n) begin
    core_down_time = $realtime;
    core_ready = 0;
    clearing_late = 0;
    frames_done += pending.size() + (input_state == 1 ? 1 : 0);
    pending.delete();
    input_state = 0;
    model.reset_core();
    stage_candidates.delete();
    stage_candidates.push_back('0);
    stage_target = TARGET_NONE;
    stage_read_unknown = 0;
    stage_write_unknown = 0;
    ambiguous_valid = 0;
    watch_active = 0;
    local_fx = 0;
    local_loaded = 0;
    elapsed_fx = 0;
    clear_hazards();
    open_writes.delete();
    open_base = 0;
    open_floor = 0;
    #0.01;
    if (rst_seen && (hdr_ready !== 1'b0 || res_valid !== 1'b0))
      bench_fail("hdr_ready or res_valid not 0 at once when rst_n asserted");
  end

  bit apb_rst_seen = 0;

  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b0) begin
      if (apb_rst_seen && apb_pready !== 1'b0) bench_fail("apb_pready is not 0 while apb_rst_n is asserted");
      apb_rst_seen = 1;
    end
  end

  always @(negedge apb_rst_n) begin
    #0.01;
    if (apb_rst_seen && apb_pready !== 1'b0) bench_fail("apb_pready not 0 at once when apb_rst_n asserted");
  end

  // HEADER DRIVER
  typedef struct packed {
    bit [255:0] data;
    bit         last;
    bit [4:0]   port;
    bit [13:0]  length;
    bit [31:0]  timestamp;
    int         gap;                   // idle cycles before the beat
    bit         cut;                   // assert rst_n once this beat is taken
    bit         cut_offered;           // assert rst_n as this beat is first offered, and hold it
  } beat_t;

  beat_t beat_queue[$];
  bit    beat_busy = 0;
  beat_t beat_now;

  initial begin : header_driver
    forever begin
      @(posedge clk);
      #1;
      if (beat_busy && beat_taken) begin
        beat_busy = 0;
        if (beat_now.cut) core_reset_start(4);
      end
      if (!beat_busy && beat_queue.size() > 0) begin
        if (beat_queue[0].gap > 0) beat_queue[0].gap--;
        else begin
          beat_now = beat_queue.pop_front();
          beat_busy = 1;
          if (beat_now.cut_offered) core_reset_start(4);
        end
      end
      if (beat_busy) begin
        hdr_valid = 1'b1;
        hdr_last = beat_now.last;
        hdr_data = beat_now.data;
        hdr_port = beat_now.port;
        hdr_length = beat_now.length;
        hdr_timestamp = beat_now.timestamp;
      end else begin
        hdr_valid = 1'b0;
        if (idle_junk) begin
          hdr_last = random64() & 1;
          hdr_data = random256();
          hdr_port = random64();
          hdr_length = random64();
          hdr_timestamp = random64();
        end
      end
    end
  end

  // RESULT AND GATE DRIVERS
  initial begin : result_driver
    forever begin
      @(posedge clk);
      #1;
      case (ready_mode)
        0: res_ready = 1'b1;
        1: res_ready = chance(50);
        2: begin
          if (ready_hold > 0) begin
            ready_hold--;
            res_ready = 1'b0;
          end else if (random_below(400) == 0) begin
            ready_hold = 200 + random_below(2800);
            res_ready = 1'b0;
          end else res_ready = 1'b1;
        end
        3: begin
          if (ready_hold > 0) begin
            ready_hold--;
            res_ready = 1'b0;
          end else if (chance(10)) begin
            ready_hold = random_below(8);
            res_ready = 1'b0;
          end else res_ready = 1'b1;
        end
        default: res_ready = 1'b0;
      endcase
      if (gate_mode == 1 && random_below(40) == 0)
        gate_state = gate_state ^ (gate_toggle_mask & (64'h1 << random_below(64)));
    end
  end

  // RESETS
  task automatic core_reset_start(int cycles);
    rst_n = 1'b0;
    fork
      begin
        repeat (cycles) @(posedge clk);
        #1 rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge apb_clk);
    #2 apb_rst_n = 1'b0;
    repeat (cycles) @(posedge apb_clk);
    #2 apb_rst_n = 1'b1;
  endtask

  // APB REQUESTS
  // Every transfer goes through one server process, which keeps a single
  // copy of the checking code however many places ask for transfers.
  typedef struct packed {
    bit        write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [3:0]  strb;
    bit        aligned;
    int        id;
  } apb_request_t;

  apb_request_t apb_requests[$];
  bit [32:0]    apb_results [int];
  int           apb_issued = 0;
  int           apb_served = -1;
  event         apb_kick;
  event         apb_finish;

  // APB MASTER
  longint apb_transfers = 0;
  longint apb_errors = 0;
  int     apb_longest = 0;
  int     edges_seen = 0;                // longest transfer since the caller cleared it
  int     response_queue = 0;            // beats queued when the last response came
  bit     apb_chained = 0;               // psel held for a transfer right behind the last

  task automatic apb_bus(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                         input bit aligned, input bit may_chain, output bit [31:0] rdata, output bit err,
                         output bit aborted, output realtime started, output int edges);
    bit logged = ctrl_either && write && strb == 4'hF && {addr[15:2], 2'b00} == ADDR_CTRL;
    aborted = 0;
    err = 0;
    rdata = '0;
    edges = 0;
    if (!aligned && !apb_chained) begin
      @(posedge apb_clk);
      #2;
    end
    apb_chained = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'(random64());
    apb_pstrb = strb;
    apb_pprot = random64();
    started = $realtime;
    if (logged) open_writes.push_back('{value: wdata[open_bit], setup: cycle, answer: NOT_YET});
    forever begin
      @(posedge apb_clk);
      edges++;
      if (apb_rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (edges == 1) begin
        #2 apb_penable = 1'b1;
        continue;
      end
      if (apb_pready === 1'b1) begin
        if (edges == 2) bench_fail($sformatf("APB transfer to %04h completed without a wait state", addr));
        rdata = apb_prdata;
        err = apb_pslverr;
        response_queue = beat_queue.size();
        if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
          bench_fail($sformatf("APB response to %04h has unknown bits", addr));
        break;
      end
      if (edges > 6000) begin
        bench_fail($sformatf("APB %s of %04h not answered after 6,000 cycles", write ? "write" : "read", addr));
        aborted = 1;
        break;
      end
    end
    if (logged) open_write_done(aborted, err);
    #2;
    apb_penable = 1'b0;
    if (may_chain && !aborted && apb_requests.size() > 0 && chance(50)) apb_chained = 1;
    else apb_psel = 1'b0;
    if (edges > apb_longest) apb_longest = edges;
    if (edges > edges_seen) edges_seen = edges;
  endtask

  function automatic bit [31:0] register_written(bit [15:0] addr, bit [31:0] data);
    case ({addr[15:2], 2'b00})
      ADDR_CTRL:        return data & 32'hF;
      ADDR_CYCLE_NS:    return data & 32'hFFF;
      ADDR_REC_TIMEOUT: return data & 32'h1FFF;
      ADDR_TAG0,
      ADDR_TAG1:        return data & TAG_MASK;
      default:          return '0;
    endcase
  endfunction

  function automatic bit recovery_match(bit [63:0] seen, bit [63:0] expected, bit upper);
    bit [13:0] diff;
    if (upper) begin
      seen[31:0] = expected[31:0];
    end else begin
      seen[63:32] = expected[63:32];
    end
    diff = seen[62:49] - expected[62:49];
    if (diff == 14'h0001 || diff == 14'h3FFF) seen[62:49] = expected[62:49];
    return seen == expected;
  endfunction

  function automatic bit half_match(int target, bit [63:0] candidate, bit [31:0] seen, bit upper);
    bit [63:0] value = candidate;
    if (upper) value[63:32] = seen;
    else value[31:0] = seen;
    if (target == TARGET_RECOVERY) return recovery_match(value, candidate, upper);
    return value == candidate;
  endfunction

  // Frames in flight or done during a write must not use its target
  function automatic void conflict_check(int target, int index, longint since, bit [15:0] addr,
                                        bit [63:0] new_entry = '0);
    bit [63:0] old_entry = target > TARGET_REGISTER ? model.table_entry(target, index) : '0;
    foreach (pending[i])
      if (touches(model.touch_of(pending[i].header), target, index, old_entry, new_entry))
        bench_fail($sformatf("stimulus writes %04h while %s uses it", addr, frame_text(pending[i])));
    if (input_state == 1 && target == TARGET_REGISTER)
      bench_fail($sformatf("stimulus writes %04h while a header is half taken", addr));
    foreach (touch_log[i])
      if (touch_log[i].cycle >= since && touches(touch_log[i].touch, target, index, old_entry, new_entry))
        bench_fail($sformatf("stimulus writes %04h while a frame on it left the pipeline", addr));
  endfunction

  task automatic apb_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                            input bit aligned, output bit [31:0] rdata, output bit err);
    int      index;
    bit      upper;
    int      target = address_target(addr, index, upper);
    bit      watch = !write && !upper && (target == TARGET_METER_STATE || target == TARGET_RECOVERY);
    longint  since = cycle;
    realtime started;
    realtime ended;
    int      edges;
    bit      aborted;
    bit      ready_at_start;
    string   what = $sformatf("%s %04h", write ? "write" : "read", addr);

    if (watch) begin
      watch_target = target;
      watch_index = index;
      watch_candidates.delete();
      watch_candidates.push_back(model.table_entry(target, index));
      watch_active = 1;
    end
    ready_at_start = core_ready && rst_n === 1'b1 && core_up_time <= $realtime - 100.0;

    apb_bus(write, addr, wdata, strb, aligned, !watch, rdata, err, aborted, started, edges);
    ended = $realtime;
    if (trace_apb)
      $display("%0.1f ns: APB %s data %08h strobes %b: %s%08h after %0d cycles", $realtime, what, wdata, strb,
               aborted ? "cut " : err ? "pslverr " : "", rdata, edges);
    apb_transfers++;
    if (err) apb_errors++;

    if (aborted) begin
      watch_active = 0;
      if (!ready_at_start) return;
      if (write && strb == 4'hF && target == TARGET_REGISTER && addr[7:0] != ADDR_ID[7:0]
          && addr[7:0] != ADDR_HDR_DISCARDS[7:0]) begin
        ambiguous_valid = 1;
        ambiguous_target = TARGET_REGISTER;
        ambiguous_addr = {addr[15:2], 2'b00};
        ambiguous_old = model.register_value(addr);
        ambiguous_new = register_written(addr, wdata);
      end else if (write && strb == 4'hF && target > TARGET_REGISTER && !upper) begin
        stage_write_unknown = 1;
      end else if (write && strb == 4'hF && target > TARGET_REGISTER && upper && model.write_stage_valid) begin
        if (stage_write_unknown) bench_fail("stimulus cut an upper write whose staged word is unknown");
        ambiguous_valid = 1;
        ambiguous_target = target;
        ambiguous_index = index;
        ambiguous_old = model.table_entry(target, index);
        ambiguous_new = {wdata, model.write_stage[31:0]};
      end else if (!write && target > TARGET_REGISTER && !upper) begin
        stage_read_unknown = 1;
      end
      return;
    end

    // a core reset met the transfer
    if (core_down_time >= started - 40.0) begin
      watch_active = 0;
      if (!err && ended - core_down_time > 120.0)
        bench_fail($sformatf("%s answered without pslverr %0t ns after rst_n asserted", what, ended - core_down_time));
      return;
    end

    if (!ready_at_start) begin
      if (!(core_ready && core_up_time <= ended) || err) begin
        watch_active = 0;
        if (!err) bench_fail($sformatf("%s answered without pslverr while the core is not ready", what));
        else if (!core_ready && edges > 8 && core_down_time < started - 100.0)
          bench_fail($sformatf("%s took %0d APB cycles while the core is not ready, not at once", what, edges));
        return;
      end
    end

    // served: compare with the model
    if (write) begin
      bit expected_err;
      if (ctrl_either && {addr[15:2], 2'b00} == ADDR_CTRL) begin
        bit [3:0] others = 4'hF;
        others[open_bit] = 1'b0;
        if (((wdata[3:0] ^ model.ctrl) & others) != 0)
          bench_fail($sformatf("stimulus writes CTRL %08h in traffic, which changes more than bit %0d", wdata, open_bit));
      end else if (target == TARGET_REGISTER && !key_inner_either && ({addr[15:2], 2'b00} == ADDR_CTRL
                                        || {addr[15:2], 2'b00} == ADDR_TAG0 || {addr[15:2], 2'b00} == ADDR_TAG1))
        conflict_check(TARGET_REGISTER, 0, since, addr);
      if (pin_active && pin_write && target == pin_target && index == pin_index && upper) begin
        if (err) bench_fail($sformatf("%s answered with pslverr", what));
        return;
      end
      if (target > TARGET_REGISTER && upper && strb == 4'hF) begin
        if (stage_write_unknown) bench_fail("stimulus writes an upper word after a cut lower write");
        conflict_check(target, index, since, addr, {wdata, model.write_stage[31:0]});
      end
      if (target > TARGET_REGISTER && !upper && strb == 4'hF) stage_write_unknown = 0;
      if (ambiguous_valid && target == ambiguous_target && (target == TARGET_REGISTER ?
            {addr[15:2], 2'b00} == ambiguous_addr : index == ambiguous_index && upper))
        ambiguous_valid = 0;
      expected_err = model.apb_write(addr, wdata, strb);
      if (expected_err != err)
        bench_fail($sformatf("%s data %08h strobes %b: pslverr %0b, expected %0b", what, wdata, strb, err, expected_err));
      if (!err && target > TARGET_REGISTER && upper) begin
        if (target == TARGET_METER_STATE) hazard_meter[index] = 0;
        if (target == TARGET_RECOVERY) hazard_recovery[index] = 0;
      end
      return;
    end

    if (target == TARGET_NONE) begin
      if (!err) bench_fail($sformatf("%s of an unmapped address answered without pslverr", what));
      return;
    end
    if (err) begin
      watch_active = 0;
      bench_fail($sformatf("%s answered with pslverr", what));
      return;
    end

    if (target == TARGET_REGISTER) begin
      bit [31:0] expected;
      void'(model.apb_read(addr, expected));
      if (ambiguous_valid && ambiguous_target == TARGET_REGISTER && ambiguous_addr == {addr[15:2], 2'b00}) begin
        ambiguous_valid = 0;
        if (rdata == ambiguous_new[31:0]) begin
          void'(model.apb_write(addr, ambiguous_new[31:0], 4'hF));
          expected = rdata;
        end
      end
      if (rdata !== expected) bench_fail($sformatf("%s returned %08h, expected %08h", what, rdata, expected));
      return;
    end

    if (upper) begin
      bit [63:0] kept[$];
      if (stage_read_unknown) bench_fail("stimulus reads an upper word after a cut lower read");
      foreach (stage_candidates[i])
        if (half_match(stage_target, stage_candidates[i], rdata, 1)) kept.push_back(stage_candidates[i]);
      if (kept.size() == 0) begin
        bench_fail($sformatf("%s returned %08h, expected upper word of the read staging register %016h",
                             what, rdata, stage_candidates[0]));
        return;
      end
      if (ambiguous_valid && ambiguous_target == stage_target && ambiguous_candidates.size() > 0) begin
        model.set_table_entry(ambiguous_target, ambiguous_index, kept[0]);
        ambiguous_valid = 0;
        ambiguous_candidates.delete();
      end
      stage_candidates = kept;
      return;
    end

    // lower word of a table entry
    stage_read_unknown = 0;
    stage_target = target;
    stage_candidates.delete();
    if (ambiguous_valid && ambiguous_target == target && ambiguous_index == index) begin
      watch_active = 0;
      if (ambiguous_old[31:0] == rdata) stage_candidates.push_back(ambiguous_old);
      if (ambiguous_new[31:0] == rdata) stage_candidates.push_back(ambiguous_new);
      if (stage_candidates.size() == 0) begin
        bench_fail($sformatf("%s returned %08h after a cut write, expected the lower word of %016h or %016h",
                             what, rdata, ambiguous_old, ambiguous_new));
        stage_candidates.push_back(ambiguous_old);
      end
      if (stage_candidates.size() == 1 || stage_candidates[0] == stage_candidates[stage_candidates.size() - 1]) begin
        model.set_table_entry(target, index, stage_candidates[0]);
        ambiguous_valid = 0;
      end else begin
        ambiguous_candidates = stage_candidates;
      end
      return;
    end

    if (watch && pin_active && !pin_write && target == pin_target && index == pin_index) begin
      int waited = 0;
      watch_active = 0;
      while (!pin_done && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      stage_candidates.push_back(pin_value);
      if (!half_match(target, pin_value, rdata, 0))
        bench_fail($sformatf("%s in the idle slot returned %08h, expected lower word of %016h", what, rdata, pin_value));
      return;
    end

    if (watch) begin
      longint needed = frames_started;
      int waited = 0;
      while (frames_done < needed && watch_active && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      if (!watch_active) begin
        stage_read_unknown = 1;
        return;
      end
      watch_active = 0;
      if ((target == TARGET_METER_STATE && hazard_meter[index]) ||
          (target == TARGET_RECOVERY && hazard_recovery[index]))
        bench_fail($sformatf("stimulus reads %04h where the sweep may have acted", addr));
      foreach (watch_candidates[i])
        if (half_match(target, watch_candidates[i], rdata, 0)) stage_candidates.push_back(watch_candidates[i]);
      if (stage_candidates.size() == 0) begin
        bench_fail($sformatf("%s returned %08h; the entry was %016h before the frames in flight and %016h after them",
                             what, rdata, watch_candidates[0], watch_candidates[watch_candidates.size() - 1]));
        stage_candidates.push_back(watch_candidates[watch_candidates.size() - 1]);
      end
      return;
    end

    begin
      bit [31:0] expected;
      void'(model.apb_read(addr, expected));
      stage_candidates.push_back(model.read_stage);
      if (rdata !== expected)
        bench_fail($sformatf("%s returned %08h, expected lower word of %016h", what, rdata, model.read_stage));
    end
  endtask

  initial begin : apb_server
    apb_request_t request;
    bit [31:0] rdata;
    bit err;
    forever begin
      if (apb_requests.size() == 0) @(apb_kick);
      if (apb_requests.size() == 0) continue;
      request = apb_requests.pop_front();
      apb_access(request.write, request.addr, request.wdata, request.strb, request.aligned, rdata, err);
      apb_results[request.id] = {err, rdata};
      apb_served = request.id;
      ->apb_finish;
    end
  end

  function automatic int apb_post(bit write, bit [15:0] addr, bit [31:0] wdata, bit [3:0] strb, bit aligned);
    int id = apb_issued++;
    apb_requests.push_back('{write: write, addr: addr, wdata: wdata, strb: strb, aligned: aligned, id: id});
    ->apb_kick;
    return id;
  endfunction

  task automatic apb_wait(int id, output bit [31:0] rdata, output bit err);
    while (apb_served < id) @(apb_finish);
    {err, rdata} = apb_results[id];
    apb_results.delete(id);
  endtask

  task automatic apb_call(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                          input bit aligned, output bit [31:0] rdata, output bit err);
    apb_wait(apb_post(write, addr, wdata, strb, aligned), rdata, err);
  endtask

  // APB CONVENIENCE
  task automatic apb_write32(bit [15:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    apb_call(1, addr, data, 4'hF, 0, rdata, err);
  endtask

  task automatic apb_read32(bit [15:0] addr, output bit [31:0] data);
    bit err;
    apb_call(0, addr, '0, 4'h0, 0, data, err);
  endtask

  // Both words are queued at once, so the second may follow on the bus
  // without an idle cycle.
  task automatic write_entry(bit [15:0] base, int index, bit [63:0] value);
    int low = apb_post(1, base + 16'(index * 8), value[31:0], 4'hF, 0);
    int high = apb_post(1, base + 16'(index * 8) + 16'd4, value[63:32], 4'hF, 0);
    bit [31:0] rdata;
    bit err;
    apb_wait(low, rdata, err);
    apb_wait(high, rdata, err);
  endtask

  task automatic read_entry(bit [15:0] base, int index, output bit [63:0] value);
    int low = apb_post(0, base + 16'(index * 8), '0, 4'h0, 0);
    int high = apb_post(0, base + 16'(index * 8) + 16'd4, '0, 4'h0, 0);
    bit err;
    apb_wait(low, value[31:0], err);
    apb_wait(high, value[63:32], err);
  endtask

  task automatic check_entry(bit [15:0] base, int index);
    bit [63:0] value;
    read_entry(base, index, value);
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_core_ready();
    bit [31:0] data;
    bit err;
    int tries = 0;
    while (!core_ready && tries < 4000) begin
      @(posedge clk);
      tries++;
    end
    if (!core_ready) bench_fail("core not ready 4,000 cycles after reset");
    do begin
      apb_call(0, ADDR_ID, '0, 4'h0, 0, data, err);
      tries++;
    end while (err && tries < 4100);
  endtask

  task automatic wait_idle();
    int waited = 0;
    while ((beat_queue.size() > 0 || beat_busy || pending.size() > 0 || input_state != 0) && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 200000) bench_fail("headers still outstanding after 200,000 cycles");
    wait_cycles(4);
  endtask

  task automatic reset_both();
    fork
      core_reset(6);
      apb_reset(5);
    join
    wait_core_ready();
  endtask

  // Waits past 1,024 idle slots and applies the sweep to the model. The
  // bench cannot see which slot the sweep takes, so every entry must stay
  // on one side of its sweep condition for the whole wait, with one unit of
  // margin for the ACCEPT_TIME estimate. A recovery entry's condition has two
  // edges, REC_TIMEOUT and the lead window 32 units ahead, and the tries at
  // first - 1 and last + 1 unit of the elapsed time fence both.
  task automatic settle_sweep(bit busy = 0);
    bit [31:0] first;
    bit [31:0] last;
    bit [31:0] elapsed_first;
    bit [31:0] elapsed_last;
    bit        waiting = 1;
    wait_idle();
    first = local_now();
    elapsed_first = elapsed_now();
    fork
      begin
        wait_cycles(2300);
        waiting = 0;
      end
      while (busy && waiting) control_activity();
    join
    last = local_now();
    elapsed_last = elapsed_now();
    for (int m = 0; m < 512; m++) begin
      bit a = model.meter_sweepable(m, first - 32'h10000);
      bit b = model.meter_sweepable(m, last + 32'h10000);
      bit c = model.recovery_sweepable(m, elapsed_first - 32'h10000);
      bit d = model.recovery_sweepable(m, elapsed_last + 32'h10000);
      bit e = model.recovery_sweepable(m, elapsed_first + 32'h10000);
      if (a != b) bench_fail($sformatf("stimulus: meter %0d crosses the sweep window during the wait", m));
      if (c != d || c != e) begin
        bit [13:0] age = elapsed_first[29:16] - model.recovery_table[m][62:49];
        bench_fail($sformatf("stimulus: recovery %0d is within one unit of %s", m,
                             age >= 14'h3000 ? "the lead window" : "its timeout"));
      end
      model.sweep(m, last, elapsed_last);
    end
    clear_hazards();
  endtask

  // Register transfers leave every slot idle, and a state read of meter 0
  // takes one, which the sweep must give up without losing its place.
  task automatic control_activity();
    bit [31:0] data;
    bit [63:0] entry;
    case (random_below(4))
      0:       apb_read32(ADDR_ID, data);
      1:       apb_read32(ADDR_REC_TIMEOUT, data);
      2:       apb_write32(ADDR_CTRL, 32'(model.ctrl));
      default: read_entry(BASE_METER_STATE, 0, entry);
    endcase
  endtask

  // STREAMS
  function automatic bit [63:0] safe_entry(bit [15:0] base);
    return source.safe_entry(base, local_now(), elapsed_now());
  endfunction

  // Places the key, loads way and filter, and keeps the stream
  task automatic add_stream(inout stream_t s);
    bit [59:0] key = source.stream_key(s);
    int sid = source.place_key(key);
    if (sid > 1023) bench_fail($sformatf("stimulus found no free way for key %h", key));
    s.sid = sid;
    write_entry(BASE_WAY, s.sid, {1'b1, 3'(random64()), key});
    write_entry(BASE_FILTER, s.sid, s.filter);
    source.streams.push_back(s);
  endtask

  task automatic send(header_t h, int gap = 0);
    beat_t first;
    beat_t second;
    first = '{data: h.data[255:0], last: 1'b0, port: h.port, length: h.length, timestamp: h.timestamp,
              gap: gap, cut: 1'b0, cut_offered: 1'b0};
    second = '{data: h.data[511:256], last: 1'b1, port: 5'(random64()), length: 14'(random64()),
               timestamp: 32'(random64()), gap: 0, cut: 1'b0, cut_offered: 1'b0};
    beat_queue.push_back(first);
    beat_queue.push_back(second);
  endtask

  task automatic send_beat(bit [255:0] data, bit last, int gap = 0, bit [4:0] port = 0, bit [13:0] length = 64,
                           bit [31:0] timestamp = 0);
    beat_t b = '{data: data, last: last, port: port, length: length, timestamp: timestamp, gap: gap, cut: 1'b0,
                 cut_offered: 1'b0};
    beat_queue.push_back(b);
  endtask

  task automatic throttle(int depth);
    while (beat_queue.size() > depth) @(posedge clk);
  endtask

  // Timestamps follow the simulation time, ahead of it by an offset
  function automatic bit [31:0] wall_ns();
    longint ns = longint'($realtime);
    return 32'd1000 + 32'(ns);
  endfunction

  // Meters first .. first+count-1 with random rates and sizes
  task automatic random_meters(int first, int count);
    for (int m = first; m < first + count; m++) begin
      bit [20:0] cir = chance(20) ? 21'(random_below(2000)) : 21'(20000 + random_below(400000));
      bit [20:0] eir = chance(30) ? 21'h0 : 21'(random_below(300000));
      bit [8:0]  cbs = 1 + random_below(chance(50) ? 8 : 80);
      bit [8:0]  ebs = chance(20) ? 9'h0 : 9'(1 + random_below(60));
      write_entry(BASE_METER_CFG, m, source.meter_config(cir, eir, cbs, ebs, chance(40), chance(25)));
      source.meter_pool.push_back(m);
    end
  endtask

  // Plain streams, then pairs that carry one talker over two paths
  task automatic build_streams(int plain, int pairs, int recovery_base, int gate_percent = 20, bit pairs_gated = 0);
    for (int i = 0; i < plain; i++) begin
      bit [4:0] port = random_below(18);
      stream_t s = source.new_stream(source.random_filter(chance(75), chance(30), 9'(recovery_base + pairs + i), port,
                                                          chance(gate_percent)));
      s.port = port;
      add_stream(s);
    end
    for (int p = 0; p < pairs; p++) begin
      stream_t a;
      stream_t b;
      bit [4:0] port_a = random_below(18);
      bit [4:0] port_b = random_below(18);
      talker_t t;
      a = source.new_stream(source.random_filter(chance(85), 1, 9'(recovery_base + p), port_a, pairs_gated));
      a.seq_kind = chance(50) ? 1 : 2;
      a.vlans = 1 + random_below(2);
      a.port = port_a;
      b = a;
      b.outer_vid = a.outer_vid ^ 12'h800;
      b.inner_vid = a.inner_vid ^ 12'h800;
      b.filter = source.random_filter(chance(85), 1, 9'(recovery_base + p), port_b, pairs_gated);
      b.port = port_b;
      add_stream(a);
      t.stream_a = source.streams.size() - 1;
      add_stream(b);
      t.stream_b = source.streams.size() - 1;
      t.seq = random64();
      source.talkers.push_back(t);
    end
    source.usable_streams = source.streams.size();
  endtask

  // Generates headers with the given gap pattern, keeping the queue short
  task automatic traffic(int count, int gap_percent, int max_gap, bit [31:0] shift = 0);
    for (int n = 0; n < count; n++) begin
      throttle(12);
      send(source.next_header(wall_ns() + shift), chance(gap_percent) ? 1 + random_below(max_gap) : 0);
    end
  endtask

  function automatic real segment_rate();
    if (segment_first_cycle < 0 || segment_last_cycle <= segment_first_cycle) return -1.0;
    return real'(segment_last_cycle - segment_first_cycle) / real'(segment_last - segment_first);
  endfunction

  task automatic reset_traffic_state();
    source.clear();
  endtask

  // PREDICTION FOR DIRECTED CASES
  // Directed runs check that the model reaches the case they aim at, on a
  // copy of the model taken while no header is outstanding.
  psfp_model scratch;

  function automatic bit [63:0] predict(header_t h);
    result_t r;
    touch_t t;
    if (scratch == null) scratch = new();
    scratch.copy_from(model);
    t = scratch.touch_of(h);
    r = scratch.process(h, t.gate_en ? gate_state[t.gate] : 1'b1, elapsed_now());
    return r.descriptor;
  endfunction

  task automatic send_expect(header_t h, bit [3:0] reason, string what, int gap = 0);
    bit [63:0] d;
    wait_idle();
    d = predict(h);
    if (d[15:12] != reason)
      bench_fail($sformatf("stimulus for %s gives %s in the model, meant %s", what, reason_name(d[15:12]),
                           reason_name(reason)));
    send(h, gap);
    wait_idle();
  endtask

  // Sends a burst back to back, or gap cycles apart, and checks the colours the model gives
  task automatic burst_expect(header_t list[$], string colours, string what, int gap = 0);
    psfp_model copy = new();
    string got = "";
    wait_idle();
    copy.copy_from(model);
    foreach (list[i]) begin
      touch_t t = copy.touch_of(list[i]);
      result_t r = copy.process(list[i], t.gate_en ? gate_state[t.gate] : 1'b1, elapsed_now());
      case (r.descriptor[15:12])
        REASON_NONE:         got = {got, r.descriptor[19] ? "y" : "g"};
        REASON_METER_RED:    got = {got, "r"};
        REASON_METER_YELLOW: got = {got, "Y"};
        REASON_DUPLICATE:    got = {got, "d"};
        REASON_ROGUE:        got = {got, "R"};
        REASON_NO_SEQUENCE:  got = {got, "n"};
        default:             got = {got, "x"};
      endcase
    end
    if (colours != "" && got != colours)
      bench_fail($sformatf("stimulus for %s gives %s in the model, meant %s", what, got, colours));
    foreach (list[i]) send(list[i], i > 0 ? gap : 0);
    wait_idle();
  endtask

  // WORKLOAD
  bit traffic_running = 0;

  task automatic static_activity();
    bit [63:0] value;
    int loaded = 0;
    while (traffic_running) begin
      case (random_below(6))
        0: check_entry(BASE_WAY, random_below(1024));
        1: check_entry(BASE_FILTER, source.streams[random_below(source.streams.size())].sid);
        2: check_entry(BASE_METER_CFG, random_below(512));
        3: begin
          bit [31:0] data;
          apb_read32(chance(50) ? ADDR_ID : ADDR_TAG0, data);
        end
        4: if (loaded < 12) begin
          stream_t s = source.new_stream(source.random_filter(chance(75), 0, 0, 5'd0, 0));
          add_stream(s);
          source.usable_streams = source.streams.size();
          loaded++;
        end
        default: if (source.meter_pool.size() < 150) random_meters(300 + source.meter_pool.size(), 1);
      endcase
    end
  endtask

  task automatic state_activity();
    while (traffic_running) begin
      case (random_below(4))
        0: check_entry(BASE_METER_STATE, source.meter_pool[random_below(source.meter_pool.size())]);
        1: if (source.talkers.size() > 0) check_entry(BASE_RECOVERY, random_below(source.talkers.size()));
        2: begin
          int m = 480 + random_below(30);
          write_entry(BASE_METER_STATE, m, safe_entry(BASE_METER_STATE) & 64'h7FFF_FFFF_FFFF_FFFF);
          check_entry(BASE_METER_STATE, m);
        end
        default: begin
          int r = 480 + random_below(30);
          write_entry(BASE_RECOVERY, r, safe_entry(BASE_RECOVERY) & 64'h7FFF_FFFF_FFFF_FFFF);
          check_entry(BASE_RECOVERY, r);
        end
      endcase
    end
  endtask

  task automatic send_malformed();
    if (chance(50)) send_beat(random256(), 1'b1, random_below(3));
    else begin
      stream_t s = source.new_stream('0);
      header_t h = source.stream_header(s, 0, random_below(18), 100, wall_ns());
      send_beat(h.data[255:0], 1'b0, random_below(3), h.port, h.length, h.timestamp);
      send_beat(h.data[511:256], 1'b0, random_below(2));
      repeat (random_below(3)) send_beat(random256(), 1'b0, random_below(2));
      send_beat(random256(), 1'b1, random_below(2));
    end
  endtask

  task automatic final_readback();
    bit [31:0] data;
    wait_idle();
    foreach (source.meter_pool[i]) check_entry(BASE_METER_STATE, source.meter_pool[i]);
    for (int r = 0; r < 512; r++) if (model.recovery_table[r] != RECOVERY_CLEAR) check_entry(BASE_RECOVERY, r);
    for (int i = 0; i < source.streams.size(); i += 7) begin
      check_entry(BASE_WAY, source.streams[i].sid);
      check_entry(BASE_FILTER, source.streams[i].sid);
    end
    apb_read32(ADDR_HDR_DISCARDS, data);
  endtask

  task automatic run_workload();
    int headers = 4000;
    longint start;
    reset_both();
    apb_write32(ADDR_TAG0, 32'h8001_9100);
    random_meters(0, 48);
    build_streams(40, 24, 0);
    gate_state = '1;
    gate_toggle_mask = 64'hF0;
    gate_mode = 1;
    source.tag_insert_percent = 5;
    wait_idle();

    // back to back, with way, filter and meter configuration traffic
    start = frames_started;
    segment_first = start + 10;
    segment_last = start + headers - 10;
    traffic_running = 1;
    fork
      begin
        traffic(headers, 0, 0);
        traffic_running = 0;
      end
      static_activity();
    join
    wait_idle();
    cycles_per_header = segment_rate();
    if (cycles_per_header < 0.0 || cycles_per_header > 2.0)
      bench_fail($sformatf("back-to-back headers took %0.3f cycles each, limit 2.0", cycles_per_header));

    // gaps, malformed headers, state table accesses
    traffic_running = 1;
    fork
      begin
        for (int n = 0; n < 1500; n++) begin
          throttle(10);
          if (random_below(60) == 0) send_malformed();
          send(source.next_header(wall_ns()), chance(30) ? 1 + random_below(6) : 0);
        end
        traffic_running = 0;
      end
      state_activity();
    join
    final_readback();
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    int held;
    reset_both();
    random_meters(0, 16);
    build_streams(16, 6, 0);
    gate_state = '1;
    gate_toggle_mask = 64'hFF;
    gate_mode = 1;
    idle_junk = 1;
    wait_idle();

    // with res_ready low, ten headers fill the FIFO and two more may wait
    ready_mode = 4;
    held = frames_started;
    fork
      traffic(30, 0, 0);
    join_none
    wait_cycles(400);
    held = frames_started - held;
    if (held < 10 || held > 13)
      bench_fail($sformatf("%0d headers taken while res_ready was low, expected 10 to 12 and one first beat", held));
    ready_mode = 0;
    wait_idle();

    for (int i = 0; i < 6; i++) begin
      int modes[6] = '{2, 1, 3, 2, 3, 1};
      ready_mode = modes[i];
      fork
        traffic(600, i % 2 == 0 ? 0 : 30, 5);
        if (i == 3) begin
          traffic_running = 1;
          wait_cycles(200);
          check_entry(BASE_METER_STATE, source.meter_pool[0]);
          check_entry(BASE_RECOVERY, 0);
        end
      join
    end
    ready_mode = 0;
    final_readback();
  endtask

  // TABLE LOADS UNDER TRAFFIC
  task automatic run_apb_load();
    longint start;
    int limit_edges = 0;
    reset_both();
    random_meters(0, 24);
    build_streams(24, 8, 0);
    wait_idle();

    // back to back with loads of ways, filters and meter configuration
    start = frames_started;
    segment_first = start + 10;
    segment_last = start + 1490;
    traffic_running = 1;
    fork
      begin
        traffic(1500, 0, 0);
        traffic_running = 0;
      end
      static_activity();
    join
    wait_idle();
    cycles_per_header = segment_rate();
    if (cycles_per_header < 0.0 || cycles_per_header > 2.0)
      bench_fail($sformatf("back-to-back headers with table loads took %0.3f cycles each", cycles_per_header));

    // a meter state read waits while every slot carries a header
    begin
      longint last_first_beat;
      bit [31:0] data;
      fork
        traffic(300, 0, 0);
        begin
          wait_cycles(100);
          apb_read32(BASE_METER_STATE + 16'(8 * source.meter_pool[0]), data);
          if (response_queue > 8)
            bench_fail("meter state read answered while every slot carried a header");
          apb_read32(BASE_METER_STATE + 16'(8 * source.meter_pool[0]) + 16'd4, data);
        end
      join
    end
    wait_idle();

    // an idle slot every sixteen headers lets state accesses through
    traffic_running = 1;
    fork
      begin
        for (int n = 0; n < 2000; n++) begin
          throttle(12);
          send(source.next_header(wall_ns()), n % 16 == 15 ? 4 : 0);
        end
        traffic_running = 0;
      end
      begin
        while (traffic_running) begin
          case (random_below(5))
            0: begin
              stream_t s = source.new_stream(source.random_filter(chance(75), chance(30), 9'(200 + random_below(40)), 5'd0, 0));
              add_stream(s);
              source.usable_streams = source.streams.size();
            end
            1: random_meters(300 + source.meter_pool.size(), 1);
            default: begin
              edges_seen = 0;
              state_step();
              if (edges_seen > 200)
                bench_fail($sformatf("state table access took %0d APB cycles with an idle slot every 16 headers",
                                     edges_seen));
              if (edges_seen > limit_edges) limit_edges = edges_seen;
            end
          endcase
        end
      end
    join
    $display("run apb_load: longest state table access %0d APB cycles", limit_edges);
    final_readback();
  endtask

  task automatic state_step();
    case (random_below(4))
      0: check_entry(BASE_METER_STATE, source.meter_pool[random_below(source.meter_pool.size())]);
      1: check_entry(BASE_RECOVERY, random_below(source.talkers.size()));
      2: write_entry(BASE_METER_STATE, 470 + random_below(40), safe_entry(BASE_METER_STATE) & 64'h7FFF_FFFF_FFFF_FFFF);
      default: write_entry(BASE_RECOVERY, 470 + random_below(40), safe_entry(BASE_RECOVERY) & 64'h7FFF_FFFF_FFFF_FFFF);
    endcase
  endtask

  // REGISTERS AND STAGING
  task automatic run_apb();
    bit [31:0] data;
    bit err;
    bit [15:0] bad[$] = '{16'h001C, 16'h0020, 16'h0FFC, 16'h1FFC, 16'h7000, 16'h7FFC, 16'h9000, 16'h9FFC,
                          16'hB000, 16'hC000, 16'hFFFC};
    reset_both();

    // staging after reset
    apb_call(1, BASE_FILTER + 16'd12, 32'h1234_5678, 4'hF, 0, data, err);
    apb_read32(BASE_WAY + 16'd4, data);

    // reset values and masks
    for (bit [15:0] a = 0; a <= ADDR_TAG1; a += 4) apb_read32(a, data);
    table_readback(1);
    for (int k = 0; k < 8; k++) begin
      for (bit [15:0] a = ADDR_CTRL; a <= ADDR_TAG1; a += 4) begin
        apb_write32(a | 16'(random_below(4)), 32'(random64()));
        apb_read32(a | 16'(random_below(4)), data);
      end
    end
    apb_call(1, ADDR_ID, 32'hFFFF_FFFF, 4'hF, 0, data, err);
    apb_call(1, ADDR_HDR_DISCARDS, 32'h0, 4'hF, 0, data, err);
    foreach (bad[i]) begin
      apb_call(1, bad[i], 32'(random64()), 4'hF, 0, data, err);
      apb_call(0, bad[i], '0, 4'h0, 0, data, err);
    end

    // strobes
    for (int k = 0; k < 6; k++) begin
      bit [3:0] strb = 4'(random_below(15));
      apb_call(1, ADDR_TAG1, 32'(random64()), strb, 0, data, err);
      apb_call(1, BASE_METER_CFG + 16'd8, 32'(random64()), strb, 0, data, err);
      apb_call(1, BASE_METER_CFG + 16'd12, 32'(random64()), strb, 0, data, err);
      apb_read32(ADDR_TAG1, data);
      check_entry(BASE_METER_CFG, 1);
      apb_call(0, ADDR_CYCLE_NS, '0, 4'(random64()), 0, data, err);
    end

    // every table, first and last entries
    apb_write32(ADDR_REC_TIMEOUT, 0);
    write_entry(BASE_WAY, 0, random64());
    write_entry(BASE_WAY, 1023, random64());
    write_entry(BASE_FILTER, 0, random64());
    write_entry(BASE_FILTER, 1023, random64());
    write_entry(BASE_METER_CFG, 0, random64());
    write_entry(BASE_METER_CFG, 511, random64());
    write_entry(BASE_METER_STATE, 0, safe_entry(BASE_METER_STATE));
    write_entry(BASE_METER_STATE, 511, safe_entry(BASE_METER_STATE));
    write_entry(BASE_RECOVERY, 0, safe_entry(BASE_RECOVERY));
    write_entry(BASE_RECOVERY, 511, safe_entry(BASE_RECOVERY));
    check_entry(BASE_WAY, 0);
    check_entry(BASE_WAY, 1023);
    check_entry(BASE_FILTER, 0);
    check_entry(BASE_FILTER, 1023);
    check_entry(BASE_METER_CFG, 0);
    check_entry(BASE_METER_CFG, 511);
    check_entry(BASE_METER_STATE, 0);
    check_entry(BASE_METER_STATE, 511);
    check_entry(BASE_RECOVERY, 0);
    check_entry(BASE_RECOVERY, 511);
    for (int k = 0; k < 40; k++) begin
      bit [15:0] bases[5] = '{BASE_WAY, BASE_FILTER, BASE_METER_CFG, BASE_METER_STATE, BASE_RECOVERY};
      bit [15:0] base = bases[k % 5];
      int index = random_below(base < BASE_METER_CFG ? 1024 : 512);
      write_entry(base, index, safe_entry(base));
      check_entry(base, index);
    end

    // one staged word serves several entries
    apb_write32(BASE_FILTER + 16'd80, 32'hCAFE_0001);
    apb_write32(BASE_FILTER + 16'd84, 32'h0000_0011);
    apb_write32(BASE_METER_CFG + 16'd92, 32'h0000_0022);
    apb_write32(BASE_WAY + 16'd1020, 32'h0000_0033);
    check_entry(BASE_FILTER, 10);
    check_entry(BASE_METER_CFG, 11);
    check_entry(BASE_WAY, 127);

    // a lower read between the staging writes changes nothing staged
    apb_write32(BASE_WAY + 16'd200, 32'hA5A5_0001);
    apb_read32(BASE_FILTER + 16'd80, data);
    apb_read32(BASE_METER_CFG + 16'd12, data);
    apb_write32(BASE_WAY + 16'd204, 32'h8000_0777);
    check_entry(BASE_WAY, 25);

    // the read staging register ignores writes and other tables
    apb_read32(BASE_METER_STATE + 16'd0, data);
    apb_write32(BASE_FILTER + 16'd96, 32'h1111_2222);
    apb_write32(BASE_FILTER + 16'd100, 32'h3333_4444);
    apb_read32(BASE_RECOVERY + 16'd4, data);
    apb_read32(BASE_FILTER + 16'd12, data);
    apb_read32(BASE_WAY + 16'd200, data);
    write_entry(BASE_METER_STATE, 9, safe_entry(BASE_METER_STATE));
    write_entry(BASE_RECOVERY, 9, safe_entry(BASE_RECOVERY));
    apb_read32(BASE_METER_STATE + 16'd76, data);

    // HDR_DISCARDS counts lone last beats
    repeat (3) send_beat(random256(), 1'b1, 2);
    wait_idle();
    apb_read32(ADDR_HDR_DISCARDS, data);
    model_expect(model.hdr_discards == 3, "three discards");
    for (int k = 0; k < 65540; k++) begin
      throttle(16);
      send_beat(random256(), 1'b1);
    end
    wait_idle();
    apb_read32(ADDR_HDR_DISCARDS, data);
    model_expect(model.hdr_discards == 16'hFFFF, "HDR_DISCARDS saturated");

    cycle_ns_case();

    // no access left a stray write anywhere
    table_readback(1);
  endtask

  // Every step-th entry of the nine tables against the model
  task automatic table_readback(int step);
    for (int i = 0; i < 1024; i += step) begin
      check_entry(BASE_WAY, i);
      check_entry(BASE_FILTER, i);
      if (i < 512) begin
        check_entry(BASE_METER_CFG, i);
        check_entry(BASE_METER_STATE, i);
        check_entry(BASE_RECOVERY, i);
      end
    end
  endtask

  // CYCLE_NS sets how fast the elapsed time and the local time run without
  // headers. Recovery 7 shows the elapsed time. The local time shows through
  // meter 200, whose LAST is written 220 us short of the sweep window, which
  // 20,000 cycles at 0xFFF cross and at the reset value would not.
  task automatic cycle_ns_case();
    localparam int METER = 200;
    stream_t   s;
    bit [31:0] data;
    bit [31:0] base;
    bit [13:0] accepted;
    apb_write32(ADDR_REC_TIMEOUT, 0);
    s = source.plain_stream(48'h02_00_00_00_00_01, 1, 12'h010, 1, pass_filter(0, 0, 9'd7, 1));
    add_stream(s);
    base = local_now() + 32'd1000;
    send(source.frame_of(s, 16'd1, 80, base));
    wait_idle();
    accepted = model.recovery_table[7][62:49];
    write_entry(BASE_METER_STATE, METER, {32'h0, local_now() - 32'h4000_0000 + 32'd220_000});
    apb_write32(ADDR_CYCLE_NS, 32'hFFF);
    wait_cycles(20000);
    send(source.frame_of(s, 16'd2, 80, base + 32'd10));
    wait_idle();
    check_entry(BASE_RECOVERY, 7);
    model_expect(model.recovery_table[7][62:49] - accepted >= 4, "elapsed time moved by CYCLE_NS");
    model_expect(model.meter_sweepable(METER, local_now() - 32'h10000), "local time moved by CYCLE_NS");
    settle_sweep();
    check_entry(BASE_METER_STATE, METER);
    apb_write32(ADDR_CYCLE_NS, 32'h8B2);
  endtask

  // RESETS IN TRAFFIC
  task automatic small_config();
    reset_traffic_state();
    random_meters(0, 8);
    build_streams(8, 3, 0);
    wait_idle();
  endtask

  task automatic run_resets();
    bit [31:0] data;
    bit err;
    reset_both();
    small_config();

    // core reset alone, then a transfer in the first APB cycle
    for (int k = 0; k < 3; k++) begin
      fork
        traffic(300, 20, 3);
        begin
          wait_cycles(200 + random_below(200));
          core_reset(4 + random_below(30));
          apb_call(0, ADDR_ID, '0, 4'h0, 0, data, err);
          if (!err) bench_fail("transfer in the first APB cycle after rst_n answered without pslverr");
        end
      join
      wait_idle();
      wait_core_ready();
      small_config();
    end

    // APB reset alone, cutting a transfer, then a transfer in the first APB cycle
    for (int k = 0; k < 3; k++) begin
      fork
        traffic(300, 20, 3);
        begin
          bit [31:0] low;
          wait_cycles(100 + random_below(100));
          fork
            apb_call(0, BASE_FILTER + 16'(8 * source.streams[0].sid), '0, 4'h0, 0, low, err);
            begin
              repeat (2 + random_below(6)) @(posedge apb_clk);
              apb_reset(4 + random_below(4));
            end
          join
          apb_call(0, ADDR_CTRL, '0, 4'h0, 1, data, err);
          check_entry(BASE_FILTER, source.streams[1].sid);
        end
      join
    end
    wait_idle();

    // core reset between the beats of a header
    begin
      header_t h = source.copy_header(0, 16'd5, wall_ns());
      beat_t first = '{data: h.data[255:0], last: 1'b0, port: h.port, length: h.length, timestamp: h.timestamp,
                       gap: 0, cut: 1'b1, cut_offered: 1'b0};
      beat_queue.push_back(first);
      send_beat(h.data[511:256], 1'b1);
      wait_cycles(20);
      traffic(20, 0, 0);
      wait_idle();
      wait_core_ready();
      apb_read32(ADDR_HDR_DISCARDS, data);
      model_expect(model.hdr_discards == 1, "second beat counted after the cut");
      small_config();
      traffic(100, 10, 3);
      wait_idle();
    end

    // core reset between the staging writes
    apb_write32(BASE_METER_CFG + 16'd16, 32'h0001_0000);
    core_reset(4);
    wait_core_ready();
    apb_call(1, BASE_METER_CFG + 16'd20, 32'h0000_0040, 4'hF, 0, data, err);
    if (!err) bench_fail("upper staging write after a core reset answered without pslverr");
    write_entry(BASE_METER_CFG, 2, 64'h0000_0040_0001_0000);
    check_entry(BASE_METER_CFG, 2);

    // rst_n during table and register transfers
    for (int k = 0; k < 4; k++) begin
      fork
        apb_call(1, k % 2 ? ADDR_TAG0 : BASE_FILTER + 16'd4, 32'(random64()), 4'hF, 0, data, err);
        begin
          wait_cycles(2 + random_below(20));
          core_reset(4 + random_below(8));
        end
      join
      wait_core_ready();
    end

    // both resets, APB released first, a read in its first cycle
    fork
      begin
        @(posedge clk);
        #1 rst_n = 1'b0;
      end
      apb_reset(4);
    join
    edges_seen = 0;
    apb_call(0, ADDR_ID, '0, 4'h0, 1, data, err);
    if (!err) bench_fail("read after apb_rst_n with the core in reset answered without pslverr");
    if (edges_seen > 16) bench_fail($sformatf("read after apb_rst_n with the core in reset took %0d APB cycles", edges_seen));
    apb_call(0, ADDR_TAG0, '0, 4'h0, 0, data, err);
    if (!err) bench_fail("read with the core in reset answered without pslverr");
    wait_cycles(50);
    #1 rst_n = 1'b1;
    apb_call(0, ADDR_ID, '0, 4'h0, 0, data, err);
    if (!err) bench_fail("read during clearing answered without pslverr");
    wait_core_ready();

    // both resets, core released first
    fork
      core_reset(10);
      begin
        @(posedge apb_clk);
        #2 apb_rst_n = 1'b0;
        repeat (40) @(posedge apb_clk);
        #2 apb_rst_n = 1'b1;
      end
    join
    apb_call(0, ADDR_ID, '0, 4'h0, 1, data, err);
    wait_core_ready();
    small_config();
    traffic(200, 20, 3);
    wait_idle();

    ready_edge_case();
  endtask

  // Writes and reads of REC_TIMEOUT back to back while clearing ends. A
  // refused write must leave the register alone, and every read shows the
  // last write that was served. Refused transfers repeat every three APB
  // cycles, and the start moves by one cycle on each reset, so that one of
  // them completes exactly as the core becomes ready.
  task automatic ready_edge_case();
    for (int k = 0; k < 12; k++) begin
      int ids[$];
      bit [31:0] data;
      bit err;
      core_reset(4 + random_below(8));
      wait_cycles(990);
      repeat (k % 3) @(posedge apb_clk);
      for (int n = 0; n < 20; n++) begin
        ids.push_back(apb_post(1, ADDR_REC_TIMEOUT, 32'h0100 + 32'(16 * k + n), 4'hF, n > 0));
        ids.push_back(apb_post(0, ADDR_REC_TIMEOUT, '0, 4'h0, 1));
      end
      foreach (ids[i]) apb_wait(ids[i], data, err);
      if (!core_ready) bench_fail("core not ready after the transfers across the end of clearing");
      apb_read32(ADDR_REC_TIMEOUT, data);
    end
  endtask

  // MINIMUM RESETS FROM A RANDOM START
  task automatic cut_transfer(int kind, int offset, int length);
    bit [31:0] data;
    bit err;
    bit [15:0] addr;
    bit [31:0] value = 32'(random64());
    case (kind)
      0: addr = ADDR_TAG1;
      1: begin
        apb_write32(BASE_FILTER + 16'd40, 32'(random64()));
        addr = BASE_FILTER + 16'd44;
      end
      2: begin
        apb_write32(BASE_METER_STATE + 16'd48, local_now());
        addr = BASE_METER_STATE + 16'd52;
        value[31] = 1'b0;
      end
      3: addr = BASE_RECOVERY + 16'd56;
      default: addr = BASE_METER_CFG + 16'd64;
    endcase
    fork
      apb_call(kind != 3, addr, value, 4'hF, 0, data, err);
      begin
        @(posedge apb_clk);
        repeat (offset) @(posedge apb_clk);
        #2 apb_rst_n = 1'b0;
        repeat (length) @(posedge apb_clk);
        #2 apb_rst_n = 1'b1;
      end
    join
    case (kind)
      0: apb_call(0, ADDR_TAG1, '0, 4'h0, 1, data, err);
      1: begin
        apb_call(0, BASE_FILTER + 16'd40, '0, 4'h0, 1, data, err);
        apb_read32(BASE_FILTER + 16'd44, data);
      end
      2: begin
        apb_call(0, BASE_METER_STATE + 16'd48, '0, 4'h0, 1, data, err);
        apb_read32(BASE_METER_STATE + 16'd52, data);
      end
      3: begin
        apb_call(0, BASE_RECOVERY + 16'd56, '0, 4'h0, 1, data, err);
        apb_read32(BASE_RECOVERY + 16'd60, data);
      end
      default: apb_call(0, ADDR_ID, '0, 4'h0, 1, data, err);
    endcase
    if (err) bench_fail($sformatf("first transfer after apb_rst_n cut at offset %0d answered with pslverr", offset));
  endtask

  task automatic run_reset_min();
    bit [31:0] data;
    bit err;

    // both at minimum length from whatever state the flops start in
    fork
      begin
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge apb_clk);
        #2 apb_rst_n = 1'b1;
      end
    join
    wait_core_ready();
    table_readback(7);
    small_config();
    traffic(200, 20, 3);
    wait_idle();

    // each alone at minimum length, with traffic
    fork
      traffic(300, 10, 3);
      begin
        wait_cycles(150);
        core_reset(4);
        apb_call(0, ADDR_ID, '0, 4'h0, 0, data, err);
        if (!err) bench_fail("transfer in the first APB cycle after a minimum rst_n answered without pslverr");
      end
    join
    wait_idle();
    wait_core_ready();
    small_config();
    fork
      traffic(300, 10, 3);
      begin
        wait_cycles(150);
        apb_reset(4);
        apb_call(0, ADDR_ID, '0, 4'h0, 1, data, err);
        if (err) bench_fail("transfer in the first APB cycle after a minimum apb_rst_n answered with pslverr");
      end
    join
    wait_idle();

    // apb_rst_n at every cycle of a transfer
    for (int kind = 0; kind < 5; kind++)
      for (int offset = 0; offset < 16; offset++)
        cut_transfer(kind, offset, 4);

    // both together at minimum length, in either order of release
    fork
      core_reset(4);
      apb_reset(4);
    join
    apb_call(0, ADDR_ID, '0, 4'h0, 1, data, err);
    if (!err) bench_fail("transfer during clearing answered without pslverr");
    wait_core_ready();
    fork
      begin
        @(posedge clk);
        #1 rst_n = 1'b0;
        repeat (12) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      apb_reset(4);
    join
    wait_core_ready();
    small_config();
    traffic(200, 20, 3);
  endtask

  // PARSER, LOOKUP AND FILTER
  task automatic run_parser();
    stream_t   s;
    stream_t   u;
    stream_t   outer;
    stream_t   inner;
    header_t   h;
    bit [31:0] data;
    bit [31:0] t = 32'd5000;
    bit [59:0] key;
    int        w0;
    int        w1;
    reset_both();
    idle_junk = 1;

    // streams for each tagging
    u = source.plain_stream(48'h01_1B_19_00_00_00, 0, 0, 0, pass_filter());
    add_stream(u);
    s = source.plain_stream(48'h91_E0_F0_00_FE_00, 1, 12'h064, 1,
                     filter_entry(14'd1000, 18'h0_00FF, 6'd9, 1, 9'd0, 0, 9'd0, 0, 3'd5, 1));
    add_stream(s);
    outer = source.plain_stream(48'h00_1B_21_AA_BB_CC, 2, 12'h123, 2, pass_filter());
    outer.stag = 1;
    add_stream(outer);
    send_expect(source.frame_of(u, 0, 64, t), REASON_NONE, "untagged hit");
    send_expect(source.frame_of(s, 1, 1000, t), REASON_NONE, "length at MAX_SDU");
    send_expect(source.frame_of(s, 2, 1001, t), REASON_OVERSIZE, "length over MAX_SDU");
    send_expect(source.frame_of(outer, 3, 16383, t), REASON_NONE, "MAX_SDU 0 disables the check");

    // port mask and ports 18 to 31
    for (int p = 0; p < 32; p++) send(source.frame_of(s, 16'(p), 100, t, 5'(p)), p % 3);
    wait_idle();

    // gate, and verdict order between oversize, port and gate
    gate_state = ~(64'h1 << 9);
    send_expect(source.frame_of(s, 5, 100, t, 2), REASON_GATE, "gate closed");
    send_expect(source.frame_of(s, 5, 100, t, 20), REASON_PORT, "port before gate");
    send_expect(source.frame_of(s, 5, 2000, t, 20), REASON_OVERSIZE, "oversize before port");
    gate_state = '1;
    send_expect(source.frame_of(s, 5, 100, t, 2), REASON_NONE, "gate open");
    gate_state = 64'h8000_0000_0000_0000;
    apb_write32(BASE_FILTER + 16'(8 * s.sid) + 16'd4, 32'h0000_007F);
    gate_state = 64'h7FFF_FFFF_FFFF_FFFF;
    send_expect(source.frame_of(s, 5, 100, t, 2), REASON_GATE, "gate 63 closed");
    gate_state = '1;

    // inner key
    inner = source.plain_stream(48'h00_1B_21_AA_BB_CC, 2, 12'h123, 1, pass_filter(0, 0, 0, 0) | 64'h4800_0000_0000_0000);
    apb_write32(ADDR_CTRL, 32'h2);
    add_stream(inner);
    send_expect(source.frame_of(inner, 4, 100, t), REASON_NONE, "key from the inner tag");
    send_expect(source.frame_of(u, 4, 100, t), REASON_NONE, "untagged with KEY_INNER");
    s.vlans = 1;
    send_expect(source.frame_of(s, 4, 100, t, 2), REASON_NONE, "single tag with KEY_INNER");
    apb_write32(ADDR_CTRL, 32'h0);
    send_expect(source.frame_of(outer, 4, 100, t), REASON_NONE, "key from the outer tag");

    // unknown streams
    send_expect(source.frame_of(source.plain_stream(48'h11_22_33_44_55_66, 1, 12'h7, 1, '0), 9, 100, t), REASON_NONE,
                "unknown stream passes");
    apb_write32(ADDR_CTRL, 32'h1);
    send_expect(source.frame_of(source.plain_stream(48'h11_22_33_44_55_66, 1, 12'h7, 1, '0), 9, 100, t), REASON_NO_STREAM,
                "unknown stream dropped");
    send_expect(source.frame_of(u, 9, 100, t), REASON_NONE, "known stream with UNKNOWN_DROP");
    apb_write32(ADDR_CTRL, 32'h0);

    // two ways holding one key, where the lower way wins
    key = {12'h0AB, 48'h01_80_C2_00_00_0E};
    w0 = -1;
    w1 = -1;
    for (int w = 0; w < 4; w++)
      if (!source.way_used[{w[1:0], hash_index(key, w)}]) begin
        if (w0 < 0) w0 = w;
        else if (w1 < 0) w1 = w;
      end
    model_expect(w1 >= 0, "two free ways for one key");
    begin
      bit [9:0] low_sid = {w0[1:0], hash_index(key, w0)};
      bit [9:0] high_sid = {w1[1:0], hash_index(key, w1)};
      stream_t  dup = source.plain_stream(48'h01_80_C2_00_00_0E, 1, 12'h0AB, 0, '0);
      write_entry(BASE_FILTER, high_sid, 64'h5800_0000_FFFF_C000);
      write_entry(BASE_FILTER, low_sid, 64'h6000_0000_FFFF_C000);
      write_entry(BASE_WAY, high_sid, {4'h8, key});
      send_expect(source.frame_of(dup, 0, 100, t), REASON_NONE, "only the higher way holds the key");
      write_entry(BASE_WAY, low_sid, {4'hF, key});
      send_expect(source.frame_of(dup, 0, 100, t), REASON_NONE, "both ways hold the key");
      begin
        bit [63:0] d = predict(source.frame_of(dup, 0, 100, t));
        model_expect(d[9:0] == low_sid, "lower way wins");
      end
      write_entry(BASE_WAY, low_sid, {4'h7, key});
      send_expect(source.frame_of(dup, 0, 100, t), REASON_NONE, "lower way not valid");
      write_entry(BASE_WAY, high_sid, {4'h0, key});
      send_expect(source.frame_of(dup, 0, 100, t), REASON_NONE, "neither way valid");
      write_entry(BASE_WAY, high_sid, {4'h8, key ^ 60'h1_000_0000_0000});
      send_expect(source.frame_of(dup, 0, 100, t), REASON_NONE, "key differs in VID");
      source.way_used[low_sid] = 1;
      source.way_used[high_sid] = 1;
    end

    // tag walk
    tag_cases(t);

    // malformed headers and discards
    malformed_cases(t);

    // every tag at every offset, inner tags across the beats, random chains
    tag_position_case(t);
    inner_tag_case(t);
    upper_walk_case(t);
    key_change_case(t);
    tag_fuzz_case(t);

    // sequence numbers across the wrap
    begin
      stream_t r = source.plain_stream(48'h0E_0E_0E_0E_0E_0E, 1, 12'h44, 1, pass_filter(0, 0, 9'd33, 1));
      bit [15:0] seqs[$] = '{16'hFFFD, 16'hFFFE, 16'hFFFF, 16'h0000, 16'h0001, 16'hFFFF, 16'h0003, 16'h0002,
                             16'h0002, 16'h7FFF, 16'h0004};
      header_t list[$];
      add_stream(r);
      foreach (seqs[i]) list.push_back(source.frame_of(r, seqs[i], 90, t));
      burst_expect(list, "gggggdggdRg", "sequence wrap");
    end
    apb_read32(ADDR_HDR_DISCARDS, data);
  endtask

  function automatic bit [31:0] random_tag_register();
    bit [15:0] types[8] = '{16'h9100, 16'h9200, 16'h88E5, 16'h8100, 16'hF1C1, 16'h892F, 16'h88A8, 16'(random64())};
    return {chance(75), 12'(random64()), 3'(random64()), types[random_below(8)]};
  endfunction

  // Tag-like bytes also follow the EtherType, so a walk that runs past it
  // finds fields that change the result.
  function automatic void fuzz_tags(bit [11:0] vid[$], int count);
    repeat (count) begin
      case (random_below(6))
        0, 1: begin
          source.put16(chance(50) ? 16'h8100 : 16'h88A8);
          source.put16({3'(random64()), 1'(random64()), chance(75) ? vid[random_below(vid.size())] : 12'(random64())});
        end
        2: begin
          source.put16(chance(50) ? 16'hF1C1 : 16'h892F);
          source.put16(16'(random64()));
          source.put16(16'(random64()));
        end
        default: begin
          bit [31:0] tag = chance(50) ? model.tag0 : model.tag1;
          source.put16(tag[15:0]);
          for (int k = 0; k < 2 * tag[18:16]; k++) source.put8(8'(random64()));
        end
      endcase
    end
  endfunction

  function automatic header_t fuzz_header(bit [47:0] da[$], bit [11:0] vid[$], bit [31:0] t);
    source.put48(chance(85) ? da[random_below(da.size())] : 48'(random64()));
    source.put48(48'h02_00_00_00_00_77);
    fuzz_tags(vid, random_below(9));
    source.put16(chance(70) ? 16'h0800 : 16'(random64()));
    fuzz_tags(vid, 6);
    return source.pack(5'(random_below(18)), 14'(64 + random_below(1400)), t);
  endfunction

  // Random tag chains put every tag type at every offset of the window
  task automatic tag_fuzz_case(bit [31:0] t);
    bit [47:0] da[$];
    bit [11:0] vid[$];
    for (int i = 0; i < 4; i++) da.push_back(48'h40_00_00_00_00_00 + 48'(i));
    for (int i = 0; i < 6; i++) vid.push_back(12'(random64()));
    for (int i = 0; i < 12; i++) begin
      stream_t s = source.plain_stream(da[i % 4], 1, vid[i % 6], 0,
                                       filter_entry(14'd0, 18'h3FFFF, 6'd0, 0, 9'd0, 0, 9'd0, 0, 3'(random64()),
                                                    chance(30)));
      add_stream(s);
    end
    for (int batch = 0; batch < 24; batch++) begin
      wait_idle();
      apb_write32(ADDR_TAG0, random_tag_register());
      apb_write32(ADDR_TAG1, random_tag_register());
      apb_write32(ADDR_CTRL, {30'h0, 1'(batch % 2), 1'b0});
      for (int n = 0; n < 300; n++) begin
        throttle(12);
        send(fuzz_header(da, vid, t), chance(20) ? random_below(4) : 0);
      end
    end
    wait_idle();
    apb_write32(ADDR_TAG0, 32'h0);
    apb_write32(ADDR_TAG1, 32'h0);
    apb_write32(ADDR_CTRL, 32'h0);
  endtask

  // Every tag type, and a plain EtherType, at every even offset from 12 to 62
  task automatic tag_position_case(bit [31:0] t);
    bit [47:0] da = 48'h33_33_00_00_00_01;
    for (int p = 12; p <= 62; p += 2) begin
      int sixteens = (p - 12) / 16;
      int rest = (p - 12) % 16;
      wait_idle();
      apb_write32(ADDR_TAG0, 32'h8007_9100);
      apb_write32(ADDR_TAG1, {1'b1, 12'h0, 3'(rest > 0 ? rest / 2 - 1 : 0), 16'h9200});
      for (int x = 0; x < 7; x++) begin
        source.put48(da);
        source.put48(48'h02_00_00_00_00_55);
        repeat (sixteens) begin
          source.put16(16'h9100);
          repeat (7) source.put16(16'(random64()));
        end
        if (rest > 0) begin
          source.put16(16'h9200);
          repeat (rest / 2 - 1) source.put16(16'(random64()));
        end
        case (x)
          0: begin source.put16(16'h8100); source.put16(16'hA321); end
          1: begin source.put16(16'h88A8); source.put16(16'h6321); end
          2: begin source.put16(16'hF1C1); source.put16(16'h0); source.put16(16'(p)); end
          3: begin source.put16(16'h892F); source.put16(16'h0); source.put16(16'(p + 1)); end
          4: begin source.put16(16'h9100); repeat (7) source.put16(16'(random64())); end
          5: begin source.put16(16'h9200); repeat (rest > 0 ? rest / 2 - 1 : 0) source.put16(16'(random64())); end
          default: ;
        endcase
        // a VLAN tag behind the one under test shows whether it was walked
        source.put16(16'h8100);
        source.put16(16'hA321);
        source.put16(16'h0800);
        source.put16(16'h8100);
        source.put16(16'h2321);
        send(source.pack(3, 100, t));
      end
    end
    wait_idle();
    apb_write32(ADDR_TAG0, 32'h0);
    apb_write32(ADDR_TAG1, 32'h0);
  endtask

  // CTRL.KEY_INNER toggled while double-tagged headers stream back to back.
  // Each stream's outer and inner keys are both in the ways, under different
  // stream IDs. A header in flight may take either key, but the whole lookup
  // uses that one key, so it hits one of the two entries.
  task automatic key_change_case(bit [31:0] t);
    stream_t pairs[$];
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      stream_t s = source.plain_stream(48'h66_00_00_00_00_00 + 48'(i), 2, 12'h3C0 + 12'(i), 0,
                                       filter_entry(14'd0, 18'h3FFFF, 6'd0, 0, 9'd0, 0, 9'd0, 0, 3'd2, 1));
      apb_write32(ADDR_CTRL, 32'h0);
      add_stream(s);
      s.filter = filter_entry(14'd0, 18'h3FFFF, 6'd0, 0, 9'd0, 0, 9'd0, 0, 3'd6, 1);
      apb_write32(ADDR_CTRL, 32'h2);
      add_stream(s);
      pairs.push_back(s);
    end
    wait_idle();
    key_inner_either = 1;
    fork
      for (int n = 0; n < 1200; n++) begin
        throttle(6);
        send(source.frame_of(pairs[n % 6], 0, 100, t));
      end
      for (int k = 0; k < 60; k++) apb_write32(ADDR_CTRL, k % 2 ? 32'h2 : 32'h0);
    join
    wait_idle();
    key_inner_either = 0;
    apb_write32(ADDR_CTRL, 32'h0);
  endtask

  // Second-beat walks: each tag length at each position that one to three
  // second-beat tags reach, followed by an R-tag that shows whether the walk
  // arrived behind it. Two first-beat tags carry the walk into the second
  // beat, so four more are allowed there. Tags are VLAN tags and the two
  // programmable tags, whose lengths run over every pair.
  function automatic void put_tag(int kind, int size0, int size1, int step);
    case (kind)
      0: begin source.put16(16'h88A8); source.put16({3'(step + 1), 1'b0, 12'(16 * step + size0)}); end
      1: begin source.put16(16'h9100); repeat (size0 - 1) source.put16(16'(random64())); end
      default: begin source.put16(16'h9200); repeat (size1 - 1) source.put16(16'(random64())); end
    endcase
  endfunction

  task automatic upper_walk_case(bit [31:0] t);
    bit [47:0] da = 48'h55_00_00_00_00_01;
    int        seq = 0;
    for (int size0 = 1; size0 <= 8; size0++)
      for (int size1 = size0; size1 <= 8; size1++) begin
        int sizes[3] = '{2, size0, size1};
        bit taken[18];
        wait_idle();
        apb_write32(ADDR_TAG0, {1'b1, 12'h0, 3'(size0 - 1), 16'h9100});
        apb_write32(ADDR_TAG1, {1'b1, 12'h0, 3'(size1 - 1), 16'h9200});
        for (int first = 0; first < 3; first++)
          for (int second = 0; second < 3; second++) begin
            int start = sizes[first] + sizes[second];
            if (start < 10 || taken[start]) continue;
            taken[start] = 1;
            for (int steps = 1; steps <= 3; steps++) begin
              int chains = steps == 1 ? 1 : (steps == 2 ? 3 : 9);
              for (int chain = 0; chain < chains; chain++)
                for (int tested = 0; tested < 3; tested++) begin
                  int path[$];
                  if (steps >= 2) path.push_back(chain % 3);
                  if (steps == 3) path.push_back(chain / 3);
                  path.push_back(tested);
                  source.put48(da);
                  source.put48(48'h02_00_00_00_00_66);
                  put_tag(first, size0, size1, 0);
                  put_tag(second, size0, size1, 1);
                  foreach (path[i]) put_tag(path[i], size0, size1, i + 2);
                  seq++;
                  source.put16(16'hF1C1);
                  source.put16(16'h0);
                  source.put16(16'(seq));
                  source.put16(16'h0800);
                  throttle(8);
                  send(source.pack(6, 100, t));
                end
            end
          end
      end

    // Tag types behind the EtherType at every second-beat position, which the
    // walk must not take whatever steps it has left
    wait_idle();
    apb_write32(ADDR_TAG0, 32'h8007_9100);
    apb_write32(ADDR_TAG1, 32'h8001_9200);
    for (int lower = 0; lower < 2; lower++) begin
      bit [15:0] behind[4] = '{16'h8100, 16'h88A8, 16'hF1C1, 16'h9100};
      foreach (behind[k]) begin
        source.put48(da);
        source.put48(48'h02_00_00_00_00_67);
        source.put16(16'h9100);
        repeat (7) source.put16(16'(random64()));
        if (lower == 0) begin
          source.put16(16'h9200);
          source.put16(16'h0);
        end else begin
          source.put16(16'hF1C1);
          source.put16(16'h0);
          source.put16(behind[k]);
        end
        // an EtherType with the top bits set, which reads as PCP 5 if taken for a tag control word
        source.put16(16'hA0F0);
        repeat (16) source.put16(behind[k]);
        send(source.pack(6, 100, t));
      end
    end
    wait_idle();
    apb_write32(ADDR_TAG0, 32'h0);
    apb_write32(ADDR_TAG1, 32'h0);
  endtask

  // Three or four VLAN tags shifted across the boundary between the beats.
  // The second is the inner tag, and later ones are skipped.
  task automatic inner_tag_case(bit [31:0] t);
    bit [47:0] da = 48'h44_00_00_00_00_01;
    bit [11:0] vids[4] = '{12'h0A1, 12'h0B2, 12'h0C3, 12'h0D4};
    for (int i = 0; i < 4; i++) begin
      stream_t s = source.plain_stream(da, 1, vids[i], 0, filter_entry(14'd0, 18'h3FFFF, 6'd0, 0, 9'd0, 0, 9'd0, 0,
                                                                  3'(i + 1), 1));
      add_stream(s);
    end
    for (int inner = 0; inner < 2; inner++) begin
      wait_idle();
      apb_write32(ADDR_CTRL, {30'h0, 1'(inner), 1'b0});
      for (int shift = 0; shift <= 30; shift += 2) begin
        wait_idle();
        apb_write32(ADDR_TAG1, {1'b1, 12'h0, 3'(shift > 0 ? shift / 2 - 1 : 0), 16'h9200});
        for (int order = 0; order < 4; order++) begin
          source.put48(da);
          source.put48(48'h02_00_00_00_00_44);
          if (shift > 0) begin
            source.put16(16'h9200);
            repeat (shift / 2 - 1) source.put16(16'(random64()));
          end
          for (int v = 0; v < 3 + order % 2; v++) begin
            if (order >= 2 && v == 1) begin
              source.put16(16'hF1C1);
              source.put16(16'h0);
              source.put16(16'(shift));
            end
            source.put16(v == 0 ? 16'h88A8 : 16'h8100);
            source.put16({3'(v), 1'b0, vids[(v + order) % 4]});
          end
          source.put16(16'h0800);
          send(source.pack(3, 100, t));
        end
      end
    end
    wait_idle();
    apb_write32(ADDR_CTRL, 32'h0);
    apb_write32(ADDR_TAG1, 32'h0);
  endtask

  task automatic tag_cases(bit [31:0] t);
    stream_t v;
    bit [15:0] seven[$];
    v = source.plain_stream(48'h33_33_00_00_00_01, 1, 12'h321, 0, pass_filter());
    add_stream(v);
    apb_write32(ADDR_TAG0, 32'h8007_9100);
    apb_write32(ADDR_TAG1, 32'h8000_9200);

    // fixed tags, R-tag and HSR tag in several orders
    send_expect(source.raw_header(v.da, '{16'h8100, 16'hA321, 16'hF1C1, 16'h0000, 16'h1234, 16'h892F, 16'h0000, 16'h5678,
                                   16'h0800}, 100, t), REASON_NONE, "R-tag then HSR tag");
    send_expect(source.raw_header(v.da, '{16'h892F, 16'hFFFF, 16'hBEEF, 16'h8100, 16'h2321, 16'h0800}, 100, t),
                REASON_NONE, "HSR tag before the VLAN tag");
    send_expect(source.raw_header(v.da, '{16'h8100, 16'hE321, 16'h88A8, 16'h0555, 16'h8100, 16'h0666, 16'h0800}, 100, t),
                REASON_NONE, "third VLAN tag skipped");
    send_expect(source.raw_header(v.da, '{16'h88A8, 16'h4321, 16'h0800}, 100, t), REASON_NONE, "S-tag as outer");

    // programmable tags, and fixed types before them
    send_expect(source.raw_header(v.da, '{16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7, 16'h8100, 16'h0321,
                                   16'h0800}, 100, t), REASON_NONE, "16-byte TAG0 before the VLAN tag");
    send_expect(source.raw_header(v.da, '{16'h9200, 16'h8100, 16'h0321, 16'h0800}, 100, t), REASON_NONE,
                "2-byte TAG1");
    apb_write32(ADDR_TAG0, 32'h8003_8100);
    send_expect(source.raw_header(v.da, '{16'h8100, 16'h0321, 16'h0800, 16'h0000, 16'h0000}, 100, t), REASON_NONE,
                "C-tag type wins over TAG0 with the same TPID");
    apb_write32(ADDR_TAG0, 32'h0003_9100);
    send_expect(source.raw_header(v.da, '{16'h9100, 16'h0000, 16'h8100, 16'h0321, 16'h0800}, 100, t), REASON_NONE,
                "disabled TAG0 is the EtherType");
    apb_write32(ADDR_TAG0, 32'h8007_9100);

    // six tags then the EtherType position, whatever it holds
    send_expect(source.raw_header(v.da, '{16'h8100, 16'h0321, 16'h8100, 16'h0001, 16'h8100, 16'h0002, 16'h9200,
                                   16'h9200, 16'hF1C1, 16'h0, 16'h0042, 16'h9200, 16'h8100, 16'h0003}, 100, t),
                REASON_NONE, "seventh tag position is the EtherType");

    // parse window
    send_expect(source.raw_header(v.da, '{16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9200, 16'h0800}, 100, t), REASON_NONE, "EtherType at bytes 62 and 63");
    send_expect(source.raw_header(v.da, '{16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9200, 16'h9200}, 100, t), REASON_TRUNCATED, "EtherType at byte 64");
    send_expect(source.raw_header(v.da, '{16'h8100, 16'h0321,
                                   16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7}, 100, t),
                REASON_TRUNCATED, "EtherType past the window after a hit key");
    send_expect(source.raw_header(v.da, '{16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'hF1C1, 16'h0000}, 100, t), REASON_TRUNCATED, "R-tag across byte 64");
    send_expect(source.raw_header(v.da, '{16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7,
                                   16'h8100, 16'h0321}, 100, t), REASON_TRUNCATED, "VLAN tag ends at byte 64");
    apb_write32(ADDR_TAG0, 32'h0);
    apb_write32(ADDR_TAG1, 32'h0);
  endtask

  task automatic malformed_cases(bit [31:0] t);
    header_t h = source.raw_header(48'h33_33_00_00_00_01, '{16'h8100, 16'h0321, 16'h0800}, 77, t);
    send_beat(random256(), 1'b1);
    send_beat(random256(), 1'b1, 3);
    send(h);
    send_beat(h.data[255:0], 1'b0, 0, 5'd4, 14'd60, t);
    send_beat(h.data[511:256], 1'b0, 2);
    send_beat(random256(), 1'b0);
    send_beat(random256(), 1'b0, 4);
    send_beat(random256(), 1'b1);
    send(h, 1);
    send_beat(h.data[255:0], 1'b0, 0, 5'd7, 14'd61, t);
    send_beat(h.data[511:256], 1'b0);
    send_beat(random256(), 1'b1);
    send_beat(random256(), 1'b1);
    send(h);
    send_beat(h.data[255:0], 1'b0, 5, 5'd8, 14'd62, t);
    send_beat(h.data[511:256], 1'b1, 9);
    wait_idle();
    model_expect(reason_count[REASON_MALFORMED] >= 2, "two malformed headers");
  endtask

  // METER
  task automatic run_meter();
    stream_t   a;
    stream_t   b;
    header_t   list[$];
    bit [31:0] t;
    reset_both();

    // frames back to back at the committed rate, exactly and one nanosecond short
    write_entry(BASE_METER_CFG, 1, source.meter_config(21'h10_0000, 0, 1, 0, 0, 0));
    write_entry(BASE_METER_CFG, 2, source.meter_config(21'h0F_FFFF, 0, 1, 0, 0, 0));
    write_entry(BASE_METER_CFG, 3, source.meter_config(21'h10_0001, 0, 1, 0, 0, 0));
    a = source.plain_stream(48'h0A_00_00_00_00_01, 1, 12'h101, 0, pass_filter(9'd1, 1));
    add_stream(a);
    t = 32'd10_000;
    for (int k = 0; k < 16; k++) list.push_back(source.frame_of(a, 0, 64, t + 32'(64 * k)));
    list.push_back(source.frame_of(a, 0, 64, t + 32'(64 * 15 + 63)));
    list.push_back(source.frame_of(a, 0, 64, t + 32'(64 * 15 + 63 + 65)));
    burst_expect(list, "ggggggggggggggggrg", "CIR boundary");
    list.delete();
    apb_write32(BASE_FILTER + 16'(8 * a.sid) + 16'd4, 32'h0001_0100);
    t = 32'd20_000;
    for (int k = 0; k < 24; k++) list.push_back(source.frame_of(a, 0, 64, t + 32'(64 * k)));
    burst_expect(list, "", "CIR one below");
    list.delete();
    apb_write32(BASE_FILTER + 16'(8 * a.sid) + 16'd4, 32'h0001_0180);
    t = 32'd30_000;
    for (int k = 0; k < 24; k++) list.push_back(source.frame_of(a, 0, 64 + (k % 2), t + 32'(64 * k)));
    burst_expect(list, "", "CIR one above");
    list.delete();

    // low rate with closely spaced short frames
    write_entry(BASE_METER_CFG, 4, source.meter_config(21'd1311, 0, 1, 0, 0, 0));
    b = source.plain_stream(48'h0A_00_00_00_00_02, 1, 12'h102, 0, pass_filter(9'd4, 1));
    add_stream(b);
    t = 32'd40_000;
    colour_count[GREEN] = 0;
    for (int k = 0; k < 400; k++) list.push_back(source.frame_of(b, 0, 2, t + 32'(40 * k)));
    burst_expect(list, "", "10 Mb/s meter");
    list.delete();
    model_expect(colour_count[GREEN] > 36, "10 Mb/s meter refills between close frames");

    // coupling, excess bucket and DROP_YELLOW
    write_entry(BASE_METER_CFG, 5, source.meter_config(21'h08_0000, 0, 2, 8, 1, 0));
    write_entry(BASE_METER_CFG, 6, source.meter_config(21'h08_0000, 0, 2, 8, 0, 0));
    write_entry(BASE_METER_CFG, 7, source.meter_config(21'h08_0000, 21'h02_0000, 2, 8, 1, 1));
    for (int i = 0; i < 3; i++) begin
      stream_t c = source.plain_stream(48'h0A_00_00_00_01_00 + i, 1, 12'h200 + 12'(i), 0, pass_filter(9'(5 + i), 1));
      add_stream(c);
      t = 32'd200_000 + 32'(i * 100_000);
      for (int k = 0; k < 40; k++) list.push_back(source.frame_of(c, 0, 100, t + 32'(60 * k + (k % 5 == 0 ? 900 : 0))));
      burst_expect(list, "", "coupling");
      list.delete();
    end
    model_expect(colour_count[YELLOW] > 0 && reason_count[REASON_METER_YELLOW] > 0, "yellow frames passed and dropped");

    // duplicate copies in consecutive slots, and a red copy before a green one
    write_entry(BASE_METER_CFG, 10, source.meter_config(0, 0, 0, 0, 0, 0));
    write_entry(BASE_METER_CFG, 11, source.meter_config(21'h10_0000, 0, 100, 0, 0, 0));
    begin
      stream_t p = source.plain_stream(48'h0B_00_00_00_00_01, 1, 12'h301, 1, pass_filter(9'd10, 1, 9'd5, 1));
      stream_t q = source.plain_stream(48'h0B_00_00_00_00_01, 1, 12'h302, 1, pass_filter(9'd11, 1, 9'd5, 1));
      stream_t n = source.plain_stream(48'h0B_00_00_00_00_02, 1, 12'h303, 2, pass_filter(9'd0, 0, 9'd6, 1));
      add_stream(p);
      add_stream(q);
      add_stream(n);
      t = 32'd900_000;
      list = '{source.frame_of(p, 100, 64, t), source.frame_of(q, 100, 64, t), source.frame_of(p, 101, 64, t + 5),
               source.frame_of(q, 101, 64, t + 6), source.frame_of(q, 101, 64, t + 7), source.frame_of(p, 102, 64, t + 8),
               source.frame_of(q, 102, 64, t + 9), source.frame_of(q, 103, 64, t + 10), source.frame_of(q, 103, 64, t + 11)};
      burst_expect(list, "rgrgdrggd", "red copy then green copy");
      list = '{source.frame_of(n, 7, 64, t), source.frame_of(n, 7, 64, t), source.frame_of(n, 8, 64, t), source.frame_of(n, 7, 64, t),
               source.frame_of(n, 8, 64, t), source.frame_of(n, 9, 64, t), source.frame_of(n, 9, 64, t), source.frame_of(n, 9, 64, t)};
      burst_expect(list, "gdgddgdd", "copies in consecutive slots");
    end

    // the first full start and d at 2^30
    write_entry(BASE_METER_CFG, 12, source.meter_config(21'd0, 0, 4, 0, 0, 0));
    begin
      stream_t f = source.plain_stream(48'h0C_00_00_00_00_01, 1, 12'h401, 0, pass_filter(9'd12, 1));
      t = 32'd1_000_000;
      add_stream(f);
      list = '{source.frame_of(f, 0, 256, t), source.frame_of(f, 0, 256, t + 32'h3FFF_0000), source.frame_of(f, 0, 256, t + 32'h3FFF_0000),
               source.frame_of(f, 0, 256, t + 32'h7FFF_0000)};
      burst_expect(list, "grrg", "refill just under 2^30 and full at 2^30");
    end

    // random meters, steps and lengths
    meter_fuzz_case(0);
    meter_fuzz_case(1);
    meter_fuzz_case(2);

    // a shared meter with timestamps out of order and across the wrap
    core_reset(4);
    wait_core_ready();
    reset_traffic_state();
    wrap_case(32'hFFFF_F000);

    // a core reset with timestamps near 0x90000000
    reset_near_case();

    // the excess bucket at its exact refill and one byte over
    excess_boundary_case(40, 21'h1F_FFFE);
    excess_boundary_case(41, 21'h0F_5555);
  endtask

  function automatic bit [20:0] random_rate();
    case (random_below(6))
      0: return 21'h0;
      1: return 21'(1 + random_below(3));
      2: return 21'(random_below(5000));
      3: return 21'h1F_FFFF;
      4: return 21'h10_0000;
      default: return 21'(random64());
    endcase
  endfunction

  function automatic bit [8:0] random_size();
    case (random_below(5))
      0: return 9'd0;
      1: return 9'd1;
      2: return 9'd511;
      default: return 9'(random_below(64));
    endcase
  endfunction

  // Steps of 0, 1 and a few ns, long gaps that saturate the refill, and
  // frames out of order, back to back and with idle slots
  task automatic meter_fuzz_case(int phase);
    stream_t   s[8];
    bit [31:0] last[8];
    bit [31:0] t = local_now() + 32'd1000;
    bit [31:0] base = t;
    for (int k = 0; k < 8; k++) begin
      bit [20:0] eir = phase == 0 ? random_rate() : 21'(random_below(phase == 1 ? 20000 : 200));
      bit [8:0]  ebs = phase == 0 ? random_size() : 9'(64 + random_below(448));
      write_entry(BASE_METER_CFG, 100 + 10 * phase + k, source.meter_config(random_rate(), eir, random_size(), ebs,
                                                                            chance(50), chance(30)));
      s[k] = source.plain_stream(48'h30_00_00_00_00_00 + 48'(k), 1, 12'hC00 + 12'(k + 8 * phase), 0,
                                 pass_filter(9'(100 + 10 * phase + (k < 6 ? k : k - 6)), 1));
      add_stream(s[k]);
      last[k] = t;
    end
    wait_idle();
    for (int n = 0; n < 1500; n++) begin
      int k = random_below(8);
      bit [31:0] step;
      bit [13:0] length;
      case (random_below(7))
        0: step = 0;
        1: step = 1;
        2: step = 2 + random_below(50);
        3: step = 50 + random_below(5000);
        4: step = 5000 + random_below(200000);
        5: step = -32'(1 + random_below(500));
        default: step = random_below(300);
      endcase
      case (random_below(3))
        0: length = 1 + random_below(128);
        1: length = 64 + random_below(1459);
        default: length = 1 + random_below(16383);
      endcase
      throttle(12);
      if (phase == 2) begin
        // every stream follows one time base, which now and then jumps by
        // up to 4 ms, so the steps per meter grow large but no meter ages
        // towards the sweep window
        if (chance(3)) base += 32'(random_below(1 << 22));
        base += 32'(random_below(100));
        send(source.frame_of(s[k], 16'd0, length, base - 32'(random_below(50))), chance(50) ? 0 : random_below(7));
      end else begin
        send(source.frame_of(s[k], 16'd0, length, last[k] + step), chance(50) ? 0 : random_below(7));
        if (!step[31]) last[k] = last[k] + step;
      end
    end
    wait_idle();
    for (int k = 0; k < 6; k++) check_entry(BASE_METER_STATE, 100 + 10 * phase + k);
  endtask

  task automatic wrap_case(bit [31:0] t);
    stream_t u;
    stream_t v;
    header_t list[$];
    int steps[$] = '{0, -64, 100, 40, 300, -200, 4000, 4100, 3900, 4200, 8000, 7000, 9000};
    write_entry(BASE_METER_CFG, 20, source.meter_config(21'h08_0000, 21'h04_0000, 2, 1, 1, 0));
    u = source.plain_stream(48'h0D_00_00_00_00_01, 1, 12'h501, 0, pass_filter(9'd20, 1));
    v = source.plain_stream(48'h0D_00_00_00_00_02, 1, 12'h502, 0, pass_filter(9'd20, 1));
    add_stream(u);
    add_stream(v);
    foreach (steps[i]) list.push_back(source.frame_of(i % 2 ? v : u, 0, 64 + 20 * (i % 3), t + 32'(steps[i])));
    burst_expect(list, "", "shared meter across the wrap");
    list.delete();
    foreach (steps[i]) begin
      send(source.frame_of(i % 2 ? v : u, 0, 64 + 20 * (i % 3), t + 32'h2000 + 32'(steps[i])), 6);
    end
    wait_idle();
    check_entry(BASE_METER_STATE, 20);
  endtask

  task automatic reset_near_case();
    stream_t   m;
    bit [31:0] t = 32'h8FFF_F000;
    write_entry(BASE_METER_CFG, 30, source.meter_config(21'h01_0000, 0, 2, 0, 0, 0));
    m = source.plain_stream(48'h0E_00_00_00_00_01, 1, 12'h601, 1, pass_filter(9'd30, 1));
    add_stream(m);
    fork
      for (int k = 0; k < 200; k++) begin
        throttle(8);
        send(source.frame_of(m, 0, 64, t + 32'(k * 50)), k % 4);
      end
      begin
        wait_cycles(300);
        core_reset(6);
      end
    join
    wait_idle();
    wait_core_ready();
    reset_traffic_state();
    write_entry(BASE_METER_CFG, 30, source.meter_config(21'h01_0000, 0, 2, 0, 0, 0));
    add_stream(m);
    t = 32'h9000_0100;
    colour_count[GREEN] = 0;
    reason_count[REASON_METER_RED] = 0;
    for (int k = 0; k < 120; k++) begin
      send(source.frame_of(m, 0, 64, t + 32'(k * 100)), 3);
      if (k % 40 == 39) begin
        wait_idle();
        wait_cycles(2300);
      end
    end
    wait_idle();
    model_expect(reason_count[REASON_METER_RED] > 50, "refill near 0x90000000 is policed");
    check_entry(BASE_METER_STATE, 30);
  endtask

  // Frames on the excess bucket alone. Each step drains it at a time on a
  // 2^19 ns grid and then sends the exact refill and one byte more, in either
  // order. On the grid EIR x LAST mod 2^20 is 0 for 0x1FFFFE, so a product
  // at LAST that is short by any 4 x 4^j changes the refill, and every Booth
  // digit of that rate has no single multiple.
  task automatic excess_boundary_case(bit [8:0] meter, bit [20:0] eir);
    stream_t   e;
    header_t   list[$];
    string     colours = "";
    bit [31:0] t = (local_now() + 32'h0008_0000) & 32'hFFF8_0000;
    write_entry(BASE_METER_CFG, meter, source.meter_config(21'd0, eir, 9'd0, 9'd150, 0, 0));
    e = source.plain_stream(48'h0E_00_00_00_01_00 + 48'(meter), 1, 12'h600 + 12'(meter), 0, pass_filter(meter, 1));
    add_stream(e);
    for (int k = 0; k < 8; k++) begin
      bit [31:0] step = 32'(200 + random_below(4500));
      bit [13:0] refill = 14'((((longint'(eir) * longint'(t)) & 64'hF_FFFF) + longint'(eir) * longint'(step)) >> 20);
      list.push_back(source.frame_of(e, 0, 14'(64 * 150), t));
      if (k % 2 == 0) begin
        list.push_back(source.frame_of(e, 0, refill, t + step));
        list.push_back(source.frame_of(e, 0, 14'd1, t + step));
        colours = {colours, "yyr"};
      end else begin
        list.push_back(source.frame_of(e, 0, refill + 14'd1, t + step));
        list.push_back(source.frame_of(e, 0, refill, t + step));
        colours = {colours, "yry"};
      end
      t += 32'h0008_0000;
    end
    burst_expect(list, colours, "excess refill boundary");
    check_entry(BASE_METER_STATE, meter);
  endtask

  // RECOVERY
  task automatic run_recovery();
    stream_t   a;
    stream_t   b;
    stream_t   e;
    stream_t   filler;
    header_t   list[$];
    bit [31:0] base = 32'h0100_1000;
    bit [13:0] accepted;
    reset_both();
    apb_write32(ADDR_REC_TIMEOUT, 0);
    a = source.plain_stream(48'h0F_00_00_00_00_01, 1, 12'h701, 1, pass_filter(0, 0, 9'd1, 1));
    b = source.plain_stream(48'h0F_00_00_00_00_01, 1, 12'h702, 2, pass_filter(0, 0, 9'd1, 1));
    e = source.plain_stream(48'h0F_00_00_00_00_03, 1, 12'h703, 1, pass_filter(0, 0, 9'd3, 1));
    filler = source.plain_stream(48'h0F_00_00_00_00_09, 0, 0, 0, pass_filter());
    b.filter[31:14] = 18'h0_0010;
    add_stream(a);
    add_stream(b);
    add_stream(e);
    add_stream(filler);

    // The timeouts below count units of the elapsed time from these
    // acceptances, so they start at the beginning of a unit and all fall in
    // it. The unit is odd, and the one five units later even, so that the
    // exact reads see bit 0 of ACCEPT_TIME both ways.
    accepted = 14'(elapsed_now() >> 16) + 14'd1;
    if (!accepted[0]) accepted++;
    wait_elapsed_unit(accepted);

    // window edges
    list = '{source.frame_of(a, 1000, 64, base), source.frame_of(b, 1000, 64, base, 4), source.frame_of(a, 1031, 64, base),
             source.frame_of(a, 1000, 64, base), source.frame_of(b, 1001, 64, base, 4), source.frame_of(a, 1063, 64, base),
             source.frame_of(a, 999, 64, base), source.frame_of(b, 1032, 64, base, 4), source.frame_of(a, 1032, 64, base),
             source.frame_of(b, 1002, 64, base, 5), source.frame_of(a, 1002, 64, base)};
    burst_expect(list, "gdgdgRRgdxg", "history window edges");

    // a frame without a sequence number passes unchanged
    a.seq_kind = 0;
    send_expect(source.frame_of(a, 0, 64, base), REASON_NONE, "no sequence number");
    a.seq_kind = 1;

    // both paths lose more than 32 frames, and a talker restart
    list = '{source.frame_of(e, 5000, 64, base), source.frame_of(e, 5001, 64, base), source.frame_of(a, 1072, 64, base),
             source.frame_of(b, 1073, 64, base, 4), source.frame_of(e, 0, 64, base), source.frame_of(e, 1, 64, base)};
    burst_expect(list, "ggRRRR", "lost frames and restart before the timeout");
    model_expect(model.recovery_table[1][62:49] == accepted && model.recovery_table[3][62:49] == accepted,
                 "functions 1 and 3 accepted in one unit");
    exact_accept_check(1);
    exact_accept_check(3);
    apb_write32(ADDR_REC_TIMEOUT, 3);
    check_entry(BASE_RECOVERY, 1);
    check_entry(BASE_RECOVERY, 3);

    // one unit later the entries still wait
    send(source.frame_of(filler, 0, 64, base + 32'h0001_4000));
    wait_elapsed_unit(accepted + 14'd1);
    settle_sweep();
    list = '{source.frame_of(a, 1074, 64, base), source.frame_of(e, 2, 64, base)};
    burst_expect(list, "RR", "before the timeout");

    // five units later the sweep has set TAKE_ANY
    send(source.frame_of(filler, 0, 64, base + 32'h0005_4000));
    wait_elapsed_unit(accepted + 14'd5);
    settle_sweep();
    check_entry(BASE_RECOVERY, 1);
    check_entry(BASE_RECOVERY, 3);
    list = '{source.frame_of(b, 1080, 64, base + 32'h0005_4000, 4), source.frame_of(a, 1080, 64, base + 32'h0005_4000),
             source.frame_of(e, 3, 64, base + 32'h0005_4000), source.frame_of(e, 4, 64, base + 32'h0005_4000)};
    burst_expect(list, "gdgg", "after the timeout");
    exact_accept_check(1);
    exact_accept_check(3);

    // REC_TIMEOUT 0 never times out
    apb_write32(ADDR_REC_TIMEOUT, 0);
    list = '{source.frame_of(a, 3000, 64, base + 32'h0005_4000)};
    burst_expect(list, "R", "rogue with the timeout off");
    send(source.frame_of(filler, 0, 64, base + 32'h0010_4000));
    settle_sweep();
    burst_expect(list, "R", "still rogue with the timeout off");

    // a copy dropped before recovery leaves the entry alone
    list = '{source.frame_of(b, 1081, 64, base + 32'h0010_4000, 9), source.frame_of(a, 1081, 64, base + 32'h0010_4000)};
    burst_expect(list, "xg", "port drop before recovery");
    check_entry(BASE_RECOVERY, 1);
  endtask

  // Reads a recovery entry whose last acceptance lies well inside a unit of
  // the elapsed time. Its ACCEPT_TIME must then match exactly, where other
  // reads allow one unit.
  task automatic exact_accept_check(int handle);
    bit [63:0] entry;
    read_entry(BASE_RECOVERY, handle, entry);
    if (entry[62:49] !== model.recovery_table[handle][62:49])
      bench_fail($sformatf("recovery %0d reads ACCEPT_TIME %0d, expected exactly %0d", handle, entry[62:49],
                           model.recovery_table[handle][62:49]));
  endtask

  // SWEEP
  task automatic run_sweep();
    stream_t   s1;
    stream_t   s2;
    stream_t   s3;
    stream_t   filler;
    header_t   list[$];
    bit [31:0] t = 32'h0100_0000;
    bit [63:0] value;
    reset_both();
    apb_write32(ADDR_REC_TIMEOUT, 0);
    write_entry(BASE_METER_CFG, 1, source.meter_config(21'd1000, 0, 2, 0, 0, 0));
    write_entry(BASE_METER_CFG, 2, source.meter_config(21'd1000, 0, 2, 0, 0, 0));
    write_entry(BASE_METER_CFG, 3, source.meter_config(21'd1000, 0, 2, 0, 0, 0));
    s1 = source.plain_stream(48'h10_00_00_00_00_01, 1, 12'h801, 0, pass_filter(9'd1, 1));
    s2 = source.plain_stream(48'h10_00_00_00_00_02, 1, 12'h802, 0, pass_filter(9'd2, 1));
    s3 = source.plain_stream(48'h10_00_00_00_00_03, 1, 12'h803, 0, pass_filter(9'd3, 1));
    filler = source.plain_stream(48'h10_00_00_00_00_09, 0, 0, 0, pass_filter());
    add_stream(s1);
    add_stream(s2);
    add_stream(s3);
    add_stream(filler);

    // drain three meters
    list = '{source.frame_of(s1, 0, 128, t), source.frame_of(s1, 0, 128, t + 10), source.frame_of(s2, 0, 128, t),
             source.frame_of(s2, 0, 128, t + 10), source.frame_of(s3, 0, 128, t), source.frame_of(s3, 0, 128, t + 10)};
    burst_expect(list, "grgrgr", "drained meters");

    // local time 1.25 * 2^30 ns later, with meter 2 used just before
    send(source.frame_of(s2, 0, 128, t + 32'h4FF0_0000));
    send(source.frame_of(filler, 0, 64, t + 32'h5000_0000));
    settle_sweep();
    model_expect(model.meter_state_table[1][62] && !model.meter_state_table[2][62], "sweep sets FULL on meter 1 only");
    check_entry(BASE_METER_STATE, 1);
    check_entry(BASE_METER_STATE, 2);
    check_entry(BASE_METER_STATE, 3);

    // more than 2^31 ns after LAST, full only through the sweep
    send(source.frame_of(filler, 0, 64, t + 32'h9000_0000));
    settle_sweep();
    list = '{source.frame_of(s1, 0, 128, t + 32'h9000_0100), source.frame_of(s1, 0, 128, t + 32'h9000_0110),
             source.frame_of(s3, 0, 128, t + 32'h9000_0100)};
    burst_expect(list, "grg", "idle meters full at their next frame");
    check_entry(BASE_METER_STATE, 1);
    check_entry(BASE_METER_STATE, 2);
    check_entry(BASE_METER_STATE, 3);

    // every meter swept while APB transfers keep the control busy
    t = t + 32'hC000_0000;
    send(source.frame_of(filler, 0, 64, t));
    wait_idle();
    for (int m = 16; m < 512; m++) write_entry(BASE_METER_STATE, m, {32'h0, t - 32'h3000_0000});
    send(source.frame_of(filler, 0, 64, t + 32'h2000_0000));
    settle_sweep(1);

    // The read-back takes many sweep rounds, so the local time first moves
    // the meters past 2^31 ns, where a missed one stays without FULL.
    send(source.frame_of(filler, 0, 64, t + 32'h6000_0000));
    wait_idle();
    for (int m = 16; m < 512; m++) begin
      model_expect(model.meter_state_table[m][62], "sweep sets FULL on the written meters");
      check_entry(BASE_METER_STATE, m);
    end

    sweep_order_case(filler, t + 32'h8000_0000);
  endtask

  // Every meter is made sweepable for about 350 slots while recovery reads
  // take some of them. The sweep visits one meter in each remaining idle slot,
  // in turn, so the meters that it set FULL on must be one run of consecutive
  // handles, counted round the table, as long as the slots left to it.
  task automatic sweep_order_case(stream_t filler, bit [31:0] t);
    longint    sent_first;
    longint    open_first;
    longint    sent_last;
    longint    done_last;
    int        tokens = 0;
    int        swept = 0;
    int        starts = 0;
    bit [63:0] value;
    send(source.frame_of(filler, 0, 64, t));
    wait_idle();
    for (int m = 0; m < 512; m++) write_entry(BASE_METER_STATE, m, {32'h0, t - 32'h3000_0000});

    sent_first = cycle;
    send(source.frame_of(filler, 0, 64, t + 32'h1100_0000));
    wait_idle();
    open_first = cycle;
    while (cycle < open_first + 700) begin
      read_entry(BASE_RECOVERY, 100 + tokens % 50, value);
      tokens++;
    end
    sent_last = cycle;
    send(source.frame_of(filler, 0, 64, t + 32'h5100_0000));
    wait_idle();
    done_last = cycle;

    for (int m = 0; m < 512; m++) begin
      ambiguous_valid = 1;
      ambiguous_target = TARGET_METER_STATE;
      ambiguous_index = m;
      ambiguous_old = model.table_entry(TARGET_METER_STATE, m);
      ambiguous_new = ambiguous_old | 64'h4000_0000_0000_0000;
      read_entry(BASE_METER_STATE, m, value);
      if (ambiguous_valid) bench_fail($sformatf("meter %0d read back neither with nor without FULL", m));
      ambiguous_valid = 0;
    end
    for (int m = 0; m < 512; m++) begin
      bit here = model.meter_state_table[m][62];
      bit previous = model.meter_state_table[(m + 511) % 512][62];
      swept += here;
      starts += here & ~previous;
    end
    $display("sweep order: %0d meters swept in one run of %0d, %0d token reads, window %0d to %0d cycles",
             swept, starts, tokens, sent_last - open_first, done_last - sent_first);
    if (starts != 1)
      bench_fail($sformatf("sweep set FULL on %0d meters in %0d separate runs of handles", swept, starts));
    if (swept > (done_last - sent_first) / 2 + 2)
      bench_fail($sformatf("sweep set FULL on %0d meters in at most %0d idle slots", swept, (done_last - sent_first) / 2));
    if (swept < (sent_last - open_first) / 2 - tokens - 2)
      bench_fail($sformatf("sweep set FULL on %0d meters in %0d idle slots with %0d token reads", swept,
                           (sent_last - open_first) / 2, tokens));
    clear_hazards();
  endtask

  // PROTOCOL MODEL CASES
  // A copy that arrives after its twin's entry timed out is accepted again,
  // as the recovery protocol model shows with late copies allowed.
  task automatic late_copy_case(bit [15:0] seq, bit [31:0] base, int handle);
    stream_t   a;
    stream_t   b;
    stream_t   filler;
    header_t   list[$];
    a = source.plain_stream(48'h20_00_00_00_00_01 + 48'(handle << 8), 1, 12'h901, 1, pass_filter(0, 0, 9'(handle), 1));
    b = source.plain_stream(48'h20_00_00_00_00_01 + 48'(handle << 8), 1, 12'h902, 1, pass_filter(0, 0, 9'(handle), 1));
    filler = source.plain_stream(48'h20_00_00_00_00_09 + 48'(handle << 8), 0, 0, 0, pass_filter());
    add_stream(a);
    add_stream(b);
    add_stream(filler);
    apb_write32(ADDR_REC_TIMEOUT, 2);
    list = '{source.frame_of(a, seq, 64, base)};
    burst_expect(list, "g", "first copy");
    send(source.frame_of(filler, 0, 64, base + 32'h0004_0000));
    wait_elapsed_unit(model.recovery_table[handle][62:49] + 14'd4);
    settle_sweep();
    list = '{source.frame_of(b, seq, 64, base + 32'h0004_0000), source.frame_of(a, seq + 16'd1, 64, base + 32'h0004_0000),
             source.frame_of(b, seq + 16'd1, 64, base + 32'h0004_0000)};
    burst_expect(list, "ggd", "late copy after the timeout");
    apb_write32(ADDR_REC_TIMEOUT, 0);
  endtask

  // Frames on two handles at one to four slots apart, as the
  // read-modify-write model interleaves them
  task automatic slot_distance_case();
    stream_t   s[4];
    bit [31:0] t = 32'h0300_0000;
    write_entry(BASE_METER_CFG, 50, source.meter_config(21'h04_0000, 21'h02_0000, 2, 2, 1, 0));
    write_entry(BASE_METER_CFG, 51, source.meter_config(21'h06_0000, 0, 1, 1, 0, 0));
    for (int i = 0; i < 4; i++) begin
      s[i] = source.plain_stream(48'h21_00_00_00_00_00 + i, 1, 12'hA00 + 12'(i), 1,
                                 pass_filter(9'(50 + i % 2), 1, 9'(50 + i / 2), 1));
      add_stream(s[i]);
    end
    wait_idle();
    for (int n = 0; n < 400; n++) begin
      int k = random_below(4);
      throttle(8);
      t += 32'(random_below(120));
      send(source.frame_of(s[k], 16'(n / 2 + random_below(3)), 64 + 16 * random_below(4),
                           t - 32'(random_below(80))), 2 * random_below(4));
    end
    wait_idle();
    check_entry(BASE_METER_STATE, 50);
    check_entry(BASE_METER_STATE, 51);
    check_entry(BASE_RECOVERY, 50);
    check_entry(BASE_RECOVERY, 51);
  endtask

  // A state access placed in the single idle slot between two frames on its
  // entry. The frame before it is applied first and the frame after it sees
  // what it wrote. Idle slots follow while the response is on its way, and
  // the access must not take one of them as well.
  task automatic pinned_token_case(int target, int index, stream_t s, bit write, bit [63:0] value,
                                   bit [3:0] expected = REASON_NONE);
    longint    base;
    bit [15:0] table_base = target == TARGET_METER_STATE ? BASE_METER_STATE : BASE_RECOVERY;
    bit [31:0] t = local_now() + 32'd5000;
    bit [31:0] data;
    wait_idle();
    base = frames_started;
    pin_active = 1;
    pin_write = write;
    pin_done = 0;
    pin_target = target;
    pin_index = index;
    pin_frame = base + 150;
    pin_value = value;
    fork
      for (int n = 0; n < 200; n++) begin
        throttle(12);
        send(source.frame_of(s, 16'(n == 150 ? 49 : n / 3), 64 + 8 * random_below(8), t + 32'(40 * n)),
             n == 150 || (n > 150 && n < 190 && n % 2 == 0) ? 2 : 0);
      end
      begin
        while (frames_started < base + 40) @(posedge clk);
        if (write) begin
          apb_write32(table_base + 16'(8 * index), value[31:0]);
          apb_write32(table_base + 16'(8 * index) + 16'd4, value[63:32]);
        end else begin
          apb_read32(table_base + 16'(8 * index), data);
        end
      end
    join
    wait_idle();
    model_expect(pin_done, "frame after the pinned slot");
    if (write) model_expect(pin_result[15:12] == expected, $sformatf("%s after the pinned write", reason_name(expected)));
    if (!write) apb_read32(table_base + 16'(8 * index) + 16'd4, data);
    pin_active = 0;
    check_entry(table_base, index);
  endtask

  task automatic run_murphi();
    stream_t m;
    stream_t r;
    reset_both();
    apb_write32(ADDR_REC_TIMEOUT, 0);
    late_copy_case(16'hFFFE, 32'h0200_2000, 40);
    late_copy_case(16'h0000, 32'h0280_2000, 41);
    slot_distance_case();

    write_entry(BASE_METER_CFG, 60, source.meter_config(21'h01_8000, 0, 2, 1, 1, 0));
    m = source.plain_stream(48'h22_00_00_00_00_01, 1, 12'hB01, 0, pass_filter(9'd60, 1));
    r = source.plain_stream(48'h22_00_00_00_00_02, 1, 12'hB02, 1, pass_filter(9'd0, 0, 9'd61, 1));
    add_stream(m);
    add_stream(r);
    pinned_token_case(TARGET_METER_STATE, 60, m, 1, {1'b0, 1'b1, 15'd0, 15'd0, local_now()});
    pinned_token_case(TARGET_METER_STATE, 60, m, 0, '0);
    pinned_token_case(TARGET_METER_STATE, 60, m, 1, {1'b0, 1'b0, 15'd0, 15'd100, local_now() + 32'd9000});
    pinned_token_case(TARGET_RECOVERY, 61, r, 1, {1'b0, 14'(elapsed_now() >> 16), 1'b1, 32'h0, 16'h0});
    pinned_token_case(TARGET_RECOVERY, 61, r, 0, '0);
    pinned_token_case(TARGET_RECOVERY, 61, r, 1, {1'b0, 14'(elapsed_now() >> 16), 1'b0, 32'hFFFF_FFFF, 16'd1000},
                      REASON_ROGUE);
  endtask

  // GATE_OPEN
  // Nearly every stream is gated and gate_state stays all zeros, so that only
  // CTRL.GATE_OPEN lets a gated frame through.
  task automatic open_config();
    reset_traffic_state();
    source.gate_span = 64;
    random_meters(0, 24);
    build_streams(24, 8, 0, 100, 1);
    wait_idle();
  endtask

  task automatic open_tracking(bit on, int which = 2);
    wait_idle();
    ctrl_either = on;
    open_bit = which;
    open_writes.delete();
    open_judged.delete();
    open_base = model.ctrl[which];
    open_floor = 0;
  endtask

  function automatic bit [31:0] ctrl_with(int which, bit value, bit [31:0] others = 32'h0);
    bit [31:0] data = others;
    data[which] = value;
    return data;
  endfunction

  function automatic string bit_name(int which);
    return which == 3 ? "SEQ_REQUIRED" : "GATE_OPEN";
  endfunction

  function automatic string reason_counts(longint count[16]);
    return $sformatf("none %0d no_stream %0d no_sequence %0d oversize %0d port %0d gate %0d red %0d yellow_drop %0d duplicate %0d rogue %0d",
                     count[0], count[3], count[11], count[4], count[5], count[6], count[7], count[8], count[9],
                     count[10]);
  endfunction

  // Mixed traffic under each CTRL value with KEY_INNER at 0
  task automatic open_closed_case();
    bit [2:0] settings[4] = '{3'h4, 3'h0, 3'h5, 3'h1};
    foreach (settings[i]) begin
      longint counted[16] = reason_count;
      longint delta[16];
      wait_idle();
      apb_write32(ADDR_CTRL, 32'(settings[i]));
      traffic(500, 10, 3);
      wait_idle();
      for (int k = 0; k < 16; k++) delta[k] = reason_count[k] - counted[k];
      $display("run gate_open: CTRL %0h, every gate closed: %s", settings[i], reason_counts(delta));
      if (settings[i][2])
        model_expect(delta[REASON_NONE] > 0 && delta[REASON_OVERSIZE] > 0 && delta[REASON_PORT] > 0 &&
                     delta[REASON_METER_RED] + delta[REASON_METER_YELLOW] > 0 &&
                     delta[REASON_DUPLICATE] + delta[REASON_ROGUE] > 0, "gated frames through to every later check");
      else
        model_expect(delta[REASON_GATE] > 0, "gated frames dropped at closed gates");
      if (settings[i][0]) model_expect(delta[REASON_NO_STREAM] > 0, "unknown streams dropped");
    end
  endtask

  function automatic string judged_text();
    int count[2][2] = '{'{0, 0}, '{0, 0}};
    foreach (open_judged[i]) count[open_judged[i].free][open_judged[i].value]++;
    return $sformatf("frames showing the bit: %0d held to 0, %0d held to 1, %0d free at 0, %0d free at 1",
                     count[0][0], count[0][1], count[1][0], count[1][1]);
  endfunction

  // Writes at random spacing, some two back to back
  task automatic open_traffic_case(int which = 2, int headers = 1500);
    int free[2] = '{0, 0};
    wait_idle();
    apb_write32(ADDR_CTRL, 32'h1);
    open_tracking(1, which);
    traffic_running = 1;
    fork
      begin
        traffic(headers, 15, 4);
        traffic_running = 0;
      end
      while (traffic_running) begin
        bit open = ~open_value(open_writes.size());
        bit [31:0] rdata;
        bit err;
        wait_cycles(random_below(48));
        if (chance(25)) begin
          int first = apb_post(1, ADDR_CTRL, ctrl_with(which, open, 32'h1), 4'hF, 0);
          int second = apb_post(1, ADDR_CTRL, ctrl_with(which, ~open, 32'h1), 4'hF, 0);
          apb_wait(first, rdata, err);
          apb_wait(second, rdata, err);
        end else begin
          apb_write32(ADDR_CTRL, ctrl_with(which, open, 32'h1));
        end
      end
    join
    wait_idle();
    foreach (open_judged[i]) if (open_judged[i].free) free[open_judged[i].value]++;
    $display("run %s: %0d %s writes in traffic; %s", test_name, open_writes.size(), bit_name(which), judged_text());
    model_expect(free[0] > 0 && free[1] > 0, "frames inside write windows judged with either value");
    open_tracking(0);
  endtask

  // One write against three headers back to back, which start one cycle
  // later in each round, so that the cycle in which the bit changes meets
  // every part of their check stages. Offsets count clk edges from the
  // transfer's setup phase to a first beat. Every header of s must show the
  // bit in its verdict.
  task automatic open_sweep_case(stream_t s, int which = 2);
    string   direction[2] = '{"clearing", "setting"};
    for (int open = 0; open < 2; open++) begin
      int     count[2][2] = '{'{0, 0}, '{0, 0}};
      longint last_old = -1000;
      longint first_new = 1000;
      longint window;
      longint window_low = 1000;
      longint window_high = -1000;
      for (int offset = 0; offset < 64; offset++) begin
        wait_idle();
        apb_write32(ADDR_CTRL, ctrl_with(which, ~open[0]));
        open_tracking(1, which);
        @(posedge apb_clk);
        fork
          begin
            wait_cycles(offset);
            repeat (3) send(source.frame_of(s, 0, 100, local_now()));
          end
          begin
            repeat (9) @(posedge apb_clk);
            apb_write32(ADDR_CTRL, ctrl_with(which, open[0]));
          end
        join
        wait_idle();
        foreach (open_judged[i]) begin
          longint since = open_judged[i].first_cycle - open_writes[0].setup;
          bit     changed = open_judged[i].value == open[0];
          count[open_judged[i].free][changed]++;
          if (changed && since < first_new) first_new = since;
          if (!changed && since > last_old) last_old = since;
        end
        window = open_writes[0].answer - open_writes[0].setup;
        if (window < window_low) window_low = window;
        if (window > window_high) window_high = window;
        open_tracking(0);
      end
      $display("run %s: %s %s, response %0d to %0d edges after the setup phase; old value for first beats up to %0d edges after it, new from %0d; %0d old and %0d new by the bounds, %0d old and %0d new between them",
               test_name, direction[open], bit_name(which), window_low, window_high, last_old, first_new, count[0][0],
               count[0][1], count[1][0], count[1][1]);
      model_expect(count[0][0] > 0 && count[0][1] > 0, "frames before the setup phase and after the response");
      model_expect(count[1][0] > 0 && count[1][1] > 0, "frames inside the window judged with each value");
    end
  endtask

  // One gated stream back to back with its gate closed, through meter and recovery
  task automatic open_rate_case();
    int        headers = 600;
    longint    passed = reason_count[REASON_NONE];
    bit [31:0] t = local_now() + 32'd1000;
    stream_t   s;
    write_entry(BASE_METER_CFG, 90, source.meter_config(21'h1F_FFFF, 0, 9'd511, 0, 0, 0));
    s = source.plain_stream(48'h30_00_00_00_00_02, 1, 12'h302, 1,
                            filter_entry(14'd0, 18'h3FFFF, 6'd50, 1, 9'd90, 1, 9'd91, 1, 3'd0, 0));
    add_stream(s);
    wait_idle();
    apb_write32(ADDR_CTRL, 32'h4);
    segment_first = frames_started + 10;
    segment_last = frames_started + headers - 10;
    segment_latency = -1;
    for (int n = 0; n < headers; n++) begin
      throttle(12);
      send(source.frame_of(s, 16'(n + 1), 64, t + 32'(17 * n)));
    end
    wait_idle();
    cycles_per_header = segment_rate();
    $display("run gate_open: %0d headers of one gated stream back to back, gate closed: %0.3f cycles per header, latency up to %0d cycles",
             headers, cycles_per_header, segment_latency);
    model_expect(reason_count[REASON_NONE] - passed == headers, "every header of the stream passes");
    if (cycles_per_header < 0.0 || cycles_per_header > 2.0)
      bench_fail($sformatf("back-to-back headers with GATE_OPEN took %0.3f cycles each, limit 2.0", cycles_per_header));
    if (segment_latency < 0 || segment_latency > 18)
      bench_fail($sformatf("latency %0d cycles with GATE_OPEN, limit 18", segment_latency));
  endtask

  // Reads CTRL until the core serves the read, which must find it cleared
  task automatic ctrl_cleared(string which);
    bit [31:0] data;
    bit        err;
    int        tries = 0;
    do begin
      apb_call(0, ADDR_CTRL, '0, 4'h0, 0, data, err);
      tries++;
    end while (err && tries < 4000);
    if (err || data != 32'h0)
      bench_fail($sformatf("first CTRL read served after %s returned %08h%s, expected 00000000", which, data,
                           err ? " with pslverr" : ""));
  endtask

  task automatic open_reset_case();
    bit [31:0] data;
    bit        err;
    int        taken = 0;
    longint    dropped;
    stream_t   g = source.plain_stream(48'h30_00_00_00_00_03, 1, 12'h303, 0,
                                       filter_entry(14'd0, 18'h3FFFF, 6'd63, 1, 9'd0, 0, 9'd0, 0, 3'd0, 0));
    add_stream(g);

    // apb_rst_n alone in traffic keeps the bit
    wait_idle();
    apb_write32(ADDR_CTRL, 32'h5);
    fork
      traffic(300, 10, 3);
      begin
        wait_cycles(100 + random_below(100));
        apb_reset(4 + random_below(4));
        apb_call(0, ADDR_CTRL, '0, 4'h0, 1, data, err);
        if (err || data != 32'h5)
          bench_fail($sformatf("CTRL read in the first APB cycle after apb_rst_n returned %08h%s, expected 00000005",
                               data, err ? " with pslverr" : ""));
      end
    join
    send_expect(source.frame_of(g, 0, 100, wall_ns()), REASON_NONE, "gate held open through apb_rst_n");

    // a write cut by apb_rst_n leaves the old or the new value, and the
    // next gated frame follows what a read shows
    for (int offset = 0; offset < 12; offset++) begin
      bit previous = model.ctrl[2];
      fork
        apb_call(1, ADDR_CTRL, {29'h0, ~previous, 2'b01}, 4'hF, 0, data, err);
        begin
          @(posedge apb_clk);
          repeat (offset) @(posedge apb_clk);
          #2 apb_rst_n = 1'b0;
          repeat (4) @(posedge apb_clk);
          #2 apb_rst_n = 1'b1;
        end
      join
      apb_call(0, ADDR_CTRL, '0, 4'h0, 1, data, err);
      if (model.ctrl[2] != previous) taken++;
      send_expect(source.frame_of(g, 0, 100, wall_ns()), model.ctrl[2] ? REASON_NONE : REASON_GATE,
                  "gated frame after a cut CTRL write");
    end
    model_expect(taken > 0 && taken < 12, "cut CTRL writes both lost and done");

    // rst_n alone in traffic clears it
    apb_write32(ADDR_CTRL, 32'h5);
    fork
      traffic(300, 10, 3);
      begin
        wait_cycles(100 + random_below(100));
        core_reset(4 + random_below(8));
        apb_call(0, ADDR_CTRL, '0, 4'h0, 0, data, err);
        if (!err) bench_fail("CTRL read in the first APB cycle after rst_n answered without pslverr");
      end
    join
    wait_idle();
    ctrl_cleared("rst_n");

    // gated frames drop again
    open_config();
    add_stream(g);
    dropped = reason_count[REASON_GATE];
    traffic(300, 10, 3);
    send_expect(source.frame_of(g, 0, 100, wall_ns()), REASON_GATE, "gate closed after rst_n");
    model_expect(reason_count[REASON_GATE] > dropped, "gated traffic dropped after rst_n");

    // both resets
    apb_write32(ADDR_CTRL, 32'h4);
    fork
      core_reset(6);
      apb_reset(5);
    join
    ctrl_cleared("both resets");
  endtask

  task automatic run_gate_open();
    reset_both();
    gate_state = '0;
    open_config();
    open_closed_case();
    open_traffic_case();
    begin
      stream_t s = source.plain_stream(48'h30_00_00_00_00_01, 1, 12'h301, 0,
                                       filter_entry(14'd0, 18'h3FFFF, 6'd41, 1, 9'd0, 0, 9'd0, 0, 3'd0, 0));
      add_stream(s);
      open_sweep_case(s);
    end
    open_rate_case();
    open_reset_case();
  endtask

  // SEQ_REQUIRED
  // In the mix, frames of sequenced streams now and then come without their
  // tag, and a few RECOVERY_EN streams are never tagged, so that untagged
  // frames of RECOVERY_EN streams meet every other check.
  task automatic seq_traffic(int count);
    source.untagged_percent = 25;
    traffic(count, 10, 3);
    source.untagged_percent = 0;
  endtask

  task automatic seq_config();
    reset_traffic_state();
    random_meters(0, 24);
    build_streams(24, 8, 0);
    for (int i = 0; i < 6; i++) begin
      bit [4:0] port = random_below(18);
      stream_t s = source.new_stream(source.random_filter(chance(60), 1, 9'(100 + i), port, chance(30)));
      s.seq_kind = 0;
      s.port = port;
      add_stream(s);
    end
    source.usable_streams = source.streams.size();
    wait_idle();
  endtask

  function automatic bit [63:0] predict_ctrl(header_t h, bit [3:0] ctrl);
    result_t r;
    touch_t  t;
    if (scratch == null) scratch = new();
    scratch.copy_from(model);
    scratch.ctrl = ctrl;
    t = scratch.touch_of(h);
    r = scratch.process(h, t.gate_en ? gate_state[t.gate] : 1'b1, elapsed_now());
    return r.descriptor;
  endfunction

  // The drop must carry what the frame would carry with the bit at 0, with
  // DROP, REASON 11, no sequence number and no colour.
  task automatic no_sequence_expect(header_t h, string what);
    bit [63:0] dropped;
    bit [63:0] passing;
    wait_idle();
    dropped = predict_ctrl(h, model.ctrl);
    passing = predict_ctrl(h, model.ctrl & 4'h7);
    if (dropped[15:11] != {REASON_NO_SEQUENCE, 1'b1} || !dropped[10] || dropped[19] || dropped[25] ||
        dropped[41:26] != 0 || dropped[63:56] != 0 || dropped[9:0] != passing[9:0] ||
        dropped[18:16] != passing[18:16] || dropped[24:20] != passing[24:20] || dropped[55:42] != passing[55:42])
      bench_fail($sformatf("model gives %h {%s} for %s, where the frame with SEQ_REQUIRED at 0 gives %h {%s}", dropped,
                           descriptor_text(dropped), what, passing, descriptor_text(passing)));
    send_expect(h, REASON_NO_SEQUENCE, what);
  endtask

  task automatic seq_readback_case();
    bit [31:0] data;
    wait_idle();
    for (int v = 0; v < 16; v++) begin
      apb_write32(ADDR_CTRL, {28'(random64()), 4'(v)});
      apb_read32(ADDR_CTRL, data);
      if (data != 32'(v)) bench_fail($sformatf("CTRL read %08h after a write of bits 3:0 = %0h", data, v));
    end
    apb_write32(ADDR_CTRL, 32'h0);
  endtask

  // Mixed traffic under each setting of SEQ_REQUIRED, UNKNOWN_DROP and GATE_OPEN
  task automatic seq_mix_case();
    bit [3:0] settings[5] = '{4'h8, 4'h0, 4'h9, 4'h1, 4'hC};
    foreach (settings[i]) begin
      longint counted[16] = reason_count;
      longint checked[2] = seq_checked_count;
      longint delta[16];
      wait_idle();
      apb_write32(ADDR_CTRL, 32'(settings[i]));
      seq_traffic(400);
      wait_idle();
      for (int k = 0; k < 16; k++) delta[k] = reason_count[k] - counted[k];
      $display("run %s: CTRL %0h: %s", test_name, settings[i], reason_counts(delta));
      if (settings[i][3])
        model_expect(delta[REASON_NO_SEQUENCE] > 0 && seq_checked_count[0] == checked[0] && delta[REASON_NONE] > 0 &&
                     delta[REASON_DUPLICATE] + delta[REASON_ROGUE] > 0 &&
                     delta[REASON_OVERSIZE] + delta[REASON_PORT] > 0, "untagged frames of RECOVERY_EN streams dropped, others checked on");
      else
        model_expect(delta[REASON_NO_SEQUENCE] == 0 && seq_checked_count[0] > checked[0],
                     "untagged frames of RECOVERY_EN streams kept");
      if (!settings[i][2]) model_expect(delta[REASON_GATE] > 0, "gated frames dropped at closed gates");
      model_expect(settings[i][0] ? delta[REASON_NO_STREAM] > 0 : delta[REASON_NO_STREAM] == 0,
                   "unknown streams dropped or passed");
    end
    apb_write32(ADDR_CTRL, 32'h0);
  endtask

  // Each tagging on streams with and without RECOVERY_EN, with the priority
  // from the outer PCP and from IPV
  task automatic seq_frame_case(bit [31:0] t);
    stream_t   list[4];
    bit [15:0] seq = 16'd10;
    string     kinds[3] = '{"untagged", "R-tag", "HSR tag"};
    list[0] = source.plain_stream(48'h50_00_00_00_00_01, 0, 12'h0, 0, pass_filter(0, 0, 9'd200, 1));
    list[1] = source.plain_stream(48'h50_00_00_00_00_02, 1, 12'h502, 0,
                                  filter_entry(14'd0, 18'h3FFFF, 6'd0, 0, 9'd0, 0, 9'd201, 1, 3'd5, 1));
    list[2] = source.plain_stream(48'h50_00_00_00_00_03, 2, 12'h503, 0, pass_filter(0, 0, 9'd202, 1));
    list[3] = source.plain_stream(48'h50_00_00_00_00_04, 1, 12'h504, 0, pass_filter());
    list[2].stag = 1;
    foreach (list[k]) add_stream(list[k]);
    for (int required = 0; required < 2; required++) begin
      wait_idle();
      apb_write32(ADDR_CTRL, ctrl_with(3, required[0]));
      foreach (list[k])
        for (int kind = 0; kind < 3; kind++) begin
          stream_t s = list[k];
          header_t h;
          string   what = $sformatf("%s frame of stream %0d, SEQ_REQUIRED %0d", kinds[kind], k, required);
          s.seq_kind = kind;
          seq++;
          h = source.frame_of(s, seq, 100, t, 5'(3 + k));
          if (required && kind == 0 && s.filter[58]) no_sequence_expect(h, what);
          else send_expect(h, REASON_NONE, what);
        end
    end
    apb_write32(ADDR_CTRL, 32'h0);
  endtask

  // Untagged misses with each UNKNOWN_DROP, in the slot right after a hit on
  // a RECOVERY_EN stream or right after a filter read of a RECOVERY_EN entry,
  // in either filter bank. RECOVERY_EN filter entries also stand at stream
  // IDs 0 and 1 and at the free candidate entries of each missing key, where
  // no valid way points.
  task automatic seq_miss_case(bit [31:0] t);
    stream_t   recovered[2];
    stream_t   plain[2];
    stream_t   missing[4];
    bit        found[2][2] = '{'{0, 0}, '{0, 0}};
    bit [63:0] entry = pass_filter(0, 0, 9'd210, 1);
    bit [15:0] seq = 16'd500;
    int        cases = 0;
    for (int n = 0; n < 40 && !(found[0][0] && found[0][1] && found[1][0] && found[1][1]); n++) begin
      bit      enabled = n % 2;
      stream_t s = source.plain_stream(48'h51_00_00_00_00_00 + 48'(n), 0, 12'h0, 0,
                                       enabled ? pass_filter(0, 0, 9'd211, 1) : pass_filter());
      add_stream(s);
      if (!found[enabled][s.sid[0]]) begin
        found[enabled][s.sid[0]] = 1;
        if (enabled) recovered[s.sid[0]] = s;
        else plain[s.sid[0]] = s;
      end
    end
    model_expect(found[0][0] && found[0][1] && found[1][0] && found[1][1], "streams with and without RECOVERY_EN in both banks");

    for (int sid = 0; sid < 2; sid++)
      if (!source.way_used[sid]) begin
        source.way_used[sid] = 1;
        write_entry(BASE_FILTER, sid, entry);
      end
    foreach (missing[i]) begin
      bit [47:0] da = 48'h52_00_00_00_00_00 | 48'(random64() & 48'h00FF_FFFF_FFFF);
      bit [9:0]  sid;
      missing[i] = source.plain_stream(da, 0, 12'h0, 0, '0);
      for (int w = 0; w < 4; w++) begin
        bit [9:0] candidate = {w[1:0], hash_index(source.stream_key(missing[i]), w)};
        if (!source.way_used[candidate]) begin
          source.way_used[candidate] = 1;
          write_entry(BASE_FILTER, candidate, entry);
        end
      end
      model_expect(!model.lookup(source.stream_key(missing[i]), sid), "missing key matches no way");
    end

    for (int drop = 0; drop < 2; drop++) begin
      string miss = drop ? "x" : "g";
      wait_idle();
      apb_write32(ADDR_CTRL, {28'h0, 1'b1, 2'b00, drop[0]});
      for (int bank = 0; bank < 2; bank++) begin
        for (int gap = 0; gap < 3; gap++) begin
          stream_t sequenced = recovered[bank];
          header_t list[$];
          sequenced.seq_kind = 1 + gap % 2;
          seq++;
          list = '{source.frame_of(recovered[bank], 0, 100, t), source.frame_of(missing[cases % 4], 0, 100, t),
                   source.frame_of(sequenced, seq, 100, t), source.frame_of(missing[(cases + 1) % 4], 0, 100, t),
                   source.frame_of(missing[(cases + 2) % 4], 0, 100, t)};
          burst_expect(list, {"n", miss, "g", miss, miss}, $sformatf("misses behind hits in bank %0d", bank), gap);
          cases++;
        end

        // a read of the RECOVERY_EN entry after a hit on the other stream of the bank
        send_expect(source.frame_of(plain[bank], 0, 100, t), REASON_NONE, "hit without RECOVERY_EN");
        check_entry(BASE_FILTER, recovered[bank].sid);
        send(source.frame_of(missing[cases % 4], 0, 100, t));
        wait_idle();
        check_entry(BASE_FILTER, bank);
        send(source.frame_of(missing[(cases + 1) % 4], 0, 100, t));
        wait_idle();
        cases++;
      end
    end
    model_expect(reason_count[REASON_NO_STREAM] > 0, "misses dropped with UNKNOWN_DROP");
    apb_write32(ADDR_CTRL, 32'h0);
  endtask

  // Malformed and truncated headers whose key is that of an untagged
  // RECOVERY_EN stream keep their reasons
  task automatic seq_parse_case(bit [31:0] t);
    stream_t   u = source.plain_stream(48'h53_00_00_00_00_01, 0, 12'h0, 0, pass_filter(0, 0, 9'd215, 1));
    header_t   h;
    bit [15:0] block[$] = '{16'h9100, 16'h1, 16'h2, 16'h3, 16'h4, 16'h5, 16'h6, 16'h7};
    bit [15:0] tags[$];
    longint    malformed = reason_count[REASON_MALFORMED];
    add_stream(u);
    wait_idle();
    apb_write32(ADDR_CTRL, 32'h8);
    apb_write32(ADDR_TAG0, 32'h8007_9100);
    apb_write32(ADDR_TAG1, 32'h8000_9200);

    h = source.frame_of(u, 0, 100, t);
    no_sequence_expect(h, "untagged frame before its malformed copies");
    send_beat(h.data[255:0], 1'b0, 0, h.port, h.length, h.timestamp);
    send_beat(h.data[511:256], 1'b0);
    send_beat(random256(), 1'b1);
    send_beat(h.data[255:0], 1'b0, 0, h.port, h.length, h.timestamp);
    send_beat(h.data[511:256], 1'b0, 3);
    send_beat(random256(), 1'b0);
    send_beat(random256(), 1'b1);
    wait_idle();
    model_expect(reason_count[REASON_MALFORMED] == malformed + 2, "two malformed headers of the stream");

    repeat (3) tags = {tags, block};
    no_sequence_expect(source.raw_header(u.da, {tags, 16'h9200, 16'h0800}, 100, t), "EtherType at bytes 62 and 63");
    send_expect(source.raw_header(u.da, {tags, 16'h9200, 16'h9200}, 100, t), REASON_TRUNCATED, "EtherType at byte 64");
    send_expect(source.raw_header(u.da, {tags, 16'hF1C1, 16'h0000}, 100, t), REASON_TRUNCATED, "R-tag across byte 64");
    send_expect(source.raw_header(u.da, {tags, 16'h8100, 16'h0000}, 100, t), REASON_TRUNCATED, "VLAN tag ends at byte 64");
    apb_write32(ADDR_TAG0, 32'h0);
    apb_write32(ADDR_TAG1, 32'h0);
    apb_write32(ADDR_CTRL, 32'h0);
  endtask

  // An untagged frame that is also oversize, outside the port mask or at a
  // closed gate is dropped as NO_SEQUENCE, and a tagged one for the other reason
  task automatic seq_order_case(bit [31:0] t);
    stream_t   s = source.plain_stream(48'h54_00_00_00_00_01, 0, 12'h0, 0,
                                       filter_entry(14'd200, 18'h3FF7F, 6'd12, 1, 9'd0, 0, 9'd216, 1, 3'd6, 1));
    bit [13:0] lengths[5] = '{14'd300, 14'd100, 14'd100, 14'd300, 14'd100};
    bit [4:0]  ports[5] = '{5'd3, 5'd7, 5'd3, 5'd7, 5'd25};
    bit [3:0]  reasons[5] = '{REASON_OVERSIZE, REASON_PORT, REASON_GATE, REASON_OVERSIZE, REASON_PORT};
    string     names[5] = '{"oversize", "outside the port mask", "at a closed gate", "oversize outside the mask",
                            "from port 25"};
    bit [15:0] seq = 16'd700;
    stream_t   sequenced;
    add_stream(s);
    sequenced = s;
    sequenced.seq_kind = 1;
    model_expect(!gate_state[12] && !gate_toggle_mask[12], "gate 12 held closed");
    for (int setting = 0; setting < 4; setting++) begin
      bit [3:0] ctrl[4] = '{4'h8, 4'h0, 4'hC, 4'h4};
      wait_idle();
      apb_write32(ADDR_CTRL, 32'(ctrl[setting]));
      foreach (lengths[i]) begin
        header_t h = source.frame_of(s, 0, lengths[i], t, ports[i]);
        bit [3:0] other = ctrl[setting][2] && reasons[i] == REASON_GATE ? REASON_NONE : reasons[i];
        string what = $sformatf("untagged frame %s, CTRL %0h", names[i], ctrl[setting]);
        if (ctrl[setting][3]) no_sequence_expect(h, what);
        else send_expect(h, other, what);
        seq++;
        send_expect(source.frame_of(sequenced, seq, lengths[i], t, ports[i]), other,
                    $sformatf("tagged frame %s, CTRL %0h", names[i], ctrl[setting]));
      end
    end
    apb_write32(ADDR_CTRL, 32'h0);
  endtask

  // Untagged frames back to back with tagged ones on a metered RECOVERY_EN
  // stream, from full buckets and TAKE_ANY. With the bit at 1 they leave the
  // buckets and the history as they were, and the last tagged frame, a copy,
  // reaches recovery. With the bit at 0 they are metered and leave the
  // history alone. Sequence numbers run across the wrap, so that a frame
  // taken as number 0 would land inside the window.
  task automatic seq_meter_case();
    stream_t   s = source.plain_stream(48'h55_00_00_00_00_01, 1, 12'h551, 1, pass_filter(9'd220, 1, 9'd220, 1));
    bit [31:0] t = local_now() + 32'd1000;
    bit [1:0]  pattern[12] = '{1, 0, 1, 0, 0, 2, 1, 0, 2, 0, 1, 1};
    add_stream(s);
    write_entry(BASE_METER_CFG, 220, source.meter_config(21'h0_4000, 21'h0_4000, 9'd5, 9'd2, 0, 0));
    for (int required = 1; required >= 0; required--) begin
      header_t   list[$];
      bit [15:0] seq = 16'hFFF8;
      wait_idle();
      apb_write32(ADDR_CTRL, ctrl_with(3, required[0]));
      write_entry(BASE_METER_STATE, 220, METER_STATE_CLEAR);
      write_entry(BASE_RECOVERY, 220, RECOVERY_CLEAR);
      foreach (pattern[i]) begin
        stream_t f = s;
        f.seq_kind = pattern[i];
        if (pattern[i] != 0) seq++;
        list.push_back(source.frame_of(f, i == 11 ? seq - 16'd1 : seq, 64, t + 32'(8 * i)));
      end
      burst_expect(list, required ? "gngnnggngnyd" : "gggggyyrrrrr", $sformatf("tagged and untagged, SEQ_REQUIRED %0d", required));
      check_entry(BASE_METER_STATE, 220);
      check_entry(BASE_RECOVERY, 220);
      t += 32'd20000;
    end
    apb_write32(ADDR_CTRL, 32'h0);
  endtask

  // A stream of tagged and untagged frames back to back with the bit at 1
  task automatic seq_rate_case();
    int        headers = 600;
    longint    passed = reason_count[REASON_NONE];
    longint    dropped = reason_count[REASON_NO_SEQUENCE];
    bit [31:0] t = local_now() + 32'd1000;
    stream_t   s = source.plain_stream(48'h56_00_00_00_00_01, 1, 12'h561, 1, pass_filter(9'd240, 1, 9'd240, 1));
    write_entry(BASE_METER_CFG, 240, source.meter_config(21'h1F_FFFF, 0, 9'd511, 0, 0, 0));
    add_stream(s);
    wait_idle();
    apb_write32(ADDR_CTRL, 32'h8);
    segment_first = frames_started + 10;
    segment_last = frames_started + headers - 10;
    segment_latency = -1;
    for (int n = 0; n < headers; n++) begin
      stream_t f = s;
      f.seq_kind = n % 2 ? 2'd0 : 2'd1;
      throttle(12);
      send(source.frame_of(f, 16'(n / 2 + 1), 64, t + 32'(17 * n)));
    end
    wait_idle();
    cycles_per_header = segment_rate();
    $display("run %s: %0d headers back to back, every second one untagged on a RECOVERY_EN stream: %0.3f cycles per header, latency up to %0d cycles",
             test_name, headers, cycles_per_header, segment_latency);
    model_expect(reason_count[REASON_NONE] - passed == headers / 2 && reason_count[REASON_NO_SEQUENCE] - dropped == headers / 2,
                 "tagged headers pass and untagged ones drop");
    if (cycles_per_header < 0.0 || cycles_per_header > 2.0)
      bench_fail($sformatf("back-to-back headers with SEQ_REQUIRED took %0.3f cycles each, limit 2.0", cycles_per_header));
    if (segment_latency < 0 || segment_latency > 18)
      bench_fail($sformatf("latency %0d cycles with SEQ_REQUIRED, limit 18", segment_latency));
    apb_write32(ADDR_CTRL, 32'h0);
  endtask

  task automatic seq_reset_case();
    bit [31:0] data;
    bit        err;
    int        taken = 0;
    stream_t   u = source.plain_stream(48'h57_00_00_00_00_01, 0, 12'h0, 0, pass_filter(0, 0, 9'd230, 1));
    add_stream(u);

    // apb_rst_n alone in traffic keeps the bit
    wait_idle();
    apb_write32(ADDR_CTRL, 32'h9);
    fork
      seq_traffic(300);
      begin
        wait_cycles(100 + random_below(100));
        apb_reset(4 + random_below(4));
        apb_call(0, ADDR_CTRL, '0, 4'h0, 1, data, err);
        if (err || data != 32'h9)
          bench_fail($sformatf("CTRL read in the first APB cycle after apb_rst_n returned %08h%s, expected 00000009",
                               data, err ? " with pslverr" : ""));
      end
    join
    no_sequence_expect(source.frame_of(u, 0, 100, wall_ns()), "untagged frame after apb_rst_n");

    // a write cut by apb_rst_n leaves the old or the new value, and the
    // next untagged frame follows what a read shows
    for (int offset = 0; offset < 12; offset++) begin
      bit previous = model.ctrl[3];
      fork
        apb_call(1, ADDR_CTRL, ctrl_with(3, ~previous, 32'h1), 4'hF, 0, data, err);
        begin
          @(posedge apb_clk);
          repeat (offset) @(posedge apb_clk);
          #2 apb_rst_n = 1'b0;
          repeat (4) @(posedge apb_clk);
          #2 apb_rst_n = 1'b1;
        end
      join
      apb_call(0, ADDR_CTRL, '0, 4'h0, 1, data, err);
      if (model.ctrl[3] != previous) taken++;
      send_expect(source.frame_of(u, 0, 100, wall_ns()), model.ctrl[3] ? REASON_NO_SEQUENCE : REASON_NONE,
                  "untagged frame after a cut CTRL write");
    end
    model_expect(taken > 0 && taken < 12, "cut CTRL writes both lost and done");

    // rst_n alone in traffic clears it
    apb_write32(ADDR_CTRL, 32'h9);
    fork
      seq_traffic(300);
      begin
        wait_cycles(100 + random_below(100));
        core_reset(4 + random_below(8));
        apb_call(0, ADDR_CTRL, '0, 4'h0, 0, data, err);
        if (!err) bench_fail("CTRL read in the first APB cycle after rst_n answered without pslverr");
      end
    join
    wait_idle();
    ctrl_cleared("rst_n");
    seq_config();
    add_stream(u);
    send_expect(source.frame_of(u, 0, 100, wall_ns()), REASON_NONE, "untagged frame after rst_n");

    // both resets
    apb_write32(ADDR_CTRL, 32'h8);
    fork
      core_reset(6);
      apb_reset(5);
    join
    ctrl_cleared("both resets");
  endtask

  task automatic run_seq_required();
    bit [31:0] t;
    reset_both();
    gate_state = ~64'h100C;
    gate_toggle_mask = 64'hF0;
    gate_mode = 1;
    seq_config();
    seq_readback_case();
    seq_mix_case();
    t = local_now() + 32'd1000;
    seq_frame_case(t);
    seq_miss_case(t);
    seq_parse_case(t);
    seq_order_case(t);
    seq_meter_case();
    seq_rate_case();
    source.untagged_percent = 25;
    open_traffic_case(3, 1000);
    source.untagged_percent = 0;
    begin
      stream_t s = source.plain_stream(48'h58_00_00_00_00_01, 0, 12'h0, 0, pass_filter(0, 0, 9'd250, 1));
      add_stream(s);
      open_sweep_case(s, 3);
    end
    seq_reset_case();
  endtask

  // LOCAL TIME AFTER A CUT MALFORMED RUN
  // rst_n cuts a malformed run as its trailing beat is offered, and the
  // arbiter holds that beat until the core is ready. The beat then opens the
  // first header after the reset, which loads the local time 1.5 * 2^30 ns
  // ahead of the arrival times. The next frame must pull it back, or the sweep
  // finds the meter's LAST more than 2^30 ns old after every frame and sets
  // FULL, so that the meter polices nothing.
  task automatic run_local_time();
    localparam bit [20:0] CIR = 21'd1024;
    localparam bit [8:0]  CBS = 9'd4;
    localparam bit [8:0]  METER = 9'd9;
    localparam int        LENGTH = 200;
    bit [11:0] cycle_ns = 12'($rtoi(period_ns * 256.0 + 0.5));
    stream_t   s;
    header_t   h;
    beat_t     trailing;
    bit [31:0] t;
    bit [31:0] ahead;
    bit [31:0] first;
    bit [31:0] last;
    bit [31:0] data;
    int        frames = 0;
    longint    green;
    longint    red;
    longint    allowed;

    reset_both();
    small_config();
    traffic(200, 20, 3);

    // malformed run, cut at its trailing beat
    t = wall_ns();
    ahead = t + 32'h6000_0000;
    h = source.stream_header(source.new_stream('0), 0, 5'd4, 14'd100, t);
    send_beat(h.data[255:0], 1'b0, 0, h.port, h.length, t);
    send_beat(h.data[511:256], 1'b0);
    trailing = '{data: random256(), last: 1'b0, port: 5'd6, length: 14'd64, timestamp: ahead, gap: 0, cut: 1'b0,
                 cut_offered: 1'b1};
    beat_queue.push_back(trailing);
    send_beat(random256(), 1'b1);
    wait_idle();
    model_expect(local_loaded && local_now() - ahead < 32'd100_000, "held beat's header loads the local time");
    apb_read32(ADDR_HDR_DISCARDS, data);

    // configuration after the reset
    wait_core_ready();
    reset_traffic_state();
    apb_write32(ADDR_CYCLE_NS, {20'h0, cycle_ns});
    s = source.plain_stream(48'h42_00_00_00_00_01, 1, 12'h0C1, 0, pass_filter(METER, 1));
    add_stream(s);
    write_entry(BASE_METER_CFG, METER, source.meter_config(CIR, 0, CBS, 0, 0, 0));
    wait_idle();

    // frames at their arrival times, 1,200 cycles apart
    tally_stream = s.sid;
    tally_colour = '{0, 0, 0};
    first = wall_ns();
    last = first;
    while (frames < 40 || last - first < 32'd400_000) begin
      last = wall_ns();
      send(source.frame_of(s, 0, 14'(LENGTH), last));
      frames++;
      wait_cycles(1200);
    end
    wait_idle();
    check_entry(BASE_METER_STATE, METER);

    // green bytes within one frame of CIR * elapsed + CBS
    // After the first frame the bucket stays below CBS, so no refill is
    // clamped away and less than one frame's bytes are left unused.
    tally_stream = -1;
    green = tally_colour[GREEN];
    red = tally_colour[RED];
    allowed = 64 * longint'(CBS) + longint'((64'(CIR) * last) >> 20) - longint'((64'(CIR) * first) >> 20);
    $display("local time: %0d frames over %0d ns, %0d green (%0d bytes) and %0d red, %0d bytes allowed",
             frames, last - first, green, green * LENGTH, red, allowed);
    if (green + red != frames || tally_colour[YELLOW] != 0)
      bench_fail($sformatf("descriptors show %0d green, %0d yellow and %0d red of %0d frames, with no excess bucket",
                           green, tally_colour[YELLOW], red, frames));
    if (green * LENGTH > allowed || green * LENGTH + LENGTH <= allowed)
      bench_fail($sformatf("meter passed %0d of %0d frames green (%0d bytes) over %0d ns, where CIR and CBS allow %0d bytes",
                           green, frames, green * LENGTH, last - first, allowed));
  endtask

  // LOCAL TIME PULLED BACK UNDER AN ACCEPTED FRAME
  // A header 2^20 ns or more behind pulls the local time back 16 units under
  // a frame accepted just before it. Recovery ages against the elapsed time,
  // which the pull-back leaves alone, so the frame's second copy is still a
  // duplicate after the sweep.
  task automatic run_pull_back();
    localparam bit [8:0]  HANDLE = 9'd333;
    localparam bit [15:0] SEQ = 16'd100;
    bit [11:0] cycle_ns = 12'($rtoi(period_ns * 256.0 + 0.5));
    stream_t   s;
    header_t   h;
    header_t   copy;
    beat_t     trailing;
    bit [31:0] shift;
    bit [31:0] t;
    bit [31:0] ahead;
    bit [31:0] sent;
    bit [31:0] now;
    bit [31:0] stamped;
    bit [31:0] elapsed;
    bit [13:0] lead;
    bit [13:0] age;
    bit [63:0] entry;
    longint    edges[4];

    // traffic with arrival times around unit 0x3FE5
    reset_both();
    small_config();
    shift = 32'h3FE5_0000 - wall_ns();
    traffic(200, 20, 3, shift);

    // malformed run on port 0, cut at its trailing beat
    t = wall_ns() + shift;
    ahead = t + 32'h0010_0000 + 32'd6000;
    h = source.stream_header(source.new_stream('0), 0, 5'd0, 14'd100, t);
    send_beat(h.data[255:0], 1'b0, 0, h.port, h.length, t);
    send_beat(h.data[511:256], 1'b0);
    trailing = '{data: random256(), last: 1'b0, port: 5'd0, length: 14'd64, timestamp: ahead, gap: 0, cut: 1'b0,
                 cut_offered: 1'b1};
    beat_queue.push_back(trailing);
    send_beat(random256(), 1'b1);
    wait_idle();
    model_expect(local_loaded && local_now() - ahead < 32'd10_000, "held beat's header loads the local time");
    edges[0] = last_first;

    // one stream on recovery function HANDLE, which clearing left with TAKE_ANY
    wait_core_ready();
    reset_traffic_state();
    apb_write32(ADDR_CYCLE_NS, {20'h0, cycle_ns});
    apb_write32(ADDR_REC_TIMEOUT, 32'h600);
    s = source.plain_stream(48'h43_00_00_00_00_01, 1, 12'h0D1, 1, pass_filter(0, 0, HANDLE, 1));
    add_stream(s);
    model_expect(model.recovery_table[HANDLE][48], "clearing leaves TAKE_ANY on the stream's function");

    // frame A, inside the window behind the local time
    h = source.frame_of(s, SEQ, 14'd128, t + 32'd8880, 5'd0);
    model_expect(local_now() - h.timestamp < 32'h000F_FC00, "frame A lies less than 2^20 ns behind the local time");
    sent = wall_ns();
    send_expect(h, REASON_NONE, "frame A");
    edges[1] = last_first;
    if (last_seen[15:0] !== {REASON_NONE, 1'b0, 1'b1, s.sid[9:0]} || last_seen[41:25] !== {SEQ, 1'b1})
      bench_fail($sformatf("frame A not accepted: %h {%s}", last_seen, descriptor_text(last_seen)));
    model_expect(local_now() - ahead < 32'd100_000, "frame A leaves the local time");
    stamped = local_now();

    // another stream's header, 3.1 us earlier on port 5, pulls it back
    h = source.stream_header(source.new_stream('0), 0, 5'd5, 14'd64, t + 32'd5756);
    model_expect(local_now() - h.timestamp >= 32'h0010_0400, "port 5's header lies 2^20 ns or more behind");
    send_expect(h, REASON_NONE, "port 5's header");
    edges[2] = last_first;
    model_expect(local_now() - h.timestamp < 32'd10_000, "port 5's header pulls the local time back");
    now = local_now();
    lead = stamped[29:16] - now[29:16];
    model_expect(t + 32'd8880 - now - 32'd1 < 32'h000F_FFFF, "port 5's header pulls the local time back below frame A's timestamp");
    model_expect(lead >= 14'd1 && lead <= 14'd31, "port 5's header pulls the local time 1 to 31 units back");
    elapsed = elapsed_now();
    age = elapsed[29:16] - model.recovery_table[HANDLE][62:49];
    model_expect(age <= 14'd1, "frame A's ACCEPT_TIME is the elapsed time");

    // the sweep visits the function after the pull-back
    settle_sweep();
    read_entry(BASE_RECOVERY, HANDLE, entry);
    if (entry[48] !== 1'b0 || entry[15:0] !== SEQ)
      bench_fail($sformatf("recovery %0d reads TAKE_ANY %0d and SEQ %0d after the sweep, with ACCEPT_TIME %0d and the local time pulled back %0d units",
                           HANDLE, entry[48], entry[15:0], entry[62:49], lead));

    // second copy on the other path
    copy = source.frame_of(s, SEQ, 14'd128, t + 32'd8880 + (wall_ns() - sent), 5'd7);
    send_expect(copy, REASON_DUPLICATE, "second copy of frame A");
    edges[3] = last_first;
    $display("pull back: first beats at edges %0d (held beat), %0d (frame A), %0d (port 5), %0d (copy); local time pulled back %0d units, ACCEPT_TIME %0d at elapsed unit %0d",
             edges[0], edges[1], edges[2], edges[3], lead, model.recovery_table[HANDLE][62:49], elapsed[29:16]);
    if (last_seen[11] !== 1'b1 || last_seen[15:12] !== REASON_DUPLICATE)
      bench_fail($sformatf("second copy of frame A after the pull-back passed as %h {%s}", last_seen,
                           descriptor_text(last_seen)));
    check_entry(BASE_RECOVERY, HANDLE);
    lead_window_case();
  endtask

  // Entries whose ACCEPT_TIME leads the elapsed time by 1, 16 and 31 units
  // stay. A lead of 34 units times out, and so does a lead of 16 with one bit
  // of 13:5 of the age cleared (48 to 8,208 units). The ages keep clear of
  // both sweep edges by the guard's one unit.
  task automatic lead_window_case();
    localparam int FIRST = 400;
    bit [13:0] ages[$] = '{14'h3FFF, 14'h3FF0, 14'h3FE1, 14'h3FDE};
    bit [31:0] elapsed = elapsed_now();
    bit [63:0] entry;
    for (int k = 5; k < 14; k++) ages.push_back(14'h3FF0 & ~(14'h1 << k));
    foreach (ages[i])
      write_entry(BASE_RECOVERY, FIRST + i, {1'b0, elapsed[29:16] - ages[i], 1'b0, 32'(random64()) | 32'h1,
                                             16'(random64())});
    settle_sweep();
    foreach (ages[i]) begin
      model_expect(model.recovery_table[FIRST + i][48] == (i >= 3), "sweep times out exactly the entries outside the lead window");
      read_entry(BASE_RECOVERY, FIRST + i, entry);
      if (entry[48] !== (i >= 3))
        bench_fail($sformatf("recovery %0d at age %0d reads TAKE_ANY %0d after the sweep", FIRST + i, ages[i],
                             entry[48]));
    end
  endtask

  // LOCAL TIME PULLED BACK BY A STALL OF RES_READY
  // Headers that wait out a 3 ms stall of res_ready launch 3 ms behind the
  // local time and pull it back. Frame A then loads it, and a header that
  // arrived at the start of the stall pulls it back 46 units under A's
  // arrival. The sweep visits A's function before its second copy comes.
  task automatic run_stall_pull_back();
    localparam bit [8:0]  HANDLE = 9'd309;
    localparam bit [15:0] SEQ = 16'd100;
    localparam bit [31:0] T = 32'h358C_77DC;
    bit [11:0] cycle_ns = 12'($rtoi(period_ns * 256.0 + 0.5));
    int        hold = $rtoi(3.0e6 / period_ns + 0.5);
    longint    start = cycle;
    longint    stall_first;
    longint    stall_last;
    longint    held_index = -1;
    stream_t   s;
    header_t   late;
    header_t   copy;
    launch_t   stalled;
    launch_t   held;
    launch_t   frame_a;
    launch_t   port5;
    bit [31:0] elapsed;
    bit [13:0] lead;
    bit [13:0] age;
    bit [63:0] entry;

    // one stream on recovery function HANDLE, which clearing left with TAKE_ANY
    reset_both();
    apb_write32(ADDR_CYCLE_NS, {20'h0, cycle_ns});
    apb_write32(ADDR_REC_TIMEOUT, 32'h600);
    s = source.plain_stream(48'h44_00_00_00_00_01, 1, 12'h0E1, 1, pass_filter(0, 0, HANDLE, 1));
    add_stream(s);
    model_expect(model.recovery_table[HANDLE][48], "clearing leaves TAKE_ANY on the stream's function");
    late = source.stream_header(source.new_stream('0), 0, 5'd5, 14'd64, T + 32'd1);
    wait_idle();
    launch_log.delete();
    launch_logging = 1;

    // res_ready low for 3 ms while headers near T fill the pipeline
    // The stall starts in the slot phase after which the block stops taking
    // beats at a header's second beat, counted from the release of rst_n.
    fork
      begin
        @(posedge clk);
        #2;
        while ((cycle - release_cycle) % 2 != 0) begin
          @(posedge clk);
          #2;
        end
        @(posedge clk);
        ready_mode = 4;
        @(posedge clk);
        #2 stall_first = cycle;
        repeat (hold - 1) @(posedge clk);
        ready_mode = 0;
        #2 stall_last = cycle;
      end
      begin
        int refused = 0;
        wait (ready_mode == 4);
        while (refused < 16) begin
          if (beat_queue.size() == 0)
            send(source.stream_header(source.new_stream('0), 0, 5'(random_below(18)), 14'd64,
                                      T + 32'(random_below(400))));
          @(posedge clk);
          #2 refused = hdr_valid === 1'b1 && !beat_taken ? refused + 1 : 0;
        end
        while (beat_queue.size() < 6)
          send(source.stream_header(source.new_stream('0), 0, 5'(random_below(18)), 14'd64,
                                    T + 32'(random_below(400))));
        model_expect(input_state == 1 && beat_queue.size() == 6,
                     "the second beat of the last header taken and three more headers wait on the bus");
        held_index = partial.index;
        send(source.frame_of(s, SEQ, 14'd128, T + 32'd2_999_799, 5'd0));
        send(late, 30);
      end
    join
    wait_idle();
    launch_logging = 0;

    // the pull-backs, as the local-time estimate saw them
    foreach (launch_log[i]) begin
      if (i == 0) stalled = launch_log[i];
      if (launch_log[i].index == held_index) held = launch_log[i];
      if (launch_log[i].index == held_index + 4) frame_a = launch_log[i];
      if (launch_log[i].index == held_index + 5) port5 = launch_log[i];
    end
    model_expect(held.local_before - held.timestamp >= 32'h0010_0000 && held.local_after == held.timestamp &&
                 held.local_after - T < 32'd1000, "the first header launched after the stall pulls the local time back to T");
    model_expect(frame_a.timestamp - frame_a.local_before - 32'd1 < 32'h7FFF_FFFF && frame_a.local_after == frame_a.timestamp,
                 "frame A lies ahead of the local time and loads it");
    model_expect(port5.local_before - port5.timestamp >= 32'h0010_0000 && port5.local_after == port5.timestamp,
                 "port 5's header lies 2^20 ns or more behind and pulls the local time back");
    model_expect(port5.first_cycle - frame_a.first_cycle >= 16, "port 5's header follows frame A's check stage");
    lead = frame_a.local_after[29:16] - port5.local_after[29:16];
    model_expect(lead > 14'd32 && lead < 14'h2000, "port 5's header pulls the local time more than 32 units back");
    model_expect(!model.recovery_table[HANDLE][48] && model.recovery_table[HANDLE][15:0] == SEQ,
                 "frame A is accepted on the stream's function");
    elapsed = elapsed_now();
    age = elapsed[29:16] - model.recovery_table[HANDLE][62:49];
    model_expect(age <= 14'd1, "frame A's ACCEPT_TIME is the elapsed time");

    // the sweep visits the function after the pull-back
    settle_sweep();
    read_entry(BASE_RECOVERY, HANDLE, entry);
    if (entry[48] !== 1'b0 || entry[15:0] !== SEQ)
      bench_fail($sformatf("recovery %0d reads TAKE_ANY %0d and SEQ %0d after the sweep, with ACCEPT_TIME %0d and the local time pulled back %0d units",
                           HANDLE, entry[48], entry[15:0], entry[62:49], lead));

    // second copy on the other path, 25 us after A
    copy = source.frame_of(s, SEQ, 14'd128, T + 32'd3_024_799, 5'd7);
    send_expect(copy, REASON_DUPLICATE, "second copy of frame A");
    $display("stall pull back: res_ready low at edges %0d to %0d; first beats at edges %0d (first in the stall), %0d (held header), %0d (frame A), %0d (port 5), %0d (copy); local time pulled back from unit %0d to %0d, ACCEPT_TIME %0d at elapsed unit %0d",
             stall_first - start, stall_last - start, stalled.first_cycle - start, held.first_cycle - start,
             frame_a.first_cycle - start, port5.first_cycle - start, last_first - start, frame_a.local_after[29:16],
             port5.local_after[29:16], model.recovery_table[HANDLE][62:49], elapsed[29:16]);
    if (last_seen[11] !== 1'b1 || last_seen[15:12] !== REASON_DUPLICATE)
      bench_fail($sformatf("second copy of frame A after the stall passed as %h {%s}", last_seen,
                           descriptor_text(last_seen)));
    check_entry(BASE_RECOVERY, HANDLE);
    launch_log.delete();
  endtask

  // RUN SELECTION
  initial begin : main
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_apb = $test$plusargs("trace_apb");
    source = new(model);
    source.seed(seed);
    for (int i = 0; i < 16; i++) reason_count[i] = 0;
    for (int i = 0; i < 3; i++) colour_count[i] = 0;
    seq_checked_count = '{0, 0};
    clear_hazards();
    stage_candidates.push_back('0);
    // Power-on: both resets stay inactive for four APB cycles before they are
    // asserted, as a simulation of the chip may start. In a two-state
    // simulator this also makes the synchronized reset nets fall, so that they
    // reach flops whose clocks are gated off during reset, because a two-state
    // start has no X-to-0 edge to do it. The reset_min run starts in reset
    // from its random state.
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    if (test_name != "reset_min") begin
      repeat (4) @(posedge apb_clk);
      #2;
    end else #0.5;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;

    // A run may list several parts, separated by commas. Each part starts
    // from its own resets with the stimulus source seeded again, so that it
    // draws what it would draw as a run of its own.
    begin
      string parts[$];
      int    start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          parts.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (parts[i]) begin
        if (i > 0) begin
          source.seed(seed);
          reset_traffic_state();
        end
        case (parts[i])
          "workload":     run_workload();
          "backpressure": run_backpressure();
          "apb_load":     run_apb_load();
          "apb":          run_apb();
          "resets":       run_resets();
          "reset_min":    run_reset_min();
          "parser":       run_parser();
          "meter":        run_meter();
          "recovery":     run_recovery();
          "sweep":        run_sweep();
          "murphi":       run_murphi();
          "gate_open":    run_gate_open();
          "seq_required": run_seq_required();
          "local_time":   run_local_time();
          "pull_back":    run_pull_back();
          "stall_pull_back": run_stall_pull_back();
          default:        bench_fail($sformatf("unknown run %s", parts[i]));
        endcase
      end
    end
    finish_run();
  end

  initial begin : watchdog
    #20ms;
    bench_fail($sformatf("watchdog: run %s still going after 20 ms", test_name));
    $finish;
  end

  task automatic finish_run();
    ready_mode = 0;
    wait_idle();
    if (pending.size() != 0) bench_fail("headers without descriptors at the end");
    $display("FIGURE latency_cycles %0d", max_latency < 0 ? 0 : max_latency);
    if (cycles_per_header >= 0.0) $display("FIGURE cycles_per_header %0.3f", cycles_per_header);
    $display("run %s: %0d headers, %0d descriptors, %0d quiet, %0d APB transfers (%0d pslverr, longest %0d cycles)",
             test_name, frames_started, descriptors_seen, quiet_frames, apb_transfers, apb_errors, apb_longest);
    $display("run %s: reasons none %0d malformed %0d truncated %0d no_stream %0d no_sequence %0d oversize %0d port %0d gate %0d red %0d yellow_drop %0d duplicate %0d rogue %0d; green %0d yellow %0d",
             test_name, reason_count[0], reason_count[1], reason_count[2], reason_count[3], reason_count[11],
             reason_count[4], reason_count[5], reason_count[6], reason_count[7], reason_count[8], reason_count[9],
             reason_count[10], colour_count[GREEN], colour_count[YELLOW]);
    if (max_latency > 18) bench_fail($sformatf("latency %0d cycles over 18", max_latency));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in run %s", failures, test_name);
    $finish;
  endtask

endmodule
