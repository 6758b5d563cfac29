// Stimulus for the meuse_psfp testbench: random numbers, headers and traffic.
package psfp_tb_pkg;

  import psfp_ref_pkg::*;

  typedef struct packed {
    bit [47:0] da;
    bit [11:0] outer_vid;
    bit [11:0] inner_vid;
    bit [1:0]  vlans;
    bit        stag;
    bit [2:0]  pcp;
    bit [1:0]  seq_kind;               // 0 none, 1 R-tag, 2 HSR tag
    bit [9:0]  sid;
    bit [63:0] filter;
    bit [4:0]  port;
    bit [15:0] seq;
  } stream_t;

  typedef struct packed {
    int        stream_a;
    int        stream_b;
    bit [15:0] seq;
  } talker_t;

  typedef struct packed {
    int        stream;
    bit [15:0] seq;
    int        delay;
  } copy_t;

  function automatic bit [63:0] filter_entry(bit [13:0] max_sdu, bit [17:0] port_mask, bit [5:0] gate, bit gate_en,
                                             bit [8:0] meter, bit meter_en, bit [8:0] recovery, bit recovery_en,
                                             bit [2:0] ipv, bit ipv_en, bit reserved = 0);
    return {reserved, ipv_en, ipv, recovery_en, recovery, meter_en, meter, gate_en, gate, port_mask, max_sdu};
  endfunction

  function automatic bit [63:0] pass_filter(bit [8:0] meter = 0, bit meter_en = 0, bit [8:0] recovery = 0,
                                            bit recovery_en = 0);
    return filter_entry(14'd0, 18'h3FFFF, 6'd0, 0, meter, meter_en, recovery, recovery_en, 3'd0, 0);
  endfunction

  class psfp_source;

    // RANDOM NUMBERS
    // A private generator keeps runs repeatable in every simulator.
    longint unsigned state = 64'h2545_F491_4F6C_DD1D;

    function void seed(int value);
      state = 64'h2545_F491_4F6C_DD1D ^ (longint'(value) * 64'h9E37_79B9_7F4A_7C15);
      if (state == 0) state = 1;
    endfunction

    function longint unsigned random64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return int'(random64() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] random256();
      return {random64(), random64(), random64(), random64()};
    endfunction

    // HEADER BYTES
    psfp_model model;
    bit [7:0]  bytes[$];
    int        tag_insert_percent = 0;
    int        untagged_percent = 0;   // frames of sequenced streams sent without their tag

    function new(psfp_model model);
      this.model = model;
    endfunction

    function void put8(bit [7:0] value);
      bytes.push_back(value);
    endfunction

    function void put16(bit [15:0] value);
      bytes.push_back(value[15:8]);
      bytes.push_back(value[7:0]);
    endfunction

    function void put48(bit [47:0] value);
      for (int k = 5; k >= 0; k--) bytes.push_back(value[8*k +: 8]);
    endfunction

    function header_t pack(bit [4:0] port, bit [13:0] length, bit [31:0] timestamp);
      header_t h = '0;
      for (int k = 0; k < 64; k++) h.data[8*k +: 8] = k < bytes.size() ? bytes[k] : 8'(random64());
      h.port = port;
      h.length = length;
      h.timestamp = timestamp;
      bytes.delete();
      return h;
    endfunction

    function bit [15:0] plain_ethertype();
      case (below(3))
        0: return 16'h0800;
        1: return 16'h86DD;
        default: return 16'h88F7;
      endcase
    endfunction

    function header_t stream_header(stream_t s, bit [15:0] seq, bit [4:0] port, bit [13:0] length,
                                    bit [31:0] timestamp);
      if (untagged_percent > 0 && s.seq_kind != 0)
        if (chance(untagged_percent)) s.seq_kind = 0;
      put48(s.da);
      put48(48'(random64()) & 48'hFEFF_FFFF_FFFF);
      if (model.tag0[31] && chance(tag_insert_percent)) begin
        put16(model.tag0[15:0]);
        for (int k = 0; k < 2 * model.tag0[18:16]; k++) put8(8'(random64()));
      end
      if (s.vlans >= 1) begin
        put16(s.stag ? 16'h88A8 : 16'h8100);
        put16({s.pcp, 1'(random64()), s.outer_vid});
      end
      if (s.vlans >= 2) begin
        put16(16'h8100);
        put16({3'(random64()), 1'(random64()), s.inner_vid});
      end
      if (s.seq_kind == 1) begin
        put16(16'hF1C1);
        put16(16'(random64()));
        put16(seq);
      end else if (s.seq_kind == 2) begin
        put16(16'h892F);
        put16(16'(random64()));
        put16(seq);
      end
      put16(plain_ethertype());
      return pack(port, length, timestamp);
    endfunction

    function header_t raw_header(bit [47:0] da, bit [15:0] list[$], bit [13:0] length, bit [31:0] timestamp);
      put48(da);
      put48(48'h02_00_00_00_00_99);
      foreach (list[i]) put16(list[i]);
      return pack(3, length, timestamp);
    endfunction

    // STREAMS AND WAYS
    stream_t   streams[$];
    bit        way_used [1024];
    bit [8:0]  meter_pool[$];
    talker_t   talkers[$];
    copy_t     late_copies[$];
    int        burst_stream = -1;
    int        burst_left = 0;
    int        unknown_percent = 4;
    int        gate_span = 8;          // random filters take gates 0 .. gate_span-1
    int        usable_streams = 0;     // streams[0 .. usable_streams-1] carry traffic

    function bit [59:0] stream_key(stream_t s);
      bit [11:0] vid = 12'h000;
      if (s.vlans >= 1) vid = s.outer_vid;
      if (model.ctrl[1] && s.vlans >= 2) vid = s.inner_vid;
      return {vid, s.da};
    endfunction

    // Returns 1024 when no candidate entry is free
    function int place_key(bit [59:0] key);
      int first = below(4);
      for (int k = 0; k < 4; k++) begin
        int w = (first + k) % 4;
        bit [9:0] sid = {w[1:0], hash_index(key, w)};
        if (!way_used[sid]) begin
          way_used[sid] = 1;
          return sid;
        end
      end
      return 1024;
    endfunction

    function void clear();
      for (int i = 0; i < 1024; i++) way_used[i] = 0;
      streams.delete();
      talkers.delete();
      late_copies.delete();
      meter_pool.delete();
      burst_left = 0;
      burst_stream = -1;
      usable_streams = 0;
    endfunction

    function bit [63:0] meter_config(bit [20:0] cir, bit [20:0] eir, bit [8:0] cbs, bit [8:0] ebs,
                                     bit coupled, bit drop_yellow);
      return {2'(random64()), drop_yellow, coupled, ebs, cbs, eir, cir};
    endfunction

    // Random entries that the sweep leaves alone
    function bit [63:0] safe_entry(bit [15:0] base, bit [31:0] now, bit [31:0] elapsed);
      bit [63:0] value = random64();
      if (base == BASE_METER_STATE) value[31:0] = now - 32'(below(1000));
      if (base == BASE_RECOVERY) value[62:49] = elapsed[29:16];
      return value;
    endfunction

    function stream_t new_stream(bit [63:0] filter);
      stream_t s = '0;
      s.da = 48'(random64());
      s.vlans = below(3);
      s.stag = chance(30);
      s.outer_vid = random64();
      s.inner_vid = random64();
      s.pcp = random64();
      s.seq_kind = chance(70) ? 1 : (chance(50) ? 2 : 0);
      s.filter = filter;
      s.port = below(18);
      s.seq = random64();
      return s;
    endfunction

    function stream_t plain_stream(bit [47:0] da, int vlans, bit [11:0] vid, bit [1:0] seq_kind, bit [63:0] filter);
      stream_t s = '0;
      s.da = da;
      s.vlans = vlans;
      s.outer_vid = vid;
      s.inner_vid = vid ^ 12'h5A5;
      s.pcp = random64();
      s.seq_kind = seq_kind;
      s.filter = filter;
      s.port = 3;
      return s;
    endfunction

    function bit [63:0] random_filter(bit use_meter, bit use_recovery, bit [8:0] recovery, bit [4:0] port,
                                      bit use_gate);
      bit [17:0] mask = chance(80) ? 18'h3FFFF : 18'(random64()) | (18'h1 << port);
      bit [13:0] max_sdu = chance(30) ? 14'(300 + below(1300)) : 14'h0;
      bit [8:0]  meter = meter_pool.size() > 0 ? meter_pool[below(meter_pool.size())] : 9'h0;
      return filter_entry(max_sdu, mask, 6'(below(gate_span)), use_gate, meter, use_meter && meter_pool.size() > 0,
                          recovery, use_recovery, 3'(random64()), chance(40), 1'(random64()));
    endfunction

    // TRAFFIC MODEL
    function bit [13:0] frame_length(stream_t s);
      bit [13:0] limit = s.filter[13:0];
      if (limit != 0 && chance(5)) return limit + 1 + below(40);
      if (chance(50)) return 64 + below(200);
      return 64 + below(1455);
    endfunction

    function bit [4:0] frame_port(stream_t s);
      if (chance(97)) return s.port;
      return below(32);
    endfunction

    function header_t frame_of(stream_t s, bit [15:0] seq, bit [13:0] length, bit [31:0] timestamp,
                               bit [4:0] port = 3);
      return stream_header(s, seq, port, length, timestamp);
    endfunction

    function header_t copy_header(int stream, bit [15:0] seq, bit [31:0] timestamp);
      stream_t s = streams[stream];
      return stream_header(s, seq, frame_port(s), frame_length(s), timestamp);
    endfunction

    // The next header of the mix; wall is the present time as a timestamp
    function header_t next_header(bit [31:0] wall);
      bit [31:0] timestamp = wall + 32'(int'(below(600)) - 300);
      foreach (late_copies[i]) begin
        if (late_copies[i].delay == 0) begin
          copy_t c = late_copies[i];
          late_copies.delete(i);
          return copy_header(c.stream, c.seq, timestamp);
        end
        late_copies[i].delay--;
      end
      if (burst_left > 0 && burst_stream >= 0) begin
        burst_left--;
        streams[burst_stream].seq++;
        return copy_header(burst_stream, streams[burst_stream].seq, timestamp);
      end
      if (chance(unknown_percent)) begin
        stream_t s = new_stream('0);
        return stream_header(s, s.seq, below(18), 64 + below(1400), timestamp);
      end
      if (talkers.size() > 0 && chance(55)) begin
        int t = below(talkers.size());
        bit [15:0] seq;
        bit send_a = chance(92);
        bit send_b = chance(92);
        if (below(1000) == 0) talkers[t].seq += 16'(40 + below(100));
        else if (below(2000) == 0) talkers[t].seq = '0;
        else if (chance(2)) talkers[t].seq += 16'(2 + below(30));
        else talkers[t].seq++;
        seq = talkers[t].seq;
        if (!send_a && !send_b) send_a = 1;
        if (send_a && send_b) begin
          bit a_first = chance(50);
          copy_t c = '{stream: a_first ? talkers[t].stream_b : talkers[t].stream_a, seq: seq,
                       delay: chance(30) ? 0 : below(24)};
          late_copies.push_back(c);
          return copy_header(a_first ? talkers[t].stream_a : talkers[t].stream_b, seq, timestamp);
        end
        return copy_header(send_a ? talkers[t].stream_a : talkers[t].stream_b, seq, timestamp);
      end
      begin
        int k = below(usable_streams);
        if (chance(20)) begin
          burst_stream = k;
          burst_left = 1 + below(7);
        end
        streams[k].seq++;
        return copy_header(k, streams[k].seq, timestamp);
      end
    endfunction

  endclass

endpackage
