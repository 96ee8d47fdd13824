// ----------------------------------------------------------------
// txs_staging.sv  staging bank write queues and read port
// ----------------------------------------------------------------

module txs_staging (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 cpl_valid,
  input  logic [1023:0]        cpl_data,
  input  logic [5:0]           cpl_line,
  input  logic [5:0]           cpl_beat,
  output logic                 beat_valid,
  output logic [5:0]           beat_line,
  input  logic                 beat_accept,
  output logic [63:0]          line_pending,
  input  logic                 rd_valid,
  input  logic [7:0]           rd_addr,
  output logic                 rd_grant,
  input  logic                 rd_take,
  output logic [255:0]         rd_data,
  output logic [3:0]           bank_ce,
  output logic [3:0]           bank_we,
  output logic [3:0][5:0]      bank_addr,
  output logic [3:0][255:0]    bank_wdata,
  input  logic [3:0][255:0]    bank_rdata
);

  // ----------------------------------------------------------------
  // Completion input register
  // ----------------------------------------------------------------

  logic         input_valid;
  logic [255:0] input_data [4];
  logic [5:0]   input_line;
  logic [5:0]   input_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_valid) begin
      input_line <= cpl_line;
      input_beat <= cpl_beat;
    end
  end

  // one clock gate for each bank word, placed beside its bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_input
    logic         word_clk;
    logic [255:0] word_q;

    txs_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (cpl_valid),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= cpl_data[256*bank +: 256];
    end

    assign input_data[bank] = word_q;
  end

  // the input register always empties in the cycle after it loads
  logic input_present;

  assign beat_valid    = input_valid;
  assign beat_line     = input_line + input_beat;
  assign input_present = input_valid & beat_accept;

  // ----------------------------------------------------------------
  // Read request
  // ----------------------------------------------------------------

  logic [1:0]  read_bank;
  logic [5:0]  read_line;
  logic [3:0]  queue_valid;
  logic [3:0]  read_now;

  assign read_bank = rd_addr[1:0];
  assign read_line = rd_addr[7:2];

  // A beat that finds the bank's queue full would have nowhere to go, so
  // the read waits. The raw input valid is used to keep the fetch lookup
  // off this path, at the cost of a rare stall on a discarded beat.
  assign rd_grant = ~(input_valid & queue_valid[read_bank]);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_now[bank] = rd_valid & rd_grant & (read_bank == 2'(bank));
    end
  end

  // ----------------------------------------------------------------
  // Write queues and bank ports
  // ----------------------------------------------------------------

  logic [5:0]   queue_line [4];
  logic [255:0] queue_data [4];
  logic [3:0]   queue_load;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      queue_load[bank] = input_present & (read_now[bank] | queue_valid[bank]);
      bank_ce[bank]    = read_now[bank] | queue_valid[bank] | input_present;
      bank_we[bank]    = ~read_now[bank];
      if (read_now[bank]) begin
        bank_addr[bank] = read_line;
      end else if (queue_valid[bank]) begin
        bank_addr[bank] = queue_line[bank];
      end else begin
        bank_addr[bank] = beat_line;
      end
      bank_wdata[bank] = queue_valid[bank] ? queue_data[bank] : input_data[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 4'b0000;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (queue_load[bank]) begin
          queue_valid[bank] <= 1'b1;
        end else if (!read_now[bank]) begin
          queue_valid[bank] <= 1'b0;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    logic         queue_clk;
    logic [5:0]   line_q;
    logic [255:0] data_q;

    txs_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (queue_load[bank]),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      line_q <= beat_line;
      data_q <= input_data[bank];
    end

    assign queue_line[bank] = line_q;
    assign queue_data[bank] = data_q;
  end

  // lines with a word still in a queue
  always_comb begin
    line_pending = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (queue_valid[bank]) begin
        line_pending[queue_line[bank]] = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  // A bank output changes on its next access, so read data that the
  // builder cannot take in the cycle after the read is held here.
  logic         read_last;
  logic [1:0]   read_last_bank;
  logic         hold_valid;
  logic [255:0] hold_data;
  logic [255:0] bank_out;
  logic         hold_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last  <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_last <= rd_valid & rd_grant;
      if (rd_take) begin
        hold_valid <= 1'b0;
      end else if (read_last) begin
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid & rd_grant) begin
      read_last_bank <= read_bank;
    end
  end

  assign bank_out = bank_rdata[read_last_bank];

  txs_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (read_last & ~rd_take),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= bank_out;
  end

  assign rd_data = hold_valid ? hold_data : bank_out;

endmodule
