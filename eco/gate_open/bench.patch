diff --git a/design.json b/design.json
index 6f29504..2f3ee47 100644
--- a/design.json
+++ b/design.json
@@ -34,7 +34,7 @@
     "seconds": 5,
     "plusargs": ["+test=workload", "+test=backpressure", "+test=apb_load", "+test=apb", "+test=resets",
                  "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7", "+test=parser", "+test=meter",
-                 "+test=recovery", "+test=sweep", "+test=murphi"]
+                 "+test=recovery", "+test=sweep", "+test=murphi", "+test=gate_open"]
   },
   "spec": "doc/plan.rst",
   "model": "model/psfp_ref_pkg.sv",
diff --git a/model/psfp_ref_pkg.sv b/model/psfp_ref_pkg.sv
index bf1ec22..496fce3 100644
--- a/model/psfp_ref_pkg.sv
+++ b/model/psfp_ref_pkg.sv
@@ -191,7 +191,7 @@ package psfp_ref_pkg;
     bit [63:0] recovery_table [512];
 
     // REGISTERS AND STAGING
-    bit [1:0]  ctrl;
+    bit [2:0]  ctrl;                   // GATE_OPEN, KEY_INNER, UNKNOWN_DROP
     bit [15:0] hdr_discards;
     bit [11:0] cycle_ns;
     bit [12:0] rec_timeout;
@@ -494,7 +494,7 @@ package psfp_ref_pkg;
       else if (h.port > 17 || !f[14 + h.port]) reason = REASON_PORT;
       else begin
         r.gate_checked = f[38];
-        if (f[38] && !gate_open) reason = REASON_GATE;
+        if (f[38] && !gate_open && !ctrl[2]) reason = REASON_GATE;
       end
 
       if (reason == REASON_NONE && f[48]) begin
