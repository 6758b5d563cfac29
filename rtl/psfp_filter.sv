// Filter banks and the SDU, port and gate checks.
module psfp_filter
  import psfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TABLE ACCESS AND CLEARING
  input  access_t     access,                         // filter entries in slot_phase 0 cycles
  input  logic        clear_valid,
  input  logic [8:0]  clear_index,
  output logic [63:0] filter_access_rdata,

  // REGISTERS AND GATES
  input  logic        ctrl_unknown_drop,
  input  logic        ctrl_gate_open,                 // no frame is dropped for its gate
  input  logic        ctrl_seq_required,              // a recovered stream's frames must be tagged
  input  logic [63:0] gate_state,

  // SEL STAGE
  input  logic        sel_valid,
  input  work_t       sel_frame,

  // CHK STAGE
  output work_t       chk                             // valid in L+7
);

  // FILTER BANKS
  // A frame reads the bank of its stream ID bit 0 in SEL. Accesses come in
  // the other phase.
  logic        frame_read;
  logic        access_filter;
  logic [1:0]  access_read_done;
  logic        frd_valid;
  logic        frd_hit;
  logic        frd_bank;
  logic [63:0] bank_data [2];

  assign frame_read    = sel_valid & sel_frame.hit;
  assign access_filter = access.valid & (access.table_id == TABLE_FILTER);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        frame_selected;
    logic        access_selected;
    logic        enable;
    logic        write;
    logic [8:0]  address;
    logic [63:0] wdata;
    logic [63:0] rdata;
    logic        capture_clk;
    logic [63:0] captured;

    assign frame_selected  = frame_read & (sel_frame.stream_id[0] == b);
    assign access_selected = access_filter & (access.index[0] == b);
    assign enable          = frame_selected | access_selected | clear_valid;
    assign write           = clear_valid | (access_selected & access.write);
    assign wdata           = clear_valid ? 64'd0 : access.wdata;

    always_comb begin
      if (clear_valid) begin
        address = clear_index;
      end else if (access_selected) begin
        address = access.index[9:1];
      end else begin
        address = sel_frame.stream_id[9:1];
      end
    end

    psfp_sram_512x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (enable),
      .write   (write),
      .addr    (address),
      .wdata   (wdata),
      .rdata   (rdata)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access_read_done[b] <= 1'b0;
      end else begin
        access_read_done[b] <= access_selected & ~access.write;
      end
    end

    // Capture at the macro pins with nothing in front of the data.
    psfp_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      ((frd_valid & frd_hit & (frd_bank == b)) | access_read_done[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= rdata;
    end

    assign bank_data[b] = captured;
  end

  // BANK SELECT
  // One word leaves the filter channel for both readers. Each reads it in the
  // cycle after its capture: a frame in CHK, a read-back two cycles after its
  // address cycle. The select beside the mux loads in FRD and in each
  // read-back's capture cycle, with the read-back's bank or else frd_bank,
  // which holds from SEL through CHK.
  logic        select_next;
  logic [63:0] bank_word;

  assign select_next = access_read_done[1] | (~access_read_done[0] & frd_bank);

  psfp_bank_select u_bank_select (
    .clk         (clk),
    .scan_en     (scan_en),
    .select_load (frd_valid | access_read_done[0] | access_read_done[1]),
    .select_next (select_next),
    .bank0       (bank_data[0]),
    .bank1       (bank_data[1]),
    .word        (bank_word)
  );

  assign filter_access_rdata = bank_word;

  // CHK REGISTER
  // Taken at the end of SEL and held through CHK.
  logic        chk_valid;
  logic        chk_clk;
  logic [9:0]  chk_stream_id;
  reason_e     chk_reason;
  logic [2:0]  chk_priority;
  logic [4:0]  chk_port;
  logic [13:0] chk_length;
  logic [31:0] chk_timestamp;
  logic        chk_seq_valid;
  logic [15:0] chk_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frd_valid <= 1'b0;
      chk_valid <= 1'b0;
    end else begin
      frd_valid <= sel_valid;
      chk_valid <= frd_valid;
    end
  end

  psfp_clock_gate u_chk_gate (
    .clk         (clk),
    .enable      (sel_valid),
    .test_enable (scan_en),
    .gated_clk   (chk_clk)
  );

  always_ff @(posedge chk_clk) begin
    frd_hit       <= sel_frame.hit;
    chk_stream_id <= sel_frame.stream_id;
    chk_reason    <= sel_frame.reason;
    chk_priority  <= sel_frame.priority_level;
    chk_port      <= sel_frame.port;
    chk_length    <= sel_frame.length;
    chk_timestamp <= sel_frame.timestamp;
    chk_seq_valid <= sel_frame.seq_valid;
    chk_seq       <= sel_frame.seq;
  end

  assign frd_bank = chk_stream_id[0];

  // GATE SAMPLE
  // Taken at the end of FRD, so the gate vector is registered before its use.
  logic        gate_clk;
  logic [63:0] gate_held;

  psfp_clock_gate u_gate_gate (
    .clk         (clk),
    .enable      (frd_valid & frd_hit),
    .test_enable (scan_en),
    .gated_clk   (gate_clk)
  );

  always_ff @(posedge gate_clk) begin
    gate_held <= gate_state;
  end

  // CHK: FILTER CHECKS
  logic [63:0] entry;
  logic [13:0] max_sdu;
  logic [31:0] port_mask;                   // ports 18 to 31 read as 0
  logic [5:0]  gate;
  logic        gate_en;
  logic        meter_en;
  logic        recovery_en;
  logic [2:0]  ipv;
  logic        ipv_en;
  logic        oversize;
  logic        port_admitted;
  logic        gate_closed;
  logic        sequence_missing;
  reason_e     reason;

  assign entry       = bank_word;
  assign max_sdu     = entry[13:0];
  assign port_mask   = {14'd0, entry[31:14]};
  assign gate        = entry[37:32];
  assign gate_en     = entry[38];
  assign meter_en    = entry[48];
  assign recovery_en = entry[58];
  assign ipv         = entry[61:59];
  assign ipv_en      = entry[62];

  assign oversize      = (max_sdu != 14'd0) & (chk_length > max_sdu);
  assign port_admitted = port_mask[chk_port];
  assign gate_closed   = gate_en & ~ctrl_gate_open & ~gate_held[gate];

  // Taken only after the hit test below, because the capture register keeps
  // the last hit's entry through a miss or a read-back.
  assign sequence_missing = ctrl_seq_required & recovery_en & ~chk_seq_valid;

  always_comb begin
    if (chk_reason != REASON_NONE) begin
      reason = chk_reason;
    end else if (!frd_hit) begin
      reason = ctrl_unknown_drop ? REASON_NO_STREAM : REASON_NONE;
    end else if (sequence_missing) begin
      reason = REASON_NO_SEQUENCE;
    end else if (oversize) begin
      reason = REASON_OVERSIZE;
    end else if (!port_admitted) begin
      reason = REASON_PORT;
    end else if (gate_closed) begin
      reason = REASON_GATE;
    end else begin
      reason = REASON_NONE;
    end
  end

  // CHK: WORK RECORD
  // Meter and recovery handles leave straight from the capture registers
  // because they address their tables in this cycle. An idle slot carries no
  // hit and no enables, so a token merged into it starts clean.
  // The read enables leave the checks out, so that the SRAM and MRD clock
  // gate enables are a few gates from registers. A dropped frame is still
  // read, and its reason keeps it from writing back.
  logic hit;

  assign hit = chk_valid & frd_hit;

  always_comb begin
    chk                = '0;
    chk.work           = chk_valid ? WORK_FRAME : WORK_IDLE;
    chk.reason         = reason;
    chk.stream_id      = chk_stream_id;
    chk.hit            = hit;
    chk.priority_level = (hit & ipv_en) ? ipv : chk_priority;
    chk.port           = chk_port;
    chk.length         = chk_length;
    chk.timestamp      = chk_timestamp;
    chk.seq_valid      = chk_seq_valid;
    chk.seq            = chk_seq;
    chk.meter_en       = hit & meter_en;
    chk.meter          = entry[47:39];
    chk.recovery_en    = hit & recovery_en;
    chk.recovery       = entry[57:49];
  end

  // ASSERTIONS
  // Each assertion waits for the first reset, because a four-state simulation
  // that starts out of reset runs on unknown state until then. The flag stays
  // unknown until the cover's action sets it. A two-state simulator starts it
  // at a value and runs the assertions from the start.
  logic reset_seen;

  cover property (@(posedge clk) !rst_n) reset_seen = 1'b1;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    !(sel_valid && (access_filter || clear_valid)));

  // No read-back is captured in FRD, in either bank, so the select in CHK is
  // frd_bank.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    frd_valid |-> access_read_done == 2'b00);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    sel_valid |=> !sel_valid);

endmodule

// Filter bank select and read mux, kept whole so that it is placed in the channel.
(* keep_hierarchy *)
module psfp_bank_select (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        select_load,
  input  logic        select_next,
  input  logic [63:0] bank0,
  input  logic [63:0] bank1,
  output logic [63:0] word
);

  logic select_clk;
  logic select;

  psfp_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select <= select_next;
  end

  assign word = select ? bank1 : bank0;

endmodule
