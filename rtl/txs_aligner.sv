// ----------------------------------------------------------------
// txs_aligner.sv  payload byte rotation and header merge
// ----------------------------------------------------------------

module txs_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [255:0] rd_data,
  input  logic         seq_valid,
  input  logic         seq_first,
  input  logic         seq_second,
  input  logic [4:0]   seq_shift,
  input  logic [5:0]   seq_zero,
  input  logic         seq_crc_last,
  input  logic         seq_tail,
  input  logic [2:0]   seq_crc_end,
  input  logic [431:0] hdr_data,
  output logic         merge_valid,
  output logic [255:0] merge_data,
  output logic         merge_first,
  output logic         merge_second,
  output logic         merge_crc_last,
  output logic         merge_tail,
  output logic [2:0]   merge_crc_end
);

  // Header bytes 32 to 53 lead the second word.
  localparam int SECOND_HEADER_BYTES = 22;

  // ----------------------------------------------------------------
  // Coarse rotation, 8-byte steps
  // ----------------------------------------------------------------

  // Both rotations are logarithmic, one mux level for each shift bit.
  logic [255:0] coarse_8;
  logic [255:0] coarse;

  assign coarse_8 = seq_shift[3] ? {rd_data[191:0], rd_data[255:192]} : rd_data;
  assign coarse   = seq_shift[4] ? {coarse_8[127:0], coarse_8[255:128]} : coarse_8;

  // ----------------------------------------------------------------
  // Byte sources of the merge
  // ----------------------------------------------------------------

  // Payload bytes are sorted into current and previous word before the
  // rotate register, so the merge is one AND-OR level ahead of the CRC terms.
  logic [31:0] source_fine;
  logic [31:0] source_previous;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      source_fine[index]     = 1'b0;
      source_previous[index] = 1'b0;
      if (!seq_first && !(seq_second && index < SECOND_HEADER_BYTES) && index < seq_zero) begin
        source_fine[index]     = (index >= seq_shift);
        source_previous[index] = (index < seq_shift);
      end
    end
  end

  logic         rotate_valid;
  logic [255:0] rotate_data;
  logic         rotate_first;
  logic         rotate_second;
  logic [2:0]   rotate_shift;
  logic         rotate_high;
  logic [31:0]  rotate_fine;
  logic [31:0]  rotate_previous;
  logic         rotate_crc_last;
  logic         rotate_tail;
  logic [2:0]   rotate_crc_end;
  logic         rotate_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else if (advance) begin
      rotate_valid <= seq_valid;
    end
  end

  txs_clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (advance & seq_valid),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_data     <= coarse;
    rotate_first    <= seq_first;
    rotate_second   <= seq_second;
    rotate_shift    <= seq_shift[2:0];
    rotate_high     <= seq_second & ~seq_first;
    rotate_fine     <= source_fine;
    rotate_previous <= source_previous;
    rotate_crc_last <= seq_crc_last;
    rotate_tail     <= seq_tail;
    rotate_crc_end  <= seq_crc_end;
  end

  // ----------------------------------------------------------------
  // Header buffer
  // ----------------------------------------------------------------

  // The buffer loads as word 0 enters the rotate stage, so the previous
  // packet's second word has already been merged.
  logic [431:0] header;
  logic         header_clk;

  txs_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (advance & seq_valid & seq_first),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= hdr_data;
  end

  // ----------------------------------------------------------------
  // Fine rotation, 1-byte steps
  // ----------------------------------------------------------------

  logic [255:0] fine_1;
  logic [255:0] fine_2;
  logic [255:0] fine;

  assign fine_1 = rotate_shift[0] ? {rotate_data[247:0], rotate_data[255:248]} : rotate_data;
  assign fine_2 = rotate_shift[1] ? {fine_1[239:0], fine_1[255:240]} : fine_1;
  assign fine   = rotate_shift[2] ? {fine_2[223:0], fine_2[255:224]} : fine_2;

  // previous rotated word
  logic [255:0] previous;
  logic         previous_clk;

  txs_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (advance & rotate_valid),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= fine;
  end

  // ----------------------------------------------------------------
  // Merge
  // ----------------------------------------------------------------

  // Every line word is rotated once. Bytes below the shift come from the
  // previous word, those above it from the current one.
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      merge_data[8*index +: 8] = ({8{rotate_first}}           & header[8*index +: 8])
                               | ({8{rotate_fine[index]}}     & fine[8*index +: 8])
                               | ({8{rotate_previous[index]}} & previous[8*index +: 8]);
      if (index < SECOND_HEADER_BYTES) begin
        merge_data[8*index +: 8] = merge_data[8*index +: 8] | ({8{rotate_high}} & header[256 + 8*index +: 8]);
      end
    end
  end

  assign merge_valid    = rotate_valid;
  assign merge_first    = rotate_first;
  assign merge_second   = rotate_second;
  assign merge_crc_last = rotate_crc_last;
  assign merge_tail     = rotate_tail;
  assign merge_crc_end  = rotate_crc_end;

endmodule