@@ -561,7 +561,7 @@ package psfp_ref_pkg;
     function bit [31:0] register_value(bit [15:0] addr);
       case ({addr[15:2], 2'b00})
         ADDR_ID:           return ID_VALUE;
-        ADDR_CTRL:         return {30'h0, ctrl};
+        ADDR_CTRL:         return {29'h0, ctrl};
         ADDR_HDR_DISCARDS: return {16'h0, hdr_discards};
         ADDR_CYCLE_NS:     return {20'h0, cycle_ns};
         ADDR_REC_TIMEOUT:  return {19'h0, rec_timeout};
@@ -579,7 +579,7 @@ package psfp_ref_pkg;
       if (target == TARGET_NONE || strb != 4'b1111) return 1;
       if (target == TARGET_REGISTER) begin
         case ({addr[15:2], 2'b00})
-          ADDR_CTRL:        ctrl = data[1:0];
+          ADDR_CTRL:        ctrl = data[2:0];
           ADDR_CYCLE_NS:    cycle_ns = data[11:0];
           ADDR_REC_TIMEOUT: rec_timeout = data[12:0];
           ADDR_TAG0:        tag0 = data & TAG_MASK;
diff --git a/tb/meuse_psfp_tb.sv b/tb/meuse_psfp_tb.sv
index 34fc81e..dc8f5cd 100644
--- a/tb/meuse_psfp_tb.sv
+++ b/tb/meuse_psfp_tb.sv
@@ -204,6 +204,7 @@ module meuse_psfp_tb;
   longint segment_first_cycle = -1;
   longint segment_last_cycle = -1;
   real    cycles_per_header = -1.0;
+  longint segment_latency = -1;
   longint colour_count [3];
   longint reason_count [16];
 
@@ -260,6 +261,96 @@ module meuse_psfp_tb;
   bit [63:0] gate_toggle_mask = '0;
   bit      idle_junk = 0;
 
+  // GATE_OPEN WRITES IN TRAFFIC
+  // While gate_open_either is set, every CTRL write is logged with the clk
+  // edges before its setup phase and before its response. Version 0 of the
+  // bit is its value before the first logged write, version k the value that
+  // write k left. A frame may take any version between the documented bounds,
+  // but none older than an earlier frame showed.
+  typedef struct packed {
+    bit     value;
+    longint setup;
+    longint answer;
+  } open_write_t;
+
+  typedef struct packed {
+    longint first_cycle;
+    longint last_cycle;
+    bit     value;
+    bit     free;                      // the bounds left either value
+  } open_judged_t;
+
+  localparam int     CHECK_END = 9;    // the check stage ends 8 or 9 edges after the second beat
+  localparam longint NOT_YET = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  bit           gate_open_either = 0;
+  open_write_t  open_writes[$];
+  bit           open_base = 0;
+  int           open_floor = 0;
+  open_judged_t open_judged[$];        // frames whose verdict showed the bit
+
+  function automatic bit open_value(int version);
+    return version == 0 ? open_base : open_writes[version - 1].value;
+  endfunction
+
+  function automatic void open_write_done(bit aborted, bit err);
+    int last = open_writes.size() - 1;
+    if (last < 0) return;
+    if (aborted) bench_fail("stimulus cut a CTRL write that frames in flight may see");
+    open_writes[last].answer = cycle;
+    if (err) open_writes[last].value = open_value(last);
+  endfunction
+
+  // A header whose check stage ended before a write's setup phase has the
+  // version before that write, and one whose first beat came after the
+  // response has that write's version or a later one. Where the two bounds
+  // leave both values, both results are taken, on the model and on a copy,
+  // and the one that the descriptor shows is kept. The result is an output
+  // argument because Verilator turned an if-else that set one variable from
+  // two function calls into a select, and ran both calls.
+  function automatic void open_process(input frame_t f, input logic [63:0] seen, input bit gate_open,
+                                      output result_t r);
+    int      first = 0;
+    int      low;
+    int      high = 0;
+    bit      free = 0;
+    bit      either = 0;
+    bit      kept = model.ctrl[2];
+    result_t other;
+
+    foreach (open_writes[k]) begin
+      if (open_writes[k].answer < f.first_cycle) first = k + 1;
+      if (open_writes[k].setup < f.last_cycle + CHECK_END) high = k + 1;
+    end
+    low = first > open_floor ? first : open_floor;
+    for (int v = first + 1; v <= high; v++) if (open_value(v) != open_value(first)) free = 1;
+    for (int v = low + 1; v <= high; v++) if (open_value(v) != open_value(low)) either = 1;
+
+    model.ctrl[2] = open_value(low);
+    if (either) begin
+      if (scratch == null) scratch = new();
+      scratch.copy_from(model);
+      scratch.ctrl[2] = ~open_value(low);
+      other = scratch.process(f.header, gate_open, f.now);
+    end
+    r = model.process(f.header, gate_open, f.now);
+    model.ctrl[2] = kept;
+    if (either && seen === other.descriptor && other.descriptor != r.descriptor) begin
+      scratch.ctrl[2] = kept;
+      model.copy_from(scratch);
+      r = other;
+    end
+
+    // the earliest version that shows the value becomes the floor
+    if (r.gate_checked && !gate_open && seen === r.descriptor) begin
+      bit shown = r.descriptor[15:12] != REASON_GATE;
+      int v = low;
+      while (open_value(v) != shown) v++;
+      open_floor = v;
+      open_judged.push_back('{first_cycle: f.first_cycle, last_cycle: f.last_cycle, value: shown, free: free});
+    end
+  endfunction
+
   // DESCRIPTOR CHECK
   function automatic bit touches(touch_t t, int target, int index, bit [63:0] old_entry = '0,
                                  bit [63:0] new_entry = '0);
@@ -315,6 +406,8 @@ module meuse_psfp_tb;
       other = scratch.process(f.header, gate_open, f.now);
       r = model.process(f.header, gate_open, f.now);
       if (seen === other.descriptor) r = other;
+    end else if (gate_open_either) begin
+      open_process(f, seen, gate_open, r);
     end else begin
       r = model.process(f.header, gate_open, f.now);
     end
@@ -332,6 +425,8 @@ module meuse_psfp_tb;
     if (quiet) begin
       quiet_frames++;
       if (latency > max_latency) max_latency = latency;
+      if (f.index >= segment_first && f.index <= segment_last && latency > segment_latency)
+        segment_latency = latency;
       if (latency > 18)
         bench_fail($sformatf("latency %0d cycles without backpressure for %s", latency, frame_text(f)));
     end
@@ -487,6 +582,9 @@ module meuse_psfp_tb;
     local_fx = 0;
     local_loaded = 0;
     clear_hazards();
+    open_writes.delete();
+    open_base = 0;
+    open_floor = 0;
     #0.01;
     if (rst_seen && (hdr_ready !== 1'b0 || res_valid !== 1'b0))
       bench_fail("hdr_ready or res_valid not 0 at once when rst_n asserted");
@@ -644,6 +742,7 @@ module meuse_psfp_tb;
   task automatic apb_bus(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                          input bit aligned, input bit may_chain, output bit [31:0] rdata, output bit err,
                          output bit aborted, output realtime started, output int edges);
+    bit logged = gate_open_either && write && strb == 4'hF && {addr[15:2], 2'b00} == ADDR_CTRL;
     aborted = 0;
     err = 0;
     rdata = '0;
@@ -661,6 +760,7 @@ module meuse_psfp_tb;
     apb_pstrb = strb;
     apb_pprot = random64();
     started = $realtime;
+    if (logged) open_writes.push_back('{value: wdata[2], setup: cycle, answer: NOT_YET});
     forever begin
       @(posedge apb_clk);
       edges++;
@@ -687,6 +787,7 @@ module meuse_psfp_tb;
         break;
       end
     end
+    if (logged) open_write_done(aborted, err);
     #2;
     apb_penable = 1'b0;
     if (may_chain && !aborted && apb_requests.size() > 0 && chance(50)) apb_chained = 1;
@@ -697,7 +798,7 @@ module meuse_psfp_tb;
 
   function automatic bit [31:0] register_written(bit [15:0] addr, bit [31:0] data);
     case ({addr[15:2], 2'b00})
-      ADDR_CTRL:        return data & 32'h3;
+      ADDR_CTRL:        return data & 32'h7;
       ADDR_CYCLE_NS:    return data & 32'hFFF;
       ADDR_REC_TIMEOUT: return data & 32'h1FFF;
       ADDR_TAG0,
@@ -817,7 +918,10 @@ module meuse_psfp_tb;
     // served: compare with the model
     if (write) begin
       bit expected_err;
-      if (target == TARGET_REGISTER && !key_inner_either && ({addr[15:2], 2'b00} == ADDR_CTRL
+      if (gate_open_either && {addr[15:2], 2'b00} == ADDR_CTRL) begin
+        if (wdata[1:0] != model.ctrl[1:0])
+          bench_fail($sformatf("stimulus writes CTRL %08h in traffic, which changes more than GATE_OPEN", wdata));
+      end else if (target == TARGET_REGISTER && !key_inner_either && ({addr[15:2], 2'b00} == ADDR_CTRL
                                         || {addr[15:2], 2'b00} == ADDR_TAG0 || {addr[15:2], 2'b00} == ADDR_TAG1))
         conflict_check(TARGET_REGISTER, 0, since, addr);
       if (pin_active && pin_write && target == pin_target && index == pin_index && upper) begin
@@ -1161,10 +1265,11 @@ module meuse_psfp_tb;
   endtask
 
   // Plain streams, then pairs that carry one talker over two paths
-  task automatic build_streams(int plain, int pairs, int recovery_base);
+  task automatic build_streams(int plain, int pairs, int recovery_base, int gate_percent = 20, bit pairs_gated = 0);
     for (int i = 0; i < plain; i++) begin
       bit [4:0] port = random_below(18);
-      stream_t s = source.new_stream(source.random_filter(chance(75), chance(30), 9'(recovery_base + pairs + i), port, chance(20)));
+      stream_t s = source.new_stream(source.random_filter(chance(75), chance(30), 9'(recovery_base + pairs + i), port,
+                                                          chance(gate_percent)));
       s.port = port;
       add_stream(s);
     end
@@ -1174,14 +1279,14 @@ module meuse_psfp_tb;
       bit [4:0] port_a = random_below(18);
       bit [4:0] port_b = random_below(18);
       talker_t t;
-      a = source.new_stream(source.random_filter(chance(85), 1, 9'(recovery_base + p), port_a, 0));
+      a = source.new_stream(source.random_filter(chance(85), 1, 9'(recovery_base + p), port_a, pairs_gated));
       a.seq_kind = chance(50) ? 1 : 2;
       a.vlans = 1 + random_below(2);
       a.port = port_a;
       b = a;
       b.outer_vid = a.outer_vid ^ 12'h800;
       b.inner_vid = a.inner_vid ^ 12'h800;
-      b.filter = source.random_filter(chance(85), 1, 9'(recovery_base + p), port_b, 0);
+      b.filter = source.random_filter(chance(85), 1, 9'(recovery_base + p), port_b, pairs_gated);
       b.port = port_b;
       add_stream(a);
       t.stream_a = source.streams.size() - 1;
@@ -2942,6 +3047,278 @@ module meuse_psfp_tb;
                       REASON_ROGUE);
   endtask
 
+  // GATE_OPEN
+  // Nearly every stream is gated and gate_state stays all zeros, so that only
+  // CTRL.GATE_OPEN lets a gated frame through.
+  task automatic open_config();
+    reset_traffic_state();
+    source.gate_span = 64;
+    random_meters(0, 24);
+    build_streams(24, 8, 0, 100, 1);
+    wait_idle();
+  endtask
+
+  task automatic open_tracking(bit on);
+    wait_idle();
+    gate_open_either = on;
+    open_writes.delete();
+    open_judged.delete();
+    open_base = model.ctrl[2];
+    open_floor = 0;
+  endtask
+
+  function automatic string reason_counts(longint count[16]);
+    return $sformatf("none %0d no_stream %0d oversize %0d port %0d gate %0d red %0d yellow_drop %0d duplicate %0d rogue %0d",
+                     count[0], count[3], count[4], count[5], count[6], count[7], count[8], count[9], count[10]);
+  endfunction
+
+  // Mixed traffic under each CTRL value with KEY_INNER at 0
+  task automatic open_closed_case();
+    bit [2:0] settings[4] = '{3'h4, 3'h0, 3'h5, 3'h1};
+    foreach (settings[i]) begin
+      longint counted[16] = reason_count;
+      longint delta[16];
+      wait_idle();
+      apb_write32(ADDR_CTRL, 32'(settings[i]));
+      traffic(500, 10, 3);
+      wait_idle();
+      for (int k = 0; k < 16; k++) delta[k] = reason_count[k] - counted[k];
+      $display("run gate_open: CTRL %0h, every gate closed: %s", settings[i], reason_counts(delta));
+      if (settings[i][2])
+        model_expect(delta[REASON_NONE] > 0 && delta[REASON_OVERSIZE] > 0 && delta[REASON_PORT] > 0 &&
+                     delta[REASON_METER_RED] + delta[REASON_METER_YELLOW] > 0 &&
+                     delta[REASON_DUPLICATE] + delta[REASON_ROGUE] > 0, "gated frames through to every later check");
+      else
+        model_expect(delta[REASON_GATE] > 0, "gated frames dropped at closed gates");
+      if (settings[i][0]) model_expect(delta[REASON_NO_STREAM] > 0, "unknown streams dropped");
+    end
+  endtask
+
+  function automatic string judged_text();
+    int count[2][2] = '{'{0, 0}, '{0, 0}};
+    foreach (open_judged[i]) count[open_judged[i].free][open_judged[i].value]++;
+    return $sformatf("frames showing the bit: %0d held to 0, %0d held to 1, %0d free at 0, %0d free at 1",
+                     count[0][0], count[0][1], count[1][0], count[1][1]);
+  endfunction
+
+  // Writes at random spacing, some two back to back
+  task automatic open_traffic_case();
+    int free[2] = '{0, 0};
+    wait_idle();
+    apb_write32(ADDR_CTRL, 32'h1);
+    open_tracking(1);
+    traffic_running = 1;
+    fork
+      begin
+        traffic(1500, 15, 4);
+        traffic_running = 0;
+      end
+      while (traffic_running) begin
+        bit open = ~open_value(open_writes.size());
+        bit [31:0] rdata;
+        bit err;
+        wait_cycles(random_below(48));
+        if (chance(25)) begin
+          int first = apb_post(1, ADDR_CTRL, {29'h0, open, 2'b01}, 4'hF, 0);
+          int second = apb_post(1, ADDR_CTRL, {29'h0, ~open, 2'b01}, 4'hF, 0);
+          apb_wait(first, rdata, err);
+          apb_wait(second, rdata, err);
+        end else begin
+          apb_write32(ADDR_CTRL, {29'h0, open, 2'b01});
+        end
+      end
+    join
+    wait_idle();
+    foreach (open_judged[i]) if (open_judged[i].free) free[open_judged[i].value]++;
+    $display("run gate_open: %0d CTRL writes in traffic; %s", open_writes.size(), judged_text());
+    model_expect(free[0] > 0 && free[1] > 0, "frames inside write windows judged with either value");
+    open_tracking(0);
+  endtask
+
+  // One write against three headers back to back, which start one cycle
+  // later in each round, so that the cycle in which the bit changes meets
+  // every part of their check stages. Offsets count clk edges from the
+  // transfer's setup phase to a first beat.
+  task automatic open_sweep_case();
+    stream_t s = source.plain_stream(48'h30_00_00_00_00_01, 1, 12'h301, 0,
+                                     filter_entry(14'd0, 18'h3FFFF, 6'd41, 1, 9'd0, 0, 9'd0, 0, 3'd0, 0));
+    string   direction[2] = '{"clearing", "setting"};
+    add_stream(s);
+    for (int open = 0; open < 2; open++) begin
+      int     count[2][2] = '{'{0, 0}, '{0, 0}};
+      longint last_old = -1000;
+      longint first_new = 1000;
+      longint window;
+      longint window_low = 1000;
+      longint window_high = -1000;
+      for (int offset = 0; offset < 64; offset++) begin
+        wait_idle();
+        apb_write32(ADDR_CTRL, {29'h0, ~open[0], 2'b00});
+        open_tracking(1);
+        @(posedge apb_clk);
+        fork
+          begin
+            wait_cycles(offset);
+            repeat (3) send(source.frame_of(s, 0, 100, local_now()));
+          end
+          begin
+            repeat (9) @(posedge apb_clk);
+            apb_write32(ADDR_CTRL, {29'h0, open[0], 2'b00});
+          end
+        join
+        wait_idle();
+        foreach (open_judged[i]) begin
+          longint since = open_judged[i].first_cycle - open_writes[0].setup;
+          bit     changed = open_judged[i].value == open[0];
+          count[open_judged[i].free][changed]++;
+          if (changed && since < first_new) first_new = since;
+          if (!changed && since > last_old) last_old = since;
+        end
+        window = open_writes[0].answer - open_writes[0].setup;
+        if (window < window_low) window_low = window;
+        if (window > window_high) window_high = window;
+        open_tracking(0);
+      end
+      $display("run gate_open: %s GATE_OPEN, response %0d to %0d edges after the setup phase; old value for first beats up to %0d edges after it, new from %0d; %0d old and %0d new by the bounds, %0d old and %0d new between them",
+               direction[open], window_low, window_high, last_old, first_new, count[0][0], count[0][1], count[1][0],
+               count[1][1]);
+      model_expect(count[0][0] > 0 && count[0][1] > 0, "frames before the setup phase and after the response");
+      model_expect(count[1][0] > 0 && count[1][1] > 0, "frames inside the window judged with each value");
+    end
+  endtask
+
+  // One gated stream back to back with its gate closed, through meter and recovery
+  task automatic open_rate_case();
+    int        headers = 600;
+    longint    passed = reason_count[REASON_NONE];
+    bit [31:0] t = local_now() + 32'd1000;
+    stream_t   s;
+    write_entry(BASE_METER_CFG, 90, source.meter_config(21'h1F_FFFF, 0, 9'd511, 0, 0, 0));
+    s = source.plain_stream(48'h30_00_00_00_00_02, 1, 12'h302, 1,
+                            filter_entry(14'd0, 18'h3FFFF, 6'd50, 1, 9'd90, 1, 9'd91, 1, 3'd0, 0));
+    add_stream(s);
+    wait_idle();
+    apb_write32(ADDR_CTRL, 32'h4);
+    segment_first = frames_started + 10;
+    segment_last = frames_started + headers - 10;
+    segment_latency = -1;
+    for (int n = 0; n < headers; n++) begin
+      throttle(12);
+      send(source.frame_of(s, 16'(n + 1), 64, t + 32'(17 * n)));
+    end
+    wait_idle();
+    cycles_per_header = segment_rate();
+    $display("run gate_open: %0d headers of one gated stream back to back, gate closed: %0.3f cycles per header, latency up to %0d cycles",
+             headers, cycles_per_header, segment_latency);
+    model_expect(reason_count[REASON_NONE] - passed == headers, "every header of the stream passes");
+    if (cycles_per_header < 0.0 || cycles_per_header > 2.0)
+      bench_fail($sformatf("back-to-back headers with GATE_OPEN took %0.3f cycles each, limit 2.0", cycles_per_header));
+    if (segment_latency < 0 || segment_latency > 18)
+      bench_fail($sformatf("latency %0d cycles with GATE_OPEN, limit 18", segment_latency));
+  endtask
+
+  // Reads CTRL until the core serves the read, which must find it cleared
+  task automatic ctrl_cleared(string which);
+    bit [31:0] data;
+    bit        err;
+    int        tries = 0;
+    do begin
+      apb_call(0, ADDR_CTRL, '0, 4'h0, 0, data, err);
+      tries++;
+    end while (err && tries < 4000);
+    if (err || data != 32'h0)
+      bench_fail($sformatf("first CTRL read served after %s returned %08h%s, expected 00000000", which, data,
+                           err ? " with pslverr" : ""));
+  endtask
+
+  task automatic open_reset_case();
+    bit [31:0] data;
+    bit        err;
+    int        taken = 0;
+    longint    dropped;
+    stream_t   g = source.plain_stream(48'h30_00_00_00_00_03, 1, 12'h303, 0,
+                                       filter_entry(14'd0, 18'h3FFFF, 6'd63, 1, 9'd0, 0, 9'd0, 0, 3'd0, 0));
+    add_stream(g);
+
+    // apb_rst_n alone in traffic keeps the bit
+    wait_idle();
+    apb_write32(ADDR_CTRL, 32'h5);
+    fork
+      traffic(300, 10, 3);
+      begin
+        wait_cycles(100 + random_below(100));
+        apb_reset(4 + random_below(4));
+        apb_call(0, ADDR_CTRL, '0, 4'h0, 1, data, err);
+        if (err || data != 32'h5)
+          bench_fail($sformatf("CTRL read in the first APB cycle after apb_rst_n returned %08h%s, expected 00000005",
+                               data, err ? " with pslverr" : ""));
+      end
+    join
+    send_expect(source.frame_of(g, 0, 100, wall_ns()), REASON_NONE, "gate held open through apb_rst_n");
+
+    // a write cut by apb_rst_n leaves the old or the new value, and the
+    // next gated frame follows what a read shows
+    for (int offset = 0; offset < 12; offset++) begin
+      bit previous = model.ctrl[2];
+      fork
+        apb_call(1, ADDR_CTRL, {29'h0, ~previous, 2'b01}, 4'hF, 0, data, err);
+        begin
+          @(posedge apb_clk);
+          repeat (offset) @(posedge apb_clk);
+          #2 apb_rst_n = 1'b0;
+          repeat (4) @(posedge apb_clk);
+          #2 apb_rst_n = 1'b1;
+        end
+      join
+      apb_call(0, ADDR_CTRL, '0, 4'h0, 1, data, err);
+      if (model.ctrl[2] != previous) taken++;
+      send_expect(source.frame_of(g, 0, 100, wall_ns()), model.ctrl[2] ? REASON_NONE : REASON_GATE,
+                  "gated frame after a cut CTRL write");
+    end
+    model_expect(taken > 0 && taken < 12, "cut CTRL writes both lost and done");
+
+    // rst_n alone in traffic clears it
+    apb_write32(ADDR_CTRL, 32'h5);
+    fork
+      traffic(300, 10, 3);
+      begin
+        wait_cycles(100 + random_below(100));
+        core_reset(4 + random_below(8));
+        apb_call(0, ADDR_CTRL, '0, 4'h0, 0, data, err);
+        if (!err) bench_fail("CTRL read in the first APB cycle after rst_n answered without pslverr");
+      end
+    join
+    wait_idle();
+    ctrl_cleared("rst_n");
+
+    // gated frames drop again
+    open_config();
+    add_stream(g);
+    dropped = reason_count[REASON_GATE];
+    traffic(300, 10, 3);
+    send_expect(source.frame_of(g, 0, 100, wall_ns()), REASON_GATE, "gate closed after rst_n");
+    model_expect(reason_count[REASON_GATE] > dropped, "gated traffic dropped after rst_n");
+
+    // both resets
+    apb_write32(ADDR_CTRL, 32'h4);
+    fork
+      core_reset(6);
+      apb_reset(5);
+    join
+    ctrl_cleared("both resets");
+  endtask
+
+  task automatic run_gate_open();
+    reset_both();
+    gate_state = '0;
+    open_config();
+    open_closed_case();
+    open_traffic_case();
+    open_sweep_case();
+    open_rate_case();
+    open_reset_case();
+  endtask
+
   // RUN SELECTION
   initial begin : main
     model = new();
@@ -2980,6 +3357,7 @@ module meuse_psfp_tb;
       "recovery":     run_recovery();
       "sweep":        run_sweep();
       "murphi":       run_murphi();
+      "gate_open":    run_gate_open();
       default:        bench_fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
diff --git a/tb/psfp_tb_pkg.sv b/tb/psfp_tb_pkg.sv
index be9eeee..421888a 100644
--- a/tb/psfp_tb_pkg.sv
+++ b/tb/psfp_tb_pkg.sv
@@ -156,6 +156,7 @@ package psfp_tb_pkg;
     int        burst_stream = -1;
     int        burst_left = 0;
     int        unknown_percent = 4;
+    int        gate_span = 8;          // random filters take gates 0 .. gate_span-1
     int        usable_streams = 0;     // streams[0 .. usable_streams-1] carry traffic
 
     function bit [59:0] stream_key(stream_t s);
@@ -236,7 +237,7 @@ package psfp_tb_pkg;
       bit [17:0] mask = chance(80) ? 18'h3FFFF : 18'(random64()) | (18'h1 << port);
       bit [13:0] max_sdu = chance(30) ? 14'(300 + below(1300)) : 14'h0;
       bit [8:0]  meter = meter_pool.size() > 0 ? meter_pool[below(meter_pool.size())] : 9'h0;
-      return filter_entry(max_sdu, mask, 6'(below(8)), use_gate, meter, use_meter && meter_pool.size() > 0,
+      return filter_entry(max_sdu, mask, 6'(below(gate_span)), use_gate, meter, use_meter && meter_pool.size() > 0,
                           recovery, use_recovery, 3'(random64()), chance(40), 1'(random64()));
     endfunction
 
