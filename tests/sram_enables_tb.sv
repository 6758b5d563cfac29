// SRAM enable pins of meuse_psfp, where no write cycle also reads.
`timescale 1ns/1ps

package sram_enables_pkg;

  typedef struct {
    int  unknown_cycles;
    int  read_in_write;
    int  traffic_read_in_write;
    int  clearing_writes;
    int  writes;
    int  reads;
    real first_failure_ns;
  } counts_t;

endpackage

module sram_enables_probe
  import sram_enables_pkg::*;
(
  input  logic    clk,
  input  logic    checking,
  input  logic    traffic,                // clearing has ended
  input  logic    men,
  input  logic    wen,
  input  logic    ren,
  output counts_t counts
);

  string scope;

  initial begin
    scope  = $sformatf("%m");
    counts = '{first_failure_ns: -1.0, default: 0};
  end

  function automatic void failed(string what);
    if (counts.first_failure_ns < 0) counts.first_failure_ns = $realtime;
    if (counts.unknown_cycles + counts.read_in_write <= 3)
      $display("sram_enables: %s %s at %0.3f ns", scope, what, $realtime);
  endfunction

  // RULES
  // Sampled at the macro's own clock edge, where the kit's model acts on them.
  assert property (@(posedge clk) disable iff (!checking) !$isunknown(men) && (men !== 1'b1 || !$isunknown({wen, ren})))
    else begin
      counts.unknown_cycles++;
      failed($sformatf("enable pins unknown, A_MEN=%b A_WEN=%b A_REN=%b", men, wen, ren));
    end

  assert property (@(posedge clk) disable iff (!checking) (men === 1'b1 && wen === 1'b1) |-> ren === 1'b0)
    else begin
      counts.read_in_write++;
      if (traffic) counts.traffic_read_in_write++;
      failed("A_REN high in a write cycle");
    end

  // ACCESS COUNTS
  cover property (@(posedge clk) disable iff (!checking || traffic) men === 1'b1 && wen === 1'b1) counts.clearing_writes++;
  cover property (@(posedge clk) disable iff (!traffic) men === 1'b1 && wen === 1'b1) counts.writes++;
  cover property (@(posedge clk) disable iff (!traffic) men === 1'b1 && wen === 1'b0 && ren === 1'b1) counts.reads++;

endmodule

module sram_enables_tb;
  import sram_enables_pkg::*;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         hdr_valid;
  wire          hdr_ready;
  logic         hdr_last;
  logic [255:0] hdr_data;
  logic [4:0]   hdr_port;
  logic [13:0]  hdr_length;
  logic [31:0]  hdr_timestamp;
  wire          res_valid;
  logic         res_ready;
  wire  [63:0]  res_data;
  logic [63:0]  gate_state;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [31:0]  apb_prdata;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  meuse_psfp dut (.*);

  // SETTINGS
  localparam real CLK_PERIOD = 8.695;
  localparam real APB_PERIOD = 20.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  STREAMS = 8;            // two in each way
  localparam int  FRAMES = 6;             // rounds of one header per stream and one with an unknown key
  localparam int  HEADERS = (STREAMS + 1) * FRAMES;
  localparam int  WATCHDOG_CYCLES = 40000;
  localparam int  MACROS = 9;

  localparam logic [15:0] WAY_BASE      = 16'h2000;
  localparam logic [15:0] FILTER_BASE   = 16'h4000;
  localparam logic [15:0] CONFIG_BASE   = 16'h6000;
  localparam logic [15:0] STATE_BASE    = 16'h8000;
  localparam logic [15:0] RECOVERY_BASE = 16'hA000;
  localparam logic [3:0][7:0] POLYNOMIAL = {8'h9B, 8'h2F, 8'h1D, 8'h07};

  localparam string MACRO_NAMES [MACROS] = '{"way_0", "way_1", "way_2", "way_3", "filter_0", "filter_1",
                                             "meter_config", "meter_state", "recovery"};

  string view = "rtl";

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.1;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // FAILURES
  int failures = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= 10) $display("sram_enables: %s, clk cycle %0d", what, cycle);
  endfunction

  // RESETS
  // Both resets are asserted from time 0 and released at a falling edge. The probes start two edges into the
  // core reset, once the asynchronous reset has acted, so clearing is checked as well.
  logic checking = 1'b0;
  logic traffic = 1'b0;
  bit   apb_released = 0;

  initial begin
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    apb_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_released = 1;
  end

  initial begin
    wait (rst_n === 1'b1);
    @(negedge clk iff hdr_ready === 1'b1);
    traffic = 1'b1;
  end

  // PROBES
  // One on the pins of every macro instance, in pipeline order.
  counts_t counts [MACROS];

  for (genvar w = 0; w < 4; w++) begin : g_way
    sram_enables_probe u_probe (
      .clk      (dut.u_stream_lookup.g_way[w].u_sram.u_macro.A_CLK),
      .checking (checking),
      .traffic  (traffic),
      .men      (dut.u_stream_lookup.g_way[w].u_sram.u_macro.A_MEN),
      .wen      (dut.u_stream_lookup.g_way[w].u_sram.u_macro.A_WEN),
      .ren      (dut.u_stream_lookup.g_way[w].u_sram.u_macro.A_REN),
      .counts   (counts[w])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_enables_probe u_probe (
      .clk      (dut.u_filter.g_bank[b].u_sram.u_macro.A_CLK),
      .checking (checking),
      .traffic  (traffic),
      .men      (dut.u_filter.g_bank[b].u_sram.u_macro.A_MEN),
      .wen      (dut.u_filter.g_bank[b].u_sram.u_macro.A_WEN),
      .ren      (dut.u_filter.g_bank[b].u_sram.u_macro.A_REN),
      .counts   (counts[4 + b])
    );
  end

  sram_enables_probe u_config_probe (
    .clk      (dut.u_meter.u_config_sram.u_macro.A_CLK),
    .checking (checking),
    .traffic  (traffic),
    .men      (dut.u_meter.u_config_sram.u_macro.A_MEN),
    .wen      (dut.u_meter.u_config_sram.u_macro.A_WEN),
    .ren      (dut.u_meter.u_config_sram.u_macro.A_REN),
    .counts   (counts[6])
  );

  sram_enables_probe u_state_probe (
    .clk      (dut.u_meter.u_state_sram.u_macro.A_CLK),
    .checking (checking),
    .traffic  (traffic),
    .men      (dut.u_meter.u_state_sram.u_macro.A_MEN),
    .wen      (dut.u_meter.u_state_sram.u_macro.A_WEN),
    .ren      (dut.u_meter.u_state_sram.u_macro.A_REN),
    .counts   (counts[7])
  );

  sram_enables_probe u_recovery_probe (
    .clk      (dut.u_recovery.u_table_sram.u_macro.A_CLK),
    .checking (checking),
    .traffic  (traffic),
    .men      (dut.u_recovery.u_table_sram.u_macro.A_MEN),
    .wen      (dut.u_recovery.u_table_sram.u_macro.A_WEN),
    .ren      (dut.u_recovery.u_table_sram.u_macro.A_REN),
    .counts   (counts[8])
  );

  // IDLE INPUTS
  initial begin
    if (!$value$plusargs("view=%s", view)) view = "rtl";

    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    gate_state    = '1;
    res_ready     = 1'b1;
    hdr_valid     = 1'b0;
    hdr_last      = 1'b0;
    hdr_data      = '0;
    hdr_port      = '0;
    hdr_length    = '0;
    hdr_timestamp = '0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    apb_pstrb     = '0;
    apb_pprot     = '0;
  end

  // APB TRANSFERS
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge apb_clk);
    #1;
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = address;
    apb_pwdata = write ? wdata : '0;
    apb_pstrb  = write ? 4'b1111 : 4'b0000;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do @(negedge apb_clk); while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("%s of 0x%h answered with pslverr=%b", write ? "write" : "read", address, apb_pslverr));
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic table_write(input logic [15:0] base, input int index, input logic [63:0] entry);
    logic [31:0] unused;

    apb_transfer(1'b1, base + 16'(8 * index), entry[31:0], unused);
    apb_transfer(1'b1, base + 16'(8 * index) + 16'd4, entry[63:32], unused);
  endtask

  task automatic table_check(input logic [15:0] base, input int index, input logic [63:0] entry);
    logic [31:0] lower;
    logic [31:0] upper;

    apb_transfer(1'b0, base + 16'(8 * index), '0, lower);
    apb_transfer(1'b0, base + 16'(8 * index) + 16'd4, '0, upper);
    if ({upper, lower} !== entry)
      fail($sformatf("entry %0d at 0x%h reads %h, written %h", index, base, {upper, lower}, entry));
  endtask

  // STREAMS
  // Stream s sits in way s / 2 at the CRC index of its key, with meter and recovery handle s + 1.
  function automatic logic [7:0] crc8(input logic [59:0] key, input logic [7:0] polynomial);
    logic [7:0] crc;

    crc = 8'd0;
    for (int b = 59; b >= 0; b--) crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ key[b]}} & polynomial);
    return crc;
  endfunction

  logic [47:0] stream_da [STREAMS];
  logic [11:0] stream_vid [STREAMS];
  logic [9:0]  stream_id [STREAMS];
  logic [15:0] stream_seq [STREAMS];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_da[s]  = 48'h0200_5e00_0000 | 48'(s * 48'h0101_0101);
      stream_vid[s] = 12'(100 + 7 * s);
      stream_id[s]  = {2'(s / 2), crc8({stream_vid[s], stream_da[s]}, POLYNOMIAL[s / 2])};
      stream_seq[s] = 16'(1000 * s);
    end
  end

  function automatic logic [63:0] way_entry(input int s);
    return {1'b1, 3'b000, stream_vid[s], stream_da[s]};
  endfunction

  // PORT_MASK admits ports 0 to 17, no gate, IPV 0 not enabled.
  function automatic logic [63:0] filter_entry(input int handle);
    logic [63:0] entry;

    entry         = '0;
    entry[31:14]  = 18'h3FFFF;
    entry[47:39]  = 9'(handle);
    entry[48]     = 1'b1;
    entry[57:49]  = 9'(handle);
    entry[58]     = 1'b1;
    return entry;
  endfunction

  // 1 byte per ns on both rates, buckets of 6,400 bytes.
  function automatic logic [63:0] config_entry();
    logic [63:0] entry;

    entry        = '0;
    entry[20:0]  = 21'h10_0000;
    entry[41:21] = 21'h10_0000;
    entry[50:42] = 9'd100;
    entry[59:51] = 9'd100;
    return entry;
  endfunction

  localparam logic [63:0] STATE_FULL        = 64'h4000_0000_0000_0000;
  localparam logic [63:0] RECOVERY_TAKE_ANY = 64'h0001_0000_0000_0000;

  // TABLE LOADS
  // Every table gets writes and read-backs after clearing. The two unused filter entries put an access on each
  // bank whatever the streams' parities are.
  bit tables_loaded = 0;
  bit apb_done = 0;
  int headers_sent = 0;

  initial begin
    logic [31:0] unused;

    wait (traffic && apb_released);
    repeat (8) @(posedge apb_clk);

    for (int s = 0; s < STREAMS; s++) begin
      table_write(WAY_BASE, stream_id[s], way_entry(s));
      table_write(FILTER_BASE, stream_id[s], filter_entry(s + 1));
      table_write(CONFIG_BASE, s + 1, config_entry());
      table_write(STATE_BASE, s + 1, STATE_FULL);
      table_write(RECOVERY_BASE, s + 1, RECOVERY_TAKE_ANY);
    end
    table_write(FILTER_BASE, 1022, filter_entry(0));
    table_write(FILTER_BASE, 1023, filter_entry(0));

    for (int s = 0; s < STREAMS; s++) begin
      table_check(WAY_BASE, stream_id[s], way_entry(s));
      table_check(FILTER_BASE, stream_id[s], filter_entry(s + 1));
      table_check(CONFIG_BASE, s + 1, config_entry());
      table_check(STATE_BASE, s + 1, STATE_FULL);
      table_check(RECOVERY_BASE, s + 1, RECOVERY_TAKE_ANY);
    end
    table_check(FILTER_BASE, 1022, filter_entry(0));
    table_check(FILTER_BASE, 1023, filter_entry(0));
    tables_loaded = 1;

    // State reads while headers pass take idle slots.
    wait (headers_sent > STREAMS * FRAMES / 2);
    for (int s = 0; s < STREAMS; s++) apb_transfer(1'b0, STATE_BASE + 16'(8 * (s + 1)), '0, unused);
    for (int s = 0; s < STREAMS; s++) apb_transfer(1'b0, RECOVERY_BASE + 16'(8 * (s + 1)), '0, unused);
    apb_done = 1;
  end

  // HEADERS
  // A C-tag with the stream's VID, an R-tag with its next sequence number, then IPv4. Unknown keys pass
  // without a hit.
  typedef struct {
    bit          hit;
    logic [9:0]  stream_id;
    logic [4:0]  port;
    logic [13:0] length;
    bit          seq_valid;
    logic [15:0] seq;
  } expected_t;

  expected_t expected [$];

  function automatic logic [255:0] first_beat(input logic [47:0] da, input logic [11:0] vid, input logic [15:0] seq);
    logic [255:0] beat;
    logic [7:0]   bytes [32];

    for (int k = 0; k < 32; k++) bytes[k] = 8'($urandom);
    for (int k = 0; k < 6; k++) bytes[k] = da[8 * (5 - k) +: 8];
    bytes[12] = 8'h81;
    bytes[13] = 8'h00;
    bytes[14] = {4'b0000, vid[11:8]};
    bytes[15] = vid[7:0];
    bytes[16] = 8'hF1;
    bytes[17] = 8'hC1;
    bytes[20] = seq[15:8];
    bytes[21] = seq[7:0];
    bytes[22] = 8'h08;
    bytes[23] = 8'h00;
    for (int k = 0; k < 32; k++) beat[8 * k +: 8] = bytes[k];
    return beat;
  endfunction

  task automatic send_beat(input bit last, input logic [255:0] data, input logic [4:0] port, input logic [13:0] length);
    @(posedge clk);
    #1;
    hdr_valid     = 1'b1;
    hdr_last      = last;
    hdr_data      = data;
    hdr_port      = port;
    hdr_length    = length;
    hdr_timestamp = 32'(cycle * 9);
    do @(negedge clk); while (hdr_ready !== 1'b1);
    @(posedge clk);
    #1;
    hdr_valid = 1'b0;
  endtask

  task automatic send_header(input logic [47:0] da, input logic [11:0] vid, input logic [15:0] seq,
                             input expected_t result);
    expected.push_back(result);
    send_beat(1'b0, first_beat(da, vid, seq), result.port, result.length);
    send_beat(1'b1, {8{$urandom}}, '0, '0);
    headers_sent++;
  endtask

  initial begin
    expected_t result;

    wait (tables_loaded);
    repeat (20) @(posedge clk);

    for (int f = 0; f < FRAMES; f++) begin
      for (int s = 0; s < STREAMS; s++) begin
        result = '{hit: 1'b1, stream_id: stream_id[s], port: 5'((s + f) % 18), length: 14'(64 + 100 * f + s),
                   seq_valid: 1'b1, seq: stream_seq[s]};
        send_header(stream_da[s], stream_vid[s], stream_seq[s], result);
        stream_seq[s]++;
        repeat ($urandom_range(0, 2)) @(posedge clk);
      end
      result = '{hit: 1'b0, stream_id: 10'd0, port: 5'(f), length: 14'(80 + f), seq_valid: 1'b1, seq: 16'(f)};
      send_header(48'h0600_0000_0000 | 48'(f), 12'd4000, 16'(f), result);
    end
  end

  // RESULTS
  int results = 0;
  int hits = 0;

  always @(negedge clk) if (res_valid === 1'b1 && res_ready === 1'b1) begin
    automatic expected_t want;
    automatic logic [9:0]  id        = res_data[9:0];
    automatic logic        hit       = res_data[10];
    automatic logic [3:0]  reason    = res_data[15:12];
    automatic logic [4:0]  port      = res_data[24:20];
    automatic logic        seq_valid = res_data[25];
    automatic logic [15:0] seq       = res_data[41:26];
    automatic logic [13:0] length    = res_data[55:42];

    results++;
    if (expected.size() == 0) begin
      fail($sformatf("descriptor %h with no header outstanding", res_data));
    end else begin
      want = expected.pop_front();
      if (hit !== want.hit || id !== want.stream_id || reason !== 4'd0 || port !== want.port ||
          length !== want.length || seq_valid !== want.seq_valid || seq !== want.seq)
        fail($sformatf("descriptor %h, expected hit %0d stream %0d port %0d length %0d seq %0d", res_data,
                       want.hit, want.stream_id, want.port, want.length, want.seq));
      if (hit === 1'b1) hits++;
    end
  end

  // VERDICT
  initial begin
    counts_t total;
    int      clearing_min;
    int      writes_min;
    int      reads_min;
    string   first_macro;

    fork
      wait (apb_done && results == HEADERS);
      repeat (WATCHDOG_CYCLES) @(posedge clk);
    join_any
    repeat (200) @(posedge clk);
    @(negedge clk);

    if (!apb_done) fail("APB transfers did not finish");
    if (results != HEADERS || hits != STREAMS * FRAMES)
      fail($sformatf("%0d results and %0d hits for %0d headers", results, hits, HEADERS));

    total = '{first_failure_ns: -1.0, default: 0};
    clearing_min = counts[0].clearing_writes;
    writes_min = counts[0].writes;
    reads_min = counts[0].reads;
    first_macro = "none";
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %s clearing_writes=%0d writes=%0d reads=%0d read_in_write=%0d (%0d after clearing) unknown_cycles=%0d",
               MACRO_NAMES[m], counts[m].clearing_writes, counts[m].writes, counts[m].reads, counts[m].read_in_write,
               counts[m].traffic_read_in_write, counts[m].unknown_cycles);
      total.unknown_cycles += counts[m].unknown_cycles;
      total.read_in_write += counts[m].read_in_write;
      total.traffic_read_in_write += counts[m].traffic_read_in_write;
      if (counts[m].clearing_writes < clearing_min) clearing_min = counts[m].clearing_writes;
      if (counts[m].writes < writes_min) writes_min = counts[m].writes;
      if (counts[m].reads < reads_min) reads_min = counts[m].reads;
      if (counts[m].first_failure_ns >= 0 &&
          (total.first_failure_ns < 0 || counts[m].first_failure_ns < total.first_failure_ns)) begin
        total.first_failure_ns = counts[m].first_failure_ns;
        first_macro = MACRO_NAMES[m];
      end
      if (counts[m].read_in_write > 0)
        fail($sformatf("%s read in %0d write cycles", MACRO_NAMES[m], counts[m].read_in_write));
      if (counts[m].unknown_cycles > 0)
        fail($sformatf("%s enable pins unknown in %0d cycles", MACRO_NAMES[m], counts[m].unknown_cycles));

      // A macro without a write and a read after clearing was not checked in traffic.
      if (counts[m].writes == 0 || counts[m].reads == 0)
        fail($sformatf("%s saw %0d writes and %0d reads after clearing", MACRO_NAMES[m], counts[m].writes,
                       counts[m].reads));
    end

    if (failures == 0) begin
      $write("RESULT sram_enables PASS view=%s macros=%0d read_in_write=0 unknown_cycles=0", view, MACROS);
      $display(" clearing_writes_min=%0d writes_min=%0d reads_min=%0d headers=%0d hits=%0d simulated_us=%0.1f",
               clearing_min, writes_min, reads_min, results, hits, $realtime / 1000.0);
    end else begin
      $write("RESULT sram_enables FAIL view=%s failures=%0d read_in_write=%0d", view, failures, total.read_in_write);
      $display(" read_in_write_after_clearing=%0d unknown_cycles=%0d first=%s@%0.3fns simulated_us=%0.1f",
               total.traffic_read_in_write, total.unknown_cycles, first_macro, total.first_failure_ns,
               $realtime / 1000.0);
      $error("sram_enables failed");
    end
    $finish;
  end

endmodule
