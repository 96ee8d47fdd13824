// ----------------------------------------------------------------
// txs_top_tb.sv  self-checking testbench of the transmit top
// ----------------------------------------------------------------

`timescale 1ns/1ps

module txs_top_tb;

  import txs_model_pkg::*;
  import txs_bench_pkg::*;

  localparam int  SLICES        = 8;
  localparam int  VIRUS_QPS     = 32;
  localparam int  RESIDENT_QPS  = 128;
  localparam int  WATCHDOG      = 100000;

  // ----------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------

  real  period_ns     = 1.111;
  real  cfg_period_ns = 4.0;
  logic clk_core  = 1'b0;
  logic clk_cfg   = 1'b0;
  logic rst_core_n;
  logic rst_cfg_n;

  logic          host_db_valid;
  logic          host_db_ready;
  logic [63:0]   host_db_data;
  logic          host_rate_valid;
  logic          host_rate_ready;
  logic [63:0]   host_rate_data;
  logic          host_rdreq_valid;
  logic          host_rdreq_ready;
  logic [47:0]   host_rdreq_addr;
  logic [12:0]   host_rdreq_len;
  logic [8:0]    host_rdreq_tag;
  logic          host_cpl_valid;
  logic [1023:0] host_cpl_data;
  logic [8:0]    host_cpl_tag;
  logic [5:0]    host_cpl_beat;
  logic          host_cpl_last;
  logic [255:0]  tdata  [SLICES];
  logic [31:0]   tkeep  [SLICES];
  logic          tlast  [SLICES];
  logic          tvalid [SLICES];
  logic          tready [SLICES];
  logic [31:0]   cfg_tdata;
  logic          cfg_tvalid;
  logic          cfg_tready;
  logic          cfg_tlast;
  logic          test_mode;
  logic          scan_en;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;
  logic          mbist_en;
  logic          mbist_start;
  logic          mbist_done;
  logic          mbist_fail;

  txs_top dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (rst_cfg_n),
    .host_db_valid    (host_db_valid),
    .host_db_ready    (host_db_ready),
    .host_db_data     (host_db_data),
    .host_rate_valid  (host_rate_valid),
    .host_rate_ready  (host_rate_ready),
    .host_rate_data   (host_rate_data),
    .host_rdreq_valid (host_rdreq_valid),
    .host_rdreq_ready (host_rdreq_ready),
    .host_rdreq_addr  (host_rdreq_addr),
    .host_rdreq_len   (host_rdreq_len),
    .host_rdreq_tag   (host_rdreq_tag),
    .host_cpl_valid   (host_cpl_valid),
    .host_cpl_data    (host_cpl_data),
    .host_cpl_tag     (host_cpl_tag),
    .host_cpl_beat    (host_cpl_beat),
    .host_cpl_last    (host_cpl_last),
    .egress0_tdata    (tdata[0]),
    .egress0_tkeep    (tkeep[0]),
    .egress0_tlast    (tlast[0]),
    .egress0_tvalid   (tvalid[0]),
    .egress0_tready   (tready[0]),
    .egress1_tdata    (tdata[1]),
    .egress1_tkeep    (tkeep[1]),
    .egress1_tlast    (tlast[1]),
    .egress1_tvalid   (tvalid[1]),
    .egress1_tready   (tready[1]),
    .egress2_tdata    (tdata[2]),
    .egress2_tkeep    (tkeep[2]),
    .egress2_tlast    (tlast[2]),
    .egress2_tvalid   (tvalid[2]),
    .egress2_tready   (tready[2]),
    .egress3_tdata    (tdata[3]),
    .egress3_tkeep    (tkeep[3]),
    .egress3_tlast    (tlast[3]),
    .egress3_tvalid   (tvalid[3]),
    .egress3_tready   (tready[3]),
    .egress4_tdata    (tdata[4]),
    .egress4_tkeep    (tkeep[4]),
    .egress4_tlast    (tlast[4]),
    .egress4_tvalid   (tvalid[4]),
    .egress4_tready   (tready[4]),
    .egress5_tdata    (tdata[5]),
    .egress5_tkeep    (tkeep[5]),
    .egress5_tlast    (tlast[5]),
    .egress5_tvalid   (tvalid[5]),
    .egress5_tready   (tready[5]),
    .egress6_tdata    (tdata[6]),
    .egress6_tkeep    (tkeep[6]),
    .egress6_tlast    (tlast[6]),
    .egress6_tvalid   (tvalid[6]),
    .egress6_tready   (tready[6]),
    .egress7_tdata    (tdata[7]),
    .egress7_tkeep    (tkeep[7]),
    .egress7_tlast    (tlast[7]),
    .egress7_tvalid   (tvalid[7]),
    .egress7_tready   (tready[7]),
    .cfg_tdata        (cfg_tdata),
    .cfg_tvalid       (cfg_tvalid),
    .cfg_tready       (cfg_tready),
    .cfg_tlast        (cfg_tlast),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mbist_en         (mbist_en),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    #(cfg_period_ns / 4.0);
    forever #(cfg_period_ns / 2.0) clk_cfg = ~clk_cfg;
  end

  // The host and the configuration source are reset with their domains,
  // behind two-flop synchronizers like the top's own
  logic core_stage1;
  logic core_stage2;
  logic cfg_stage1;
  logic cfg_stage2;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_stage1 <= 1'b0;
      core_stage2 <= 1'b0;
    end else begin
      core_stage1 <= 1'b1;
      core_stage2 <= core_stage1;
    end
  end

  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_stage1 <= 1'b0;
      cfg_stage2 <= 1'b0;
    end else begin
      cfg_stage1 <= 1'b1;
      cfg_stage2 <= cfg_stage1;
    end
  end

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  txs_scoreboard     scoreboard [SLICES];
  txs_egress_checker egress     [SLICES];
  txs_host           host;

  logic [63:0] db_queue   [$];
  logic [63:0] rate_queue [$];
  cfg_word_t   cfg_queue  [$];

  int          egress_ready_percent = 100;
  int          rdreq_ready_percent  = 100;

  longint      window_start   = -1;
  longint      window_end     = -1;
  longint      window_words   = 0;
  longint      window_slice_words [SLICES];
  realtime     window_from_ns = 0;
  longint      cfg_cycle      = 0;
  longint      cfg_words      = 0;

  longint      release_cycle  = 0;
  longint      first_slice_request [SLICES];
  int          qp_requests [SLICES][256];
  bit          rdreq_held     = 1'b0;
  logic [69:0] rdreq_word;

  string       test;

  // ----------------------------------------------------------------
  // Core domain checks and drivers
  // ----------------------------------------------------------------

  always @(posedge clk_core) begin
    host_beat_t  beat;
    logic [69:0] request;

    cycle++;

    // Outputs stay low until the first cycle after the synchronized reset is released
    if (cycle > 2 && !core_stage2) begin
      if (host_db_ready || host_rate_ready || host_rdreq_valid) begin
        report_error($sformatf("core reset: host_db_ready %b, host_rate_ready %b, host_rdreq_valid %b",
                               host_db_ready, host_rate_ready, host_rdreq_valid));
      end
      for (int s = 0; s < SLICES; s++) begin
        if (tvalid[s]) begin
          report_error($sformatf("core reset: egress%0d_tvalid high", s));
        end
      end
    end

    if (cycle > 2) begin

      // Egress streams
      for (int s = 0; s < SLICES; s++) begin
        egress[s].sample(tvalid[s], tready[s], tdata[s], tkeep[s], tlast[s]);
        if (cycle >= window_start && cycle < window_end && tvalid[s] && tready[s]) begin
          window_words++;
          window_slice_words[s]++;
        end
      end

      // Read requests
      request = {host_rdreq_addr, host_rdreq_len, host_rdreq_tag};
      if (rdreq_held && (!host_rdreq_valid || request != rdreq_word)) begin
        report_error("read request changed while host_rdreq_valid was high and host_rdreq_ready low");
      end
      rdreq_held = host_rdreq_valid && !host_rdreq_ready;
      rdreq_word = request;
      if (host_rdreq_valid && host_rdreq_ready) begin
        host.request(host_rdreq_addr, int'(host_rdreq_len), host_rdreq_tag);
        scoreboard[host_rdreq_tag[8:6]].check_request(host_rdreq_addr, int'(host_rdreq_len),
                                                      host_rdreq_tag[5:0]);
        qp_requests[host_rdreq_tag[8:6]][host_rdreq_addr[43:36]]++;
        if (host_rdreq_addr[47:44] != {1'b0, host_rdreq_tag[8:6]} && host_rdreq_addr[47:44] != 4'h8) begin
          report_error($sformatf("read request at %012h tagged for slice %0d", host_rdreq_addr,
                                 host_rdreq_tag[8:6]));
        end
        if (first_slice_request[host_rdreq_tag[8:6]] < 0) begin
          first_slice_request[host_rdreq_tag[8:6]] = cycle;
        end
      end
    end

    // Completion bus
    beat = host.next_beat();
    host_cpl_valid <= beat.valid;
    if (beat.valid) begin
      host_cpl_data <= beat.data;
      host_cpl_tag  <= beat.tag;
      host_cpl_beat <= beat.beat;
      host_cpl_last <= beat.last;
    end

    // Ready inputs
    for (int s = 0; s < SLICES; s++) begin
      tready[s] <= ($urandom % 100) < egress_ready_percent;
    end
    host_rdreq_ready <= ($urandom % 100) < rdreq_ready_percent;

    // Doorbell and rate senders
    if (host_db_valid && host_db_ready) begin
      void'(db_queue.pop_front());
    end
    if (host_rate_valid && host_rate_ready) begin
      void'(rate_queue.pop_front());
    end
    if (!rst_core_n || !core_stage1) begin
      host_db_valid   <= 1'b0;
      host_rate_valid <= 1'b0;
    end else begin
      host_db_valid   <= db_queue.size() != 0;
      host_rate_valid <= rate_queue.size() != 0;
      if (db_queue.size() != 0) begin
        host_db_data <= db_queue[0];
      end
      if (rate_queue.size() != 0) begin
        host_rate_data <= rate_queue[0];
      end
    end

    if (error_count >= 20) begin
      finish_run();
    end
    if (cycle > WATCHDOG) begin
      report_error("watchdog: the run did not finish");
      finish_run();
    end
  end

  // ----------------------------------------------------------------
  // Configuration domain checks and driver
  // ----------------------------------------------------------------

  always @(posedge clk_cfg) begin
    cfg_cycle++;
    if (cfg_cycle > 2 && !cfg_stage2 && cfg_tready) begin
      report_error("cfg_tready high during configuration reset");
    end
    if (cfg_tvalid && cfg_tready) begin
      void'(cfg_queue.pop_front());
      cfg_words++;
    end
    if (!rst_cfg_n || !cfg_stage1) begin
      cfg_tvalid <= 1'b0;
    end else begin
      cfg_tvalid <= cfg_queue.size() != 0;
      if (cfg_queue.size() != 0) begin
        {cfg_tlast, cfg_tdata} <= cfg_queue[0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Bench operations
  // ----------------------------------------------------------------

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // One configuration packet, whose writes the scoreboards take unless it is to be lost
  function automatic void cfg_send(int target, logic [15:0] address, word_queue_t data,
                                   bit applied = 1'b1);
    cfg_packet_t packet;
    packet = cfg_packet(4'(target), address, data);
    foreach (packet[i]) begin
      cfg_queue.push_back(packet[i]);
    end
    if (applied) begin
      for (int s = 0; s < SLICES; s++) begin
        if (target == s || target == CFG_BROADCAST) begin
          foreach (data[i]) begin
            scoreboard[s].write(address + 16'(i), data[i]);
          end
        end
      end
    end
  endfunction

  // Runs of consecutive addresses go out as packets of up to eight words
  function automatic void send_writes(int target, register_write_t writes);
    word_queue_t data;
    logic [15:0] address;
    foreach (writes[i]) begin
      if (data.size() != 0 && (data.size() == 8 || writes[i][47:32] != address + 16'(data.size()))) begin
        cfg_send(target, address, data);
        data.delete();
      end
      if (data.size() == 0) begin
        address = writes[i][47:32];
      end
      data.push_back(writes[i][31:0]);
    end
    if (data.size() != 0) begin
      cfg_send(target, address, data);
    end
  endfunction

  function automatic word_queue_t commit_words(qp_context_t state, token_word_t token);
    word_queue_t data;
    for (int word = 0; word < 4; word++) begin
      data.push_back(state[32*word +: 32]);
    end
    data.push_back(token);
    return data;
  endfunction

  function automatic void commit(int target, int qp, qp_context_t state, token_word_t token);
    cfg_send(target, qp_config_address(qp, 0), commit_words(state, token));
  endfunction

  function automatic void commit_open(int target, int qp, qp_context_t state);
    commit(target, qp, state, make_token(0, RATE_UNLIMITED, 0));
  endfunction

  function automatic qp_context_t context_for(int slice, int qp, int msg_len, int slot_log2,
                                              int sq_log2, int pmtu, int credit = 31);
    return make_context(scoreboard[slice], slice, qp, msg_len, slot_log2, sq_log2, pmtu, credit);
  endfunction

  function automatic void doorbell(int slice, int qp, logic [15:0] producer_index);
    db_queue.push_back(doorbell_word((slice << 8) | qp, producer_index));
    scoreboard[slice].doorbell(qp, producer_index);
  endfunction

  function automatic void rate_update(int slice, int qp, bit pause, bit set_rate, bit set_credit,
                                      int rate, int credit);
    rate_queue.push_back(rate_word((slice << 8) | qp, pause, set_rate, set_credit,
                                   8'(rate), 5'(credit)));
  endfunction

  function automatic void set_pattern(payload_pattern_t pattern);
    host.pattern = pattern;
    for (int s = 0; s < SLICES; s++) begin
      scoreboard[s].pattern = pattern;
    end
  endfunction

  task automatic wait_cfg_sent();
    while (cfg_queue.size() != 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_host_sent();
    while (db_queue.size() != 0 || rate_queue.size() != 0) begin
      @(posedge clk_core);
    end
  endtask

  // Waits until every listed queue pair ({slice, qp}) has sent all its messages
  task automatic wait_drained(int qps[$], int limit);
    bit done;
    int waited;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      done = host.outstanding() == 0;
      foreach (qps[i]) begin
        done &= scoreboard[qps[i] >> 8].drained(qps[i] & 255);
      end
    end while (!done && waited < limit);
    foreach (qps[i]) begin
      if (!scoreboard[qps[i] >> 8].drained(qps[i] & 255)) begin
        txs_epoch epoch;
        epoch = scoreboard[qps[i] >> 8].latest(qps[i] & 255);
        report_error($sformatf("slice %0d queue pair %0d stopped at consumer index %0d offset %0d, producer index %0d",
                               qps[i] >> 8, qps[i] & 255, epoch == null ? 0 : epoch.state.ci,
                               epoch == null ? 0 : epoch.state.seg_offset,
                               scoreboard[qps[i] >> 8].producer[qps[i] & 255]));
      end
    end
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    release_cycle = cycle;
  endtask

  // The host's senders and the egress arbiters are reset with the core
  task automatic assert_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      scoreboard[s].core_reset();
      egress[s].core_reset();
    end
    db_queue.delete();
    rate_queue.delete();
    rdreq_held = 1'b0;
    foreach (first_slice_request[s]) begin
      first_slice_request[s] = -1;
    end
  endtask

  // The configuration source is reset with its domain and drops what it holds
  task automatic assert_cfg_reset();
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_queue.delete();
  endtask

  task automatic release_cfg_reset();
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
  endtask

  function automatic longint total_words();
    longint total;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      total += egress[s].words;
    end
    return total;
  endfunction

  // The first word of any slice, or of one slice when it is given
  task automatic wait_first_word(int limit, int slice = -1);
    int     waited;
    longint words;
    waited = 0;
    do begin
      words = slice < 0 ? total_words() : egress[slice].words;
      if (words == 0) begin
        @(posedge clk_core);
        waited++;
      end
    end while (words == 0 && waited < limit);
    if (words == 0) begin
      report_error("no packet word within the time limit");
    end
  endtask

  // Header registers of every slice in one broadcast, kept short because
  // each write takes about 26 core cycles through the crossing
  function automatic void setup_registers();
    send_writes(CFG_BROADCAST, header_registers(SLICES));
  endfunction

  // A mix of segment sizes on a few queue pairs of the chosen slices
  function automatic void configure_mixed(ref int qps[$], input int count, input int producer,
                                          input logic [7:0] slices = 8'hFF);
    int lengths [6] = '{9000, 36, 300, 2100, 1, 4096};
    int slots   [6] = '{14, 6, 9, 12, 6, 12};
    int mtus    [6] = '{5, 1, 2, 3, 1, 5};
    for (int s = 0; s < SLICES; s++) begin
      if (!slices[s]) continue;
      for (int k = 0; k < count; k++) begin
        int qp;
        int kind;
        qp   = 16 * k + s;
        kind = (k + s) % 6;
        commit_open(s, qp, context_for(s, qp, lengths[kind], slots[kind], 6, mtus[kind]));
        doorbell(s, qp, 16'(producer));
        qps.push_back((s << 8) | qp);
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  // Power virus on every slice: 4,096-byte segments at full rate, completion
  // bus saturated. VIRUS_QPS queue pairs a slice keep every slice busy. All
  // 256 would take 1,280 configuration writes, about 33,000 cycles.
  task automatic run_workload();
    set_pattern(PATTERN_ALTERNATE);
    setup_registers();
    for (int qp = 0; qp < VIRUS_QPS; qp++) begin
      commit_open(CFG_BROADCAST, qp, make_context(scoreboard[0], SLICES, qp, 32768, 15, 1, 5));
    end
    for (int qp = 0; qp < VIRUS_QPS; qp++) begin
      for (int s = 0; s < SLICES; s++) begin
        doorbell(s, qp, 16'd2);
      end
    end
    wait_cfg_sent();
    wait_first_word(20000);
    wait_cycles(600);
    window_words   = 0;
    window_start   = cycle + 1;
    window_end     = window_start + 3000;
    window_from_ns = $realtime;
    wait_cycles(3002);
    $display("FIGURE tx_words_per_kcycle %0d", window_words * 1000 / 3000);
    $display("FIGURE window_from_ns %0d", longint'(window_from_ns));
    $display("FIGURE window_to_ns %0d", longint'($realtime));
    $display("workload: %0d words in 3000 cycles, %0d configuration words, %0d beats",
             window_words, cfg_words, host.beats);
  endtask

  // Random egress and read-request ready on every slice
  task automatic run_ready();
    int qps [$];
    egress_ready_percent   = 60;
    rdreq_ready_percent    = 70;
    host.duplicate_percent = 5;
    setup_registers();
    configure_mixed(qps, 3, 2);

    // Queue pairs with no credit and no rate, freed by runs of eight doorbells
    // and eight rate updates to one slice at a time
    for (int k = 0; k < 8; k++) begin
      commit(CFG_BROADCAST, 100 + k, make_context(scoreboard[0], SLICES, 100 + k, 36, 6, 2, 1, 0),
             make_token(0, 0, 0));
    end
    wait_cfg_sent();
    wait_cycles(400);
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 8; k++) begin
        doorbell(s, 100 + k, 16'd2);
        rate_update(s, 100 + k, 1'b0, 1'b1, 1'b1, RATE_UNLIMITED, CREDIT_UNLIMITED);
        qps.push_back((s << 8) | (100 + k));
      end
    end
    wait_drained(qps, 40000);
    $display("ready: %0d words, %0d configuration words", total_words(), cfg_words);
  endtask

  // Malformed packets and a configuration reset in mid-packet
  task automatic run_cfg_reset();
    int          qps [$];
    int          lost [$];
    word_queue_t data;
    cfg_packet_t packet;
    longint      sent;

    setup_registers();
    configure_mixed(qps, 1, 3);

    // Queue pairs that a lost packet would configure, already rung
    for (int k = 0; k < 8; k++) begin
      doorbell(3, 100 + k, 16'd2);
      lost.push_back(100 + k);
    end

    // Code, target, count and tlast position out of range
    data = commit_words(context_for(3, 100, 500, 9, 2, 1), make_token(0, RATE_UNLIMITED, 0));
    packet = cfg_packet(4'd3, qp_config_address(100, 0), data);
    packet[0][31:24] = 8'hC4;
    foreach (packet[i]) cfg_queue.push_back(packet[i]);

    packet = cfg_packet(4'd8, qp_config_address(101, 0), data);
    foreach (packet[i]) cfg_queue.push_back(packet[i]);
    packet = cfg_packet(4'd14, qp_config_address(101, 0), data);
    foreach (packet[i]) cfg_queue.push_back(packet[i]);

    packet = cfg_packet(4'd3, qp_config_address(102, 0), data);
    packet[0][15:8] = 8'd0;
    foreach (packet[i]) cfg_queue.push_back(packet[i]);

    data.push_back(32'h0);
    data.push_back(32'h0);
    data.push_back(32'h0);
    data.push_back(32'h0);
    packet = cfg_packet(4'd3, qp_config_address(103, 0), data);
    foreach (packet[i]) cfg_queue.push_back(packet[i]);
    repeat (4) void'(data.pop_back());

    packet = cfg_packet(4'd3, qp_config_address(104, 0), data);
    packet[4][32] = 1'b1;
    for (int i = 0; i < 5; i++) cfg_queue.push_back(packet[i]);

    packet = cfg_packet(4'd3, qp_config_address(105, 0), data);
    packet[6][32] = 1'b0;
    packet.push_back({1'b1, 32'h0});
    foreach (packet[i]) cfg_queue.push_back(packet[i]);

    packet = cfg_packet(4'd3, qp_config_address(106, 0), data);
    packet[0][15:8] = 8'd4;
    foreach (packet[i]) cfg_queue.push_back(packet[i]);

    // A good packet after them must be taken
    commit_open(3, 110, context_for(3, 110, 700, 10, 2, 1));
    doorbell(3, 110, 16'd2);
    qps.push_back((3 << 8) | 110);
    wait_cfg_sent();
    wait_cycles(400);

    // Reset in the middle of a packet that would configure queue pair 107
    sent = cfg_words;
    data = commit_words(context_for(3, 107, 500, 9, 2, 1), make_token(0, RATE_UNLIMITED, 0));
    packet = cfg_packet(4'd3, qp_config_address(107, 0), data);
    foreach (packet[i]) cfg_queue.push_back(packet[i]);
    while (cfg_words < sent + 4) begin
      @(posedge clk_cfg);
    end
    assert_cfg_reset();
    repeat (6) @(posedge clk_cfg);

    // Queued in reset, sent in the first cycle after release
    commit_open(3, 111, context_for(3, 111, 300, 9, 2, 2));
    doorbell(3, 111, 16'd3);
    qps.push_back((3 << 8) | 111);
    release_cfg_reset();

    wait_drained(qps, 30000);
    wait_cycles(500);
    foreach (lost[i]) begin
      if (qp_requests[3][lost[i]] != 0 || scoreboard[3].qp_packets[lost[i]] != 0) begin
        report_error($sformatf("slice 3 queue pair %0d sent after a discarded configuration packet",
                               lost[i]));
      end
    end

    // Configuration reset just after the tlast of a good packet. At most the
    // first write can have been captured, so the commit must not land.
    sent = cfg_words;
    cfg_send(3, qp_config_address(112, 0),
             commit_words(context_for(3, 112, 400, 9, 2, 1), make_token(0, RATE_UNLIMITED, 0)), 1'b0);
    doorbell(3, 112, 16'd2);
    while (cfg_words < sent + 7) begin
      @(posedge clk_cfg);
    end
    assert_cfg_reset();
    repeat (4) @(posedge clk_cfg);
    release_cfg_reset();
    wait_cycles(600);
    if (qp_requests[3][112] != 0) begin
      report_error("slice 3 queue pair 112 sent after a configuration reset cut its commit");
    end

    // The same commit sent again is applied once
    lost.delete();
    qps.delete();
    commit_open(3, 112, context_for(3, 112, 400, 9, 2, 1));
    qps.push_back((3 << 8) | 112);
    wait_drained(qps, 10000);
    $display("cfg_reset: %0d words, %0d configuration words", total_words(), cfg_words);
  endtask

  // Core reset with requests outstanding and beats still arriving
  task automatic run_core_reset();
    int qps [$];
    int waited;
    setup_registers();
    configure_mixed(qps, 1, 40);
    wait_cfg_sent();
    wait_first_word(20000);
    wait_cycles(300);

    waited = 0;
    while ((host.outstanding() == 0 || !tvalid[0] || tlast[0]) && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (host.outstanding() == 0) begin
      report_error("no read request outstanding when the reset was to be asserted");
    end
    assert_core_reset();
    wait_cycles(20);

    // Queued in reset, offered from the first cycle after release
    for (int s = 0; s < SLICES; s++) begin
      doorbell(s, 80 + s, 16'd3);
      rate_update(s, 91, 1'b1, 1'b0, 1'b0, 0, 0);
      doorbell(s, 90, 16'd1);
    end
    release_core_reset();

    // A queue pair configured at once shows each slice's quiet time
    qps.delete();
    commit_open(CFG_BROADCAST, 90, make_context(scoreboard[0], SLICES, 90, 36, 6, 2, 1));
    setup_registers();
    for (int s = 0; s < SLICES; s++) begin
      commit_open(s, 80 + s, context_for(s, 80 + s, 600, 10, 2, 1));
      commit_open(s, 91, context_for(s, 91, 36, 6, 3, 1));
      doorbell(s, 91, 16'd5);
      qps.push_back((s << 8) | (80 + s));
      qps.push_back((s << 8) | 90);
    end
    wait_cycles(1300);
    for (int s = 0; s < SLICES; s++) begin
      if (first_slice_request[s] < 0 || first_slice_request[s] - release_cycle < 1020
          || first_slice_request[s] - release_cycle > 1200) begin
        report_error($sformatf("slice %0d issued its first read request %0d cycles after reset release, quiet time 1,024",
                               s, first_slice_request[s] < 0 ? -1 : first_slice_request[s] - release_cycle));
      end
    end
    wait_drained(qps, 20000);
    for (int s = 0; s < SLICES; s++) begin
      if (scoreboard[s].qp_packets[91] != 0) begin
        report_error($sformatf("slice %0d queue pair 91 sent although paused in the first cycle after reset", s));
      end
      rate_update(s, 91, 1'b0, 1'b0, 1'b0, 0, 0);
      qps.push_back((s << 8) | 91);
    end
    wait_drained(qps, 20000);

    // Core resets while a broadcast of register writes is in the crossing, at
    // its first, middle and last write. Each of pkey and ip_fields then holds
    // its reset value or the value sent, and later writes are applied normally.
    for (int delay = 0; delay < 3; delay++) begin
      word_queue_t data;
      longint      sent;
      data = '{32'h0000_C123, 32'd1024, 32'h0000_5A50 | 32'(delay), 32'h0000_2A30 | 32'(delay)};
      sent = cfg_words;
      cfg_send(CFG_BROADCAST, REG_UDP_SRC_PORT, data, 1'b0);
      while (cfg_words < sent + 6) begin
        @(posedge clk_core);
      end
      wait_cycles(1 + 40 * delay);
      assert_core_reset();
      wait_cycles(6);
      release_core_reset();
    end
    for (int s = 0; s < SLICES; s++) begin
      scoreboard[s].hold_header();
      scoreboard[s].write(REG_PKEY, 32'h0000_5A52);
      scoreboard[s].write(REG_IP_FIELDS, 32'h0000_2A32);
    end
    setup_registers();
    qps.delete();
    for (int s = 0; s < SLICES; s++) begin
      commit_open(s, 70, context_for(s, 70, 200, 8, 2, 1));
      doorbell(s, 70, 16'd3);
      qps.push_back((s << 8) | 70);
    end
    wait_drained(qps, 20000);
    $display("core_reset: %0d words", total_words());
  endtask

  // Queue pairs 0 to 71 of every slice, each rung to its own producer index,
  // one paused by a rate update and one refilled at rate 8, so a doorbell,
  // update or tick that lands on the wrong queue pair or slice is seen
  task automatic run_sweep();
    int qps [$];
    setup_registers();
    for (int qp = 0; qp < 72; qp++) begin
      qp_context_t state;
      state = make_context(scoreboard[0], SLICES, qp, 36, 6, 4, 1);
      commit(CFG_BROADCAST, qp, state, make_token(0, qp == 71 ? 8 : RATE_UNLIMITED, 0));
    end
    for (int s = 0; s < SLICES; s++) begin
      rate_update(s, 70, 1'b1, 1'b0, 1'b0, 0, 0);
    end
    for (int qp = 0; qp < 72; qp++) begin
      for (int s = 0; s < SLICES; s++) begin
        doorbell(s, qp, 16'(qp == 71 ? 14 : (qp * 3 + s) % 5 + 1));
        if (qp != 70) begin
          qps.push_back((s << 8) | qp);
        end
      end
    end
    wait_cfg_sent();
    wait_drained(qps, 20000);
    qps.delete();
    for (int s = 0; s < SLICES; s++) begin
      if (qp_requests[s][70] != 0) begin
        report_error($sformatf("slice %0d queue pair 70 sent while paused", s));
      end
      rate_update(s, 70, 1'b0, 1'b0, 1'b0, 0, 0);
      qps.push_back((s << 8) | 70);
    end
    wait_drained(qps, 3000);
    check_turns();

    // Queue pairs 72 to 127 were never committed, so their doorbells must
    // not make them send. Queue pair 60 is rung twice among them, and the
    // later producer index must hold.
    qps.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int qp = 72; qp < 126; qp++) begin
        doorbell(s, qp, 16'd1);
      end
      doorbell(s, 60, scoreboard[s].producer[60] + 16'd1);
      doorbell(s, 60, scoreboard[s].producer[60] + 16'd1);
      doorbell(s, 126, 16'd1);
      doorbell(s, 127, 16'd1);
      qps.push_back((s << 8) | 60);
    end
    wait_drained(qps, 3000);
    wait_cycles(200);
    for (int s = 0; s < SLICES; s++) begin
      for (int qp = 72; qp < 128; qp++) begin
        if (qp_requests[s][qp] != 0 || scoreboard[s].qp_packets[qp] != 0) begin
          report_error($sformatf("slice %0d queue pair %0d sent without a commit", s, qp));
        end
      end
    end
    $display("sweep: %0d words, %0d configuration words", total_words(), cfg_words);
  endtask

  // Queue pairs 16 to 23 of slice 7 are each committed three times in a
  // row, twice with no tokens and no rate, so each sends only if its last
  // commit is applied after the others. Busy queue pairs and a stream of rate
  // updates keep a commit waiting for its maintenance frame, and the next
  // commit reaches the head of the register queue in that time only when
  // clk_cfg runs faster than 250 MHz. This run therefore sets cfg_period_ns.
  task automatic run_commits();
    int qps [$];
    int idle;
    setup_registers();
    for (int qp = 0; qp < 4; qp++) begin
      commit_open(7, qp, context_for(7, qp, 36, 6, 9, 1));
      doorbell(7, qp, 16'd160);
      qps.push_back((7 << 8) | qp);
    end
    wait_cfg_sent();
    wait_first_word(3000);

    for (int qp = 16; qp < 24; qp++) begin
      word_queue_t data;
      data = commit_words(context_for(7, qp, 36, 6, 2, 1), make_token(0, 0, 0));
      doorbell(7, qp, 16'd2);
      cfg_send(7, qp_config_address(qp, 0), data, 1'b0);
      for (int word = 0; word < 4; word++) begin
        scoreboard[7].write(qp_config_address(qp, word), data[word]);
      end
      cfg_send(7, qp_config_address(qp, 4), '{make_token(0, 0, 0)}, 1'b0);
      cfg_send(7, qp_config_address(qp, 4), '{make_token(0, RATE_UNLIMITED, 0)});
      qps.push_back((7 << 8) | qp);
    end

    // Rate updates to an idle queue pair until the last commit has landed
    idle = 0;
    while (idle < 200) begin
      if (cfg_queue.size() == 0) begin
        idle++;
      end
      if (rate_queue.size() < 2) begin
        rate_update(7, 126, 1'b0, 1'b0, 1'b0, 0, 0);
      end
      @(posedge clk_core);
    end
    wait_drained(qps, 4000);
    $display("commits: %0d words, %0d configuration words", total_words(), cfg_words);
  endtask

  // Weights 2 to 15 on queue pairs 0 to 71, each rung for one message more
  // than its weight. Every slice is rung in index order faster than it
  // picks, so its first round gives each queue pair exactly its weight.
  task automatic check_turns();
    int              qps [$];
    int              weight [72];
    register_write_t writes;

    for (int qp = 0; qp < 72; qp++) begin
      weight[qp] = 2 + (qp * 5) % 14;
      writes.push_back({qp_weight_address(qp), 32'(weight[qp])});
    end
    send_writes(CFG_BROADCAST, writes);
    wait_cfg_sent();
    wait_cycles(100);

    for (int s = 0; s < SLICES; s++) begin
      scoreboard[s].pick_order.delete();
      scoreboard[s].record = 1'b1;
      for (int qp = 0; qp < 72; qp++) begin
        doorbell(s, qp, scoreboard[s].producer[qp] + 16'(weight[qp] + 1));
        qps.push_back((s << 8) | qp);
      end
    end
    wait_drained(qps, 20000);

    for (int s = 0; s < SLICES; s++) begin
      int run_qp [$];
      int run_length [$];
      int mismatches;
      scoreboard[s].record = 1'b0;
      foreach (scoreboard[s].pick_order[i]) begin
        if (run_qp.size() != 0 && run_qp[run_qp.size() - 1] == scoreboard[s].pick_order[i]) begin
          run_length[run_length.size() - 1]++;
        end else begin
          run_qp.push_back(scoreboard[s].pick_order[i]);
          run_length.push_back(1);
        end
      end
      mismatches = 0;
      for (int i = 0; i < 72; i++) begin
        if (i >= run_qp.size() || run_qp[i] != i || run_length[i] != weight[i]) begin
          if (mismatches < 2) begin
            report_error($sformatf("slice %0d turn %0d went to queue pair %0d for %0d picks, expected queue pair %0d for %0d",
                                   s, i, i < run_qp.size() ? run_qp[i] : -1,
                                   i < run_length.size() ? run_length[i] : 0, i, weight[i]));
          end
          mismatches++;
        end
      end
    end
  endtask

  // One March C- run: at ten operations an address over 256 addresses,
  // mbist_done may not rise within 2,500 cycles of the start
  task automatic march();
    int waited;
    @(negedge clk_core);
    mbist_start = 1'b1;
    waited = 0;

    // The previous result must be gone, or masked, within 3 cycles of the edge
    while (waited < 16) begin
      @(posedge clk_core);
      waited++;
      if (waited == 5) begin
        @(negedge clk_core);
        mbist_start = 1'b0;
      end
      if (waited >= 3 && (mbist_done || mbist_fail)) begin
        report_error($sformatf("mbist_done %b, mbist_fail %b %0d cycles after mbist_start rose",
                               mbist_done, mbist_fail, waited));
      end
    end
    while (!mbist_done && waited < 20000) begin
      @(posedge clk_core);
      waited++;
      if (mbist_fail) begin
        report_error("mbist_fail during March C-");
        break;
      end
    end
    if (!mbist_done) begin
      report_error("mbist_done not asserted within 20,000 cycles");
    end else if (waited < 2500) begin
      report_error($sformatf("mbist_done %0d cycles after mbist_start, before March C- can end", waited));
    end
    wait_cycles(10);
    if (mbist_fail) begin
      report_error("mbist_fail after March C-");
    end
    $display("mbist: done after %0d cycles", waited);
  endtask

  // March C- on every memory twice, then a core reset and traffic
  task automatic run_mbist();
    int qps [$];
    mbist_en = 1'b1;
    wait_cycles(10);
    if (mbist_done || mbist_fail) begin
      report_error($sformatf("mbist_done %b, mbist_fail %b before mbist_start", mbist_done, mbist_fail));
    end
    march();
    march();

    // A start edge with mbist_en low is not taken, so the result stays and
    // the top's mask alone hides it, for 16 cycles from the registered edge
    @(negedge clk_core);
    mbist_en = 1'b0;
    wait_cycles(4);
    if (!mbist_done) begin
      report_error("mbist_done fell when mbist_en fell after a finished March C-");
    end
    begin
      int masked;
      int returned;
      @(negedge clk_core);
      mbist_start = 1'b1;
      masked   = 0;
      returned = -1;
      for (int waited = 1; waited <= 24 && returned < 0; waited++) begin
        @(posedge clk_core);
        if (!mbist_done) begin
          masked++;
        end else if (masked != 0) begin
          returned = waited;
        end
      end
      if (masked != 16 || returned != 18) begin
        report_error($sformatf("mbist_done masked for %0d cycles and back %0d cycles after an untaken start edge, expected 16 and 18",
                               masked, returned));
      end
      @(negedge clk_core);
      mbist_start = 1'b0;
      mbist_en    = 1'b1;
      wait_cycles(4);
    end

    // mbist_start held high through a core reset. Whether the slice counts
    // the release as an edge is not specified, so only the next edge is judged.
    @(negedge clk_core);
    mbist_start = 1'b1;
    wait_cycles(40);
    assert_core_reset();
    wait_cycles(8);
    release_core_reset();
    wait_cycles(60);
    @(negedge clk_core);
    mbist_start = 1'b0;
    wait_cycles(4);
    march();

    // mbist_en low in mid-run aborts it, and mbist_done stays low
    @(negedge clk_core);
    mbist_start = 1'b1;
    wait_cycles(600);
    @(negedge clk_core);
    mbist_en    = 1'b0;
    mbist_start = 1'b0;
    for (int waited = 0; waited < 2600; waited++) begin
      @(posedge clk_core);
      if (mbist_done) begin
        report_error($sformatf("mbist_done %0d cycles after mbist_en fell in mid-run", waited));
        break;
      end
    end

    // BIST leaves the RAMs overwritten, so a core reset comes before traffic
    wait_cycles(4);
    assert_core_reset();
    wait_cycles(8);
    release_core_reset();
    setup_registers();
    configure_mixed(qps, 1, 1, 8'h81);
    wait_drained(qps, 20000);

    // Two slices at a time, each request's beats back to back while the
    // builder sends the previous packet
    host.beats_in_four = 4;
    commit_open(CFG_BROADCAST, 40, make_context(scoreboard[0], SLICES, 40, 16384, 14, 1, 5));
    wait_cfg_sent();
    for (int s = 0; s < SLICES / 2; s++) begin
      qps.delete();
      doorbell(s, 40, 16'd1);
      doorbell(s + 4, 40, 16'd1);
      qps.push_back((s << 8) | 40);
      qps.push_back(((s + 4) << 8) | 40);
      wait_drained(qps, 3000);
    end
  endtask

  // ----------------------------------------------------------------
  // Queue pairs without tokens beside an unlimited one
  // ----------------------------------------------------------------

  bit keep_rung = 1'b0;

  // Keeps at least twelve messages of a queue pair ahead of its read requests
  task automatic ring_ahead(int slice, int qp);
    keep_rung = 1'b1;
    fork
      while (keep_rung) begin
        if (16'(scoreboard[slice].producer[qp] - 16'(qp_requests[slice][qp])) < 16'd12) begin
          doorbell(slice, qp, 16'(qp_requests[slice][qp] + 16));
        end
        @(posedge clk_core);
      end
    join_none
  endtask

  function automatic int slice_requests(int slice);
    int total;
    total = 0;
    for (int qp = 0; qp < 256; qp++) begin
      total += qp_requests[slice][qp];
    end
    return total;
  endfunction

  function automatic int requests_of(int slice, int qps[$]);
    int total;
    total = 0;
    foreach (qps[i]) begin
      total += qp_requests[slice][qps[i]];
    end
    return total;
  endfunction

  task automatic measure(int length, int delay);
    wait_cycles(delay);
    window_words   = 0;
    foreach (window_slice_words[s]) begin
      window_slice_words[s] = 0;
    end
    window_start   = cycle + 1;
    window_end     = window_start + length;
    wait_cycles(length + 2);
  endtask

  // Every write through the crossing takes about 26 core cycles, so the
  // queue pairs that must never send share one staged context and get only
  // their token word. The rated ones get whole commits of their own.
  function automatic void commit_others(int slice, int paused[$], int rated[$], int rate);
    qp_context_t shared;
    word_queue_t staged;
    shared = make_context(scoreboard[slice], slice, 255, 4096, 12, 3, 5);
    for (int word = 0; word < 4; word++) begin
      staged.push_back(shared[32*word +: 32]);
    end
    cfg_send(slice, qp_config_address(0, 0), staged, 1'b0);
    foreach (paused[i]) begin
      cfg_send(slice, qp_config_address(paused[i], 4), '{make_token(0, rate, 0)}, 1'b0);
    end
    foreach (rated[i]) begin
      commit(slice, rated[i], context_for(slice, rated[i], 4096, 12, 3, 5), make_token(0, rate, 0));
    end
  endfunction

  // An unlimited queue pair of one slice beside 127 that fail their token
  // check, as in the slice bench. The host answers 60 cycles after a request
  // at the top's pins, because the spine's registers lengthen the round trip
  // that the slice sees. The other slices first send at mixed rates while
  // the slice's own commits pass the crossing.
  task automatic run_starve();
    int          S = 3;
    int          U = 64;
    int          others [$];
    int          rated  [$];
    int          paused [$];
    int          packets [$];
    int          mixed_rate [int];
    int          mixed_tokens [int];
    int          mixed_packets [SLICES][int];
    longint      mixed_end;
    string       counts;
    int          window;

    host.latency       = 60;
    host.beats_in_four = 3;
    setup_registers();
    for (int qp = 0; qp < RESIDENT_QPS; qp++) begin
      if (qp == U) continue;
      others.push_back(qp);
      if (qp % 16 == 5) begin
        rated.push_back(qp);
      end else begin
        paused.push_back(qp);
      end
    end

    // Rates 1, 2 and 4 on 1,024-byte segments of 16 tokens. The four queue
    // pairs at rate 1 start 4 ticks apart, so a wake tick 16 ticks ahead is
    // written every 4 ticks while the faster queue pairs wait out their own.
    for (int qp = 5; qp < RESIDENT_QPS; qp += 32) begin
      mixed_rate[qp]   = 1;
      mixed_tokens[qp] = 4 * (qp / 32);
    end
    mixed_rate[17]   = 2;
    mixed_tokens[17] = 0;
    mixed_rate[81]   = 4;
    mixed_tokens[81] = 0;

    // Every slice takes them at rate 0, and the starved slice commits its own over them
    foreach (mixed_rate[qp]) begin
      commit(CFG_BROADCAST, qp, make_context(scoreboard[0], SLICES, qp, 1024, 10, 3, 3),
             make_token(mixed_tokens[qp], 0, 0));
    end
    mixed_end = cfg_words + cfg_queue.size();
    commit_others(S, paused, rated, 0);
    commit(S, U, context_for(S, U, 4096, 12, 5, 5), make_token(0, RATE_UNLIMITED, 0));

    // The rate updates wait until the last broadcast commit has crossed,
    // because a commit that lands after them would set the rate back to 0
    while (cfg_words < mixed_end) begin
      @(posedge clk_core);
    end
    wait_cycles(200);
    foreach (mixed_rate[qp]) begin
      for (int s = 0; s < SLICES; s++) begin
        if (s == S) continue;
        rate_update(s, qp, 1'b0, 1'b1, 1'b0, mixed_rate[qp], 0);
        doorbell(s, qp, 16'd40);
      end
    end
    wait_host_sent();

    // Counted once the faster queue pairs are past their first segments
    window = 64 * TICK_CYCLES;
    wait_cycles(8 * TICK_CYCLES);
    for (int s = 0; s < SLICES; s++) begin
      foreach (mixed_rate[qp]) begin
        mixed_packets[s][qp] = scoreboard[s].qp_packets[qp];
      end
    end
    measure(window, 0);
    for (int s = 0; s < SLICES; s++) begin
      string mixed_counts;
      if (s == S) continue;
      foreach (mixed_rate[qp]) begin
        int count;
        count = scoreboard[s].qp_packets[qp] - mixed_packets[s][qp];
        if (!rate_matches(count, mixed_rate[qp], 16, window)) begin
          report_error($sformatf("starve: slice %0d queue pair %0d at rate %0d sent %0d packets of cost 16 in %0d cycles, expected %0d",
                                 s, qp, mixed_rate[qp], count, window,
                                 window * mixed_rate[qp] / (16 * TICK_CYCLES)));
        end
        mixed_counts = {mixed_counts, $sformatf(" %0d:%0d", qp, count)};
      end
      $display("starve: slice %0d packets by queue pair at mixed rates in %0d cycles:%s", s, window, mixed_counts);
    end

    // Mixed rates paused before the starved slice is measured
    foreach (mixed_rate[qp]) begin
      for (int s = 0; s < SLICES; s++) begin
        if (s == S) continue;
        rate_update(s, qp, 1'b1, 1'b0, 1'b0, 0, 0);
      end
    end
    wait_cfg_sent();

    // Unlimited queue pair alone
    ring_ahead(S, U);
    wait_first_word(3000, S);
    measure(3000, 600);
    check_full_rate($sformatf("starve: slice %0d queue pair %0d alone", S, U), window_slice_words[S], 3000);

    // Every other queue pair rung, each at rate 0 with an empty bucket
    foreach (others[i]) begin
      doorbell(S, others[i], 16'd4);
    end
    wait_host_sent();
    measure(12000, 1200);
    check_full_rate($sformatf("starve: slice %0d queue pair %0d beside %0d at rate 0", S, U, others.size()),
                    window_slice_words[S], 12000);
    if (slice_requests(S) != qp_requests[S][U]) begin
      report_error($sformatf("starve: %0d read requests from queue pairs at rate 0",
                             slice_requests(S) - qp_requests[S][U]));
    end

    // Committed again at rate 1 with an empty bucket: none holds a 4,096-byte
    // segment's 64 tokens until 64 ticks after its commit
    commit_others(S, paused, rated, 1);
    measure(3000, 300);
    check_full_rate($sformatf("starve: slice %0d queue pair %0d beside %0d at rate 1", S, U, others.size()),
                    window_slice_words[S], 3000);
    if (slice_requests(S) != qp_requests[S][U]) begin
      report_error($sformatf("starve: %0d read requests from queue pairs at rate 1 within 64 ticks",
                             slice_requests(S) - qp_requests[S][U]));
    end

    // Every queue pair but the rated ones is paused before its bucket fills.
    // The pauses start 3,300 cycles after the first commit and pass the rate
    // queue faster than the commits passed the crossing, so each lands well
    // inside the 63 ticks that its queue pair's bucket needs.
    foreach (paused[i]) begin
      rate_update(S, paused[i], 1'b1, 1'b0, 1'b0, 0, 0);
    end
    foreach (rated[i]) begin
      doorbell(S, rated[i], 16'd8);
    end
    wait_host_sent();
    foreach (rated[i]) begin
      packets.push_back(scoreboard[S].qp_packets[rated[i]]);
    end
    window = 4 * 64 * TICK_CYCLES;
    measure(window, 100);
    check_full_rate($sformatf("starve: slice %0d queue pair %0d and %0d sending at rate 1", S, U, rated.size()),
                    window_slice_words[S], window);
    foreach (rated[i]) begin
      int count;
      count = scoreboard[S].qp_packets[rated[i]] - packets[i];
      if (!rate_matches(count, 1, 64, window)) begin
        report_error($sformatf("starve: slice %0d queue pair %0d at rate 1 sent %0d packets of cost 64 in %0d cycles, expected %0d",
                               S, rated[i], count, window, window / (64 * TICK_CYCLES)));
      end
      counts = {counts, $sformatf(" %0d", count)};
    end
    if (slice_requests(S) != qp_requests[S][U] + requests_of(S, rated)) begin
      report_error($sformatf("starve: %0d read requests from queue pairs paused before their buckets filled",
                             slice_requests(S) - qp_requests[S][U] - requests_of(S, rated)));
    end
    $display("starve: packets of the queue pairs at rate 1 in %0d cycles:%s", window, counts);
    keep_rung = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------

  initial begin
    int seed;
    for (int s = 0; s < SLICES; s++) begin
      scoreboard[s] = new(s);
      egress[s]     = new(s, scoreboard[s]);
      first_slice_request[s] = -1;
      for (int qp = 0; qp < 256; qp++) begin
        qp_requests[s][qp] = 0;
      end
    end
    host         = new();
    dest_entries = 8;
    model_self_test();

    test = "workload";
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    rst_core_n       = 1'b0;
    rst_cfg_n        = 1'b0;
    host_db_data     = '0;
    host_rate_data   = '0;
    host_rdreq_ready = 1'b1;
    host_cpl_valid   = 1'b0;
    host_cpl_data    = '0;
    host_cpl_tag     = '0;
    host_cpl_beat    = '0;
    host_cpl_last    = 1'b0;
    cfg_tdata        = '0;
    cfg_tlast        = 1'b0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    mbist_en         = 1'b0;
    mbist_start      = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      tready[s] = 1'b1;
    end
    wait_cycles(8);
    release_cfg_reset();
    release_core_reset();
    wait_cycles(4);

    case (test)
      "workload":   run_workload();
      "ready":      run_ready();
      "cfg_reset":  run_cfg_reset();
      "core_reset": run_core_reset();
      "mbist":      run_mbist();
      "sweep":      run_sweep();
      "commits":    run_commits();
      "starve":     run_starve();
      default:      report_error($sformatf("unknown test %s", test));
    endcase

    wait_cycles(10);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
