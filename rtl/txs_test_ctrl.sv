// ----------------------------------------------------------------
// txs_test_ctrl.sv  spine resets, MBIST control and test mode
// ----------------------------------------------------------------

module txs_test_ctrl (
  input  logic       clk_core,
  input  logic       clk_cfg,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [3:0] column_rst_n,
  output logic       cfg_rst_n,
  input  logic       mbist_start,
  output logic       mbist_done,
  output logic       mbist_fail,
  output logic [7:0] slice_mbist_start,
  input  logic [7:0] slice_mbist_done,
  input  logic [7:0] slice_mbist_fail,
  output logic [7:0] slice_test_mode
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  txs_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  txs_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_rst_n)
  );

  // The core reset is registered again at each column east of column 0, so that no reset wire
  // spans more than one column. Column c leaves reset c cycles after the west edge, two cycles before
  // the first transfer that enters after the reset can reach it.
  logic [3:1] column_copy;

  always_ff @(posedge clk_core) begin
    column_copy <= {column_copy[2:1], core_rst_n};
  end

  assign column_rst_n = {column_copy, core_rst_n};

  assign slice_test_mode = {8{test_mode}};

  // ----------------------------------------------------------------
  // MBIST start
  // ----------------------------------------------------------------

  logic       start_west;
  logic       start_prev;
  logic [3:0] start_column;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      start_west   <= 1'b0;
      start_prev   <= 1'b0;
      start_column <= 4'b0000;
    end else begin
      start_west   <= mbist_start;
      start_prev   <= start_west;
      start_column <= {start_column[2:0], start_west};
    end
  end

  assign slice_mbist_start = {start_column, start_column};

  // ----------------------------------------------------------------
  // Done and fail collection
  // ----------------------------------------------------------------

  logic [3:0] done_column;
  logic [3:0] fail_column;
  logic       done_west;
  logic       fail_west;

  // each column register takes its own column's reset, so no reset wire spans the spine
  always_ff @(posedge clk_core) begin
    if (!column_rst_n[3]) begin
      done_column[3] <= 1'b0;
      fail_column[3] <= 1'b0;
    end else begin
      done_column[3] <= slice_mbist_done[3] & slice_mbist_done[7];
      fail_column[3] <= slice_mbist_fail[3] | slice_mbist_fail[7];
    end
  end

  for (genvar column = 0; column < 3; column++) begin : g_column
    always_ff @(posedge clk_core) begin
      if (!column_rst_n[column]) begin
        done_column[column] <= 1'b0;
        fail_column[column] <= 1'b0;
      end else begin
        done_column[column] <= slice_mbist_done[column] & slice_mbist_done[column + 4] & done_column[column + 1];
        fail_column[column] <= slice_mbist_fail[column] | slice_mbist_fail[column + 4] | fail_column[column + 1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      done_west <= 1'b0;
      fail_west <= 1'b0;
    end else begin
      done_west <= done_column[0];
      fail_west <= fail_column[0];
    end
  end

  // The previous result takes 12 cycles from the registered start edge to be replaced, so it is
  // masked for 16 cycles from that edge.
  logic       start_edge;
  logic [3:0] mask_count;
  logic       result_masked;

  assign start_edge = start_west & ~start_prev;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      mask_count <= 4'd0;
    end else if (start_edge) begin
      mask_count <= 4'd15;
    end else if (mask_count != 4'd0) begin
      mask_count <= mask_count - 4'd1;
    end
  end

  assign result_masked = start_edge | (mask_count != 4'd0);

  // done_west and fail_west clear on the first edge of a core reset, so the
  // ports need no gate from the reset tree, which cost 82 ps at the pins.
  assign mbist_done = done_west & ~result_masked;
  assign mbist_fail = fail_west & ~result_masked;

endmodule
