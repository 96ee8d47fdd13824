// ----------------------------------------------------------------
// txs_fetch.sv  staging allocation, read requests and completions
// ----------------------------------------------------------------

module txs_fetch #(
  parameter int PACKET_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  cfg_quiet_cycles,
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic [47:0]  seg_addr,
  input  logic [12:0]  seg_len,
  input  logic [23:0]  seg_psn,
  input  logic [7:0]   seg_opcode,
  input  logic [3:0]   seg_dest,
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [47:0]  rdreq_addr,
  output logic [12:0]  rdreq_len,
  output logic [5:0]   rdreq_line,
  input  logic         beat_valid,
  input  logic [5:0]   beat_line,
  output logic         beat_accept,
  output logic         beat_drop,
  input  logic [63:0]  line_pending,
  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [5:0]   pkt_line,
  output logic [6:0]   pkt_offset,
  output logic [12:0]  pkt_len,
  output logic [23:0]  pkt_psn,
  output logic [7:0]   pkt_opcode,
  output logic [3:0]   pkt_dest,
  input  logic         free_valid
);

  // Every packet holds one staging line at least, so 64 entries never
  // limit the requests in flight. A smaller power of two trades the
  // short-packet round trip for area.
  localparam int TABLE_BITS = $clog2(PACKET_ENTRIES);

  // ----------------------------------------------------------------
  // Quiet time after reset
  // ----------------------------------------------------------------

  // Beats of requests issued before a reset may still arrive. No request
  // is issued until they have drained, so no tag is reused too early.
  logic [15:0] quiet_count;
  logic        quiet_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      quiet_done  <= 1'b0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 16'd1;
      quiet_done  <= (quiet_count >= cfg_quiet_cycles);
    end
  end

  // ----------------------------------------------------------------
  // Descriptor queue
  // ----------------------------------------------------------------

  // Only the four RC send opcodes occur (0x00, 0x01, 0x02, 0x04), so
  // bits [2:0] are kept.
  typedef struct packed {
    logic [47:0] addr;
    logic [12:0] len;
    logic [23:0] psn;
    logic [2:0]  opcode;
    logic [3:0]  dest;
    logic [5:0]  lines;
  } descriptor_t;

  descriptor_t queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  descriptor_t incoming;
  descriptor_t head;
  logic        unused_opcode_bits;

  assign unused_opcode_bits = ^seg_opcode[7:3];

  always_comb begin
    incoming.addr   = seg_addr;
    incoming.len    = seg_len;
    incoming.psn    = seg_psn;
    incoming.opcode = seg_opcode[2:0];
    incoming.dest   = seg_dest;
    incoming.lines  = 6'(({6'd0, seg_addr[6:0]} + seg_len + 13'd127) >> 7);
  end

  assign seg_ready  = (queue_count != 3'd4);
  assign queue_push = seg_valid & seg_ready;

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic        entry_load;
    logic        entry_clk;
    descriptor_t entry_q;

    assign entry_load = queue_push & (queue_write == entry);

    txs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign queue[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // ----------------------------------------------------------------
  // Head register
  // ----------------------------------------------------------------

  // The head entry is copied into its own register, so the pop decision
  // starts from flops and not from the queue read mux. Both candidates are
  // ready before the pop is known.
  logic [1:0]  queue_next;
  descriptor_t head_stay;
  descriptor_t head_after_pop;
  logic        head_clk;

  assign queue_next     = queue_read + 2'd1;
  assign head_stay      = (queue_push & (queue_write == queue_read)) ? incoming : queue[queue_read];
  assign head_after_pop = (queue_push & (queue_write == queue_next)) ? incoming : queue[queue_next];

  txs_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (queue_push | queue_pop),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= queue_pop ? head_after_pop : head_stay;
  end

  // ----------------------------------------------------------------
  // Line allocation
  // ----------------------------------------------------------------

  logic [5:0]   alloc_line;
  logic [6:0]   free_lines;
  logic         packet_empty;
  logic         packet_full;
  logic         request_space;
  logic [63:0]  alloc_run;
  logic [127:0] alloc_shifted;
  logic [63:0]  alloc_mask;
  logic [63:0]  waiting;

  logic [7:0]   lines_left;
  logic [6:0]   free_kept;
  logic [6:0]   free_taken;

  // A borrow out of lines_left means the head does not fit.
  assign lines_left = {1'b0, free_lines} - {2'd0, head.lines};

  assign queue_pop = (queue_count != 3'd0) & quiet_done & request_space
                   & ~lines_left[7]
                   & ~packet_full;

  // lines alloc_line to alloc_line + lines - 1, modulo 64
  assign alloc_run     = ~(64'hFFFFFFFFFFFFFFFF << head.lines);
  assign alloc_shifted = {64'd0, alloc_run} << alloc_line;
  assign alloc_mask    = alloc_shifted[63:0] | alloc_shifted[127:64];

  logic        build_load;
  logic        build_size;
  logic [5:0]  build_lines;

  // Both outcomes of the pop are summed ahead, so the late pop only selects.
  assign free_kept  = free_lines + {6'd0, free_valid};
  assign free_taken = lines_left[6:0] + {6'd0, free_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_line <= '0;
      free_lines <= 7'd64;
    end else begin
      if (queue_pop) begin
        alloc_line <= alloc_line + head.lines;
      end
      free_lines <= queue_pop ? free_taken : free_kept;
    end
  end

  // ----------------------------------------------------------------
  // Waiting lines and completion acceptance
  // ----------------------------------------------------------------

  assign beat_accept = beat_valid & waiting[beat_line];
  assign beat_drop   = beat_valid & ~waiting[beat_line];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int line = 0; line < 64; line++) begin
        if (queue_pop && alloc_mask[line]) begin
          waiting[line] <= 1'b1;
        end else if (beat_accept && beat_line == 6'(line)) begin
          waiting[line] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Read request skid buffer
  // ----------------------------------------------------------------

  logic        request_valid;
  logic [47:0] request_addr;
  logic [12:0] request_len;
  logic [5:0]  request_line;
  logic        skid_valid;
  logic [47:0] skid_addr;
  logic [12:0] skid_len;
  logic [5:0]  skid_line;
  logic        request_load;
  logic        skid_load;
  logic        request_clk;
  logic        skid_clk;

  // rdreq_ready reaches only the load enables below
  assign request_space = ~skid_valid;
  assign request_load  = (~request_valid | rdreq_ready) & (skid_valid | queue_pop);
  assign skid_load     = request_valid & ~rdreq_ready & queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (~request_valid | rdreq_ready) begin
        request_valid <= skid_valid | queue_pop;
        skid_valid    <= 1'b0;
      end else if (queue_pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  txs_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr <= skid_valid ? skid_addr : head.addr;
    request_len  <= skid_valid ? skid_len : head.len;
    request_line <= skid_valid ? skid_line : alloc_line;
  end

  txs_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr <= head.addr;
    skid_len  <= head.len;
    skid_line <= alloc_line;
  end

  assign rdreq_valid = request_valid & rst_n;
  assign rdreq_addr  = request_addr;
  assign rdreq_len   = request_len;
  assign rdreq_line  = request_line;

  // ----------------------------------------------------------------
  // Packet table
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [6:0]  offset;
    logic [12:0] len;
    logic [23:0] psn;
    logic [2:0]  opcode;
    logic [3:0]  dest;
  } packet_t;

  packet_t               table_entry [PACKET_ENTRIES];
  logic [TABLE_BITS:0]   table_write;
  logic [TABLE_BITS:0]   table_read;
  packet_t               written;

  always_comb begin
    written.offset = head.addr[6:0];
    written.len    = head.len;
    written.psn    = head.psn;
    written.opcode = head.opcode;
    written.dest   = head.dest;
  end

  for (genvar entry = 0; entry < PACKET_ENTRIES; entry++) begin : g_table
    logic    entry_load;
    logic    entry_clk;
    packet_t entry_q;

    assign entry_load = queue_pop & (table_write[TABLE_BITS-1:0] == TABLE_BITS'(entry));

    txs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= written;
    end

    assign table_entry[entry] = entry_q;
  end

  // The pointers carry one wrap bit, so occupancy needs no counter on the
  // late pop and build enables.
  assign packet_empty = (table_write == table_read);
  assign packet_full  = (table_write == {~table_read[TABLE_BITS], table_read[TABLE_BITS-1:0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= '0;
      table_read  <= '0;
    end else begin
      if (queue_pop) begin
        table_write <= table_write + 1'b1;
      end
      if (build_load) begin
        table_read <= table_read + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Build head
  // ----------------------------------------------------------------

  // The head loads in one cycle and is sized in the next, to keep the
  // table read and the line count out of one path. A packet is offered
  // once its last line is in the banks. Beats of one request arrive in
  // order and every bank writes in arrival order, so its earlier lines
  // are complete too.
  logic        build_valid;
  logic        build_sized;
  packet_t     build;
  logic [5:0]  build_line;
  logic [5:0]  build_last;
  logic        build_clk;

  assign build_load  = ~packet_empty & (~build_valid | (pkt_valid & pkt_ready));
  assign build_size  = build_valid & ~build_sized;
  assign build_lines = 6'(({6'd0, build.offset} + build.len + 13'd127) >> 7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
      build_sized <= 1'b0;
      build_line  <= '0;
    end else begin
      if (build_load) begin
        build_valid <= 1'b1;
        build_sized <= 1'b0;
      end else if (pkt_valid & pkt_ready) begin
        build_valid <= 1'b0;
      end else if (build_size) begin
        build_sized <= 1'b1;
      end
      if (pkt_valid & pkt_ready) begin
        build_line <= build_line + build_lines;
      end
    end
  end

  txs_clock_gate u_build_gate (
    .clk       (clk),
    .enable    (build_load),
    .scan_en   (scan_en),
    .gated_clk (build_clk)
  );

  always_ff @(posedge build_clk) begin
    build <= table_entry[table_read[TABLE_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    if (build_size) begin
      build_last <= build_line + build_lines - 6'd1;
    end
  end

  assign pkt_valid  = build_valid & build_sized & ~waiting[build_last] & ~line_pending[build_last];
  assign pkt_line   = build_line;
  assign pkt_offset = build.offset;
  assign pkt_len    = build.len;
  assign pkt_psn    = build.psn;
  assign pkt_opcode = {5'd0, build.opcode};
  assign pkt_dest   = build.dest;

endmodule
