// ----------------------------------------------------------------
// txs_slice.sv  transmit slice, scheduler and packet builder
// ----------------------------------------------------------------

module txs_slice #(
  parameter int NUM_QP = 128
) (
  input  logic           clk_core,
  input  logic           rst_core_n,

  // spine requests
  input  logic           db_valid,
  input  logic [63:0]    db_data,
  output logic           db_credit,
  input  logic           rate_valid,
  input  logic [63:0]    rate_data,
  output logic           rate_credit,
  input  logic           csr_valid,
  input  logic [15:0]    csr_addr,
  input  logic [31:0]    csr_data,
  output logic           csr_credit,

  // host reads
  output logic           rdreq_valid,
  input  logic           rdreq_ready,
  output logic [47:0]    rdreq_addr,
  output logic [12:0]    rdreq_len,
  output logic [5:0]     rdreq_line,
  input  logic           cpl_valid,
  input  logic [1023:0]  cpl_data,
  input  logic [5:0]     cpl_line,
  input  logic [5:0]     cpl_beat,
  input  logic           cpl_last,

  // egress stream
  output logic [255:0]   egress_tdata,
  output logic [31:0]    egress_tkeep,
  output logic           egress_tlast,
  output logic           egress_tvalid,
  input  logic           egress_tready,

  // test
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,
  input  logic           mbist_en,
  input  logic           mbist_start,
  output logic           mbist_done,
  output logic           mbist_fail
);

  // ----------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------

  logic rst_n;

  txs_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Scheduler
  // ----------------------------------------------------------------

  logic                   db_head_valid;
  logic [7:0]             db_head_qp;
  logic [15:0]            db_head_pi;
  logic                   rate_head_valid;
  logic [7:0]             rate_head_qp;
  logic                   rate_head_pause;
  logic                   rate_head_set_rate;
  logic [7:0]             rate_head_rate;
  logic                   rate_head_set_credit;
  logic [4:0]             rate_head_credit;
  logic                   rate_head_ready;
  logic                   csr_head_valid;
  logic [15:0]            csr_head_addr;
  logic [31:0]            csr_head_data;
  logic                   csr_head_ready;

  logic [47:0]            cfg_src_mac;
  logic [31:0]            cfg_src_ip;
  logic [15:0]            cfg_udp_src_port;
  logic [15:0]            cfg_quiet_cycles;
  logic [15:0]            cfg_pkey;
  logic [7:0]             cfg_ttl;
  logic [5:0]             cfg_dscp;
  logic [3:0]             dest_rd_index;
  logic [47:0]            dest_rd_mac;
  logic [31:0]            dest_rd_ip;
  logic [23:0]            dest_rd_qpn;

  logic                   weight_we;
  logic [7:0]             weight_qp;
  logic [3:0]             weight_value;
  logic                   commit_valid;
  logic [7:0]             commit_qp;
  logic [127:0]           commit_context;
  logic [31:0]            commit_token;
  logic                   commit_taken;

  logic [2:0]             frame_phase;
  logic                   pick_valid;
  logic [7:0]             pick_qp;
  logic                   pick_take;
  logic [7:0]             read_qp;
  logic                   pi_capture;
  logic [15:0]            pi_value;
  logic                   pi_hit;
  logic                   old_value;
  logic                   eligible_value;
  logic                   upd_valid;
  logic [7:0]             upd_qp;
  logic                   upd_clear_active;
  logic                   upd_paused_we;
  logic                   upd_paused;
  logic                   upd_set_throttled;
  logic                   upd_commit;
  logic                   upd_rate;
  logic [5:0]             tick_count;
  logic                   wake_we;
  logic [7:0]             wake_qp;
  logic [5:0]             wake_tick;
  logic                   upd_seen;
  logic                   age_wrap;
  logic [NUM_QP-1:0]      eligible;
  logic [NUM_QP-1:0][3:0] weight;

  logic                   ctx_ce;
  logic                   ctx_we;
  logic [7:0]             ctx_addr;
  logic [127:0]           ctx_wdata;
  logic [127:0]           ctx_rdata;
  logic                   tok_ce;
  logic                   tok_we;
  logic [7:0]             tok_addr;
  logic [31:0]            tok_wdata;
  logic [31:0]            tok_rdata;

  logic                   seg_valid;
  logic                   seg_ready;
  logic [47:0]            seg_addr;
  logic [12:0]            seg_len;
  logic [23:0]            seg_psn;
  logic [7:0]             seg_opcode;
  logic [3:0]             seg_dest;

  txs_intake u_intake (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .db_valid             (db_valid),
    .db_data              (db_data),
    .db_credit            (db_credit),
    .rate_valid           (rate_valid),
    .rate_data            (rate_data),
    .rate_credit          (rate_credit),
    .csr_valid            (csr_valid),
    .csr_addr             (csr_addr),
    .csr_data             (csr_data),
    .csr_credit           (csr_credit),
    .db_head_valid        (db_head_valid),
    .db_head_qp           (db_head_qp),
    .db_head_pi           (db_head_pi),
    .rate_head_valid      (rate_head_valid),
    .rate_head_qp         (rate_head_qp),
    .rate_head_pause      (rate_head_pause),
    .rate_head_set_rate   (rate_head_set_rate),
    .rate_head_rate       (rate_head_rate),
    .rate_head_set_credit (rate_head_set_credit),
    .rate_head_credit     (rate_head_credit),
    .rate_head_ready      (rate_head_ready),
    .csr_head_valid       (csr_head_valid),
    .csr_head_addr        (csr_head_addr),
    .csr_head_data        (csr_head_data),
    .csr_head_ready       (csr_head_ready)
  );

  txs_csr #(
    .NUM_QP (NUM_QP)
  ) u_csr (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .csr_head_valid   (csr_head_valid),
    .csr_head_addr    (csr_head_addr),
    .csr_head_data    (csr_head_data),
    .csr_head_ready   (csr_head_ready),
    .cfg_src_mac      (cfg_src_mac),
    .cfg_src_ip       (cfg_src_ip),
    .cfg_udp_src_port (cfg_udp_src_port),
    .cfg_quiet_cycles (cfg_quiet_cycles),
    .cfg_pkey         (cfg_pkey),
    .cfg_ttl          (cfg_ttl),
    .cfg_dscp         (cfg_dscp),
    .dest_rd_index    (dest_rd_index),
    .dest_rd_mac      (dest_rd_mac),
    .dest_rd_ip       (dest_rd_ip),
    .dest_rd_qpn      (dest_rd_qpn),
    .weight_we        (weight_we),
    .weight_qp        (weight_qp),
    .weight_value     (weight_value),
    .commit_valid     (commit_valid),
    .commit_qp        (commit_qp),
    .commit_context   (commit_context),
    .commit_token     (commit_token),
    .commit_taken     (commit_taken)
  );

  txs_qp_state #(
    .NUM_QP (NUM_QP)
  ) u_qp_state (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .db_valid          (db_head_valid),
    .db_qp             (db_head_qp),
    .db_pi             (db_head_pi),
    .read_qp           (read_qp),
    .pi_capture        (pi_capture),
    .pi_value          (pi_value),
    .pi_hit            (pi_hit),
    .old_value         (old_value),
    .eligible_value    (eligible_value),
    .upd_valid         (upd_valid),
    .upd_qp            (upd_qp),
    .upd_clear_active  (upd_clear_active),
    .upd_paused_we     (upd_paused_we),
    .upd_paused        (upd_paused),
    .upd_set_throttled (upd_set_throttled),
    .upd_commit        (upd_commit),
    .upd_rate          (upd_rate),
    .upd_seen          (upd_seen),
    .age_wrap          (age_wrap),
    .tick_count        (tick_count),
    .wake_we           (wake_we),
    .wake_qp           (wake_qp),
    .wake_tick         (wake_tick),
    .weight_we         (weight_we),
    .weight_qp         (weight_qp),
    .weight_value      (weight_value),
    .eligible          (eligible),
    .weight            (weight)
  );

  txs_picker #(
    .NUM_QP (NUM_QP)
  ) u_picker (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .frame_phase (frame_phase),
    .eligible    (eligible),
    .weight      (weight),
    .pick_take   (pick_take),
    .pick_valid  (pick_valid),
    .pick_qp     (pick_qp)
  );

  txs_sched_pipe #(
    .NUM_QP (NUM_QP)
  ) u_sched_pipe (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .frame_phase          (frame_phase),
    .pick_valid           (pick_valid),
    .pick_qp              (pick_qp),
    .pick_take            (pick_take),
    .read_qp              (read_qp),
    .pi_capture           (pi_capture),
    .pi_value             (pi_value),
    .pi_hit               (pi_hit),
    .old_value            (old_value),
    .eligible_value       (eligible_value),
    .upd_valid            (upd_valid),
    .upd_qp               (upd_qp),
    .upd_clear_active     (upd_clear_active),
    .upd_paused_we        (upd_paused_we),
    .upd_paused           (upd_paused),
    .upd_set_throttled    (upd_set_throttled),
    .upd_commit           (upd_commit),
    .upd_rate             (upd_rate),
    .upd_seen             (upd_seen),
    .age_wrap             (age_wrap),
    .tick_count           (tick_count),
    .wake_we              (wake_we),
    .wake_qp              (wake_qp),
    .wake_tick            (wake_tick),
    .rate_head_valid      (rate_head_valid),
    .rate_head_qp         (rate_head_qp),
    .rate_head_pause      (rate_head_pause),
    .rate_head_set_rate   (rate_head_set_rate),
    .rate_head_rate       (rate_head_rate),
    .rate_head_set_credit (rate_head_set_credit),
    .rate_head_credit     (rate_head_credit),
    .rate_head_ready      (rate_head_ready),
    .commit_valid         (commit_valid),
    .commit_qp            (commit_qp),
    .commit_context       (commit_context),
    .commit_token         (commit_token),
    .commit_taken         (commit_taken),
    .ctx_ce               (ctx_ce),
    .ctx_we               (ctx_we),
    .ctx_addr             (ctx_addr),
    .ctx_wdata            (ctx_wdata),
    .ctx_rdata            (ctx_rdata),
    .tok_ce               (tok_ce),
    .tok_we               (tok_we),
    .tok_addr             (tok_addr),
    .tok_wdata            (tok_wdata),
    .tok_rdata            (tok_rdata),
    .seg_valid            (seg_valid),
    .seg_ready            (seg_ready),
    .seg_addr             (seg_addr),
    .seg_len              (seg_len),
    .seg_psn              (seg_psn),
    .seg_opcode           (seg_opcode),
    .seg_dest             (seg_dest)
  );

  // ----------------------------------------------------------------
  // Fetch and staging
  // ----------------------------------------------------------------

  logic                   beat_valid;
  logic [5:0]             beat_line;
  logic                   beat_accept;
  logic                   beat_drop;
  logic [63:0]            line_pending;

  logic                   pkt_valid;
  logic                   pkt_ready;
  logic [5:0]             pkt_line;
  logic [6:0]             pkt_offset;
  logic [12:0]            pkt_len;
  logic [23:0]            pkt_psn;
  logic [7:0]             pkt_opcode;
  logic [3:0]             pkt_dest;
  logic                   free_valid;

  logic                   rd_valid;
  logic [7:0]             rd_addr;
  logic                   rd_grant;
  logic [255:0]           rd_data;

  logic [3:0]             bank_ce;
  logic [3:0]             bank_we;
  logic [3:0][5:0]        bank_addr;
  logic [3:0][255:0]      bank_wdata;
  logic [3:0][255:0]      bank_rdata;

  txs_fetch u_fetch (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_quiet_cycles (cfg_quiet_cycles),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_addr         (seg_addr),
    .seg_len          (seg_len),
    .seg_psn          (seg_psn),
    .seg_opcode       (seg_opcode),
    .seg_dest         (seg_dest),
    .rdreq_valid      (rdreq_valid),
    .rdreq_ready      (rdreq_ready),
    .rdreq_addr       (rdreq_addr),
    .rdreq_len        (rdreq_len),
    .rdreq_line       (rdreq_line),
    .beat_valid       (beat_valid),
    .beat_line        (beat_line),
    .beat_accept      (beat_accept),
    .beat_drop        (beat_drop),
    .line_pending     (line_pending),
    .pkt_valid        (pkt_valid),
    .pkt_ready        (pkt_ready),
    .pkt_line         (pkt_line),
    .pkt_offset       (pkt_offset),
    .pkt_len          (pkt_len),
    .pkt_psn          (pkt_psn),
    .pkt_opcode       (pkt_opcode),
    .pkt_dest         (pkt_dest),
    .free_valid       (free_valid)
  );

  logic word_valid;
  logic word_ready;
  logic word_last;
  logic [255:0] word_data;
  logic [31:0]  word_keep;

  txs_staging u_staging (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cpl_valid    (cpl_valid),
    .cpl_data     (cpl_data),
    .cpl_line     (cpl_line),
    .cpl_beat     (cpl_beat),
    .beat_valid   (beat_valid),
    .beat_line    (beat_line),
    .beat_accept  (beat_accept),
    .line_pending (line_pending),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_grant     (rd_grant),
    .rd_take      (word_ready),
    .rd_data      (rd_data),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata)
  );

  // ----------------------------------------------------------------
  // Builder and egress
  // ----------------------------------------------------------------

  logic         seq_valid;
  logic         seq_first;
  logic         seq_second;
  logic [4:0]   seq_shift;
  logic [5:0]   seq_zero;
  logic         seq_crc_last;
  logic         seq_tail;
  logic [2:0]   seq_crc_end;
  logic [431:0] hdr_data;

  logic         merge_valid;
  logic [255:0] merge_data;
  logic         merge_first;
  logic         merge_second;
  logic         merge_crc_last;
  logic         merge_tail;
  logic [2:0]   merge_crc_end;

  txs_hdr_gen u_hdr_gen (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pkt_valid        (pkt_valid),
    .pkt_ready        (pkt_ready),
    .pkt_line         (pkt_line),
    .pkt_offset       (pkt_offset),
    .pkt_len          (pkt_len),
    .pkt_psn          (pkt_psn),
    .pkt_opcode       (pkt_opcode),
    .pkt_dest         (pkt_dest),
    .free_valid       (free_valid),
    .cfg_src_mac      (cfg_src_mac),
    .cfg_src_ip       (cfg_src_ip),
    .cfg_udp_src_port (cfg_udp_src_port),
    .cfg_pkey         (cfg_pkey),
    .cfg_ttl          (cfg_ttl),
    .cfg_dscp         (cfg_dscp),
    .dest_rd_index    (dest_rd_index),
    .dest_rd_mac      (dest_rd_mac),
    .dest_rd_ip       (dest_rd_ip),
    .dest_rd_qpn      (dest_rd_qpn),
    .advance          (word_ready),
    .rd_valid         (rd_valid),
    .rd_addr          (rd_addr),
    .rd_grant         (rd_grant),
    .seq_valid        (seq_valid),
    .seq_first        (seq_first),
    .seq_second       (seq_second),
    .seq_shift        (seq_shift),
    .seq_zero         (seq_zero),
    .seq_crc_last     (seq_crc_last),
    .seq_tail         (seq_tail),
    .seq_crc_end      (seq_crc_end),
    .hdr_data         (hdr_data)
  );

  txs_aligner u_aligner (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (word_ready),
    .rd_data        (rd_data),
    .seq_valid      (seq_valid),
    .seq_first      (seq_first),
    .seq_second     (seq_second),
    .seq_shift      (seq_shift),
    .seq_zero       (seq_zero),
    .seq_crc_last   (seq_crc_last),
    .seq_tail       (seq_tail),
    .seq_crc_end    (seq_crc_end),
    .hdr_data       (hdr_data),
    .merge_valid    (merge_valid),
    .merge_data     (merge_data),
    .merge_first    (merge_first),
    .merge_second   (merge_second),
    .merge_crc_last (merge_crc_last),
    .merge_tail     (merge_tail),
    .merge_crc_end  (merge_crc_end)
  );

  txs_icrc u_icrc (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (word_ready),
    .merge_valid    (merge_valid),
    .merge_data     (merge_data),
    .merge_first    (merge_first),
    .merge_second   (merge_second),
    .merge_crc_last (merge_crc_last),
    .merge_tail     (merge_tail),
    .merge_crc_end  (merge_crc_end),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_keep      (word_keep),
    .word_last      (word_last)
  );

  txs_egress u_egress (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_keep     (word_keep),
    .word_last     (word_last),
    .word_ready    (word_ready),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tlast  (egress_tlast),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready)
  );

  // ----------------------------------------------------------------
  // Memories and BIST
  // ----------------------------------------------------------------

  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic [3:0] bist_bank_data;
  logic       bist_bank_ce;

  txs_mbist u_mbist (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .mbist_en   (mbist_en),
    .mbist_start (mbist_start),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .mbist_ce   (bist_ce),
    .mbist_we   (bist_we),
    .mbist_addr (bist_addr),
    .mbist_data (bist_data),
    .mbist_bank_data (bist_bank_data),
    .ctx_rdata  (ctx_rdata),
    .tok_rdata  (tok_rdata),
    .bank_rdata (bank_rdata)
  );

  // banks are 64 deep, so BIST skips the upper three quarters of its sweep
  assign bist_bank_ce = bist_ce & (bist_addr[7:6] == 2'b00);

  txs_sram_256x128 u_ctx_ram (
    .clk        (clk_core),
    .ce         (ctx_ce),
    .we         (ctx_we),
    .addr       (ctx_addr),
    .wdata      (ctx_wdata),
    .rdata      (ctx_rdata),
    .mbist_en   (mbist_en),
    .mbist_ce   (bist_ce),
    .mbist_we   (bist_we),
    .mbist_addr (bist_addr),
    .mbist_data (bist_data)
  );

  txs_sram_256x32 u_tok_ram (
    .clk        (clk_core),
    .ce         (tok_ce),
    .we         (tok_we),
    .addr       (tok_addr),
    .wdata      (tok_wdata),
    .rdata      (tok_rdata),
    .mbist_en   (mbist_en),
    .mbist_ce   (bist_ce),
    .mbist_we   (bist_we),
    .mbist_addr (bist_addr),
    .mbist_data (bist_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    txs_sram_64x256 u_bank_ram (
      .clk        (clk_core),
      .ce         (bank_ce[bank]),
      .we         (bank_we[bank]),
      .addr       (bank_addr[bank]),
      .wdata      (bank_wdata[bank]),
      .rdata      (bank_rdata[bank]),
      .mbist_en   (mbist_en),
      .mbist_ce   (bist_bank_ce),
      .mbist_we   (bist_we),
      .mbist_addr (bist_addr[5:0]),
      .mbist_data (bist_bank_data[bank])
    );
  end

endmodule
