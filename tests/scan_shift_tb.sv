// Scan shift check of the stitched meuse_psfp netlist: every chain passes a pattern intact.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD = 40.0;          // both clocks in shift mode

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
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  meuse_psfp dut (.*);

  // CLOCKS
  // Both clocks run in phase, as a tester drives them in shift mode.
  initial begin
    clk = 1'b0;
    apb_clk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      apb_clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      apb_clk = 1'b0;
    end
  end

  // EXPECTED CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int unchained = 0;
  int longest = 0;
  int shortest = 0;
  int flops = 0;
  string view = "netlist";

  initial begin
    if (!$value$plusargs("view=%s", view)) view = "netlist";
    void'($value$plusargs("unchained=%d", unchained));
    for (int c = 0; c < CHAINS; c++) begin
      automatic int polarity = 0;
      length[c] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", c), length[c]));
      void'($value$plusargs($sformatf("invert%0d=%%d", c), polarity));
      invert[c] = polarity != 0;
    end
  end

  // FAILURES
  int failures = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= 20) $display("scan_shift: %s", what);
  endfunction

  // SHIFT
  // Each cycle scan_out is sampled at the falling edge, after the last rising edge moved the chains, and the
  // next scan_in bit is then driven for the coming rising edge.
  longint cycle = 0;

  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sampled);
    scan_in = bits;
    @(posedge clk);
    cycle++;
    @(negedge clk);
    sampled = scan_out;
  endtask

  logic [CHAINS-1:0] history [$];
  int                measured [CHAINS];

  initial begin
    logic [CHAINS-1:0] sampled;
    logic [CHAINS-1:0] expected;
    logic [CHAINS-1:0] polarity;
    int                flush;

    // Functional inputs are unknown, so that shifting may depend on none of them.
    rst_n         = 1'b1;
    apb_rst_n     = 1'b1;
    scan_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    hdr_valid     = 'x;
    hdr_last      = 'x;
    hdr_data      = 'x;
    hdr_port      = 'x;
    hdr_length    = 'x;
    hdr_timestamp = 'x;
    res_ready     = 'x;
    gate_state    = 'x;
    apb_psel      = 'x;
    apb_penable   = 'x;
    apb_pwrite    = 'x;
    apb_paddr     = 'x;
    apb_pwdata    = 'x;
    apb_pstrb     = 'x;
    apb_pprot     = 'x;
    @(negedge clk);

    longest = 0;
    shortest = length[0];
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
      shortest = length[c] < shortest ? length[c] : shortest;
      flops += length[c];
      polarity[c] = invert[c];
    end
    if (shortest < 1) fail("no chain lengths given");
    flush = longest + 8;

    // FLUSH
    repeat (flush) shift('0, sampled);
    if (sampled !== polarity) fail($sformatf("scan_out=%b after flushing zeros", sampled));

    // SINGLE ONE
    // A one enters every chain together, and the cycle in which it reaches each scan_out gives the length.
    for (int c = 0; c < CHAINS; c++) measured[c] = 0;
    for (int t = 1; t <= flush; t++) begin
      shift(t == 1 ? '1 : '0, sampled);
      for (int c = 0; c < CHAINS; c++) begin
        if ((sampled[c] ^ polarity[c]) === 1'b1) begin
          if (measured[c] == 0) measured[c] = t;
          else fail($sformatf("chain %0d shows a second one at cycle %0d", c, cycle));
        end else if ((sampled[c] ^ polarity[c]) !== 1'b0) begin
          fail($sformatf("chain %0d scan_out=%b at cycle %0d", c, sampled[c], cycle));
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (measured[c] != length[c])
        fail($sformatf("chain %0d passed a one in %0d cycles, the netlist has %0d flops", c, measured[c], length[c]));
    end

    // RANDOM PATTERN
    // Every chain takes random bits for two lengths of the longest chain, and each bit must come out exactly
    // its chain's length later.
    history.delete();
    for (int t = 1; t <= 2 * longest; t++) begin
      logic [CHAINS-1:0] bits;
      bits = CHAINS'($urandom);
      history.push_back(bits);
      shift(bits, sampled);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          expected[c] = history[t - length[c]][c] ^ polarity[c];
          if (sampled[c] !== expected[c])
            fail($sformatf("chain %0d gave %b at cycle %0d for pattern bit %0d",
                           c, sampled[c], cycle, t - length[c] + 1));
        end else if ($isunknown(sampled[c])) begin
          fail($sformatf("chain %0d scan_out=%b at cycle %0d", c, sampled[c], cycle));
        end
      end
    end

    // SCAN OUTPUTS HELD LOW
    // With every chain end at one, dropping scan_en must force every scan_out to 0 before any clock edge.
    repeat (flush) shift(~polarity, sampled);
    if (sampled !== '1) fail($sformatf("scan_out=%b with ones at every chain end", sampled));
    scan_en = 1'b0;
    #1;
    if (scan_out !== '0) fail($sformatf("scan_out=%b while scan_en is 0", scan_out));
    repeat (4) begin
      shift('x, sampled);
      if (sampled !== '0) fail($sformatf("scan_out=%b while scan_en is 0", sampled));
    end

    if (unchained != 0) fail($sformatf("%0d flops on no chain", unchained));

    if (failures == 0) begin
      $display("RESULT scan_shift PASS view=%s chains=%0d flops=%0d shortest=%0d longest=%0d shifted_cycles=%0d",
               view, CHAINS, flops, shortest, longest, cycle);
    end else begin
      $display("RESULT scan_shift FAIL view=%s failures=%0d", view, failures);
      $error("scan_shift failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 20000.0);
    $display("RESULT scan_shift FAIL view=%s watchdog", view);
    $error("scan_shift watchdog");
    $finish;
  end

endmodule
