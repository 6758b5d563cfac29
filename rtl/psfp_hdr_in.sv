// Header input buffer with slot launch and output-FIFO credit.
module psfp_hdr_in
  import psfp_pkg::*;
#(
  parameter int PARSE_BYTES = 64                      // 48 to 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // HEADER BUS
  input  logic                     hdr_valid,
  output logic                     hdr_ready,
  input  logic                     hdr_last,
  input  logic [255:0]             hdr_data,
  input  logic [4:0]               hdr_port,
  input  logic [13:0]              hdr_length,
  input  logic [31:0]              hdr_timestamp,

  // SLOT AND CREDIT
  input  logic                     slot_phase,
  input  logic                     core_ready,
  input  logic                     credit_return,     // one descriptor left the output FIFO
  output logic                     hdr_discard,       // one beat dropped at a first-beat position
  output logic                     launch_valid,      // head header enters P1 in this cycle
  output logic [31:0]              launch_timestamp,

  // HEAD ENTRY TO THE PARSER
  output logic                     head_valid,        // head entry holds at least its first beat
  output logic [8*PARSE_BYTES-1:0] head_data,         // parse window, byte k in bits 8k+7:8k
  output logic [4:0]               head_port,
  output logic [13:0]              head_length,
  output logic                     head_malformed     // second beat came without hdr_last
);

  // BUFFER STATE
  // The head entry holds the next header to launch. A first beat lands in the
  // spare entry only in an odd cycle, with credit left and a whole header in
  // the head. No launch takes that credit, so the head leaves in the next
  // cycle and the spare entry never needs room for a second beat.
  typedef enum logic [1:0] {
    HEAD_EMPTY   = 2'd0,
    HEAD_PARTIAL = 2'd1,
    HEAD_WHOLE   = 2'd2
  } head_e;

  localparam int UPPER_BITS = 8 * PARSE_BYTES - 256;

  head_e       head_state;
  logic        spare_valid;
  logic        discarding;                // dropping beats up to the next hdr_last
  logic [3:0]  credit;

  logic        head_whole;
  logic        accept;
  logic        expect_first;
  logic        first_beat;
  logic        second_beat;
  logic        drop_beat;
  logic        head_leaves;
  logic        head_first_write;
  logic        spare_write;
  logic        head_lower_write;
  logic        head_upper_write;

  // ACCEPT AND LAUNCH
  assign head_whole   = (head_state == HEAD_WHOLE);
  assign head_leaves  = head_whole & ~slot_phase & (credit != 4'd0);
  assign hdr_ready    = core_ready & (credit != 4'd0);
  assign accept       = hdr_valid & hdr_ready;
  assign expect_first = (head_state != HEAD_PARTIAL) & ~spare_valid;
  assign first_beat   = accept & ~discarding & expect_first & ~hdr_last;
  assign second_beat  = accept & ~discarding & ~expect_first;
  assign drop_beat    = accept & ~discarding & expect_first & hdr_last;

  assign head_first_write = first_beat & ((head_state == HEAD_EMPTY) | head_leaves);
  assign spare_write      = first_beat & head_whole & ~head_leaves;
  assign head_lower_write = head_first_write | (head_leaves & spare_valid);
  assign head_upper_write = second_beat;

  assign launch_valid = head_leaves;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_state <= HEAD_EMPTY;
    end else if (second_beat) begin
      head_state <= HEAD_WHOLE;
    end else if (head_lower_write) begin
      head_state <= HEAD_PARTIAL;
    end else if (head_leaves) begin
      head_state <= HEAD_EMPTY;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_write) begin
      spare_valid <= 1'b1;
    end else if (head_leaves) begin
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (second_beat) begin
      discarding <= ~hdr_last;
    end else if (accept & hdr_last) begin
      discarding <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_discard <= 1'b0;
    end else begin
      hdr_discard <= drop_beat;
    end
  end

  // OUTPUT FIFO CREDIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 4'd10;
    end else if (head_leaves & ~credit_return) begin
      credit <= credit - 4'd1;
    end else if (credit_return & ~head_leaves) begin
      credit <= credit + 4'd1;
    end
  end

  // SPARE ENTRY
  logic         spare_clk;
  logic [255:0] spare_data;
  logic [4:0]   spare_port;
  logic [13:0]  spare_length;
  logic [31:0]  spare_timestamp;

  psfp_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_write),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data      <= hdr_data;
    spare_port      <= hdr_port;
    spare_length    <= hdr_length;
    spare_timestamp <= hdr_timestamp;
  end

  // HEAD ENTRY
  logic                  lower_clk;
  logic                  upper_clk;
  logic [255:0]          head_lower;
  logic [UPPER_BITS-1:0] head_upper;

  psfp_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (head_lower_write),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  psfp_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (head_upper_write),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  // A first beat enters the head only while the spare is empty, so the
  // register spare_valid selects the source and hdr_valid stays off the
  // wide select.
  always_ff @(posedge lower_clk) begin
    if (spare_valid) begin
      head_lower       <= spare_data;
      head_port        <= spare_port;
      head_length      <= spare_length;
      launch_timestamp <= spare_timestamp;
    end else begin
      head_lower       <= hdr_data;
      head_port        <= hdr_port;
      head_length      <= hdr_length;
      launch_timestamp <= hdr_timestamp;
    end
  end

  always_ff @(posedge upper_clk) begin
    head_upper     <= hdr_data[UPPER_BITS-1:0];
    head_malformed <= ~hdr_last;
  end

  assign head_data  = {head_upper, head_lower};
  assign head_valid = (head_state != HEAD_EMPTY);

  // ASSERTIONS
  // Each assertion waits for the first reset, because a four-state simulation
  // that starts out of reset runs on unknown state until then. The flag stays
  // unknown until the cover's action sets it. A two-state simulator starts it
  // at a value and runs the assertions from the start.
  logic reset_seen;

  cover property (@(posedge clk) !rst_n) reset_seen = 1'b1;

  // The parser walks the first beat in the cycle before launch, so the head
  // must not take a new first beat in that cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    head_lower_write |=> !launch_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    launch_valid |=> !launch_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    spare_valid |-> head_leaves);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    credit <= 4'd10 && !(credit == 4'd10 && credit_return && !head_leaves));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    !core_ready |-> !hdr_ready);

endmodule
