// ----------------------------------------------------------------
// txs_db_router.sv  doorbell and rate update routing to slices
// ----------------------------------------------------------------

module txs_db_router (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            column_rst_n,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  host_db_valid,
  output logic                  host_db_ready,
  input  logic [63:0]           host_db_data,
  input  logic                  host_rate_valid,
  output logic                  host_rate_ready,
  input  logic [63:0]           host_rate_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            db_valid,
  output logic [3:0][63:0]      db_column_data,
  input  logic [7:0]            db_credit,
  output logic [7:0]            rate_valid,
  output logic [3:0][63:0]      rate_column_data,
  input  logic [7:0]            rate_credit
);

  // ----------------------------------------------------------------
  // Channels
  // ----------------------------------------------------------------
  // Channel 0 carries doorbells and channel 1 rate updates. Reserved bits are not carried.

  localparam logic [31:0] DOORBELL_MASK = 32'hFFFF_07FF;
  localparam logic [31:0] RATE_MASK     = 32'h1FFF_3FFF;

  logic [1:0]             host_valid;
  logic [1:0]             host_ready;
  logic [1:0][31:0]       host_fields;
  logic [1:0][7:0]        slice_credit;
  logic [1:0][7:0]        slice_valid;
  logic [1:0][3:0][31:0]  column_fields;

  assign host_valid     = {host_rate_valid, host_db_valid};
  assign host_fields[0] = host_db_data[31:0] & DOORBELL_MASK;
  assign host_fields[1] = host_rate_data[31:0] & RATE_MASK;
  assign slice_credit   = {rate_credit, db_credit};

  assign host_db_ready   = host_ready[0];
  assign host_rate_ready = host_ready[1];
  assign db_valid        = slice_valid[0];
  assign rate_valid      = slice_valid[1];

  for (genvar column = 0; column < 4; column++) begin : g_column_data
    assign db_column_data[column]   = {32'd0, column_fields[0][column]};
    assign rate_column_data[column] = {32'd0, column_fields[1][column]};
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    // ----------------------------------------------------------------
    // Credit return
    // ----------------------------------------------------------------
    // A credit pulse is registered at its slice's column and moves one column west a cycle.

    logic [3:0][7:0] credit_pipe;

    always_ff @(posedge clk) begin
      if (!column_rst_n[3]) begin
        credit_pipe[3] <= 8'd0;
      end else begin
        credit_pipe[3] <= slice_credit[channel] & 8'b1000_1000;
      end
    end

    for (genvar column = 0; column < 3; column++) begin : g_credit_pipe
      always_ff @(posedge clk) begin
        if (!column_rst_n[column]) begin
          credit_pipe[column] <= 8'd0;
        end else begin
          credit_pipe[column] <= credit_pipe[column + 1] | (slice_credit[channel] & (8'b0001_0001 << column));
        end
      end
    end

    // ----------------------------------------------------------------
    // Head register and credits
    // ----------------------------------------------------------------

    logic            ready_q;
    logic            accept;
    logic            head_valid;
    logic [31:0]     head_fields;
    logic [2:0]      head_slice;
    logic            issue;
    logic            next_head_valid;
    logic [2:0]      next_head_slice;
    logic [7:0][2:0] credit;
    logic [7:0][2:0] next_credit;
    logic [7:0]      next_credit_free;
    logic            head_clk;

    assign accept     = host_valid[channel] & host_ready[channel];
    assign head_slice = head_fields[10:8];
    assign issue      = head_valid & (credit[head_slice] != 3'd0);

    assign next_head_valid = accept | (head_valid & ~issue);
    assign next_head_slice = accept ? host_fields[channel][10:8] : head_slice;

    for (genvar slice = 0; slice < 8; slice++) begin : g_credit
      assign next_credit[slice]      = credit[slice] - {2'b00, issue & (head_slice == slice)} + {2'b00, credit_pipe[0][slice]};
      assign next_credit_free[slice] = (next_credit[slice] != 3'd0);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        ready_q    <= 1'b0;
        credit     <= {8{3'd4}};
      end else begin
        head_valid <= next_head_valid;
        ready_q    <= ~next_head_valid | next_credit_free[next_head_slice];
        credit     <= next_credit;
      end
    end

    // The host sees ready only when the head can leave in the cycle of the transfer.
    assign host_ready[channel] = ready_q & rst_n;

    txs_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (accept),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_fields <= host_fields[channel];
    end

    // ----------------------------------------------------------------
    // Spine broadcast
    // ----------------------------------------------------------------
    // Stage c sits at column c and holds one valid bit for every slice at column c or beyond.

    logic [3:0][7:0] stage_valid;
    logic [3:0]      stage_load;
    logic [3:0]      stage_clk;

    always_ff @(posedge clk) begin
      if (!column_rst_n[0]) begin
        stage_valid[0] <= 8'd0;
      end else begin
        stage_valid[0] <= issue ? (8'd1 << head_slice) : 8'd0;
      end
    end

    assign stage_load[0] = issue;

    for (genvar column = 1; column < 4; column++) begin : g_stage
      localparam logic [7:0] BEYOND = {{2{4'b1111 << column}}};

      always_ff @(posedge clk) begin
        if (!column_rst_n[column]) begin
          stage_valid[column] <= 8'd0;
        end else begin
          stage_valid[column] <= stage_valid[column - 1] & BEYOND;
        end
      end

      assign stage_load[column] = |(stage_valid[column - 1] & BEYOND);
    end

    for (genvar column = 0; column < 4; column++) begin : g_stage_data
      txs_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_load[column]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk[column])
      );

      if (column == 0) begin : g_first
        always_ff @(posedge stage_clk[column]) begin
          column_fields[channel][column] <= head_fields;
        end
      end else begin : g_next
        always_ff @(posedge stage_clk[column]) begin
          column_fields[channel][column] <= column_fields[channel][column - 1];
        end
      end

      assign slice_valid[channel][column]     = stage_valid[column][column];
      assign slice_valid[channel][column + 4] = stage_valid[column][column + 4];
    end

  end

endmodule
