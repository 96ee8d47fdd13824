// ----------------------------------------------------------------
// txs_top.sv  transmit top with eight slices and spine
// ----------------------------------------------------------------

module txs_top (
  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           clk_cfg,
  input  logic           rst_cfg_n,

  // ----------------------------------------------------------------
  // Host
  // ----------------------------------------------------------------
  input  logic           host_db_valid,
  output logic           host_db_ready,
  input  logic [63:0]    host_db_data,
  input  logic           host_rate_valid,
  output logic           host_rate_ready,
  input  logic [63:0]    host_rate_data,
  output logic           host_rdreq_valid,
  input  logic           host_rdreq_ready,
  output logic [47:0]    host_rdreq_addr,
  output logic [12:0]    host_rdreq_len,
  output logic [8:0]     host_rdreq_tag,
  input  logic           host_cpl_valid,
  input  logic [1023:0]  host_cpl_data,
  input  logic [8:0]     host_cpl_tag,
  input  logic [5:0]     host_cpl_beat,
  input  logic           host_cpl_last,

  // ----------------------------------------------------------------
  // Egress
  // ----------------------------------------------------------------
  output logic [255:0]   egress0_tdata,
  output logic [31:0]    egress0_tkeep,
  output logic           egress0_tlast,
  output logic           egress0_tvalid,
  input  logic           egress0_tready,
  output logic [255:0]   egress1_tdata,
  output logic [31:0]    egress1_tkeep,
  output logic           egress1_tlast,
  output logic           egress1_tvalid,
  input  logic           egress1_tready,
  output logic [255:0]   egress2_tdata,
  output logic [31:0]    egress2_tkeep,
  output logic           egress2_tlast,
  output logic           egress2_tvalid,
  input  logic           egress2_tready,
  output logic [255:0]   egress3_tdata,
  output logic [31:0]    egress3_tkeep,
  output logic           egress3_tlast,
  output logic           egress3_tvalid,
  input  logic           egress3_tready,
  output logic [255:0]   egress4_tdata,
  output logic [31:0]    egress4_tkeep,
  output logic           egress4_tlast,
  output logic           egress4_tvalid,
  input  logic           egress4_tready,
  output logic [255:0]   egress5_tdata,
  output logic [31:0]    egress5_tkeep,
  output logic           egress5_tlast,
  output logic           egress5_tvalid,
  input  logic           egress5_tready,
  output logic [255:0]   egress6_tdata,
  output logic [31:0]    egress6_tkeep,
  output logic           egress6_tlast,
  output logic           egress6_tvalid,
  input  logic           egress6_tready,
  output logic [255:0]   egress7_tdata,
  output logic [31:0]    egress7_tkeep,
  output logic           egress7_tlast,
  output logic           egress7_tvalid,
  input  logic           egress7_tready,

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------
  input  logic [31:0]    cfg_tdata,
  input  logic           cfg_tvalid,
  output logic           cfg_tready,
  input  logic           cfg_tlast,

  // ----------------------------------------------------------------
  // Test
  // ----------------------------------------------------------------
  input  logic           test_mode,
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]     scan_out,
  input  logic           mbist_en,
  input  logic           mbist_start,
  output logic           mbist_done,
  output logic           mbist_fail
);

  logic                  core_rst_n;
  logic                  cfg_rst_n;
  logic [3:0]            column_rst_n;

  logic [7:0]            db_valid;
  logic [3:0][63:0]      db_column_data;
  logic [7:0]            db_credit;
  logic [7:0]            rate_valid;
  logic [3:0][63:0]      rate_column_data;
  logic [7:0]            rate_credit;
  logic [7:0]            csr_valid;
  logic [3:0][15:0]      csr_column_addr;
  logic [3:0][31:0]      csr_column_data;
  logic [7:0]            csr_credit;
  logic [7:0]            rdreq_valid;
  logic [7:0]            rdreq_ready;
  logic [7:0][47:0]      rdreq_addr;
  logic [7:0][12:0]      rdreq_len;
  logic [7:0][5:0]       rdreq_line;
  logic [7:0]            cpl_valid;
  logic [3:0][1023:0]    cpl_column_data;
  logic [3:0][5:0]       cpl_column_line;
  logic [3:0][5:0]       cpl_column_beat;
  logic [3:0]            cpl_column_last;
  logic [7:0]            slice_test_mode;
  logic [7:0]            slice_mbist_start;
  logic [7:0]            slice_mbist_done;
  logic [7:0]            slice_mbist_fail;
  logic [8:0][7:0]       chain;

  // ================================================================
  // Spine
  // ================================================================

  txs_test_ctrl u_test_ctrl (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .column_rst_n      (column_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .slice_mbist_start (slice_mbist_start),
    .slice_mbist_done  (slice_mbist_done),
    .slice_mbist_fail  (slice_mbist_fail),
    .slice_test_mode   (slice_test_mode)
  );

  txs_db_router u_db_router (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .column_rst_n      (column_rst_n),
    .scan_en           (scan_en),
    .host_db_valid     (host_db_valid),
    .host_db_ready     (host_db_ready),
    .host_db_data      (host_db_data),
    .host_rate_valid   (host_rate_valid),
    .host_rate_ready   (host_rate_ready),
    .host_rate_data    (host_rate_data),
    .db_valid          (db_valid),
    .db_column_data    (db_column_data),
    .db_credit         (db_credit),
    .rate_valid        (rate_valid),
    .rate_column_data  (rate_column_data),
    .rate_credit       (rate_credit)
  );

  txs_rdreq_arb u_rdreq_arb (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .column_rst_n      (column_rst_n),
    .scan_en           (scan_en),
    .rdreq_valid       (rdreq_valid),
    .rdreq_ready       (rdreq_ready),
    .rdreq_addr        (rdreq_addr),
    .rdreq_len         (rdreq_len),
    .rdreq_line        (rdreq_line),
    .host_rdreq_valid  (host_rdreq_valid),
    .host_rdreq_ready  (host_rdreq_ready),
    .host_rdreq_addr   (host_rdreq_addr),
    .host_rdreq_len    (host_rdreq_len),
    .host_rdreq_tag    (host_rdreq_tag)
  );

  txs_cpl_fanout u_cpl_fanout (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .column_rst_n      (column_rst_n),
    .scan_en           (scan_en),
    .host_cpl_valid    (host_cpl_valid),
    .host_cpl_data     (host_cpl_data),
    .host_cpl_tag      (host_cpl_tag),
    .host_cpl_beat     (host_cpl_beat),
    .host_cpl_last     (host_cpl_last),
    .cpl_valid         (cpl_valid),
    .cpl_column_data   (cpl_column_data),
    .cpl_column_line   (cpl_column_line),
    .cpl_column_beat   (cpl_column_beat),
    .cpl_column_last   (cpl_column_last)
  );

  txs_cfg_decoder u_cfg_decoder (
    .clk_cfg           (clk_cfg),
    .cfg_rst_n         (cfg_rst_n),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .column_rst_n      (column_rst_n),
    .scan_en           (scan_en),
    .cfg_tdata         (cfg_tdata),
    .cfg_tvalid        (cfg_tvalid),
    .cfg_tready        (cfg_tready),
    .cfg_tlast         (cfg_tlast),
    .csr_valid         (csr_valid),
    .csr_column_addr   (csr_column_addr),
    .csr_column_data   (csr_column_data),
    .csr_credit        (csr_credit)
  );

  // ================================================================
  // Slices
  // ================================================================
  // Slices 0 to 3 form the north row and 4 to 7 the south row, so slices s and s + 4 share column s.
  // Chain i runs from scan_in[i] through chain i of slices 0 to 3 and then 7 to 4, so no link crosses the
  // die from slice 3 to slice 4. The flow adds the spine's own segment at the tail of chains 0 to 7 and
  // stitches chain 8 from the clk_cfg flops.

  assign chain[0]       = scan_in[7:0];
  assign scan_out[7:0]  = chain[8];
  assign scan_out[8]    = 1'b0;

  txs_slice u_slice0 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .db_valid          (db_valid[0]),
    .db_data           (db_column_data[0]),
    .db_credit         (db_credit[0]),
    .rate_valid        (rate_valid[0]),
    .rate_data         (rate_column_data[0]),
    .rate_credit       (rate_credit[0]),
    .csr_valid         (csr_valid[0]),
    .csr_addr          (csr_column_addr[0]),
    .csr_data          (csr_column_data[0]),
    .csr_credit        (csr_credit[0]),
    .rdreq_valid       (rdreq_valid[0]),
    .rdreq_ready       (rdreq_ready[0]),
    .rdreq_addr        (rdreq_addr[0]),
    .rdreq_len         (rdreq_len[0]),
    .rdreq_line        (rdreq_line[0]),
    .cpl_valid         (cpl_valid[0]),
    .cpl_data          (cpl_column_data[0]),
    .cpl_line          (cpl_column_line[0]),
    .cpl_beat          (cpl_column_beat[0]),
    .cpl_last          (cpl_column_last[0]),
    .egress_tdata      (egress0_tdata),
    .egress_tkeep      (egress0_tkeep),
    .egress_tlast      (egress0_tlast),
    .egress_tvalid     (egress0_tvalid),
    .egress_tready     (egress0_tready),
    .test_mode         (slice_test_mode[0]),
    .scan_en           (scan_en),
    .scan_in           (chain[0]),
    .scan_out          (chain[1]),
    .mbist_en          (mbist_en),
    .mbist_start       (slice_mbist_start[0]),
    .mbist_done        (slice_mbist_done[0]),
    .mbist_fail        (slice_mbist_fail[0])
  );

  txs_slice u_slice1 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .db_valid          (db_valid[1]),
    .db_data           (db_column_data[1]),
    .db_credit         (db_credit[1]),
    .rate_valid        (rate_valid[1]),
    .rate_data         (rate_column_data[1]),
    .rate_credit       (rate_credit[1]),
    .csr_valid         (csr_valid[1]),
    .csr_addr          (csr_column_addr[1]),
    .csr_data          (csr_column_data[1]),
    .csr_credit        (csr_credit[1]),
    .rdreq_valid       (rdreq_valid[1]),
    .rdreq_ready       (rdreq_ready[1]),
    .rdreq_addr        (rdreq_addr[1]),
    .rdreq_len         (rdreq_len[1]),
    .rdreq_line        (rdreq_line[1]),
    .cpl_valid         (cpl_valid[1]),
    .cpl_data          (cpl_column_data[1]),
    .cpl_line          (cpl_column_line[1]),
    .cpl_beat          (cpl_column_beat[1]),
    .cpl_last          (cpl_column_last[1]),
    .egress_tdata      (egress1_tdata),
    .egress_tkeep      (egress1_tkeep),
    .egress_tlast      (egress1_tlast),
    .egress_tvalid     (egress1_tvalid),
    .egress_tready     (egress1_tready),
    .test_mode         (slice_test_mode[1]),
    .scan_en           (scan_en),
    .scan_in           (chain[1]),
    .scan_out          (chain[2]),
    .mbist_en          (mbist_en),
    .mbist_start       (slice_mbist_start[1]),
    .mbist_done        (slice_mbist_done[1]),
    .mbist_fail        (slice_mbist_fail[1])
  );

  txs_slice u_slice2 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .db_valid          (db_valid[2]),
    .db_data           (db_column_data[2]),
    .db_credit         (db_credit[2]),
    .rate_valid        (rate_valid[2]),
    .rate_data         (rate_column_data[2]),
    .rate_credit       (rate_credit[2]),
    .csr_valid         (csr_valid[2]),
    .csr_addr          (csr_column_addr[2]),
    .csr_data          (csr_column_data[2]),
    .csr_credit        (csr_credit[2]),
    .rdreq_valid       (rdreq_valid[2]),
    .rdreq_ready       (rdreq_ready[2]),
    .rdreq_addr        (rdreq_addr[2]),
    .rdreq_len         (rdreq_len[2]),
    .rdreq_line        (rdreq_line[2]),
    .cpl_valid         (cpl_valid[2]),
    .cpl_data          (cpl_column_data[2]),
    .cpl_line          (cpl_column_line[2]),
    .cpl_beat          (cpl_column_beat[2]),
    .cpl_last          (cpl_column_last[2]),
    .egress_tdata      (egress2_tdata),
    .egress_tkeep      (egress2_tkeep),
    .egress_tlast      (egress2_tlast),
    .egress_tvalid     (egress2_tvalid),
    .egress_tready     (egress2_tready),
    .test_mode         (slice_test_mode[2]),
    .scan_en           (scan_en),
    .scan_in           (chain[2]),
    .scan_out          (chain[3]),
    .mbist_en          (mbist_en),
    .mbist_start       (slice_mbist_start[2]),
    .mbist_done        (slice_mbist_done[2]),
    .mbist_fail        (slice_mbist_fail[2])
  );

  txs_slice u_slice3 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .db_valid          (db_valid[3]),
    .db_data           (db_column_data[3]),
    .db_credit         (db_credit[3]),
    .rate_valid        (rate_valid[3]),
    .rate_data         (rate_column_data[3]),
    .rate_credit       (rate_credit[3]),
    .csr_valid         (csr_valid[3]),
    .csr_addr          (csr_column_addr[3]),
    .csr_data          (csr_column_data[3]),
    .csr_credit        (csr_credit[3]),
    .rdreq_valid       (rdreq_valid[3]),
    .rdreq_ready       (rdreq_ready[3]),
    .rdreq_addr        (rdreq_addr[3]),
    .rdreq_len         (rdreq_len[3]),
    .rdreq_line        (rdreq_line[3]),
    .cpl_valid         (cpl_valid[3]),
    .cpl_data          (cpl_column_data[3]),
    .cpl_line          (cpl_column_line[3]),
    .cpl_beat          (cpl_column_beat[3]),
    .cpl_last          (cpl_column_last[3]),
    .egress_tdata      (egress3_tdata),
    .egress_tkeep      (egress3_tkeep),
    .egress_tlast      (egress3_tlast),
    .egress_tvalid     (egress3_tvalid),
    .egress_tready     (egress3_tready),
    .test_mode         (slice_test_mode[3]),
    .scan_en           (scan_en),
    .scan_in           (chain[3]),
    .scan_out          (chain[4]),
    .mbist_en          (mbist_en),
    .mbist_start       (slice_mbist_start[3]),
    .mbist_done        (slice_mbist_done[3]),
    .mbist_fail        (slice_mbist_fail[3])
  );

  txs_slice u_slice4 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .db_valid          (db_valid[4]),
    .db_data           (db_column_data[0]),
    .db_credit         (db_credit[4]),
    .rate_valid        (rate_valid[4]),
    .rate_data         (rate_column_data[0]),
    .rate_credit       (rate_credit[4]),
    .csr_valid         (csr_valid[4]),
    .csr_addr          (csr_column_addr[0]),
    .csr_data          (csr_column_data[0]),
    .csr_credit        (csr_credit[4]),
    .rdreq_valid       (rdreq_valid[4]),
    .rdreq_ready       (rdreq_ready[4]),
    .rdreq_addr        (rdreq_addr[4]),
    .rdreq_len         (rdreq_len[4]),
    .rdreq_line        (rdreq_line[4]),
    .cpl_valid         (cpl_valid[4]),
    .cpl_data          (cpl_column_data[0]),
    .cpl_line          (cpl_column_line[0]),
    .cpl_beat          (cpl_column_beat[0]),
    .cpl_last          (cpl_column_last[0]),
    .egress_tdata      (egress4_tdata),
    .egress_tkeep      (egress4_tkeep),
    .egress_tlast      (egress4_tlast),
    .egress_tvalid     (egress4_tvalid),
    .egress_tready     (egress4_tready),
    .test_mode         (slice_test_mode[4]),
    .scan_en           (scan_en),
    .scan_in           (chain[7]),
    .scan_out          (chain[8]),
    .mbist_en          (mbist_en),
    .mbist_start       (slice_mbist_start[4]),
    .mbist_done        (slice_mbist_done[4]),
    .mbist_fail        (slice_mbist_fail[4])
  );

  txs_slice u_slice5 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .db_valid          (db_valid[5]),
    .db_data           (db_column_data[1]),
    .db_credit         (db_credit[5]),
    .rate_valid        (rate_valid[5]),
    .rate_data         (rate_column_data[1]),
    .rate_credit       (rate_credit[5]),
    .csr_valid         (csr_valid[5]),
    .csr_addr          (csr_column_addr[1]),
    .csr_data          (csr_column_data[1]),
    .csr_credit        (csr_credit[5]),
    .rdreq_valid       (rdreq_valid[5]),
    .rdreq_ready       (rdreq_ready[5]),
    .rdreq_addr        (rdreq_addr[5]),
    .rdreq_len         (rdreq_len[5]),
    .rdreq_line        (rdreq_line[5]),
    .cpl_valid         (cpl_valid[5]),
    .cpl_data          (cpl_column_data[1]),
    .cpl_line          (cpl_column_line[1]),
    .cpl_beat          (cpl_column_beat[1]),
    .cpl_last          (cpl_column_last[1]),
    .egress_tdata      (egress5_tdata),
    .egress_tkeep      (egress5_tkeep),
    .egress_tlast      (egress5_tlast),
    .egress_tvalid     (egress5_tvalid),
    .egress_tready     (egress5_tready),
    .test_mode         (slice_test_mode[5]),
    .scan_en           (scan_en),
    .scan_in           (chain[6]),
    .scan_out          (chain[7]),
    .mbist_en          (mbist_en),
    .mbist_start       (slice_mbist_start[5]),
    .mbist_done        (slice_mbist_done[5]),
    .mbist_fail        (slice_mbist_fail[5])
  );

  txs_slice u_slice6 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .db_valid          (db_valid[6]),
    .db_data           (db_column_data[2]),
    .db_credit         (db_credit[6]),
    .rate_valid        (rate_valid[6]),
    .rate_data         (rate_column_data[2]),
    .rate_credit       (rate_credit[6]),
    .csr_valid         (csr_valid[6]),
    .csr_addr          (csr_column_addr[2]),
    .csr_data          (csr_column_data[2]),
    .csr_credit        (csr_credit[6]),
    .rdreq_valid       (rdreq_valid[6]),
    .rdreq_ready       (rdreq_ready[6]),
    .rdreq_addr        (rdreq_addr[6]),
    .rdreq_len         (rdreq_len[6]),
    .rdreq_line        (rdreq_line[6]),
    .cpl_valid         (cpl_valid[6]),
    .cpl_data          (cpl_column_data[2]),
    .cpl_line          (cpl_column_line[2]),
    .cpl_beat          (cpl_column_beat[2]),
    .cpl_last          (cpl_column_last[2]),
    .egress_tdata      (egress6_tdata),
    .egress_tkeep      (egress6_tkeep),
    .egress_tlast      (egress6_tlast),
    .egress_tvalid     (egress6_tvalid),
    .egress_tready     (egress6_tready),
    .test_mode         (slice_test_mode[6]),
    .scan_en           (scan_en),
    .scan_in           (chain[5]),
    .scan_out          (chain[6]),
    .mbist_en          (mbist_en),
    .mbist_start       (slice_mbist_start[6]),
    .mbist_done        (slice_mbist_done[6]),
    .mbist_fail        (slice_mbist_fail[6])
  );

  txs_slice u_slice7 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .db_valid          (db_valid[7]),
    .db_data           (db_column_data[3]),
    .db_credit         (db_credit[7]),
    .rate_valid        (rate_valid[7]),
    .rate_data         (rate_column_data[3]),
    .rate_credit       (rate_credit[7]),
    .csr_valid         (csr_valid[7]),
    .csr_addr          (csr_column_addr[3]),
    .csr_data          (csr_column_data[3]),
    .csr_credit        (csr_credit[7]),
    .rdreq_valid       (rdreq_valid[7]),
    .rdreq_ready       (rdreq_ready[7]),
    .rdreq_addr        (rdreq_addr[7]),
    .rdreq_len         (rdreq_len[7]),
    .rdreq_line        (rdreq_line[7]),
    .cpl_valid         (cpl_valid[7]),
    .cpl_data          (cpl_column_data[3]),
    .cpl_line          (cpl_column_line[3]),
    .cpl_beat          (cpl_column_beat[3]),
    .cpl_last          (cpl_column_last[3]),
    .egress_tdata      (egress7_tdata),
    .egress_tkeep      (egress7_tkeep),
    .egress_tlast      (egress7_tlast),
    .egress_tvalid     (egress7_tvalid),
    .egress_tready     (egress7_tready),
    .test_mode         (slice_test_mode[7]),
    .scan_en           (scan_en),
    .scan_in           (chain[4]),
    .scan_out          (chain[5]),
    .mbist_en          (mbist_en),
    .mbist_start       (slice_mbist_start[7]),
    .mbist_done        (slice_mbist_done[7]),
    .mbist_fail        (slice_mbist_fail[7])
  );

endmodule
