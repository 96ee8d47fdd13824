// ----------------------------------------------------------------
// txs_bench_pkg.sv  scoreboard and host model of the benches
// ----------------------------------------------------------------

package txs_bench_pkg;

  import txs_model_pkg::*;

  // ----------------------------------------------------------------
  // Messages
  // ----------------------------------------------------------------

  int     error_count = 0;
  longint cycle       = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Packets of one queue pair over a window at a given rate and cost, within 4% or one packet
  function automatic bit rate_matches(int count, int rate, int cost, int window);
    int expected;
    expected = window * rate / (cost * TICK_CYCLES);
    return count * 100 >= expected * 96 - 100 && count * 100 <= expected * 104 + 100;
  endfunction

  // Words of a window against one word a cycle. The floor keeps 1% for the
  // window's edges, less than one 130-word packet in 12,000 cycles, so
  // losing a single pick in each pass over the queue pairs already fails.
  function automatic void check_full_rate(string phase, longint words, int length);
    longint rate;
    rate = words * 1000 / length;
    $display("%s: %0d words per kcycle", phase, rate);
    if (rate < 990) begin
      report_error($sformatf("%s: %0d words per kcycle, expected at least 990", phase, rate));
    end
  endfunction

  // ----------------------------------------------------------------
  // Model check against values computed outside the simulator
  // ----------------------------------------------------------------

  function automatic void model_self_test();
    txs_slice_config cfg;
    segment_t        seg;
    byte_queue_t     packet;
    byte_queue_t     digits;
    logic [31:0]     crc;

    digits = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc32(digits) != 32'hCBF4_3926) begin
      report_error($sformatf("model CRC-32 of \"123456789\" is %08h", crc32(digits)));
    end

    cfg              = new();
    cfg.src_mac      = 48'h02_00_00_00_00_01;
    cfg.src_ip       = 32'h0A00_0001;
    cfg.udp_src_port = 16'hC000;
    cfg.dest_mac[3]  = 48'h02_00_00_00_00_33;
    cfg.dest_ip[3]   = 32'h0A00_0033;
    cfg.dest_qpn[3]  = 24'h00_0333;
    seg.addr         = 48'h0000_1234_5678;
    seg.len          = 13'd5;
    seg.psn          = 24'h12_3456;
    seg.opcode       = OPCODE_ONLY;
    seg.dest         = 4'd3;

    packet = build_header(seg, cfg);
    for (int i = 1; i <= 5; i++) begin
      packet.push_back(8'(i));
    end
    repeat (3) packet.push_back(8'h00);

    // Reference values from zlib.crc32 and a plain IPv4 checksum
    if ({packet[24], packet[25]} != 16'h2686) begin
      report_error($sformatf("model IPv4 checksum is %02h%02h, expected 2686", packet[24], packet[25]));
    end
    crc = icrc(packet);
    if (crc != 32'h99B9_81C2) begin
      report_error($sformatf("model ICRC is %08h, expected 99b981c2", crc));
    end
  endfunction

  // ----------------------------------------------------------------
  // Expected packets of one slice
  // ----------------------------------------------------------------

  class txs_epoch;
    int          qp;
    int          index;
    qp_context_t state;
    qp_context_t request_state;
    int          packets;
    int          requests;
    bit          live;
    logic [47:0] key;
  endclass

  class txs_scoreboard;
    int               slice;
    txs_slice_config  cfg;
    payload_pattern_t pattern;
    txs_epoch         epochs [$];
    txs_epoch         newest [256];
    txs_epoch         by_key [logic [47:0]];
    int               epoch_count [256];
    int               qp_packets  [256];
    logic [15:0]      producer    [256];
    longint           packets;
    bit               ring_started;
    logic [5:0]       ring_next;
    bit               record;
    int               pick_order [$];
    txs_slice_config  previous;
    longint           mixed;

    function new(int slice_index);
      slice        = slice_index;
      cfg          = new();
      pattern      = PATTERN_HASH;
      packets      = 0;
      ring_started = 1'b0;
      record       = 1'b0;
      previous     = null;
      mixed        = 0;
      foreach (qp_packets[i]) begin
        newest[i]      = null;
        qp_packets[i]  = 0;
        producer[i]    = '0;
        epoch_count[i] = 0;
      end
    endfunction

    function logic [47:0] key_of(qp_context_t state);
      return {cfg.dest_qpn[state.dest], state.psn};
    endfunction

    // Every register write that the bench sends goes through here
    function void write(logic [15:0] address, logic [31:0] data);
      commit_t commit;
      commit = cfg.write(address, data);
      if (commit.valid) begin
        add_epoch(int'(commit.qp), commit.context_word);
      end
    endfunction

    // Header writes in mid-traffic: until settle() a packet may carry the
    // old or the new value of each register word
    function void hold_header();
      previous = new();
      previous.src_mac      = cfg.src_mac;
      previous.src_ip       = cfg.src_ip;
      previous.udp_src_port = cfg.udp_src_port;
      previous.pkey         = cfg.pkey;
      previous.ttl          = cfg.ttl;
      previous.dscp         = cfg.dscp;
      previous.dest_mac     = cfg.dest_mac;
      previous.dest_ip      = cfg.dest_ip;
      previous.dest_qpn     = cfg.dest_qpn;
    endfunction

    function void settle();
      previous = null;
    endfunction

    // Byte ranges of the header that one register word sets
    function bit header_matches(byte_queue_t got, byte_queue_t now, byte_queue_t older);
      int starts  [8] = '{0, 2, 6, 8, 26, 30, 34, 44};
      int lengths [8] = '{2, 4, 2, 4, 4, 4, 2, 2};
      logic [15:0] checksum;

      // DSCP and TTL come from one word
      if (!(got[15] == now[15] && got[22] == now[22]) && !(got[15] == older[15] && got[22] == older[22])) begin
        return 1'b0;
      end

      for (int f = 0; f < 8; f++) begin
        bit same_now;
        bit same_older;
        same_now    = 1'b1;
        same_older = 1'b1;
        for (int i = starts[f]; i < starts[f] + lengths[f]; i++) begin
          same_now    &= got[i] == now[i];
          same_older &= got[i] == older[i];
        end
        if (!same_now && !same_older) begin
          return 1'b0;
        end
      end
      for (int i = 0; i < HEADER_BYTES; i++) begin
        if (i inside {[0:11], 15, 22, [24:35], 44, 45}) continue;
        if (got[i] != now[i]) begin
          return 1'b0;
        end
      end
      checksum = ipv4_checksum(got);
      if ({got[24], got[25]} != checksum) begin
        return 1'b0;
      end
      for (int i = HEADER_BYTES; i < now.size() - ICRC_BYTES; i++) begin
        if (got[i] != now[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void add_epoch(int qp, qp_context_t state);
      txs_epoch epoch;
      epoch         = new();
      epoch.qp      = qp;
      epoch.index   = epoch_count[qp];
      epoch.state         = state;
      epoch.request_state = state;
      epoch.packets       = 0;
      epoch.requests      = 0;
      epoch.live    = 1'b1;
      epoch.key     = key_of(state);
      epoch_count[qp]++;
      if (by_key.exists(epoch.key)) begin
        report_error($sformatf("bench: slice %0d queue pair %0d PSN %06h collides with queue pair %0d",
                               slice, qp, state.psn, by_key[epoch.key].qp));
      end
      by_key[epoch.key] = epoch;
      epochs.push_back(epoch);
      newest[qp] = epoch;
    endfunction

    function void doorbell(int qp, logic [15:0] producer_index);
      producer[qp] = producer_index;
    endfunction

    // A core reset drops every queue pair and the registers that have a reset value
    function void core_reset();
      foreach (epochs[i]) begin
        epochs[i].live = 1'b0;
      end
      by_key.delete();
      cfg.core_reset();
      ring_started = 1'b0;
      foreach (producer[i]) begin
        producer[i] = '0;
      end
    endfunction

    function txs_epoch latest(int qp);
      return newest[qp];
    endfunction

    // Packets of the latest epoch of a queue pair
    function int epoch_packets(int qp);
      txs_epoch epoch;
      epoch = latest(qp);
      return epoch == null ? 0 : epoch.packets;
    endfunction

    // True when every message up to the last doorbell has been sent
    function bit drained(int qp);
      txs_epoch epoch;
      epoch = latest(qp);
      if (epoch == null) begin
        return 1'b1;
      end
      return epoch.state.ci == producer[qp] && epoch.state.seg_offset == 16'd0;
    endfunction

    // A read request names its queue pair and epoch by address and must be
    // that epoch's next segment. Its first line follows the ring.
    function void check_request(logic [47:0] addr, int len, logic [5:0] line);
      txs_epoch epoch;
      segment_t seg;
      int       qp;

      if (ring_started && line != ring_next) begin
        report_error($sformatf("slice %0d: read request at %012h uses first line %0d, expected %0d",
                               slice, addr, line, ring_next));
      end
      ring_started = 1'b1;
      ring_next    = 6'(int'(line) + segment_lines(addr, len));

      qp    = int'(addr[43:36]);
      epoch = null;
      foreach (epochs[i]) begin
        if (epochs[i].qp == qp && epochs[i].index % 16 == int'(addr[35:32])) begin
          epoch = epochs[i];
        end
      end
      if (epoch == null) begin
        report_error($sformatf("slice %0d: read request at %012h of %0d bytes for no configured queue pair",
                               slice, addr, len));
        return;
      end
      seg = next_segment(epoch.request_state);
      epoch.requests++;
      if (seg.addr != addr || int'(seg.len) != len) begin
        report_error($sformatf("slice %0d: queue pair %0d read request at %012h of %0d bytes, expected %012h of %0d",
                               slice, qp, addr, len, seg.addr, seg.len));
        epoch.request_state.psn = 24'hFFFFFF;
      end
    endfunction

    function void check_packet(byte_queue_t got, int port);
      logic [47:0] key;
      logic [23:0] dest_qpn;
      logic [23:0] psn;
      txs_epoch    epoch;
      segment_t    seg;
      byte_queue_t expected;
      int          mismatches;
      int          first;

      if (got.size() < HEADER_BYTES + ICRC_BYTES) begin
        report_error($sformatf("egress %0d: packet of %0d bytes is shorter than a header and ICRC",
                               port, got.size()));
        return;
      end

      // Identify the queue pair by destination QP and PSN
      dest_qpn = {got[47], got[48], got[49]};
      psn      = {got[51], got[52], got[53]};
      key      = {dest_qpn, psn};
      if (!by_key.exists(key)) begin
        report_error($sformatf("egress %0d: packet to destination QP %06h with PSN %06h matches no queue pair (opcode %02h, %0d bytes)",
                               port, dest_qpn, psn, got[42], got.size()));
        return;
      end
      epoch = by_key[key];

      // A packet of a newer epoch ends the older ones
      foreach (epochs[i]) begin
        if (epochs[i].qp == epoch.qp && epochs[i].index < epoch.index && epochs[i].live) begin
          epochs[i].live = 1'b0;
          by_key.delete(epochs[i].key);
        end
      end

      if (epoch.state.ci == producer[epoch.qp]) begin
        report_error($sformatf("egress %0d: queue pair %0d sent PSN %06h with no message pending (producer index %0d)",
                               port, epoch.qp, psn, producer[epoch.qp]));
      end

      seg      = next_segment(epoch.state);
      expected = expected_packet(seg, cfg, pattern);

      mismatches = 0;
      first      = -1;
      for (int i = 0; i < expected.size() && i < got.size(); i++) begin
        if (got[i] != expected[i]) begin
          mismatches++;
          if (first < 0) begin
            first = i;
          end
        end
      end
      // A packet mixed from old and new header words needs its own ICRC
      if (mismatches != 0 && previous != null && got.size() == expected.size()) begin
        byte_queue_t older;
        byte_queue_t body;
        logic [31:0] crc;
        older  = expected_packet(seg, previous, pattern);
        body   = got[0 : got.size() - ICRC_BYTES - 1];
        crc    = icrc(body);
        if (header_matches(got, expected, older)
            && {got[got.size() - 1], got[got.size() - 2], got[got.size() - 3], got[got.size() - 4]} == crc) begin
          mismatches = 0;
          mixed++;
        end
      end

      if (got.size() != expected.size()) begin
        report_error($sformatf("egress %0d: queue pair %0d PSN %06h has %0d bytes, expected %0d (segment %012h length %0d)",
                               port, epoch.qp, psn, got.size(), expected.size(), seg.addr, seg.len));
      end else if (mismatches != 0) begin
        report_error($sformatf("egress %0d: queue pair %0d PSN %06h byte %0d (%s, word %0d) is %02h, expected %02h; %0d bytes differ (segment %012h length %0d)",
                               port, epoch.qp, psn, first, field_name(first, int'(seg.len)), first / WORD_BYTES,
                               got[first], expected[first], mismatches, seg.addr, seg.len));
      end

      by_key.delete(key);
      epoch.key = key_of(epoch.state);
      if (by_key.exists(epoch.key)) begin
        report_error($sformatf("bench: slice %0d queue pair %0d PSN %06h collides with queue pair %0d",
                               slice, epoch.qp, epoch.state.psn, by_key[epoch.key].qp));
      end
      by_key[epoch.key] = epoch;
      epoch.packets++;
      qp_packets[epoch.qp]++;
      packets++;
      if (record) begin
        pick_order.push_back(epoch.qp);
      end
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Contexts
  // ----------------------------------------------------------------

  // Destination table entries that the benches use
  int dest_entries = 16;

  // Ring base pages below the 4 GB of an epoch. The slice adds the ring
  // offset to the base in three parts (base pages 8:0, 17:9 and 35:18), so
  // the low pages vary with the queue pair and epoch, and one queue pair in
  // four has its base just below a 2 MB boundary and one in four just below
  // a 1 GB boundary, where a slot past the first carries into the next
  // part. Bits 19:18 stay clear, so a ring of up to 1 GB never carries into
  // the epoch's bits.
  function automatic logic [19:0] ring_base_pages(int slice, int qp, int epoch);
    logic [8:0] low;
    logic [8:0] middle;
    low    = 9'((qp * 37 + epoch * 101 + slice * 13) % 512);
    middle = 9'((qp * 11 + epoch * 59 + slice * 7) % 512);
    case (qp % 4)
      0:       return 20'h00000;
      1:       return {2'b00, middle, low};
      2:       return {2'b00, middle, 9'h1FF};
      default: return {2'b00, 9'h1FF, 9'h1FF - 9'(epoch)};
    endcase
  endfunction

  // Every slice, queue pair and epoch gets its own 4 GB of host addresses and PSN range
  function automatic qp_context_t make_context(txs_scoreboard scoreboard, int slice, int qp,
                                               int msg_len, int slot_log2, int sq_log2, int pmtu,
                                               int credit = 31, int seg_offset = 0, int ci = 0);
    qp_context_t state;
    int          epoch;
    epoch            = scoreboard.epoch_count[qp] % 16;
    state.sq_base    = {4'(slice), 8'(qp), 4'(epoch), ring_base_pages(slice, qp, epoch)};
    state.ci         = 16'(ci);
    state.sq_log2    = 4'(sq_log2);
    state.slot_log2  = 4'(slot_log2);
    state.msg_len    = 16'(msg_len);
    state.seg_offset = 16'(seg_offset);
    state.psn        = {8'(qp), 4'(epoch), 12'h000};
    state.pmtu       = 3'(pmtu);
    state.dest       = 4'(qp % dest_entries);
    state.credit     = 5'(credit);
    return state;
  endfunction

  function automatic token_word_t make_token(int tokens, int rate, int stamp);
    token_word_t token;
    token.tokens = 14'(tokens);
    token.rate   = 8'(rate);
    token.stamp  = 10'(stamp);
    return token;
  endfunction

  // Header registers and destination table of a slice, as address and data
  typedef logic [47:0] register_write_t[$];

  function automatic register_write_t header_registers(int slice);
    register_write_t writes;
    writes.push_back({REG_SRC_MAC_LO, 32'h3C4D_5E60 | 32'(slice)});
    writes.push_back({REG_SRC_MAC_HI, 32'h0000_021A});
    writes.push_back({REG_SRC_IP, 32'h0A01_0001 + 32'(slice)});
    writes.push_back({REG_UDP_SRC_PORT, 32'h0000_C123});
    for (int entry = 0; entry < dest_entries; entry++) begin
      writes.push_back({dest_address(entry, 0), 32'h5E00_0000 | 32'(entry << 8) | 32'(entry)});
      writes.push_back({dest_address(entry, 1), 32'h0000_0200 | 32'(entry)});
      writes.push_back({dest_address(entry, 2), 32'hC0A8_0100 | 32'(entry)});
      writes.push_back({dest_address(entry, 3), 32'h0010_0000 | 32'(entry * 32'h111)});
    end
    return writes;
  endfunction

  // ----------------------------------------------------------------
  // Egress stream checker
  // ----------------------------------------------------------------

  class txs_egress_checker;
    int          port;
    txs_scoreboard scoreboard;
    byte_queue_t current;
    bit          held;
    logic [288:0] held_word;
    longint      words;
    longint      packets;
    longint      dropped;

    function new(int port_index, txs_scoreboard slice_scoreboard);
      port    = port_index;
      scoreboard = slice_scoreboard;
      held    = 1'b0;
      words   = 0;
      packets = 0;
      dropped = 0;
    endfunction

    // Called at every rising edge with the values before the edge
    function void sample(bit valid, bit ready, logic [255:0] data, logic [31:0] keep, bit last);
      logic [288:0] word;
      word = {last, keep, data};

      // A word that was offered must stay until it is taken
      if (held) begin
        if (!valid) begin
          report_error($sformatf("egress %0d: tvalid fell before the word was taken", port));
        end else if (word != held_word) begin
          report_error($sformatf("egress %0d: word changed while tvalid was high and tready low", port));
        end
      end
      held      = valid && !ready;
      held_word = word;

      if (valid && ready) begin
        take(data, keep, last);
      end
    endfunction

    function void take(logic [255:0] data, logic [31:0] keep, bit last);
      int count;
      words++;
      if (!last && keep != 32'hFFFF_FFFF) begin
        report_error($sformatf("egress %0d: tkeep %08h on a word that is not the last", port, keep));
      end
      count = 0;
      while (count < 32 && keep[count]) begin
        count++;
      end
      if (count == 0 || (count < 32 && (keep >> count) != 0)) begin
        report_error($sformatf("egress %0d: tkeep %08h is not contiguous from byte 0", port, keep));
      end
      for (int i = 0; i < count; i++) begin
        current.push_back(data[8*i +: 8]);
      end
      if (last) begin
        packets++;
        scoreboard.check_packet(current, port);
        current.delete();
      end
    endfunction

    // A core reset drops the packet in flight
    function void core_reset();
      if (current.size() != 0) begin
        dropped++;
      end
      current.delete();
      held = 1'b0;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Host memory and completion bus
  // ----------------------------------------------------------------

  typedef struct {
    logic [47:0] addr;
    int          len;
    logic [8:0]  tag;
    int          beats;
    int          next_beat;
    longint      ready_cycle;
  } host_request_t;

  typedef struct packed {
    bit            valid;
    logic [1023:0] data;
    logic [8:0]    tag;
    logic [5:0]    beat;
    bit            last;
  } host_beat_t;

  class txs_host;
    payload_pattern_t pattern;
    int               latency;
    int               beats_in_four;
    host_request_t    pending [8][$];
    int               duplicate_percent;
    host_beat_t       duplicates [8][$];
    longint           duplicate_due [8][$];
    longint           requests;
    longint           beats;
    int               turn;

    function new();
      duplicate_percent = 0;
      pattern       = PATTERN_HASH;
      latency       = 64;
      beats_in_four = 3;
      requests      = 0;
      beats         = 0;
      turn          = 0;
    endfunction

    // The first beat is on the bus exactly latency cycles after the request is taken
    function void request(logic [47:0] addr, int len, logic [8:0] tag);
      host_request_t entry;
      int            slice;
      if (len < 1 || len > MAX_SEGMENT) begin
        report_error($sformatf("read request of %0d bytes at %012h", len, addr));
        return;
      end
      slice             = int'(tag[8:6]);
      entry.addr        = addr;
      entry.len         = len;
      entry.tag         = tag;
      entry.beats       = segment_lines(addr, len);
      entry.next_beat   = 0;
      entry.ready_cycle = cycle + latency - 1;
      pending[slice].push_back(entry);
      requests++;
    endfunction

    function int outstanding();
      int total;
      total = 0;
      foreach (pending[i]) begin
        total += pending[i].size();
      end
      return total;
    endfunction

    // The beat for the next cycle: the oldest ready request among the slices
    // whose slot it is. A slice gets at most beats_in_four of every four
    // cycles, and the others go to other slices.
    function host_beat_t next_beat();
      host_beat_t    beat;
      host_request_t entry;
      int            chosen;
      longint        oldest;
      logic [47:0]   line_addr;

      beat   = '0;
      chosen = -1;
      oldest = 0;

      // A repeated beat with other data comes two cycles after the first and must be discarded
      for (int k = 0; k < 8; k++) begin
        int slice;
        slice = (turn + k) % 8;
        if (duplicates[slice].size() != 0 && duplicate_due[slice][0] <= cycle + 1
            && int'((cycle + 1 + slice) % 4) < beats_in_four) begin
          beat = duplicates[slice].pop_front();
          void'(duplicate_due[slice].pop_front());
          return beat;
        end
      end

      for (int k = 0; k < 8; k++) begin
        int slice;
        slice = (turn + k) % 8;
        if (pending[slice].size() == 0) continue;
        if (pending[slice][0].ready_cycle > cycle) continue;
        if (int'((cycle + 1 + slice) % 4) >= beats_in_four) continue;
        if (chosen < 0 || pending[slice][0].ready_cycle < oldest) begin
          chosen = slice;
          oldest = pending[slice][0].ready_cycle;
        end
      end
      if (chosen < 0) begin
        return beat;
      end

      entry      = pending[chosen][0];
      line_addr  = {entry.addr[47:7], 7'h00} + 48'(LINE_BYTES * entry.next_beat);
      beat.valid = 1'b1;
      beat.data  = host_line(line_addr, pattern);
      beat.tag   = entry.tag;
      beat.beat  = 6'(entry.next_beat);
      beat.last  = entry.next_beat == entry.beats - 1;
      if (beat.last) begin
        void'(pending[chosen].pop_front());
      end else begin
        pending[chosen][0].next_beat++;
      end
      turn = (chosen + 1) % 8;
      beats++;
      if (duplicate_percent > 0 && ($urandom % 100) < duplicate_percent) begin
        host_beat_t copy;
        copy      = beat;
        copy.data = ~beat.data;
        duplicates[chosen].push_back(copy);
        duplicate_due[chosen].push_back(cycle + 3);
      end
      return beat;
    endfunction
  endclass

endpackage
