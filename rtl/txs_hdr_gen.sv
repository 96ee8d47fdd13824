// ----------------------------------------------------------------
// txs_hdr_gen.sv  packet headers and builder word sequence
// ----------------------------------------------------------------

module txs_hdr_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [5:0]   pkt_line,
  input  logic [6:0]   pkt_offset,
  input  logic [12:0]  pkt_len,
  input  logic [23:0]  pkt_psn,
  input  logic [7:0]   pkt_opcode,
  input  logic [3:0]   pkt_dest,
  output logic         free_valid,
  input  logic [47:0]  cfg_src_mac,
  input  logic [31:0]  cfg_src_ip,
  input  logic [15:0]  cfg_udp_src_port,
  input  logic [15:0]  cfg_pkey,
  input  logic [7:0]   cfg_ttl,
  input  logic [5:0]   cfg_dscp,
  output logic [3:0]   dest_rd_index,
  input  logic [47:0]  dest_rd_mac,
  input  logic [31:0]  dest_rd_ip,
  input  logic [23:0]  dest_rd_qpn,
  input  logic         advance,
  output logic         rd_valid,
  output logic [7:0]   rd_addr,
  input  logic         rd_grant,
  output logic         seq_valid,
  output logic         seq_first,
  output logic         seq_second,
  output logic [4:0]   seq_shift,
  output logic [5:0]   seq_zero,
  output logic         seq_crc_last,
  output logic         seq_tail,
  output logic [2:0]   seq_crc_end,
  output logic [431:0] hdr_data
);

  localparam logic [15:0] ROCE_UDP_PORT = 16'd4791;

  // ----------------------------------------------------------------
  // Packet stage
  // ----------------------------------------------------------------

  // A packet stays here for the two cycles of its checksum, then moves
  // to the ready header.
  logic        packet_valid;
  logic        packet_summed;
  logic [5:0]  packet_line;
  logic [6:0]  packet_offset;
  logic [12:0] packet_len;
  logic [23:0] packet_psn;
  logic [7:0]  packet_opcode;
  logic [47:0] packet_mac;
  logic [31:0] packet_ip;
  logic [23:0] packet_qpn;
  logic [31:0] packet_src_ip;
  logic [7:0]  packet_ttl;
  logic [5:0]  packet_dscp;
  logic [15:0] packet_total;
  logic [18:0] packet_fixed_sum;
  logic [18:0] packet_sum;
  logic        packet_move;
  logic        packet_clk;

  assign dest_rd_index = pkt_dest;
  assign pkt_ready     = ~packet_valid | packet_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid  <= 1'b0;
      packet_summed <= 1'b0;
    end else begin
      if (pkt_valid & pkt_ready) begin
        packet_valid  <= 1'b1;
        packet_summed <= 1'b0;
      end else if (packet_move) begin
        packet_valid <= 1'b0;
      end else if (packet_valid) begin
        packet_summed <= 1'b1;
      end
    end
  end

  txs_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (pkt_valid & pkt_ready),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  // IPv4 total length is 44 plus the payload rounded up to four bytes
  always_ff @(posedge packet_clk) begin
    packet_line   <= pkt_line;
    packet_offset <= pkt_offset;
    packet_len    <= pkt_len;
    packet_psn    <= pkt_psn;
    packet_opcode <= pkt_opcode;
    packet_mac    <= dest_rd_mac;
    packet_ip     <= dest_rd_ip;
    packet_qpn    <= dest_rd_qpn;
    packet_src_ip <= cfg_src_ip;
    packet_ttl    <= cfg_ttl;
    packet_dscp   <= cfg_dscp;
    packet_total  <= {3'd0, pkt_len + 13'd47} & 16'hFFFC;
  end

  // Checksum words that come from constants and configuration are summed
  // as the packet loads, to halve the adder tree of the next cycle.
  always_ff @(posedge packet_clk) begin
    packet_fixed_sum <= {3'd0, 8'h45, cfg_dscp, 2'b00}
                      + {3'd0, 16'h4000}
                      + {3'd0, cfg_ttl, 8'd17}
                      + {3'd0, cfg_src_ip[31:16]}
                      + {3'd0, cfg_src_ip[15:0]};
  end

  // IPv4 header sum, identification and checksum fields zero
  logic sum_clk;

  txs_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (packet_valid & ~packet_summed),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    packet_sum <= packet_fixed_sum
                + {3'd0, packet_total}
                + {3'd0, packet_ip[31:16]}
                + {3'd0, packet_ip[15:0]};
  end

  // ----------------------------------------------------------------
  // Ready header
  // ----------------------------------------------------------------

  logic [16:0] fold_once;
  logic [15:0] fold_twice;
  logic [15:0] checksum;
  logic [15:0] udp_total;
  logic [1:0]  pad;
  logic [4:0]  start_byte;
  logic [12:0] payload_end;

  assign fold_once   = {1'b0, packet_sum[15:0]} + {14'd0, packet_sum[18:16]};
  assign fold_twice  = fold_once[15:0] + {15'd0, fold_once[16]};
  assign checksum    = ~fold_twice;
  assign udp_total   = packet_total - 16'd20;
  assign pad         = 2'd0 - packet_len[1:0];
  assign start_byte  = packet_offset[4:0];
  assign payload_end = packet_len + 13'd54;

  logic        ready_valid;
  logic        ready_started;
  logic        ready_load;
  logic        ready_release;
  logic [47:0] ready_dest_mac;
  logic [47:0] ready_src_mac;
  logic [15:0] ready_total;
  logic [5:0]  ready_dscp;
  logic [7:0]  ready_ttl;
  logic [15:0] ready_checksum;
  logic [31:0] ready_src_ip;
  logic [31:0] ready_dest_ip;
  logic [15:0] ready_udp_src_port;
  logic [15:0] ready_udp_total;
  logic [7:0]  ready_opcode;
  logic [1:0]  ready_pad;
  logic [15:0] ready_pkey;
  logic [23:0] ready_qpn;
  logic [23:0] ready_psn;
  logic [7:0]  ready_first_word;
  logic [4:0]  ready_shift;
  logic        ready_early;
  logic [7:0]  ready_reads;
  logic [7:0]  ready_end_word;
  logic [4:0]  ready_end_byte;
  logic [7:0]  ready_crc_word;
  logic [2:0]  ready_crc_end;
  logic        ready_clk;

  assign packet_move = packet_valid & packet_summed & (~ready_valid | ready_release);
  assign ready_load  = packet_move;

  txs_clock_gate u_ready_gate (
    .clk       (clk),
    .enable    (ready_load),
    .scan_en   (scan_en),
    .gated_clk (ready_clk)
  );

  // The payload leads with byte 54, so a line word is rotated left by
  // (22 - start byte) mod 32 bytes. From start byte 23 on, word 1 needs two
  // line words and the first read goes out with word 0.
  always_ff @(posedge ready_clk) begin
    ready_dest_mac     <= packet_mac;
    ready_src_mac      <= cfg_src_mac;
    ready_total        <= packet_total;
    ready_dscp         <= packet_dscp;
    ready_ttl          <= packet_ttl;
    ready_checksum     <= checksum;
    ready_src_ip       <= packet_src_ip;
    ready_dest_ip      <= packet_ip;
    ready_udp_src_port <= cfg_udp_src_port;
    ready_udp_total    <= udp_total;
    ready_opcode       <= packet_opcode;
    ready_pad          <= pad;
    ready_pkey         <= cfg_pkey;
    ready_qpn          <= packet_qpn;
    ready_psn          <= packet_psn;
    ready_first_word   <= {packet_line, packet_offset[6:5]};
    ready_shift        <= 5'd22 - start_byte;
    ready_early        <= (start_byte >= 5'd23);
    ready_reads        <= 8'(({8'd0, start_byte} + packet_len + 13'd31) >> 5);
    ready_end_word     <= payload_end[12:5];
    ready_end_byte     <= payload_end[4:0];
    ready_crc_word     <= 8'((packet_len + 13'd55) >> 5);
    ready_crc_end      <= 3'((packet_len + 13'd55) >> 2);
  end

  // ----------------------------------------------------------------
  // Header bytes
  // ----------------------------------------------------------------

  function automatic logic [7:0] byte_of(logic [47:0] field, int width, int index);
    return field[8 * (width - 1 - index) +: 8];
  endfunction

  always_comb begin
    hdr_data = '0;

    // Ethernet
    for (int index = 0; index < 6; index++) begin
      hdr_data[8*index +: 8]        = byte_of(ready_dest_mac, 6, index);
      hdr_data[8*(6 + index) +: 8]  = byte_of(ready_src_mac, 6, index);
    end
    hdr_data[8*12 +: 8] = 8'h08;
    hdr_data[8*13 +: 8] = 8'h00;

    // IPv4
    hdr_data[8*14 +: 8] = 8'h45;
    hdr_data[8*15 +: 8] = {ready_dscp, 2'b00};
    hdr_data[8*16 +: 8] = ready_total[15:8];
    hdr_data[8*17 +: 8] = ready_total[7:0];
    hdr_data[8*20 +: 8] = 8'h40;
    hdr_data[8*22 +: 8] = ready_ttl;
    hdr_data[8*23 +: 8] = 8'd17;
    hdr_data[8*24 +: 8] = ready_checksum[15:8];
    hdr_data[8*25 +: 8] = ready_checksum[7:0];
    for (int index = 0; index < 4; index++) begin
      hdr_data[8*(26 + index) +: 8] = byte_of({16'd0, ready_src_ip}, 4, index);
      hdr_data[8*(30 + index) +: 8] = byte_of({16'd0, ready_dest_ip}, 4, index);
    end

    // UDP
    hdr_data[8*34 +: 8] = ready_udp_src_port[15:8];
    hdr_data[8*35 +: 8] = ready_udp_src_port[7:0];
    hdr_data[8*36 +: 8] = ROCE_UDP_PORT[15:8];
    hdr_data[8*37 +: 8] = ROCE_UDP_PORT[7:0];
    hdr_data[8*38 +: 8] = ready_udp_total[15:8];
    hdr_data[8*39 +: 8] = ready_udp_total[7:0];

    // base transport header
    hdr_data[8*42 +: 8] = ready_opcode;
    hdr_data[8*43 +: 8] = {2'b00, ready_pad, 4'b0000};
    hdr_data[8*44 +: 8] = ready_pkey[15:8];
    hdr_data[8*45 +: 8] = ready_pkey[7:0];
    for (int index = 0; index < 3; index++) begin
      hdr_data[8*(47 + index) +: 8] = byte_of({24'd0, ready_qpn}, 3, index);
      hdr_data[8*(51 + index) +: 8] = byte_of({24'd0, ready_psn}, 3, index);
    end
  end

  // ----------------------------------------------------------------
  // Word sequencer
  // ----------------------------------------------------------------

  logic       active;
  logic [7:0] word;
  logic       at_first;
  logic [7:0] read_word;
  logic [7:0] reads_left;
  logic [4:0] shift;
  logic       early;
  logic [7:0] end_word;
  logic [4:0] end_byte;
  logic [7:0] crc_word;
  logic [2:0] crc_end;

  logic       read_now;
  logic       is_crc_last;
  logic       is_tail;
  logic       is_last;
  logic [5:0] zero_from;
  logic       step;
  logic       start;

  assign read_now    = (reads_left != 8'd0) & (~at_first | early);
  assign is_crc_last = (word == crc_word);
  assign is_tail     = (crc_end == 3'd7) & (word == crc_word + 8'd1);
  assign is_last     = (crc_end == 3'd7) ? is_tail : is_crc_last;

  always_comb begin
    if (word < end_word) begin
      zero_from = 6'd32;
    end else if (word == end_word) begin
      zero_from = {1'b0, end_byte};
    end else begin
      zero_from = 6'd0;
    end
  end

  assign rd_valid = active & advance & read_now;
  assign rd_addr  = read_word;
  assign step     = active & advance & (~read_now | rd_grant);
  assign start    = ready_valid & ~ready_started & (~active | (step & is_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (step & is_last) begin
      active <= 1'b0;
    end
  end

  logic params_clk;
  logic count_clk;

  txs_clock_gate u_params_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (params_clk)
  );

  always_ff @(posedge params_clk) begin
    shift    <= ready_shift;
    early    <= ready_early;
    end_word <= ready_end_word;
    end_byte <= ready_end_byte;
    crc_word <= ready_crc_word;
    crc_end  <= ready_crc_end;
  end

  txs_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (start | step),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (start) begin
      word       <= '0;
      at_first   <= 1'b1;
      read_word  <= ready_first_word;
      reads_left <= ready_reads;
    end else begin
      word     <= word + 8'd1;
      at_first <= 1'b0;
      if (read_now) begin
        read_word  <= read_word + 8'd1;
        reads_left <= reads_left - 8'd1;
      end
    end
  end

  // ready header handshake
  assign ready_release = advance & seq_valid & seq_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid   <= 1'b0;
      ready_started <= 1'b0;
    end else begin
      if (ready_load) begin
        ready_valid   <= 1'b1;
        ready_started <= 1'b0;
      end else if (ready_release) begin
        ready_valid   <= 1'b0;
        ready_started <= 1'b0;
      end else if (start) begin
        ready_started <= 1'b1;
      end
    end
  end

  // A line goes back to fetch as soon as its last word has been read, so
  // the next segment can be fetched while a long one is still being sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= step & read_now & ((read_word[1:0] == 2'd3) | (reads_left == 8'd1));
    end
  end

  // ----------------------------------------------------------------
  // Word control register
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
    end else if (advance) begin
      seq_valid <= step;
    end
  end

  logic control_clk;

  txs_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    seq_first    <= at_first;
    seq_second   <= (word == 8'd1);
    seq_shift    <= shift;
    seq_zero     <= zero_from;
    seq_crc_last <= is_crc_last;
    seq_tail     <= is_tail;
    seq_crc_end  <= crc_end;
  end

endmodule
