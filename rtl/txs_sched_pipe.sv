// ----------------------------------------------------------------
// txs_sched_pipe.sv  scheduler frame, rate check and write-back
// ----------------------------------------------------------------

module txs_sched_pipe #(
  parameter int NUM_QP = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // picker
  output logic [2:0]   frame_phase,
  input  logic         pick_valid,
  input  logic [7:0]   pick_qp,
  output logic         pick_take,

  // queue-pair state
  output logic [7:0]   read_qp,
  output logic         pi_capture,
  input  logic [15:0]  pi_value,
  input  logic         pi_hit,
  input  logic         old_value,
  input  logic         eligible_value,
  output logic         upd_valid,
  output logic [7:0]   upd_qp,
  output logic         upd_clear_active,
  output logic         upd_paused_we,
  output logic         upd_paused,
  output logic         upd_set_throttled,
  output logic         upd_commit,
  output logic         upd_rate,
  output logic         upd_seen,
  output logic         age_wrap,
  output logic [5:0]   tick_count,
  output logic         wake_we,
  output logic [7:0]   wake_qp,
  output logic [5:0]   wake_tick,

  // rate updates
  input  logic         rate_head_valid,
  input  logic [7:0]   rate_head_qp,
  input  logic         rate_head_pause,
  input  logic         rate_head_set_rate,
  input  logic [7:0]   rate_head_rate,
  input  logic         rate_head_set_credit,
  input  logic [4:0]   rate_head_credit,
  output logic         rate_head_ready,

  // configuration commit
  input  logic         commit_valid,
  input  logic [7:0]   commit_qp,
  input  logic [127:0] commit_context,
  input  logic [31:0]  commit_token,
  output logic         commit_taken,

  // context and token RAMs
  output logic         ctx_ce,
  output logic         ctx_we,
  output logic [7:0]   ctx_addr,
  output logic [127:0] ctx_wdata,
  input  logic [127:0] ctx_rdata,
  output logic         tok_ce,
  output logic         tok_we,
  output logic [7:0]   tok_addr,
  output logic [31:0]  tok_wdata,
  input  logic [31:0]  tok_rdata,

  // segment descriptors
  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [47:0]  seg_addr,
  output logic [12:0]  seg_len,
  output logic [23:0]  seg_psn,
  output logic [7:0]   seg_opcode,
  output logic [3:0]   seg_dest
);

  typedef struct packed {
    logic [4:0]  credit;
    logic [3:0]  dest;
    logic [2:0]  pmtu;
    logic [23:0] psn;
    logic [15:0] seg_offset;
    logic [15:0] msg_len;
    logic [3:0]  slot_log2;
    logic [3:0]  sq_log2;
    logic [15:0] ci;
    logic [35:0] sq_base;
  } context_t;

  typedef struct packed {
    logic [9:0]  stamp;
    logic [7:0]  rate;
    logic [13:0] tokens;
  } token_t;

  typedef struct packed {
    logic [47:0] addr;
    logic [12:0] len;
    logic [23:0] psn;
    logic [2:0]  opcode;
    logic [3:0]  dest;
  } descriptor_t;

  localparam logic [1:0]  KIND_PICK      = 2'd0;
  localparam logic [1:0]  KIND_RATE      = 2'd1;
  localparam logic [1:0]  KIND_COMMIT    = 2'd2;

  localparam logic [13:0] TOKENS_MAX     = 14'h3FFF;
  localparam logic [7:0]  RATE_UNLIMITED = 8'hFF;
  localparam logic [4:0]  CREDIT_ENDLESS = 5'h1F;

  // ----------------------------------------------------------------
  // Frame phase and tick
  // ----------------------------------------------------------------

  logic       phase0;
  logic       phase1;
  logic       phase2;
  logic [5:0] tick_divider;
  logic [9:0] now_tick;
  logic       tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase0 <= 1'b1;
      phase1 <= 1'b0;
      phase2 <= 1'b0;
    end else begin
      phase0 <= phase2;
      phase1 <= phase0;
      phase2 <= phase1;
    end
  end

  // Tick and age wrap are decoded a cycle early and leave from flops,
  // because they fan out to every queue pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_divider <= 6'd0;
      now_tick     <= 10'd0;
      tick         <= 1'b0;
      age_wrap     <= 1'b0;
    end else begin
      tick_divider <= tick_divider + 6'd1;
      tick         <= tick_divider == 6'd62;
      age_wrap     <= tick_divider == 6'd62 && (&now_tick[8:0]);
      if (tick) begin
        now_tick <= now_tick + 10'd1;
      end
    end
  end

  assign frame_phase = {phase2, phase1, phase0};

  // ----------------------------------------------------------------
  // Operation choice, made in S2 for the next frame
  // ----------------------------------------------------------------

  logic       op_valid;
  logic [1:0] op_kind;
  logic [7:0] op_qp;
  logic       op_pause;
  logic       op_set_rate;
  logic [7:0] op_rate;
  logic       op_set_credit;
  logic [4:0] op_credit;
  logic       op_clk;
  logic [7:0] next_qp;

  logic [1:0] descriptor_count;
  logic [1:0] maintenance_gap;
  logic       last_was_rate;

  logic       rate_in_range;
  logic       rate_wanted;
  logic       descriptor_space;
  logic       pick_possible;
  logic       maintenance_go;
  logic       maintenance_is_rate;
  logic       pick_go;

  assign rate_in_range = 9'(rate_head_qp) < 9'(NUM_QP);
  assign rate_wanted   = rate_head_valid && rate_in_range;

  // The frame now in its first update cycle may still push one
  // descriptor, so it holds a place in the queue.
  assign descriptor_space = 2'(descriptor_count + 2'(op_valid && op_kind == KIND_PICK)) < 2'd2;
  assign pick_possible    = pick_valid && descriptor_space;

  assign maintenance_go      = (rate_wanted || commit_valid) && (!pick_possible || maintenance_gap == 2'd3);
  assign maintenance_is_rate = rate_wanted && (!commit_valid || !last_was_rate);
  assign pick_go             = pick_possible && !maintenance_go;

  // out-of-range rate updates are dropped here
  assign pick_take       = phase2 && pick_go;
  assign rate_head_ready = phase2 && rate_head_valid && (!rate_in_range || (maintenance_go && maintenance_is_rate));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid        <= 1'b0;
      op_kind         <= KIND_PICK;
      maintenance_gap <= 2'd0;
      last_was_rate   <= 1'b0;
    end else if (phase2) begin
      op_valid <= pick_go || maintenance_go;
      if (maintenance_go) begin
        op_kind         <= maintenance_is_rate ? KIND_RATE : KIND_COMMIT;
        maintenance_gap <= 2'd0;
        last_was_rate   <= maintenance_is_rate;
      end else begin
        op_kind <= KIND_PICK;
        if (maintenance_gap != 2'd3) begin
          maintenance_gap <= maintenance_gap + 2'd1;
        end
      end
    end
  end

  txs_clock_gate u_op_gate (
    .clk       (clk),
    .enable    (phase2),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_comb begin
    if (!maintenance_go) begin
      next_qp = pick_qp;
    end else if (maintenance_is_rate) begin
      next_qp = rate_head_qp;
    end else begin
      next_qp = commit_qp;
    end
  end

  always_ff @(posedge op_clk) begin
    op_qp         <= next_qp;
    op_pause      <= rate_head_pause;
    op_set_rate   <= rate_head_set_rate;
    op_rate       <= rate_head_rate;
    op_set_credit <= rate_head_set_credit;
    op_credit     <= rate_head_credit;
  end

  assign read_qp    = op_qp;
  assign pi_capture = phase0;

  // ----------------------------------------------------------------
  // S0 read and S1 write-back
  // ----------------------------------------------------------------

  logic       wb_valid;
  logic [1:0] wb_kind;
  logic [7:0] wb_qp;
  logic       wb_enable;
  logic       wb_clk;
  logic       ram_read;
  logic       ram_write;
  logic [7:0] ram_qp;
  context_t   state_context;
  token_t     state_token;

  // The RAM address has its own register because op_qp also selects
  // every per-queue-pair multiplexer and arrives late at the far end
  // of that tree.
  always_ff @(posedge clk) begin
    if (phase2) begin
      ram_qp <= next_qp;
    end else if (phase0) begin
      ram_qp <= wb_qp;
    end
  end

  assign ram_read  = phase0 && op_valid && op_kind != KIND_COMMIT;
  assign ram_write = phase1 && wb_valid;

  assign ctx_ce    = ram_read || ram_write;
  assign ctx_we    = ram_write;
  assign ctx_addr  = ram_qp;
  assign ctx_wdata = state_context;
  assign tok_ce    = ram_read || ram_write;
  assign tok_we    = ram_write;
  assign tok_addr  = ram_qp;
  assign tok_wdata = state_token;

  // ----------------------------------------------------------------
  // S1 merge with the forwarded result
  // ----------------------------------------------------------------

  logic        forward_hit;
  context_t    merged_context;
  token_t      merged_token;
  logic [9:0]  merge_elapsed;
  logic [15:0] merge_remaining;
  logic [9:0]  merge_now;
  logic        merge_ticked;
  logic        merge_wrapped;
  logic        merge_enable;
  logic        merge_clk;

  // The previous frame writes back in S1, after this frame read the
  // RAMs, so its result is taken from the state registers. The match
  // is registered in S0, where both queue pairs are already known.
  always_ff @(posedge clk) begin
    if (phase0) begin
      forward_hit <= wb_valid && wb_qp == op_qp;
    end
  end

  always_comb begin
    if (op_kind == KIND_COMMIT) begin
      merged_context = commit_context;
      merged_token   = commit_token;
    end else if (forward_hit) begin
      merged_context = state_context;
      merged_token   = state_token;
    end else begin
      merged_context = ctx_rdata;
      merged_token   = tok_rdata;
    end
  end

  assign commit_taken = phase1 && op_valid && op_kind == KIND_COMMIT;
  assign merge_enable = phase1 && op_valid;

  txs_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_enable),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  // A queue pair untouched for 512 ticks or more refills as if 1,023
  // ticks had passed, because its stamp may have wrapped.
  always_ff @(posedge merge_clk) begin
    merge_elapsed   <= old_value ? 10'd1023 : now_tick - merged_token.stamp;
    merge_remaining <= merged_context.msg_len - merged_context.seg_offset;
    merge_now       <= now_tick;
  end

  // ticks and age wraps since the sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_ticked  <= 1'b0;
      merge_wrapped <= 1'b0;
    end else if (phase1) begin
      merge_ticked  <= tick;
      merge_wrapped <= age_wrap;
    end else if (phase2) begin
      merge_ticked  <= merge_ticked || tick;
      merge_wrapped <= merge_wrapped || age_wrap;
    end
  end

  // ----------------------------------------------------------------
  // S2 first update cycle
  // ----------------------------------------------------------------

  logic [12:0] mtu;
  logic        seg_last;
  logic        seg_first;
  logic [12:0] seg_length;
  logic [6:0]  seg_cost;
  logic [15:0] ci_slot;
  logic [29:0] slot_offset;
  logic [29:0] msg_offset;
  logic [9:0]  addr_low_sum;
  logic [17:0] base_high_plus;
  logic [17:0] refill_full;
  logic [13:0] refill;

  always_comb begin
    case (state_context.pmtu)
      3'd1:    mtu = 13'd256;
      3'd2:    mtu = 13'd512;
      3'd3:    mtu = 13'd1024;
      3'd4:    mtu = 13'd2048;
      default: mtu = 13'd4096;
    endcase
  end

  // segment length and cost
  assign seg_last   = merge_remaining <= 16'(mtu);
  assign seg_first  = state_context.seg_offset == 16'd0;
  assign seg_length = seg_last ? merge_remaining[12:0] : mtu;
  assign seg_cost   = seg_last ? merge_remaining[12:6] + 7'(|merge_remaining[5:0]) : mtu[12:6];

  // The segment offset stays below 2^slot_log2, so it is ORed in
  // below the shifted slot index instead of added.
  assign ci_slot     = state_context.ci & 16'((17'd1 << state_context.sq_log2) - 17'd1);
  assign slot_offset = 30'(ci_slot) << state_context.slot_log2;
  assign msg_offset  = slot_offset | 30'(state_context.seg_offset);

  // The address add is split at address bit 21. The low nine bits and
  // the increment above bit 29 are summed here and the middle in the
  // second update cycle. sq_base keeps its merged value through both.
  assign addr_low_sum   = 10'(state_context.sq_base[8:0]) + 10'(msg_offset[20:12]);
  assign base_high_plus = state_context.sq_base[35:18] + 18'd1;

  // refill, saturated before the add
  assign refill_full = 18'(merge_elapsed) * 18'(state_token.rate);
  assign refill      = (|refill_full[17:14]) ? TOKENS_MAX : refill_full[13:0];

  logic        wb_pause;
  logic        wb_set_rate;
  logic [7:0]  wb_rate;
  logic        wb_set_credit;
  logic [4:0]  wb_credit;
  logic        wb_pending;
  logic        wb_pending_one;
  logic        wb_late_doorbell;
  logic        wb_last;
  logic        wb_first;
  logic [12:0] wb_length;
  logic [6:0]  wb_cost;
  logic [13:0] wb_refill;
  logic        wb_tokens_enough;
  logic [6:0]  wb_tokens_short;
  logic [11:0] wb_offset_byte;
  logic [9:0]  wb_addr_low;
  logic [8:0]  wb_offset_high;
  logic [17:0] wb_base_plus;

  // The picker chose this queue pair before the previous frame was
  // applied. If that frame left it ineligible, the pick is dropped and
  // the frame stays idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (phase2) begin
      wb_valid <= op_valid && (op_kind != KIND_PICK || eligible_value);
    end
  end

  assign wb_enable = phase2 && op_valid;

  txs_clock_gate u_wb_gate (
    .clk       (clk),
    .enable    (wb_enable),
    .scan_en   (scan_en),
    .gated_clk (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_kind          <= op_kind;
    wb_qp            <= op_qp;
    wb_pause         <= op_pause;
    wb_set_rate      <= op_set_rate;
    wb_rate          <= op_rate;
    wb_set_credit    <= op_set_credit;
    wb_credit        <= op_credit;
    wb_pending       <= pi_value != state_context.ci;
    wb_pending_one   <= pi_value == state_context.ci + 16'd1;
    wb_late_doorbell <= pi_hit;
    wb_last          <= seg_last;
    wb_first         <= seg_first;
    wb_length        <= seg_length;
    wb_cost          <= seg_cost;
    wb_refill        <= refill;
    wb_tokens_enough <= state_token.tokens >= 14'(seg_cost);
    wb_tokens_short  <= seg_cost - state_token.tokens[6:0];
    wb_offset_byte   <= msg_offset[11:0];
    wb_addr_low      <= addr_low_sum;
    wb_offset_high   <= msg_offset[29:21];
    wb_base_plus     <= base_high_plus;
  end

  // ----------------------------------------------------------------
  // Second update cycle, in S0 of the next frame
  // ----------------------------------------------------------------

  logic        update_cycle;
  logic        is_pick;
  logic        is_rate;
  logic        is_commit;
  logic [14:0] token_sum;
  logic [13:0] token_margin;
  logic [13:0] tokens_refilled;
  logic [13:0] tokens_charged;
  logic        unlimited;
  logic        tokens_ok;
  logic        credit_zero;
  logic        credit_one;
  logic        pick_empty;
  logic        pick_no_credit;
  logic        pick_throttle;
  logic        pick_send;
  logic        ticked;
  logic        wrapped;
  context_t    updated_context;
  token_t      updated_token;

  assign update_cycle = phase0 && wb_valid;
  assign is_pick      = wb_kind == KIND_PICK;
  assign is_rate      = wb_kind == KIND_RATE;
  assign is_commit    = wb_kind == KIND_COMMIT;

  // The check compares the refill with the shortfall found in the
  // first cycle, so no wide adder sits in front of the flag updates.
  // The shortfall is below 65 whenever the tokens alone fall short.
  assign tokens_ok       = unlimited || wb_tokens_enough || wb_refill >= 14'(wb_tokens_short);
  assign unlimited       = state_token.rate == RATE_UNLIMITED;

  // charged value, exact while the sum stays below 2^14
  assign token_sum       = 15'(state_token.tokens) + 15'(wb_refill);
  assign token_margin    = state_token.tokens + wb_refill - 14'(wb_cost);
  assign tokens_refilled = token_sum[14] ? TOKENS_MAX : token_sum[13:0];
  assign tokens_charged  = token_sum[14] ? TOKENS_MAX - 14'(wb_cost) : token_margin[13:0];

  // outcome of a pick
  assign credit_zero    = state_context.credit == 5'd0;
  assign credit_one     = state_context.credit == 5'd1;
  assign pick_empty     = !wb_pending;
  assign pick_no_credit = wb_pending && credit_zero;
  assign pick_throttle  = wb_pending && !credit_zero && !tokens_ok;
  assign pick_send      = wb_pending && !credit_zero && tokens_ok;

  always_comb begin
    updated_context = state_context;
    updated_token   = state_token;

    if (is_pick || is_rate) begin
      updated_token.tokens = tokens_refilled;
      updated_token.stamp  = merge_now;
    end

    // software cannot know the tick, so a commit stamps the bucket now
    if (is_commit) begin
      updated_token.stamp = merge_now;
    end

    if (is_pick && pick_send) begin
      updated_context.psn = state_context.psn + 24'd1;
      if (wb_last) begin
        updated_context.seg_offset = 16'd0;
        updated_context.ci         = state_context.ci + 16'd1;
      end else begin
        updated_context.seg_offset = state_context.seg_offset + 16'(wb_length);
      end
      if (state_context.credit != CREDIT_ENDLESS) begin
        updated_context.credit = state_context.credit - 5'd1;
      end
      if (!unlimited) begin
        updated_token.tokens = tokens_charged;
      end
    end

    if (is_rate && wb_set_rate) begin
      updated_token.rate = wb_rate;
    end

    if (is_rate && wb_set_credit) begin
      updated_context.credit = wb_credit;
    end
  end

  // Segment address, carry-selected above bit 29. The incremented base
  // comes from a register, because Yosys folds a select between a and
  // a + 1 into an add of the carry, which ripples after the middle sum.
  logic [9:0]  addr_middle_sum;
  logic [47:0] segment_addr;

  assign addr_middle_sum = 10'(state_context.sq_base[17:9]) + 10'(wb_offset_high) + 10'(wb_addr_low[9]);
  assign segment_addr    = {addr_middle_sum[9] ? wb_base_plus : state_context.sq_base[35:18],
                            addr_middle_sum[8:0], wb_addr_low[8:0], wb_offset_byte};

  // ----------------------------------------------------------------
  // State registers
  // ----------------------------------------------------------------

  logic state_enable;
  logic state_clk;

  assign state_enable = merge_enable || update_cycle;

  txs_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (phase1) begin
      state_context <= merged_context;
      state_token   <= merged_token;
    end else begin
      state_context <= updated_context;
      state_token   <= updated_token;
    end
  end

  // ----------------------------------------------------------------
  // Queue-pair flag updates
  // ----------------------------------------------------------------

  // A doorbell after the producer index was read keeps the queue pair
  // active. A tick or age wrap after now_tick was sampled would be
  // lost, so the throttled bit is left clear and the seen bit is
  // written as if the touch came before the wrap.
  assign ticked  = merge_ticked || tick;
  assign wrapped = merge_wrapped || age_wrap;

  assign upd_valid         = update_cycle;
  assign upd_qp            = wb_qp;
  assign upd_clear_active  = is_pick && !wb_late_doorbell && (pick_empty || (pick_send && wb_last && wb_pending_one));
  assign upd_paused_we     = is_rate || (is_pick && (pick_no_credit || (pick_send && credit_one)));
  assign upd_paused        = is_rate ? wb_pause : 1'b1;
  assign upd_set_throttled = is_pick && pick_throttle && !ticked;
  assign upd_commit        = is_commit;
  assign upd_rate          = is_rate;
  assign upd_seen          = !wrapped;

  // ----------------------------------------------------------------
  // Wake tick of a throttled queue pair
  // ----------------------------------------------------------------

  // The bucket was refilled and stamped at merge_now, so the shortfall
  // left is covered after ceil(shortfall / rate) more ticks. The divide
  // runs in two pipeline cycles, three quotient bits each, and the wake
  // tick reaches the queue-pair flags four cycles after the update.
  // That is before the same queue pair can be throttled again, two
  // frames later, and at most one tick can pass meanwhile, which the
  // flags' equality compare still catches. A wait beyond 63 ticks is
  // cut to 63, which costs at most one early retry. At rate 0 nothing is
  // written and the queue pair waits for a commit or rate update.
  logic       wait_valid;
  logic [7:0] wait_qp;
  logic [6:0] wait_shortfall;
  logic [7:0] wait_rate;
  logic [5:0] wait_base;

  always_ff @(posedge clk) begin
    if (update_cycle) begin
      wait_qp        <= wb_qp;
      wait_shortfall <= wb_tokens_short - wb_refill[6:0];
      wait_rate      <= state_token.rate;
      wait_base      <= merge_now[5:0];
    end
  end

  // A rate at or above the shortfall needs one tick. Below it the rate
  // fits in six bits, and ceil(s / r) = floor((s - 1) / r) + 1.
  logic       divide_one;
  logic [5:0] divide_dividend;
  logic [5:0] divide_divisor;
  logic [6:0] high_remainder [4];
  logic [6:0] low_remainder [3];
  logic [5:0] divide_quotient;
  logic       half_valid;
  logic       half_one;
  logic [7:0] half_qp;
  logic [5:0] half_base;
  logic [2:0] half_dividend;
  logic [5:0] half_divisor;
  logic [6:0] half_remainder;
  logic [2:0] half_quotient;
  logic [6:0] wait_ticks;
  logic [5:0] wait_clamped;

  assign divide_one      = wait_rate >= 8'(wait_shortfall);
  assign divide_dividend = 6'(wait_shortfall - 7'd1);
  assign divide_divisor  = wait_rate[5:0];

  // quotient bits 5 to 3
  assign high_remainder[0] = '0;
  for (genvar step = 0; step < 3; step++) begin : g_divide_high
    logic [6:0] shifted;
    assign shifted = {high_remainder[step][5:0], divide_dividend[5 - step]};
    assign divide_quotient[5 - step] = shifted >= 7'(divide_divisor);
    assign high_remainder[step + 1]  = divide_quotient[5 - step] ? shifted - 7'(divide_divisor) : shifted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_valid) begin
      half_one       <= divide_one;
      half_qp        <= wait_qp;
      half_base      <= wait_base;
      half_dividend  <= divide_dividend[2:0];
      half_divisor   <= divide_divisor;
      half_remainder <= high_remainder[3];
      half_quotient  <= divide_quotient[5:3];
    end
  end

  // quotient bits 2 to 0
  assign low_remainder[0] = half_remainder;
  for (genvar step = 0; step < 3; step++) begin : g_divide_low
    logic [6:0] shifted;
    assign shifted = {low_remainder[step][5:0], half_dividend[2 - step]};
    assign divide_quotient[2 - step] = shifted >= 7'(half_divisor);
    if (step < 2) begin : g_next
      assign low_remainder[step + 1] = divide_quotient[2 - step] ? shifted - 7'(half_divisor) : shifted;
    end
  end

  assign wait_ticks   = half_one ? 7'd1 : 7'({half_quotient, divide_quotient[2:0]}) + 7'd1;
  assign wait_clamped = wait_ticks[6] ? 6'd63 : wait_ticks[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wake_we    <= 1'b0;
    end else begin
      wait_valid <= upd_valid && upd_set_throttled && state_token.rate != 8'd0;
      wake_we    <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      wake_qp   <= half_qp;
      wake_tick <= half_base + wait_clamped;
    end
  end

  assign tick_count = now_tick[5:0];

  // ----------------------------------------------------------------
  // Descriptor queue
  // ----------------------------------------------------------------

  descriptor_t descriptor_head;
  descriptor_t descriptor_tail;
  descriptor_t descriptor_new;
  logic        descriptor_stage;
  logic        descriptor_push;
  logic        descriptor_pop;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  assign descriptor_new.addr   = segment_addr;
  assign descriptor_new.len    = wb_length;
  assign descriptor_new.psn    = state_context.psn;
  assign descriptor_new.opcode = {wb_first && wb_last, !wb_first && wb_last, !wb_first && !wb_last};
  assign descriptor_new.dest   = state_context.dest;

  // Entries load on every pick update whether or not it sends, which
  // keeps the late token check off the clock gate enables. Only the
  // count follows the check.
  assign descriptor_stage = update_cycle && is_pick;
  assign descriptor_push  = descriptor_stage && pick_send;
  assign descriptor_pop   = seg_valid && seg_ready;

  assign head_load = (descriptor_count == 2'd0 && descriptor_stage)
                  || (descriptor_count == 2'd1 && descriptor_pop && descriptor_stage)
                  || (descriptor_count == 2'd2 && descriptor_pop);
  assign tail_load = descriptor_count == 2'd1 && !descriptor_pop && descriptor_stage;

  txs_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  txs_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    descriptor_head <= descriptor_count == 2'd2 ? descriptor_tail : descriptor_new;
  end

  always_ff @(posedge tail_clk) begin
    descriptor_tail <= descriptor_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_count <= 2'd0;
    end else begin
      descriptor_count <= descriptor_count + 2'(descriptor_push) - 2'(descriptor_pop);
    end
  end

  assign seg_valid  = descriptor_count != 2'd0;
  assign seg_addr   = descriptor_head.addr;
  assign seg_len    = descriptor_head.len;
  assign seg_psn    = descriptor_head.psn;
  assign seg_opcode = {5'd0, descriptor_head.opcode};
  assign seg_dest   = descriptor_head.dest;

endmodule
