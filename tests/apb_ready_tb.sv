// APB ready of meuse_psfp, high only in the last cycle of an access phase.
`timescale 1ns/1ps

module apb_ready_tb;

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
  localparam int  CORE_RESET_CYCLES = 60;
  localparam int  APB_RESET_CYCLES = 8;
  localparam int  WATCHDOG_CYCLES = 20000;

  localparam logic [15:0] ID_ADDRESS      = 16'h0000;
  localparam logic [15:0] TIMEOUT_ADDRESS = 16'h0010;
  localparam logic [15:0] STATE_ADDRESS   = 16'h8008;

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

  // FAILURES
  int failures = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= 10) $display("apb_ready: %s at %0.3f ns", what, $realtime);
  endfunction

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

  // RESETS
  // The APB side leaves reset first, so its first transfers meet a core in reset and then in clearing.
  bit apb_released = 0;

  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    apb_rst_n = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_released = 1;
  end

  // RULE
  // Sampled at the falling edge, where master and slave outputs are both settled.
  int completions = 0;

  always @(negedge apb_clk) if (apb_released) begin
    if ($isunknown({apb_pready, apb_pslverr}))
      fail($sformatf("pready=%b pslverr=%b", apb_pready, apb_pslverr));
    else if (apb_pready && !(apb_psel && apb_penable))
      fail($sformatf("pready high with psel=%b penable=%b", apb_psel, apb_penable));
    else if (apb_pready)
      completions++;
  end

  // TRANSFERS
  // A transfer starts its setup phase in the cycle of the call and returns just after the edge that completes
  // it, with the bus still in its access phase, so the next call follows it back to back.
  int transfers = 0;
  int refused = 0;
  int answered = 0;

  task automatic transfer(input bit write, input logic [15:0] address, input logic [3:0] strobe,
                          output logic error);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = 32'h0000_0600;
    apb_pstrb   = strobe;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do @(negedge apb_clk); while (apb_pready !== 1'b1);
    error = apb_pslverr;
    transfers++;
    if (error === 1'b1) refused++;
    else answered++;
    @(posedge apb_clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (cycles) @(posedge apb_clk);
    #1;
  endtask

  // Refused and answered transfers, each kind back to back and with idle cycles between.
  task automatic round(input int gap);
    logic error;

    transfer(1'b0, ID_ADDRESS, 4'b0000, error);
    idle(gap);
    transfer(1'b1, TIMEOUT_ADDRESS, 4'b0011, error);
    idle(gap);
    transfer(1'b1, TIMEOUT_ADDRESS, 4'b1111, error);
    idle(gap);
    transfer(1'b1, ID_ADDRESS, 4'b1111, error);
    idle(gap);
    transfer(1'b0, STATE_ADDRESS, 4'b0000, error);
    idle(gap);
  endtask

  bit done = 0;

  initial begin
    logic error;

    wait (apb_released);
    repeat (4) @(posedge apb_clk);
    #1;

    // Core in reset, then clearing: every transfer is answered at once with pslverr.
    round(0);
    round(2);

    // Core ready
    do begin
      idle(8);
      transfer(1'b0, ID_ADDRESS, 4'b0000, error);
    end while (error !== 1'b0);
    round(0);
    round(3);

    // A core reset under a table read, which the APB side may have to drop.
    transfer(1'b0, ID_ADDRESS, 4'b0000, error);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = STATE_ADDRESS;
    apb_pstrb   = 4'b0000;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    @(posedge apb_clk);
    rst_n = 1'b0;
    do @(negedge apb_clk); while (apb_pready !== 1'b1);
    transfers++;
    if (apb_pslverr === 1'b1) refused++;
    else answered++;
    @(posedge apb_clk);
    #1;
    round(0);
    idle(4);
    done = 1;
  end

  initial begin
    wait (done);
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
  end

  // VERDICT
  initial begin
    fork
      wait (done);
      repeat (WATCHDOG_CYCLES) @(posedge clk);
    join_any
    repeat (20) @(posedge apb_clk);
    @(negedge apb_clk);

    if (!done) fail("transfers did not finish");
    if (completions != transfers)
      fail($sformatf("%0d cycles with pready for %0d transfers", completions, transfers));
    if (refused == 0 || answered == 0)
      fail($sformatf("%0d transfers refused and %0d answered", refused, answered));

    if (failures == 0)
      $display("RESULT apb_ready PASS view=%s transfers=%0d refused=%0d answered=%0d", view, transfers, refused,
               answered);
    else
      $display("RESULT apb_ready FAIL view=%s failures=%0d transfers=%0d completions=%0d", view, failures,
               transfers, completions);
    $finish;
  end

endmodule
