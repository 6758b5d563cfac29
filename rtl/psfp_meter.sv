// Two-rate three-colour flow meters with their configuration and state tables.
module psfp_meter
  import psfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CHECK STAGE, L+7
  input  work_t       work,
  input  logic [31:0] now,

  // TABLE ACCESS AND CLEARING
  input  access_t     access,
  input  logic        clear_valid,
  input  logic [8:0]  clear_index,
  output logic [63:0] access_rdata,

  // VER, L+12
  output colour_e     colour,
  output logic        drop_yellow,
  output logic        meter_pass,
  output logic        token_done,
  output logic [63:0] token_rdata
);

  typedef struct packed {
    logic [1:0]  reserved;
    logic        drop_yellow;
    logic        coupling;
    logic [8:0]  ebs;
    logic [8:0]  cbs;
    logic [20:0] eir;
    logic [20:0] cir;
  } config_t;

  typedef struct packed {
    logic        reserved;
    logic        full;
    logic [14:0] excess;
    logic [14:0] committed;
    logic [31:0] last;
  } state_t;

  typedef enum logic [1:0] {
    OP_FRAME = 2'd0,
    OP_READ  = 2'd1,
    OP_WRITE = 2'd2,
    OP_SWEEP = 2'd3
  } op_e;

  typedef logic [52:0] row_t;

  typedef struct packed {
    row_t sum;
    row_t carry;
  } carry_save_t;

  typedef struct packed {
    logic [32:0] sum;
    logic [32:0] carry;
    logic        now_carry;
    logic        then_carry;
  } refill_parts_t;

  localparam state_t CLEARED = '{reserved: 1'b0, full: 1'b1, excess: '0, committed: '0, last: '0};

  // CARRY-SAVE ARITHMETIC
  // A rate times a time as two rows modulo 2^53, by radix-4 Booth digits of
  // the rate and a tree of full adders. Each partial product carries its
  // sign as an inverted top bit, and one constant row settles the signs.
  function automatic carry_save_t product(input logic [20:0] rate_value, input logic [31:0] time_value);
    row_t        rows [13];
    row_t        a;
    row_t        b;
    row_t        c;
    row_t        signs;
    row_t        constant;
    logic [22:0] digits;
    logic [32:0] single;
    logic [32:0] double;
    logic [32:0] part;
    logic        one;
    logic        two;
    logic        negative;
    int          count;
    int          kept;
    carry_save_t result;
    digits   = {1'b0, rate_value, 1'b0};
    single   = {1'b0, time_value};
    double   = {time_value, 1'b0};
    signs    = '0;
    constant = '0;
    for (int j = 0; j < 11; j++) begin
      one      = digits[2 * j + 1] ^ digits[2 * j];
      two      = (digits[2 * j + 2] & ~digits[2 * j + 1] & ~digits[2 * j]) | (~digits[2 * j + 2] & digits[2 * j + 1] & digits[2 * j]);
      negative = digits[2 * j + 2];
      part     = ((one ? single : 33'd0) | (two ? double : 33'd0)) ^ {33{negative}};
      rows[j]  = row_t'({~negative, part}) << (2 * j);
      signs[2 * j] = negative;
      constant = constant - (row_t'(1) << (33 + 2 * j));
    end
    rows[11] = signs;
    rows[12] = constant;
    count = 13;
    while (count > 2) begin
      kept = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        a              = rows[i];
        b              = rows[i + 1];
        c              = rows[i + 2];
        rows[kept]     = a ^ b ^ c;
        rows[kept + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        kept           = kept + 2;
      end
      for (int i = count - (count % 3); i < count; i++) begin
        rows[kept] = rows[i];
        kept       = kept + 1;
      end
      count = kept;
    end
    result.sum   = rows[0];
    result.carry = rows[1];
    return result;
  endfunction

  // floor(now / 2^20) - floor(then / 2^20) modulo 2^33 as two rows, and the
  // carries out of the fraction bits, which UPD2 adds back. The rows of a
  // product may wrap at 2^53, which modulo 2^33 above the fraction is exact.
  function automatic refill_parts_t refill_parts(input carry_save_t now_value, input carry_save_t then_value);
    logic [32:0]   a;
    logic [32:0]   b;
    logic [32:0]   c;
    logic [32:0]   d;
    logic [32:0]   sum;
    logic [32:0]   carry;
    logic [20:0]   now_fraction;
    logic [20:0]   then_fraction;
    refill_parts_t result;
    a             = now_value.sum[52:20];
    b             = now_value.carry[52:20];
    c             = ~then_value.sum[52:20];
    d             = ~then_value.carry[52:20];
    sum           = a ^ b ^ c;
    carry         = ((a & b) | (a & c) | (b & c)) << 1;
    result.sum    = sum ^ carry ^ d;
    result.carry  = ((sum & carry) | (sum & d) | (carry & d)) << 1;
    now_fraction  = {1'b0, now_value.sum[19:0]} + {1'b0, now_value.carry[19:0]};
    then_fraction = {1'b0, then_value.sum[19:0]} + {1'b0, then_value.carry[19:0]};
    result.now_carry  = now_fraction[20];
    result.then_carry = then_fraction[20];
    return result;
  endfunction

  // The sum of two refills modulo 2^18 from their parts and wraps, by full
  // adders and one carry chain at the end.
  function automatic logic [17:0] refill_pair(input refill_parts_t first, input refill_parts_t second,
                                              input logic [17:0] first_wrap, input logic [17:0] second_wrap);
    logic [17:0] rows [7];
    logic [17:0] a;
    logic [17:0] b;
    logic [17:0] c;
    int          count;
    int          kept;
    rows[0] = first.sum[17:0];
    rows[1] = first.carry[17:0];
    rows[2] = second.sum[17:0];
    rows[3] = second.carry[17:0];
    rows[4] = first_wrap;
    rows[5] = second_wrap;
    rows[6] = 18'(first.now_carry) + 18'(second.now_carry) - 18'(first.then_carry) - 18'(second.then_carry) + 18'd4;
    count = 7;
    while (count > 2) begin
      kept = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        a              = rows[i];
        b              = rows[i + 1];
        c              = rows[i + 2];
        rows[kept]     = a ^ b ^ c;
        rows[kept + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        kept           = kept + 2;
      end
      for (int i = count - (count % 3); i < count; i++) begin
        rows[kept] = rows[i];
        kept       = kept + 1;
      end
      count = kept;
    end
    return rows[0] + rows[1];
  endfunction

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

  assign chk_frame = phase & (work.work == WORK_FRAME) & work.meter_en;
  assign chk_read  = phase & (work.work == WORK_READ) & ~work.state_table;
  assign chk_write = phase & (work.work == WORK_WRITE) & ~work.state_table;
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

  assign chk_handle = (work.work == WORK_FRAME) ? work.meter : work.index;

  // A frame that the filter or gate checks dropped is updated like any other
  // but writes nothing back, so it is no forwarding source either. Its reason
  // arrives late in CHK and only goes into registers.
  assign chk_kept = (work.work != WORK_FRAME) | (work.reason == REASON_NONE);

  // The ops one and two slots ahead sit in UPD1 and UPD3 now, so the
  // forwarding selects for this op are settled here and registered.
  assign chk_near = mrd_valid & mrd_kept & (mrd_handle == chk_handle);
  assign chk_far  = upd_valid & upd_kept & (upd_handle == chk_handle);

  // METER CONFIGURATION TABLE
  // Frames read it at the end of CHK, accesses come in phase 0 cycles.
  logic        config_access;
  logic        config_enable;
  logic        config_write;
  logic [8:0]  config_address;
  logic [63:0] config_wdata;
  logic [63:0] config_rdata;
  logic        config_read_done;
  logic        config_capture_clk;
  config_t     config_held;

  assign config_access = access.valid & (access.table_id == TABLE_METER_CFG);
  assign config_enable = chk_frame | config_access | clear_valid;
  assign config_write  = clear_valid | (config_access & access.write);
  assign config_wdata  = clear_valid ? 64'd0 : access.wdata;

  always_comb begin
    if (clear_valid) begin
      config_address = clear_index;
    end else if (phase) begin
      config_address = work.meter;
    end else begin
      config_address = access.index[8:0];
    end
  end

  psfp_sram_512x64 u_config_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (config_enable),
    .write   (config_write),
    .addr    (config_address),
    .wdata   (config_wdata),
    .rdata   (config_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_read_done <= 1'b0;
    end else begin
      config_read_done <= (chk_frame | (config_access & ~access.write)) & ~clear_valid;
    end
  end

  psfp_clock_gate u_config_capture_gate (
    .clk         (clk),
    .enable      (config_read_done),
    .test_enable (scan_en),
    .gated_clk   (config_capture_clk)
  );

  always_ff @(posedge config_capture_clk) begin
    config_held <= config_rdata;
  end

  assign access_rdata = config_held;

  // METER STATE TABLE
  // Read at the end of CHK (phase 1), written back from VER at the end of a
  // phase 0 cycle, so the two never meet.
  logic        state_read;
  logic        state_writeback;
  logic        state_enable;
  logic        state_write;
  logic [8:0]  state_address;
  logic [63:0] state_wdata;
  logic [63:0] state_rdata;
  logic        state_read_done;
  logic        state_capture_clk;
  state_t      state_held;

  logic        ver_valid;
  op_e         ver_op;
  logic [8:0]  ver_handle;
  state_t      ver_entry;
  logic        ver_store;

  // A sweep that marks nothing full would write back the entry the table
  // already holds, so it is written back only when it sets FULL.
  assign state_read      = chk_frame | chk_read | chk_sweep;
  assign state_writeback = ~phase & ver_valid & (ver_op != OP_READ) & ver_store;
  assign state_enable    = state_read | state_writeback | clear_valid;
  assign state_write     = state_writeback | clear_valid;
  assign state_wdata     = clear_valid ? CLEARED : ver_entry;

  always_comb begin
    if (clear_valid) begin
      state_address = clear_index;
    end else if (phase) begin
      state_address = chk_handle;
    end else begin
      state_address = ver_handle;
    end
  end

  psfp_sram_512x64 u_state_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (state_enable),
    .write   (state_write),
    .addr    (state_address),
    .wdata   (state_wdata),
    .rdata   (state_rdata)
  );

  // The capture stays loaded through UPD1 and UPD2, because the macro holds
  // its read word across the write-back edge in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read_done <= 1'b0;
    end else begin
      state_read_done <= state_read & ~clear_valid;
    end
  end

  psfp_clock_gate u_state_capture_gate (
    .clk         (clk),
    .enable      (state_read_done),
    .test_enable (scan_en),
    .gated_clk   (state_capture_clk)
  );

  always_ff @(posedge state_capture_clk) begin
    state_held <= state_rdata;
  end

  // TOKEN WRITE DATA
  // APB has one transfer at a time, so one register holds it until VER.
  logic   write_data_clk;
  state_t write_data;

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
  logic [31:0] mrd_time;
  logic [13:0] mrd_length;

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
    mrd_time   <= work.timestamp;
    mrd_length <= work.length;
  end

  // REFERENCE FROM OLDER OPS
  // In MRD the op one slot ahead is in UPD2 and the one two slots ahead in
  // VER. Their LAST and FULL are selected here and registered, so UPD1 only
  // chooses between this register and the capture.
  logic [31:0] upd_last;
  logic        next_full;
  logic        ref_clk;
  logic        ref_forwarded;
  logic [31:0] ref_last;
  logic        ref_full;

  psfp_clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (~phase & mrd_valid),
    .test_enable (scan_en),
    .gated_clk   (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_forwarded <= mrd_near | mrd_far;
    ref_last      <= mrd_near ? upd_last : ver_entry.last;
    ref_full      <= mrd_near ? next_full : ver_entry.full;
  end

  // UPD1: REFERENCE TIME AND REFILL PRODUCTS
  // The refill is floor(CIR * t / 2^20) - floor(CIR * LAST / 2^20), plus
  // CIR * 2^12 when t wrapped past 2^32. This equals the floor of
  // (f + CIR * d) / 2^20 and keeps the subtraction out of the products.
  // The products stay in carry-save form until UPD2.
  config_t       rate;
  logic [31:0]   last_reference;
  logic          full_reference;
  logic [32:0]   elapsed;
  logic          elapsed_positive;
  logic          elapsed_long;
  carry_save_t   committed_now;
  carry_save_t   committed_then;
  carry_save_t   excess_now;
  carry_save_t   excess_then;
  refill_parts_t committed_parts;
  refill_parts_t excess_parts;
  logic [31:0]   next_last;

  assign rate           = config_held;
  assign last_reference = ref_forwarded ? ref_last : state_held.last;
  assign full_reference = ref_forwarded ? ref_full : state_held.full;

  assign elapsed          = {1'b0, mrd_time} - {1'b0, last_reference};
  assign elapsed_positive = ~elapsed[31] & (elapsed[30:0] != 31'd0);
  assign elapsed_long     = ~elapsed[31] & elapsed[30];

  assign committed_now   = product(rate.cir, mrd_time);
  assign committed_then  = product(rate.cir, last_reference);
  assign excess_now      = product(rate.eir, mrd_time);
  assign excess_then     = product(rate.eir, last_reference);
  assign committed_parts = refill_parts(committed_now, committed_then);
  assign excess_parts    = refill_parts(excess_now, excess_then);

  always_comb begin
    next_last = last_reference;
    if (mrd_op == OP_WRITE) begin
      next_last = write_data.last;
    end else if ((mrd_op == OP_FRAME) & (full_reference | elapsed_positive)) begin
      next_last = mrd_time;
    end
  end

  // UPD REGISTERS
  // Loaded at the end of UPD1 and held through UPD2 and UPD3.
  logic        upd_clk;
  op_e         upd_op;
  logic        upd_near;
  logic        upd_far;
  logic        upd_full_reference;
  logic [31:0] upd_last_reference;
  logic        upd_start_full;
  logic        upd_refill;
  logic        upd_wrapped;
  logic [13:0] upd_length;
  logic [20:0] upd_cir;
  logic [20:0] upd_eir;
  logic [14:0] upd_cbs;
  logic [14:0] upd_ebs;
  logic        upd_coupling;
  logic        upd_drop_yellow;
  refill_parts_t upd_committed_parts;
  refill_parts_t upd_excess_parts;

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
    upd_op             <= mrd_op;
    upd_handle         <= mrd_handle;
    upd_kept           <= mrd_kept;
    upd_near           <= mrd_near;
    upd_far            <= mrd_far;
    upd_last           <= next_last;
    upd_last_reference <= last_reference;
    upd_full_reference <= full_reference;
    upd_start_full     <= full_reference | elapsed_long;
    upd_refill         <= elapsed_positive & ~elapsed_long & ~full_reference;
    upd_wrapped        <= elapsed[32];
    upd_length         <= mrd_length;
    upd_cir            <= rate.cir;
    upd_eir            <= rate.eir;
    upd_cbs            <= {rate.cbs, 6'd0};
    upd_ebs            <= {rate.ebs, 6'd0};
    upd_coupling       <= rate.coupling;
    upd_drop_yellow    <= rate.drop_yellow;
    upd_committed_parts <= committed_parts;
    upd_excess_parts    <= excess_parts;
  end

  // UPD2: REFILL AND LOOP INPUTS
  // The refills are finished here, away from the loop. The buckets come
  // from the op in VER, else from the one two slots ahead, else the capture.
  logic [14:0] far_committed;
  logic [14:0] far_excess;
  logic        far_reserved;

  logic [32:0] committed_wrap;
  logic [32:0] excess_wrap;
  logic [32:0] committed_total;
  logic [32:0] excess_total;
  logic [17:0] both_total;
  logic        committed_saturated;
  logic        excess_saturated;
  logic [15:0] committed_refill;
  logic [15:0] excess_refill;
  logic [16:0] both_refill;
  logic [31:0] age;
  logic [14:0] committed_in;
  logic [14:0] excess_in;
  logic        reserved_in;

  assign committed_wrap  = upd_wrapped ? {upd_cir, 12'd0} : 33'd0;
  assign excess_wrap     = upd_wrapped ? {upd_eir, 12'd0} : 33'd0;
  assign committed_total = upd_committed_parts.sum + upd_committed_parts.carry + committed_wrap
                         + 33'(upd_committed_parts.now_carry) - 33'(upd_committed_parts.then_carry) + 33'd2;
  assign excess_total    = upd_excess_parts.sum + upd_excess_parts.carry + excess_wrap
                         + 33'(upd_excess_parts.now_carry) - 33'(upd_excess_parts.then_carry) + 33'd2;

  // The coupled refill is summed from the parts of both products, because a
  // sum of the saturated refills would put a second carry chain behind the
  // first in this meter update stage.
  assign both_total = refill_pair(upd_committed_parts, upd_excess_parts, committed_wrap[17:0], excess_wrap[17:0]);

  assign committed_saturated = committed_total[32:16] != 17'd0;
  assign excess_saturated    = excess_total[32:16] != 17'd0;

  // Refills saturate at 16 bits. Any refill that large fills both buckets
  // even through the coupling, so the result is exact. For the same reason
  // the coupled refill is held at 0x1FFFF when either one saturates.
  always_comb begin
    committed_refill = 16'd0;
    excess_refill    = 16'd0;
    both_refill      = 17'd0;
    if (upd_refill) begin
      committed_refill = committed_saturated ? 16'hFFFF : committed_total[15:0];
      excess_refill    = excess_saturated ? 16'hFFFF : excess_total[15:0];
      both_refill      = (committed_saturated | excess_saturated) ? 17'h1FFFF : both_total[16:0];
    end
  end

  // The sweep marks a meter full when LAST lies 2^30 to 2^31 ns back.
  assign age = now - upd_last_reference;

  always_comb begin
    unique case (upd_op)
      OP_FRAME: next_full = 1'b0;
      OP_WRITE: next_full = write_data.full;
      OP_SWEEP: next_full = upd_full_reference | (~age[31] & age[30]);
      default:  next_full = upd_full_reference;
    endcase
  end

  always_comb begin
    if (upd_near) begin
      committed_in = ver_entry.committed;
      excess_in    = ver_entry.excess;
      reserved_in  = ver_entry.reserved;
    end else if (upd_far) begin
      committed_in = far_committed;
      excess_in    = far_excess;
      reserved_in  = far_reserved;
    end else begin
      committed_in = state_held.committed;
      excess_in    = state_held.excess;
      reserved_in  = state_held.reserved;
    end
  end

  // MID REGISTERS
  // Loaded at the end of UPD2, the middle of the loop. The two buckets are
  // summed here, in the loop's first cycle, which takes an operand off the
  // coupled sums of UPD3 in this meter update stage.
  logic        mid_clk;
  logic [14:0] mid_committed;
  logic [14:0] mid_excess;
  logic [15:0] mid_buckets;
  logic [15:0] mid_committed_refill;
  logic [15:0] mid_excess_refill;
  logic [16:0] mid_both_refill;
  logic [16:0] mid_both_sizes;
  logic [16:0] mid_committed_length;
  logic        mid_full;
  logic        mid_reserved;

  psfp_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (~phase & upd_valid),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_committed        <= committed_in;
    mid_excess           <= excess_in;
    mid_buckets          <= {1'b0, committed_in} + {1'b0, excess_in};
    mid_committed_refill <= committed_refill;
    mid_excess_refill    <= excess_refill;
    mid_both_refill      <= both_refill;
    mid_both_sizes       <= {2'd0, upd_cbs} + {2'd0, upd_ebs};
    mid_committed_length <= {2'd0, upd_cbs} + {3'd0, upd_length};
    mid_full             <= next_full;
    mid_reserved         <= reserved_in;
  end

  // UPD3: BUCKETS AND COLOUR
  // Every candidate is a bucket plus terms known before the loop, so all
  // sums are formed side by side and the signs choose among them. The sums
  // of those terms are taken in UPD2.
  logic signed [19:0] committed_in_wide;
  logic signed [19:0] excess_in_wide;
  logic signed [19:0] buckets_wide;
  logic signed [19:0] committed_refill_wide;
  logic signed [19:0] excess_refill_wide;
  logic signed [19:0] both_refill_wide;
  logic signed [19:0] both_sizes_wide;
  logic signed [19:0] committed_length_wide;
  logic signed [19:0] cbs_wide;
  logic signed [19:0] ebs_wide;
  logic signed [19:0] length_wide;
  logic signed [19:0] committed_sum;
  logic signed [19:0] committed_over;
  logic signed [19:0] committed_left;
  logic signed [19:0] coupled_sum;
  logic signed [19:0] coupled_over;
  logic signed [19:0] coupled_left;
  logic signed [19:0] excess_sum;
  logic signed [19:0] excess_over;
  logic signed [19:0] excess_left;
  logic signed [19:0] cbs_left;
  logic signed [19:0] ebs_left;
  logic               committed_clamp;
  logic               coupled;
  logic               excess_clamp;
  logic [14:0]        committed_level;
  logic [14:0]        excess_level;
  logic               committed_fits;
  logic               excess_fits;
  logic [14:0]        committed_after;
  logic [14:0]        excess_after;
  logic               green;
  logic               yellow;
  state_t             next_entry;
  colour_e            next_colour;
  logic               next_pass;

  assign committed_in_wide     = 20'(mid_committed);
  assign excess_in_wide        = 20'(mid_excess);
  assign committed_refill_wide = 20'(mid_committed_refill);
  assign excess_refill_wide    = 20'(mid_excess_refill);
  assign buckets_wide          = 20'(mid_buckets);
  assign both_refill_wide      = 20'(mid_both_refill);
  assign both_sizes_wide       = 20'(mid_both_sizes);
  assign committed_length_wide = 20'(mid_committed_length);
  assign cbs_wide              = 20'(upd_cbs);
  assign ebs_wide              = 20'(upd_ebs);
  assign length_wide           = 20'(upd_length);

  assign committed_sum  = committed_in_wide + committed_refill_wide;
  assign committed_over = committed_in_wide + committed_refill_wide - cbs_wide;
  assign committed_left = committed_in_wide + committed_refill_wide - length_wide;
  assign coupled_sum    = buckets_wide + both_refill_wide - cbs_wide;
  assign coupled_over   = buckets_wide + both_refill_wide - both_sizes_wide;
  assign coupled_left   = buckets_wide + both_refill_wide - committed_length_wide;
  assign excess_sum     = excess_in_wide + excess_refill_wide;
  assign excess_over    = excess_in_wide + excess_refill_wide - ebs_wide;
  assign excess_left    = excess_in_wide + excess_refill_wide - length_wide;
  assign cbs_left       = cbs_wide - length_wide;
  assign ebs_left       = ebs_wide - length_wide;

  assign committed_clamp = upd_start_full | (committed_over >= 0);
  assign coupled         = ~upd_start_full & upd_coupling & (committed_over >= 0);

  always_comb begin
    if (committed_clamp) begin
      committed_level = upd_cbs;
      committed_fits  = cbs_left >= 0;
      committed_after = cbs_left[14:0];
    end else begin
      committed_level = committed_sum[14:0];
      committed_fits  = committed_left >= 0;
      committed_after = committed_left[14:0];
    end
  end

  always_comb begin
    if (coupled) begin
      excess_clamp = coupled_over >= 0;
      excess_level = coupled_sum[14:0];
      excess_fits  = coupled_left >= 0;
      excess_after = coupled_left[14:0];
    end else begin
      excess_clamp = upd_start_full | (excess_over >= 0);
      excess_level = excess_sum[14:0];
      excess_fits  = excess_left >= 0;
      excess_after = excess_left[14:0];
    end
    if (excess_clamp) begin
      excess_level = upd_ebs;
      excess_fits  = ebs_left >= 0;
      excess_after = ebs_left[14:0];
    end
  end

  assign green  = committed_fits;
  assign yellow = ~committed_fits & excess_fits;

  always_comb begin
    next_entry.reserved  = mid_reserved;
    next_entry.full      = mid_full;
    next_entry.last      = upd_last;
    next_entry.committed = mid_committed;
    next_entry.excess    = mid_excess;
    next_colour          = COLOUR_GREEN;
    next_pass            = 1'b1;
    unique case (upd_op)
      OP_FRAME: begin
        next_entry.committed = committed_level;
        next_entry.excess    = excess_level;
        if (green) begin
          next_entry.committed = committed_after;
        end else if (yellow) begin
          next_entry.excess = excess_after;
          next_colour       = COLOUR_YELLOW;
          next_pass         = ~upd_drop_yellow;
        end else begin
          next_colour = COLOUR_RED;
          next_pass   = 1'b0;
        end
      end
      OP_WRITE: begin
        next_entry = write_data;
      end
      default: begin
      end
    endcase
  end

  // VER REGISTERS
  // Loaded at the end of UPD3 and held through VER and the cycle after.
  logic    ver_clk;
  logic    ver_frame;
  logic    ver_drop_yellow;
  colour_e ver_colour;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ver_valid  <= 1'b0;
      meter_pass <= 1'b1;
    end else if (phase) begin
      ver_valid  <= upd_valid;
      meter_pass <= ~upd_valid | next_pass;
    end
  end

  psfp_clock_gate u_ver_gate (
    .clk         (clk),
    .enable      (phase & upd_valid),
    .test_enable (scan_en),
    .gated_clk   (ver_clk)
  );

  always_ff @(posedge ver_clk) begin
    ver_op          <= upd_op;
    ver_handle      <= upd_handle;
    ver_entry       <= next_entry;
    ver_frame       <= upd_op == OP_FRAME;
    ver_store       <= upd_kept & ((upd_op != OP_SWEEP) | (mid_full & ~upd_full_reference));
    ver_drop_yellow <= upd_drop_yellow;
    ver_colour      <= next_colour;
  end

  assign colour      = (~phase & ver_valid & ver_frame) ? ver_colour : COLOUR_GREEN;
  assign drop_yellow = ~phase & ver_valid & ver_frame & ver_drop_yellow;
  assign token_done  = ~phase & ver_valid & ((ver_op == OP_READ) | (ver_op == OP_WRITE));
  assign token_rdata = ver_entry;

  // FAR REGISTERS
  // The entry two slots back, for UPD2 after its write-back edge.
  logic far_clk;

  psfp_clock_gate u_far_gate (
    .clk         (clk),
    .enable      (phase & ver_valid),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge far_clk) begin
    far_committed <= ver_entry.committed;
    far_excess    <= ver_entry.excess;
    far_reserved  <= ver_entry.reserved;
  end

endmodule
