// ----------------------------------------------------------------
// txs_icrc.sv  pipelined invariant CRC over 256-bit words
// ----------------------------------------------------------------

module txs_icrc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         merge_valid,
  input  logic [255:0] merge_data,
  input  logic         merge_first,
  input  logic         merge_second,
  input  logic         merge_crc_last,
  input  logic         merge_tail,
  input  logic [2:0]   merge_crc_end,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [31:0]  word_keep,
  output logic         word_last
);

  // ----------------------------------------------------------------
  // CRC-32 constants
  // ----------------------------------------------------------------

  localparam logic [31:0] POLY = 32'hEDB88320;

  // Positive bit counts run the register forward over zero input bits,
  // negative counts run it back.
  function automatic logic [31:0] zero_bits(logic [31:0] state, int bits);
    logic [31:0] result;
    result = state;
    for (int step = 0; step < bits; step++) begin
      result = result[0] ? ((result >> 1) ^ POLY) : (result >> 1);
    end
    for (int step = 0; step < -bits; step++) begin
      result = result[31] ? (((result ^ POLY) << 1) | 32'd1) : (result << 1);
    end
    return result;
  endfunction

  // Matrices are kept as flat column lists, column c in bits [32c+31:32c].
  function automatic logic [1023:0] power_matrix(int bits);
    logic [1023:0] columns;
    for (int column = 0; column < 32; column++) begin
      columns[32*column +: 32] = zero_bits(32'd1 << column, bits);
    end
    return columns;
  endfunction

  // The running state is kept multiplied by M^-240, so a word that ends
  // the CRC at byte 4i+2 needs only M^32i after the last word. Column p
  // of the word matrix is then M^(16-p) applied to bit 0.
  function automatic logic [8191:0] word_matrix();
    logic [8191:0] columns;
    columns[32*16 +: 32] = 32'd1;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      columns[32*bit_index +: 32] = zero_bits(columns[32*(bit_index + 1) +: 32], 1);
    end
    for (int bit_index = 17; bit_index < 256; bit_index++) begin
      columns[32*bit_index +: 32] = zero_bits(columns[32*(bit_index - 1) +: 32], -1);
    end
    return columns;
  endfunction

  // State after the eight 0xFF bytes that stand in for the LRH, moved back
  // over the 14 Ethernet bytes of word 0 and into the M^-240 basis, and
  // advanced over one word.
  function automatic logic [31:0] first_constant();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int step = 0; step < 64; step++) begin
      state = zero_bits(state ^ 32'd1, 1);
    end
    return zero_bits(state, 256 - 240 - 112);
  endfunction

  localparam logic [8191:0] WORD_MATRIX  = word_matrix();
  localparam logic [1023:0] WORD_ADVANCE = power_matrix(256);
  localparam logic [1023:0] END_128      = power_matrix(128);
  localparam logic [1023:0] END_64       = power_matrix(64);
  localparam logic [1023:0] END_32       = power_matrix(32);
  localparam logic [31:0]   FIRST_STATE  = first_constant();

  function automatic logic [31:0] multiply(logic [1023:0] matrix, logic [31:0] state);
    logic [31:0] result;
    result = '0;
    for (int column = 0; column < 32; column++) begin
      result = result ^ ({32{state[column]}} & matrix[32*column +: 32]);
    end
    return result;
  endfunction

  // ----------------------------------------------------------------
  // Invariant mask and word terms
  // ----------------------------------------------------------------

  // Word 0 drops the Ethernet header and sets DSCP/ECN, TTL and the IPv4
  // checksum to ones. Word 1 sets the UDP checksum and BTH byte 46 to ones.
  logic [255:0]     crc_input;
  logic [3:0][31:0] term;

  always_comb begin
    crc_input = merge_data;
    if (merge_first) begin
      crc_input[111:0]   = '0;
      crc_input[127:120] = 8'hFF;
      crc_input[183:176] = 8'hFF;
      crc_input[207:192] = 16'hFFFF;
    end
    if (merge_second) begin
      crc_input[79:64]   = 16'hFFFF;
      crc_input[119:112] = 8'hFF;
    end
  end

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      term[quarter] = '0;
      for (int bit_index = 64 * quarter; bit_index < 64 * quarter + 64; bit_index++) begin
        term[quarter] = term[quarter] ^ ({32{crc_input[bit_index]}} & WORD_MATRIX[32*bit_index +: 32]);
      end
    end
  end

  // ----------------------------------------------------------------
  // Term stage
  // ----------------------------------------------------------------

  logic             term_valid;
  logic [255:0]     term_data;
  logic [3:0][31:0] term_q;
  logic             term_first;
  logic             term_crc_last;
  logic             term_tail;
  logic [2:0]       term_crc_end;
  logic             term_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else if (advance) begin
      term_valid <= merge_valid;
    end
  end

  txs_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (advance & merge_valid),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_data     <= merge_data;
    term_q        <= term;
    term_first    <= merge_first;
    term_crc_last <= merge_crc_last;
    term_tail     <= merge_tail;
    term_crc_end  <= merge_crc_end;
  end

  // ----------------------------------------------------------------
  // Running CRC stage
  // ----------------------------------------------------------------

  logic [31:0] word_term;
  logic [31:0] carried;
  logic [31:0] state;

  assign word_term = term_q[0] ^ term_q[1] ^ term_q[2] ^ term_q[3];
  assign carried   = term_first ? FIRST_STATE : multiply(WORD_ADVANCE, state);

  logic         state_valid;
  logic [255:0] state_data;
  logic         state_crc_last;
  logic         state_tail;
  logic [2:0]   state_crc_end;
  logic         state_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid <= 1'b0;
    end else if (advance) begin
      state_valid <= term_valid;
    end
  end

  txs_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (advance & term_valid),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_data     <= term_data;
    state_crc_last <= term_crc_last;
    state_tail     <= term_tail;
    state_crc_end  <= term_crc_end;
    if (!term_tail) begin
      state <= carried ^ word_term;
    end
  end

  // ----------------------------------------------------------------
  // End correction, first half
  // ----------------------------------------------------------------

  logic [31:0] after_128;
  logic [31:0] after_64;

  assign after_128 = state_crc_end[2] ? multiply(END_128, state) : state;
  assign after_64  = state_crc_end[1] ? multiply(END_64, after_128) : after_128;

  logic         end_valid;
  logic [255:0] end_data;
  logic         end_crc_last;
  logic         end_tail;
  logic [2:0]   end_crc_end;
  logic [31:0]  end_state;
  logic         end_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else if (advance) begin
      end_valid <= state_valid;
    end
  end

  txs_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (advance & state_valid),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  // end_state holds through the tail word that may follow
  always_ff @(posedge end_clk) begin
    end_data     <= state_data;
    end_crc_last <= state_crc_last;
    end_tail     <= state_tail;
    end_crc_end  <= state_crc_end;
    if (state_crc_last) begin
      end_state <= after_64;
    end
  end

  // ----------------------------------------------------------------
  // End correction, second half, and insertion
  // ----------------------------------------------------------------

  logic [31:0] crc;
  logic        spills;

  assign crc    = ~(end_crc_end[0] ? multiply(END_32, end_state) : end_state);
  assign spills = (end_crc_end == 3'd7);

  // The CRC starts at byte 4i+2 of the last data word. At i = 7 its upper
  // half spills into bytes 0 and 1 of a tail word.
  always_comb begin
    word_data = end_data;
    if (end_crc_last) begin
      for (int index = 2; index < 32; index++) begin
        if ((index - 2) / 4 == int'(end_crc_end)) begin
          word_data[8*index +: 8] = crc[8*((index - 2) % 4) +: 8];
        end
      end
    end
    if (end_tail) begin
      word_data[15:0] = crc[31:16];
    end
  end

  always_comb begin
    word_keep = '1;
    if (end_crc_last && !spills) begin
      word_keep = 32'hFFFFFFFF >> (26 - 4 * end_crc_end);
    end
    if (end_tail) begin
      word_keep = 32'h00000003;
    end
  end

  assign word_valid = end_valid;
  assign word_last  = (end_crc_last & ~spills) | end_tail;

endmodule
