// Final verdict, result descriptor and output FIFO.
module psfp_verdict
  import psfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_phase,

  // CHECK STAGE, L+7
  input  work_t       chk,

  // METER AND RECOVERY RESULTS, VER
  input  colour_e     meter_colour,
  input  logic        meter_drop_yellow,
  input  logic        recovery_duplicate,
  input  logic        recovery_rogue,

  // RESULT PORT
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        credit_return
);

  localparam int DEPTH = 10;

  typedef struct packed {
    reason_e     reason;
    logic [9:0]  stream_id;
    logic        hit;
    logic [2:0]  priority_level;
    logic [4:0]  port;
    logic [13:0] length;
    logic        seq_valid;
    logic [15:0] seq;
  } record_t;

  typedef struct packed {
    record_t     record;
    logic        yellow;
  } entry_t;

  // DELAY LINE
  // Frames reach the check stage in odd cycles only, so the record moves at
  // the end of odd cycles and three registers span the five cycles to VER.
  logic    [2:0] stage_valid;
  logic    [2:0] stage_load;
  logic    [2:0] stage_clk;
  record_t       stage_in     [3];
  record_t       stage_record [3];
  logic          chk_frame;

  assign chk_frame = chk.work == WORK_FRAME;

  assign stage_in[0].reason         = chk.reason;
  assign stage_in[0].stream_id      = chk.stream_id;
  assign stage_in[0].hit            = chk.hit;
  assign stage_in[0].priority_level = chk.priority_level;
  assign stage_in[0].port           = chk.port;
  assign stage_in[0].length         = chk.length;
  assign stage_in[0].seq_valid      = chk.seq_valid;
  assign stage_in[0].seq            = chk.seq;
  assign stage_in[1]                = stage_record[0];
  assign stage_in[2]                = stage_record[1];

  assign stage_load[0] = slot_phase & chk_frame;
  assign stage_load[1] = slot_phase & stage_valid[0];
  assign stage_load[2] = slot_phase & stage_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (slot_phase) begin
      stage_valid <= {stage_valid[1:0], chk_frame};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_stage
    psfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    record_t held;

    always_ff @(posedge stage_clk[s]) begin
      held <= stage_in[s];
    end

    assign stage_record[s] = held;
  end

  // VERDICT
  // Reasons found before the meter stand. A red frame never reaches
  // recovery, and recovery only reports on frames that the meter passed.
  record_t ver;
  logic    push;
  entry_t  entry;

  assign ver  = stage_record[2];
  assign push = stage_valid[2] & ~slot_phase;

  always_comb begin
    entry.record = ver;
    entry.yellow = 1'b0;
    if (ver.reason == REASON_NONE) begin
      if (meter_colour == COLOUR_RED) begin
        entry.record.reason = REASON_METER_RED;
      end else if (meter_colour == COLOUR_YELLOW && meter_drop_yellow) begin
        entry.record.reason = REASON_METER_YELLOW;
      end else begin
        entry.yellow = meter_colour == COLOUR_YELLOW;
        if (recovery_duplicate) begin
          entry.record.reason = REASON_DUPLICATE;
        end else if (recovery_rogue) begin
          entry.record.reason = REASON_ROGUE;
        end
      end
    end
  end

  // OUTPUT FIFO
  logic   [3:0]       write_pointer;
  logic   [3:0]       read_pointer;
  logic   [3:0]       count;
  logic               pop;
  logic   [DEPTH-1:0] entry_clk;
  entry_t             fifo [DEPTH];
  entry_t             head;

  assign pop = res_valid & res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? '0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? '0 : read_pointer + 4'd1;
      end
      if (push && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !push) begin
        count <= count - 4'd1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    psfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    entry_t held;

    always_ff @(posedge entry_clk[e]) begin
      held <= entry;
    end

    assign fifo[e] = held;
  end

  // RESULT PORT
  descriptor_t descriptor;

  // The pointer never passes DEPTH - 1, so the select covers the entries only.
  always_comb begin
    head = fifo[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_pointer == 4'(e)) begin
        head = fifo[e];
      end
    end
  end

  assign res_valid = count != 4'd0;

  always_comb begin
    descriptor                = '0;
    descriptor.stream_id      = head.record.stream_id;
    descriptor.hit            = head.record.hit;
    descriptor.drop           = head.record.reason != REASON_NONE;
    descriptor.reason         = head.record.reason;
    descriptor.priority_level = head.record.priority_level;
    descriptor.yellow         = head.yellow;
    descriptor.port           = head.record.port;
    descriptor.seq_valid      = head.record.seq_valid;
    descriptor.seq            = head.record.seq;
    descriptor.length         = head.record.length;
  end

  assign res_data = descriptor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

  // ASSERTIONS
  // Each assertion waits for the first reset, because a four-state simulation
  // that starts out of reset runs on unknown state until then. The flag stays
  // unknown until the cover's action sets it. A two-state simulator starts it
  // at a value and runs the assertions from the start.
  logic reset_seen;

  cover property (@(posedge clk) !rst_n) reset_seen = 1'b1;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    push |-> count < 4'(DEPTH));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    chk_frame |-> slot_phase);

endmodule
