// Filter lookups of meuse_psfp beside APB read-backs of both filter banks, with the RTL assertions on.
`timescale 1ns/1ps

module bank_select_tb;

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
  localparam real CLK_PERIOD = 7.407;
  localparam real APB_PERIOD = 20.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  STREAMS = 16;           // four in each way
  localparam int  HEADERS = 6000;
  localparam int  WATCHDOG_CYCLES = 40000;

  localparam logic [15:0] WAY_BASE    = 16'h2000;
  localparam logic [15:0] FILTER_BASE = 16'h4000;
  localparam logic [3:0][7:0] POLYNOMIAL = {8'h9B, 8'h2F, 8'h1D, 8'h07};

  localparam logic [3:0] REASON_NONE     = 4'd0;
  localparam logic [3:0] REASON_OVERSIZE = 4'd4;
  localparam logic [3:0] REASON_PORT     = 4'd5;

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
    if (failures <= 10) $display("bank_select: %s, clk cycle %0d", what, cycle);
  endfunction

  // RESETS
  // Both resets are asserted from time 0, so the RTL assertions run from the first edge of the core reset.
  bit apb_released = 0;

  initial begin
    rst_n = 1'b0;
    $display("STEP bank_select rst_n asserted, clk cycle %0d", cycle);
    repeat (RESET_CYCLES) @(posedge clk);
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

  // ASSERTION ATTEMPTS
  // The filter's assertion that no read-back is captured in FRD is judged in every cycle counted here: its
  // antecedent high, under the same disable condition. Read-back captures are counted by bank, and those in
  // the cycle before or after an FRD cycle apart.
  int frd_attempts = 0;
  int captures [2] = '{0, 0};
  int captures_after_frd = 0;
  int captures_before_frd = 0;

  cover property (@(posedge clk) disable iff (dut.u_filter.rst_n !== 1'b1 || $isunknown(dut.u_filter.reset_seen))
    dut.u_filter.frd_valid) frd_attempts++;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    cover property (@(posedge clk) disable iff (dut.u_filter.rst_n !== 1'b1 || $isunknown(dut.u_filter.reset_seen))
      dut.u_filter.access_read_done[b]) captures[b]++;
  end

  cover property (@(posedge clk) disable iff (dut.u_filter.rst_n !== 1'b1 || $isunknown(dut.u_filter.reset_seen))
    dut.u_filter.frd_valid ##1 dut.u_filter.access_read_done != 2'b00) captures_after_frd++;

  cover property (@(posedge clk) disable iff (dut.u_filter.rst_n !== 1'b1 || $isunknown(dut.u_filter.reset_seen))
    dut.u_filter.access_read_done != 2'b00 ##1 dut.u_filter.frd_valid) captures_before_frd++;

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

  int readbacks = 0;

  task automatic table_check(input logic [15:0] base, input int index, input logic [63:0] entry);
    logic [31:0] lower;
    logic [31:0] upper;

    apb_transfer(1'b0, base + 16'(8 * index), '0, lower);
    apb_transfer(1'b0, base + 16'(8 * index) + 16'd4, '0, upper);
    readbacks++;
    if ({upper, lower} !== entry)
      fail($sformatf("entry %0d at 0x%h reads %h, written %h", index, base, {upper, lower}, entry));
  endtask

  // STREAMS
  // Stream s sits in way s / 4 at the CRC index of its key. Its filter entry gives it an IPV of its own and a
  // maximum SDU and port mask that drop some of its frames, so a word from the wrong bank shows in the result.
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
  logic [63:0] stream_filter [STREAMS];

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_da[s]  = 48'h0200_5e00_0000 | 48'(s * 48'h0101_0101);
      stream_vid[s] = 12'(100 + 7 * s);
      stream_id[s]  = {2'(s / 4), crc8({stream_vid[s], stream_da[s]}, POLYNOMIAL[s / 4])};
      stream_seq[s] = 16'(1000 * s);

      stream_filter[s]        = '0;
      stream_filter[s][13:0]  = 14'(200 + 40 * s);
      stream_filter[s][31:14] = 18'h3FFFF & ~(18'd1 << (s % 18));
      stream_filter[s][61:59] = 3'(s);
      stream_filter[s][62]    = 1'b1;
    end
  end

  function automatic logic [63:0] way_entry(input int s);
    return {1'b1, 3'b000, stream_vid[s], stream_da[s]};
  endfunction

  // TABLE LOADS
  // Both banks must hold streams, or the select is judged on one bank alone.
  bit tables_loaded = 0;
  bit headers_done = 0;
  int bank_streams [2] = '{0, 0};

  initial begin
    wait (rst_n === 1'b1 && hdr_ready === 1'b1 && apb_released);
    repeat (8) @(posedge apb_clk);

    for (int s = 0; s < STREAMS; s++) begin
      bank_streams[stream_id[s][0]]++;
      table_write(WAY_BASE, stream_id[s], way_entry(s));
      table_write(FILTER_BASE, stream_id[s], stream_filter[s]);
    end
    for (int s = 0; s < STREAMS; s++) table_check(FILTER_BASE, stream_id[s], stream_filter[s]);
    tables_loaded = 1;

    // Read-backs of random streams while the headers pass
    while (!headers_done) begin
      automatic int s = $urandom_range(0, STREAMS - 1);
      table_check(FILTER_BASE, stream_id[s], stream_filter[s]);
    end
  end

  // HEADERS
  // A C-tag with the stream's VID, an R-tag with its next sequence number, then IPv4, back to back.
  typedef struct {
    logic [9:0]  stream_id;
    logic [3:0]  reason;
    logic [2:0]  priority_level;
    logic [4:0]  port;
    logic [13:0] length;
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

  // Each beat is held until hdr_ready is seen at a falling edge and taken at the next rising edge.
  task automatic drive_beat(input bit last, input logic [255:0] data, input logic [4:0] port, input logic [13:0] length);
    hdr_valid     = 1'b1;
    hdr_last      = last;
    hdr_data      = data;
    hdr_port      = port;
    hdr_length    = length;
    hdr_timestamp = 32'(cycle * 7);
    do @(negedge clk); while (hdr_ready !== 1'b1);
    @(posedge clk);
    #1;
  endtask

  function automatic logic [3:0] filter_reason(input logic [63:0] entry, input logic [4:0] port, input logic [13:0] length);
    if (entry[13:0] != 14'd0 && length > entry[13:0]) return REASON_OVERSIZE;
    if (!entry[14 + port]) return REASON_PORT;
    return REASON_NONE;
  endfunction

  initial begin
    expected_t want;
    int        s;

    wait (tables_loaded);
    @(posedge clk);
    #1;

    for (int h = 0; h < HEADERS; h++) begin
      s = $urandom_range(0, STREAMS - 1);
      want.stream_id      = stream_id[s];
      want.port           = 5'($urandom_range(0, 17));
      want.length         = 14'($urandom_range(64, 900));
      want.reason         = filter_reason(stream_filter[s], want.port, want.length);
      want.priority_level = stream_filter[s][61:59];
      want.seq            = stream_seq[s];
      expected.push_back(want);
      drive_beat(1'b0, first_beat(stream_da[s], stream_vid[s], stream_seq[s]), want.port, want.length);
      drive_beat(1'b1, {8{$urandom}}, '0, '0);
      stream_seq[s]++;
    end
    hdr_valid = 1'b0;
    headers_done = 1;
  end

  // RESULTS
  int results = 0;
  int dropped = 0;

  always @(negedge clk) if (res_valid === 1'b1 && res_ready === 1'b1) begin
    automatic expected_t want;
    automatic logic [9:0]  id        = res_data[9:0];
    automatic logic        hit       = res_data[10];
    automatic logic [3:0]  reason    = res_data[15:12];
    automatic logic [2:0]  level     = res_data[18:16];
    automatic logic [4:0]  port      = res_data[24:20];
    automatic logic [15:0] seq       = res_data[41:26];
    automatic logic [13:0] length    = res_data[55:42];

    results++;
    if (expected.size() == 0) begin
      fail($sformatf("descriptor %h with no header outstanding", res_data));
    end else begin
      want = expected.pop_front();
      if (hit !== 1'b1 || id !== want.stream_id || reason !== want.reason || level !== want.priority_level ||
          port !== want.port || length !== want.length || seq !== want.seq)
        fail($sformatf("descriptor %h, expected stream %0d reason %0d priority %0d port %0d length %0d seq %0d",
                       res_data, want.stream_id, want.reason, want.priority_level, want.port, want.length, want.seq));
      if (want.reason != REASON_NONE) dropped++;
    end
  end

  // VERDICT
  initial begin
    longint first_cycle;

    wait (tables_loaded);
    first_cycle = cycle;
    fork
      wait (headers_done && results == HEADERS);
      repeat (WATCHDOG_CYCLES) @(posedge clk);
    join_any
    repeat (100) @(posedge clk);
    @(negedge clk);

    if (results != HEADERS) fail($sformatf("%0d results for %0d headers", results, HEADERS));
    if (bank_streams[0] == 0 || bank_streams[1] == 0)
      fail($sformatf("streams in the banks %0d and %0d", bank_streams[0], bank_streams[1]));
    if (frd_attempts == 0) fail("the bank select assertion was never attempted");
    if (captures[0] == 0 || captures[1] == 0)
      fail($sformatf("read-back captures %0d in bank 0 and %0d in bank 1", captures[0], captures[1]));
    if (captures_after_frd == 0 || captures_before_frd == 0)
      fail($sformatf("read-back captures next to FRD: %0d after, %0d before", captures_after_frd, captures_before_frd));

    $write("RESULT bank_select %s view=%s", failures == 0 ? "PASS" : "FAIL", view);
    $write(" frd_attempts=%0d captures_bank0=%0d captures_bank1=%0d", frd_attempts, captures[0], captures[1]);
    $write(" captures_after_frd=%0d captures_before_frd=%0d readbacks=%0d", captures_after_frd, captures_before_frd,
           readbacks);
    $display(" headers=%0d dropped=%0d cycles=%0d failures=%0d simulated_us=%0.1f", results, dropped,
             cycle - first_cycle, failures, $realtime / 1000.0);
    if (failures != 0) $error("bank_select failed");
    $finish;
  end

endmodule
