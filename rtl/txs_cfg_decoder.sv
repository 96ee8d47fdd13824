// ----------------------------------------------------------------
// txs_cfg_decoder.sv  configuration packets to slice register writes
// ----------------------------------------------------------------

module txs_cfg_decoder (
  input  logic                 clk_cfg,
  input  logic                 cfg_rst_n,
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic [3:0]           column_rst_n,
  input  logic                 scan_en,
  input  logic [31:0]          cfg_tdata,
  input  logic                 cfg_tvalid,
  output logic                 cfg_tready,
  input  logic                 cfg_tlast,
  output logic [7:0]           csr_valid,
  output logic [3:0][15:0]     csr_column_addr,
  output logic [3:0][31:0]     csr_column_data,
  input  logic [7:0]           csr_credit
);

  localparam logic [7:0] PACKET_CODE = 8'hC5;

  typedef enum logic [2:0] {
    RECEIVE,
    DISCARD,
    LOAD,
    RAISE,
    WAIT_ACK
  } state_t;

  // Handshake crossing. hold is written only in LOAD, one cfg cycle before req rises, and stays
  // unchanged until ack has been seen, so the core side captures it with an enable from req_sync.
  logic        req;
  logic        req_sync;
  logic        ack;
  logic        ack_sync;
  logic [51:0] hold;

  // ================================================================
  // Configuration clock domain
  // ================================================================

  state_t            state;
  state_t            next_state;
  logic              ready_q;
  logic              word_fire;
  logic [3:0]        word_index;
  logic              header_ok;
  logic              data_last;
  logic [3:0]        packet_target;
  logic [3:0]        packet_count;
  logic [15:0]       write_addr;
  logic [2:0]        write_index;
  logic              last_write;
  logic              write_done;
  logic [7:0][31:0]  buffer;

  assign cfg_tready = ready_q & cfg_rst_n;
  assign word_fire  = cfg_tvalid & cfg_tready;

  // header and length checks
  assign header_ok = (cfg_tdata[31:24] == PACKET_CODE)
                   & (~cfg_tdata[23] | (cfg_tdata[23:20] == 4'hF))
                   & (cfg_tdata[15:8] != 8'd0)
                   & (cfg_tdata[15:8] <= 8'd8);
  assign data_last  = (word_index == packet_count + 4'd1);
  assign last_write = (write_index == packet_count[2:0] - 3'd1);
  assign write_done = (state == WAIT_ACK) & ack_sync;

  always_comb begin
    next_state = state;
    case (state)
      RECEIVE: begin
        if (word_fire) begin
          if (word_index == 4'd0) begin
            if (!header_ok && !cfg_tlast) begin
              next_state = DISCARD;
            end
          end else if (word_index >= 4'd2 && data_last && cfg_tlast) begin
            next_state = LOAD;
          end else if (word_index >= 4'd2 && data_last) begin
            next_state = DISCARD;
          end
        end
      end
      DISCARD: begin
        if (word_fire && cfg_tlast) begin
          next_state = RECEIVE;
        end
      end
      LOAD: begin
        next_state = RAISE;
      end
      RAISE: begin
        if (!ack_sync) begin
          next_state = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (ack_sync && last_write) begin
          next_state = RECEIVE;
        end else if (ack_sync) begin
          next_state = LOAD;
        end
      end
      default: begin
        next_state = RECEIVE;
      end
    endcase
  end

  // state and request
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      state   <= RECEIVE;
      ready_q <= 1'b0;
      req     <= 1'b0;
    end else begin
      state   <= next_state;
      ready_q <= (next_state == RECEIVE) | (next_state == DISCARD);
      if (state == RAISE && !ack_sync) begin
        req <= 1'b1;
      end else if (write_done) begin
        req <= 1'b0;
      end
    end
  end

  // word and write counters
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      word_index  <= 4'd0;
      write_index <= 3'd0;
    end else begin
      if (state != RECEIVE || (word_fire && (cfg_tlast || next_state != RECEIVE))) begin
        word_index <= 4'd0;
      end else if (word_fire) begin
        word_index <= word_index + 4'd1;
      end

      if (state == RECEIVE) begin
        write_index <= 3'd0;
      end else if (write_done) begin
        write_index <= write_index + 3'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Packet buffer
  // ----------------------------------------------------------------

  logic header_load;
  logic address_load;
  logic address_enable;
  logic address_clk;

  assign header_load    = word_fire & (state == RECEIVE) & (word_index == 4'd0);
  assign address_load   = word_fire & (state == RECEIVE) & (word_index == 4'd1);
  assign address_enable = address_load | write_done;

  always_ff @(posedge clk_cfg) begin
    if (header_load) begin
      packet_target <= cfg_tdata[23:20];
      packet_count  <= cfg_tdata[11:8];
    end
  end

  txs_clock_gate u_address_gate (
    .clk       (clk_cfg),
    .enable    (address_enable),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_addr <= address_load ? cfg_tdata[15:0] : write_addr + 16'd1;
  end

  for (genvar word = 0; word < 8; word++) begin : g_buffer
    logic word_clk;
    logic [31:0] word_q;

    txs_clock_gate u_word_gate (
      .clk       (clk_cfg),
      .enable    (word_fire & (state == RECEIVE) & (word_index == 4'(word + 2))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= cfg_tdata;
    end

    assign buffer[word] = word_q;
  end

  // ----------------------------------------------------------------
  // Hold register
  // ----------------------------------------------------------------

  logic hold_clk;

  txs_clock_gate u_hold_gate (
    .clk       (clk_cfg),
    .enable    (state == LOAD),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= {packet_target, write_addr, buffer[write_index]};
  end

  // After a configuration reset req stays low until ack_sync is low, so the core side first
  // finishes the handshake that the reset cut and a write it captured is not repeated.
  txs_sync u_ack_sync (
    .clk      (clk_cfg),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // ================================================================
  // Core clock domain
  // ================================================================

  logic        capture;
  logic        pending;
  logic        issue;
  logic [51:0] write_q;
  logic        write_clk;
  logic [7:0]  target_mask;
  logic [7:0]  credit_free;

  txs_sync u_req_sync (
    .clk      (clk_core),
    .async_in (req),
    .sync_out (req_sync)
  );

  assign capture = req_sync & ~ack & ~pending & core_rst_n;

  // ack has no reset of its own. A core reset blocks capture, and ack then falls only when req
  // falls, so a request acknowledged before the reset is never captured again after it.
  always_ff @(posedge clk_core) begin
    ack <= capture | (ack & req_sync);
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
    end else if (issue) begin
      pending <= 1'b0;
    end
  end

  txs_clock_gate u_write_gate (
    .clk       (clk_core),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_q <= hold;
  end

  // target 15 writes every slice
  assign target_mask = write_q[51] ? 8'hFF : (8'd1 << write_q[50:48]);
  assign issue       = pending & ((target_mask & ~credit_free) == 8'd0);

  // ----------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------

  logic [3:0][7:0] credit_pipe;
  logic [7:0][2:0] credit;

  always_ff @(posedge clk_core) begin
    if (!column_rst_n[3]) begin
      credit_pipe[3] <= 8'd0;
    end else begin
      credit_pipe[3] <= csr_credit & 8'b1000_1000;
    end
  end

  for (genvar column = 0; column < 3; column++) begin : g_credit_pipe
    always_ff @(posedge clk_core) begin
      if (!column_rst_n[column]) begin
        credit_pipe[column] <= 8'd0;
      end else begin
        credit_pipe[column] <= credit_pipe[column + 1] | (csr_credit & (8'b0001_0001 << column));
      end
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_credit
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        credit[slice] <= 3'd4;
      end else begin
        credit[slice] <= credit[slice] - {2'b00, issue & target_mask[slice]} + {2'b00, credit_pipe[0][slice]};
      end
    end

    assign credit_free[slice] = (credit[slice] != 3'd0);
  end

  // ----------------------------------------------------------------
  // Spine broadcast
  // ----------------------------------------------------------------

  logic [3:0][7:0]  stage_valid;
  logic [3:0]       stage_load;
  logic [2:0][47:0] stage_write;

  always_ff @(posedge clk_core) begin
    if (!column_rst_n[0]) begin
      stage_valid[0] <= 8'd0;
    end else begin
      stage_valid[0] <= issue ? target_mask : 8'd0;
    end
  end

  assign stage_load[0] = issue;

  for (genvar column = 1; column < 4; column++) begin : g_stage
    localparam logic [7:0] BEYOND = {{2{4'b1111 << column}}};

    always_ff @(posedge clk_core) begin
      if (!column_rst_n[column]) begin
        stage_valid[column] <= 8'd0;
      end else begin
        stage_valid[column] <= stage_valid[column - 1] & BEYOND;
      end
    end

    assign stage_load[column] = |(stage_valid[column - 1] & BEYOND);
  end

  for (genvar column = 0; column < 4; column++) begin : g_stage_data
    logic        stage_clk;
    logic [47:0] stage_q;

    txs_clock_gate u_stage_gate (
      .clk       (clk_core),
      .enable    (stage_load[column]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (column == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        stage_q <= write_q[47:0];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        stage_q <= stage_write[column - 1];
      end
    end

    if (column < 3) begin : g_forward
      assign stage_write[column] = stage_q;
    end

    assign csr_valid[column]       = stage_valid[column][column];
    assign csr_valid[column + 4]   = stage_valid[column][column + 4];
    assign csr_column_addr[column] = stage_q[47:32];
    assign csr_column_data[column] = stage_q[31:0];
  end

endmodule
