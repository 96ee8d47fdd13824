// ----------------------------------------------------------------
// reset_x_tb.sv  four-state reset bench of the control outputs
// ----------------------------------------------------------------

`timescale 1ps/100fs

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES  = 1500;

  logic clk_core   = 1'b0;
  logic clk_cfg    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  logic checking   = 1'b0;
  int   cycle      = 0;
  int   unknown    = 0;

  always #555.5 clk_core = ~clk_core;
  always #2000  clk_cfg  = ~clk_cfg;

  // ----------------------------------------------------------------
  // Design with every input idle
  // ----------------------------------------------------------------

`ifdef TOP
  localparam int OUTPUTS = 14;
  string output_names [OUTPUTS] = '{
    "host_db_ready", "host_rate_ready", "host_rdreq_valid", "cfg_tready", "mbist_done", "mbist_fail",
    "egress0_tvalid", "egress1_tvalid", "egress2_tvalid", "egress3_tvalid",
    "egress4_tvalid", "egress5_tvalid", "egress6_tvalid", "egress7_tvalid"};
  logic [OUTPUTS-1:0] control;
  logic [7:0]       egress_tvalid;

  txs_top dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (rst_cfg_n),
    .host_db_valid    (1'b0),
    .host_db_ready    (control[0]),
    .host_db_data     (64'd0),
    .host_rate_valid  (1'b0),
    .host_rate_ready  (control[1]),
    .host_rate_data   (64'd0),
    .host_rdreq_valid (control[2]),
    .host_rdreq_ready (1'b1),
    .host_rdreq_addr  (),
    .host_rdreq_len   (),
    .host_rdreq_tag   (),
    .host_cpl_valid   (1'b0),
    .host_cpl_data    (1024'd0),
    .host_cpl_tag     (9'd0),
    .host_cpl_beat    (6'd0),
    .host_cpl_last    (1'b0),
    .egress0_tdata    (),
    .egress0_tkeep    (),
    .egress0_tlast    (),
    .egress0_tvalid   (egress_tvalid[0]),
    .egress0_tready   (1'b1),
    .egress1_tdata    (),
    .egress1_tkeep    (),
    .egress1_tlast    (),
    .egress1_tvalid   (egress_tvalid[1]),
    .egress1_tready   (1'b1),
    .egress2_tdata    (),
    .egress2_tkeep    (),
    .egress2_tlast    (),
    .egress2_tvalid   (egress_tvalid[2]),
    .egress2_tready   (1'b1),
    .egress3_tdata    (),
    .egress3_tkeep    (),
    .egress3_tlast    (),
    .egress3_tvalid   (egress_tvalid[3]),
    .egress3_tready   (1'b1),
    .egress4_tdata    (),
    .egress4_tkeep    (),
    .egress4_tlast    (),
    .egress4_tvalid   (egress_tvalid[4]),
    .egress4_tready   (1'b1),
    .egress5_tdata    (),
    .egress5_tkeep    (),
    .egress5_tlast    (),
    .egress5_tvalid   (egress_tvalid[5]),
    .egress5_tready   (1'b1),
    .egress6_tdata    (),
    .egress6_tkeep    (),
    .egress6_tlast    (),
    .egress6_tvalid   (egress_tvalid[6]),
    .egress6_tready   (1'b1),
    .egress7_tdata    (),
    .egress7_tkeep    (),
    .egress7_tlast    (),
    .egress7_tvalid   (egress_tvalid[7]),
    .egress7_tready   (1'b1),
    .cfg_tdata        (32'd0),
    .cfg_tvalid       (1'b0),
    .cfg_tready       (control[3]),
    .cfg_tlast        (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (9'd0),
    .scan_out         (),
    .mbist_en         (1'b0),
    .mbist_start      (1'b0),
    .mbist_done       (control[4]),
    .mbist_fail       (control[5])
  );

  assign control[13:6] = egress_tvalid;
`else
  localparam int OUTPUTS = 7;
  string output_names [OUTPUTS] = '{
    "db_credit", "rate_credit", "csr_credit", "rdreq_valid", "egress_tvalid", "mbist_done", "mbist_fail"};
  logic [OUTPUTS-1:0] control;

  txs_slice dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .db_valid      (1'b0),
    .db_data       (64'd0),
    .db_credit     (control[0]),
    .rate_valid    (1'b0),
    .rate_data     (64'd0),
    .rate_credit   (control[1]),
    .csr_valid     (1'b0),
    .csr_addr      (16'd0),
    .csr_data      (32'd0),
    .csr_credit    (control[2]),
    .rdreq_valid   (control[3]),
    .rdreq_ready   (1'b1),
    .rdreq_addr    (),
    .rdreq_len     (),
    .rdreq_line    (),
    .cpl_valid     (1'b0),
    .cpl_data      (1024'd0),
    .cpl_line      (6'd0),
    .cpl_beat      (6'd0),
    .cpl_last      (1'b0),
    .egress_tdata  (),
    .egress_tkeep  (),
    .egress_tlast  (),
    .egress_tvalid (control[4]),
    .egress_tready (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (),
    .mbist_en      (1'b0),
    .mbist_start   (1'b0),
    .mbist_done    (control[5]),
    .mbist_fail    (control[6])
  );
`endif

  // ----------------------------------------------------------------
  // Reset and idle run
  // ----------------------------------------------------------------

  // Checking starts once the reset has been held for the four core cycles
  // that a core reset needs. Both pins rise together between core edges,
  // after at least four cycles of each clock.
  initial begin
    $timeformat(-12, 1, " ps", 0);
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - 4) @(posedge clk_core);
    #200;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    if (unknown == 0) begin
      $display("reset_x: PASS %0d outputs known from core cycle 4 of reset to %0d cycles after it", OUTPUTS, IDLE_CYCLES);
    end else begin
      $display("reset_x: FAIL %0d unknown samples", unknown);
    end
    $finish;
  end

  // ----------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------

  // sampled at both edges of both clocks and on every change
  always @(clk_core or clk_cfg or control) begin
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown < 20) begin
            $display("reset_x: %s is %b at %0t, core cycle %0d", output_names[index], control[index], $time, cycle);
          end
          unknown++;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    cycle++;
  end

endmodule
