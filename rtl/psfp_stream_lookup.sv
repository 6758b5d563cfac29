// Four-way stream table with full-key compare and lowest-way select.
module psfp_stream_lookup
  import psfp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // TABLE ACCESS AND CLEARING
  input  access_t         access,                     // way entries in slot_phase 1 cycles
  input  logic            clear_valid,
  input  logic [8:0]      clear_index,
  output logic [63:0]     way_access_rdata,

  // HASH STAGE
  input  logic            hash_valid,
  input  logic [59:0]     hash_key,
  input  logic [3:0][7:0] hash_index,
  input  work_t           hash_frame,

  // SEL STAGE
  output logic            sel_valid,                  // frame in SEL (L+5)
  output work_t           sel_frame                   // adds stream_id and hit
);

  // WAY TABLES
  // Frames read all four ways in HASH. Accesses come in the other phase and
  // touch only the way in stream ID bits 9:8. Clearing writes every way.
  logic       frame_read;
  logic       access_way;
  logic [1:0] access_target;
  logic [3:0] access_read_done;        // read data reaches the capture register next edge
  logic [1:0] access_way_held;
  logic       srd_valid;
  logic [63:0] way_data [4];

  assign frame_read    = hash_valid & (hash_frame.reason == REASON_NONE);
  assign access_way    = access.valid & (access.table_id == TABLE_WAY);
  assign access_target = access.index[9:8];

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic        selected;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] wdata;
    logic [63:0] rdata;
    logic        capture_clk;
    logic [63:0] captured;

    assign selected = access_way & (access_target == w);
    assign enable   = frame_read | selected | clear_valid;
    assign write    = clear_valid | (selected & access.write);
    assign wdata    = clear_valid ? 64'd0 : access.wdata;

    always_comb begin
      if (clear_valid) begin
        address = clear_index[7:0];
      end else if (selected) begin
        address = access.index[7:0];
      end else begin
        address = hash_index[w];
      end
    end

    psfp_sram_256x64 u_sram (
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
        access_read_done[w] <= 1'b0;
      end else begin
        access_read_done[w] <= selected & ~access.write;
      end
    end

    // Capture at the macro pins with nothing in front of the data.
    psfp_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (srd_valid | access_read_done[w]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= rdata;
    end

    assign way_data[w] = captured;
  end

  always_ff @(posedge clk) begin
    if (access_way) begin
      access_way_held <= access_target;
    end
  end

  assign way_access_rdata = way_data[access_way_held];

  // CMP REGISTER
  // Taken at the end of SRD and held through SEL.
  logic            cmp_valid;
  logic            cmp_clk;
  logic [59:0]     cmp_key;
  logic [3:0][7:0] cmp_index;
  reason_e         cmp_reason;
  logic [2:0]      cmp_priority;
  logic [4:0]      cmp_port;
  logic [13:0]     cmp_length;
  logic [31:0]     cmp_timestamp;
  logic            cmp_seq_valid;
  logic [15:0]     cmp_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srd_valid <= 1'b0;
      cmp_valid <= 1'b0;
      sel_valid <= 1'b0;
    end else begin
      srd_valid <= hash_valid;
      cmp_valid <= srd_valid;
      sel_valid <= cmp_valid;
    end
  end

  psfp_clock_gate u_cmp_gate (
    .clk         (clk),
    .enable      (srd_valid),
    .test_enable (scan_en),
    .gated_clk   (cmp_clk)
  );

  always_ff @(posedge cmp_clk) begin
    cmp_key       <= hash_key;
    cmp_index     <= hash_index;
    cmp_reason    <= hash_frame.reason;
    cmp_priority  <= hash_frame.priority_level;
    cmp_port      <= hash_frame.port;
    cmp_length    <= hash_frame.length;
    cmp_timestamp <= hash_frame.timestamp;
    cmp_seq_valid <= hash_frame.seq_valid;
    cmp_seq       <= hash_frame.seq;
  end

  // CMP: KEY COMPARE
  logic [3:0] match;
  logic [3:0] sel_match;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign match[w] = (cmp_reason == REASON_NONE) & way_data[w][63] & (way_data[w][59:0] == cmp_key);
  end

  always_ff @(posedge clk) begin
    sel_match <= match;
  end

  // SEL: LOWEST MATCHING WAY
  logic       hit;
  logic [1:0] way;

  always_comb begin
    if (sel_match[0]) begin
      way = 2'd0;
    end else if (sel_match[1]) begin
      way = 2'd1;
    end else if (sel_match[2]) begin
      way = 2'd2;
    end else begin
      way = 2'd3;
    end
  end

  assign hit = |sel_match;

  always_comb begin
    sel_frame                = '0;
    sel_frame.work           = WORK_FRAME;
    sel_frame.reason         = cmp_reason;
    sel_frame.stream_id      = hit ? {way, cmp_index[way]} : 10'd0;
    sel_frame.hit            = hit;
    sel_frame.priority_level = cmp_priority;
    sel_frame.port           = cmp_port;
    sel_frame.length         = cmp_length;
    sel_frame.timestamp      = cmp_timestamp;
    sel_frame.seq_valid      = cmp_seq_valid;
    sel_frame.seq            = cmp_seq;
  end

  // ASSERTIONS
  // Each assertion waits for the first reset, because a four-state simulation
  // that starts out of reset runs on unknown state until then. The flag stays
  // unknown until the cover's action sets it. A two-state simulator starts it
  // at a value and runs the assertions from the start.
  logic reset_seen;

  cover property (@(posedge clk) !rst_n) reset_seen = 1'b1;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    !(hash_valid && (access_way || clear_valid)));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    !(srd_valid && (|access_read_done)));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    hash_valid |=> !hash_valid);

endmodule
