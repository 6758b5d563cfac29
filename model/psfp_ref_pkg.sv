// Reference model of the stream filter, meters and sequence recovery.
package psfp_ref_pkg;

  // DROP REASONS
  localparam bit [3:0] REASON_NONE         = 4'd0;
  localparam bit [3:0] REASON_MALFORMED    = 4'd1;
  localparam bit [3:0] REASON_TRUNCATED    = 4'd2;
  localparam bit [3:0] REASON_NO_STREAM    = 4'd3;
  localparam bit [3:0] REASON_OVERSIZE     = 4'd4;
  localparam bit [3:0] REASON_PORT         = 4'd5;
  localparam bit [3:0] REASON_GATE         = 4'd6;
  localparam bit [3:0] REASON_METER_RED    = 4'd7;
  localparam bit [3:0] REASON_METER_YELLOW = 4'd8;
  localparam bit [3:0] REASON_DUPLICATE    = 4'd9;
  localparam bit [3:0] REASON_ROGUE        = 4'd10;
  localparam bit [3:0] REASON_NO_SEQUENCE  = 4'd11;

  // REGISTER MAP
  localparam bit [15:0] ADDR_ID           = 16'h0000;
  localparam bit [15:0] ADDR_CTRL         = 16'h0004;
  localparam bit [15:0] ADDR_HDR_DISCARDS = 16'h0008;
  localparam bit [15:0] ADDR_CYCLE_NS     = 16'h000C;
  localparam bit [15:0] ADDR_REC_TIMEOUT  = 16'h0010;
  localparam bit [15:0] ADDR_TAG0         = 16'h0014;
  localparam bit [15:0] ADDR_TAG1         = 16'h0018;
  localparam bit [15:0] BASE_WAY          = 16'h2000;
  localparam bit [15:0] BASE_FILTER       = 16'h4000;
  localparam bit [15:0] BASE_METER_CFG    = 16'h6000;
  localparam bit [15:0] BASE_METER_STATE  = 16'h8000;
  localparam bit [15:0] BASE_RECOVERY     = 16'hA000;

  localparam bit [31:0] ID_VALUE          = 32'h5053_4650;
  localparam bit [11:0] CYCLE_NS_RESET    = 12'h8B2;
  localparam bit [12:0] REC_TIMEOUT_RESET = 13'h600;
  localparam bit [31:0] TAG_MASK          = 32'h8007_FFFF;

  localparam bit [63:0] METER_STATE_CLEAR = 64'h4000_0000_0000_0000;
  localparam bit [63:0] RECOVERY_CLEAR    = 64'h0001_0000_0000_0000;

  // TARGETS OF AN ADDRESS
  localparam int TARGET_NONE        = 0;
  localparam int TARGET_REGISTER    = 1;
  localparam int TARGET_WAY         = 2;
  localparam int TARGET_FILTER      = 3;
  localparam int TARGET_METER_CFG   = 4;
  localparam int TARGET_METER_STATE = 5;
  localparam int TARGET_RECOVERY    = 6;

  // METER COLOURS
  localparam int GREEN  = 0;
  localparam int YELLOW = 1;
  localparam int RED    = 2;

  // RECOVERY OUTCOMES
  localparam int REC_PASS      = 0;
  localparam int REC_ACCEPT    = 1;
  localparam int REC_DUPLICATE = 2;
  localparam int REC_ROGUE     = 3;

  typedef struct packed {
    bit [511:0] data;                  // byte k in bits 8k+7:8k
    bit [4:0]   port;
    bit [13:0]  length;
    bit [31:0]  timestamp;
    bit         malformed;
  } header_t;

  typedef struct packed {
    bit         truncated;
    bit [47:0]  da;
    bit         outer_valid;
    bit [2:0]   outer_pcp;
    bit [11:0]  outer_vid;
    bit         inner_valid;
    bit [11:0]  inner_vid;
    bit         seq_valid;
    bit [15:0]  seq;
    bit [15:0]  ethertype;
    bit [7:0]   ethertype_offset;
    bit [3:0]   tags;
  } parse_t;

  // What a frame reads and writes, for ordering checks
  typedef struct packed {
    bit         parsed;                // neither malformed nor truncated
    bit [59:0]  key;
    bit [31:0]  way_index;             // four 8-bit hash indices, way 0 lowest
    bit         hit;
    bit [9:0]   stream_id;
    bit         filtered;              // reached the filter checks
    bit         gate_en;
    bit [5:0]   gate;
    bit         meter_en;
    bit [8:0]   meter;
    bit         recovery_en;
    bit [8:0]   recovery;
  } touch_t;

  typedef struct packed {
    bit [63:0]  descriptor;
    bit         gate_checked;          // the gate decided or could have decided
    bit         seq_checked;           // SEQ_REQUIRED decided or could have decided
    int         colour;
    int         recovery;
    touch_t     touch;
  } result_t;

  // CRC-8 over the 60-bit key, bit 59 first
  function automatic bit [7:0] crc8(bit [59:0] key, bit [7:0] poly);
    bit [7:0] crc = 8'h00;
    for (int i = 59; i >= 0; i--) begin
      bit feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ poly;
    end
    return crc;
  endfunction

  function automatic bit [7:0] way_poly(int w);
    case (w)
      0: return 8'h07;
      1: return 8'h1D;
      2: return 8'h2F;
      default: return 8'h9B;
    endcase
  endfunction

  function automatic bit [7:0] hash_index(bit [59:0] key, int w);
    return crc8(key, way_poly(w));
  endfunction

  function automatic bit [7:0] header_byte(bit [511:0] data, int k);
    return data[8*k +: 8];
  endfunction

  function automatic bit [63:0] make_descriptor(bit [9:0] stream_id, bit hit, bit [3:0] reason,
                                                bit [2:0] priority_level, bit yellow, bit [4:0] port,
                                                bit seq_valid, bit [15:0] seq, bit [13:0] length);
    return {8'h00, length, seq, seq_valid, port, yellow, priority_level, reason, reason != REASON_NONE,
            hit, stream_id};
  endfunction

  function automatic string reason_name(bit [3:0] reason);
    case (reason)
      REASON_NONE:         return "NONE";
      REASON_MALFORMED:    return "MALFORMED";
      REASON_TRUNCATED:    return "TRUNCATED";
      REASON_NO_STREAM:    return "NO_STREAM";
      REASON_OVERSIZE:     return "OVERSIZE";
      REASON_PORT:         return "PORT";
      REASON_GATE:         return "GATE";
      REASON_METER_RED:    return "METER_RED";
      REASON_METER_YELLOW: return "METER_YELLOW";
      REASON_DUPLICATE:    return "DUPLICATE";
      REASON_ROGUE:        return "ROGUE";
      REASON_NO_SEQUENCE:  return "NO_SEQUENCE";
      default:             return $sformatf("CODE%0d", reason);
    endcase
  endfunction

  function automatic string descriptor_text(bit [63:0] d);
    return $sformatf("id=%0d hit=%0b drop=%0b reason=%s prio=%0d yellow=%0b port=%0d seq_valid=%0b seq=%0d len=%0d rsv=%02h",
                     d[9:0], d[10], d[11], reason_name(d[15:12]), d[18:16], d[19], d[24:20], d[25],
                     d[41:26], d[55:42], d[63:56]);
  endfunction

  // Address decode shared by the model and the bench
  function automatic int address_target(bit [15:0] addr, output int index, output bit upper);
    bit [15:0] a = {addr[15:2], 2'b00};
    index = 0;
    upper = a[2];
    if (a < 16'h2000) begin
      index = a[12:2];
      if (a <= ADDR_TAG1) return TARGET_REGISTER;
      return TARGET_NONE;
    end
    if (a < 16'h4000) begin index = a[12:3]; return TARGET_WAY; end
    if (a < 16'h6000) begin index = a[12:3]; return TARGET_FILTER; end
    if (a < 16'h7000) begin index = a[11:3]; return TARGET_METER_CFG; end
    if (a >= 16'h8000 && a < 16'h9000) begin index = a[11:3]; return TARGET_METER_STATE; end
    if (a >= 16'hA000 && a < 16'hB000) begin index = a[11:3]; return TARGET_RECOVERY; end
    return TARGET_NONE;
  endfunction

  class psfp_model;

    int parse_bytes = 64;

    // TABLES
    bit [63:0] way_table [4][256];
    bit [63:0] filter_table [1024];
    bit [63:0] meter_cfg_table [512];
    bit [63:0] meter_state_table [512];
    bit [63:0] recovery_table [512];

    // REGISTERS AND STAGING
    bit [3:0]  ctrl;                   // SEQ_REQUIRED, GATE_OPEN, KEY_INNER, UNKNOWN_DROP
    bit [15:0] hdr_discards;
    bit [11:0] cycle_ns;
    bit [12:0] rec_timeout;
    bit [31:0] tag0;
    bit [31:0] tag1;
    bit [63:0] write_stage;
    bit        write_stage_valid;
    bit [63:0] read_stage;

    function new();
      reset_core();
    endfunction

    function void reset_core();
      for (int w = 0; w < 4; w++)
        for (int i = 0; i < 256; i++) way_table[w][i] = '0;
      for (int i = 0; i < 1024; i++) filter_table[i] = '0;
      for (int i = 0; i < 512; i++) begin
        meter_cfg_table[i] = '0;
        meter_state_table[i] = METER_STATE_CLEAR;
        recovery_table[i] = RECOVERY_CLEAR;
      end
      ctrl = '0;
      hdr_discards = '0;
      cycle_ns = CYCLE_NS_RESET;
      rec_timeout = REC_TIMEOUT_RESET;
      tag0 = '0;
      tag1 = '0;
      write_stage = '0;
      write_stage_valid = 1'b0;
      read_stage = '0;
    endfunction

    function void copy_from(psfp_model other);
      parse_bytes = other.parse_bytes;
      way_table = other.way_table;
      filter_table = other.filter_table;
      meter_cfg_table = other.meter_cfg_table;
      meter_state_table = other.meter_state_table;
      recovery_table = other.recovery_table;
      ctrl = other.ctrl;
      hdr_discards = other.hdr_discards;
      cycle_ns = other.cycle_ns;
      rec_timeout = other.rec_timeout;
      tag0 = other.tag0;
      tag1 = other.tag1;
      write_stage = other.write_stage;
      write_stage_valid = other.write_stage_valid;
      read_stage = other.read_stage;
    endfunction

    function void count_discard();
      if (hdr_discards != 16'hFFFF) hdr_discards++;
    endfunction

    // PARSER
    function parse_t parse(bit [511:0] data);
      parse_t p;
      int offset = 12;
      int vlans = 0;
      p = '0;
      for (int k = 0; k < 6; k++) p.da = {p.da[39:0], header_byte(data, k)};
      forever begin
        bit [15:0] kind;
        int length = 0;
        bit vlan = 0;
        bit rtag = 0;
        if (offset + 2 > parse_bytes) begin
          p.truncated = 1;
          break;
        end
        kind = {header_byte(data, offset), header_byte(data, offset + 1)};
        if (p.tags == 6) begin
          p.ethertype = kind;
          p.ethertype_offset = offset;
          break;
        end
        if (kind == 16'h88A8 || kind == 16'h8100) begin
          length = 4;
          vlan = 1;
        end else if (kind == 16'hF1C1 || kind == 16'h892F) begin
          length = 6;
          rtag = 1;
        end else if (tag0[31] && kind == tag0[15:0]) begin
          length = 2 * (tag0[18:16] + 1);
        end else if (tag1[31] && kind == tag1[15:0]) begin
          length = 2 * (tag1[18:16] + 1);
        end
        if (length == 0) begin
          p.ethertype = kind;
          p.ethertype_offset = offset;
          break;
        end
        if (offset + length > parse_bytes) begin
          p.truncated = 1;
          break;
        end
        if (vlan) begin
          bit [15:0] tci = {header_byte(data, offset + 2), header_byte(data, offset + 3)};
          if (vlans == 0) begin
            p.outer_valid = 1;
            p.outer_pcp = tci[15:13];
            p.outer_vid = tci[11:0];
          end else if (vlans == 1) begin
            p.inner_valid = 1;
            p.inner_vid = tci[11:0];
          end
          vlans++;
        end
        if (rtag && !p.seq_valid) begin
          p.seq_valid = 1;
          p.seq = {header_byte(data, offset + 4), header_byte(data, offset + 5)};
        end
        offset += length;
        p.tags++;
      end
      return p;
    endfunction

    function bit [59:0] stream_key(parse_t p);
      bit [11:0] vid = 12'h000;
      if (p.outer_valid) vid = p.outer_vid;
      if (ctrl[1] && p.inner_valid) vid = p.inner_vid;
      return {vid, p.da};
    endfunction

    // STREAM IDENTIFICATION
    function bit lookup(bit [59:0] key, output bit [9:0] stream_id);
      stream_id = '0;
      for (int w = 0; w < 4; w++) begin
        bit [7:0] index = hash_index(key, w);
        bit [63:0] entry = way_table[w][index];
        if (entry[63] && entry[59:0] == key) begin
          stream_id = {w[1:0], index};
          return 1;
        end
      end
      return 0;
    endfunction

    // What a header will touch, from the present tables
    function touch_t touch_of(header_t h);
      touch_t t;
      parse_t p;
      bit [63:0] f;
      t = '0;
      if (h.malformed) return t;
      p = parse(h.data);
      if (p.truncated) return t;
      t.parsed = 1;
      t.key = stream_key(p);
      for (int w = 0; w < 4; w++) t.way_index[8*w +: 8] = hash_index(t.key, w);
      t.hit = lookup(t.key, t.stream_id);
      if (!t.hit) return t;
      f = filter_table[t.stream_id];
      t.filtered = 1;
      t.gate_en = f[38];
      t.gate = f[37:32];
      t.meter_en = f[48];
      t.meter = f[47:39];
      t.recovery_en = f[58] && p.seq_valid;
      t.recovery = f[57:49];
      return t;
    endfunction

    // FLOW METER
    function int meter_frame(int m, bit [13:0] length, bit [31:0] t);
      bit [63:0] cfg = meter_cfg_table[m];
      bit [63:0] st = meter_state_table[m];
      longint unsigned cir = cfg[20:0];
      longint unsigned eir = cfg[41:21];
      longint unsigned c_max = longint'(cfg[50:42]) * 64;
      longint unsigned e_max = longint'(cfg[59:51]) * 64;
      bit coupled = cfg[60];
      bit [31:0] last = st[31:0];
      longint unsigned c = st[46:32];
      longint unsigned e = st[61:47];
      longint unsigned c_refill = 0;
      longint unsigned e_refill = 0;
      longint unsigned overflow = 0;
      int colour;
      if (st[62]) begin
        c = c_max;
        e = e_max;
        last = t;
      end else begin
        bit [31:0] diff = t - last;
        int signed d = int'(diff);
        if (d <= 0) begin
        end else if (d >= (1 << 30)) begin
          c = c_max;
          e = e_max;
          last = t;
        end else begin
          longint unsigned c_frac = (cir * longint'(last)) & 64'hF_FFFF;
          longint unsigned e_frac = (eir * longint'(last)) & 64'hF_FFFF;
          c_refill = (c_frac + cir * longint'(d)) >> 20;
          e_refill = (e_frac + eir * longint'(d)) >> 20;
          last = t;
        end
      end
      c = c + c_refill;
      if (c > c_max) begin
        overflow = c - c_max;
        c = c_max;
      end
      e = e + e_refill + (coupled ? overflow : 0);
      if (e > e_max) e = e_max;
      if (c >= length) begin
        c -= length;
        colour = GREEN;
      end else if (e >= length) begin
        e -= length;
        colour = YELLOW;
      end else begin
        colour = RED;
      end
      st[31:0] = last;
      st[46:32] = c[14:0];
      st[61:47] = e[14:0];
      st[62] = 1'b0;
      meter_state_table[m] = st;
      return colour;
    endfunction

    // SEQUENCE RECOVERY
    function int recovery_frame(int r, bit [15:0] s, bit [31:0] elapsed);
      bit [63:0] st = recovery_table[r];
      bit [15:0] seq = st[15:0];
      bit [31:0] history = st[47:16];
      bit accept = 0;
      int result;
      if (st[48]) begin
        seq = s;
        history = 32'h1;
        accept = 1;
      end else begin
        bit [15:0] diff = s - seq;
        int signed d = int'(shortint'(diff));
        if (d > 0 && d < 32) begin
          history = (history << d) | 32'h1;
          seq = s;
          accept = 1;
        end else if (d > -32 && d <= 0) begin
          if (!history[-d]) begin
            history[-d] = 1'b1;
            accept = 1;
          end else begin
            return REC_DUPLICATE;
          end
        end else begin
          return REC_ROGUE;
        end
      end
      st[15:0] = seq;
      st[47:16] = history;
      st[48] = 1'b0;
      st[62:49] = elapsed[29:16];
      recovery_table[r] = st;
      return REC_ACCEPT;
    endfunction

    // One frame in arrival order; gate_open is the sampled gate bit
    function result_t process(header_t h, bit gate_open, bit [31:0] elapsed);
      result_t r;
      parse_t p;
      bit [59:0] key;
      bit [9:0] stream_id;
      bit hit;
      bit [63:0] f;
      bit [3:0] reason = REASON_NONE;
      bit [2:0] priority_level;
      bit yellow = 0;

      r = '0;
      r.colour = GREEN;
      r.recovery = REC_PASS;
      r.touch = touch_of(h);
      if (h.malformed) begin
        r.descriptor = make_descriptor('0, 0, REASON_MALFORMED, '0, 0, h.port, 0, '0, h.length);
        return r;
      end
      p = parse(h.data);
      if (p.truncated) begin
        r.descriptor = make_descriptor('0, 0, REASON_TRUNCATED, '0, 0, h.port, 0, '0, h.length);
        return r;
      end
      key = stream_key(p);
      hit = lookup(key, stream_id);
      priority_level = p.outer_valid ? p.outer_pcp : 3'd0;
      if (!hit) begin
        if (ctrl[0]) reason = REASON_NO_STREAM;
        r.descriptor = make_descriptor('0, 0, reason, priority_level, 0, h.port, p.seq_valid, p.seq, h.length);
        return r;
      end

      f = filter_table[stream_id];
      if (f[62]) priority_level = f[61:59];
      r.seq_checked = f[58] && !p.seq_valid;
      if (r.seq_checked && ctrl[3]) reason = REASON_NO_SEQUENCE;
      else if (f[13:0] != 0 && h.length > f[13:0]) reason = REASON_OVERSIZE;
      else if (h.port > 17 || !f[14 + h.port]) reason = REASON_PORT;
      else begin
        r.gate_checked = f[38];
        if (f[38] && !gate_open && !ctrl[2]) reason = REASON_GATE;
      end

      if (reason == REASON_NONE && f[48]) begin
        r.colour = meter_frame(f[47:39], h.length, h.timestamp);
        if (r.colour == RED) reason = REASON_METER_RED;
        else if (r.colour == YELLOW) begin
          if (meter_cfg_table[f[47:39]][61]) reason = REASON_METER_YELLOW;
          else yellow = 1;
        end
      end

      if (reason == REASON_NONE && f[58] && p.seq_valid) begin
        r.recovery = recovery_frame(f[57:49], p.seq, elapsed);
        if (r.recovery == REC_DUPLICATE) reason = REASON_DUPLICATE;
        else if (r.recovery == REC_ROGUE) reason = REASON_ROGUE;
      end

      r.descriptor = make_descriptor(stream_id, 1, reason, priority_level, yellow, h.port,
                                     p.seq_valid, p.seq, h.length);
      return r;
    endfunction

    // BACKGROUND SWEEP
    function bit meter_sweepable(int m, bit [31:0] now);
      bit [63:0] st = meter_state_table[m];
      bit [31:0] age = now - st[31:0];
      return !st[62] && age >= 32'h4000_0000 && age < 32'h8000_0000;
    endfunction

    // Recovery ages against the elapsed time, which never moves back. An age
    // of 2^14 - 32 or more is an ACCEPT_TIME 1 to 32 units ahead, which only
    // a table write can leave, and has not timed out.
    function bit recovery_sweepable(int r, bit [31:0] elapsed);
      bit [63:0] st = recovery_table[r];
      bit [13:0] age = elapsed[29:16] - st[62:49];
      return !st[48] && rec_timeout != 0 && age >= rec_timeout && age < 14'h3FE0;
    endfunction

    function void sweep(int m, bit [31:0] now, bit [31:0] elapsed);
      if (meter_sweepable(m, now)) meter_state_table[m][62] = 1'b1;
      if (recovery_sweepable(m, elapsed)) recovery_table[m][48] = 1'b1;
    endfunction

    // APB VIEW
    function bit [63:0] table_entry(int target, int index);
      case (target)
        TARGET_WAY:         return way_table[index[9:8]][index[7:0]];
        TARGET_FILTER:      return filter_table[index];
        TARGET_METER_CFG:   return meter_cfg_table[index];
        TARGET_METER_STATE: return meter_state_table[index];
        TARGET_RECOVERY:    return recovery_table[index];
        default:            return '0;
      endcase
    endfunction

    function void set_table_entry(int target, int index, bit [63:0] value);
      case (target)
        TARGET_WAY:         way_table[index[9:8]][index[7:0]] = value;
        TARGET_FILTER:      filter_table[index] = value;
        TARGET_METER_CFG:   meter_cfg_table[index] = value;
        TARGET_METER_STATE: meter_state_table[index] = value;
        TARGET_RECOVERY:    recovery_table[index] = value;
        default:            ;
      endcase
    endfunction

    function bit [31:0] register_value(bit [15:0] addr);
      case ({addr[15:2], 2'b00})
        ADDR_ID:           return ID_VALUE;
        ADDR_CTRL:         return {28'h0, ctrl};
        ADDR_HDR_DISCARDS: return {16'h0, hdr_discards};
        ADDR_CYCLE_NS:     return {20'h0, cycle_ns};
        ADDR_REC_TIMEOUT:  return {19'h0, rec_timeout};
        ADDR_TAG0:         return tag0;
        ADDR_TAG1:         return tag1;
        default:           return '0;
      endcase
    endfunction

    // Returns pslverr; the core is taken as ready
    function bit apb_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strb);
      int index;
      bit upper;
      int target = address_target(addr, index, upper);
      if (target == TARGET_NONE || strb != 4'b1111) return 1;
      if (target == TARGET_REGISTER) begin
        case ({addr[15:2], 2'b00})
          ADDR_CTRL:        ctrl = data[3:0];
          ADDR_CYCLE_NS:    cycle_ns = data[11:0];
          ADDR_REC_TIMEOUT: rec_timeout = data[12:0];
          ADDR_TAG0:        tag0 = data & TAG_MASK;
          ADDR_TAG1:        tag1 = data & TAG_MASK;
          default:          return 1;
        endcase
        return 0;
      end
      if (!upper) begin
        write_stage[31:0] = data;
        write_stage_valid = 1;
        return 0;
      end
      if (!write_stage_valid) return 1;
      set_table_entry(target, index, {data, write_stage[31:0]});
      return 0;
    endfunction

    function bit apb_read(bit [15:0] addr, output bit [31:0] data);
      int index;
      bit upper;
      int target = address_target(addr, index, upper);
      data = '0;
      if (target == TARGET_NONE) return 1;
      if (target == TARGET_REGISTER) begin
        data = register_value(addr);
        return 0;
      end
      if (upper) begin
        data = read_stage[63:32];
        return 0;
      end
      read_stage = table_entry(target, index);
      data = read_stage[31:0];
      return 0;
    endfunction

  endclass

endpackage
