// ----------------------------------------------------------------
// txs_qp_state.sv  per-queue-pair producer indices and flags
// ----------------------------------------------------------------

module txs_qp_state #(
  parameter int NUM_QP = 128
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // doorbells
  input  logic                   db_valid,
  input  logic [7:0]             db_qp,
  input  logic [15:0]            db_pi,

  // queue pair of the current frame
  input  logic [7:0]             read_qp,
  input  logic                   pi_capture,
  output logic [15:0]            pi_value,
  output logic                   pi_hit,
  output logic                   old_value,
  output logic                   eligible_value,

  // frame updates
  input  logic                   upd_valid,
  input  logic [7:0]             upd_qp,
  input  logic                   upd_clear_active,
  input  logic                   upd_paused_we,
  input  logic                   upd_paused,
  input  logic                   upd_set_throttled,
  input  logic                   upd_commit,
  input  logic                   upd_rate,
  input  logic                   upd_seen,
  input  logic                   age_wrap,

  // wake ticks of throttled queue pairs
  input  logic [5:0]             tick_count,
  input  logic                   wake_we,
  input  logic [7:0]             wake_qp,
  input  logic [5:0]             wake_tick,

  // round-robin weights
  input  logic                   weight_we,
  input  logic [7:0]             weight_qp,
  input  logic [3:0]             weight_value,

  output logic [NUM_QP-1:0]      eligible,
  output logic [NUM_QP-1:0][3:0] weight
);

  // ----------------------------------------------------------------
  // Doorbell write stage
  // ----------------------------------------------------------------

  logic        db_write_valid;
  logic [7:0]  db_write_qp;
  logic [15:0] db_write_pi;
  logic [15:0] pi_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_write_valid <= 1'b0;
    end else begin
      db_write_valid <= db_valid;
    end
  end

  always_ff @(posedge clk) begin
    db_write_qp <= db_qp;
    db_write_pi <= db_pi;
  end

  // reset loads zero through the gated clocks
  assign pi_data = rst_n ? db_write_pi : 16'd0;

  // ----------------------------------------------------------------
  // Producer indices, one clock gate per queue pair
  // ----------------------------------------------------------------

  logic [NUM_QP-1:0] db_select;
  logic [NUM_QP-1:0] update_select;
  logic [NUM_QP-1:0] weight_select;
  logic [15:0]       pi_array [NUM_QP];

  for (genvar q = 0; q < NUM_QP; q++) begin : g_qp
    logic        pi_enable;
    logic        pi_clk;
    logic [15:0] pi_register;

    assign db_select[q]     = db_write_valid && db_write_qp == 8'(q);
    assign update_select[q] = upd_valid && upd_qp == 8'(q);
    assign weight_select[q] = weight_we && weight_qp == 8'(q);
    assign pi_enable        = db_select[q] || !rst_n;

    txs_clock_gate u_pi_gate (
      .clk       (clk),
      .enable    (pi_enable),
      .scan_en   (scan_en),
      .gated_clk (pi_clk)
    );

    always_ff @(posedge pi_clk) begin
      pi_register <= pi_data;
    end

    assign pi_array[q] = pi_register;
  end

  // ----------------------------------------------------------------
  // Flags
  // ----------------------------------------------------------------

  logic [NUM_QP-1:0] active;
  logic [NUM_QP-1:0] paused;
  logic [NUM_QP-1:0] configured;
  logic [NUM_QP-1:0] throttled;
  logic [NUM_QP-1:0] seen;
  logic [NUM_QP-1:0] old;
  logic [NUM_QP-1:0] clear_active;
  logic [NUM_QP-1:0] paused_write;
  logic [NUM_QP-1:0] throttle_set;
  logic [NUM_QP-1:0] commit_select;
  logic [NUM_QP-1:0] rate_select;
  logic [NUM_QP-1:0] timed;
  logic [NUM_QP-1:0] wake_select;
  logic [NUM_QP-1:0] due;
  logic [NUM_QP-1:0] seen_aged;
  logic [NUM_QP-1:0] old_aged;

  assign clear_active  = update_select & {NUM_QP{upd_clear_active}};
  assign paused_write  = update_select & {NUM_QP{upd_paused_we}};
  assign throttle_set  = update_select & {NUM_QP{upd_set_throttled}};
  assign commit_select = update_select & {NUM_QP{upd_commit}};
  assign rate_select   = update_select & {NUM_QP{upd_rate}};
  assign seen_aged     = age_wrap ? '0 : seen;
  assign old_aged      = age_wrap ? ~seen : old;

  // A doorbell wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= '0;
      paused     <= '0;
      configured <= '0;
      throttled  <= '0;
      timed      <= '0;
      seen       <= '0;
      old        <= '0;
    end else begin
      active     <= db_select | (active & ~clear_active);
      paused     <= (paused & ~paused_write) | (paused_write & {NUM_QP{upd_paused}});
      configured <= configured | commit_select;
      throttled  <= (throttled & ~due & ~commit_select & ~rate_select) | throttle_set;
      timed      <= (timed & ~throttle_set) | wake_select;
      seen       <= (seen_aged & ~update_select) | (update_select & {NUM_QP{upd_seen}});
      old        <= old_aged & ~update_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QP; q++) begin
      if (!rst_n) begin
        weight[q] <= 4'd0;
      end else if (weight_select[q]) begin
        weight[q] <= weight_value;
      end
    end
  end

  // ----------------------------------------------------------------
  // Wake ticks
  // ----------------------------------------------------------------

  // A throttled queue pair leaves the pick until the tick at which its
  // refill covers the shortfall, so failed retries take no frames. Each
  // queue pair's wake tick is a register of its own inside the generate
  // block, so that synthesis keeps one name per queue pair.
  for (genvar q = 0; q < NUM_QP; q++) begin : g_wake
    logic [5:0] wake_q;

    assign wake_select[q] = wake_we && wake_qp == 8'(q);
    assign due[q]         = timed[q] && wake_q == tick_count;

    always_ff @(posedge clk) begin
      if (wake_select[q]) begin
        wake_q <= wake_tick;
      end
    end
  end

  assign eligible = active & configured & ~paused & ~throttled;

  // ----------------------------------------------------------------
  // Reads for the frame's queue pair
  // ----------------------------------------------------------------

  // read_qp is held for the whole frame. Its one-hot copy, registered
  // in S0, selects AND-OR trees in S1 and S2 and keeps the select
  // fanout off the frame register.
  logic [15:0]  select_high;
  logic [15:0]  select_low;
  logic [15:0]  pi_padded [256];
  logic [255:0] old_padded;
  logic [255:0] eligible_padded;
  logic [15:0]  pi_group [16];
  logic [15:0]  old_group;
  logic [15:0]  eligible_group;
  logic [15:0]  pi_selected;
  logic         capture;
  logic         snapshot_clk;

  always_ff @(posedge clk) begin
    select_high <= 16'd1 << read_qp[7:4];
    select_low  <= 16'd1 << read_qp[3:0];
    capture     <= pi_capture;
  end

  for (genvar q = 0; q < 256; q++) begin : g_pad
    if (q < NUM_QP) begin : g_used
      assign pi_padded[q]       = pi_array[q];
      assign old_padded[q]      = old[q];
      assign eligible_padded[q] = eligible[q];
    end else begin : g_unused
      assign pi_padded[q]       = 16'd0;
      assign old_padded[q]      = 1'b0;
      assign eligible_padded[q] = 1'b0;
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      pi_group[g]       = 16'd0;
      old_group[g]      = |(old_padded[16*g +: 16] & select_low);
      eligible_group[g] = |(eligible_padded[16*g +: 16] & select_low);
      for (int i = 0; i < 16; i++) begin
        pi_group[g] = pi_group[g] | (pi_padded[16*g + i] & {16{select_low[i]}});
      end
    end
    pi_selected = 16'd0;
    for (int g = 0; g < 16; g++) begin
      pi_selected = pi_selected | (pi_group[g] & {16{select_high[g]}});
    end
  end

  assign pi_hit         = db_write_valid && db_write_qp == read_qp;
  assign old_value      = |(old_group & select_high);
  assign eligible_value = |(eligible_group & select_high);

  // The snapshot is taken in S1 from the flops as they stand after
  // S0. A doorbell landing at the end of the same cycle, or later,
  // replaces it, so the update sees every doorbell up to the cycle
  // before it.
  txs_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (capture || pi_hit),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    pi_value <= pi_hit ? db_write_pi : pi_selected;
  end

endmodule
