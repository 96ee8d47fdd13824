// ----------------------------------------------------------------
// txs_mbist.sv  March C- controller for the slice memories
// ----------------------------------------------------------------

module txs_mbist (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mbist_en,
  input  logic                 mbist_start,
  output logic                 mbist_done,
  output logic                 mbist_fail,
  output logic                 mbist_ce,
  output logic                 mbist_we,
  output logic [7:0]           mbist_addr,
  output logic                 mbist_data,
  output logic [3:0]           mbist_bank_data,
  input  logic [127:0]         ctx_rdata,
  input  logic [31:0]          tok_rdata,
  input  logic [3:0][255:0]    bank_rdata
);

  // ----------------------------------------------------------------
  // March C- elements
  // ----------------------------------------------------------------
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start_q;
  logic       start_prev;
  logic       start_edge;
  logic       running;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;

  logic       two_operations;
  logic       descending;
  logic       next_descending;
  logic       last_address;
  logic       address_step;
  logic       element_end;
  logic       sequence_end;
  logic       write_now;
  logic       data_now;

  // start edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q    <= 1'b0;
      start_prev <= 1'b0;
    end else begin
      start_q    <= mbist_start;
      start_prev <= start_q;
    end
  end

  assign start_edge = mbist_en & start_q & ~start_prev;

  // element decode
  assign two_operations  = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_address    = descending ? (address == 8'd0) : (address == 8'd255);
  assign address_step    = ~two_operations | phase;
  assign element_end     = address_step & last_address;
  assign sequence_end    = running & element_end & (element == LAST_ELEMENT);

  // the first operation of a two-operation element reads ~element[0] and the second writes element[0]
  assign write_now = (element == 3'd0) | (two_operations & phase);
  assign data_now  = two_operations & (phase ? element[0] : ~element[0]);

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      running <= 1'b0;
      element <= 3'd0;
      phase   <= 1'b0;
      address <= 8'd0;
    end else if (start_edge) begin
      running <= 1'b1;
      element <= 3'd0;
      phase   <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      phase <= two_operations & ~phase;

      if (element_end) begin
        element <= element + 3'd1;
        address <= next_descending ? 8'd255 : 8'd0;
        if (element == LAST_ELEMENT) begin
          running <= 1'b0;
        end
      end else if (address_step) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Memory port registers
  // ----------------------------------------------------------------

  logic issue_read;
  logic issue_expect;
  logic issue_bank;
  logic issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      mbist_ce   <= 1'b0;
      mbist_we   <= 1'b0;
      issue_read <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      mbist_ce   <= running;
      mbist_we   <= running & write_now;
      issue_read <= running & ~write_now;
      issue_last <= sequence_end;
    end
  end

  always_ff @(posedge clk) begin
    mbist_addr   <= address;
    issue_bank   <= (address[7:6] == 2'b00);
  end

  // Each staging bank gets its own copy of the write data, placed beside it,
  // because one flop for all four banks reaches across the core and misses
  // setup. Keep stops synthesis from merging these flops.
  (* keep *) always_ff @(posedge clk) mbist_data <= data_now;
  (* keep *) always_ff @(posedge clk) issue_expect <= data_now;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_data
    (* keep *) always_ff @(posedge clk) mbist_bank_data[bank] <= data_now;
  end

  // ----------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------

  logic       check_read;
  logic       check_expect;
  logic       check_bank;
  logic       check_last;
  logic       ctx_error;
  logic       tok_error;
  logic [3:0] bank_error;
  logic       error_last;

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      check_read <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check_read <= issue_read;
      check_last <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    check_expect <= issue_expect;
    check_bank   <= issue_bank;
  end

  // One error flag per memory keeps each compare tree beside its macro.
  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_en) begin
      ctx_error  <= 1'b0;
      tok_error  <= 1'b0;
      bank_error <= 4'b0000;
      error_last <= 1'b0;
    end else begin
      ctx_error  <= check_read & (|(ctx_rdata ^ {128{check_expect}}));
      tok_error  <= check_read & (|(tok_rdata ^ {32{check_expect}}));
      for (int bank = 0; bank < 4; bank++) begin
        bank_error[bank] <= check_read & check_bank & (|(bank_rdata[bank] ^ {256{check_expect}}));
      end
      error_last <= check_last;
    end
  end

  // ----------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------

  logic done_q;
  logic fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (start_edge) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      done_q <= done_q | error_last;
      fail_q <= fail_q | ctx_error | tok_error | (|bank_error);
    end
  end

  assign mbist_done = done_q & rst_n;
  assign mbist_fail = fail_q & rst_n;

endmodule
