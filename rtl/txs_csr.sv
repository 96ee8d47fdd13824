// ----------------------------------------------------------------
// txs_csr.sv  slice registers and destination table
// ----------------------------------------------------------------

module txs_csr #(
  parameter int NUM_QP = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register writes from the intake queue
  input  logic         csr_head_valid,
  input  logic [15:0]  csr_head_addr,
  input  logic [31:0]  csr_head_data,
  output logic         csr_head_ready,

  // header fields
  output logic [47:0]  cfg_src_mac,
  output logic [31:0]  cfg_src_ip,
  output logic [15:0]  cfg_udp_src_port,
  output logic [15:0]  cfg_quiet_cycles,
  output logic [15:0]  cfg_pkey,
  output logic [7:0]   cfg_ttl,
  output logic [5:0]   cfg_dscp,

  // destination table read
  input  logic [3:0]   dest_rd_index,
  output logic [47:0]  dest_rd_mac,
  output logic [31:0]  dest_rd_ip,
  output logic [23:0]  dest_rd_qpn,

  // round-robin weights
  output logic         weight_we,
  output logic [7:0]   weight_qp,
  output logic [3:0]   weight_value,

  // queue-pair configuration commit
  output logic         commit_valid,
  output logic [7:0]   commit_qp,
  output logic [127:0] commit_context,
  output logic [31:0]  commit_token,
  input  logic         commit_taken
);

  localparam logic [15:0] ADDR_SRC_MAC_LO   = 16'h1000;
  localparam logic [15:0] ADDR_SRC_MAC_HI   = 16'h1001;
  localparam logic [15:0] ADDR_SRC_IP       = 16'h1002;
  localparam logic [15:0] ADDR_UDP_SRC_PORT = 16'h1003;
  localparam logic [15:0] ADDR_QUIET_CYCLES = 16'h1004;
  localparam logic [15:0] ADDR_PKEY         = 16'h1005;
  localparam logic [15:0] ADDR_IP_FIELDS    = 16'h1006;

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------

  logic       write;
  logic       hit_qp_config;
  logic       hit_weight;
  logic       hit_dest;
  logic [7:0] config_qp;
  logic [2:0] config_word;
  logic       config_in_range;

  assign hit_qp_config   = csr_head_addr[15:11] == 5'h00;
  assign hit_weight      = csr_head_addr[15:8] == 8'h08;
  assign hit_dest        = csr_head_addr[15:6] == 10'h044;
  assign config_qp       = csr_head_addr[10:3];
  assign config_word     = csr_head_addr[2:0];
  assign config_in_range = 9'(config_qp) < 9'(NUM_QP);

  // The staged context must hold until the pipe has merged it, so
  // queue-pair configuration writes wait while a commit is pending.
  assign csr_head_ready = !(commit_valid && hit_qp_config);
  assign write          = csr_head_valid && csr_head_ready;

  // ----------------------------------------------------------------
  // Header field registers
  // ----------------------------------------------------------------

  // Reset loads the reset values through the gated clocks.
  logic [5:0]  field_load;
  logic [5:0]  field_clk;
  logic [15:0] quiet_data;
  logic [15:0] pkey_data;
  logic [31:0] src_mac_low;
  logic [15:0] src_mac_high;

  assign field_load[0] = write && csr_head_addr == ADDR_SRC_MAC_LO;
  assign field_load[1] = write && csr_head_addr == ADDR_SRC_MAC_HI;
  assign field_load[2] = write && csr_head_addr == ADDR_SRC_IP;
  assign field_load[3] = write && csr_head_addr == ADDR_UDP_SRC_PORT;
  assign field_load[4] = (write && csr_head_addr == ADDR_QUIET_CYCLES) || !rst_n;
  assign field_load[5] = (write && csr_head_addr == ADDR_PKEY) || !rst_n;

  assign quiet_data = rst_n ? csr_head_data[15:0] : 16'd1024;
  assign pkey_data  = rst_n ? csr_head_data[15:0] : 16'hFFFF;

  for (genvar f = 0; f < 6; f++) begin : g_field
    txs_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (field_load[f]),
      .scan_en   (scan_en),
      .gated_clk (field_clk[f])
    );
  end

  always_ff @(posedge field_clk[0]) begin
    src_mac_low <= csr_head_data;
  end

  always_ff @(posedge field_clk[1]) begin
    src_mac_high <= csr_head_data[15:0];
  end

  assign cfg_src_mac = {src_mac_high, src_mac_low};

  always_ff @(posedge field_clk[2]) begin
    cfg_src_ip <= csr_head_data;
  end

  always_ff @(posedge field_clk[3]) begin
    cfg_udp_src_port <= csr_head_data[15:0];
  end

  always_ff @(posedge field_clk[4]) begin
    cfg_quiet_cycles <= quiet_data;
  end

  always_ff @(posedge field_clk[5]) begin
    cfg_pkey <= pkey_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ttl  <= 8'd64;
      cfg_dscp <= 6'd0;
    end else if (write && csr_head_addr == ADDR_IP_FIELDS) begin
      cfg_ttl  <= csr_head_data[7:0];
      cfg_dscp <= csr_head_data[13:8];
    end
  end

  // ----------------------------------------------------------------
  // Destination table
  // ----------------------------------------------------------------

  logic [47:0] dest_mac [16];
  logic [31:0] dest_ip  [16];
  logic [23:0] dest_qpn [16];

  for (genvar e = 0; e < 16; e++) begin : g_dest
    logic [3:0]  word_write;
    logic [3:0]  word_clk;
    logic [31:0] mac_low;
    logic [15:0] mac_high;
    logic [31:0] ip;
    logic [23:0] qpn;

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign word_write[w] = write && hit_dest && csr_head_addr[5:2] == 4'(e) && csr_head_addr[1:0] == 2'(w);

      txs_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_write[w]),
        .scan_en   (scan_en),
        .gated_clk (word_clk[w])
      );
    end

    always_ff @(posedge word_clk[0]) begin
      mac_low <= csr_head_data;
    end

    always_ff @(posedge word_clk[1]) begin
      mac_high <= csr_head_data[15:0];
    end

    always_ff @(posedge word_clk[2]) begin
      ip <= csr_head_data;
    end

    always_ff @(posedge word_clk[3]) begin
      qpn <= csr_head_data[23:0];
    end

    assign dest_mac[e] = {mac_high, mac_low};
    assign dest_ip[e]  = ip;
    assign dest_qpn[e] = qpn;
  end

  assign dest_rd_mac = dest_mac[dest_rd_index];
  assign dest_rd_ip  = dest_ip[dest_rd_index];
  assign dest_rd_qpn = dest_qpn[dest_rd_index];

  // ----------------------------------------------------------------
  // Round-robin weights
  // ----------------------------------------------------------------

  assign weight_we    = write && hit_weight;
  assign weight_qp    = csr_head_addr[7:0];
  assign weight_value = csr_head_data[3:0];

  // ----------------------------------------------------------------
  // Queue-pair configuration staging and commit
  // ----------------------------------------------------------------

  logic [3:0] stage_write;
  logic [3:0] stage_clk;
  logic       commit_write;
  logic       commit_clk;

  for (genvar w = 0; w < 4; w++) begin : g_stage
    logic [31:0] stage_register;

    assign stage_write[w] = write && hit_qp_config && config_word == 3'(w);

    txs_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_write[w]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[w])
    );

    always_ff @(posedge stage_clk[w]) begin
      stage_register <= csr_head_data;
    end

    assign commit_context[32*w +: 32] = stage_register;
  end

  assign commit_write = write && hit_qp_config && config_word == 3'd4 && config_in_range;

  txs_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit_write),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_qp    <= config_qp;
    commit_token <= csr_head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else if (commit_write) begin
      commit_valid <= 1'b1;
    end else if (commit_taken) begin
      commit_valid <= 1'b0;
    end
  end

endmodule
