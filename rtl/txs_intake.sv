// ----------------------------------------------------------------
// txs_intake.sv  doorbell, rate and register write queues
// ----------------------------------------------------------------

module txs_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // slice pins, reserved bits unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic        db_valid,
  input  logic [63:0] db_data,
  output logic        db_credit,
  input  logic        rate_valid,
  input  logic [63:0] rate_data,
  output logic        rate_credit,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        csr_valid,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_data,
  output logic        csr_credit,

  // doorbell head, taken every cycle
  output logic        db_head_valid,
  output logic [7:0]  db_head_qp,
  output logic [15:0] db_head_pi,

  // rate update head
  output logic        rate_head_valid,
  output logic [7:0]  rate_head_qp,
  output logic        rate_head_pause,
  output logic        rate_head_set_rate,
  output logic [7:0]  rate_head_rate,
  output logic        rate_head_set_credit,
  output logic [4:0]  rate_head_credit,
  input  logic        rate_head_ready,

  // register write head
  output logic        csr_head_valid,
  output logic [15:0] csr_head_addr,
  output logic [31:0] csr_head_data,
  input  logic        csr_head_ready
);

  // Every queue entry is written straight from the pins, so the entry
  // is the input register and no other flop sits behind the pin.

  // ----------------------------------------------------------------
  // Doorbell queue
  // ----------------------------------------------------------------

  logic [3:0]  db_full;
  logic [1:0]  db_write;
  logic [1:0]  db_read;
  logic [23:0] db_entry [4];
  logic        db_pop;
  logic        db_pop_seen;

  for (genvar i = 0; i < 4; i++) begin : g_db
    logic        entry_clk;
    logic [23:0] entry_register;

    txs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (db_valid && db_write == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_register <= {db_data[31:16], db_data[7:0]};
    end

    assign db_entry[i] = entry_register;
  end

  assign db_pop = db_full[db_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_full     <= 4'd0;
      db_write    <= 2'd0;
      db_read     <= 2'd0;
      db_pop_seen <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (db_valid && db_write == 2'(i)) begin
          db_full[i] <= 1'b1;
        end else if (db_pop && db_read == 2'(i)) begin
          db_full[i] <= 1'b0;
        end
      end
      db_write    <= db_write + 2'(db_valid);
      db_read     <= db_read + 2'(db_pop);
      db_pop_seen <= db_pop;
    end
  end

  assign db_head_valid = db_pop;
  assign db_head_qp    = db_entry[db_read][7:0];
  assign db_head_pi    = db_entry[db_read][23:8];
  assign db_credit     = db_pop_seen && rst_n;

  // ----------------------------------------------------------------
  // Rate update queue
  // ----------------------------------------------------------------

  logic [3:0]  rate_full;
  logic [1:0]  rate_write;
  logic [1:0]  rate_read;
  logic [23:0] rate_entry [4];
  logic        rate_pop;
  logic        rate_pop_seen;

  for (genvar i = 0; i < 4; i++) begin : g_rate
    logic        entry_clk;
    logic [23:0] entry_register;

    txs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (rate_valid && rate_write == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_register <= {rate_data[28:16], rate_data[13:11], rate_data[7:0]};
    end

    assign rate_entry[i] = entry_register;
  end

  assign rate_pop = rate_full[rate_read] && rate_head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_full     <= 4'd0;
      rate_write    <= 2'd0;
      rate_read     <= 2'd0;
      rate_pop_seen <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (rate_valid && rate_write == 2'(i)) begin
          rate_full[i] <= 1'b1;
        end else if (rate_pop && rate_read == 2'(i)) begin
          rate_full[i] <= 1'b0;
        end
      end
      rate_write    <= rate_write + 2'(rate_valid);
      rate_read     <= rate_read + 2'(rate_pop);
      rate_pop_seen <= rate_pop;
    end
  end

  // entry layout {credit, rate, set_credit, set_rate, pause, qp}
  assign rate_head_valid      = rate_full[rate_read];
  assign rate_head_qp         = rate_entry[rate_read][7:0];
  assign rate_head_pause      = rate_entry[rate_read][8];
  assign rate_head_set_rate   = rate_entry[rate_read][9];
  assign rate_head_set_credit = rate_entry[rate_read][10];
  assign rate_head_rate       = rate_entry[rate_read][18:11];
  assign rate_head_credit     = rate_entry[rate_read][23:19];
  assign rate_credit          = rate_pop_seen && rst_n;

  // ----------------------------------------------------------------
  // Register write queue
  // ----------------------------------------------------------------

  logic [3:0]  csr_full;
  logic [1:0]  csr_write;
  logic [1:0]  csr_read;
  logic [47:0] csr_entry [4];
  logic        csr_pop;
  logic        csr_pop_seen;

  for (genvar i = 0; i < 4; i++) begin : g_csr
    logic        entry_clk;
    logic [47:0] entry_register;

    txs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (csr_valid && csr_write == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_register <= {csr_addr, csr_data};
    end

    assign csr_entry[i] = entry_register;
  end

  assign csr_pop = csr_full[csr_read] && csr_head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_full     <= 4'd0;
      csr_write    <= 2'd0;
      csr_read     <= 2'd0;
      csr_pop_seen <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (csr_valid && csr_write == 2'(i)) begin
          csr_full[i] <= 1'b1;
        end else if (csr_pop && csr_read == 2'(i)) begin
          csr_full[i] <= 1'b0;
        end
      end
      csr_write    <= csr_write + 2'(csr_valid);
      csr_read     <= csr_read + 2'(csr_pop);
      csr_pop_seen <= csr_pop;
    end
  end

  assign csr_head_valid = csr_full[csr_read];
  assign csr_head_addr  = csr_entry[csr_read][47:32];
  assign csr_head_data  = csr_entry[csr_read][31:0];
  assign csr_credit     = csr_pop_seen && rst_n;

endmodule
