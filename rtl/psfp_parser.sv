// Tag walk and field extraction over the parse window.
module psfp_parser
  import psfp_pkg::*;
#(
  parameter int PARSE_BYTES = 64                      // 48 to 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // REGISTERS
  input  logic                     ctrl_key_inner,
  input  logic [31:0]              tag0,
  input  logic [31:0]              tag1,

  // HEAD ENTRY
  input  logic                     head_valid,
  input  logic [8*PARSE_BYTES-1:0] head_data,
  input  logic [4:0]               head_port,
  input  logic [13:0]              head_length,
  input  logic                     head_malformed,
  input  logic                     launch_valid,
  input  logic [31:0]              launch_timestamp,

  // HASH STAGE, HELD FOR TWO CYCLES
  output logic                     hash_valid,        // frame in HASH (L+2)
  output logic [59:0]              hash_key,          // {VID, DA}
  output work_t                    hash_frame         // reason, priority, port, length, timestamp, sequence
);

  // POSITIONS
  // Tag position i lies at byte 12 + 2i. Positions 0 to 9 have their type in
  // the first beat, the others in the second.
  localparam int POSITIONS       = (PARSE_BYTES - 12) / 2;   // type inside the window
  localparam int VLAN_POSITIONS  = (PARSE_BYTES - 14) / 2;   // tag control inside the window
  localparam int SEQ_POSITIONS   = (PARSE_BYTES - 16) / 2;   // sequence number inside the window
  localparam int LOWER_POSITIONS = 10;
  localparam int PAUSE_LAST      = LOWER_POSITIONS + 7;      // furthest position a lower tag reaches
  localparam int UPPER_FIRST     = 34;                       // first byte a second-beat tag reads

  function automatic logic [15:0] word_at(input logic [8*PARSE_BYTES-1:0] data, input int offset);
    return {data[8*offset +: 8], data[8*offset+8 +: 8]};
  endfunction

  // TAG CLASSES
  // advance[i][d] is set when position i holds a tag of d words (2d bytes).
  logic [7:0]           tag0_words;
  logic [7:0]           tag1_words;
  logic [POSITIONS-1:0] is_vlan;
  logic [POSITIONS-1:0] is_seq;
  logic [POSITIONS-1:0] is_tag;
  logic [8:1]           advance [POSITIONS];

  always_comb begin
    tag0_words = '0;
    tag1_words = '0;
    tag0_words[tag0[18:16]] = 1'b1;
    tag1_words[tag1[18:16]] = 1'b1;
  end

  for (genvar i = 0; i < POSITIONS; i++) begin : g_class
    logic [15:0] tag_type;
    logic        fixed;
    logic        prog0;
    logic        prog1;

    assign tag_type   = word_at(head_data, 12 + 2 * i);
    assign is_vlan[i] = (tag_type == 16'h88A8) | (tag_type == 16'h8100);
    assign is_seq[i]  = (tag_type == 16'hF1C1) | (tag_type == 16'h892F);
    assign fixed      = is_vlan[i] | is_seq[i];
    assign prog0      = ~fixed & tag0[31] & (tag_type == tag0[15:0]);
    assign prog1      = ~fixed & ~prog0 & tag1[31] & (tag_type == tag1[15:0]);
    assign is_tag[i]  = fixed | prog0 | prog1;

    for (genvar d = 1; d <= 8; d++) begin : g_advance
      assign advance[i][d] = (is_vlan[i] & (d == 2)) | (is_seq[i] & (d == 3))
                           | (prog0 & tag0_words[d-1]) | (prog1 & tag1_words[d-1]);
    end
  end

  // IN: WALK OF THE FIRST BEAT
  // The walk follows the head entry one cycle behind. It stops at the first
  // position of the second beat and records how many of the six tags remain.
  logic [PAUSE_LAST:0]        lower_step [7];
  logic [LOWER_POSITIONS-1:0] lower_vlan;
  logic [LOWER_POSITIONS-1:0] lower_seq;

  assign lower_step[0] = (PAUSE_LAST + 1)'(1);

  for (genvar s = 1; s <= 6; s++) begin : g_lower_step
    for (genvar j = 0; j <= PAUSE_LAST; j++) begin : g_position
      logic [8:1] arrive;

      for (genvar d = 1; d <= 8; d++) begin : g_from
        if (j - d >= 0 && j - d < LOWER_POSITIONS) begin : g_edge
          assign arrive[d] = lower_step[s-1][j-d] & advance[j-d][d];
        end else begin : g_none
          assign arrive[d] = 1'b0;
        end
      end

      if (j >= LOWER_POSITIONS) begin : g_held
        assign lower_step[s][j] = lower_step[s-1][j] | (|arrive);
      end else begin : g_moving
        assign lower_step[s][j] = |arrive;
      end
    end
  end

  for (genvar j = 0; j < LOWER_POSITIONS; j++) begin : g_lower_visit
    logic visited;

    assign visited       = lower_step[0][j] | lower_step[1][j] | lower_step[2][j]
                         | lower_step[3][j] | lower_step[4][j] | lower_step[5][j];
    assign lower_vlan[j] = visited & is_vlan[j];
    assign lower_seq[j]  = visited & is_seq[j];
  end

  logic                               walk_clk;
  logic [LOWER_POSITIONS-1:0]         walk_vlan;
  logic [LOWER_POSITIONS-1:0]         walk_seq;
  logic [PAUSE_LAST:LOWER_POSITIONS]  walk_pause;
  logic [4:1]                         walk_left;    // thermometer of tags still allowed

  psfp_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_vlan    <= lower_vlan;
    walk_seq     <= lower_seq;
    walk_pause   <= lower_step[5][PAUSE_LAST:LOWER_POSITIONS];
    walk_left[1] <= |lower_step[5][PAUSE_LAST:LOWER_POSITIONS];
    walk_left[2] <= |lower_step[4][PAUSE_LAST:LOWER_POSITIONS];
    walk_left[3] <= |lower_step[3][PAUSE_LAST:LOWER_POSITIONS];
    walk_left[4] <= |lower_step[2][PAUSE_LAST:LOWER_POSITIONS];
  end

  // P1: WALK OF THE SECOND BEAT
  // Arrivals are not gated by walk_left. The walk leaves a position only while
  // tags remain, and walk_left is a thermometer, so a copy made after the last
  // tag never moves again and never counts as a tag.
  logic [POSITIONS-1:LOWER_POSITIONS] upper_step [5];
  logic [POSITIONS-1:LOWER_POSITIONS] upper_leave [1:4];
  logic [4:1]                         upper_out;
  logic [POSITIONS-1:LOWER_POSITIONS] upper_visited;
  logic                               truncated;

  assign upper_step[0] = (POSITIONS - LOWER_POSITIONS)'(walk_pause);

  for (genvar t = 1; t <= 4; t++) begin : g_upper_step
    logic [POSITIONS-1:LOWER_POSITIONS] past;

    for (genvar j = LOWER_POSITIONS; j < POSITIONS; j++) begin : g_position
      logic [8:1] arrive;
      logic [8:1] beyond;

      assign upper_leave[t][j] = upper_step[t-1][j] & is_tag[j] & walk_left[t];

      for (genvar d = 1; d <= 8; d++) begin : g_from
        if (j - d >= LOWER_POSITIONS) begin : g_edge
          assign arrive[d] = upper_step[t-1][j-d] & advance[j-d][d];
        end else begin : g_none
          assign arrive[d] = 1'b0;
        end
      end

      // A tag whose successor has no type inside the window truncates.
      for (genvar d = 1; d <= 8; d++) begin : g_beyond
        if (j + d >= POSITIONS) begin : g_edge
          assign beyond[d] = advance[j][d];
        end else begin : g_none
          assign beyond[d] = 1'b0;
        end
      end

      assign upper_step[t][j] = (upper_step[t-1][j] & ~upper_leave[t][j]) | (|arrive);
      assign past[j]          = upper_leave[t][j] & (|beyond);
    end

    assign upper_out[t] = |past;
  end

  assign upper_visited = upper_leave[1] | upper_leave[2] | upper_leave[3] | upper_leave[4];
  assign truncated     = |upper_out;

  // P1: FIELDS OF THE FIRST BEAT
  // Outer and inner tags are the first and second VLAN tags walked.
  logic [LOWER_POSITIONS-1:0] lower_vlan_before;
  logic [LOWER_POSITIONS-1:0] lower_seq_before;
  logic [LOWER_POSITIONS-1:0] lower_outer;
  logic [LOWER_POSITIONS-1:0] lower_inner;
  logic [LOWER_POSITIONS-1:0] lower_first_seq;
  logic [15:0]                lower_outer_tci;
  logic [15:0]                lower_inner_tci;
  logic [15:0]                lower_seq_number;

  assign lower_vlan_before[0] = 1'b0;
  assign lower_seq_before[0]  = 1'b0;

  for (genvar j = 1; j < LOWER_POSITIONS; j++) begin : g_lower_before
    assign lower_vlan_before[j] = |walk_vlan[j-1:0];
    assign lower_seq_before[j]  = |walk_seq[j-1:0];
  end

  for (genvar j = 0; j < LOWER_POSITIONS; j++) begin : g_lower_pick
    logic second_before;

    if (j == 0) begin : g_first
      assign second_before = 1'b0;
    end else begin : g_later
      assign second_before = |(walk_vlan[j-1:0] & lower_vlan_before[j-1:0]);
    end

    assign lower_outer[j]     = walk_vlan[j] & ~lower_vlan_before[j];
    assign lower_inner[j]     = walk_vlan[j] & lower_vlan_before[j] & ~second_before;
    assign lower_first_seq[j] = walk_seq[j] & ~lower_seq_before[j];
  end

  always_comb begin
    lower_outer_tci  = '0;
    lower_inner_tci  = '0;
    lower_seq_number = '0;
    for (int j = 0; j < LOWER_POSITIONS; j++) begin
      lower_outer_tci  = lower_outer_tci | ({16{lower_outer[j]}} & word_at(head_data, 14 + 2 * j));
      lower_inner_tci  = lower_inner_tci | ({16{lower_inner[j]}} & word_at(head_data, 14 + 2 * j));
      lower_seq_number = lower_seq_number | ({16{lower_first_seq[j]}} & word_at(head_data, 16 + 2 * j));
    end
  end

  // P2 REGISTER
  logic                                   p2_valid;
  logic                                   p2_clk;
  logic [47:0]                            p2_da;
  logic [8*(PARSE_BYTES-UPPER_FIRST)-1:0] p2_upper;      // bytes 34 and up
  logic [VLAN_POSITIONS-1:LOWER_POSITIONS] p2_vlan;
  logic [SEQ_POSITIONS-1:LOWER_POSITIONS]  p2_seq;
  logic                                   p2_lower_outer;
  logic                                   p2_lower_inner;
  logic                                   p2_lower_seq;
  logic [2:0]                             p2_outer_pcp;
  logic [11:0]                            p2_outer_vid;
  logic [11:0]                            p2_inner_vid;
  logic [15:0]                            p2_seq_number;
  logic                                   p2_truncated;
  logic                                   p2_malformed;
  logic [4:0]                             p2_port;
  logic [13:0]                            p2_length;
  logic [31:0]                            p2_timestamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= launch_valid;
    end
  end

  psfp_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (launch_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  // The destination address is in network order, byte 0 most significant.
  always_ff @(posedge p2_clk) begin
    for (int k = 0; k < 6; k++) begin
      p2_da[8*(5-k) +: 8] <= head_data[8*k +: 8];
    end
    p2_upper       <= head_data[8*PARSE_BYTES-1:8*UPPER_FIRST];
    p2_vlan        <= upper_visited[VLAN_POSITIONS-1:LOWER_POSITIONS] & is_vlan[VLAN_POSITIONS-1:LOWER_POSITIONS];
    p2_seq         <= upper_visited[SEQ_POSITIONS-1:LOWER_POSITIONS] & is_seq[SEQ_POSITIONS-1:LOWER_POSITIONS];
    p2_lower_outer <= |walk_vlan;
    p2_lower_inner <= |lower_inner;
    p2_lower_seq   <= |walk_seq;
    p2_outer_pcp   <= lower_outer_tci[15:13];
    p2_outer_vid   <= lower_outer_tci[11:0];
    p2_inner_vid   <= lower_inner_tci[11:0];
    p2_seq_number  <= lower_seq_number;
    p2_truncated   <= truncated;
    p2_malformed   <= head_malformed;
    p2_port        <= head_port;
    p2_length      <= head_length;
    p2_timestamp   <= launch_timestamp;
  end

  // P2: FIELDS OF THE SECOND BEAT
  function automatic logic [15:0] upper_word(input logic [8*(PARSE_BYTES-UPPER_FIRST)-1:0] data, input int offset);
    return {data[8*(offset-UPPER_FIRST) +: 8], data[8*(offset-UPPER_FIRST)+8 +: 8]};
  endfunction

  logic [VLAN_POSITIONS-1:LOWER_POSITIONS] upper_vlan_before;
  logic [VLAN_POSITIONS-1:LOWER_POSITIONS] upper_outer;
  logic [VLAN_POSITIONS-1:LOWER_POSITIONS] upper_inner;
  logic [SEQ_POSITIONS-1:LOWER_POSITIONS]  upper_first_seq;
  logic [15:0]                             upper_outer_tci;
  logic [15:0]                             upper_inner_tci;
  logic [15:0]                             upper_seq_number;

  for (genvar j = LOWER_POSITIONS; j < VLAN_POSITIONS; j++) begin : g_upper_pick
    logic second_before;

    if (j == LOWER_POSITIONS) begin : g_first
      assign upper_vlan_before[j] = 1'b0;
      assign second_before        = 1'b0;
    end else begin : g_later
      assign upper_vlan_before[j] = |p2_vlan[j-1:LOWER_POSITIONS];
      assign second_before        = |(p2_vlan[j-1:LOWER_POSITIONS] & upper_vlan_before[j-1:LOWER_POSITIONS]);
    end

    assign upper_outer[j] = p2_vlan[j] & ~upper_vlan_before[j];
    assign upper_inner[j] = p2_vlan[j] & upper_vlan_before[j] & ~second_before;
  end

  for (genvar j = LOWER_POSITIONS; j < SEQ_POSITIONS; j++) begin : g_upper_seq_pick
    if (j == LOWER_POSITIONS) begin : g_first
      assign upper_first_seq[j] = p2_seq[j];
    end else begin : g_later
      assign upper_first_seq[j] = p2_seq[j] & ~(|p2_seq[j-1:LOWER_POSITIONS]);
    end
  end

  always_comb begin
    upper_outer_tci  = '0;
    upper_inner_tci  = '0;
    upper_seq_number = '0;
    for (int j = LOWER_POSITIONS; j < VLAN_POSITIONS; j++) begin
      upper_outer_tci = upper_outer_tci | ({16{upper_outer[j]}} & upper_word(p2_upper, 14 + 2 * j));
      upper_inner_tci = upper_inner_tci | ({16{upper_inner[j]}} & upper_word(p2_upper, 14 + 2 * j));
    end
    for (int j = LOWER_POSITIONS; j < SEQ_POSITIONS; j++) begin
      upper_seq_number = upper_seq_number | ({16{upper_first_seq[j]}} & upper_word(p2_upper, 16 + 2 * j));
    end
  end

  // P2: KEY AND FRAME FIELDS
  // A first-beat outer tag makes the first second-beat VLAN tag the inner one.
  logic        bad;
  logic        has_inner;
  logic [2:0]  outer_pcp;
  logic [11:0] outer_vid;
  logic [11:0] inner_vid;
  logic [11:0] key_vid;
  logic        seq_valid;
  logic [15:0] seq_number;
  reason_e     reason;

  assign bad        = p2_malformed | p2_truncated;
  assign outer_pcp  = p2_lower_outer ? p2_outer_pcp : upper_outer_tci[15:13];
  assign outer_vid  = p2_lower_outer ? p2_outer_vid : upper_outer_tci[11:0];
  assign has_inner  = p2_lower_inner | (p2_lower_outer & (|p2_vlan)) | (|upper_inner);
  assign seq_valid  = p2_lower_seq | (|p2_seq);
  assign seq_number = p2_lower_seq ? p2_seq_number : upper_seq_number;

  always_comb begin
    if (p2_lower_inner) begin
      inner_vid = p2_inner_vid;
    end else if (p2_lower_outer) begin
      inner_vid = upper_outer_tci[11:0];
    end else begin
      inner_vid = upper_inner_tci[11:0];
    end
  end

  assign key_vid = (ctrl_key_inner & has_inner) ? inner_vid : outer_vid;

  always_comb begin
    if (p2_malformed) begin
      reason = REASON_MALFORMED;
    end else if (p2_truncated) begin
      reason = REASON_TRUNCATED;
    end else begin
      reason = REASON_NONE;
    end
  end

  // HASH REGISTER
  // Held for the whole slot because the lookup takes the key and indices at
  // the end of SRD.
  logic        hash_clk;
  reason_e     hash_reason;
  logic [2:0]  hash_priority;
  logic        hash_seq_valid;
  logic [15:0] hash_seq;
  logic [4:0]  hash_port;
  logic [13:0] hash_length;
  logic [31:0] hash_timestamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= p2_valid;
    end
  end

  psfp_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_key       <= {key_vid, p2_da};
    hash_reason    <= reason;
    hash_priority  <= bad ? 3'd0 : outer_pcp;
    hash_seq_valid <= ~bad & seq_valid;
    hash_seq       <= bad ? 16'd0 : seq_number;
    hash_port      <= p2_port;
    hash_length    <= p2_length;
    hash_timestamp <= p2_timestamp;
  end

  always_comb begin
    hash_frame                = '0;
    hash_frame.work           = WORK_FRAME;
    hash_frame.reason         = hash_reason;
    hash_frame.priority_level = hash_priority;
    hash_frame.port           = hash_port;
    hash_frame.length         = hash_length;
    hash_frame.timestamp      = hash_timestamp;
    hash_frame.seq_valid      = hash_seq_valid;
    hash_frame.seq            = hash_seq;
  end

  // ASSERTIONS
  // Each assertion waits for the first reset, because a four-state simulation
  // that starts out of reset runs on unknown state until then. The flag stays
  // unknown until the cover's action sets it. A two-state simulator starts it
  // at a value and runs the assertions from the start.
  logic reset_seen;

  cover property (@(posedge clk) !rst_n) reset_seen = 1'b1;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    launch_valid |-> !p2_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    launch_valid |-> $onehot0(walk_pause) && ((walk_left & (walk_left + 4'd1)) == 4'd0));

endmodule
