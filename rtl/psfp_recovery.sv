// Vector sequence recovery functions with their state table.
module psfp_recovery
  import psfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CHECK STAGE, L+7
  input  work_t       work,
  input  logic [13:0] elapsed_coarse,
  input  logic [12:0] rec_timeout,

  // CLEARING
  input  logic        clear_valid,
  input  logic [8:0]  clear_index,

  // VER, L+12
  input  logic        meter_pass,
  output logic        accepted,
  output logic        duplicate,
  output logic        rogue,
  output logic        token_done,
  output logic [63:0] token_rdata
);

  typedef struct packed {
    logic        reserved;
    logic [13:0] accept_time;
    logic        take_any;
    logic [31:0] history;
    logic [15:0] seq;
  } entry_t;

  typedef enum logic [1:0] {
    OP_FRAME = 2'd0,
    OP_READ  = 2'd1,
    OP_WRITE = 2'd2,
    OP_SWEEP = 2'd3
  } op_e;

  localparam entry_t CLEARED = '{reserved: 1'b0, accept_time: '0, take_any: 1'b1, history: '0, seq: '0};

  // SLOT PHASE
  // A copy of slot_phase, which also starts at 0 after reset: 1 in CHK cycles.
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // CHK: DECODE
  logic       chk_frame;
  logic       chk_read;
  logic       chk_write;
  logic       chk_sweep;
  logic       chk_valid;
  op_e        chk_op;
  logic [8:0] chk_handle;
  logic       chk_kept;
  logic       chk_near;
  logic       chk_far;

  logic       mrd_valid;
  logic [8:0] mrd_handle;
  logic       mrd_kept;
  logic       upd_valid;
  logic [8:0] upd_handle;
  logic       upd_kept;

  assign chk_frame = phase & (work.work == WORK_FRAME) & work.recovery_en & work.seq_valid;
  assign chk_read  = phase & (work.work == WORK_READ) & work.state_table;
  assign chk_write = phase & (work.work == WORK_WRITE) & work.state_table;
  assign chk_sweep = phase & (work.work == WORK_SWEEP);
  assign chk_valid = chk_frame | chk_read | chk_write | chk_sweep;

  always_comb begin
    if (work.work == WORK_FRAME) begin
      chk_op = OP_FRAME;
    end else if (work.work == WORK_READ) begin
      chk_op = OP_READ;
    end else if (work.work == WORK_WRITE) begin
      chk_op = OP_WRITE;
    end else begin
      chk_op = OP_SWEEP;
    end
  end

  assign chk_handle = (work.work == WORK_FRAME) ? work.recovery : work.index;

  // A frame that the filter or gate checks dropped writes nothing back and
  // is no forwarding source. Its reason arrives late in CHK and only goes
  // into registers.
  assign chk_kept = (work.work != WORK_FRAME) | (work.reason == REASON_NONE);

  // The ops one and two slots ahead sit in UPD1 and UPD3 now.
  assign chk_near = mrd_valid & mrd_kept & (mrd_handle == chk_handle);
  assign chk_far  = upd_valid & upd_kept & (upd_handle == chk_handle);

  // RECOVERY TABLE
  // Read at the end of CHK (phase 1), written back from VER at the end of a
  // phase 0 cycle.
  logic        table_read;
  logic        table_writeback;
  logic        table_enable;
  logic        table_write;
  logic [8:0]  table_address;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic        table_read_done;
  logic        table_capture_clk;
  entry_t      table_held;

  logic        ver_valid;
  op_e         ver_op;
  logic [8:0]  ver_handle;
  entry_t      ver_kept;
  logic        ver_store;

  // A sweep that sets no TAKE_ANY would write back the entry the table
  // already holds, so it is written back only when it times out.
  assign table_read      = chk_frame | chk_read | chk_sweep;
  assign table_writeback = ~phase & ver_valid & (ver_op != OP_READ) & ver_store;
  assign table_enable    = table_read | table_writeback | clear_valid;
  assign table_write     = table_writeback | clear_valid;
  assign table_wdata     = clear_valid ? CLEARED : ver_kept;

  always_comb begin
    if (clear_valid) begin
      table_address = clear_index;
    end else if (phase) begin
      table_address = chk_handle;
    end else begin
      table_address = ver_handle;
    end
  end

  psfp_sram_512x64 u_table_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_enable),
    .write   (table_write),
    .addr    (table_address),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  // The capture stays loaded through UPD1 and UPD2, because the macro holds
  // its read word across the write-back edge in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_done <= 1'b0;
    end else begin
      table_read_done <= table_read & ~clear_valid;
    end
  end

  psfp_clock_gate u_table_capture_gate (
    .clk         (clk),
    .enable      (table_read_done),
    .test_enable (scan_en),
    .gated_clk   (table_capture_clk)
  );

  always_ff @(posedge table_capture_clk) begin
    table_held <= table_rdata;
  end

  // TOKEN WRITE DATA
  // APB has one transfer at a time, so one register holds it until VER.
  logic   write_data_clk;
  entry_t write_data;

  psfp_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (chk_write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= work.wdata;
  end

  // MRD REGISTERS
  // Loaded at the end of CHK and held through MRD and UPD1.
  logic        mrd_clk;
  op_e         mrd_op;
  logic        mrd_near;
  logic        mrd_far;
  logic [15:0] mrd_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrd_valid <= 1'b0;
    end else if (phase) begin
      mrd_valid <= chk_valid;
    end
  end

  psfp_clock_gate u_mrd_gate (
    .clk         (clk),
    .enable      (chk_valid),
    .test_enable (scan_en),
    .gated_clk   (mrd_clk)
  );

  always_ff @(posedge mrd_clk) begin
    mrd_op     <= chk_op;
    mrd_handle <= chk_handle;
    mrd_kept   <= chk_kept;
    mrd_near   <= chk_near;
    mrd_far    <= chk_far;
    mrd_seq    <= work.seq;
  end

  // UPD REGISTERS
  // Loaded at the end of UPD1 and held through UPD2 and UPD3.
  logic        upd_clk;
  op_e         upd_op;
  logic        upd_near;
  logic        upd_far;
  logic [15:0] upd_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else if (phase) begin
      upd_valid <= mrd_valid;
    end
  end

  psfp_clock_gate u_upd_gate (
    .clk         (clk),
    .enable      (phase & mrd_valid),
    .test_enable (scan_en),
    .gated_clk   (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_op     <= mrd_op;
    upd_handle <= mrd_handle;
    upd_kept   <= mrd_kept;
    upd_near   <= mrd_near;
    upd_far    <= mrd_far;
    upd_seq    <= mrd_seq;
  end

  // UPD2: ENTRY AND OFFSET
  // The entry comes from the op in VER, which keeps its new entry only if
  // the meter passed it, else from the one two slots ahead, else the capture.
  entry_t      ver_new;
  entry_t      ver_old;
  entry_t      far_entry;

  entry_t      entry_in;
  logic [15:0] offset;
  logic [15:0] offset_back;
  logic [13:0] idle_time;
  logic        timed_out;

  always_comb begin
    if (upd_near) begin
      entry_in = meter_pass ? ver_new : ver_old;
    end else if (upd_far) begin
      entry_in = far_entry;
    end else begin
      entry_in = table_held;
    end
  end

  // Only the offsets are taken in this half of the loop. The window tests
  // and the history bit follow in UPD3, to even out the two cycles of the
  // recovery loop.
  assign offset      = upd_seq - entry_in.seq;
  assign offset_back = entry_in.seq - upd_seq;

  // The sweep sets TAKE_ANY once REC_TIMEOUT units passed since the last
  // acceptance, counted modulo 2^14.
  // The elapsed time never moves back, so only a table write can store an
  // ACCEPT_TIME ahead of it. An idle time of 2^14 - 32 or more is such a
  // lead and has not timed out.
  logic accept_ahead;

  assign idle_time    = elapsed_coarse - entry_in.accept_time;
  assign accept_ahead = &idle_time[13:5];
  assign timed_out    = ~entry_in.take_any & ~accept_ahead & (rec_timeout != 13'd0)
                      & (idle_time >= {1'b0, rec_timeout});

  // MID REGISTERS
  // Loaded at the end of UPD2, the middle of the loop.
  logic        mid_clk;
  entry_t      mid_entry;
  logic [15:0] mid_seq;
  logic        mid_timed_out;
  logic [15:0] mid_offset;
  logic [15:0] mid_offset_back;

  psfp_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (~phase & upd_valid),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_entry       <= entry_in;
    mid_seq         <= upd_seq;
    mid_timed_out   <= timed_out;
    mid_offset      <= offset;
    mid_offset_back <= offset_back;
  end

  // UPD3: RESULT
  logic        ahead;
  logic        behind;
  logic        seen;
  logic [31:0] marked;
  logic [31:0] shifted;
  entry_t      next_entry;
  logic        next_accept;
  logic        next_duplicate;
  logic        next_rogue;

  assign ahead   = ~mid_offset[15] & (mid_offset[14:5] == 10'd0) & (mid_offset[4:0] != 5'd0);
  assign behind  = (mid_offset_back[15:5] == 11'd0);
  assign seen    = mid_entry.history[mid_offset_back[4:0]];
  assign marked  = mid_entry.history | (32'd1 << mid_offset_back[4:0]);
  assign shifted = mid_entry.history << mid_offset[4:0];

  always_comb begin
    next_entry     = mid_entry;
    next_accept    = 1'b0;
    next_duplicate = 1'b0;
    next_rogue     = 1'b0;
    unique case (upd_op)
      OP_FRAME: begin
        if (mid_entry.take_any) begin
          next_accept         = 1'b1;
          next_entry.take_any = 1'b0;
          next_entry.seq      = mid_seq;
          next_entry.history  = 32'd1;
        end else if (ahead) begin
          next_accept        = 1'b1;
          next_entry.seq     = mid_seq;
          next_entry.history = shifted | 32'd1;
        end else if (behind & seen) begin
          next_duplicate = 1'b1;
        end else if (behind) begin
          next_accept        = 1'b1;
          next_entry.history = marked;
        end else begin
          next_rogue = 1'b1;
        end
        if (next_accept) begin
          next_entry.accept_time = elapsed_coarse;
        end
      end
      OP_WRITE: begin
        next_entry = write_data;
      end
      OP_SWEEP: begin
        if (mid_timed_out) begin
          next_entry.take_any = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // VER REGISTERS
  // Loaded at the end of UPD3 and held through VER and the cycle after. A
  // frame keeps its new entry only if meter_pass, registered by the meter
  // for the same VER, is set.
  logic ver_clk;
  logic ver_frame;
  logic ver_accept;
  logic ver_duplicate;
  logic ver_rogue;
  logic ver_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ver_valid <= 1'b0;
    end else if (phase) begin
      ver_valid <= upd_valid;
    end
  end

  psfp_clock_gate u_ver_gate (
    .clk         (clk),
    .enable      (phase & upd_valid),
    .test_enable (scan_en),
    .gated_clk   (ver_clk)
  );

  always_ff @(posedge ver_clk) begin
    ver_op        <= upd_op;
    ver_handle    <= upd_handle;
    ver_new       <= next_entry;
    ver_old       <= mid_entry;
    ver_frame     <= upd_op == OP_FRAME;
    ver_store     <= upd_kept & ((upd_op != OP_SWEEP) | mid_timed_out);
    ver_accept    <= next_accept;
    ver_duplicate <= next_duplicate;
    ver_rogue     <= next_rogue;
  end

  assign ver_kept    = (ver_frame & ~meter_pass) ? ver_old : ver_new;
  assign ver_result  = ~phase & ver_valid & ver_frame & meter_pass;
  assign accepted    = ver_result & ver_accept;
  assign duplicate   = ver_result & ver_duplicate;
  assign rogue       = ver_result & ver_rogue;
  assign token_done  = ~phase & ver_valid & ((ver_op == OP_READ) | (ver_op == OP_WRITE));
  assign token_rdata = ver_new;

  // FAR REGISTERS
  // The kept entry two slots back, for UPD2 after its write-back edge.
  logic far_clk;

  psfp_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (phase & ver_valid),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge far_clk) begin
    far_entry <= ver_kept;
  end

endmodule
