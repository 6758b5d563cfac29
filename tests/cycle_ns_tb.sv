// Elapsed time of meuse_psfp against simulation time, with clk at the 135 MHz grade's period.
`timescale 1ns/1ps

module cycle_ns_tb;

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
  // The two phases differ by 1 ps so that the period is exactly 7.407 ns at this precision.
  localparam real CLK_LOW = 3.704;
  localparam real CLK_HIGH = 3.703;
  localparam real CLK_PERIOD = CLK_LOW + CLK_HIGH;
  localparam real APB_PERIOD = 20.0;
  localparam int  RESET_CYCLES = 8;
  localparam logic [11:0] GRADE_CYCLE_NS = 12'h768;
  localparam logic [11:0] RESET_CYCLE_NS = 12'h8B2;
  localparam real REGISTER_ERROR_NS = CLK_PERIOD - GRADE_CYCLE_NS / 256.0;   // 0.00075 ns a cycle

  localparam int  PROBES = 48;            // frames in a window, one recovery function each
  localparam int  STREAMS = PROBES + 1;   // the last one is the tracker
  localparam int  TRACKER = PROBES;
  localparam real COARSE_NS = 65536.0;    // ACCEPT_TIME unit, elapsed time bits 29:16
  localparam int  SYNC_EDGES = 3;         // the elapsed time counts from the third edge after rst_n rises
  localparam real LEAD_WINDOW_NS = 5000.0;
  localparam int  SPAN = 14;              // coarse units from the first crossing to the second
  localparam real TRACK_NS = 1000.0;
  localparam real GUARD_NS = 2000.0;
  localparam real LIMIT_NS = 2.0e6;
  localparam int  SETTLE_CYCLES = 20;

  localparam logic [15:0] ID_ADDRESS       = 16'h0000;
  localparam logic [15:0] CYCLE_NS_ADDRESS = 16'h000C;
  localparam logic [15:0] WAY_BASE         = 16'h2000;
  localparam logic [15:0] FILTER_BASE      = 16'h4000;
  localparam logic [15:0] RECOVERY_BASE    = 16'hA000;
  localparam logic [31:0] BLOCK_ID         = 32'h5053_4650;
  localparam logic [3:0][7:0] POLYNOMIAL = {8'h9B, 8'h2F, 8'h1D, 8'h07};

  localparam logic [47:0] PROBE_DA = 48'h0200_5E00_0101;
  localparam logic [31:0] START_TIMESTAMP = 32'h0100_0000;

  string view = "rtl";
  bit    skip_write = 0;

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #3.1;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // FAILURES
  int failures = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= 10) $display("cycle_ns: %s at %0.3f ns", what, $realtime);
  endfunction

  // RESETS
  // Both start inactive and are asserted a few cycles later, so that a two-state simulator also sees the
  // falling edge that the registers behind gated clocks need.
  bit  apb_released = 0;
  real release_ns;

  initial begin
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_ns = $realtime;
  end

  initial begin
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_released = 1;
  end

  // IDLE INPUTS
  initial begin
    if (!$value$plusargs("view=%s", view)) view = "rtl";
    skip_write = $test$plusargs("skip_cycle_write");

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
                              output logic [31:0] rdata, output logic error);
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
    error = apb_pslverr;
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    logic        error;

    apb_transfer(1'b1, address, wdata, unused, error);
    if (error !== 1'b0) fail($sformatf("write of 0x%h answered with pslverr=%b", address, error));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata);
    logic error;

    apb_transfer(1'b0, address, '0, rdata, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%h answered with pslverr=%b", address, error));
  endtask

  // STREAMS
  // Every probe stream shares the DA and so the lower word of its way entry, and every filter entry shares
  // its lower word, so each entry after the first takes one write.
  function automatic logic [7:0] crc8(input logic [59:0] key, input logic [7:0] polynomial);
    logic [7:0] crc;

    crc = 8'd0;
    for (int b = 59; b >= 0; b--) crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ key[b]}} & polynomial);
    return crc;
  endfunction

  logic [11:0] stream_vid [STREAMS];
  logic [9:0]  stream_id [STREAMS];
  logic [15:0] stream_seq [STREAMS];

  function automatic void place_streams();
    bit          taken [4][256];
    logic [11:0] vid;
    logic [7:0]  index;
    bit          placed;

    vid = 12'd100;
    for (int s = 0; s < STREAMS; s++) begin
      placed = 0;
      while (!placed) begin
        for (int w = 0; w < 4 && !placed; w++) begin
          index = crc8({vid, PROBE_DA}, POLYNOMIAL[w]);
          if (!taken[w][index]) begin
            taken[w][index] = 1;
            stream_vid[s] = vid;
            stream_id[s] = {2'(w), index};
            placed = 1;
          end
        end
        vid++;
      end
      stream_seq[s] = 16'd1;
    end
  endfunction

  // Recovery handle s + 1, port mask of ports 0 to 17, no meter and no gate.
  localparam logic [31:0] FILTER_LOWER = 32'hFFFF_C000;

  function automatic logic [31:0] filter_upper(input int s);
    logic [63:0] entry;

    entry        = '0;
    entry[57:49] = 9'(s + 1);
    entry[58]    = 1'b1;
    return entry[63:32];
  endfunction

  task automatic load_streams();
    apb_write(WAY_BASE + 16'(8 * stream_id[0]), PROBE_DA[31:0]);
    for (int s = 0; s < STREAMS; s++)
      apb_write(WAY_BASE + 16'(8 * stream_id[s]) + 16'd4, {1'b1, 3'b000, stream_vid[s], PROBE_DA[47:32]});
    apb_write(FILTER_BASE + 16'(8 * stream_id[0]), FILTER_LOWER);
    for (int s = 0; s < STREAMS; s++) apb_write(FILTER_BASE + 16'(8 * stream_id[s]) + 16'd4, filter_upper(s));
  endtask

  // HEADERS
  // Every probe carries one timestamp. Recovery stamps from the elapsed time, which no header loads.
  function automatic logic [255:0] first_beat(input logic [11:0] vid, input logic [15:0] seq);
    logic [255:0] beat;
    logic [7:0]   bytes [32];

    for (int k = 0; k < 32; k++) bytes[k] = 8'h00;
    for (int k = 0; k < 6; k++) bytes[k] = PROBE_DA[8 * (5 - k) +: 8];
    bytes[6]  = 8'h02;
    bytes[11] = 8'h01;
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

  real accept_ns [STREAMS];
  int  frames_sent = 0;

  // Streams first to first + count - 1, back to back, each first beat taken at the edge recorded for it.
  task automatic send_frames(input int first, input int count);
    @(posedge clk);
    #1;
    for (int s = first; s < first + count; s++) begin
      hdr_valid     = 1'b1;
      hdr_last      = 1'b0;
      hdr_data      = first_beat(stream_vid[s], stream_seq[s]);
      hdr_port      = 5'd0;
      hdr_length    = 14'd64;
      hdr_timestamp = START_TIMESTAMP;
      do @(negedge clk); while (hdr_ready !== 1'b1);
      @(posedge clk);
      accept_ns[s] = $realtime;
      #1;
      hdr_last = 1'b1;
      hdr_data = '0;
      do @(negedge clk); while (hdr_ready !== 1'b1);
      @(posedge clk);
      #1;
      frames_sent++;
    end
    hdr_valid = 1'b0;
    hdr_last  = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  // SAMPLES
  // A sample is the ACCEPT_TIME read back from a stream's recovery entry, at the edge that took the frame's
  // first beat. Its level counts coarse units from first_boundary - 1.
  typedef struct {
    real time_ns;
    int  level;
  } sample_t;

  sample_t     samples [$];
  logic [13:0] first_boundary;

  task automatic read_back(input int s);
    logic [31:0] lower;
    logic [31:0] upper;
    logic [13:0] accept_time;

    apb_read(RECOVERY_BASE + 16'(8 * (s + 1)), lower);
    apb_read(RECOVERY_BASE + 16'(8 * (s + 1)) + 16'd4, upper);
    accept_time = upper[30:17];
    if (lower[15:0] !== stream_seq[s])
      fail($sformatf("recovery %0d holds SEQ %0d, frame sent with %0d", s + 1, lower[15:0], stream_seq[s]));
    samples.push_back('{time_ns: accept_ns[s], level: int'(14'(accept_time - first_boundary + 14'd1))});
    stream_seq[s]++;
  endtask

  task automatic window();
    send_frames(0, PROBES);
    for (int s = 0; s < PROBES; s++) read_back(s);
  endtask

  // Crossing of a level: the last sample below it and the first at or above it. Levels must not fall.
  function automatic bit crossing(input int level, output real below_ns, output real above_ns);
    for (int k = 1; k < samples.size(); k++)
      if (samples[k].level < samples[k - 1].level)
        fail($sformatf("ACCEPT_TIME fell from level %0d to %0d", samples[k - 1].level, samples[k].level));
    for (int k = 0; k < samples.size(); k++)
      if (samples[k].level >= level) begin
        if (k == 0) return 0;
        below_ns = samples[k - 1].time_ns;
        above_ns = samples[k].time_ns;
        return 1;
      end
    return 0;
  endfunction

  task automatic track(input real until_ns);
    real below_ns;
    real above_ns;
    real next_ns;

    while (!crossing(SPAN + 1, below_ns, above_ns) && $realtime + TRACK_NS < until_ns) begin
      next_ns = $realtime + TRACK_NS;
      send_frames(TRACKER, 1);
      read_back(TRACKER);
      if (next_ns > $realtime) #(next_ns - $realtime);
    end
  endtask

  // RESULTS
  int results = 0;

  always @(negedge clk) if (res_valid === 1'b1 && res_ready === 1'b1) begin
    results++;
    if (res_data[10] !== 1'b1 || res_data[15:12] !== 4'd0 || res_data[25] !== 1'b1)
      fail($sformatf("descriptor %h, expected a hit that passed with a sequence number", res_data));
  end

  // RUN
  logic [11:0] cycle_ns;
  real         first_below_ns;
  real         first_above_ns;
  real         second_below_ns;
  real         second_above_ns;
  bit          first_found;
  bit          second_found;
  bit          done = 0;

  initial begin
    logic [31:0] rdata;
    logic        error;
    int          polls;
    real         window_ns;
    real         write_ns;
    real         elapsed_ns;
    real         step_ns;
    real         boundary_ns;

    place_streams();
    wait (apb_released);

    // The APB side answers with pslverr until clearing has ended.
    polls = 0;
    do begin
      apb_transfer(1'b0, ID_ADDRESS, '0, rdata, error);
      polls++;
    end while ((error !== 1'b0 || rdata !== BLOCK_ID) && polls < 1000);
    if (error !== 1'b0 || rdata !== BLOCK_ID) fail("the core did not become ready");

    if (!skip_write) apb_write(CYCLE_NS_ADDRESS, {20'd0, GRADE_CYCLE_NS});
    write_ns = $realtime;
    apb_read(CYCLE_NS_ADDRESS, rdata);
    cycle_ns = rdata[11:0];
    if (cycle_ns !== (skip_write ? RESET_CYCLE_NS : GRADE_CYCLE_NS))
      fail($sformatf("CYCLE_NS reads 0x%h", rdata));

    load_streams();

    // The first window is centred where the register values put the next step of the elapsed time that
    // leaves room for it: the reset value until the write's transfer ended, the value read back after. The
    // write reaches the core some cycles before its transfer ends, well inside the window's 711 ns.
    step_ns = (skip_write ? RESET_CYCLE_NS : GRADE_CYCLE_NS) / 256.0;
    elapsed_ns = ((write_ns - release_ns) / CLK_PERIOD - SYNC_EDGES) * RESET_CYCLE_NS / 256.0
               + ($realtime - write_ns) / CLK_PERIOD * step_ns;
    first_boundary = 14'($floor((elapsed_ns + LEAD_WINDOW_NS * step_ns / CLK_PERIOD) / COARSE_NS) + 1);
    boundary_ns = $realtime + (first_boundary * COARSE_NS - elapsed_ns) / step_ns * CLK_PERIOD;
    window_ns = boundary_ns - PROBES * CLK_PERIOD;
    if (window_ns > $realtime) #(window_ns - $realtime);
    window();
    first_found = crossing(1, first_below_ns, first_above_ns);
    if (!first_found) fail("the first window holds no crossing");

    // The second window is centred on the crossing that real time predicts.
    window_ns = first_above_ns + SPAN * COARSE_NS - PROBES * CLK_PERIOD;
    track(window_ns - GUARD_NS);
    if (!crossing(SPAN + 1, second_below_ns, second_above_ns)) begin
      if (window_ns > $realtime) #(window_ns - $realtime);
      window();
      track(first_above_ns + 1.25 * SPAN * COARSE_NS);
    end
    second_found = crossing(SPAN + 1, second_below_ns, second_above_ns);
    done = 1;
  end

  // VERDICT
  // The elapsed time moves SPAN coarse units between the two crossings. It steps by CYCLE_NS at each edge and
  // the probes see it every second cycle, so the two crossings together add less than one probe spacing to
  // the register's rounding over the cycles run.
  initial begin
    real spacing_ns;
    real real_ns;
    real elapsed_ns;
    real error_ns;
    real cycles;
    real bound_ns;
    real resolution_ns;

    fork
      wait (done);
      #(LIMIT_NS);
    join_any
    repeat (50) @(posedge clk);
    @(negedge clk);

    if (!done) fail("the run did not finish");
    if (results != frames_sent) fail($sformatf("%0d results for %0d frames", results, frames_sent));

    spacing_ns = 2 * CLK_PERIOD;
    elapsed_ns = SPAN * COARSE_NS;
    real_ns = 0.0;
    resolution_ns = 0.0;
    if (first_found && second_found) begin
      real_ns = second_above_ns - first_above_ns;
      resolution_ns = second_above_ns - second_below_ns;
      if (first_above_ns - first_below_ns > resolution_ns) resolution_ns = first_above_ns - first_below_ns;
    end else if (done) begin
      fail("the second crossing was not seen");
    end
    error_ns = elapsed_ns - real_ns;
    cycles = real_ns / CLK_PERIOD;
    bound_ns = REGISTER_ERROR_NS * cycles + spacing_ns;

    if (first_found && second_found) begin
      if (resolution_ns > spacing_ns + 0.001)
        fail($sformatf("the second crossing lies outside its window, known to %0.1f ns", resolution_ns));
      if (error_ns > bound_ns || -error_ns > bound_ns)
        fail($sformatf("elapsed time off by %0.1f ns over %0.0f cycles, bound %0.1f ns", error_ns, cycles, bound_ns));
    end

    $write("RESULT cycle_ns %s view=%s cycle_ns=0x%h cycles=%0.0f real_ns=%0.1f elapsed_ns=%0.1f", failures == 0 ?
           "PASS" : "FAIL", view, cycle_ns, cycles, real_ns, elapsed_ns);
    $display(" error_ns=%0.1f error_ppm=%0.1f bound_ns=%0.1f resolution_ns=%0.1f frames=%0d simulated_us=%0.1f",
             error_ns, real_ns > 0.0 ? 1.0e6 * error_ns / real_ns : 0.0, bound_ns, resolution_ns, frames_sent,
             $realtime / 1000.0);
    if (failures != 0) $error("cycle_ns failed");
    $finish;
  end

endmodule
