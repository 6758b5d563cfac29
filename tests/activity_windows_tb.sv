// Finds the longest quiet and the longest busy stretch of one run of the block's testbench.
`timescale 1ns/1ps

module activity_windows_tb;

  meuse_psfp_tb bench ();

  // Every input but the clocks. A quiet cycle has none of them changed, no descriptor out and hdr_ready high,
  // which it is not while the tables are cleared after reset.
  wire [474:0] inputs = {bench.dut.rst_n, bench.dut.apb_rst_n, bench.dut.hdr_valid, bench.dut.hdr_last,
                         bench.dut.hdr_data, bench.dut.hdr_port, bench.dut.hdr_length, bench.dut.hdr_timestamp,
                         bench.dut.res_ready, bench.dut.gate_state, bench.dut.apb_psel, bench.dut.apb_penable,
                         bench.dut.apb_pwrite, bench.dut.apb_paddr, bench.dut.apb_pwdata, bench.dut.apb_pstrb,
                         bench.dut.apb_pprot, bench.dut.scan_en, bench.dut.scan_mode, bench.dut.scan_in};

  // A busy stretch has header beats with gaps of at most BUSY_GAP cycles.
  localparam int BUSY_GAP = 4;

  logic [474:0] previous;
  bit           started = 0;
  longint       cycle = 0;
  longint       quiet_start = 0;
  longint       busy_start = -1;
  longint       last_beat = -1;
  longint       beats = 0;
  longint       busy_beats = 0;
  realtime      quiet_from = 0;
  realtime      busy_from = 0;
  realtime      last_beat_time = 0;
  realtime      best_quiet[2] = '{0, 0};
  realtime      best_busy[2] = '{0, 0};
  longint       best_quiet_cycles = 0;
  longint       best_busy_cycles = 0;
  longint       best_busy_beats = 0;

  always @(posedge bench.dut.clk) begin
    cycle++;

    // QUIET
    if (!started || inputs !== previous || bench.dut.res_valid !== 1'b0 || bench.dut.hdr_ready !== 1'b1
        || bench.dut.rst_n !== 1'b1) begin
      quiet_start = cycle;
      quiet_from = $realtime;
    end else if (cycle - quiet_start > best_quiet_cycles) begin
      best_quiet_cycles = cycle - quiet_start;
      best_quiet = '{quiet_from, $realtime};
    end
    previous = inputs;
    started = 1;

    // BUSY
    if (bench.dut.hdr_valid === 1'b1 && bench.dut.hdr_ready === 1'b1) begin
      if (busy_start < 0 || cycle - last_beat > BUSY_GAP + 1) begin
        busy_start = cycle;
        busy_from = $realtime;
        busy_beats = 0;
      end
      busy_beats++;
      beats++;
      last_beat = cycle;
      last_beat_time = $realtime;
      if (cycle - busy_start > best_busy_cycles) begin
        best_busy_cycles = cycle - busy_start;
        best_busy = '{busy_from, last_beat_time};
        best_busy_beats = busy_beats;
      end
    end
  end

  final begin
    $display("WINDOW quiet %0.3f %0.3f %0d cycles", best_quiet[0], best_quiet[1], best_quiet_cycles);
    $display("WINDOW busy %0.3f %0.3f %0d cycles %0d beats", best_busy[0], best_busy[1], best_busy_cycles,
             best_busy_beats);
    $display("WINDOW run %0.3f ns, %0d cycles, %0d beats", $realtime, cycle, beats);
  end

endmodule
