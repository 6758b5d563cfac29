// Core control: slot phase, table clearing, registers, table access, local time and elapsed time.
module psfp_ctrl
  import psfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SLOT AND CLEARING
  output logic        slot_phase,
  output logic        clear_valid,
  output logic [8:0]  clear_index,
  output logic        core_ready,

  // HANDSHAKE WITH THE APB SIDE
  input  logic        request,            // apb_clk domain
  input  logic        request_write,      // held while request is up
  input  logic [15:2] request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        response_error,     // held while acknowledge is up
  output logic [31:0] response_rdata,

  // REGISTERS
  output logic        ctrl_unknown_drop,
  output logic        ctrl_key_inner,
  output logic        ctrl_gate_open,
  output logic        ctrl_seq_required,
  output logic [31:0] tag0,
  output logic [31:0] tag1,
  output logic [12:0] rec_timeout,
  input  logic        hdr_discard,

  // LOCAL TIME AND ELAPSED TIME
  input  logic        launch_valid,
  input  logic [31:0] launch_timestamp,
  output logic [31:0] now,
  output logic [13:0] elapsed_coarse,

  // TABLES THAT FRAMES ONLY READ
  output access_t     access,
  input  logic [63:0] way_access_rdata,
  input  logic [63:0] filter_access_rdata,
  input  logic [63:0] meter_cfg_access_rdata,

  // CHECK STAGE AND TOKENS
  input  work_t       chk,
  output work_t       work,
  input  logic        meter_token_done,
  input  logic [63:0] meter_token_rdata,
  input  logic        recovery_token_done,
  input  logic [63:0] recovery_token_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5053_4650;

  // SLOT PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

  // CLEARING
  // One entry per slot in the even cycles, then core_ready rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      clear_index <= '0;
      core_ready  <= 1'b0;
    end else begin
      clear_valid <= ~core_ready & slot_phase;
      if (clear_valid) begin
        clear_index <= clear_index + 9'd1;
      end
      if (clear_valid && clear_index == 9'd511) begin
        core_ready <= 1'b1;
      end
    end
  end

  // REQUEST SYNCHRONIZER
  logic request_sync;

  psfp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ACCESS STATES
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_ACCESS,
    STATE_FETCH,
    STATE_TOKEN,
    STATE_FLIGHT,
    STATE_ANSWER
  } state_e;

  state_e state;
  logic   start;

  assign start = (state == STATE_IDLE) & request_sync & core_ready;

  // COMMAND
  // The held request fields are sampled once, after the synchronized request
  // is seen, and everything else works from this copy.
  logic        command_clk;
  logic        command_write;
  logic [15:2] command_addr;
  logic [31:0] command_wdata;

  psfp_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= request_write;
    command_addr  <= request_addr;
    command_wdata <= request_wdata;
  end

  // ADDRESS DECODE
  logic       is_register;
  logic       is_way;
  logic       is_filter;
  logic       is_meter_cfg;
  logic       is_meter_state;
  logic       is_recovery;
  logic       is_direct;
  logic       is_token;
  logic       upper_word;
  logic [2:0] register_index;

  assign is_register    = (command_addr[15:5] == '0) & (command_addr[4:2] != 3'd7);
  assign is_way         = command_addr[15:13] == 3'b001;
  assign is_filter      = command_addr[15:13] == 3'b010;
  assign is_meter_cfg   = command_addr[15:12] == 4'b0110;
  assign is_meter_state = command_addr[15:12] == 4'b1000;
  assign is_recovery    = command_addr[15:12] == 4'b1010;
  assign is_direct      = is_way | is_filter | is_meter_cfg;
  assign is_token       = is_meter_state | is_recovery;
  assign upper_word     = command_addr[2];
  assign register_index = command_addr[4:2];

  // REGISTERS
  logic        unknown_drop;
  logic        key_inner;
  logic        gate_open;
  logic        seq_required;
  logic [15:0] hdr_discards;
  logic [11:0] cycle_ns;
  logic [19:0] tag0_fields;             // EN, LEN, TPID
  logic [19:0] tag1_fields;
  logic [31:0] register_rdata;
  logic        register_error;

  always_comb begin
    register_rdata = '0;
    unique case (register_index)
      3'd0:    register_rdata = BLOCK_ID;
      3'd1:    register_rdata = {28'd0, seq_required, gate_open, key_inner, unknown_drop};
      3'd2:    register_rdata = {16'd0, hdr_discards};
      3'd3:    register_rdata = {20'd0, cycle_ns};
      3'd4:    register_rdata = {19'd0, rec_timeout};
      3'd5:    register_rdata = tag0;
      3'd6:    register_rdata = tag1;
      default: register_rdata = '0;
    endcase
  end

  assign register_error = command_write & (register_index == 3'd0 || register_index == 3'd2);

  assign ctrl_unknown_drop = unknown_drop;
  assign ctrl_key_inner    = key_inner;
  assign ctrl_gate_open    = gate_open;
  assign ctrl_seq_required = seq_required;
  assign tag0              = {tag0_fields[19], 12'd0, tag0_fields[18:0]};
  assign tag1              = {tag1_fields[19], 12'd0, tag1_fields[18:0]};

  // DECODE OUTCOMES
  logic decode;
  logic is_table;
  logic lower_write;
  logic upper_write;
  logic upper_read;
  logic staged_valid;
  logic write_register;
  logic stage_lower;
  logic decode_error;
  logic decode_answer;

  assign decode      = (state == STATE_DECODE) & request_sync;
  assign is_table    = is_direct | is_token;
  assign lower_write = command_write & ~upper_word;
  assign upper_write = command_write & upper_word;
  assign upper_read  = ~command_write & upper_word;

  assign write_register = decode & is_register & command_write & ~register_error;
  assign stage_lower    = decode & is_table & lower_write;

  assign decode_error = ~(is_register | is_table) | (is_register & register_error) | (is_table & upper_write & ~staged_valid);

  // Errors, registers, staging writes and upper-word reads are answered at once.
  assign decode_answer = decode_error | is_register | lower_write | upper_read;

  // Configuration registers load through their own clock gates.
  logic control_load;
  logic cycle_load;
  logic timeout_load;
  logic tag0_load;
  logic tag1_load;
  logic cycle_clk;
  logic timeout_clk;
  logic tag0_clk;
  logic tag1_clk;

  assign control_load = write_register & (register_index == 3'd1);
  assign cycle_load   = write_register & (register_index == 3'd3);
  assign timeout_load = write_register & (register_index == 3'd4);
  assign tag0_load    = write_register & (register_index == 3'd5);
  assign tag1_load    = write_register & (register_index == 3'd6);

  psfp_clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (cycle_load),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  psfp_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (timeout_load),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  psfp_clock_gate u_tag0_gate (
    .clk         (clk),
    .enable      (tag0_load),
    .test_enable (scan_en),
    .gated_clk   (tag0_clk)
  );

  psfp_clock_gate u_tag1_gate (
    .clk         (clk),
    .enable      (tag1_load),
    .test_enable (scan_en),
    .gated_clk   (tag1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unknown_drop <= 1'b0;
      key_inner    <= 1'b0;
      gate_open    <= 1'b0;
      seq_required <= 1'b0;
    end else if (control_load) begin
      unknown_drop <= command_wdata[0];
      key_inner    <= command_wdata[1];
      gate_open    <= command_wdata[2];
      seq_required <= command_wdata[3];
    end
  end

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_ns <= 12'h8B2;
    end else begin
      cycle_ns <= command_wdata[11:0];
    end
  end

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_timeout <= 13'h600;
    end else begin
      rec_timeout <= command_wdata[12:0];
    end
  end

  always_ff @(posedge tag0_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0_fields <= '0;
    end else begin
      tag0_fields <= {command_wdata[31], command_wdata[18:0]};
    end
  end

  always_ff @(posedge tag1_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_fields <= '0;
    end else begin
      tag1_fields <= {command_wdata[31], command_wdata[18:0]};
    end
  end

  // HEADER DISCARD COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_discards <= '0;
    end else if (hdr_discard && hdr_discards != 16'hFFFF) begin
      hdr_discards <= hdr_discards + 16'd1;
    end
  end

  // WRITE STAGING
  // Only the lower word is kept: an upper-word write supplies the rest from
  // the command, which is stable until the entry is written.
  logic        staging_clk;
  logic [31:0] write_staging;

  psfp_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (stage_lower),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    write_staging <= command_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (stage_lower) begin
      staged_valid <= 1'b1;
    end
  end

  // DIRECT TABLE ACCESS
  // Ways are addressed in odd cycles and the filter and meter configuration
  // in even cycles, the phases in which frames leave their ports free.
  logic       phase_free;
  logic       issue;
  logic       access_valid;
  logic [1:0] fetch_count;
  logic       fetch_done;
  logic       fetch_read;

  assign phase_free = is_way ? ~slot_phase : slot_phase;
  assign issue      = (state == STATE_ACCESS) & request_sync & phase_free;
  assign fetch_done = (state == STATE_FETCH) & (command_write | fetch_count == 2'd2);
  assign fetch_read = fetch_done & ~command_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count <= '0;
    end else if (state == STATE_FETCH) begin
      fetch_count <= fetch_count + 2'd1;
    end else begin
      fetch_count <= '0;
    end
  end

  always_comb begin
    access          = '0;
    access.valid    = access_valid;
    access.write    = command_write;
    access.table_id = is_way ? TABLE_WAY : (is_filter ? TABLE_FILTER : TABLE_METER_CFG);
    access.index    = command_addr[12:3];
    access.wdata    = {command_wdata, write_staging};
  end

  // The capture register of the accessed macro holds the entry two cycles
  // after the address cycle, and only for that cycle.
  logic [63:0] direct_rdata;

  always_comb begin
    if (is_way) begin
      direct_rdata = way_access_rdata;
    end else if (is_filter) begin
      direct_rdata = filter_access_rdata;
    end else begin
      direct_rdata = meter_cfg_access_rdata;
    end
  end

  // TOKENS
  logic chk_idle;
  logic insert_access;
  logic insert_sweep;
  logic [8:0] sweep_pointer;
  logic token_done;
  logic token_read;
  logic [63:0] token_rdata;

  assign chk_idle      = slot_phase & (chk.work == WORK_IDLE) & core_ready;
  assign insert_access = chk_idle & (state == STATE_TOKEN) & request_sync;
  assign insert_sweep  = chk_idle & (state != STATE_TOKEN);
  assign token_done    = (state == STATE_FLIGHT) & (command_addr[13] ? recovery_token_done : meter_token_done);
  assign token_read    = token_done & ~command_write;
  assign token_rdata   = command_addr[13] ? recovery_token_rdata : meter_token_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pointer <= '0;
    end else if (insert_sweep) begin
      sweep_pointer <= sweep_pointer + 9'd1;
    end
  end

  // Frames pass unchanged. Token fields go out in every cycle because frames
  // never read index, state_table or wdata.
  always_comb begin
    work             = chk;
    work.state_table = command_addr[13];
    work.index       = (state == STATE_TOKEN) ? command_addr[11:3] : sweep_pointer;
    work.wdata       = {command_wdata, write_staging};
    if (insert_access) begin
      work.work = command_write ? WORK_WRITE : WORK_READ;
    end else if (insert_sweep) begin
      work.work = WORK_SWEEP;
    end
  end

  // ACCESS STATE MACHINE
  logic cancelled;
  logic finish;
  logic finish_answer;

  assign finish        = fetch_done | token_done;
  assign finish_answer = finish & request_sync & ~cancelled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      acknowledge <= 1'b0;
      cancelled   <= 1'b0;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
          end else if (decode_answer) begin
            state       <= STATE_ANSWER;
            acknowledge <= 1'b1;
          end else if (is_direct) begin
            state <= STATE_ACCESS;
          end else begin
            state <= STATE_TOKEN;
          end
        end
        STATE_ACCESS: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
          end else if (issue) begin
            state <= STATE_FETCH;
          end
        end
        STATE_TOKEN: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
          end else if (insert_access) begin
            state <= STATE_FLIGHT;
          end
        end
        STATE_FETCH, STATE_FLIGHT: begin
          if (!request_sync) begin
            cancelled <= 1'b1;
          end
          if (finish_answer) begin
            state       <= STATE_ANSWER;
            acknowledge <= 1'b1;
          end else if (finish) begin
            state     <= STATE_IDLE;
            cancelled <= 1'b0;
          end
        end
        STATE_ANSWER: begin
          if (!request_sync) begin
            state       <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // RESPONSE
  logic        read_staging_load;
  logic        read_staging_clk;
  logic [31:0] read_staging;
  logic        response_load;
  logic        response_clk;
  logic [31:0] response_next;

  assign response_load = (decode & decode_answer) | finish_answer | fetch_read | token_read;

  always_comb begin
    if (fetch_read) begin
      response_next = direct_rdata[31:0];
    end else if (token_read) begin
      response_next = token_rdata[31:0];
    end else if (is_register) begin
      response_next = register_rdata;
    end else begin
      response_next = read_staging;
    end
  end

  psfp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= response_next;
    response_error <= (state == STATE_DECODE) & decode_error;
  end

  // READ STAGING
  // Bits 31:0 of a fetched entry go straight to the response, so only the
  // upper word is kept for the following upper-word read.
  assign read_staging_load = fetch_read | token_read;

  psfp_clock_gate u_read_staging_gate (
    .clk         (clk),
    .enable      (read_staging_load),
    .test_enable (scan_en),
    .gated_clk   (read_staging_clk)
  );

  always_ff @(posedge read_staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_staging <= '0;
    end else if (fetch_read) begin
      read_staging <= direct_rdata[63:32];
    end else begin
      read_staging <= token_rdata[63:32];
    end
  end

  // LOCAL TIME
  // 32 bits of ns and 8 fraction bits. A launch loads it unless its timestamp
  // lies 0 to 2^20 ns behind, the reorder allowed between ports, so a local
  // time that ran ahead of the arrival times is pulled back by the next
  // header. The first launch after reset loads it in any case.
  localparam int REORDER_BITS = 20;

  logic [39:0] local_time;
  logic [31:0] launch_lead;
  logic        launch_in_window;
  logic        time_loaded;

  assign launch_lead = local_time[39:8] - launch_timestamp;
  assign launch_in_window = launch_lead[31:REORDER_BITS] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_time  <= '0;
      time_loaded <= 1'b0;
    end else if (launch_valid && (!launch_in_window || !time_loaded)) begin
      local_time  <= {launch_timestamp, 8'd0};
      time_loaded <= 1'b1;
    end else begin
      local_time <= local_time + {28'd0, cycle_ns};
    end
  end

  assign now = local_time[39:8];

  // ELAPSED TIME
  // 30 bits of ns and 8 fraction bits, counted from the release of rst_n by
  // CYCLE_NS every cycle. No header loads it, so it never moves back.
  // Recovery stamps and times out against bits 29:16.
  logic [37:0] elapsed_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed_time <= '0;
    end else begin
      elapsed_time <= elapsed_time + {26'd0, cycle_ns};
    end
  end

  assign elapsed_coarse = elapsed_time[37:24];

  // ASSERTIONS
  // Each assertion waits for the first reset, because a four-state simulation
  // that starts out of reset runs on unknown state until then. The flag stays
  // unknown until the cover's action sets it. A two-state simulator starts it
  // at a value and runs the assertions from the start.
  logic reset_seen;

  cover property (@(posedge clk) !rst_n) reset_seen = 1'b1;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    access.valid && access.table_id == TABLE_WAY |-> slot_phase);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    access.valid && access.table_id != TABLE_WAY |-> !slot_phase);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    chk.work != WORK_IDLE |-> slot_phase);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    insert_access || insert_sweep |-> chk.work == WORK_IDLE);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    $rose(acknowledge) |-> $past(request_sync));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(reset_seen))
    clear_valid |-> !core_ready);

endmodule
