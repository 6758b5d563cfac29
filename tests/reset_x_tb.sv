// Four-state reset check of meuse_psfp: control outputs known from reset release on.
`timescale 1ns/1ps

module reset_x_tb;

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
  localparam int  START_CYCLES = 16;      // cycles of each clock before its reset is asserted
  localparam int  RESET_CYCLES = 4;       // minimum length of either reset
  localparam int  RUN_CYCLES = 4000;      // clk cycles checked after release
  localparam int  HEADERS = 24;
  localparam logic [31:0] BLOCK_ID = 32'h5053_4650;

  string view = "rtl";
  string start = "high";                  // level of both resets before they are asserted: high or unknown

  // CLOCKS
  // The APB clock starts at an offset, so the two domains drift against each other.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.1;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // FAILURES
  int     failures = 0;
  longint cycle = 0;                      // clk cycles since time 0

  function automatic void fail(string what);
    failures++;
    if (failures <= 20) $display("reset_x: %s, clk cycle %0d", what, cycle);
  endfunction

  // RESETS
  // Both resets start inactive, or unknown, with the clocks running. Each is asserted a quarter period after a
  // rising edge of its clock, so that the monitors see the reset values at the next falling edge, and is
  // released at a falling edge after its minimum length.
  bit     core_released = 0;
  bit     apb_released = 0;
  longint reset_cycle = -1;
  longint release_cycle = -1;

  function automatic logic start_level();
    if (!$value$plusargs("start=%s", start)) start = "high";
    return (start == "unknown") ? 1'bx : 1'b1;
  endfunction

  initial begin
    rst_n = start_level();
    repeat (START_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    reset_cycle = cycle;
    $display("STEP reset_x rst_n asserted, clk cycle %0d", cycle);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1;
    release_cycle = cycle;
    $display("STEP reset_x rst_n released, clk cycle %0d", cycle);
  end

  initial begin
    apb_rst_n = start_level();
    repeat (START_CYCLES) @(posedge apb_clk);
    #(APB_PERIOD / 4.0);
    apb_rst_n = 1'b0;
    $display("STEP reset_x apb_rst_n asserted, clk cycle %0d", cycle);
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_released = 1;
    $display("STEP reset_x apb_rst_n released, clk cycle %0d", cycle);
  end

  // IDLE INPUTS
  // Inputs that carry no meaning while idle are driven unknown, so that no control output may depend on them.
  initial begin
    if (!$value$plusargs("view=%s", view)) view = "rtl";

    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = 'x;
    gate_state    = '1;
    res_ready     = 1'b1;
    hdr_valid     = 1'b0;
    hdr_last      = 'x;
    hdr_data      = 'x;
    hdr_port      = 'x;
    hdr_length    = 'x;
    hdr_timestamp = 'x;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 'x;
    apb_paddr     = 'x;
    apb_pwdata    = 'x;
    apb_pstrb     = 'x;
    apb_pprot     = 'x;
  end

  // CORE-SIDE MONITOR
  // Outputs are sampled at the falling edge, half a cycle after the inputs moved. The clocks' first step
  // from unknown to 0 at time 0 counts as a falling edge and is passed over. Outputs may be unknown until
  // the resets have acted.
  longint known_cycle = 0;                // first cycle from which every control output stayed known
  longint ready_cycle = -1;
  longint result_cycle = -1;
  int     results = 0;

  always @(posedge clk) cycle++;

  always @(negedge clk) if ($realtime > 0) begin
    automatic bit known = !$isunknown({hdr_ready, res_valid, scan_out});

    if (!known) begin
      known_cycle = cycle + 1;
      if (core_released)
        fail($sformatf("control output unknown after core release: hdr_ready=%b res_valid=%b scan_out=%b",
                       hdr_ready, res_valid, scan_out));
    end
    if (rst_n === 1'b0 && {hdr_ready, res_valid} !== 2'b00)
      fail($sformatf("hdr_ready=%b res_valid=%b during core reset", hdr_ready, res_valid));
    if (scan_out !== '0) fail($sformatf("scan_out=%b while scan_en is 0", scan_out));

    if (res_valid === 1'b1 && $isunknown(res_data)) fail($sformatf("res_data=%h unknown while res_valid", res_data));
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      results++;
      if (result_cycle < 0) result_cycle = cycle - release_cycle;
    end
    if (core_released && ready_cycle < 0 && hdr_ready === 1'b1) ready_cycle = cycle - release_cycle;
  end

  // APB-SIDE MONITOR
  bit apb_read;

  always @(negedge apb_clk) if ($realtime > 0) begin
    if ($isunknown({apb_pready, apb_pslverr, scan_out})) begin
      if (apb_released)
        fail($sformatf("control output unknown after APB release: apb_pready=%b apb_pslverr=%b scan_out=%b",
                       apb_pready, apb_pslverr, scan_out));
    end
    if (apb_rst_n === 1'b0 && apb_pready !== 1'b0) fail("apb_pready not low during APB reset");
    if (apb_pready === 1'b1 && apb_pslverr === 1'b0 && apb_read && $isunknown(apb_prdata))
      fail($sformatf("apb_prdata=%h unknown in a read without error", apb_prdata));
  end

  // APB TRANSFERS
  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(posedge apb_clk);
    #1;
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = addr;
    apb_pwdata = write ? wdata : 'x;
    apb_pstrb  = write ? 4'b1111 : 4'b0000;
    apb_pprot  = 3'b000;
    apb_read   = !write;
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
    apb_read    = 1'b0;
    apb_pwrite  = 'x;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
    apb_pstrb   = 'x;
    apb_pprot   = 'x;
  endtask

  bit apb_done = 0;

  initial begin
    logic [31:0] rdata;
    logic        error;

    wait (apb_released);
    repeat (20) @(posedge apb_clk);

    // An access during clearing is refused at once.
    apb_transfer(1'b0, 16'h0000, 'x, rdata, error);
    if (error !== 1'b1) fail($sformatf("read during clearing answered with pslverr=%b", error));

    wait (hdr_ready === 1'b1);
    repeat (6) @(posedge apb_clk);

    apb_transfer(1'b0, 16'h0000, 'x, rdata, error);
    if (error !== 1'b0 || rdata !== BLOCK_ID) fail($sformatf("ID read gave %h, pslverr=%b", rdata, error));

    apb_transfer(1'b1, 16'h0004, 32'h0000_0000, rdata, error);
    if (error !== 1'b0) fail("CTRL write refused");

    // Meter state entry 0 after clearing holds FULL (entry bit 62).
    apb_transfer(1'b0, 16'h8000, 'x, rdata, error);
    if (error !== 1'b0 || rdata !== 32'h0)
      fail($sformatf("meter state lower word %h, pslverr=%b", rdata, error));
    apb_transfer(1'b0, 16'h8004, 'x, rdata, error);
    if (error !== 1'b0 || rdata !== 32'h4000_0000)
      fail($sformatf("meter state upper word %h, pslverr=%b", rdata, error));

    apb_done = 1;
  end

  // HEADERS
  // The first header is offered during clearing and waits for hdr_ready. Untagged headers with no stream pass.
  int headers_sent = 0;

  task automatic send_beat(input bit last, input logic [255:0] data, input logic [4:0] port,
                           input logic [13:0] length);
    @(posedge clk);
    #1;
    hdr_valid     = 1'b1;
    hdr_last      = last;
    hdr_data      = data;
    hdr_port      = last ? 'x : port;
    hdr_length    = last ? 'x : length;
    hdr_timestamp = last ? 'x : 32'(cycle * 9);
    do @(negedge clk); while (hdr_ready !== 1'b1);
    @(posedge clk);
    #1;
    hdr_valid     = 1'b0;
    hdr_last      = 'x;
    hdr_data      = 'x;
    hdr_port      = 'x;
    hdr_length    = 'x;
    hdr_timestamp = 'x;
  endtask

  initial begin
    logic [255:0] beat;

    wait (core_released);
    repeat (50) @(posedge clk);

    for (int h = 0; h < HEADERS; h++) begin
      beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat[12*8 +: 16] = 16'h0008;        // EtherType 0x0800 at bytes 12 and 13
      send_beat(1'b0, beat, 5'(h % 18), 14'(64 + h));
      send_beat(1'b1, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, 'x, 'x);
      headers_sent++;
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end
  end

  // Backpressure on the result port once the first results come back.
  initial begin
    wait (results > 0);
    forever begin
      @(posedge clk);
      #1;
      res_ready = ($urandom_range(0, 3) != 0);
    end
  end

  // VERDICT
  initial begin
    wait (core_released);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    if (!apb_done) fail("APB transfers did not finish");
    if (ready_cycle < 0) fail("hdr_ready never rose");
    if (results != headers_sent || headers_sent != HEADERS)
      fail($sformatf("%0d of %0d headers sent, %0d results", headers_sent, HEADERS, results));

    // Counted from the assertion of rst_n. Before it the outputs may be unknown.
    known_cycle = (known_cycle > reset_cycle) ? known_cycle - reset_cycle : 0;
    if (failures == 0) begin
      $write("RESULT reset_x PASS view=%s start=%s controls_known_after_cycles=%0d checked_cycles=%0d",
             view, start, known_cycle, RUN_CYCLES);
      $display(" ready_after_cycles=%0d first_result_after_cycles=%0d results=%0d", ready_cycle, result_cycle, results);
    end else begin
      $display("RESULT reset_x FAIL view=%s start=%s failures=%0d controls_known_after_cycles=%0d", view, start,
               failures, known_cycle);
      $error("reset_x failed");
    end
    $finish;
  end

endmodule
