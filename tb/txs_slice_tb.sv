// ----------------------------------------------------------------
// txs_slice_tb.sv  self-checking testbench of the transmit slice
// ----------------------------------------------------------------

`timescale 1ns/1ps

module txs_slice_tb;

  import txs_model_pkg::*;
  import txs_bench_pkg::*;

  // Must match the slice's NUM_QP
  localparam int RESIDENT_QPS = 128;

  localparam int SLICE_INDEX = 0;

  int watchdog = 60000;

  // ----------------------------------------------------------------
  // Clock, reset and ports
  // ----------------------------------------------------------------

  real  period_ns = 1.111;
  logic clk_core  = 1'b0;
  logic rst_core_n;

  logic          db_valid;
  logic [63:0]   db_data;
  logic          db_credit;
  logic          rate_valid;
  logic [63:0]   rate_data;
  logic          rate_credit;
  logic          csr_valid;
  logic [15:0]   csr_addr;
  logic [31:0]   csr_data;
  logic          csr_credit;
  logic          rdreq_valid;
  logic          rdreq_ready;
  logic [47:0]   rdreq_addr;
  logic [12:0]   rdreq_len;
  logic [5:0]    rdreq_line;
  logic          cpl_valid;
  logic [1023:0] cpl_data;
  logic [5:0]    cpl_line;
  logic [5:0]    cpl_beat;
  logic          cpl_last;
  logic [255:0]  egress_tdata;
  logic [31:0]   egress_tkeep;
  logic          egress_tlast;
  logic          egress_tvalid;
  logic          egress_tready;
  logic          test_mode;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          mbist_en;
  logic          mbist_start;
  logic          mbist_done;
  logic          mbist_fail;

  txs_slice dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .db_valid      (db_valid),
    .db_data       (db_data),
    .db_credit     (db_credit),
    .rate_valid    (rate_valid),
    .rate_data     (rate_data),
    .rate_credit   (rate_credit),
    .csr_valid     (csr_valid),
    .csr_addr      (csr_addr),
    .csr_data      (csr_data),
    .csr_credit    (csr_credit),
    .rdreq_valid   (rdreq_valid),
    .rdreq_ready   (rdreq_ready),
    .rdreq_addr    (rdreq_addr),
    .rdreq_len     (rdreq_len),
    .rdreq_line    (rdreq_line),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .cpl_line      (cpl_line),
    .cpl_beat      (cpl_beat),
    .cpl_last      (cpl_last),
    .egress_tdata  (egress_tdata),
    .egress_tkeep  (egress_tkeep),
    .egress_tlast  (egress_tlast),
    .egress_tvalid (egress_tvalid),
    .egress_tready (egress_tready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The senders sit in the same reset domain, behind a two-flop synchronizer
  logic sync_stage1;
  logic sync_stage2;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  txs_scoreboard     scoreboard;
  txs_egress_checker egress;
  txs_host           host;

  logic [63:0]   db_queue   [$];
  logic [63:0]   rate_queue [$];
  logic [47:0]   csr_queue  [$];
  int            db_credits   = QUEUE_DEPTH;
  int            rate_credits = QUEUE_DEPTH;
  int            csr_credits  = QUEUE_DEPTH;

  int            egress_ready_percent = 100;
  int            rdreq_ready_percent  = 100;
  bit            fill_bus             = 1'b1;
  logic [1023:0] bus_data             = '0;

  longint        window_start   = -1;
  longint        window_end     = -1;
  longint        window_words   = 0;
  longint        window_packets = 0;
  realtime       window_from_ns = 0;

  bit            probe_in_reset = 1'b0;
  logic [63:0]   probe_doorbell = '0;
  logic [63:0]   probe_rate     = '0;
  logic [47:0]   probe_write    = '0;

  longint        release_cycle  = 0;
  longint        first_request  = -1;
  int            qp_requests [256];
  longint        qp_last_request [256];
  longint        request_cycles [256][$];
  int            watch_qp       = -1;
  longint        watch_gap      = 0;
  bit            rdreq_held     = 1'b0;
  logic [66:0]   rdreq_word;

  string         test;

  // ----------------------------------------------------------------
  // Per-cycle checks and drivers
  // ----------------------------------------------------------------

  always @(posedge clk_core) begin
    host_beat_t  beat;
    logic [66:0] request;

    cycle++;

    // Outputs stay low until the first cycle after the synchronized reset is released
    if (cycle > 2 && !sync_stage2) begin
      if (db_credit || rate_credit || csr_credit) begin
        report_error($sformatf("credit returned during reset (db %b, rate %b, csr %b)",
                               db_credit, rate_credit, csr_credit));
      end
      if (rdreq_valid) begin
        report_error("rdreq_valid high during reset");
      end
      if (egress_tvalid) begin
        report_error("egress_tvalid high during reset");
      end
    end

    // Egress stream, judged once the reset has acted
    if (cycle > 2) begin
      egress.sample(egress_tvalid, egress_tready, egress_tdata, egress_tkeep, egress_tlast);
      if (cycle >= window_start && cycle < window_end && egress_tvalid && egress_tready) begin
        window_words++;
        if (egress_tlast) begin
          window_packets++;
        end
      end

      // Read requests
      request = {rdreq_addr, rdreq_len, rdreq_line};
      if (rdreq_held && (!rdreq_valid || request != rdreq_word)) begin
        report_error("read request changed while rdreq_valid was high and rdreq_ready low");
      end
      rdreq_held = rdreq_valid && !rdreq_ready && sync_stage2;
      rdreq_word = request;
      if (rdreq_valid && rdreq_ready) begin
        host.request(rdreq_addr, int'(rdreq_len), {3'(SLICE_INDEX), rdreq_line});
        scoreboard.check_request(rdreq_addr, int'(rdreq_len), rdreq_line);
        qp_requests[rdreq_addr[43:36]]++;
        if (int'(rdreq_addr[43:36]) == watch_qp && qp_last_request[watch_qp] >= 0
            && cycle - qp_last_request[watch_qp] > watch_gap) begin
          watch_gap = cycle - qp_last_request[watch_qp];
        end
        qp_last_request[rdreq_addr[43:36]] = cycle;
        request_cycles[rdreq_addr[43:36]].push_back(cycle);
        if (first_request < 0) begin
          first_request = cycle;
        end
      end
    end

    // Completion bus, with other slices' beats in the free cycles
    beat = host.next_beat();
    if (beat.valid) begin
      cpl_valid <= 1'b1;
      cpl_data  <= beat.data;
      cpl_line  <= beat.tag[5:0];
      cpl_beat  <= beat.beat;
      cpl_last  <= beat.last;
      bus_data  = beat.data;
    end else begin
      cpl_valid <= 1'b0;
      if (fill_bus) begin
        bus_data = ~bus_data;
        cpl_data <= bus_data;
        cpl_line <= 6'($urandom);
        cpl_beat <= 6'($urandom);
        cpl_last <= 1'($urandom);
      end
    end

    // Ready inputs
    egress_tready <= ($urandom % 100) < egress_ready_percent;
    rdreq_ready   <= ($urandom % 100) < rdreq_ready_percent;

    // Credit senders, out of reset from the same cycle as the slice
    if (!rst_core_n || !sync_stage1) begin
      db_valid     <= probe_in_reset && !rst_core_n;
      rate_valid   <= probe_in_reset && !rst_core_n;
      csr_valid    <= probe_in_reset && !rst_core_n;
      db_data      <= probe_doorbell;
      rate_data    <= probe_rate;
      {csr_addr, csr_data} <= probe_write;
      db_credits   = QUEUE_DEPTH;
      rate_credits = QUEUE_DEPTH;
      csr_credits  = QUEUE_DEPTH;
    end else begin
      if (sync_stage2) begin
        db_credits   += int'(db_credit);
        rate_credits += int'(rate_credit);
        csr_credits  += int'(csr_credit);
      end
      if (db_credits > QUEUE_DEPTH) begin
        report_error("db_credit returned for an entry that was not sent");
        db_credits = QUEUE_DEPTH;
      end
      if (rate_credits > QUEUE_DEPTH) begin
        report_error("rate_credit returned for an entry that was not sent");
        rate_credits = QUEUE_DEPTH;
      end
      if (csr_credits > QUEUE_DEPTH) begin
        report_error("csr_credit returned for an entry that was not sent");
        csr_credits = QUEUE_DEPTH;
      end

      if (db_queue.size() != 0 && db_credits > 0) begin
        db_valid <= 1'b1;
        db_data  <= db_queue.pop_front();
        db_credits--;
      end else begin
        db_valid <= 1'b0;
      end

      if (rate_queue.size() != 0 && rate_credits > 0) begin
        rate_valid <= 1'b1;
        rate_data  <= rate_queue.pop_front();
        rate_credits--;
      end else begin
        rate_valid <= 1'b0;
      end

      if (csr_queue.size() != 0 && csr_credits > 0) begin
        csr_valid <= 1'b1;
        {csr_addr, csr_data} <= csr_queue.pop_front();
        csr_credits--;
      end else begin
        csr_valid <= 1'b0;
      end
    end

    if (error_count >= 20) begin
      finish_run();
    end
    if (cycle > watchdog) begin
      report_error("watchdog: the run did not finish");
      finish_run();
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

  function automatic void csr_write(logic [15:0] address, logic [31:0] data);
    csr_queue.push_back({address, data});
    scoreboard.write(address, data);
  endfunction

  function automatic void doorbell(int qp, logic [15:0] producer_index);
    db_queue.push_back(doorbell_word((SLICE_INDEX << 8) | qp, producer_index));
    scoreboard.doorbell(qp, producer_index);
  endfunction

  function automatic void rate_update(int qp, bit pause, bit set_rate, bit set_credit,
                                      int rate, int credit);
    rate_queue.push_back(rate_word((SLICE_INDEX << 8) | qp, pause, set_rate, set_credit,
                                   8'(rate), 5'(credit)));
  endfunction

  function automatic qp_context_t make_context(int qp, int msg_len, int slot_log2, int sq_log2,
                                               int pmtu, int credit = 31, int seg_offset = 0,
                                               int ci = 0);
    return txs_bench_pkg::make_context(scoreboard, SLICE_INDEX, qp, msg_len, slot_log2, sq_log2,
                                       pmtu, credit, seg_offset, ci);
  endfunction

  function automatic void commit(int qp, qp_context_t state, token_word_t token);
    for (int word = 0; word < 4; word++) begin
      csr_write(qp_config_address(qp, word), state[32*word +: 32]);
    end
    csr_write(qp_config_address(qp, 4), token);
  endfunction

  // Unlimited rate and the given packet credit
  function automatic void commit_open(int qp, qp_context_t state);
    commit(qp, state, make_token(0, RATE_UNLIMITED, 0));
  endfunction

  function automatic void setup_registers();
    register_write_t writes;
    writes = header_registers(SLICE_INDEX);
    foreach (writes[i]) begin
      csr_write(writes[i][47:32], writes[i][31:0]);
    end
  endfunction

  task automatic wait_queues_empty();
    while (db_queue.size() != 0 || rate_queue.size() != 0 || csr_queue.size() != 0) begin
      @(posedge clk_core);
    end
  endtask

  // Waits until every listed queue pair has sent all its messages
  task automatic wait_drained(int qps[$], int limit);
    bit done;
    int waited;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      done = host.outstanding() == 0;
      foreach (qps[i]) begin
        done &= scoreboard.drained(qps[i]);
      end
    end while (!done && waited < limit);
    foreach (qps[i]) begin
      if (!scoreboard.drained(qps[i])) begin
        txs_epoch epoch;
        epoch = scoreboard.latest(qps[i]);
        report_error($sformatf("queue pair %0d stopped at consumer index %0d offset %0d, producer index %0d",
                               qps[i], epoch == null ? 0 : epoch.state.ci,
                               epoch == null ? 0 : epoch.state.seg_offset, scoreboard.producer[qps[i]]));
      end
    end
  endtask

  task automatic measure(int length, int delay);
    window_words   = 0;
    window_packets = 0;
    window_start   = cycle + delay;
    window_end     = window_start + length;
    while (cycle < window_start) begin
      @(posedge clk_core);
    end
    window_from_ns = $realtime;
    while (cycle <= window_end) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_first_word(int limit);
    int waited;
    waited = 0;
    while (egress.words == 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (egress.words == 0) begin
      report_error("no packet word within the time limit");
    end
  endtask

  task automatic release_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_cycle = cycle;
    while (!sync_stage2) begin
      @(posedge clk_core);
    end
  endtask

  // The bench's senders and egress partner are reset with the slice
  task automatic assert_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    scoreboard.core_reset();
    egress.core_reset();
    db_queue.delete();
    rate_queue.delete();
    csr_queue.delete();
    first_request = -1;
    rdreq_held    = 1'b0;
  endtask

  function automatic int count_range(int first, int count);
    int total;
    total = 0;
    for (int qp = first; qp < first + count; qp++) begin
      total += scoreboard.qp_packets[qp];
    end
    return total;
  endfunction

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  // Power virus: every queue pair at full rate with 4,096-byte segments
  task automatic run_workload();
    host.pattern         = PATTERN_ALTERNATE;
    scoreboard.pattern       = PATTERN_ALTERNATE;
    setup_registers();
    for (int qp = 0; qp < RESIDENT_QPS; qp++) begin
      commit_open(qp, make_context(qp, 32768, 15, 1, 5));
    end
    wait_queues_empty();
    for (int qp = 0; qp < RESIDENT_QPS; qp++) begin
      doorbell(qp, 16'd2);
    end
    wait_queues_empty();
    wait_first_word(3000);
    measure(6000, 600);
    $display("FIGURE tx_words_per_kcycle %0d", window_words * 1000 / 6000);
    $display("FIGURE window_from_ns %0d", longint'(window_from_ns));
    $display("FIGURE window_to_ns %0d", longint'($realtime));
    $display("workload: %0d words, %0d packets in 6000 cycles, %0d beats returned",
             window_words, window_packets, host.beats);
  endtask

  // One packet of at most 96 bytes on the wire every three cycles
  task automatic run_short();
    int qps [$];
    for (int qp = 0; qp < 16; qp++) begin
      qps.push_back(qp);
    end
    setup_registers();
    foreach (qps[i]) begin
      commit_open(qps[i], make_context(qps[i], 33 + i % 4, 6, 11, 1));
      doorbell(qps[i], 16'd2000);
    end
    wait_queues_empty();
    wait_first_word(3000);
    measure(6000, 300);
    $display("FIGURE tx_packets_per_kcycle %0d", window_packets * 1000 / 6000);
    $display("short: %0d packets, %0d words in 6000 cycles", window_packets, window_words);

    // Rate updates beyond NUM_QP are dropped at the intake and take no frame
    for (int k = 0; k < 400; k++) begin
      rate_update(RESIDENT_QPS + k % 128, 1'b1, 1'b1, 1'b1, 0, 0);
    end
    measure(1200, 20);
    if (window_packets * 1000 / 1200 < 330) begin
      report_error($sformatf("short: %0d packets in 1200 cycles while rate updates beyond NUM_QP were sent",
                             window_packets));
    end
    wait_queues_empty();

    // Header registers rewritten while every queue pair keeps sending. Each
    // packet carries the old or the new value of each register word, and only
    // the new ones once the writes have landed.
    scoreboard.hold_header();
    csr_write(REG_PKEY, 32'h0000_7A31);
    csr_write(REG_IP_FIELDS, 32'h0000_1B3F);
    csr_write(REG_SRC_IP, 32'h0A02_0909);
    csr_write(REG_UDP_SRC_PORT, 32'h0000_C777);
    csr_write(REG_SRC_MAC_LO, 32'h1122_3344);
    csr_write(REG_SRC_MAC_HI, 32'h0000_0266);
    for (int entry = 0; entry < 16; entry++) begin
      csr_write(dest_address(entry, 0), 32'h6100_0000 | 32'(entry));
      csr_write(dest_address(entry, 1), 32'h0000_0300 | 32'(entry));
      csr_write(dest_address(entry, 2), 32'hC0A8_0200 | 32'(entry));
    end
    wait_queues_empty();
    wait_cycles(300);
    scoreboard.settle();
    window_packets = egress.packets;
    wait_cycles(600);
    if (egress.packets - window_packets < 150) begin
      report_error($sformatf("short: %0d packets after the header writes", egress.packets - window_packets));
    end
    $display("short: %0d packets carried old header words", scoreboard.mixed);
  endtask

  // Random tready and rdreq_ready with mixed segment sizes
  task automatic run_ready();
    int qps [$];
    int lengths [8] = '{9000, 4096, 36, 300, 1, 2100, 12288, 64};
    int slots   [8] = '{14, 12, 6, 9, 6, 12, 14, 6};
    int mtus    [8] = '{5, 5, 1, 2, 1, 3, 5, 1};
    egress_ready_percent   = 60;
    rdreq_ready_percent    = 70;
    host.duplicate_percent = 5;
    setup_registers();
    for (int qp = 0; qp < 24; qp++) begin
      qps.push_back(qp);
      commit_open(qp, make_context(qp, lengths[qp % 8], slots[qp % 8], 3, mtus[qp % 8]));
      doorbell(qp, 16'(1 + qp % 3));
    end
    wait_drained(qps, 30000);
    $display("ready: %0d packets, %0d words", egress.packets, egress.words);
  endtask

  // Maximum segments at start offsets 0, 1, 64 and 127 of a line
  task automatic run_offsets();
    int qps [$];
    int offsets [4] = '{0, 1, 64, 127};
    setup_registers();
    for (int qp = 0; qp < 8; qp++) begin
      int offset;
      int mtu;
      offset = offsets[qp % 4];
      mtu    = qp < 4 ? 4096 : 2048;
      qps.push_back(qp);
      commit_open(qp, make_context(qp, 2 * mtu + offset, 14, 2, qp < 4 ? 5 : 4, 31, offset));
      doorbell(qp, 16'd2);
    end

    // PSN and consumer index wrap
    begin
      qp_context_t state;
      state     = make_context(8, 700, 10, 2, 1, 31, 0, 65534);
      state.psn = 24'hFF_FFFD;
      commit_open(8, state);
      doorbell(8, 16'd1);
      qps.push_back(8);
    end
    wait_drained(qps, 20000);
    $display("offsets: %0d packets", egress.packets);
  endtask

  // Each request's beats back to back to this slice
  task automatic run_burst();
    int bound;
    host.beats_in_four = 4;
    fill_bus           = 1'b0;
    setup_registers();
    for (int qp = 0; qp < 8; qp++) begin
      commit_open(qp, make_context(qp, 32768, 15, 1, 5));
      doorbell(qp, 16'd2);
    end
    wait_queues_empty();
    wait_first_word(3000);
    measure(6000, 600);

    // A run of n beats stalls the builder for n - 4 cycles, and the window may cut one stall
    bound = 1000 * packet_words(MAX_SEGMENT) / (packet_words(MAX_SEGMENT) + MAX_SEGMENT / LINE_BYTES - 4)
          - 1000 * (MAX_SEGMENT / LINE_BYTES - 4) / 6000;
    $display("burst: %0d words in 6000 cycles, %0d words per kcycle, bound %0d",
             window_words, window_words * 1000 / 6000, bound);
    if (window_words * 1000 / 6000 < bound) begin
      report_error($sformatf("rate under back-to-back bursts is %0d words per kcycle, below %0d",
                             window_words * 1000 / 6000, bound));
    end
  endtask

  // Rate updates and register writes to a queue pair that is picked every frame
  task automatic run_maintenance();
    int A = 5;
    int B = 6;
    int count_before;
    int requests;
    setup_registers();
    commit_open(A, make_context(A, 36, 6, 12, 1));
    doorbell(A, 16'd4000);
    wait_queues_empty();
    wait_first_word(3000);

    // Rate updates that change nothing, as often as maintenance may run
    count_before = scoreboard.qp_packets[A];
    repeat (60) begin
      rate_update(A, 1'b0, 1'b1, 1'b1, RATE_UNLIMITED, CREDIT_UNLIMITED);
      rate_update(B, 1'b0, 1'b0, 1'b0, 0, 0);
      while (rate_queue.size() != 0) @(posedge clk_core);
    end
    wait_cycles(100);
    if (scoreboard.qp_packets[A] - count_before < 200) begin
      report_error($sformatf("queue pair %0d sent only %0d packets while rate updates ran",
                             A, scoreboard.qp_packets[A] - count_before));
    end

    // Weight writes and commits while it is picked
    repeat (40) begin
      csr_write(qp_weight_address(A), 32'($urandom % 16));
    end
    commit_open(B, make_context(B, 100, 7, 6, 1));
    doorbell(B, 16'd50);
    commit_open(A, make_context(A, 20, 6, 12, 1));
    wait_cycles(20);
    commit_open(A, make_context(A, 7, 6, 12, 1));
    commit_open(A, make_context(A, 36, 6, 12, 1));
    wait_cycles(300);
    if (scoreboard.epoch_packets(A) == 0) begin
      report_error($sformatf("queue pair %0d sent nothing after its last commit", A));
    end

    // Pause, then a credit of three
    rate_update(A, 1'b1, 1'b0, 1'b0, 0, 0);
    wait_cycles(400);
    count_before = scoreboard.qp_packets[A];
    wait_cycles(300);
    if (scoreboard.qp_packets[A] != count_before) begin
      report_error($sformatf("paused queue pair %0d sent %0d packets", A, scoreboard.qp_packets[A] - count_before));
    end
    rate_update(A, 1'b0, 1'b0, 1'b1, 0, 3);
    wait_cycles(500);
    if (scoreboard.qp_packets[A] != count_before + 3) begin
      report_error($sformatf("queue pair %0d sent %0d packets on a credit of 3",
                             A, scoreboard.qp_packets[A] - count_before));
    end

    // A commit's credit, released by a rate update
    commit_open(A, make_context(A, 36, 6, 12, 1, 2));
    wait_cycles(200);
    rate_update(A, 1'b0, 1'b0, 1'b0, 0, 0);
    wait_cycles(500);
    if (scoreboard.epoch_packets(A) != 2) begin
      report_error($sformatf("queue pair %0d sent %0d packets on a committed credit of 2",
                             A, scoreboard.epoch_packets(A)));
    end

    // Credit set while the queue pair is picked every frame
    commit_open(A, make_context(A, 36, 6, 12, 1));
    rate_update(A, 1'b0, 1'b0, 1'b0, 0, 0);
    wait_queues_empty();
    wait_cycles(200);
    requests = qp_requests[A];
    rate_update(A, 1'b0, 1'b0, 1'b1, 0, 4);
    wait_cycles(600);
    if (qp_requests[A] - requests < 4 || qp_requests[A] - requests > 20) begin
      report_error($sformatf("queue pair %0d issued %0d requests after a credit of 4",
                             A, qp_requests[A] - requests));
    end

    begin
      int qps [$] = '{B};
      wait_drained(qps, 3000);
    end
  endtask

  // A queue pair without tokens refills by ticks while another keeps sending
  task automatic run_throttle();
    int T = 1;
    int U = 2;
    int V = 3;
    int R = 4;
    int W = 5;
    int  now_tick;
    int  start_t;
    int  start_u;
    int  low;
    int  high;
    longint start_cycle;
    setup_registers();
    wait_cycles(1100);

    now_tick    = int'((cycle - release_cycle) / TICK_CYCLES) % 1024;
    start_cycle = cycle;
    commit(T, make_context(T, 256, 8, 10, 1), make_token(0, 1, now_tick));
    commit(V, make_context(V, 256, 8, 10, 1), make_token(8, 0, now_tick));
    commit_open(U, make_context(U, 36, 6, 12, 1));
    doorbell(T, 16'd1000);
    doorbell(V, 16'd1000);
    doorbell(U, 16'd4000);
    wait_cycles(6000);

    // A cost of 4 tokens a packet at 1 token a tick
    start_t = scoreboard.qp_packets[T];
    low     = int'((cycle - start_cycle) / TICK_CYCLES) / 4 - 4;
    high    = int'((cycle - start_cycle) / TICK_CYCLES) / 4 + 2;
    if (start_t < low || start_t > high) begin
      report_error($sformatf("throttled queue pair %0d sent %0d packets in %0d ticks, expected %0d to %0d",
                             T, start_t, (cycle - start_cycle) / TICK_CYCLES, low, high));
    end
    if (scoreboard.qp_packets[V] != 2) begin
      report_error($sformatf("queue pair %0d with 8 tokens and no refill sent %0d packets of cost 4",
                             V, scoreboard.qp_packets[V]));
    end
    start_u = scoreboard.qp_packets[U];
    if (start_u < 1000) begin
      report_error($sformatf("unlimited queue pair %0d sent only %0d packets beside the throttled ones",
                             U, start_u));
    end

    // A new rate lets the empty bucket refill
    rate_update(V, 1'b0, 1'b1, 1'b0, 2, 0);
    wait_cycles(2000);
    if (scoreboard.qp_packets[V] < 10) begin
      report_error($sformatf("queue pair %0d sent %0d packets after its rate was set to 2",
                             V, scoreboard.qp_packets[V]));
    end
    $display("throttle: %0d, %0d and %0d packets", scoreboard.qp_packets[T], scoreboard.qp_packets[U],
             scoreboard.qp_packets[V]);

    // Alone, a queue pair sends exactly its rate: 21 and then 10 units a tick at 4 units a packet
    rate_update(T, 1'b1, 1'b0, 1'b0, 0, 0);
    rate_update(U, 1'b1, 1'b0, 1'b0, 0, 0);
    rate_update(V, 1'b1, 1'b0, 1'b0, 0, 0);
    wait_cycles(300);
    now_tick = int'((cycle - release_cycle) / TICK_CYCLES) % 1024;
    commit(R, make_context(R, 256, 8, 12, 1), make_token(0, 21, now_tick));
    doorbell(R, 16'd4000);
    wait_cycles(500);
    check_rate(R, 21, 4, 3000);
    rate_update(R, 1'b0, 1'b1, 1'b0, 10, 0);
    wait_cycles(300);
    check_rate(R, 10, 4, 3000);

    // A bucket that fills over several ticks: 13 units a tick against 64 a packet
    rate_update(R, 1'b1, 1'b0, 1'b0, 0, 0);
    now_tick = int'((cycle - release_cycle) / TICK_CYCLES) % 1024;
    commit(W, make_context(W, 4096, 12, 6, 5), make_token(0, 13, now_tick));
    doorbell(W, 16'd60);
    wait_cycles(600);
    check_rate(W, 13, 64, 6000);
  endtask

  // Packets sent over a window at the given rate and cost
  task automatic check_rate(int qp, int rate, int cost, int window);
    int count;
    int expected;
    count = scoreboard.qp_packets[qp];
    wait_cycles(window);
    count    = scoreboard.qp_packets[qp] - count;
    expected = window * rate / (cost * TICK_CYCLES);
    if (!rate_matches(count, rate, cost, window)) begin
      report_error($sformatf("queue pair %0d at rate %0d sent %0d packets of cost %0d in %0d cycles, expected %0d",
                             qp, rate, count, cost, window, expected));
    end
    $display("throttle: rate %0d gave %0d packets of cost %0d in %0d cycles", rate, count, cost, window);
  endtask

  // Unconfigured queue pairs, register map and weights
  task automatic run_config();
    int X = 9;
    qp_context_t state;
    int qps [$];

    // Doorbell before any configuration
    doorbell(X, 16'd5);
    rate_update(X, 1'b0, 1'b0, 1'b0, 0, 0);
    setup_registers();
    wait_cycles(1500);
    if (host.requests != 0) begin
      report_error($sformatf("%0d read requests issued with no queue pair configured", host.requests));
    end

    // Staged words alone do not configure it
    state = make_context(X, 1000, 10, 3, 2);
    for (int word = 0; word < 4; word++) begin
      csr_write(qp_config_address(X, word), state[32*word +: 32]);
    end
    wait_cycles(300);
    if (host.requests != 0) begin
      report_error("read request issued before the commit of qp_config word 4");
    end
    csr_write(qp_config_address(X, 4), make_token(0, RATE_UNLIMITED, 0));
    qps.push_back(X);
    wait_drained(qps, 4000);

    // Header registers, unmapped addresses and staging shared by all queue pairs
    csr_write(REG_PKEY, 32'h0000_8001);
    csr_write(REG_IP_FIELDS, 32'h0000_2E20);
    csr_write(REG_UDP_SRC_PORT, 32'h0000_D00D);
    csr_write(REG_SRC_IP, 32'h0A7F_0203);
    csr_write(16'h1007, 32'hFFFF_FFFF);
    csr_write(16'h1140, 32'hFFFF_FFFF);
    csr_write(16'h0900, 32'hFFFF_FFFF);
    csr_write(16'h2000, 32'hFFFF_FFFF);
    csr_write(16'hFFFF, 32'hFFFF_FFFF);
    state = make_context(10, 200, 8, 2, 1);
    for (int word = 0; word < 4; word++) begin
      csr_write(qp_config_address(200, word), state[32*word +: 32]);
    end
    csr_write(qp_config_address(10, 4), make_token(0, RATE_UNLIMITED, 0));
    doorbell(10, 16'd3);
    qps.push_back(10);
    wait_drained(qps, 4000);

    // Doorbells and rate updates beyond NUM_QP are dropped with their credits returned
    for (int qp = RESIDENT_QPS; qp < 256; qp += 16) begin
      doorbell(qp + 9, 16'd9);
      doorbell(qp + 10, 16'd7);
      rate_update(qp + 9, 1'b1, 1'b0, 1'b0, 0, 0);
    end
    doorbell(9, 16'd6);
    wait_drained(qps, 2000);

    weight_sweep();
  endtask

  // Every queue pair: producer indices cleared by a core reset, then picked
  // in index order with each one's weight
  task automatic weight_sweep();
    int qps [$];
    int weight [256];
    int run_qp [$];
    int run_length [$];
    int mismatches;
    int sparse [5] = '{5, 18, 25, 37, 44};

    assert_reset();
    wait_cycles(8);
    release_reset();
    for (int qp = 0; qp < RESIDENT_QPS; qp++) begin
      doorbell(qp, 16'd7);
    end
    wait_queues_empty();
    wait_cycles(20);
    assert_reset();
    wait_cycles(8);
    release_reset();

    // Committed after the reset with no doorbell, nothing may be sent. The
    // weights are 2 to 15 and the last four writes, weights beyond NUM_QP,
    // carry 0, so a weight taken by the wrong queue pair, even from a stale
    // entry of the register queue, changes a turn.
    setup_registers();
    for (int qp = 0; qp < RESIDENT_QPS; qp++) begin
      weight[qp] = 2 + (qp * 5) % 14;
      csr_write(qp_weight_address(qp), 32'(weight[qp]));
      commit_open(qp, make_context(qp, 33 + qp % 4, 6, 5, 1));
      qps.push_back(qp);
    end
    for (int qp = 252; qp < 256; qp++) begin
      csr_write(qp_weight_address(qp), 32'd0);
    end
    wait_queues_empty();
    wait_cycles(400);
    if (first_request >= 0) begin
      report_error("read request issued after a core reset, before any doorbell");
    end

    scoreboard.record = 1'b1;
    for (int qp = 0; qp < RESIDENT_QPS; qp++) begin
      doorbell(qp, 16'(16 - qp % 2));
    end
    wait_drained(qps, 20000);

    // The first round gives each queue pair exactly its weight, in index order
    foreach (scoreboard.pick_order[i]) begin
      if (run_qp.size() != 0 && run_qp[run_qp.size() - 1] == scoreboard.pick_order[i]) begin
        run_length[run_length.size() - 1]++;
      end else begin
        run_qp.push_back(scoreboard.pick_order[i]);
        run_length.push_back(1);
      end
    end
    mismatches = 0;
    for (int i = 0; i < RESIDENT_QPS && i < run_qp.size(); i++) begin
      if (run_qp[i] != i || run_length[i] != (weight[i] == 0 ? 1 : weight[i])) begin
        if (mismatches < 4) begin
          report_error($sformatf("turn %0d of the first round went to queue pair %0d for %0d picks, expected queue pair %0d for %0d",
                                 i, run_qp[i], run_length[i], i, weight[i] == 0 ? 1 : weight[i]));
        end
        mismatches++;
      end
    end
    $display("config: %0d packets in %0d turns over %0d queue pairs", scoreboard.pick_order.size(),
             run_qp.size(), RESIDENT_QPS);

    // Weights moved by 8, so queue pairs run dry in another order
    scoreboard.record = 1'b0;
    for (int qp = 0; qp < RESIDENT_QPS; qp++) begin
      csr_write(qp_weight_address(qp), 32'((weight[qp] + 8) % 16));
    end
    for (int qp = 0; qp < RESIDENT_QPS; qp++) begin
      doorbell(qp, 16'(24 - qp % 3));
    end
    wait_drained(qps, 20000);

    // Sparse queue pairs at weight 1. Once all are rung, each pick goes to
    // the next of them in index order, also into a group of sixteen below
    // the holder's offset.
    qps.delete();
    scoreboard.pick_order.delete();
    scoreboard.record = 1'b1;
    foreach (sparse[i]) begin
      csr_write(qp_weight_address(sparse[i]), 32'd1);
      qps.push_back(sparse[i]);
    end
    foreach (sparse[i]) begin
      doorbell(sparse[i], 16'(scoreboard.producer[sparse[i]] + 16'd5));
    end
    wait_drained(qps, 5000);
    mismatches = 0;
    for (int i = 5; i < scoreboard.pick_order.size(); i++) begin
      int previous;
      int position;
      position = 0;
      previous = scoreboard.pick_order[i - 1];
      foreach (sparse[k]) begin
        if (sparse[k] == previous) begin
          position = k;
        end
      end
      if (scoreboard.pick_order[i] != sparse[(position + 1) % 5]) begin
        if (mismatches < 2) begin
          report_error($sformatf("pick %0d went to queue pair %0d after queue pair %0d, expected %0d",
                                 i, scoreboard.pick_order[i], previous, sparse[(position + 1) % 5]));
        end
        mismatches++;
      end
    end
    scoreboard.record = 1'b0;
  endtask

  // Doorbells in every cycle of the scheduler frame on a queue pair being picked
  task automatic run_doorbell();
    int D = 3;
    int E = 4;
    logic [15:0] producer_d;
    logic [15:0] producer_e;
    int qps [$] = '{D, E};
    setup_registers();
    producer_d = 16'd65500;
    producer_e = 16'd0;
    commit_open(D, make_context(D, 20, 6, 11, 1, 31, 0, 65500));
    commit_open(E, make_context(E, 300, 9, 8, 1));
    doorbell(D, producer_d);
    wait_queues_empty();
    wait_cycles(1100);

    // Gaps of 1 to 7 cycles move the doorbell through every slot of the frame
    for (int round = 0; round < 90; round++) begin
      for (int gap = 1; gap <= 7; gap++) begin
        producer_d = producer_d + 16'(round % 5 == 4 ? 0 : (round % 7 == 6 ? 2 : 1));
        doorbell(D, producer_d);
        if (gap == 4) begin
          producer_e = producer_e + 16'd1;
          doorbell(E, producer_e);
        end
        wait_cycles(gap);
      end
    end
    wait_drained(qps, 5000);

    // A second doorbell swept across the pick that empties the queue pair
    for (int trial = 0; trial < 36; trial++) begin
      int requests;
      requests   = qp_requests[D];
      producer_d = producer_d + 16'd1;
      doorbell(D, producer_d);
      wait_cycles(trial % 12);
      producer_d = producer_d + 16'd1;
      doorbell(D, producer_d);
      wait_cycles(48 + trial / 12);
      if (qp_requests[D] != requests + 2) begin
        report_error($sformatf("queue pair %0d issued %0d requests for 2 doorbells %0d cycles apart",
                               D, qp_requests[D] - requests, trial % 12));
      end
    end
    wait_drained(qps, 2000);
    $display("doorbell: %0d and %0d packets", scoreboard.qp_packets[D], scoreboard.qp_packets[E]);
  endtask

  // Core reset with requests outstanding and beats still arriving
  task automatic run_reset();
    int X = 20;
    int Y = 21;
    int qps [$];
    qp_context_t state;
    int waited;

    setup_registers();
    for (int qp = 0; qp < 8; qp++) begin
      commit_open(qp, make_context(qp, qp % 2 == 0 ? 8192 : 36, qp % 2 == 0 ? 13 : 6, 6, qp % 2 == 0 ? 5 : 1));
      doorbell(qp, 16'd40);
    end
    wait_queues_empty();
    wait_first_word(3000);
    wait_cycles(400);

    // Assert in the middle of a packet with requests outstanding
    waited = 0;
    while ((host.outstanding() == 0 || !egress_tvalid || egress_tlast) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (host.outstanding() == 0) begin
      report_error("no read request outstanding when the reset was to be asserted");
    end
    assert_reset();

    // Entries offered while the pin is low must be ignored
    probe_doorbell = doorbell_word(22, 16'd5);
    probe_rate     = rate_word(23, 1'b1, 1'b0, 1'b0, 8'd0, 5'd0);
    probe_write    = {REG_PKEY, 32'h0000_1234};
    probe_in_reset = 1'b1;
    wait_cycles(20);

    // Entries queued in reset go out in the first cycle after release
    state = make_context(X, 500, 9, 3, 1);
    csr_write(qp_config_address(X, 0), state[31:0]);
    doorbell(X, 16'd4);
    rate_update(Y, 1'b1, 1'b0, 1'b0, 0, 0);
    release_reset();
    probe_in_reset = 1'b0;
    for (int word = 1; word < 4; word++) begin
      csr_write(qp_config_address(X, word), state[32*word +: 32]);
    end
    csr_write(qp_config_address(X, 4), make_token(0, RATE_UNLIMITED, 0));

    // A write during the quiet time moves its end
    csr_write(REG_QUIET_CYCLES, 32'd1600);
    setup_registers();
    commit_open(Y, make_context(Y, 36, 6, 4, 1));
    doorbell(Y, 16'd10);
    commit_open(22, make_context(22, 36, 6, 4, 1));
    commit_open(23, make_context(23, 36, 6, 4, 1));
    doorbell(23, 16'd3);
    qps.push_back(23);
    wait_cycles(1800);
    if (first_request < 0 || first_request - release_cycle < 1598 || first_request - release_cycle > 1700) begin
      report_error($sformatf("first read request %0d cycles after reset release, quiet time 1,600",
                             first_request < 0 ? -1 : first_request - release_cycle));
    end
    qps.push_back(X);
    wait_drained(qps, 3000);
    if (qp_requests[22] != 0) begin
      report_error("a doorbell offered while the reset pin was low was applied");
    end
    if (scoreboard.qp_packets[Y] != 0) begin
      report_error($sformatf("queue pair %0d sent %0d packets although paused in the first cycle after reset",
                             Y, scoreboard.qp_packets[Y]));
    end
    rate_update(Y, 1'b0, 1'b0, 1'b0, 0, 0);
    qps.push_back(Y);
    wait_drained(qps, 3000);

    // Core reset in the cycle after the slice takes a doorbell, with the
    // queue full and credits on their way back
    for (int delay = 0; delay < 3; delay++) begin
      for (int k = 0; k < 6; k++) begin
        doorbell(30 + k, 16'd1);
      end
      while (!db_valid) begin
        @(posedge clk_core);
      end
      wait_cycles(delay);
      assert_reset();
      wait_cycles(5);
      release_reset();
    end

    // Doorbells back to back from the first cycle after release
    qps.delete();
    for (int k = 0; k < 8; k++) begin
      doorbell(30 + k, 16'(2 + k));
      commit_open(30 + k, make_context(30 + k, 36, 6, 4, 1));
      qps.push_back(30 + k);
    end
    setup_registers();
    wait_drained(qps, 4000);
    $display("reset: %0d packets, %0d dropped in flight", egress.packets, egress.dropped);
  endtask

  // One March C- run: at ten operations an address over 256 addresses,
  // mbist_done may not rise within 2,500 cycles of the start
  task automatic march();
    int waited;
    @(negedge clk_core);
    mbist_start = 1'b1;
    waited = 0;

    // The previous result must be gone, or masked, within 4 cycles of the edge
    while (waited < 16) begin
      @(posedge clk_core);
      waited++;
      if (waited == 5) begin
        @(negedge clk_core);
        mbist_start = 1'b0;
      end
      if (waited >= 4 && (mbist_done || mbist_fail)) begin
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

    // mbist_start held high through a core reset. Whether the slice counts
    // the release as an edge is not specified, so only the next edge is judged.
    @(negedge clk_core);
    mbist_start = 1'b1;
    wait_cycles(40);
    assert_reset();
    wait_cycles(8);
    release_reset();
    wait_cycles(60);
    @(negedge clk_core);
    mbist_start = 1'b0;
    wait_cycles(4);
    march();
    @(negedge clk_core);
    mbist_en = 1'b0;

    // BIST leaves the RAMs overwritten, so a core reset comes before traffic
    wait_cycles(4);
    assert_reset();
    wait_cycles(8);
    release_reset();
    wait_cycles(1100);
    setup_registers();
    commit_open(7, make_context(7, 5000, 13, 2, 5));
    doorbell(7, 16'd2);
    qps.push_back(7);
    wait_drained(qps, 4000);
  endtask

  // ----------------------------------------------------------------
  // Scheduler frame cases
  // ----------------------------------------------------------------

  // Cycle in which now_tick takes the given value, from the slice's own
  // reset synchronizer, which releases two cycles after the pin
  function automatic longint tick_edge(int tick);
    return release_cycle + 2 + longint'(tick) * TICK_CYCLES;
  endfunction

  function automatic int tick_now();
    return int'((cycle - release_cycle - 2) / TICK_CYCLES) % 1024;
  endfunction

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  task automatic expect_requests(int qp, int first, int expected, string text);
    if (qp_requests[qp] - first != expected) begin
      report_error($sformatf("sched: queue pair %0d issued %0d requests %s, expected %0d",
                             qp, qp_requests[qp] - first, text, expected));
    end
  endtask

  // Requests of a queue pair over a number of ticks, at one cost per packet
  task automatic expect_rate(int qp, int rate, int cost, int ticks);
    int first;
    int count;
    int expected;
    first    = qp_requests[qp];
    watch_qp  = qp;
    watch_gap = 0;
    wait_cycles(ticks * TICK_CYCLES);
    watch_qp = -1;
    count    = qp_requests[qp] - first;
    expected = rate * ticks / cost;
    if (count < expected - 1 - rate / cost || count > expected + 1 + rate / cost) begin
      report_error($sformatf("sched: queue pair %0d at rate %0d sent %0d packets of cost %0d in %0d ticks, expected %0d",
                             qp, rate, count, cost, ticks, expected));
    end
    $display("sched: rate %0d, cost %0d: %0d packets in %0d ticks, longest gap %0d cycles",
             rate, cost, count, ticks, watch_gap);
  endtask

  task automatic run_sched();
    int B = 11;
    int C = 12;
    int P = 13;
    int Q = 14;
    int AGED = 40;
    int AGED_COUNT = 10;
    int first;
    int stamp;
    int qps [$];

    watchdog = 120000;
    setup_registers();
    wait_cycles(1100);

    // Commit with a staged stamp that is not now: the bucket starts empty, so
    // one packet a tick at rate 1 and cost 1
    doorbell(C, 16'd3000);
    wait_queues_empty();
    stamp = (tick_now() + 300) % 1024;
    commit(C, make_context(C, 64, 6, 12, 1), make_token(0, 1, stamp));
    first = qp_requests[C];
    wait_queues_empty();
    wait_cycles(4 * TICK_CYCLES);
    if (qp_requests[C] - first > 5) begin
      report_error($sformatf("sched: commit with stamp %0d gave %0d packets in 4 ticks at rate 1",
                             stamp, qp_requests[C] - first));
    end

    // A throttled queue pair is picked again within the next tick
    expect_rate(C, 1, 1, 24);
    if (watch_gap > TICK_CYCLES + 12) begin
      report_error($sformatf("sched: %0d cycles between packets at rate 1 and cost 1", watch_gap));
    end
    $display("sched: request phase %0d cycles after the tick", (qp_last_request[C] - tick_edge(0)) % TICK_CYCLES);

    // Refill amounts at rates of mixed bits
    rate_update(C, 1'b0, 1'b1, 1'b0, 17, 0);
    wait_cycles(2 * TICK_CYCLES);
    expect_rate(C, 17, 1, 16);
    rate_update(C, 1'b1, 1'b0, 1'b0, 0, 0);
    commit(P, make_context(P, 150, 8, 12, 1), make_token(0, 5, 0));
    doorbell(P, 16'd3000);
    wait_queues_empty();
    wait_cycles(2 * TICK_CYCLES);
    expect_rate(P, 5, 3, 36);
    rate_update(P, 1'b0, 1'b1, 1'b0, 24, 0);
    wait_cycles(2 * TICK_CYCLES);
    expect_rate(P, 24, 3, 18);
    rate_update(P, 1'b1, 1'b0, 1'b0, 0, 0);

    // Two rate updates back to back on a paused queue pair: the second must
    // see the credit that the first wrote
    commit_open(B, make_context(B, 64, 6, 12, 1));
    doorbell(B, 16'd3000);
    wait_queues_empty();
    wait_cycles(200);
    rate_update(B, 1'b1, 1'b0, 1'b0, 0, 0);
    wait_cycles(300);
    first = qp_requests[B];
    rate_update(B, 1'b0, 1'b0, 1'b1, 0, 5);
    rate_update(B, 1'b0, 1'b0, 1'b0, 0, 0);
    wait_cycles(400);
    expect_requests(B, first, 5, "on a credit of 5 set just before another rate update");

    // Pause with a new credit while picked every frame: the pick in the
    // frame after the pause is voided, so the whole credit is left
    rate_update(B, 1'b0, 1'b0, 1'b1, 0, CREDIT_UNLIMITED);
    wait_cycles(150);
    rate_update(B, 1'b1, 1'b0, 1'b1, 0, 6);
    wait_cycles(300);
    first = qp_requests[B];
    rate_update(B, 1'b0, 1'b0, 1'b0, 0, 0);
    wait_cycles(400);
    expect_requests(B, first, 6, "after a pause that set a credit of 6");
    rate_update(B, 1'b1, 1'b0, 1'b1, 0, CREDIT_UNLIMITED);

    // Age sweep boundary. Rate updates run in consecutive frames across the
    // tick that ends the first sweep period, so one of them takes its stamp in
    // tick 511 and writes its age bits after the wrap. In tick 1535 every
    // bucket must refill for 1,023 ticks.
    for (int k = 0; k < AGED_COUNT; k++) begin
      commit(AGED + k, make_context(AGED + k, 4096, 12, 6, 5), make_token(0, 0, 0));
    end
    wait_queues_empty();
    if (cycle > tick_edge(512) - 200) begin
      report_error("sched: the age sweep case started too late");
    end
    wait_until(tick_edge(512) - 3 * AGED_COUNT / 2 - 4);
    for (int k = 0; k < AGED_COUNT; k++) begin
      rate_update(AGED + k, 1'b0, 1'b1, 1'b0, 1, 0);
    end
    wait_until(tick_edge(1535) + 2);
    for (int k = 0; k < AGED_COUNT; k++) begin
      rate_update(AGED + k, 1'b0, 1'b1, 1'b0, 0, 0);
    end
    wait_until(tick_edge(1536) + 8);

    // With rate 0 from then on, 1,023 tokens give each queue pair one
    // 4,096-byte packet at once and fifteen in all
    for (int k = 0; k < AGED_COUNT; k++) begin
      doorbell(AGED + k, 16'd1);
      qps.push_back(AGED + k);
    end
    wait_drained(qps, 3000);
    first = qp_requests[AGED];
    doorbell(AGED, 16'd17);
    wait_cycles(2500);
    expect_requests(AGED, first, 14, "from 1,023 ticks of refill at rate 1");
  endtask

  // ----------------------------------------------------------------
  // Queue pairs without tokens beside an unlimited one
  // ----------------------------------------------------------------

  bit keep_rung = 1'b0;

  // Keeps at least twelve messages of a queue pair ahead of its read requests
  task automatic ring_ahead(int qp);
    keep_rung = 1'b1;
    fork
      while (keep_rung) begin
        if (16'(scoreboard.producer[qp] - 16'(qp_requests[qp])) < 16'd12) begin
          doorbell(qp, 16'(qp_requests[qp] + 16));
        end
        @(posedge clk_core);
      end
    join_none
  endtask

  function automatic int requests_of(int qps[$]);
    int total;
    total = 0;
    foreach (qps[i]) begin
      total += qp_requests[qps[i]];
    end
    return total;
  endfunction

  // An unlimited queue pair beside 127 that fail their token check, at rate
  // 0 and then at rate 1, with a few left to send at rate 1 at the end
  task automatic run_starve();
    int     U = 64;
    int     others [$];
    int     rated  [$];
    int     paused [$];
    int     packets [$];
    string  counts;
    int     window;

    host.latency       = 64;
    host.beats_in_four = 3;
    setup_registers();
    for (int qp = 0; qp < RESIDENT_QPS; qp++) begin
      if (qp == U) continue;
      commit(qp, make_context(qp, 4096, 12, 3, 5), make_token(0, 0, 0));
      others.push_back(qp);
      if (qp % 16 == 5) begin
        rated.push_back(qp);
      end else begin
        paused.push_back(qp);
      end
    end
    commit(U, make_context(U, 4096, 12, 5, 5), make_token(0, RATE_UNLIMITED, 0));
    wait_queues_empty();

    // Unlimited queue pair alone
    ring_ahead(U);
    wait_first_word(3000);
    measure(3000, 600);
    check_full_rate($sformatf("starve: queue pair %0d alone", U), window_words, 3000);

    // Every other queue pair rung, each at rate 0 with an empty bucket
    foreach (others[i]) begin
      doorbell(others[i], 16'd4);
    end
    wait_queues_empty();
    measure(12000, 1200);
    check_full_rate($sformatf("starve: queue pair %0d beside %0d at rate 0", U, others.size()),
                    window_words, 12000);
    if (requests_of(others) != 0) begin
      report_error($sformatf("starve: %0d read requests from queue pairs at rate 0", requests_of(others)));
    end

    // Committed again at rate 1 with an empty bucket: none holds a 4,096-byte
    // segment's 64 tokens until 64 ticks after its commit
    foreach (others[i]) begin
      commit(others[i], make_context(others[i], 4096, 12, 3, 5), make_token(0, 1, 0));
    end
    measure(3000, 300);
    check_full_rate($sformatf("starve: queue pair %0d beside %0d at rate 1", U, others.size()),
                    window_words, 3000);
    if (requests_of(others) != 0) begin
      report_error($sformatf("starve: %0d read requests from queue pairs at rate 1 within 64 ticks",
                             requests_of(others)));
    end

    // Every queue pair but the rated ones is paused before its bucket fills.
    // The pauses start 3,300 cycles after the first commit, when every commit
    // has landed, and land about as far apart as the commits did, so each
    // lands well inside the 63 ticks that its queue pair's bucket needs.
    foreach (paused[i]) begin
      rate_update(paused[i], 1'b1, 1'b0, 1'b0, 0, 0);
    end
    foreach (rated[i]) begin
      doorbell(rated[i], 16'd8);
    end
    wait_queues_empty();
    foreach (rated[i]) begin
      packets.push_back(scoreboard.qp_packets[rated[i]]);
    end
    window = 4 * 64 * TICK_CYCLES;
    measure(window, 100);
    check_full_rate($sformatf("starve: queue pair %0d and %0d sending at rate 1", U, rated.size()),
                    window_words, window);
    foreach (rated[i]) begin
      int count;
      count = scoreboard.qp_packets[rated[i]] - packets[i];
      if (!rate_matches(count, 1, 64, window)) begin
        report_error($sformatf("starve: queue pair %0d at rate 1 sent %0d packets of cost 64 in %0d cycles, expected %0d",
                               rated[i], count, window, window / (64 * TICK_CYCLES)));
      end
      counts = {counts, $sformatf(" %0d", count)};
    end
    if (requests_of(paused) != 0) begin
      report_error($sformatf("starve: %0d read requests from queue pairs paused before their buckets filled",
                             requests_of(paused)));
    end
    $display("starve: packets of the queue pairs at rate 1 in %0d cycles:%s", window, counts);
    keep_rung = 1'b0;
  endtask

  // The slice run list is full, so the starve and wake tests follow the
  // throttle test in one run, each after a core reset.
  task automatic restart();
    watchdog = int'(cycle) + 60000;
    wait_cycles(10);
    assert_reset();
    wait_cycles(8);
    release_reset();
    foreach (qp_requests[i]) begin
      qp_requests[i]     = 0;
      qp_last_request[i] = -1;
    end
  endtask

  // ----------------------------------------------------------------
  // Wake ticks of throttled queue pairs
  // ----------------------------------------------------------------

  // Each case starts from an empty bucket. A rate update in tick stamp
  // writes its rate and stamp, and its doorbell rings delay ticks later,
  // or before the update when delay is 0.
  typedef struct {
    int qp;
    int rate;
    int cost;
    int delay;
    int count;
    int stamp;
  } wake_case_t;

  // Tick of the k-th request, the first in which the refill since the
  // stamp covers k segments, and not before the doorbell
  function automatic int wake_due(wake_case_t wake, int k);
    int covered;
    covered = wake.stamp + (k * wake.cost + wake.rate - 1) / wake.rate;
    return covered > wake.stamp + wake.delay ? covered : wake.stamp + wake.delay;
  endfunction

  function automatic int tick_of(longint at);
    return int'((at - release_cycle - 2) / TICK_CYCLES);
  endfunction

  // Stamps count from a base tick. A rate update is sent a few cycles into
  // the tick of its stamp, so at most two cases share a stamp.
  task automatic run_wake_cases(wake_case_t cases [$], string name);
    int     base;
    int     last;
    int     latest;
    int     requests;
    longint at;

    foreach (cases[i]) begin
      commit(cases[i].qp,
             make_context(cases[i].qp, cases[i].cost * 64, 12, 4, 5, 31, 0, int'(scoreboard.producer[cases[i].qp])),
             make_token(0, 0, 0));
      request_cycles[cases[i].qp].delete();
    end
    wait_queues_empty();
    wait_cycles(100);

    // rung at rate 0, so throttled until the rate update
    foreach (cases[i]) begin
      if (cases[i].delay == 0) begin
        doorbell(cases[i].qp, scoreboard.producer[cases[i].qp] + 16'(cases[i].count));
      end
    end
    wait_queues_empty();
    wait_cycles(100);

    base = tick_of(cycle) + 2;
    last = 0;
    foreach (cases[i]) begin
      cases[i].stamp += base;
      if (wake_due(cases[i], cases[i].count) > last) begin
        last = wake_due(cases[i], cases[i].count);
      end
    end

    // rate updates and late doorbells
    for (int tick = base; tick <= last; tick++) begin
      wait_until(tick_edge(tick) + 2);
      foreach (cases[i]) begin
        if (cases[i].stamp == tick) begin
          rate_update(cases[i].qp, 1'b0, 1'b1, 1'b0, cases[i].rate, 0);
        end
        if (cases[i].delay > 0 && cases[i].stamp + cases[i].delay == tick) begin
          doorbell(cases[i].qp, scoreboard.producer[cases[i].qp] + 16'(cases[i].count));
        end
      end
    end
    wait_until(tick_edge(last + 2));

    // every request in its due tick
    latest   = 0;
    requests = 0;
    foreach (cases[i]) begin
      for (int k = 1; k <= cases[i].count; k++) begin
        int due;
        due = wake_due(cases[i], k);
        if (request_cycles[cases[i].qp].size() < k) begin
          report_error($sformatf("%s: queue pair %0d at rate %0d and cost %0d sent %0d of %0d requests, the next due in tick %0d",
                                 name, cases[i].qp, cases[i].rate, cases[i].cost,
                                 request_cycles[cases[i].qp].size(), cases[i].count, due - cases[i].stamp));
          break;
        end
        at = request_cycles[cases[i].qp][k - 1];
        if (tick_of(at) != due) begin
          report_error($sformatf("%s: queue pair %0d at rate %0d and cost %0d sent request %0d in tick %0d after its stamp, expected %0d",
                                 name, cases[i].qp, cases[i].rate, cases[i].cost, k,
                                 tick_of(at) - cases[i].stamp, due - cases[i].stamp));
        end else begin
          requests++;
          if (at - tick_edge(due) > latest) begin
            latest = int'(at - tick_edge(due));
          end
        end
      end
      if (request_cycles[cases[i].qp].size() > cases[i].count) begin
        report_error($sformatf("%s: queue pair %0d sent %0d requests, expected %0d",
                               name, cases[i].qp, request_cycles[cases[i].qp].size(), cases[i].count));
      end
    end
    $display("%s: %0d queue pairs, %0d requests on time, the latest %0d cycles into its tick",
             name, cases.size(), requests, latest);
  endtask

  task automatic run_wake();
    wake_case_t sweep   [$];
    wake_case_t divides [$];
    int         rates   [8] = '{1, 2, 3, 5, 1, 2, 4, 3};
    int         costs   [8] = '{6, 7, 7, 8, 3, 5, 8, 8};
    int         delays  [8] = '{4, 2, 2, 1, 0, 0, 1, 0};

    setup_registers();
    wait_cycles(1100);

    // Every queue pair on its own wake tick, one stamp a tick. The first
    // failed check after a late doorbell writes back a refill of 4 to 6
    // tokens, and the next request has less than 4 tokens to spare.
    for (int qp = 0; qp < RESIDENT_QPS; qp++) begin
      sweep.push_back('{qp, rates[qp % 8], costs[qp % 8], delays[qp % 8], 2, qp});
    end
    run_wake_cases(sweep, "wake sweep");

    // Shortfalls of 64 tokens wait 10, 13, 22 and 32 ticks, and at rate 1
    // the wait is cut to 63 ticks and one more follows. The stamps keep at
    // most two 4,096-byte segments due within four ticks, so the staging
    // buffer never holds a request back.
    divides.push_back('{  7, 7, 64, 0, 2,  0});
    divides.push_back('{ 29, 3, 64, 0, 2,  1});
    divides.push_back('{ 54, 2, 64, 0, 2,  2});
    divides.push_back('{100, 1, 64, 0, 1,  0});
    divides.push_back('{121, 5, 64, 0, 2, 20});
    run_wake_cases(divides, "wake divide");
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------

  initial begin
    int seed;
    scoreboard = new(SLICE_INDEX);
    egress = new(0, scoreboard);
    host   = new();
    foreach (qp_requests[i]) begin
      qp_requests[i]     = 0;
      qp_last_request[i] = -1;
    end
    model_self_test();

    test = "workload";
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    rst_core_n    = 1'b0;
    egress_tready = 1'b1;
    rdreq_ready   = 1'b1;
    cpl_valid     = 1'b0;
    cpl_data      = '0;
    cpl_line      = '0;
    cpl_beat      = '0;
    cpl_last      = 1'b0;
    db_data       = '0;
    rate_data     = '0;
    csr_addr      = '0;
    csr_data      = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    mbist_en      = 1'b0;
    mbist_start   = 1'b0;
    wait_cycles(8);
    release_reset();

    case (test)
      "workload":    run_workload();
      "short":       run_short();
      "ready":       run_ready();
      "offsets":     run_offsets();
      "burst":       run_burst();
      "maintenance": run_maintenance();
      "throttle":    begin
                       run_throttle();
                       restart();
                       run_starve();
                       restart();
                       run_wake();
                     end
      "config":      run_config();
      "doorbell":    run_doorbell();
      "reset":       run_reset();
      "mbist":       run_mbist();
      "sched":       run_sched();
      "starve":      run_starve();
      default:       report_error($sformatf("unknown test %s", test));
    endcase

    wait_cycles(10);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
