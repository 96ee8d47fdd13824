// ----------------------------------------------------------------
// txs_model_pkg.sv  reference model of the transmit slice
// ----------------------------------------------------------------

package txs_model_pkg;

  // ----------------------------------------------------------------
  // Sizes and codes
  // ----------------------------------------------------------------

  localparam int HEADER_BYTES  = 54;
  localparam int ICRC_BYTES    = 4;
  localparam int WORD_BYTES    = 32;
  localparam int LINE_BYTES    = 128;
  localparam int STAGING_LINES = 64;
  localparam int MAX_SEGMENT   = 4096;
  localparam int TICK_CYCLES   = 64;
  localparam int QUEUE_DEPTH   = 4;

  localparam logic [15:0] ROCE_UDP_PORT = 16'd4791;
  localparam logic [7:0]  CFG_CODE      = 8'hC5;
  localparam logic [3:0]  CFG_BROADCAST = 4'hF;

  localparam logic [7:0] OPCODE_FIRST  = 8'h00;
  localparam logic [7:0] OPCODE_MIDDLE = 8'h01;
  localparam logic [7:0] OPCODE_LAST   = 8'h02;
  localparam logic [7:0] OPCODE_ONLY   = 8'h04;

  localparam logic [4:0] CREDIT_UNLIMITED = 5'd31;
  localparam logic [7:0] RATE_UNLIMITED   = 8'd255;
  localparam int         TOKENS_MAX       = 16383;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [15:0] REG_QP_CONFIG    = 16'h0000;
  localparam logic [15:0] REG_QP_WEIGHT    = 16'h0800;
  localparam logic [15:0] REG_SRC_MAC_LO   = 16'h1000;
  localparam logic [15:0] REG_SRC_MAC_HI   = 16'h1001;
  localparam logic [15:0] REG_SRC_IP       = 16'h1002;
  localparam logic [15:0] REG_UDP_SRC_PORT = 16'h1003;
  localparam logic [15:0] REG_QUIET_CYCLES = 16'h1004;
  localparam logic [15:0] REG_PKEY         = 16'h1005;
  localparam logic [15:0] REG_IP_FIELDS    = 16'h1006;
  localparam logic [15:0] REG_DEST_TABLE   = 16'h1100;

  localparam logic [15:0] QUIET_CYCLES_RESET = 16'd1024;
  localparam logic [15:0] PKEY_RESET         = 16'hFFFF;
  localparam logic [7:0]  TTL_RESET          = 8'd64;

  function automatic logic [15:0] qp_config_address(int qp, int word);
    return REG_QP_CONFIG | 16'((qp & 8'hFF) << 3) | 16'(word & 7);
  endfunction

  function automatic logic [15:0] qp_weight_address(int qp);
    return REG_QP_WEIGHT | 16'(qp & 8'hFF);
  endfunction

  function automatic logic [15:0] dest_address(int entry, int word);
    return REG_DEST_TABLE | 16'((entry & 15) << 2) | 16'(word & 3);
  endfunction

  // ----------------------------------------------------------------
  // Context and token words
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [4:0]  credit;
    logic [3:0]  dest;
    logic [2:0]  pmtu;
    logic [23:0] psn;
    logic [15:0] seg_offset;
    logic [15:0] msg_len;
    logic [3:0]  slot_log2;
    logic [3:0]  sq_log2;
    logic [15:0] ci;
    logic [35:0] sq_base;
  } qp_context_t;

  typedef struct packed {
    logic [9:0]  stamp;
    logic [7:0]  rate;
    logic [13:0] tokens;
  } token_word_t;

  typedef struct packed {
    logic [47:0] addr;
    logic [12:0] len;
    logic [23:0] psn;
    logic [7:0]  opcode;
    logic [3:0]  dest;
  } segment_t;

  function automatic int mtu_bytes(logic [2:0] pmtu);
    return 128 << pmtu;
  endfunction

  function automatic logic [47:0] message_address(qp_context_t ctx);
    logic [47:0] slot;
    slot = 48'(ctx.ci & ((17'd1 << ctx.sq_log2) - 17'd1));
    return ({ctx.sq_base, 12'h000}) + (slot << ctx.slot_log2);
  endfunction

  function automatic int segment_lines(logic [47:0] addr, int len);
    return (int'(addr[6:0]) + len + LINE_BYTES - 1) / LINE_BYTES;
  endfunction

  // Next segment of a queue pair, and the context as the pick leaves it
  function automatic segment_t next_segment(inout qp_context_t ctx);
    segment_t seg;
    int       remaining;
    int       len;
    bit       first;
    bit       last;

    remaining = int'(ctx.msg_len) - int'(ctx.seg_offset);
    len       = remaining < mtu_bytes(ctx.pmtu) ? remaining : mtu_bytes(ctx.pmtu);
    first     = ctx.seg_offset == 16'd0;
    last      = remaining == len;

    seg.addr   = message_address(ctx) + 48'(ctx.seg_offset);
    seg.len    = 13'(len);
    seg.psn    = ctx.psn;
    seg.dest   = ctx.dest;
    seg.opcode = (first && last) ? OPCODE_ONLY :
                 first           ? OPCODE_FIRST :
                 last            ? OPCODE_LAST : OPCODE_MIDDLE;

    if (last) begin
      ctx.seg_offset = 16'd0;
      ctx.ci         = ctx.ci + 16'd1;
    end else begin
      ctx.seg_offset = ctx.seg_offset + 16'(len);
    end
    ctx.psn = ctx.psn + 24'd1;
    if (ctx.credit != CREDIT_UNLIMITED) begin
      ctx.credit = ctx.credit - 5'd1;
    end
    return seg;
  endfunction

  function automatic int segment_cost(int len);
    return (len + 63) / 64;
  endfunction

  // Tokens after a refill of the given number of ticks, saturating
  function automatic int refill(int tokens, int rate, int ticks);
    longint total;
    total = longint'(tokens) + longint'(rate) * longint'(ticks);
    return total > TOKENS_MAX ? TOKENS_MAX : int'(total);
  endfunction

  // ----------------------------------------------------------------
  // Host messages
  // ----------------------------------------------------------------

  function automatic logic [63:0] doorbell_word(int qpn, logic [15:0] producer_index);
    return {32'h0, producer_index, 5'h00, 11'(qpn)};
  endfunction

  function automatic logic [63:0] rate_word(int qpn, bit pause, bit set_rate, bit set_credit,
                                           logic [7:0] rate, logic [4:0] credit);
    return {35'h0, credit, rate, 2'b00, set_credit, set_rate, pause, 11'(qpn)};
  endfunction

  // Configuration packet as {tlast, data} words
  typedef logic [32:0] cfg_word_t;
  typedef cfg_word_t   cfg_packet_t[$];
  typedef logic [31:0] word_queue_t[$];

  function automatic cfg_packet_t cfg_packet(logic [3:0] target, logic [15:0] address,
                                             word_queue_t data);
    cfg_packet_t packet;
    packet.push_back({1'b0, CFG_CODE, target, 4'h0, 8'(data.size()), 8'h00});
    packet.push_back({1'b0, 16'h0000, address});
    foreach (data[i]) begin
      packet.push_back({i == data.size() - 1, data[i]});
    end
    return packet;
  endfunction

  // ----------------------------------------------------------------
  // Slice registers
  // ----------------------------------------------------------------

  typedef struct packed {
    bit          valid;
    logic [7:0]  qp;
    qp_context_t context_word;
    token_word_t token;
  } commit_t;

  class txs_slice_config;
    logic [47:0]  src_mac;
    logic [31:0]  src_ip;
    logic [15:0]  udp_src_port;
    logic [15:0]  quiet_cycles;
    logic [15:0]  pkey;
    logic [7:0]   ttl;
    logic [5:0]   dscp;
    logic [47:0]  dest_mac [16];
    logic [31:0]  dest_ip  [16];
    logic [23:0]  dest_qpn [16];
    logic [127:0] staged_context;
    logic [3:0]   weight   [256];

    function new();
      src_mac        = '0;
      src_ip         = '0;
      udp_src_port   = '0;
      staged_context = '0;
      foreach (dest_mac[i]) begin
        dest_mac[i] = '0;
        dest_ip[i]  = '0;
        dest_qpn[i] = '0;
      end
      core_reset();
    endfunction

    // Registers with a reset value, and the per-queue-pair weights
    function void core_reset();
      quiet_cycles = QUIET_CYCLES_RESET;
      pkey         = PKEY_RESET;
      ttl          = TTL_RESET;
      dscp         = '0;
      foreach (weight[i]) begin
        weight[i] = '0;
      end
    endfunction

    // One 32-bit register write, which returns the commit for qp_config word 4
    function commit_t write(logic [15:0] address, logic [31:0] data);
      commit_t commit;
      int      entry;
      commit = '0;

      if (address < 16'h0800) begin
        case (address[2:0])
          3'd0: staged_context[31:0]   = data;
          3'd1: staged_context[63:32]  = data;
          3'd2: staged_context[95:64]  = data;
          3'd3: staged_context[127:96] = data;
          3'd4: begin
            commit.valid        = 1'b1;
            commit.qp           = address[10:3];
            commit.context_word = staged_context;
            commit.token        = data;
          end
          default: ;
        endcase
      end else if (address[15:8] == 8'h08) begin
        weight[address[7:0]] = data[3:0];
      end else if (address[15:6] == 10'b0001_0001_00) begin
        entry = int'(address[5:2]);
        case (address[1:0])
          2'd0: dest_mac[entry][31:0]  = data;
          2'd1: dest_mac[entry][47:32] = data[15:0];
          2'd2: dest_ip[entry]         = data;
          2'd3: dest_qpn[entry]        = data[23:0];
        endcase
      end else begin
        case (address)
          REG_SRC_MAC_LO:   src_mac[31:0]  = data;
          REG_SRC_MAC_HI:   src_mac[47:32] = data[15:0];
          REG_SRC_IP:       src_ip         = data;
          REG_UDP_SRC_PORT: udp_src_port   = data[15:0];
          REG_QUIET_CYCLES: quiet_cycles   = data[15:0];
          REG_PKEY:         pkey           = data[15:0];
          REG_IP_FIELDS: begin
            ttl  = data[7:0];
            dscp = data[13:8];
          end
          default: ;
        endcase
      end
      return commit;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Host memory
  // ----------------------------------------------------------------

  typedef enum int {
    PATTERN_HASH      = 0,
    PATTERN_ALTERNATE = 1
  } payload_pattern_t;

  // The alternating pattern fills each 32-byte word with 0x55 or 0xAA.
  // Words alternate within a line and each line is the complement of the
  // one before, so the completion bus and the egress stream both switch
  // almost every bit on every transfer.
  function automatic byte unsigned host_byte(logic [47:0] addr, payload_pattern_t pattern);
    logic [63:0] mix;
    if (pattern == PATTERN_ALTERNATE) begin
      return (addr[5] ^ addr[7]) ? 8'hAA : 8'h55;
    end
    mix = {16'h0, addr} * 64'h9E37_79B9_7F4A_7C15;
    return mix[63:56] ^ mix[39:32] ^ addr[7:0];
  endfunction

  function automatic logic [1023:0] host_line(logic [47:0] line_addr, payload_pattern_t pattern);
    logic [1023:0] line;
    logic [47:0]   base;
    base = {line_addr[47:7], 7'h00};
    for (int i = 0; i < LINE_BYTES; i++) begin
      line[8*i +: 8] = host_byte(base + 48'(i), pattern);
    end
    return line;
  endfunction

  // ----------------------------------------------------------------
  // Checksum and invariant CRC
  // ----------------------------------------------------------------

  typedef byte unsigned byte_queue_t[$];

  logic [31:0] crc_table [256];
  bit          crc_table_ready = 1'b0;

  function automatic void build_crc_table();
    logic [31:0] value;
    for (int n = 0; n < 256; n++) begin
      value = 32'(n);
      for (int k = 0; k < 8; k++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      end
      crc_table[n] = value;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, byte unsigned data);
    return (crc >> 8) ^ crc_table[(crc[7:0] ^ data) & 8'hFF];
  endfunction

  // Ethernet CRC-32 of a byte string
  function automatic logic [31:0] crc32(byte_queue_t data);
    logic [31:0] crc;
    if (!crc_table_ready) begin
      build_crc_table();
    end
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc32_byte(crc, data[i]);
    end
    return ~crc;
  endfunction

  // Ones' complement of the ones' complement sum of bytes 14 to 33
  function automatic logic [15:0] ipv4_checksum(byte_queue_t packet);
    logic [31:0] sum;
    sum = 32'h0;
    for (int i = 14; i < 34; i += 2) begin
      if (i != 24) begin
        sum = sum + {16'h0, packet[i], packet[i + 1]};
      end
    end
    while (sum[31:16] != 16'h0) begin
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    end
    return ~sum[15:0];
  endfunction

  // Invariant CRC over a packet that ends with its last pad byte
  function automatic logic [31:0] icrc(byte_queue_t packet);
    logic [31:0]  crc;
    byte unsigned data;
    if (!crc_table_ready) begin
      build_crc_table();
    end
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 8; i++) begin
      crc = crc32_byte(crc, 8'hFF);
    end
    for (int i = 14; i < packet.size(); i++) begin
      data = packet[i];
      if (i == 15 || i == 22 || i == 24 || i == 25 || i == 40 || i == 41 || i == 46) begin
        data = 8'hFF;
      end
      crc = crc32_byte(crc, data);
    end
    return ~crc;
  endfunction

  // ----------------------------------------------------------------
  // Packet
  // ----------------------------------------------------------------

  function automatic int pad_bytes(int payload);
    return (4 - (payload % 4)) % 4;
  endfunction

  function automatic int packet_bytes(int payload);
    return HEADER_BYTES + payload + pad_bytes(payload) + ICRC_BYTES;
  endfunction

  function automatic int packet_words(int payload);
    return (packet_bytes(payload) + WORD_BYTES - 1) / WORD_BYTES;
  endfunction

  function automatic logic [31:0] last_keep(int total_bytes);
    int count;
    count = total_bytes % WORD_BYTES;
    return count == 0 ? 32'hFFFF_FFFF : ((32'h1 << count) - 32'h1);
  endfunction

  function automatic void push_field(ref byte_queue_t packet, input logic [47:0] value, input int size);
    for (int i = size - 1; i >= 0; i--) begin
      packet.push_back(value[8*i +: 8]);
    end
  endfunction

  function automatic byte_queue_t build_header(segment_t seg, txs_slice_config cfg);
    byte_queue_t header;
    int          pad;
    int          ip_length;
    logic [15:0] checksum;

    pad       = pad_bytes(int'(seg.len));
    ip_length = 20 + 8 + 12 + int'(seg.len) + pad + ICRC_BYTES;

    // Ethernet
    push_field(header, cfg.dest_mac[seg.dest], 6);
    push_field(header, cfg.src_mac, 6);
    push_field(header, 48'h0800, 2);

    // IPv4
    push_field(header, 48'h45, 1);
    push_field(header, {cfg.dscp, 2'b00}, 1);
    push_field(header, 48'(ip_length), 2);
    push_field(header, 48'h0000, 2);
    push_field(header, 48'h4000, 2);
    push_field(header, cfg.ttl, 1);
    push_field(header, 48'd17, 1);
    push_field(header, 48'h0000, 2);
    push_field(header, cfg.src_ip, 4);
    push_field(header, cfg.dest_ip[seg.dest], 4);

    // UDP
    push_field(header, cfg.udp_src_port, 2);
    push_field(header, ROCE_UDP_PORT, 2);
    push_field(header, 48'(ip_length - 20), 2);
    push_field(header, 48'h0000, 2);

    // Base transport header
    push_field(header, seg.opcode, 1);
    push_field(header, 48'(pad << 4), 1);
    push_field(header, cfg.pkey, 2);
    push_field(header, 48'h00, 1);
    push_field(header, cfg.dest_qpn[seg.dest], 3);
    push_field(header, 48'h00, 1);
    push_field(header, seg.psn, 3);

    checksum   = ipv4_checksum(header);
    header[24] = checksum[15:8];
    header[25] = checksum[7:0];
    return header;
  endfunction

  // Bytes of the packet that a segment becomes, ICRC included
  function automatic byte_queue_t expected_packet(segment_t seg, txs_slice_config cfg,
                                                  payload_pattern_t pattern);
    byte_queue_t packet;
    logic [31:0] crc;

    packet = build_header(seg, cfg);
    for (int i = 0; i < int'(seg.len); i++) begin
      packet.push_back(host_byte(seg.addr + 48'(i), pattern));
    end
    for (int i = 0; i < pad_bytes(int'(seg.len)); i++) begin
      packet.push_back(8'h00);
    end
    crc = icrc(packet);
    for (int i = 0; i < ICRC_BYTES; i++) begin
      packet.push_back(crc[8*i +: 8]);
    end
    return packet;
  endfunction

  // Name of the field that holds a packet byte, for messages
  function automatic string field_name(int index, int payload);
    int pad;
    pad = pad_bytes(payload);
    if (index < 6)  return "Ethernet destination";
    if (index < 12) return "Ethernet source";
    if (index < 14) return "EtherType";
    if (index < 16) return "IPv4 version, DSCP";
    if (index < 18) return "IPv4 total length";
    if (index < 22) return "IPv4 identification, flags";
    if (index < 24) return "IPv4 TTL, protocol";
    if (index < 26) return "IPv4 checksum";
    if (index < 30) return "IPv4 source";
    if (index < 34) return "IPv4 destination";
    if (index < 38) return "UDP ports";
    if (index < 42) return "UDP length, checksum";
    if (index < 44) return "BTH opcode, pad count";
    if (index < 46) return "BTH partition key";
    if (index < 51) return "BTH destination QP";
    if (index < 54) return "BTH PSN";
    if (index < HEADER_BYTES + payload) return "payload";
    if (index < HEADER_BYTES + payload + pad) return "pad";
    return "ICRC";
  endfunction

endpackage
