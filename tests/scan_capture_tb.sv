// Scan capture check of the stitched meuse_psfp netlist: load, one capture clock, unload against prediction.
`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 9;
  localparam int PATTERNS = 256;
  localparam real PERIOD = 40.0;          // shift and capture cycle of both clocks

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

  // Chain order, clock domain and pins of every scan flop, written from the same netlist.
  `include "scan_capture_map.svh"

  // SETTINGS
  string view = "netlist";
  int    min_judged = -1;                 // percent of unloaded bits
  int    longest = 0;

  initial begin
    if (!$value$plusargs("view=%s", view)) view = "netlist";
    void'($value$plusargs("min_judged=%d", min_judged));
    for (int c = 0; c < CHAINS; c++) longest = LENGTH[c] > longest ? LENGTH[c] : longest;
  end

  // FAILURES
  int failures = 0;

  function automatic void fail(string what);
    failures++;
    if (failures <= 20) $display("scan_capture: %s", what);
  endfunction

  // CLOCKS
  // Clocks rest low between cycles, so every clock gate's latch is open when the enables are sampled.
  task automatic cycle(input bit pulse_clk, input bit pulse_apb);
    #(PERIOD / 2.0);
    clk = pulse_clk;
    apb_clk = pulse_apb;
    #(PERIOD / 2.0);
    clk = 1'b0;
    apb_clk = 1'b0;
  endtask

  // PRIMARY INPUTS
  // Random and steady through each pattern, with both resets held off.
  task automatic drive_inputs();
    hdr_valid     = $urandom;
    hdr_last      = $urandom;
    for (int word = 0; word < 8; word++) hdr_data[word*32 +: 32] = $urandom;
    hdr_port      = $urandom;
    hdr_length    = $urandom;
    hdr_timestamp = $urandom;
    res_ready     = $urandom;
    gate_state    = {$urandom, $urandom};
    apb_psel      = $urandom;
    apb_penable   = $urandom;
    apb_pwrite    = $urandom;
    apb_paddr     = $urandom;
    apb_pwdata    = $urandom;
    apb_pstrb     = $urandom;
    apb_pprot     = $urandom;
  endtask

  // PREDICTION
  // The value that a flop will hold after its capture edge: low while its reset is asserted, its functional
  // data input where its clock gate is open, and its own value where the gate is closed.
  logic [FLOPS-1:0] predicted;
  longint captured = 0;
  longint held = 0;
  longint reset = 0;
  bit [FLOPS-1:0] clocked = '0;
  bit [GATES-1:0] gate_opened = '0;
  int             gate_unknown [GATES];

  // A flop of the later domain whose data input moved at the earlier domain's edge sits on a crossing, and
  // its prediction is the one sampled after that edge.
  logic [FLOPS-1:0] early_d;
  longint           crossed = 0;

  task automatic predict(input int domain);
    if (domain == 0) early_d = flop_d;
    for (int g = 0; g < GATES; g++) begin
      if (GATE_DOMAIN[g] != domain) continue;
      if (gate_enable[g] === 1'b1) gate_opened[g] = 1'b1;
      if (gate_enable[g] !== 1'b1 && gate_enable[g] !== 1'b0) gate_unknown[g]++;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (DOMAIN[c] != domain) continue;
      for (int i = OFFSET[c]; i < OFFSET[c] + LENGTH[c]; i++) begin
        if (flop_reset_n[i] === 1'b0) begin
          predicted[i] = 1'b0;
          reset++;
        end else if (flop_reset_n[i] !== 1'b1) begin
          predicted[i] = 1'bx;
        end else if (flop_enable[i] === 1'b1) begin
          predicted[i] = flop_d[i];
          captured++;
          if (domain > 0 && flop_d[i] !== early_d[i]) crossed++;
          clocked[i] = 1'b1;
        end else if (flop_enable[i] === 1'b0) begin
          predicted[i] = flop_q[i];
          held++;
        end else begin
          predicted[i] = flop_d[i] === flop_q[i] ? flop_q[i] : 1'bx;
        end
      end
    end
  endtask

  // SHIFT
  // One pass of the longest chain's length unloads the captured state and loads the next pattern. Before
  // each shift edge scan_out shows the flop at the chain's end, so bit t of the pass (from 1) comes from
  // position LENGTH - t, and scan_in enters the flop that will sit at position longest - t.
  logic [FLOPS-1:0] load;
  logic [FLOPS-1:0] expected;
  bit               judge_unload = 0;
  longint           judged = 0;
  longint           unknown = 0;
  longint           unloaded = 0;
  longint           mismatches = 0;
  longint           cycles = 0;
  int               unknown_by_flop [FLOPS];

  task automatic shift_pass();
    for (int t = 1; t <= longest; t++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        int entering = longest - t;
        bits[c] = entering < LENGTH[c] ? load[OFFSET[c] + entering] : 1'b0;
        if (judge_unload && t <= LENGTH[c]) begin
          int index = OFFSET[c] + LENGTH[c] - t;
          unloaded++;
          if ($isunknown(expected[index])) begin
            unknown++;
            unknown_by_flop[index]++;
          end else begin
            judged++;
            if (scan_out[c] !== expected[index]) begin
              mismatches++;
              fail($sformatf("chain %0d position %0d (%s) gave %b, the capture predicts %b",
                             c, LENGTH[c] - t, flop_name[index], scan_out[c], expected[index]));
            end
          end
        end
      end
      scan_in = bits;
      cycle(1'b1, 1'b1);
      cycles++;
    end
  endtask

  // LOAD CHECK
  // Every flop must hold its pattern bit once the pass ends, and each records the values it was loaded with.
  bit [FLOPS-1:0] loaded_zero = '0;
  bit [FLOPS-1:0] loaded_one = '0;
  int             load_errors = 0;

  task automatic check_load(input int pattern);
    for (int i = 0; i < FLOPS; i++) begin
      if (flop_q[i] !== load[i]) begin
        load_errors++;
        if (load_errors <= 5) fail($sformatf("pattern %0d: %s holds %b after the load, not %b",
                                             pattern, flop_name[i], flop_q[i], load[i]));
      end else if (load[i]) begin
        loaded_one[i] = 1'b1;
      end else begin
        loaded_zero[i] = 1'b1;
      end
    end
  endtask

  // PATTERNS
  // Even patterns are random, and each odd pattern loads every flop with the complement of the previous one.
  task automatic choose(input int pattern);
    if (pattern % 2 == 0) begin
      for (int i = 0; i < FLOPS; i++) load[i] = $urandom_range(0, 1);
    end else begin
      load = ~load;
    end
  endtask

  initial begin
    int    judged_percent;
    int    unknown_flops;
    string figures;

    clk       = 1'b0;
    apb_clk   = 1'b0;
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    drive_inputs();
    if (min_judged < 0) fail("no minimum share of judged bits given");

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      choose(pattern);
      shift_pass();
      check_load(pattern);
      drive_inputs();

      // CAPTURE
      // One rising edge of clk, then one of apb_clk, each predicted just before it comes. A path from one
      // domain into the other is sampled after its source has captured, as a tester that pulses the clocks
      // in turn sees it.
      scan_en = 1'b0;
      #(PERIOD / 4.0);
      predict(0);
      cycle(1'b1, 1'b0);
      #(PERIOD / 4.0);
      predict(1);
      cycle(1'b0, 1'b1);
      scan_en = 1'b1;
      #(PERIOD / 4.0);

      expected = predicted;
      judge_unload = 1;
    end

    // Last unload
    load = '0;
    shift_pass();

    unknown_flops = 0;
    for (int i = 0; i < FLOPS; i++) begin
      if (unknown_by_flop[i] == 0) continue;
      unknown_flops++;
      $display("unknown: %s in %0d of %0d unloads", flop_name[i], unknown_by_flop[i], PATTERNS);
    end

    for (int g = 0; g < GATES; g++)
      if (!gate_opened[g])
        $display("closed: %s in every capture, unknown in %0d", gate_name[g], gate_unknown[g]);

    if (load_errors > 5) fail($sformatf("%0d load errors in all", load_errors));
    if (loaded_zero !== '1 || loaded_one !== '1)
      fail($sformatf("%0d flops were not loaded with both values", FLOPS - $countones(loaded_zero & loaded_one)));
    judged_percent = unloaded > 0 ? int'(100 * judged / unloaded) : 0;
    if (judged * 100 < longint'(min_judged) * unloaded)
      fail($sformatf("%0d of %0d unloaded bits judged (%0d%%), fewer than %0d%%",
                     judged, unloaded, judged_percent, min_judged));

    figures = $sformatf("chains=%0d flops=%0d longest=%0d patterns=%0d bits=%0d judged=%0d unknown=%0d",
                        CHAINS, FLOPS, longest, PATTERNS, unloaded, judged, unknown);
    figures = {figures, $sformatf(" unknown_flops=%0d captured=%0d held=%0d reset=%0d crossed=%0d",
                                  unknown_flops, captured, held, reset, crossed)};
    figures = {figures, $sformatf(" clocked_flops=%0d closed_gates=%0d both=%0d cycles=%0d", $countones(clocked),
                                  GATES - $countones(gate_opened), $countones(loaded_zero & loaded_one), cycles)};

    if (failures == 0) begin
      $display("RESULT scan_capture PASS view=%s %s", view, figures);
    end else begin
      $display("RESULT scan_capture FAIL view=%s failures=%0d mismatches=%0d load_errors=%0d judged=%0d unknown=%0d",
               view, failures, mismatches, load_errors, judged, unknown);
      $error("scan_capture failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(PERIOD * (PATTERNS + 1) * (longest + 8));
    $display("RESULT scan_capture FAIL view=%s watchdog", view);
    $error("scan_capture watchdog");
    $finish;
  end

endmodule
